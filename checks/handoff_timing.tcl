set side $::env(SIDE)
set corner $::env(CORNER)
set work $::env(WORK)
file mkdir $work

# inputs
set needed {NETLIST SDC SLICE_LIB}
lappend needed [expr {$side eq "model" ? "TOP_LIB" : "SPEF"}]
foreach name $needed {
  if {![file exists $::env($name)]} {
    puts "FAIL $side $corner: [string tolower $name] $::env($name) is missing"
    exit 1
  }
}
foreach view [concat $::env(LEFS) $::env(LIBS) $::env(SLICE_LIB)] {
  if {![file exists $view]} {
    puts "FAIL $side $corner: view $view is missing"
    exit 1
  }
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(LIBS) $::env(SLICE_LIB)] {
  read_liberty $lib
}

# design
# the model side places the top's abstract and Liberty in a wrapper with the final netlist's own
# ports, so that a port missing from either is left untimed
if {$side eq "model"} {
  read_liberty $::env(TOP_LIB)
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
  set wrapper [open $work/qpc_top_wrapper.v w]
  puts $wrapper "module qpc_top_wrapper ([join $ports {, }]);"
  puts $wrapper [join $lines "\n"]
  puts $wrapper "  qpc_top u_top (\n[join $connections ",\n"]\n  );"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $work/qpc_top_wrapper.v
  link_design qpc_top_wrapper
} else {
  read_verilog $::env(NETLIST)
  link_design qpc_top
}

# parasitics, constraints, and the parasitics again
# The constraints pick the register nearest the mean clock arrival as they are read, which needs the
# parasitics. A set_load after read_spef is not timed until the SPEF is read again.
if {$side eq "netlist"} {
  read_spef $::env(SPEF)
}
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
if {$side eq "netlist"} {
  read_spef $::env(SPEF)
  report_parasitic_annotation
}

# slack at every data port, with the clock of its budget
# The constraints count the port budgets from the clock arrival at the register nearest the mean,
# late for setup and early for hold. The wrapper has no register and counts them from the clock's edge.
set sources {}
foreach clock [all_clocks] {
  lappend sources {*}[get_full_name [get_property $clock sources]]
}
set ports {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $sources} {
    lappend ports $port
  }
}

set report [open $::env(REPORT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [lindex [at_mean_arrival $name] 3]
  set arrivals [expr {$reference eq "" ? {0 0} : [list [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]}]
  puts $report [join [list clock $name [mean_clock_arrival $name] {*}$arrivals] \t]
}
puts $report [join [list worst [worst_slack -max] [worst_slack -min]] \t]

# A port's slack is that of its worst path with a clock at both ends, one path per path group, as
# sign-off gives the port budgets. A path from an unclocked input, such as a reset under a maximum
# delay, is left out: the core reset reaches evt_ready and res_valid through gates, and its path
# can lie below the clocked one by a picosecond or two.
proc clocked_port_path {port direction delay} {
  set worst ""
  foreach path [find_timing_paths -[expr {$direction eq "input" ? "from" : "to"}] $port -path_delay $delay] {
    if {[get_property $path startpoint_clock] in {"" NULL} || [get_property $path endpoint_clock] in {"" NULL}} {
      continue
    }
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

foreach port $ports {
  set direction [get_property $port direction]
  set clocks {}
  set slacks {}
  foreach delay {max min} {
    set path [clocked_port_path $port $direction $delay]
    set clock [expr {$path eq "" ? "" : [get_property $path [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]}]
    lappend clocks [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
    lappend slacks [expr {$path eq "" ? "INF" : [get_property $path slack]}]
  }
  puts $report [join [list port [get_full_name $port] $direction {*}$clocks {*}$slacks] \t]
}
close $report
