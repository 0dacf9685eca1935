# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# functional mode: test logic off
set_case_analysis 0 [get_ports test_mode]
# functional mode: flops take their functional input
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] qpc_common.sdc]

set core_clock clk
set ring_clock ring_clk
source [file join [file dirname [info script]] qpc_slice.ports.sdc]

# clock domain crossings
# clk and ring_clk are asynchronous. Counters cross by a held snapshot and a req/ack handshake, enables by two-flop synchronizers, so each path is bounded to one core period
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# hold does not apply between asynchronous clocks, and the bound above stays
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the acknowledge and enable synchronizers take ring_clk data into clk, bounded to one core period
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# hold does not apply between asynchronous clocks, and the bound above stays
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
