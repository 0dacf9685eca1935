write_def $::env(RESULTS_DIR)/3_place.def

# timing after legalization
report_worst_slack -max -digits 1
report_tns -digits 1
