set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
foreach name {SLICE_DEF SLICE_SPEF} {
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
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(SLICE_DEF)

# timing views
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_spef $::env(SLICE_SPEF)

create_clock -name core_edge -period 10 [get_ports clk]
create_clock -name ring_edge -period 10 [get_ports ring_clk]
set_propagated_clock [all_clocks]
sta::find_timing -full_update

proc net_load {net} {
  set scene [sta::cmd_scene]
  list [format %.2f [expr {[$net wire_capacitance $scene max] * 1e15}]] [format %.2f [expr {[$net pin_capacitance $scene max] * 1e15}]]
}

set stages_out [open $out_dir/slice_stages_$corner.tsv w]
puts $stages_out "corner\tcase\tport\tstage\tinstance\tcell\toutput_net\tfanout\twire_ff\tpins_ff\tnext_pin\tnext_pin_ff\tnext_cell"

# from the slice clock port, through buffers only, to the flop clock pin that the edge reaches first
foreach {case_name port} {core clk ring ring_clk} {
  set port_net [get_nets $port]
  set frontier [list $port_net]
  set sinks {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[regexp {^(BUF|HB)} $master]} {
          lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {[regexp {^(SDF|DFF)} $master]} {
          lappend sinks $load
        }
      }
    }
    set frontier $next
  }
  set best ""
  foreach sink $sinks {
    set arrival [get_property $sink arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival in {INF -INF}} continue
    if {$best eq "" || $arrival < $best_arrival} {
      set best $sink
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    puts "Error: no flop behind $port"
    exit 1
  }

  set chain {}
  set pin $best
  while {1} {
    set net [get_nets -of_objects $pin]
    if {[get_full_name $net] eq [get_full_name $port_net]} break
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set chain [linsert $chain 0 [list $cell $pin]]
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} {
      puts "Error: [get_full_name $cell] has more than one input"
      exit 1
    }
  }

  # the port net first, with the first buffer of the tree as its next pin
  lassign [net_load $port_net] wire pins
  set fanout [llength [get_pins -quiet -of_objects $port_net -filter "direction == input"]]
  puts $stages_out [join [list $corner $case_name $port 0 $port port [get_full_name $port_net] $fanout $wire $pins \
    [get_full_name $pin] [format %.2f [get_property [$pin liberty_port] capacitance]] [get_property [get_cells -of_objects $pin] ref_name]] \t]
  set stage 1
  foreach link $chain {
    lassign $link cell next_pin
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    lassign [net_load $net] wire pins
    puts $stages_out [join [list $corner $case_name $port $stage [get_full_name $cell] [get_property $cell ref_name] \
      [get_full_name $net] $fanout $wire $pins [get_full_name $next_pin] \
      [format %.2f [get_property [$next_pin liberty_port] capacitance]] [get_property [get_cells -of_objects $next_pin] ref_name]] \t]
    incr stage
  }
  puts [format "%s %s: %d buffers to %s, clock arrival %.1f ps" $corner $port [llength $chain] [get_full_name $best] $best_arrival]
}
close $stages_out
