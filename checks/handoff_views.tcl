set work $::env(WORK)
set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc read_text {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

proc require {names} {
  foreach name $names {
    if {![file exists $name]} {
      puts "FAIL handoff: $name is missing"
      exit 1
    }
  }
}

# abstract against the final DEF
require [list $::env(LEF) $::env(DEF)]
set lef [read_text $::env(LEF)]
set lef_pins {}
foreach line [split $lef "\n"] {
  if {[regexp {^ *PIN +(\S+)} $line -> name]} {
    lappend lef_pins $name
  }
}
set lef_pins [lsort $lef_pins]
if {![regexp {MACRO\s+(\S+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> macro lef_width lef_height]} {
  verdict 0 "handoff: no macro size in $::env(LEF)"
  exit 1
}

set def [open $::env(DEF)]
set def_pins {}
set section 0
while {[gets $def line] >= 0} {
  if {[regexp {^DESIGN (\S+)} $line -> design] || [regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    continue
  }
  if {[regexp {^PINS } $line]} {
    set section 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  } elseif {$section && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    lappend def_pins $name
  }
}
close $def
set def_pins [lsort $def_pins]
set def_width [expr {double($x1 - $x0) / $units}]
set def_height [expr {double($y1 - $y0) / $units}]

set missing [lmap pin $def_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
set extra [lmap pin $lef_pins { expr {$pin in $def_pins ? [continue] : $pin} }]
verdict [expr {![llength $missing] && ![llength $extra]}] [format "handoff: %s has %d pins, the DEF %d%s%s" \
  $macro [llength $lef_pins] [llength $def_pins] \
  [expr {[llength $missing] ? ", missing [lindex $missing 0]" : ""}] [expr {[llength $extra] ? ", not in the DEF [lindex $extra 0]" : ""}]]
verdict [expr {$macro eq $design && abs($lef_width - $def_width) < 0.001 && abs($lef_height - $def_height) < 0.001}] \
  [format "handoff: %s is %.3f by %.3f um, the DEF's %s %.3f by %.3f um" $macro $lef_width $lef_height $design $def_width $def_height]

# session reports
set inputs [list $::env(SIGNOFF)/report.json]
foreach corner {SS FF} {
  lappend inputs $work/model_$corner.tsv $work/netlist_$corner.tsv $::env(SIGNOFF)/timing/func/$corner/sta.tsv
}
require $inputs

proc read_session {name} {
  set clocks {}
  set ports {}
  set worst {}
  foreach line [split [read_text $name] "\n"] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      clock { dict set clocks [lindex $fields 1] [lrange $fields 2 4] }
      worst { set worst [lrange $fields 1 2] }
      port { dict set ports [lindex $fields 1] [lrange $fields 2 end] }
    }
  }
  return [list $clocks $ports $worst]
}

# sign-off's figures, in ns
set report [read_text $::env(SIGNOFF)/report.json]
proc figure {name} {
  if {![regexp "\"$name\": (\[-0-9.eE\]+)" $::report -> value]} {
    return ""
  }
  return [expr {$value * 1000.0}]
}

proc signoff_ports {name kind} {
  set slacks {}
  foreach line [split [read_text $name] "\n"] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lrange $fields 1 2] eq $kind} {
      dict set slacks [lindex $fields 5] [expr {[lindex $fields 4] * 1000.0}]
    }
  }
  return $slacks
}

