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
