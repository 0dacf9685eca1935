proc report_eco_figures { stage } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts "eco $stage: $corner setup [sta::format_time [sta::worst_slack_scene $scene max] 1] ps\
      (tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]),\
      hold [sta::format_time [sta::worst_slack_scene $scene min] 1] ps\
      (tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1])"
  }
  puts "eco $stage: failing ends setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min];\
    pins over slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count],\
    fanout [sta::max_fanout_violation_count]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
}

# one extraction, read for each corner
proc read_eco_parasitics { } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco.spef
  }
}

proc net_pins { net } {
  lsort [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
}

# corners and libraries
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# routed level and its constraints over the built tree
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
read_eco_parasitics
report_eco_figures before

# placement and pins before the repair
remove_fillers
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# repair
# The make include may add options that keep the ends that meet hold narrowly as they are.
set hold_args {}
if { [info exists ::env(ECO_HOLD_REPAIR_ARGS)] } {
  set hold_args $::env(ECO_HOLD_REPAIR_ARGS)
}
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_args

# new, resized and moved cells
set added 0
set resized 0
set moved 0
set changed_cells {}
set kept_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] } {
    incr added
    lappend changed_cells $inst
    continue
  }
  lassign [dict get $cells_before $name] master location
  if { $master ne [[$inst getMaster] getName] } {
    incr resized
    lappend changed_cells $inst
  } elseif { $location ne [$inst getLocation] } {
    incr moved
    lappend changed_cells $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    lappend kept_cells $inst
  }
}
set removed [expr { [dict size $cells_before] + $added - [llength [$block getInsts]] }]
set touched_nets [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] } {
    continue
  }
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] } {
    dict set touched_nets $name $net
  }
}
puts "eco repair: $added cells added, $resized resized, $moved moved, $removed removed,\
  [dict size $touched_nets] nets with other pins (hold margin $::env(HOLD_SLACK_MARGIN) ps)"

if { [llength $changed_cells] + $removed + [dict size $touched_nets] == 0 } {
  puts "eco repair: nothing changed, the routed database is kept as it is"
  file copy -force $::env(ROUTED_ODB) $::env(RESULTS_DIR)/6_1_fill.odb
} else {
  # Unchanged cells are locked through legalization, so that only new and resized cells move.
  foreach inst $kept_cells {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $kept_cells {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets whose pins changed or moved lose their wires
  foreach inst $changed_cells {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $touched_nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco repair: [dict size $touched_nets] nets routed again"

  # routes and fill
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # the database is written ahead of extraction, which drops the router's patches
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  read_eco_parasitics
}

report_eco_figures after
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