# setup at the slow corner, hold at the fast one
# The constraints count a port's budget from the clock arrival at the register nearest the mean,
# which the wrapper lacks, so the view's slack is moved by that arrival before it is compared.
set tolerance 15.0
foreach {corner check} {SS setup FF hold} {
  lassign [read_session $work/netlist_$corner.tsv] clocks flat_ports flat_worst
  lassign [read_session $work/model_$corner.tsv] wrapper_clocks model_ports -
  set column [expr {$check eq "setup" ? 0 : 1}]

  set compared 0
  set uncovered {}
  set outside {}
  set skipped {}
  set spread {}
  dict for {port values} $flat_ports {
    lassign $values direction setup_clock hold_clock
    set clock [expr {$check eq "setup" ? $setup_clock : $hold_clock}]
    set flat [lindex $values [expr {3 + $column}]]
    if {$clock eq "-" || $flat eq "INF"} {
      if {[dict exists $model_ports $port] && [lindex [dict get $model_ports $port] [expr {1 + $column}]] ne "-"} {
        lappend uncovered "$port (timed in the view only)"
      }
      lappend skipped $port
      continue
    }
    if {![dict exists $model_ports $port]} {
      lappend uncovered "$port (not in the view)"
      continue
    }
    set model_values [dict get $model_ports $port]
    set model [lindex $model_values [expr {3 + $column}]]
    set model_clock [lindex $model_values [expr {1 + $column}]]
    if {$model eq "INF" || $model_clock ne $clock} {
      lappend uncovered "$port ($model_clock)"
      continue
    }
    set arrival [lindex [dict get $clocks $clock] [expr {1 + $column}]]
    set offset [expr {$arrival - [lindex [dict get $wrapper_clocks $clock] [expr {1 + $column}]]}]
    set sign [expr {($direction eq "input") == ($check eq "setup") ? -1 : 1}]
    set difference [expr {$model + $sign * $offset - $flat}]
    dict lappend spread $direction $difference
    incr compared
    if {abs($difference) > $tolerance} {
      lappend outside [format "%s %.1f ps" $port $difference]
    }
  }
  verdict [expr {![llength $uncovered]}] [format "handoff %s %s: %d ports timed flat, %d timed otherwise in the view%s" \
    $corner $check $compared [llength $uncovered] \
    [expr {[llength $uncovered] ? ", such as [lindex $uncovered 0]" : ""}]]
  verdict [expr {![llength $outside]}] [format "handoff %s %s: %d ports of the view within %.0f ps of the flat slack%s" \
    $corner $check [expr {$compared - [llength $outside]}] $tolerance \
    [expr {[llength $outside] ? ", [llength $outside] outside, such as [lindex $outside 0]" : ""}]]
  dict for {direction values} $spread {
    set values [lsort -real $values]
    puts [format "note %s %s: %ss, view less flat %.1f to %.1f ps, median %.1f ps" $corner $check $direction \
      [lindex $values 0] [lindex $values end] [lindex $values [expr {[llength $values] / 2}]]]
  }
  dict for {clock arrivals} $clocks {
    puts [format "note %s: %s at the registers %.1f ps on the mean, %.1f ps late and %.1f ps early at the one nearest" $corner $clock {*}$arrivals]
  }
  puts "note $corner $check: not compared, without a clocked budget or held constant: [join $skipped {, }]"

  # the flat reading against sign-off
  set figure [figure ${check}_slack_func_${corner}_ns]
  set flat [lindex $flat_worst $column]
  verdict [expr {$figure ne "" && abs($flat - $figure) < 1.0}] [format "handoff %s %s: flat worst slack %.1f ps, sign-off's %s" \
    $corner $check $flat [expr {$figure eq "" ? "missing" : [format "%.1f ps" $figure]}]]
  set signoff [signoff_ports $::env(SIGNOFF)/timing/func/$corner/sta.tsv [list [expr {$check eq "setup" ? "max" : "min"}] "output $check"]]
  set apart {}
  dict for {port slack} $signoff {
    set flat [expr {[dict exists $flat_ports $port] ? [lindex [dict get $flat_ports $port] [expr {3 + $column}]] : "missing"}]
    if {$flat eq "missing" || $flat eq "INF" || abs($flat - $slack) >= 1.0} {
      lappend apart "$port ($flat against [format %.1f $slack])"
    }
  }
  verdict [expr {[dict size $signoff] && ![llength $apart]}] [format "handoff %s %s: %d output ports of sign-off, %d apart by 1 ps or more in the flat reading%s" \
    $corner $check [dict size $signoff] [llength $apart] [expr {[llength $apart] ? ", such as [lindex $apart 0]" : ""}]]
}

exit [expr {$failures > 0}]
