read_slang rtl/common/willow_pkg.sv rtl/lane/lane_seq.sv rtl/lane/mbist.sv tb/formal/bist_handshake.sv --top bist_handshake
prep -top bist_handshake
flatten
async2sync
chformal -lower
select -assert-count 2 t:$assert

# The base case starts from zeros, which are also the reset values of both state registers. The
# induction step starts from any state that meets the assertions, with reset free.
sat -tempinduct -prove-asserts -set-init-zero -maxsteps 4 -verify
