source [file join [file dirname [info script]] clock_tree.tcl]

# clock wires go on M5, whose resistance is under half of the platform's estimate for clocks
set_wire_rc -clock -layer M5

detach_buffer_clocks
