# clocks
# clk on both clock ports covers capture, the tightest mode of the ring logic, and the functional crossings become single-cycle paths
create_clock -name clk -period 1176 [get_ports {clk ring_clk}]

source [file join [file dirname [info script]] qpc_common.sdc]

set core_clock clk
set ring_clock clk
source [file join [file dirname [info script]] qpc_slice.ports.sdc]

# test controls
# test_mode and scan_en are left free here so that layout closes every mode at once. They change only while the clocks are stopped, so they are timed as if launched by clk, which gives scan_en its buffer tree, and their hold check is cut
set_input_delay -clock clk 0 [get_ports {test_mode scan_en}]
# static test controls have no hold requirement
set_false_path -hold -from [get_ports {test_mode scan_en}]
