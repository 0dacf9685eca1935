# clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register file views are typical only, so they take 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# design rules
set_max_transition 200 [current_design]
set_max_transition -clock_path 80 [all_clocks]
set_max_fanout 24 [current_design]

# port drivers and loads
# left out where a block's timing views are written, because the driver's delay would enter every arc of the view
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 4 [all_outputs]
}
