set side $::env(SIDE)
set label "handoff $::env(LEVEL) $::env(MODE) $::env(CORNER) $side"
set work $::env(WORK)
file mkdir $work

# inputs
set needed [list $::env(NETLIST) $::env(SDC) {*}$::env(LEFS) {*}$::env(LIBS) {*}[dict values $::env(ADDED)]]
lappend needed [expr {$side eq "view" ? $::env(VIEW) : $::env(SPEF)}]
foreach name $needed {
  if {![file exists $name]} {
    puts "FAIL $label: $name is missing"
    exit 1
  }
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# design
# The view side places the level's abstract and Liberty in a wrapper with the final netlist's own
# ports, so that a port missing from either is left untimed.
set level $::env(LEVEL)
if {$side eq "view"} {
  read_liberty $::env(VIEW)
  set netlist [open $::env(NETLIST)]
  set text [read $netlist]
  close $netlist
  set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $text]
  set ports {}
  set lines {}
  set connections {}
  foreach {line direction range name} $declarations {
    lappend ports $name
    lappend lines "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper [open $work/${level}_wrapper.v w]
  puts $wrapper "module ${level}_wrapper ([join $ports {, }]);"
  puts $wrapper [join $lines "\n"]
  puts $wrapper "  $level u_level (\n[join $connections ",\n"]\n  );"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $work/${level}_wrapper.v
  link_design ${level}_wrapper
} else {
  read_verilog $::env(NETLIST)
  link_design $level
}

# constraints, then parasitics
# The flat side reads the handed-off constraints, whose port budgets name their reference registers,
# so no arrival is asked for while they are read and the SPEF can follow them.
set clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {$side eq "flat"} {
  read_spef $::env(SPEF)
  report_parasitic_annotation
}

# The wrapper holds no register, so the mode's own constraints count its budgets from the clock's
# edge. A reference register found there would make the two readings count from different points.
if {$side eq "view" && [array exists ::clock_arrival::chosen] && [array size ::clock_arrival::chosen]} {
  puts "FAIL $label: the wrapper's budgets count from [join [array names ::clock_arrival::chosen] {, }]"
  exit 1
}

# reference registers of the port budgets
# Each budget counts from its register's late clock arrival for setup and its early one for hold. The
# flat slack is moved by them so that it can be set beside the wrapper's.
proc read_references {name} {
  set references {}
  set file [open $name]
  while {[gets $file line] >= 0} {
    if {![regexp {^set_(input|output)_delay\s} $line]
        || ![regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> pin]
        || ![regexp {\[get_ports \{([^\}]*)\}\]\s*$} $line -> port]} {
      continue
    }
    foreach delay {min max} {
      if {[regexp -- "-$delay\\M" $line] || ![regexp -- {-(min|max)\M} $line]} {
        dict set references $port $delay $pin
      }
    }
  }
  close $file
  return $references
}

set arrivals {}
set references [expr {$side eq "flat" ? [read_references $::env(SDC)] : {}}]
dict for {port delays} $references {
  dict for {delay name} $delays {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      puts "FAIL $label: reference register $name of $port matches [llength $pin] pins"
      exit 1
    }
    dict set arrivals $port $delay [get_property $pin arrival_${delay}_rise]
  }
}

proc arrival {port delay} {
  if {[dict exists $::arrivals $port $delay]} {
    return [dict get $::arrivals $port $delay]
  }
  return 0.0
}

# setup: an input's arrival counts from its reference, an output's requirement too; hold the other way
proc shift {path delay} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set sign [expr {$delay eq "max" ? 1 : -1}]
  return [expr {$sign * ([arrival $end $delay] - [arrival $start $delay])}]
}

proc clocked {path} {
  expr {[get_property $path startpoint_clock] ni {"" NULL} && [get_property $path endpoint_clock] ni {"" NULL}}
}

proc crossing {path} {
  expr {[get_name [get_property $path startpoint_clock]] ne [get_name [get_property $path endpoint_clock]]}
}

