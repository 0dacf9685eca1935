# A mode's constraints as the timer holds them after reading, on the final netlist with the sign-off
# extraction at the slow corner. The reference pins that the port budgets take from the mean clock
# arrival are written out by name, so the hand-off's constraints source no file of their own.
read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1

write_sdc -no_timestamp -digits 4 $::env(OUT)
