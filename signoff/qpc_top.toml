include = ["signoff/qpc_top.limits.toml", "signoff/power/qpc_top.$ir.toml"]
design = "designs/qpc_top.json"

# the workload whose power sets the IR drop: func (default) or shift, by -D ir=shift
[vars]
ir = "func"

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

# the routed slice, by its own views
[[macro]]
name = "qpc_slice"
lef = "build/qpc_slice/views/qpc_slice.lef"
gds = "build/qpc_slice/final/qpc_slice.gds"
lib = { slow = "build/qpc_slice/views/qpc_slice_slow.lib", typical = "build/qpc_top/slice_views/qpc_slice_typical.lib", fast = "build/qpc_slice/views/qpc_slice_fast.lib" }

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan ports have no budget in the specification; the tester strobes within 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

