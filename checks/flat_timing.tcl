source [file join [file dirname [info script]] flat_design.tcl]

proc slack_text {slack} {
  if {$slack eq ""} {
    return "no path"
  }
  return [format "%.1f ps" $slack]
}

# worst slack of the paths that the arguments select, empty when none is constrained
proc path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack eq ""} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# every flop sees the rising edge of a clock, or its paths are not timed at all
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]] && [get_property $pin arrival_max_rise] in {"" "-INF"}} {
    lappend unclocked [get_full_name $cell]
  }
}
verdict [expr {![llength $unclocked]}] \
  "$mode $corner: [llength $unclocked] flops without a rising clock edge[expr {[llength $unclocked] ? ", such as [lindex $unclocked 0]" : ""}]"

# setup and hold over the whole hierarchy
# paths inside the hierarchy, register to register; port budgets are sign-off's at the top, where the ports
# count from the mean arrival at the top's own registers, while a flat reading in shift mode would take the mean
# over the staggered slice groups as well
set starts [all_registers -clock_pins]
set ends [all_registers -data_pins]
set setup [path_slack -path_delay max -from $starts -to $ends]
set hold [path_slack -path_delay min -from $starts -to $ends]
verdict [expr {$setup ne "" && $setup >= 0}] "$mode $corner: flat setup slack [slack_text $setup] between registers"
verdict [expr {$hold ne "" && $hold >= 0}] "$mode $corner: flat hold slack [slack_text $hold] between registers"
set port_setup [path_slack -path_delay max -through [concat [all_inputs] [all_outputs]]]
set port_hold [path_slack -path_delay min -through [concat [all_inputs] [all_outputs]]]
puts "note $mode $corner: port paths read flat, setup [slack_text $port_setup], hold [slack_text $port_hold], judged by sign-off at the top"
report_checks -path_delay max -from $starts -to $ends -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -from $starts -to $ends -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/hold.rpt

# shift: hold between shift groups is cut, and every other hold path still meets
if {$mode eq "shift"} {
  set group_inputs [get_pins -quiet {u_slice*/evt_valid u_slice*/evt_data[*] u_slice*/res_credit u_slice*/ring_in u_slice*/ring_op[*] u_slice*/rst_n u_slice*/ring_rst_n}]
  verdict [expr {[llength $group_inputs] == 4 * 135}] \
    "$mode $corner: [llength $group_inputs] slice input pins between shift groups, 540 expected"
  set crossing [path_slack -path_delay min -through $group_inputs]
  verdict [expr {$crossing eq ""}] \
    "$mode $corner: hold between shift groups cut by the exception (constrained hold path: [slack_text $crossing])"
  set crossing_setup [path_slack -path_delay max -through $group_inputs]
  verdict [expr {$crossing_setup eq "" || $crossing_setup >= 0}] \
    "$mode $corner: setup between shift groups kept, slack [slack_text $crossing_setup]"
}

# capture: ring inputs idle, ring_out held for hold only, slice ring nodes on clk
if {$mode eq "capture"} {
  set ring_inputs [get_ports {ring_in ring_op[*]}]
  set from_ring [path_slack -from $ring_inputs]
  set from_ring_hold [path_slack -path_delay min -from $ring_inputs]
  verdict [expr {$from_ring eq "" && $from_ring_hold eq ""}] \
    "$mode $corner: ring_in and ring_op idle by case analysis (setup [slack_text $from_ring], hold [slack_text $from_ring_hold])"
  set ring_out_setup [path_slack -path_delay max -to [get_ports ring_out]]
  set ring_out_hold [path_slack -path_delay min -to [get_ports ring_out]]
  verdict [expr {$ring_out_setup eq "" && $ring_out_hold ne "" && $ring_out_hold >= 0}] \
    "$mode $corner: ring_out setup cut ([slack_text $ring_out_setup]), hold kept with slack [slack_text $ring_out_hold]"
  set node_pins [get_pins -quiet {u_slice*/ring_in u_slice*/ring_op[*]}]
  set node_setup [path_slack -path_delay max -through $node_pins]
  set node_hold [path_slack -path_delay min -through $node_pins]
  verdict [expr {$node_setup ne "" && $node_setup >= 0 && $node_hold ne "" && $node_hold >= 0}] \
    "$mode $corner: ring between nodes on clk, setup [slack_text $node_setup], hold [slack_text $node_hold]"
}

exit [expr {$failures > 0}]
