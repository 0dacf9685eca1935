# resets
# rst_n and ring_rst_n are asynchronous to every clock and reach only the reset synchronizers, or in test modes the first distribution registers while the tester holds the clocks, so each is bounded to one core period from the pin
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# an asynchronous reset pin has no hold requirement, and the bound above stays
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
