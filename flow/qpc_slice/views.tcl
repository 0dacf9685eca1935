# One corner is loaded a session, because with several the fast view takes the slow corner's
# clock-to-output. TIMING_VIEWS keeps set_driving_cell out of the constraints, whose driver
# delay would otherwise enter every arc.
read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(LIB)].spef
write_spef $spef
read_spef $spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -format end -group_path_count 5 -digits 1
write_timing_model -library_name qpc_slice_$::env(CORNER) -cell_name qpc_slice $::env(LIB)
