source [file join [file dirname [info script]] clock_tree.tcl]

# Clock arrival of each shift group at its registers: the top's registers on the core clock, and
# each slice's as the arrival at its clk pin plus its own tree, whose least, mean and greatest
# delay come from the min and max clock tree paths of its Liberty. The functional skew is the
# spread over all groups on clk, the stagger the distance between the groups' windows on
# scan_clk. With several corners loaded, an arrival is the latest of them.
proc group_arrivals { lib_path } {
  set block [ord::get_db_block]
  set sinks [top_clock_sinks]
  set core_pins [dict get $sinks [top_core_clock_root $sinks]]
  set arrivals {}
  foreach iterm $core_pins {
    lappend arrivals [get_property [get_pins [top_pin_name $iterm]] arrival_max_rise]
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set groups [list [list top [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]]

  set slices {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "qpc_slice" } {
      lappend slices [$inst getName]
    }
  }
  foreach name [lsort $slices] {
    set pin [get_pins $name/clk]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    lassign [slice_tree_paths $lib_path $slew] least greatest
    lappend groups [list $name [expr { $arrival + $least }] \
      [expr { $arrival + ($least + $greatest) / 2.0 }] [expr { $arrival + $greatest }]]
  }
  return $groups
}

# least and greatest clock tree path of the slice at a slew
proc slice_tree_paths { lib_path slew } {
  set mean [slice_clock_insertion $lib_path $slew]
  set channel [open $lib_path]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  set at [string first "timing_type : max_clock_tree_path" $text $start]
  set least_at [string first "timing_type : min_clock_tree_path" $text $start]
  regexp -start $least_at {values\("([^",]*)} $text -> least_first
  regexp -start $at {values\("([^",]*)} $text -> greatest_first
  set half [expr { ($greatest_first - $least_first) / 2.0 }]
  return [list [expr { $mean - $half }] [expr { $mean + $half }]]
}

proc report_clock_arrivals { path lib_path } {
  set lines {}
  # the muxes' selects alone leave both clocks on their outputs, so the other clocks are held
  foreach {mode test_mode scan_en held} {func 0 0 {scan_clk} shift 1 1 {clk ring_clk}} {
    set_case_analysis $test_mode [get_ports test_mode]
    set_case_analysis $scan_en [get_ports scan_en]
    foreach port $held {
      set_case_analysis 0 [get_ports $port]
    }
    set groups [group_arrivals $lib_path]
    foreach port [concat test_mode scan_en $held] {
      unset_case_analysis [get_ports $port]
    }

    lappend lines [format "%-6s %-9s %9s %9s %9s" mode group least mean greatest]
    foreach group $groups {
      lappend lines [format "%-6s %-9s %9.1f %9.1f %9.1f" $mode {*}$group]
    }
    set least [tcl::mathfunc::min {*}[lmap group $groups { lindex $group 1 }]]
    set greatest [tcl::mathfunc::max {*}[lmap group $groups { lindex $group 3 }]]
    if { $mode eq "func" } {
      lappend lines [format "functional skew over all groups %.1f" [expr { $greatest - $least }]]
    } else {
      set closest {}
      foreach first $groups {
        foreach second $groups {
          if { [lindex $first 2] >= [lindex $second 2] } {
            continue
          }
          set gap [expr { [lindex $second 1] - [lindex $first 3] }]
          if { $closest eq "" || $gap < [lindex $closest 0] } {
            set closest [list $gap [lindex $first 0] [lindex $second 0]]
          }
        }
      }
      set top_mean [lindex $groups 0 2]
      set offset [expr { [tcl::mathfunc::max {*}[lmap group $groups { lindex $group 2 }]] - $top_mean }]
      lappend lines [format "closest shift groups %s and %s, %.1f apart" [lindex $closest 1] [lindex $closest 2] [lindex $closest 0]]
      lappend lines [format "largest offset from the top %.1f" $offset]
    }
    lappend lines ""
  }
  set channel [open $path w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}
