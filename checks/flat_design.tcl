set mode $::env(MODE)
set corner $::env(CORNER)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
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

# inputs
foreach name {SLICE_NETLIST TOP_NETLIST SDC} {
  if {![file exists $::env($name)]} {
    puts "FAIL $mode $corner: [string tolower $name] $::env($name) is missing"
    exit 1
  }
}
foreach lib $::env(LIBS) {
  if {![file exists $lib]} {
    puts "FAIL $mode $corner: library $lib is missing"
    exit 1
  }
  read_liberty $lib
}

# hierarchy
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design qpc_top
set missing {}
foreach slice $slices {
  if {![llength [get_cells -quiet $slice]]} {
    lappend missing $slice
  }
}
verdict [expr {![llength $missing]}] "$mode $corner: slice copies linked ([expr {4 - [llength $missing]}] of 4)"

# constraints before parasitics, since set_load after read_spef is not timed until the SPEF is read again
set clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(EXTRA_TCL)] && $::env(EXTRA_TCL) ne ""} {
  source $::env(EXTRA_TCL)
}
set_propagated_clock [all_clocks]

# a clock gate whose test enable is held at 1 passes no rising edge in the timer, which would leave every
# register behind it untimed in shift mode; the gate is open either way, so its test enable is held at 0
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_case_analysis 0 [get_pins -of_objects $gates -filter "direction == input && name == SE"]
}

# parasitics, each slice copy from the slice's own extraction
set spef_missing {}
foreach slice $slices {
  if {[file exists $::env(SLICE_SPEF)]} {
    read_spef -path $slice $::env(SLICE_SPEF)
  } else {
    lappend spef_missing "$slice ($::env(SLICE_SPEF))"
  }
}
if {[file exists $::env(TOP_SPEF)]} {
  read_spef $::env(TOP_SPEF)
} else {
  lappend spef_missing "qpc_top ($::env(TOP_SPEF))"
}
verdict [expr {![llength $spef_missing]}] "$mode $corner: parasitics read[expr {[llength $spef_missing] ? ", missing for [join $spef_missing {, }]" : ""}]"

# every driven net annotated. A net that enters a slice has its two halves in two SPEF files, so a
# driver whose unannotated loads all sit on the other side of a slice boundary is only counted
proc level_of {name} {
  expr {[regexp {^(u_slice\d)/} $name -> slice] ? $slice : "top"}
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set unannotated {}
set partial {}
set boundary 0
set driver ""
set driver_inside 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section full
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> pin]} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin]] -filter "direction == input"]
    if {[llength $loads]} {
      lappend unannotated $pin
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> pin]} {
    if {$driver ne "" && $driver_inside} {
      lappend partial $driver
    } elseif {$driver ne ""} {
      incr boundary
    }
    set driver $pin
    set driver_inside 0
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> pin]} {
    if {[level_of $pin] eq [level_of $driver]} {
      set driver_inside 1
    }
  }
}
if {$driver ne "" && $driver_inside} {
  lappend partial $driver
} elseif {$driver ne ""} {
  incr boundary
}
if {$section eq ""} {
  verdict 0 "$mode $corner: parasitic annotation report not understood"
} else {
  verdict [expr {![llength $unannotated] && ![llength $partial]}] [format "%s %s: %d drivers without parasitics%s, %d with loads unannotated inside their level%s, %d crossing a slice boundary" \
    $mode $corner [llength $unannotated] [expr {[llength $unannotated] ? " (such as [lindex $unannotated 0])" : ""}] \
    [llength $partial] [expr {[llength $partial] ? " (such as [lindex $partial 0])" : ""}] $boundary]
}
