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

exit [expr {$failures > 0}]
