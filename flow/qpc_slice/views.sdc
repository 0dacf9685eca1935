# clocks
# each clock port keeps a clock of its own, so that every arc of a view names its own pin
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

source [file join [file dirname [info script]] .. .. constraints qpc_common.sdc]

set core_clock clk
set ring_clock ring_clk
source [file join [file dirname [info script]] .. .. constraints qpc_slice.ports.sdc]

# test controls
# test_mode and scan_en stay free, so that the views hold both the functional and the scan arcs
set_input_delay -clock clk 0 [get_ports {test_mode scan_en}]
# static test controls have no hold requirement, since they change only while the clocks are stopped
set_false_path -hold -from [get_ports {test_mode scan_en}]

# clock domain crossings
# the views hold port arcs only, and the mode constraints bound the crossings inside
set_clock_groups -asynchronous -group clk -group ring_clk
