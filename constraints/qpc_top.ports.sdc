source /opt/signoff/sdc.tcl
set core [at_mean_arrival $core_clock]

# event port, west edge
set_input_delay {*}$core -max 530 [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$core -max 530 [get_ports evt_ready]
set_output_delay {*}$core -min 0 [get_ports evt_ready]

# result port, east edge
set_output_delay {*}$core -max 470 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core -max 470 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]

# payload bus, south in and north out
set_input_delay {*}$core -max 590 [get_ports {bus_in_valid bus_in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {bus_in_valid bus_in_data[*]}]
set_output_delay {*}$core -max 590 [get_ports {bus_out_valid bus_out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {bus_out_valid bus_out_data[*]}]
