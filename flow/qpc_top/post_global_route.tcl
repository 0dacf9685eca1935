source [file join [file dirname [info script]] port_hold.tcl]

# repair on global routes
# This stands in for the flow's own repair at this stage, which may not use the kit's delay
# cells. Hold is repaired here to zero slack only: the tree's repair took the margin, and
# global routes read a few picoseconds worse on about 1,200 repaired paths, each of which
# would otherwise take one more cell. The make include may add options that keep the ends
# that meet hold narrowly as they are.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
tighten_input_hold 25
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set hold_args {}
if { [info exists ::env(GRT_HOLD_REPAIR_ARGS)] } {
  set hold_args $::env(GRT_HOLD_REPAIR_ARGS)
}
repair_timing_helper -hold_margin 0 {*}$hold_args
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
restore_constraints
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

write_def $::env(RESULTS_DIR)/5_1_grt.def

# timing on global routes
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
