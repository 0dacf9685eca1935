# one clock a clock port
# The mode drives both clock ports from one clock, and a view names every arc after that clock's first port, so
# the ring logic's arcs would stand on clk. ring_clk gets a clock of its own with the same waveform, and the common
# constraints are read again to give it the same margins.
create_clock -name ring_clk -period [get_property [lindex [all_clocks] 0] period] [get_ports ring_clk]
source [file join [file dirname [info script]] .. constraints qpc_common.sdc]
