include = "signoff/willow_top.limits.toml"
design = "design.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
