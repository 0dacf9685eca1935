source [file join [file dirname [info script]] clock_arrivals.tcl]

# one corner a session, on the routed top with extracted wires
read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(REPORT)].spef
write_spef $spef
read_spef $spef

report_clock_arrivals $::env(REPORT) $::env(SLICE_LIB)
