source [file join [file dirname [info script]] scan_stitch.tcl]

# eight chains of the top's flops and eight through each slice
top_scan_stitch 8 $::env(REPORTS_DIR)/scan_chains.txt $::env(SLICE_SCAN_CHAINS)

# spare groups in the spine, after the stitch so that no chain takes their flops
# The slices' columns hold the channels, and the regions hold the bus stages and the clock cells.
# The flops take group 0's core clock, which clocks the top's own core registers.
source [file join [file dirname [info script]] .. common spare_cells.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]
set excluded {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "qpc_slice" } {
    set box [$inst getBBox]
    lappend excluded [list [$box xMin] [$core yMin] [$box xMax] [$core yMax]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend excluded [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core_mux [$block findInst {g_clock[0].u_core_clock_mux.u_mux}]
if { $core_mux eq "NULL" } {
  utl::error FLW 954 "no core clock mux of group 0 for the spare flops"
}
spare_cells_insert [[$core_mux findITerm Y] getNet] $excluded $::env(REPORTS_DIR)/spare_cells.txt

source [file join [file dirname [info script]] .. common post_global_place.tcl]
