include = ["signoff/willow_lane.limits.toml", "signoff/willow_lane_$workload.toml"]
name = "willow_lane-$workload"
design = "designs/willow_lane.json"

# The workload picks the power and drop run: acquisition (the default) or
# shift, with -D workload=shift.
[vars]
workload = "acquisition"

[files]
synth = "build/willow_lane/synth.v"
odb = "build/willow_lane/final.odb"
gds = "build/willow_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/willow_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/willow_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/willow_lane/capture.sdc"]

# LANE PORT BUDGETS
# Not locked: derived from the top's floorplan, where every lane port meets a
# register in the spine next to the lane (see the lane constraints).
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 5.334]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.778]
output_ns = [0.0, 1.778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["func", "capture"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched after floorplan; the RTL ties scan_out low"

# LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts where a chain passes between clock tree branches"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_mirror.core_toggle", "u_ring_node.u_mirror.ring_toggle"]
reason = "the ring mirror's toggle handshake, taken through two-flop synchronizers on both sides"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_clock_reset.u_ring_held_sync.u_sync.stage1", "u_clock_reset.u_ring_reset_sync.u_sync.stage1"]
reason = "asynchronous ring reset, released through its synchronizers in each domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_core_reset_sync.u_sync.stage1"]
reason = "asynchronous core reset, released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_mirror.status_hold", "u_ring_node.u_mirror.config_hold"]
reason = "held words, loaded before the toggle and taken only after the synchronized toggle arrives"
