set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)

if {$corner ni {SS TT FF}} {
  puts "Error: corner $corner is not SS, TT or FF"
  exit 1
}
foreach name {TOP_DEF TOP_SPEF SLICE_LEF SLICE_LIB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "Error: $name names no readable file"
    exit 1
  }
}

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(SLICE_LEF)
read_def $::env(TOP_DEF)

# timing views
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(SLICE_LIB)
read_spef $::env(TOP_SPEF)

# the select port rising at time 0, with the same 5% spread between early and late as sign-off's timing
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_en test_mode}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
create_clock -name select_edge -period 100

# the clocks are not held at 0 by case analysis, which would make the AO22 a constant and stop the select's
# edge at the mux. the muxes' clock arcs are cut instead, because the timer starts the unconstrained clock
# ports at time 0, and their edges would otherwise reach the mux outputs, as through the shift clock's delay lines.
foreach kind {core ring} {
  for {set group 0} {$group < 5} {incr group} {
    set mux [get_cells "g_clock\\\[$group\\\].u_${kind}_clock_mux.u_mux"]
    set_disable_timing -from A2 -to Y $mux
    set_disable_timing -from B2 -to Y $mux
  }
}

proc ps {value} {
  if {![string is double -strict $value] || $value in {INF -INF}} {
    puts "Error: no timing at a pin that the select reaches ($value)"
    exit 1
  }
  format %.1f $value
}

# wire and pin capacitance of a net in fF
proc net_load {net} {
  set scene [sta::cmd_scene]
  list [format %.2f [expr {[$net wire_capacitance $scene max] * 1e15}]] [format %.2f [expr {[$net pin_capacitance $scene max] * 1e15}]]
}

proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [lindex $drivers 0]
}

proc input_of {cell} {
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] != 1} {
    return ""
  }
  return [lindex $inputs 0]
}

proc edge {pin kind transition} {
  set early [get_property $pin ${kind}_min_$transition]
  set late [get_property $pin ${kind}_max_$transition]
  list [ps $early] [ps $late]
}

set pins_out [open $out_dir/pins_$corner.tsv w]
puts $pins_out "corner\tcase\tgroup\trole\tpin\tcell\ttransition\tarrival_early\tarrival_late\tslew_early\tslew_late"
set stages_out [open $out_dir/stages_$corner.tsv w]
puts $stages_out "corner\tcase\tgroup\tstage\tinstance\tcell\toutput_net\tfanout\twire_ff\tpins_ff\tnext_pin\tnext_pin_ff\tnext_cell"

# drivers behind a pin through single-input cells, nearest first, each with the number of inversions up to it
proc drivers_behind {pin} {
  set found {}
  set inversions 0
  while {1} {
    set driver [driver_of $pin]
    if {$driver eq "" || [$driver is_top_level_port]} break
    set cell [get_cells -of_objects $driver]
    lappend found [list [get_full_name $driver] $inversions]
    set pin [input_of $cell]
    if {$pin eq ""} break
    if {[regexp {^INV} [get_property $cell ref_name]]} {
      incr inversions
    }
  }
  return $found
}

# select and inverted select pins of each form of the mux, taken from the layout's cell
proc select_pins {mux_instance} {
  set cell [get_property [get_cells $mux_instance] ref_name]
  switch -glob $cell {
    AO22* {return {A1 B1}}
    OA22* {return {B1 A1}}
  }
  puts "Error: $mux_instance is a $cell, neither an AO22 nor an OA22"
  exit 1
}

proc mux_pins {case_name group mux_instance inverter_instance} {
  global corner pins_out
  lassign [select_pins $mux_instance] select_name select_n_name
  set inverter_input [get_pins $inverter_instance/A]
  set select_pin [get_pins $mux_instance/$select_name]
  set select_n_pin [get_pins $mux_instance/$select_n_name]
  if {[get_full_name [driver_of $select_n_pin]] ne "[get_full_name [get_cells $inverter_instance]]/Y"} {
    puts "Error: $inverter_instance does not drive $mux_instance/$select_n_name"
    exit 1
  }

  # where the select paths to the inverter and to the mux part, so that the worst skew can leave the shared
  # part out, as the timer does for a clock's common path
  set behind_select [drivers_behind $select_pin]
  set divergence ""
  foreach entry [drivers_behind $inverter_input] {
    lassign $entry name inversions
    foreach other $behind_select {
      if {[lindex $other 0] eq $name} {
        set divergence [list [get_pins $name] [expr {[lindex $other 1] % 2 ? "fall" : "rise"}]]
        break
      }
    }
    if {$divergence ne ""} break
  }
  if {$divergence eq ""} {
    puts "Error: the select paths to $inverter_instance and $mux_instance share no driver"
    exit 1
  }

  set rows [list \
    [list inverter_input $inverter_input rise] \
    [list select_n $select_n_pin fall] \
    [list select $select_pin rise] \
    [list divergence {*}$divergence]]
  foreach row $rows {
    lassign $row role pin transition
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    lassign [edge $pin arrival $transition] arrival_early arrival_late
    lassign [edge $pin slew $transition] slew_early slew_late
    puts $pins_out [join [list $corner $case_name $group $role [get_full_name $pin] $cell $transition \
      $arrival_early $arrival_late $slew_early $slew_late] \t]
  }
}