# clock, slack, shift and far end of a path, read at once because the next search frees it
proc summary {path direction delay} {
  set clock [get_property $path [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
  set far [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
  return [list [get_name $clock] [get_property $path slack] [shift $path $delay] [get_full_name $far]]
}

# launch and capture clock, slack, shift and far end of a crossing
proc crossing_summary {path direction delay} {
  lassign [summary $path $direction $delay] - slack shift far
  return [list [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]] $slack $shift $far]
}

# A port's slack is that of its worst path with one clock at both ends, one path per path group, as
# sign-off gives the port budgets. A path from an unclocked input, such as a reset under a maximum
# delay, is left out. A path between two clocks is bounded by the mode's maximum delay, which leaves
# clock latency out, while a view's arc holds the capture clock's insertion. Where such a crossing is
# the port's worst path it is returned beside the port's own.
proc port_path {port direction delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set same ""
  set crossing ""
  foreach path [find_timing_paths $side $port -path_delay $delay] {
    if {![clocked $path]} {
      continue
    }
    set slack [get_property $path slack]
    if {[crossing $path]} {
      if {$crossing eq "" || $slack < [lindex $crossing 2]} {
        set crossing [crossing_summary $path $direction $delay]
      }
    } elseif {$same eq "" || $slack < [lindex $same 1]} {
      set same [summary $path $direction $delay]
    }
  }

  # an output's paths share its clock's group, so those launched by that clock are asked for apart
  if {$direction eq "output" && $crossing ne "" && ($same eq "" || [lindex $crossing 2] < [lindex $same 1])} {
    set same ""
    foreach path [find_timing_paths -from [get_clocks [lindex $crossing 1]] -to $port -path_delay $delay] {
      if {[clocked $path] && ![crossing $path] && ($same eq "" || [get_property $path slack] < [lindex $same 1])} {
        set same [summary $path $direction $delay]
      }
    }
  }
  if {$crossing ne "" && $same ne "" && [lindex $crossing 2] >= [lindex $same 1]} {
    set crossing ""
  }
  return [list [expr {$same eq "" ? {- INF 0 -} : $same}] $crossing]
}

# fields: setup and hold clock, slack, shift, far end
proc fields {setup hold} {
  set fields {}
  foreach index {0 1 2 3} {
    lappend fields [lindex $setup $index] [lindex $hold $index]
  }
  return $fields
}

set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set ports {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $sources} {
    lappend ports $port
  }
}

set report [open $::env(REPORT).new w]
foreach clock [all_clocks] {
  puts $report [join [list clock [get_name $clock]] \t]
}
puts $report [join [list worst [worst_slack -max] [worst_slack -min]] \t]

foreach port $ports {
  set direction [get_property $port direction]
  lassign [port_path $port $direction max] setup setup_crossing
  lassign [port_path $port $direction min] hold hold_crossing
  puts $report [join [list port [get_full_name $port] $direction {*}[fields $setup $hold]] \t]
  foreach check {setup hold} crossing [list $setup_crossing $hold_crossing] {
    if {$crossing ne ""} {
      puts $report [join [list crossing [get_full_name $port] $direction $check {*}$crossing] \t]
    }
  }
}

# added readings
# Each addition frees or launches inputs that the mode's constraints hold constant or bound by an
# exception. Their paths are read by where they end: inside the level, or at an output port. In the
# flat reading a pin of a slice is read on its own as well, so that the slice's arcs of the added input
# are seen at the top.
# Crossings are kept apart as at the ports, and where one is the worst path at an end, the paths that
# the port's own clock captures are asked for again.
proc end_targets {end} {
  if {[get_property $end is_port]} {
    return [list [get_full_name $end]]
  }
  set instance [get_cells -of_objects $end]
  if {$::side eq "flat" && [get_property $instance ref_name] eq "qpc_slice"} {
    return [list inside [get_full_name $end]]
  }
  return inside
}

proc targets {port delay} {
  set search [list -from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
  set worst {}
  set crossings {}
  foreach path [find_timing_paths {*}$search] {
    if {![clocked $path]} {
      continue
    }
    set slack [get_property $path slack]
    foreach target [end_targets [get_property $path endpoint]] {
      if {[crossing $path]} {
        if {![dict exists $crossings $target] || $slack < [lindex [dict get $crossings $target] 2]} {
          dict set crossings $target [crossing_summary $path input $delay]
        }
      } elseif {![dict exists $worst $target] || $slack < [lindex [dict get $worst $target] 1]} {
        dict set worst $target [summary $path input $delay]
      }
    }
  }
  if {![dict size $crossings]} {
    return [list $worst {}]
  }

  set clock [lindex [dict values $crossings] 0 0]
  set worst {}
  foreach path [find_timing_paths {*}$search -to [get_clocks $clock]] {
    if {![clocked $path] || [crossing $path]} {
      continue
    }
    foreach target [end_targets [get_property $path endpoint]] {
      if {![dict exists $worst $target] || [get_property $path slack] < [lindex [dict get $worst $target] 1]} {
        dict set worst $target [summary $path input $delay]
      }
    }
  }
  dict for {target crossing} $crossings {
    if {[dict exists $worst $target] && [lindex $crossing 2] >= [lindex [dict get $worst $target] 1]} {
      dict unset crossings $target
    }
  }
  return [list $worst $crossings]
}

foreach {name added} $::env(ADDED) {
  read_sdc $added
  foreach port [get_ports $::added_ports] {
    lassign [targets $port max] setup setup_crossings
    lassign [targets $port min] hold hold_crossings
    foreach target [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
      set fields [fields [expr {[dict exists $setup $target] ? [dict get $setup $target] : {- INF 0 -}}] \
        [expr {[dict exists $hold $target] ? [dict get $hold $target] : {- INF 0 -}}]]
      puts $report [join [list added $name [get_full_name $port] $target {*}$fields] \t]
    }
    foreach check {setup hold} crossings [list $setup_crossings $hold_crossings] {
      dict for {target crossing} $crossings {
        puts $report [join [list crossing $name/[get_full_name $port]/$target input $check {*}$crossing] \t]
      }
    }
  }
}
puts $report end
close $report
file rename -force $::env(REPORT).new $::env(REPORT)
