set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set signoff_corner $::env(SIGNOFF_CORNER)
set label "handoff $level $mode $corner"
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

# session reports and sign-off's run
set signoff_table $::env(SIGNOFF)/timing/$mode/$signoff_corner/sta.tsv
set missing {}
foreach name [list $::env(VIEW_REPORT) $::env(FLAT_REPORT) $::env(SIGNOFF)/report.json $signoff_table] {
  if {![file exists $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts "FAIL $label: [join $missing {, }] missing"
  foreach log $::env(LOGS) {
    if {[file exists $log]} {
      foreach line [split [read_text $log] "\n"] {
        if {[regexp {^FAIL} $line]} {
          puts $line
        } elseif {[regexp {^Error} $line]} {
          puts "FAIL $label: $line"
        }
      }
    }
  }
  exit 1
}

# A port line holds direction, setup and hold clock, slack, shift and far end. An added reading is
# keyed by its addition, port and target, and is always an input. A crossing line holds the worst path
# of a port or reading between two clocks, where that is worse than its own, with direction, check,
# launch and capture clock, slack, shift and far end.
proc read_session {name} {
  set session [dict create ended 0 worst {} items {} crossings {}]
  foreach line [split [read_text $name] "\n"] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      worst { dict set session worst [lrange $fields 1 2] }
      port { dict set session items [lindex $fields 1] [lrange $fields 2 end] }
      added { dict set session items [join [lrange $fields 1 3] /] [list input {*}[lrange $fields 4 end]] }
      crossing {
        if {[llength $fields] != 9 || [lindex $fields 3] ni {setup hold}} {
          puts "FAIL $::label: unparsed line in $name: $line"
          exit 1
        }
        dict set session crossings [lindex $fields 1] [lindex $fields 3] [lreplace [lrange $fields 2 end] 1 1]
      }
      end { dict set session ended 1 }
      clock - "" {}
      default {
        puts "FAIL $::label: unparsed line in $name: $line"
        exit 1
      }
    }
  }
  if {![dict get $session ended]} {
    puts "FAIL $::label: $name ends early"
    exit 1
  }
  return $session
}
set view [read_session $::env(VIEW_REPORT)]
set flat [read_session $::env(FLAT_REPORT)]

# figures of sign-off, in ps
set report [read_text $::env(SIGNOFF)/report.json]
proc figure {name} {
  if {![regexp "\"$name\": (\[-0-9.eE\]+)" $::report -> value]} {
    return ""
  }
  return [expr {$value * 1000.0}]
}

# Sign-off lists the worst path at every endpoint, so an input port is seen only as a startpoint.
proc signoff_paths {delay} {
  set ends {}
  set starts {}
  set outputs {}
  set worst ""
  foreach line [split [read_text $::signoff_table] "\n"] {
    set fields [split $line \t]
    if {[lrange $fields 0 1] eq [list worst $delay]} {
      set worst [expr {[lindex $fields 2] * 1000.0}]
    }
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $delay} {
      continue
    }
    lassign [lrange $fields 2 6] role - slack end start
    set slack [expr {$slack * 1000.0}]
    set end [string map {\\ {}} $end]
    set start [string map {\\ {}} $start]
    if {$role eq "output [expr {$delay eq "max" ? "setup" : "hold"}]"} {
      dict set outputs $end $slack
    }
    dict lappend ends $end [list $slack $start]
    if {![dict exists $starts $start] || $slack < [dict get $starts $start]} {
      dict set starts $start $slack
    }
  }
  return [list $ends $starts $outputs $worst]
}

