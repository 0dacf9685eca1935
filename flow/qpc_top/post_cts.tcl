source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]
source [file join [file dirname [info script]] port_hold.tcl]
set_wire_rc -clock -layer M5

attach_buffer_clocks
balance_clock_gates
align_slice_clocks $::env(SLICE_SLOW_LIB)
balance_ring_clocks
global_connect
detailed_placement

# port budgets count from the registers' mean clock arrival, so the constraints are read again
# over the finished tree before timing is repaired
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair over the tree
# Hold is repaired with the kit's delay cells, which the platform bars with the other weak cells,
# since they give several buffers' delay in the area of one. The margin here is wider than on
# global routes, where a few picoseconds lost on every repaired path would otherwise cost a
# buffer each.
repair_design_helper
tighten_input_hold 25
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing_helper -max_buffer_percent 40 -hold_margin [expr { $::env(HOLD_SLACK_MARGIN) + 12 }]
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
restore_constraints
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_def $::env(RESULTS_DIR)/4_cts.def

# timing after the tree
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -digits 1
report_clock_arrivals $::env(REPORTS_DIR)/clock_arrivals_cts.txt $::env(SLICE_SLOW_LIB)
