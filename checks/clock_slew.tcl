# Slew of every pin on a clock path against the SDC's clock-path limit (set_max_transition -clock_path),
# for one level, mode and corner, with sign-off's parasitics of that corner. The level is timed alone, the
# top with the slice's free view of the corner, as sign-off times it.
#
# Inputs (environment): LEVEL, MODE, CORNER, LIBS, NETLIST, SPEF, SDC, REPORT (a table of the pins over the
# limit and the worst pins), EXTRA_TCL (optional, sourced after the constraints).
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set label "$level $mode $corner"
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

foreach name {NETLIST SPEF SDC} {
  if {![file exists $::env($name)]} {
    puts "FAIL $label: [string tolower $name] $::env($name) is missing"
    exit 1
  }
}
foreach lib $::env(LIBS) {
  if {![file exists $lib]} {
    puts "FAIL $label: library $lib is missing"
    exit 1
  }
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level

# every clock-path limit that the constraints set, by clock; the command still applies it
set clock_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_limits
  set clock_path [expr {[lsearch -exact $args -clock_path] >= 0}]
  set plain [lsearch -all -inline -not -regexp $args {^-}]
  if {$clock_path} {
    set value [lindex $plain 0]
    foreach object [lindex $plain 1] {
      set name [get_name $object]
      if {![dict exists $clock_limits $name] || $value < [dict get $clock_limits $name]} {
        dict set clock_limits $name $value
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(EXTRA_TCL)] && $::env(EXTRA_TCL) ne ""} {
  source $::env(EXTRA_TCL)
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

if {![dict size $clock_limits]} {
  puts "FAIL $label: the constraints set no clock-path slew limit"
  exit 1
}

# every pin that a clock reaches, after case analysis, and the smallest limit of its clocks
set checked 0
set rows {}
set limited_clocks {}
set drivers [dict create]
foreach pin [get_pins -hierarchical *] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {![llength $clocks]} continue
  set limit {}
  foreach clock $clocks {
    if {[dict exists $clock_limits $clock] && ($limit eq "" || [dict get $clock_limits $clock] < $limit)} {
      set limit [dict get $clock_limits $clock]
    }
  }
  if {$limit eq ""} continue
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    puts "FAIL $label: no slew at [get_full_name $pin] ($rise, $fall)"
    exit 1
  }
  set slew [expr {max($rise, $fall)}]
  incr checked
  set net [get_nets -quiet -of_objects $pin]
  if {[get_property $pin direction] eq "output" && [llength $net]} {
    dict set drivers [get_full_name $pin] 1
  }
  lappend rows [list [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
    [join $clocks ,] $slew $limit [expr {[llength $net] ? [get_full_name $net] : ""}]]
}
verdict [expr {$checked > 0}] "$label: $checked pins on clock paths under a clock-path limit"
if {!$checked} {
  exit 1
}

# the drivers of those pins' nets annotated from the extraction
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  verdict 0 "$label: parasitic annotation report not understood"
} else {
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> pin] && [dict exists $drivers $pin]} {
      lappend unannotated $pin
    }
  }
  verdict [expr {![llength $unannotated]}] "$label: [llength $unannotated] clock drivers without full parasitics[expr {[llength $unannotated] ? ", such as [lindex $unannotated 0]" : ""}]"
}

set rows [lsort -real -decreasing -index 3 $rows]
set over [lsearch -all -inline -exact -not [lmap row $rows { expr {[lindex $row 3] > [lindex $row 4] ? $row : "-"} }] -]
set channel [open $::env(REPORT) w]
puts $channel "pin\tcell\tclocks\tslew_ps\tlimit_ps\tnet"
foreach row [lrange $rows 0 [expr {max([llength $over], 20) - 1}]] {
  puts $channel [join [lreplace $row 3 3 [format %.2f [lindex $row 3]]] "\t"]
}
close $channel
lassign [lindex $rows 0] worst_pin worst_cell worst_clocks worst_slew worst_limit
verdict [expr {![llength $over]}] [format "%s: %d pins over the clock-path limit; worst %s (%s) %.2f ps, at most %s; limits %s" \
  $label [llength $over] $worst_pin $worst_cell $worst_slew $worst_limit \
  [join [lmap {clock value} $clock_limits { string cat "$clock $value" }] ", "]]
exit [expr {$failures ? 1 : 0}]
