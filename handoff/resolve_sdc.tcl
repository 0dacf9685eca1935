foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)

# parasitics ahead of the constraints, because at_mean_arrival picks its register as they are read
read_spef $::env(SPEF)

set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_sdc -no_timestamp -digits 6 $::env(OUT)