set tolerance 15.0
set optimism 5.0
set signoff_tolerance 1.0
set rows [open $::env(ROWS) w]
set crossing_rows [open $::env(CROSSINGS) w]
foreach check {setup hold} column {0 1} delay {max min} {
  set flat_items [dict get $flat items]
  set view_items [dict get $view items]
  set crossings {}
  dict for {key checks} [dict get $flat crossings] {
    if {[dict exists $checks $check]} {
      dict set crossings $key [dict get $checks $check]
    }
  }

  # view against flat
  set compared 0
  set uncovered {}
  set outside {}
  set optimistic {}
  set skipped {}
  set added {}
  set spread {input {} output {}}
  set worst_optimism ""
  set slice_pins {}
  foreach key [lsort -unique [concat [dict keys $flat_items] [dict keys $view_items]]] {
    if {[llength [split $key /]] > 3} {
      lappend slice_pins $key
      continue
    }
    set timed {}
    foreach side {flat view} items [list $flat_items $view_items] {
      if {![dict exists $items $key]} {
        dict set timed $side ""
        continue
      }
      set values [dict get $items $key]
      set clock [lindex $values [expr {1 + $column}]]
      set slack [lindex $values [expr {3 + $column}]]
      dict set timed $side [expr {$clock eq "-" || $slack eq "INF" ? "" : [list $clock $slack [lindex $values [expr {5 + $column}]]]}]
    }
    lassign [dict values $timed] flat_timed view_timed
    if {$flat_timed eq "" && $view_timed eq ""} {
      if {![dict exists $crossings $key]} {
        lappend skipped $key
      }
      continue
    }
    if {$flat_timed eq "" || $view_timed eq ""} {
      set where [expr {$flat_timed eq "" ? "view" : "flat reading"}]
      set reason [expr {![dict exists $view_items $key] ? "not in the view" : "timed in the $where only"}]
      lappend uncovered "$key ($reason)"
      continue
    }
    lassign $flat_timed flat_clock flat_slack flat_shift
    lassign $view_timed view_clock view_slack view_shift
    if {$flat_clock ne $view_clock} {
      lappend uncovered "$key ($view_clock in the view, $flat_clock flat)"
      continue
    }
    set difference [expr {$view_slack - $view_shift + $flat_shift - $flat_slack}]
    set direction [lindex [dict get $flat_items $key] 0]
    dict lappend spread $direction $difference
    if {[string first / $key] >= 0} {
      lappend added [format "%s view %.1f ps, flat %.1f ps, view less flat %+.1f ps" $key \
        [expr {$view_slack - $view_shift}] [expr {$flat_slack - $flat_shift}] $difference]
    }
    incr compared
    if {abs($difference) > $tolerance} {
      lappend outside [format "%s %+.1f ps" $key $difference]
    }
    if {$difference > $optimism} {
      lappend optimistic [format "%s %+.1f ps" $key $difference]
    }
    if {$worst_optimism eq "" || $difference > [lindex $worst_optimism 0]} {
      set worst_optimism [list $difference $key]
    }
  }
  verdict [expr {![llength $uncovered]}] [format "%s %s: %d ports timed alike, %d timed otherwise%s" \
    $label $check $compared [llength $uncovered] [expr {[llength $uncovered] ? ", such as [join [lrange $uncovered 0 2] {, }]" : ""}]]
  verdict [expr {![llength $outside]}] [format "%s %s: %d ports of the view within %.0f ps of the flat slack%s" \
    $label $check [expr {$compared - [llength $outside]}] $tolerance \
    [expr {[llength $outside] ? ", [llength $outside] outside, such as [join [lrange $outside 0 2] {, }]" : ""}]]
  verdict [expr {![llength $optimistic]}] [format "%s %s: %d ports of the view optimistic by more than %.0f ps%s" \
    $label $check [llength $optimistic] $optimism [expr {[llength $optimistic] ? ", such as [join [lrange $optimistic 0 2] {, }]" : ""}]]
  set ranges {}
  foreach direction {input output} {
    set values [lsort -real [dict get $spread $direction]]
    lappend ranges {*}[expr {[llength $values] ? [list [format %.1f [lindex $values 0]] [format %.1f [lindex $values end]]] : {- -}}]
  }
  foreach line $added {
    puts "note $label $check: $line"
  }

  # added inputs into the slices
  # The flat reading times each slice's own arcs of an added input at the slice's pin. The chip keeps that
  # input to the top view's arc, so a pin's slack is its flat slack less the view's slack of the same input.
  # Where a slice sets the view's arc, that slack is the view's own rounding, a few tenths of a picosecond
  # either way, so a pin is short where the view is optimistic for it by more than the limit above.
  set pins {}
  set short {}
  foreach key $slice_pins {
    lassign [split $key /] name port
    set values [dict get $flat_items $key]
    set view_key $name/$port/inside
    set view_values [expr {[dict exists $view_items $view_key] ? [dict get $view_items $view_key] : ""}]
    set flat_slack [lindex $values [expr {3 + $column}]]
    set view_slack [expr {$view_values eq "" ? "INF" : [lindex $view_values [expr {3 + $column}]]}]
    if {$flat_slack eq "INF"} {
      continue
    }
    set pin [join [lrange [split $key /] 2 end] /]
    if {$view_slack eq "INF"} {
      lappend short "$pin (no $check arc of $port in the view)"
      continue
    }
    set flat_slack [expr {$flat_slack - [lindex $values [expr {5 + $column}]]}]
    set margin [expr {$flat_slack - $view_slack + [lindex $view_values [expr {5 + $column}]]}]
    lappend pins [format "%s %.1f ps flat, %+.1f ps within the view's arc" $pin $flat_slack $margin]
    if {$margin < -$optimism} {
      lappend short [format "%s %+.1f ps" $pin $margin]
    }
  }
  if {[llength $slice_pins]} {
    foreach line $pins {
      puts "note $label $check: into $line"
    }
    verdict [expr {[llength $pins] && ![llength $short]}] [format "%s %s: %d slice pins of added inputs within the view's arcs%s" \
      $label $check [llength $pins] [expr {[llength $short] ? ", [llength $short] short, such as [join [lrange $short 0 2] {, }]" : ""}]]
  }
  puts "note $label $check: not compared, untimed in both readings: [join $skipped {, }]"

  # crossings
  # A port whose worst flat path runs between two clocks is compared above by its worst path within
  # one clock. The crossing itself is bounded inside the level by the mode's maximum delay, which no
  # arc of a view can hold, so it is listed with its flat slack.
  set listed {}
  dict for {key crossing} $crossings {
    lassign $crossing direction launch capture slack - far
    lappend listed [format "%s (%s to %s, %.1f ps at %s)" $key $launch $capture $slack $far]
    puts $crossing_rows [join [list $level $mode $corner $check $key $direction $launch $capture [format %.1f $slack] $far] \t]
  }
  if {[llength $listed]} {
    puts "note $label $check: [llength $listed] ports whose worst flat path crosses clocks, bounded inside and not compared\
      with the view, such as [join [lrange $listed 0 2] {, }]"
  }

  # flat against sign-off
  # The report's figure is taken where it is given, and the worst slack of sign-off's own table otherwise.
  lassign [signoff_paths $delay] ends starts outputs table_worst
  set name ${check}_slack_${mode}_${signoff_corner}_ns
  set signoff_worst [figure $name]
  set origin "report.json"
  if {$signoff_worst eq ""} {
    set signoff_worst $table_worst
    set origin "sta.tsv, not in report.json"
  }
  set flat_worst [lindex [dict get $flat worst] $column]
  verdict [expr {$signoff_worst ne "" && abs($flat_worst - $signoff_worst) < 0.01}] [format "%s %s: flat worst slack %.3f ps, sign-off's %s" \
    $label $check $flat_worst [expr {$signoff_worst eq "" ? "missing ($name)" : [format "%.3f ps (%s)" $signoff_worst $origin]}]]

  # sign-off's figure at a port is its worst path, crossing or not
  set worst_items $flat_items
  dict for {key crossing} $crossings {
    if {[dict exists $worst_items $key]} {
      lassign $crossing - - - slack - far
      dict set worst_items $key [lreplace [dict get $worst_items $key] [expr {3 + $column}] [expr {3 + $column}] $slack]
      dict set worst_items $key [lreplace [dict get $worst_items $key] [expr {7 + $column}] [expr {7 + $column}] $far]
    }
  }

  set apart {}
  set exact 0
  set bounded 0
  dict for {port slack} $outputs {
    set values [expr {[dict exists $worst_items $port] ? [dict get $worst_items $port] : ""}]
    set flat_slack [expr {$values eq "" ? "missing" : [lindex $values [expr {3 + $column}]]}]
    if {$flat_slack in {missing INF} || abs($flat_slack - $slack) >= $signoff_tolerance} {
      dict set apart $port "$port ($flat_slack against [format %.1f $slack])"
    }
  }

  # An input is compared exactly where sign-off's path at the endpoint of the port's worst path starts
  # at the port. Elsewhere sign-off's path there must be no slower than the port's, and no path of
  # sign-off from the port faster.
  set inputs 0
  dict for {port values} $worst_items {
    if {[string first / $port] >= 0 || [lindex $values 0] ne "input"} {
      continue
    }
    set flat_slack [lindex $values [expr {3 + $column}]]
    set end [string map {\\ {}} [lindex $values [expr {7 + $column}]]]
    if {$flat_slack eq "INF"} {
      continue
    }
    incr inputs
    if {![dict exists $ends $end]} {
      dict set apart $port "$port (its endpoint $end not in sign-off)"
      continue
    }
    set paths [dict get $ends $end]
    set own [lmap path $paths { expr {[lindex $path 1] eq $port ? [lindex $path 0] : [continue]} }]
    if {[llength $own]} {
      incr exact
      set slack [tcl::mathfunc::min {*}$own]
      if {abs($flat_slack - $slack) >= $signoff_tolerance} {
        dict set apart $port [format "%s (%.1f against %.1f at %s)" $port $flat_slack $slack $end]
      }
    } else {
      incr bounded
      set slack [tcl::mathfunc::min {*}[lmap path $paths { lindex $path 0 }]]
      if {$slack > $flat_slack + $signoff_tolerance} {
        dict set apart $port [format "%s (%.1f, sign-off's worst at %s %.1f)" $port $flat_slack $end $slack]
      }
    }
    if {[dict exists $starts $port] && [dict get $starts $port] < $flat_slack - $signoff_tolerance} {
      dict set apart $port [format "%s (%.1f, sign-off's path from it %.1f)" $port $flat_slack [dict get $starts $port]]
    }
  }
  set ports [expr {[dict size $outputs] + $inputs}]
  set apart [dict values $apart]
  verdict [expr {[dict size $outputs] && ![llength $apart]}] [format \
    "%s %s: %d output and %d input ports of sign-off (%d inputs exactly, %d bounded), %d apart by 1 ps or more%s" \
    $label $check [dict size $outputs] $inputs $exact $bounded [llength $apart] \
    [expr {[llength $apart] ? ", such as [join [lrange $apart 0 2] {, }]" : ""}]]

  puts $rows [join [list $level $mode $corner $check $compared {*}$ranges \
    [expr {$worst_optimism eq "" ? "-" : [format %.1f [lindex $worst_optimism 0]]}] \
    [format %.1f $flat_worst] [expr {$signoff_worst eq "" ? "-" : [format %.1f $signoff_worst]}] \
    $ports [llength $apart]] \t]
}
close $rows
close $crossing_rows

exit [expr {$failures > 0}]
