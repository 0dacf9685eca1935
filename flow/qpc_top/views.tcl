# Each session loads the libraries of one corner, since a fast view written beside the slow
# libraries carries the slow clock-to-output. TIMING_VIEWS leaves the port drivers out of the
# constraints, as for the slice's views.
read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the sign-off extraction of this corner, so that the view and the handed-off SPEF agree
read_spef $::env(SPEF)
report_parasitic_annotation

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -format end -group_path_count 5 -digits 1
write_timing_model -library_name qpc_top_$::env(CORNER) -cell_name qpc_top $::env(LIB)
