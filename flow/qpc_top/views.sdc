# clocks
# each clock port keeps a clock of its own, so that every arc of a view names its own pin
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# functional clocks
# With test_mode free, the clock muxes would pass clk to the ring registers and scan_clk to every
# register, and the views would hold capture and shift arcs beside the functional ones.
set_case_analysis 0 [get_ports test_mode]
# the clock muxes deselect scan_clk, so its value reaches no register
set_case_analysis 0 [get_ports scan_clk]

source [file join [file dirname [info script]] .. .. constraints qpc_common.sdc]

set core_clock clk
source [file join [file dirname [info script]] .. .. constraints qpc_top.ports.sdc]

# register ring, west edge
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2000 [get_ports {ring_in ring_op[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in ring_op[*]}]
set_output_delay {*}$ring -max 2000 [get_ports ring_out]
set_output_delay {*}$ring -min 0 [get_ports ring_out]

# scan chains, on the bus budgets of their edges
set_input_delay {*}$core -max 590 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 590 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

source [file join [file dirname [info script]] .. .. constraints qpc_top.resets.sdc]

# test controls
# scan_en stays free, so that the views hold the scan arcs of capture beside the functional ones
set_input_delay -clock clk 0 [get_ports scan_en]
# a static test control has no hold requirement, since it changes only while the clocks are stopped
set_false_path -hold -from [get_ports scan_en]

# clock domain crossings
# the views hold port arcs only, and the mode constraints bound the crossings inside
set_clock_groups -asynchronous -group clk -group ring_clk
