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

# the routed slice, by the views of its hand-off that hold every mode
[[macro]]
name = "qpc_slice"
lef = "build/qpc_slice/views/qpc_slice.lef"
gds = "build/qpc_slice/final/qpc_slice.gds"
lib = { slow = "build/qpc_slice/views/qpc_slice_free_slow.lib", typical = "build/qpc_slice/views/qpc_slice_free_typical.lib", fast = "build/qpc_slice/views/qpc_slice_free_fast.lib" }

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# the scan ports lie on the south and north edges beside the payload bus and take its budget on clk
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# scan ports have no budget in the specification; the tester strobes within 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and each slice's scan inputs, which the RTL wires to the top's scan inputs, are fed from the top's lockup latches"


# lockup latches of the scan chains that enter the slices
[[allow]]
what = "latch"
names = ["u_slice*_scan_*_lockup"]
reason = "each slice chain passes a DLLx1 lockup latch on the group 0 clock, since the slice shifts up to 4.3 ns later"

# test modes bypass the reset synchronizers; the tester changes the resets only while the clocks are stopped
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "ring_rst_n"]
reason = "test_mode drives every reset straight from its pin, and the tester changes the pins only with the clocks stopped"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_sync.g_sync_assert.u_sync.first_stage"]
reason = "the core reset passes a plain two-flop synchronizer on both edges, so evt_ready and res_valid, which it gates, change only on a clk edge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.g_async_assert.first_stage", "u_ring_reset_sync.g_async_assert.second_stage"]
reason = "the ring reset is synchronized once, asserted asynchronously and released on the second edge"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "the synthesized bypass gate of each reset synchronizer keeps a redundant term of the pin and the synchronizer's last stage; with test_mode low that term cannot change the gate's output, so the pin reaches the logic only through the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge", "u_ring_node.enables", "u_ring_node.request"]
reason = "request, acknowledge and each enable bit cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot"]
to = ["u_ring_node.shadows"]
reason = "the snapshot is held stable from the request until the acknowledge, synchronized into ring_clk, has let the shadows copy it"
