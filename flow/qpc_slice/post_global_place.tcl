source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# eight chains from scan_in[k] to scan_out[k]
scan_stitch $::env(SCAN_CHAINS) $::env(REPORTS_DIR)/scan_chains.txt

# spare groups, after the stitch so that no chain takes their flops
source [file join [file dirname [info script]] .. common spare_cells.tcl]
set block [ord::get_db_block]
spare_cells_insert [[$block findBTerm clk] getNet] {} $::env(REPORTS_DIR)/spare_cells.txt

source [file join [file dirname [info script]] .. common post_global_place.tcl]
