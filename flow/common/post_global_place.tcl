source [file join [file dirname [info script]] port_buffers.tcl]
# PORT_BUFFER_REACH (um), where a level's configuration sets it, also buffers each port whose one buffer stands
# farther from the pin
buffer_bare_ports BUFx3_ASAP7_75t_SL {clk ring_clk scan_clk} \
  [expr { [info exists ::env(PORT_BUFFER_REACH)] ? $::env(PORT_BUFFER_REACH) : "" }]

write_def $::env(RESULTS_DIR)/3_3_place_gp.def

# timing after global placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
