# clocks
# in capture the top drives both clock ports of the slice from clk, so the ring logic is timed at the core period
create_clock -name clk -period 1176 [get_ports {clk ring_clk}]

# capture mode: test logic on
set_case_analysis 1 [get_ports test_mode]
# capture mode: flops take their functional input
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] qpc_common.sdc]

# the ring ports stay timed on clk, because in capture they come from the top's ring registers, which hold scanned values
set core_clock clk
set ring_clock clk
source [file join [file dirname [info script]] qpc_slice.ports.sdc]
