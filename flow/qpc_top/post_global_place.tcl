source [file join [file dirname [info script]] scan_stitch.tcl]

# eight chains of the top's flops and eight through each slice
top_scan_stitch 8 $::env(REPORTS_DIR)/scan_chains.txt $::env(SLICE_SCAN_CHAINS)

source [file join [file dirname [info script]] .. common post_global_place.tcl]
