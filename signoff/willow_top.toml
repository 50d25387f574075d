include = "signoff/willow_top.limits.toml"
design = "design.json"

[files]
synth = "build/willow_top/synth.v"
odb = "build/willow_top/placed.odb"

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

# The lane's views come from its placed database until the lane is routed.
[[macro]]
name = "willow_lane"
lef = "build/willow_top/views/willow_lane.lef"
lib = { slow = "build/willow_top/views/willow_lane_func_slow.lib", fast = "build/willow_top/views/willow_lane_func_fast.lib", typical = "build/willow_top/views/willow_lane_func_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched after floorplan; the RTL ties scan_out low"
