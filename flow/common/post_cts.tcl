source [file join [file dirname [info script]] clock_tree.tcl]
set_wire_rc -clock -layer M5
attach_macro_clocks
if { [info exists ::env(BALANCE_CLOCK_PORTS)] } {
  balance_clock_root {*}$::env(BALANCE_CLOCK_PORTS)
}
global_connect
detailed_placement

# port budgets count from the registers' mean clock arrival, so the constraints are read again
# over the finished tree before timing is repaired
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair over the tree
repair_design_helper
repair_timing_helper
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
