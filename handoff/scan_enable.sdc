# scan enable timed
# The mode holds scan_en constant, which leaves the view without its arcs. This session frees it and launches it
# at the port from the mode's only clock, and the view takes just scan_en's pin group from it.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock [lindex [all_clocks] 0] 0 [get_ports scan_en]

# clock mux selects
# Each core clock mux is an AO22 whose select pins A1 and B1 take shift_mode and its inverse. With the other clock
# input held low it passes select AND clock, so a select change while that clock is high cuts or adds an edge.
# The muxes are found by instance path, one per shift group, and -high checks both select pins against the high
# phase of the clock that the mode passes (A2 in shift, B2 in capture).
set slices [get_cells -quiet -filter "ref_name == qpc_slice" *]
set clock_muxes [get_cells -quiet -hierarchical *u_core_clock_mux.u_mux]
if {[llength $clock_muxes] != ([llength $slices] ? [llength $slices] + 1 : 0)} {
  error "[llength $clock_muxes] core clock muxes for [llength $slices] slices"
}
if {[llength $clock_muxes]} {
  set_clock_gating_check -high -setup 0 -hold 0 $clock_muxes
}
