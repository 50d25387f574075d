include = ["signoff/willow_top.limits.toml", "signoff/willow_top_$workload.toml", "signoff/willow_top_bumps.toml"]
name = "willow_top-$workload"
design = "design.json"

# The workload picks the power and drop run: acquisition (the default) or
# shift, with -D workload=shift.
[vars]
workload = "acquisition"

[files]
synth = "build/willow_top/synth.v"
odb = "build/willow_top/final.odb"
gds = "build/willow_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/willow_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/willow_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/willow_top/capture.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The lane's views come from its routed database.
[[macro]]
name = "willow_lane"
lef = "build/willow_top/views/willow_lane.lef"
gds = "build/willow_lane/final.gds"
report = "build/signoff/willow_lane/report.json"
lib = { slow = "build/willow_top/views/willow_lane_func_slow.lib", fast = "build/willow_top/views/willow_lane_func_fast.lib", typical = "build/willow_top/views/willow_lane_func_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched after floorplan; the RTL ties scan_out low"

# TAP CAPTURE
# The tap capture flops lead the mean clock arrival on purpose: the taps'
# minimum input delay of 0 counts from the mean, and the 5% derates over the
# tree's depth would otherwise leave each tap input short of hold.
[[timing.offset]]
name = ["u_tap_capture.capture_*"]
reason = "tap capture flops clocked ahead of the mean so that the tap inputs hold against the derates over the tree's depth"

# LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts where a chain passes between clock tree branches"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_ring_mirror.core_toggle", "u_ring_node.u_ring_mirror.ring_toggle"]
reason = "the ring mirror's toggle handshake, taken through two-flop synchronizers on both sides"

# The lanes' ring reset is the port's AND the top's synchronized ring reset,
# so the port reaches each lane's ring_rst_n pin through one gate. Inside the
# lane that pin reaches only the lane's two-flop reset synchronizers, which
# the lane's own sign-off run judges; this check does not look inside a
# hardened block.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_lane*.ring_rst_n"]
reason = "the lanes' ring reset falls with the port and rises from the top's ring synchronizer; each lane takes it through its own two-flop ring reset synchronizers (judged by the lane's sign-off run)"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_held_sync.u_sync.stage1", "u_ring_reset_sync.u_sync.stage1"]
reason = "asynchronous ring reset, released through its synchronizers in each domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.stage1"]
reason = "asynchronous core reset, released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_ring_mirror.status_hold", "u_ring_node.u_ring_mirror.config_hold"]
reason = "held words, loaded before the toggle and taken only after the synchronized toggle arrives"

# The ports that the test-mode constraints leave without a budget are bounded
# by one core cycle there (Unbudgeted ports in the constraints): the tester
# holds them while the chains shift and capture.
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["tap_valid", "tap_data", "dec_ready", "ring_in_valid", "ring_in_data"]
reason = "functional inputs that the tester holds static through scan shift and capture; each is bounded by one core cycle"

[[crossing]]
scheme = "other"
from = ["scan_in", "scan_fill", "scan_en"]
reason = "the tester's scan inputs: scan_in changes inside the tester window of its chain's phase in shift and is bounded by one core cycle elsewhere; scan_fill and scan_en are bounded by one core cycle into the clock control, which takes them at a phase-round end, after which every gate stays closed for 8 core cycles"

# In test modes the ring stages of the top and of lane 0 both run on the core
# clock through their test clock muxes, while the lane's test-mode views
# bound its ring inputs by a maximum delay, not by its clock.
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["u_ring_node.u_ring_stage.out_valid", "u_ring_node.u_ring_stage.out_data"]
to = ["u_lane0.ring_in_valid", "u_lane0.ring_in_data"]
reason = "ring stage to ring stage on the core clock in test modes; the lane's view gives its ring inputs no clock there"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_ring_reset_sync.u_sync.sync_out"]
to = ["u_lane*.ring_rst_n"]
reason = "the top's synchronized ring reset, which each lane takes through its own two-flop ring reset synchronizers (checked by the lane's sign-off run)"

# In test modes the reset synchronizers' second stages are scan flops whose
# scan muxes shift, and test mode holds the synchronized resets inactive.
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["ring_rst_n", "rst_n"]
reason = "test mode holds the synchronized resets inactive, and the synchronizers' second stages shift as scan flops"

# SCAN PORTS
# In shift each chain's ports follow the window of its phase, counted from
# the phase's mean arrival at its registers, and scan_phase has the decision
# port's budget (Willow-FAL interface, section Tester timing).
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.889, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.778]

[[timing.port]]
name = "scan_phase*"
modes = ["shift"]
output_ns = [0.0, 0.4]