# clock tree behind one mux, through buffers and inverters only, toward the flop or slice clock pin that
# the select edge reaches first. the late arrival ranks them, because the timer gives no early arrival
# at a register clock pin
proc tree_stages {case_name group mux_instance inverter_instance slice_pin} {
  global corner stages_out
  set mux_output [get_pins $mux_instance/Y]
  set mux_net [get_nets -of_objects $mux_output]
  set best ""
  set best_arrival ""
  set sinks {}
  set frontier [list $mux_net]
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          set output [get_pins -of_objects $cell -filter "direction == output"]
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net ne "" && [lsearch -exact $seen [get_full_name $output_net]] < 0} {
            lappend seen [get_full_name $output_net]
            lappend next $output_net
          }
        } elseif {[regexp {^(SDF|DFF)} $master] || [get_full_name $load] eq "[get_full_name $cell]/$slice_pin"} {
          lappend sinks $load
        }
      }
    }
    set frontier $next
  }
  foreach sink $sinks {
    set arrival [get_property $sink arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival in {INF -INF}} continue
    if {$best eq "" || $arrival < $best_arrival} {
      set best $sink
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    puts "Error: the edge from $mux_instance reaches no register or slice pin"
    exit 1
  }

  set select_n_name [lindex [select_pins $mux_instance] 1]
  set chain [list [list [get_cells $inverter_instance] [get_pins $mux_instance/$select_n_name]]]
  set pin $best
  set stages {}
  while {1} {
    set driver [driver_of $pin]
    if {$driver eq ""} {
      puts "Error: no single driver toward [get_full_name $best]"
      exit 1
    }
    set cell [get_cells -of_objects $driver]
    set stages [linsert $stages 0 [list $cell $pin]]
    if {[get_full_name $cell] eq [get_full_name [get_cells $mux_instance]]} break
    set pin [input_of $cell]
    if {$pin eq ""} {
      puts "Error: [get_full_name $cell] on the way to [get_full_name $best] has more than one input"
      exit 1
    }
  }
  set chain [concat $chain $stages]

  set stage 0
  foreach link $chain {
    lassign $link cell next_pin
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    lassign [net_load $net] wire pins
    set next_input [format %.2f [get_property [$next_pin liberty_port] capacitance]]
    puts $stages_out [join [list $corner $case_name $group $stage [get_full_name $cell] [get_property $cell ref_name] \
      [get_full_name $net] $fanout $wire $pins [get_full_name $next_pin] $next_input \
      [get_property [get_cells -of_objects $next_pin] ref_name]] \t]
    incr stage
  }
  puts [format "%s %s group %d: %d cells to %s, late edge %s ps, sink cell %s" $corner $case_name $group [llength $chain] \
    [get_full_name $best] [ps $best_arrival] [get_property [get_cells -of_objects $best] ref_name]]
}

# core muxes: test_mode held high, scan_en rising after a capture
set_case_analysis 1 [get_ports test_mode]
set_input_delay 0 -clock select_edge [get_ports scan_en]
sta::find_timing -full_update
for {set group 0} {$group < 5} {incr group} {
  mux_pins core $group "g_clock\\\[$group\\\].u_core_clock_mux.u_mux" "g_clock\\\[$group\\\].u_core_clock_mux.u_select_inverter"
  tree_stages core $group "g_clock\\\[$group\\\].u_core_clock_mux.u_mux" "g_clock\\\[$group\\\].u_core_clock_mux.u_select_inverter" clk
}

# ring muxes: scan_en held low, test_mode rising
unset_case_analysis [get_ports test_mode]
unset_input_delay [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 0 -clock select_edge [get_ports test_mode]
sta::find_timing -full_update
for {set group 0} {$group < 5} {incr group} {
  mux_pins ring $group "g_clock\\\[$group\\\].u_ring_clock_mux.u_mux" "g_clock\\\[$group\\\].u_ring_clock_mux.u_select_inverter"
  tree_stages ring $group "g_clock\\\[$group\\\].u_ring_clock_mux.u_mux" "g_clock\\\[$group\\\].u_ring_clock_mux.u_select_inverter" ring_clk
}

close $pins_out
close $stages_out
