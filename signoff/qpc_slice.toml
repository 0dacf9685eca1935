include = ["signoff/qpc_slice.limits.toml", "signoff/power/qpc_slice.$ir.toml"]
design = "designs/qpc_slice.json"

# the workload whose power sets the IR drop: func (default) or shift, by -D ir=shift
[vars]
ir = "func"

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


# descriptor bits that the specification ignores, and test_mode, which the slice needs for no synchronizer bypass
[[allow]]
what = "unread_input"
names = ["evt_data[6]", "evt_data[7]", "evt_data[110]", "evt_data[111]", "evt_data[112]", "evt_data[113]", "evt_data[114]", "evt_data[115]", "evt_data[116]", "evt_data[117]", "evt_data[118]", "evt_data[119]", "evt_data[120]", "evt_data[121]", "evt_data[122]", "evt_data[123]", "evt_data[124]", "evt_data[125]", "evt_data[126]", "evt_data[127]", "test_mode"]
reason = "the descriptor's bits 7:6 and 127:110 are ignored by every event type; the slice's resets come synchronized from the top, so test_mode has no load"

# a chain that ends on a ring flop; this entry comes first, so it also takes an enable bit that ends a chain
[[crossing]]
scheme = "other"
from = ["u_ring_node.*", "ring_op_port*"]
to = ["scan_out"]
reason = "a scan chain may end on any ring flop, as its place decides; scan_out is read only in shift mode, where one scan clock drives both clock ports, and its value in the other modes is unused"

# the ring node's four-phase handshake and enables
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge", "u_ring_node.enables", "u_ring_node.request"]
reason = "request, acknowledge and each enable bit cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot"]
to = ["u_ring_node.shadows"]
reason = "the snapshot is held stable from the request until the acknowledge, synchronized into ring_clk, has let the shadows copy it"
