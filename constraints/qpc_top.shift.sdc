# clocks
# the clock muxes give every shift group scan_clk, each slice's through its own delay line
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# shift mode: clock muxes select scan_clk, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# shift mode: flops take their scan input
set_case_analysis 1 [get_ports scan_en]
# the clock muxes deselect clk in this mode, so its value reaches no register
set_case_analysis 0 [get_ports clk]
# the clock muxes deselect ring_clk in this mode, so its value reaches no register
set_case_analysis 0 [get_ports ring_clk]
# the tester holds both resets inactive while it shifts; with the synchronizers bypassed in test modes, a
# changing reset would otherwise reach evt_ready and res_valid through their gates without a register
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

source [file join [file dirname [info script]] qpc_common.sdc]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# every port, the tester's 40% of the scan period
set inputs [get_ports {evt_valid evt_data[*] res_ready bus_in_valid bus_in_data[*] ring_in ring_op[*] scan_in[*]}]
set outputs [get_ports {evt_ready res_valid res_data[*] bus_out_valid bus_out_data[*] ring_out scan_out[*]}]
set_input_delay {*}$shift -max 4000 $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max 4000 $outputs
set_output_delay {*}$shift -min 0 $outputs


# shift group crossings
# each slice shifts up to about 4.3 ns after the top at SS, by its delay line, so functional paths from the top or the slice ahead into a slice miss hold. Every flop takes its scan input while scan_en is high, so these data are never captured, and the testbench asserts that scan_en is steady while the shift clocks run
set shift_group_inputs [get_pins {u_slice*/evt_valid u_slice*/evt_data[*] u_slice*/res_credit u_slice*/ring_in u_slice*/ring_op[*] u_slice*/rst_n u_slice*/ring_rst_n}]
set_false_path -hold -from [get_clocks scan_clk] -through $shift_group_inputs
