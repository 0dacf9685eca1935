include = "signoff/qpc_slice.limits.toml"
design = "designs/qpc_slice.json"

[files]
synth = "build/qpc_slice/synth/qpc_slice.v"
def = "build/qpc_slice/final/qpc_slice.def"
gds = "build/qpc_slice/final/qpc_slice.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/qpc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qpc_slice.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/qpc_slice.capture.sdc"]

# the top registers both ends of every slice port, so its wiring takes most of each period
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
