# clocks
# the clock muxes give every flop clk, the ring logic included
create_clock -name clk -period 1176 [get_ports clk]

# capture mode: clock muxes select clk, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# capture mode: flops take their functional input
set_case_analysis 0 [get_ports scan_en]
# the clock muxes deselect ring_clk in this mode, so its value reaches no register
set_case_analysis 0 [get_ports ring_clk]
# the clock muxes deselect scan_clk in this mode, so its value reaches no register
set_case_analysis 0 [get_ports scan_clk]

# ring ports idle
# the tester holds ring_op at idle through capture, because ring_in and ring_op have 2.0 ns of budget and can't be timed at the core period
set_case_analysis 0 [get_ports {ring_op[0]}]
# the second bit of ring_op, held idle with the first
set_case_analysis 0 [get_ports {ring_op[1]}]
# ring_in is held low with ring_op, for the same reason
set_case_analysis 0 [get_ports ring_in]

source [file join [file dirname [info script]] qpc_common.sdc]

set core_clock clk
source [file join [file dirname [info script]] qpc_top.ports.sdc]

# scan chains, held to the bus budgets of their edges (south in, north out)
set_input_delay {*}$core -max 590 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 590 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

source [file join [file dirname [info script]] qpc_top.resets.sdc]

# ring_out untimed
set_output_delay {*}$core -max 2000 [get_ports ring_out]
set_output_delay {*}$core -min 0 [get_ports ring_out]
# the tester does not strobe ring_out at capture speed and its 2.0 ns budget can't be met on clk, so only setup is cut and hold stays
set_false_path -setup -to [get_ports ring_out]
