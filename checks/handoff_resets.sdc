# resets launched by their registers' clock
# The top bounds rst_n and ring_rst_n by a maximum delay from the pin, which a view can't hold, so its
# views give them setup arcs against the clock of the registers that they reach. Both readings take
# that bound off and launch each reset at the clock's edge. The false hold stays, because an
# asynchronous reset pin has no hold requirement and the views hold no hold arc for it.
unset_path_exceptions -setup -from [get_ports {rst_n ring_rst_n}]
set_input_delay 0 -clock clk [get_ports rst_n]
set ring_reset_clock [expr {[llength [get_clocks -quiet ring_clk]] ? "ring_clk" : "clk"}]
set_input_delay 0 -clock $ring_reset_clock [get_ports ring_rst_n]
set ::added_ports [get_ports {rst_n ring_rst_n}]
