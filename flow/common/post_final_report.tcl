source [file join [file dirname [info script]] scan_trace.tcl]

# the chains as routed, with the buffers and inverters that repair put on them
set problems [scan_check_chains [ord::get_db_block] $::env(SCAN_CHAINS) $::env(REPORTS_DIR)/scan_chains_final.txt]
if { [llength $problems] > 0 } {
  utl::error FLW 933 "scan chains: [join $problems {; }]"
}
