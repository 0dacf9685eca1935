source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# eight chains from scan_in[k] to scan_out[k]
scan_stitch $::env(SCAN_CHAINS) $::env(REPORTS_DIR)/scan_chains.txt

source [file join [file dirname [info script]] .. common post_global_place.tcl]
