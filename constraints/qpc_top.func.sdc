# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# functional mode: clock muxes select clk and ring_clk, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
# functional mode: flops take their functional input
set_case_analysis 0 [get_ports scan_en]
# the clock muxes deselect scan_clk in this mode, so its value reaches no register
set_case_analysis 0 [get_ports scan_clk]

source [file join [file dirname [info script]] qpc_common.sdc]

set core_clock clk
source [file join [file dirname [info script]] qpc_top.ports.sdc]

# register ring, west edge
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2000 [get_ports {ring_in ring_op[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in ring_op[*]}]
set_output_delay {*}$ring -max 2000 [get_ports ring_out]
set_output_delay {*}$ring -min 0 [get_ports ring_out]

# scan chains, held to the bus budgets of their edges (south in, north out)
set_input_delay {*}$core -max 590 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 590 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

source [file join [file dirname [info script]] qpc_top.resets.sdc]

# clock domain crossings
# clk and ring_clk are asynchronous. Counters cross by a held snapshot and a req/ack handshake, enables by two-flop synchronizers, so each path is bounded to one core period
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# hold does not apply between asynchronous clocks, and the bound above stays
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the acknowledge and enable synchronizers take ring_clk data into clk, bounded to one core period
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# hold does not apply between asynchronous clocks, and the bound above stays
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
