source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]

# the chains as routed, with the buffers and inverters that repair put on them
set problems [top_scan_check [ord::get_db_block] 5 8 $::env(REPORTS_DIR)/scan_chains_final.txt \
  [slice_chain_table $::env(SLICE_SCAN_CHAINS)]]
if { [llength $problems] > 0 } {
  utl::error FLW 946 "scan chains: [join $problems {; }]"
}

report_clock_arrivals $::env(REPORTS_DIR)/clock_arrivals_final.txt $::env(SLICE_SLOW_LIB)
