write_def $::env(RESULTS_DIR)/5_1_grt.def

# timing on global routes
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
