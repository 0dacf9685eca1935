source /opt/signoff/sdc.tcl

# every slice port is registered inside the slice and again in the top, so the top's wiring takes 60% of the period
set core [at_mean_arrival $core_clock]
set core_budget [expr {0.6 * [get_property [get_clocks $core_clock] period]}]
set ring [at_mean_arrival $ring_clock]
set ring_budget [expr {0.6 * [get_property [get_clocks $ring_clock] period]}]

# event port
set_input_delay {*}$core -max $core_budget [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$core -max $core_budget [get_ports evt_credit]
set_output_delay {*}$core -min 0 [get_ports evt_credit]

# result port
set_output_delay {*}$core -max $core_budget [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core -max $core_budget [get_ports res_credit]
set_input_delay {*}$core -min 0 [get_ports res_credit]

# resets, synchronized in the top
set_input_delay {*}$core -max $core_budget [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max $ring_budget [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# register ring
set_input_delay {*}$ring -max $ring_budget [get_ports {ring_in ring_op[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in ring_op[*]}]
set_output_delay {*}$ring -max $ring_budget [get_ports ring_out]
set_output_delay {*}$ring -min 0 [get_ports ring_out]

# scan chains
set_input_delay {*}$core -max $core_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $core_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
