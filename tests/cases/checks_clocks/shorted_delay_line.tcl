# the delay line ahead of u_slice0 nearly shorted, so group 1 shifts with the top
set delay_cells [get_cells {g_shift_delay\[1\].u_delay.g_stage\[*\].u_delay}]
set_timing_derate -early 0.01 -cell_delay $delay_cells
set_timing_derate -late 0.01 -cell_delay $delay_cells
