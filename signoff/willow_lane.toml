include = "signoff/willow_lane.limits.toml"
design = "designs/willow_lane.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
