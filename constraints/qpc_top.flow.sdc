# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# test_mode is left free here, so the clock muxes pass scan_clk beside clk and ring_clk, and never both at once
set_clock_groups -logically_exclusive -group scan_clk -group {clk ring_clk}

source [file join [file dirname [info script]] qpc_common.sdc]

set core_clock clk
source [file join [file dirname [info script]] qpc_top.ports.sdc]

# register ring, west edge
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2000 [get_ports {ring_in ring_op[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in ring_op[*]}]
set_output_delay {*}$ring -max 2000 [get_ports ring_out]
set_output_delay {*}$ring -min 0 [get_ports ring_out]

# scan chains
set shift [at_mean_arrival scan_clk]
set_input_delay {*}$shift -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$shift -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$shift -min 0 [get_ports {scan_out[*]}]

source [file join [file dirname [info script]] qpc_top.resets.sdc]

# test controls
# test_mode and scan_en are left free here so that layout closes every mode at once. They change only while the clocks are stopped, so they are timed as if launched by clk, which gives scan_en its buffer tree, and their hold check is cut
set_input_delay -clock clk 0 [get_ports {test_mode scan_en}]
# static test controls have no hold requirement
set_false_path -hold -from [get_ports {test_mode scan_en}]

# clock domain crossings
# clk and ring_clk are asynchronous. Counters cross by a held snapshot and a req/ack handshake, enables by two-flop synchronizers, so each path is bounded to one core period
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# hold does not apply between asynchronous clocks, and the bound above stays
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the acknowledge and enable synchronizers take ring_clk data into clk, bounded to one core period
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# hold does not apply between asynchronous clocks, and the bound above stays
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ring ports in capture
# the ring ports reach clk-clocked ring registers only through the capture clock mux, where the tester holds them idle
set_false_path -from [get_ports {ring_in ring_op[*]}] -to [get_clocks clk]
# ring_out is not strobed at capture speed
set_false_path -from [get_clocks clk] -to [get_ports ring_out]

# shift group crossings
# each slice shifts up to about 4.3 ns after the top at SS, by its delay line, so functional paths from the top or the slice ahead into a slice miss hold. Every flop takes its scan input while scan_en is high, so these data are never captured, and the testbench asserts that scan_en is steady while the shift clocks run
set shift_group_inputs [get_pins {u_slice*/evt_valid u_slice*/evt_data[*] u_slice*/res_credit u_slice*/ring_in u_slice*/ring_op[*] u_slice*/rst_n u_slice*/ring_rst_n}]
set_false_path -hold -from [get_clocks scan_clk] -to $shift_group_inputs
