proc restore_constraints { } {
  set ::clock_tree_built 1
  source $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# In shift mode every port is timed against scan_clk, whose root reaches the top's core clock mux
# about 200 ps after clk's, so the 5% derates on it take some 20 ps more of the input registers'
# hold than the flow's constraints show. Their hold is repaired with that much in hand, and the
# constraints are read again afterwards.
proc tighten_input_hold { margin } {
  restore_constraints
  set_input_delay {*}[at_mean_arrival clk] -min [expr { -$margin }] \
    [get_ports {evt_valid evt_data[*] res_ready bus_in_valid bus_in_data[*]}]
  set_input_delay {*}[at_mean_arrival ring_clk] -min [expr { -$margin }] [get_ports {ring_in ring_op[*]}]
  set_input_delay {*}[at_mean_arrival scan_clk] -min [expr { -$margin }] [get_ports {scan_in[*]}]
}
