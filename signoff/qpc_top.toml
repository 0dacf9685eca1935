include = "signoff/qpc_top.limits.toml"
design = "designs/qpc_top.json"

[files]
synth = "build/qpc_top/synth/qpc_top.v"
def = "build/qpc_top/final/qpc_top.def"
gds = "build/qpc_top/final/qpc_top.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/qpc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qpc_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/qpc_top.capture.sdc"]
