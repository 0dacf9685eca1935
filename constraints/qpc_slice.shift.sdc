# clocks
# the top selects the scan clock for both clock ports of the slice, so the ring shifts with the core
create_clock -name scan_clk -period 10000 [get_ports {clk ring_clk}]

# shift mode: test logic on
set_case_analysis 1 [get_ports test_mode]
# shift mode: flops take their scan input
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] qpc_common.sdc]

set core_clock scan_clk
set ring_clock scan_clk
source [file join [file dirname [info script]] qpc_slice.ports.sdc]
