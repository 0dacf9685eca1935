# scan_en free on the mode's clock
# The shift and capture views hold scan_en's setup and hold arcs, written with scan_en free, although
# the mode holds it constant. Both readings free it alike and launch it at the clock's edge with no
# reference register, so that they count from the same point.
unset_case_analysis [get_ports scan_en]
set mode_clock [expr {[llength [get_clocks -quiet scan_clk]] ? "scan_clk" : "clk"}]
set_input_delay 0 -clock $mode_clock [get_ports scan_en]
set ::added_ports [get_ports scan_en]

# clock mux selects
# The views check both select pins (A1, B1) of each core clock mux, an AO22 found by instance path, against the
# high phase of the clock input that the mode passes (A2 in shift, B2 in capture). This timer infers no gating
# check on the cell, so the flat reading declares the same checks as data checks. A data check is zero-cycle, so
# the multicycles put setup on the next rising edge and hold on the falling edge before the launch, as a view's
# setup_rising and hold_falling arcs are read. The timer warns that the select pins are no endpoints, and applies
# both.
set slices [get_cells -quiet -filter "ref_name == qpc_slice" *]
set clock_muxes [get_cells -quiet -hierarchical *u_core_clock_mux.u_mux]
set expected_muxes [expr {$::env(SIDE) eq "flat" && [llength $slices] ? [llength $slices] + 1 : 0}]
if {[llength $clock_muxes] != $expected_muxes} {
  error "$::env(SIDE) reading: [llength $clock_muxes] core clock muxes for [llength $slices] slices"
}
set mode_clock_input [expr {$mode_clock eq "scan_clk" ? "A2" : "B2"}]
foreach clock_mux $clock_muxes {
  set clock_input [get_pins [get_full_name $clock_mux]/$mode_clock_input]
  foreach select [get_pins [get_full_name $clock_mux]/?1] {
    set_data_check -rise_from $clock_input -to $select -setup 0
    set_data_check -fall_from $clock_input -to $select -hold 0
    set_multicycle_path -setup 1 -to $select
    set_multicycle_path -hold -1 -to $select
  }
}
