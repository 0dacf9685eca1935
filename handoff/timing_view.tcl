read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# sign-off's extraction of this corner, read ahead of the constraints as sign-off reads it
read_spef $::env(SPEF)
report_parasitic_annotation

set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# the router's own timer settings, given by the make include
eval $::env(TIMER_SETTINGS)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(CELL) $::env(LIB)
