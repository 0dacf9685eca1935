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

# the hardened slice, read through its placed abstract until its views are written
[[macro]]
name = "qpc_slice"
lef = "build/qpc_slice/abstract/qpc_slice.lef"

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

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
