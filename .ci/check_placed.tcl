# a placed block: every endpoint constrained, every constraint matched, macros legal, supplies connected
set failures 0
proc verdict {name problems} {
  global failures
  if {[llength $problems]} {
    puts "FAIL $name: [llength $problems], such as [lrange $problems 0 4]"
    incr failures
  } else {
    puts "PASS $name"
  }
}

read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]

# constraints that match nothing, in this reading and in the flow's
set sdc_log $::env(WORK)/read_sdc.log
log_begin $sdc_log
read_sdc $::env(SDC)
log_end
set unmatched {}
foreach log [concat [list $sdc_log] [glob -nocomplain $::env(LOGS)/*.log]] {
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {not found|matches nothing|no matching} $line]} {
      lappend unmatched "[file tail $log]: [string trim $line]"
    }
  }
  close $channel
}
verdict "every constraint matches" [lsort -unique $unmatched]

# unconstrained endpoints
set setup_log $::env(WORK)/check_setup.log
log_begin $setup_log
check_setup -verbose -unconstrained_endpoints
log_end
set channel [open $setup_log]
set endpoints [lmap line [lsearch -all -inline -regexp [split [read $channel] "\n"] {^\s+\S+$}] { string trim $line }]
close $channel
verdict "every endpoint constrained" $endpoints

# macros placed, fixed, inside the core and apart
set core [$block getCoreArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] leaves the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[$first getName] overlaps [$second getName]"
    }
  }
}
if {![llength $macros]} {
  lappend illegal "no macro found"
}
verdict "macros legal ([llength $macros])" $illegal

# supply pins of every instance on a supply net
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supplies connected" $floating

exit [expr {$failures > 0}]
