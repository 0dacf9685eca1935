# spreads ports evenly over a stretch of one die edge, on the tracks of the layers in turn
proc place_pin_band { ports edge from to layer_names } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tracks {}
  foreach layer_name $layer_names {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if { $edge eq "left" || $edge eq "right" } {
      dict set tracks $layer_name [$grid getGridY]
    } else {
      dict set tracks $layer_name [$grid getGridX]
    }
  }

  set count [llength $ports]
  set step [expr { $count > 1 ? ($to - $from) / double($count - 1) : 0.0 }]
  set index 0
  foreach port $ports {
    set layer_name [lindex $layer_names [expr { $index % [llength $layer_names] }]]
    set along [expr { round(($from + $index * $step) * $dbu) }]
    set best [lindex [dict get $tracks $layer_name] 0]
    foreach track [dict get $tracks $layer_name] {
      if { abs($track - $along) < abs($best - $along) } {
        set best $track
      }
    }
    set along [expr { double($best) / $dbu }]
    switch $edge {
      left   { set location [list [expr { [$die xMin] / double($dbu) }] $along] }
      right  { set location [list [expr { [$die xMax] / double($dbu) }] $along] }
      bottom { set location [list $along [expr { [$die yMin] / double($dbu) }]] }
      top    { set location [list $along [expr { [$die yMax] / double($dbu) }]] }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
}

# the ports of a bus, most significant bit first
proc bus_ports { name } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if { $port eq $name } {
      lappend bits [list 0 $port]
    } elseif { [string match "$name\\\[*\\\]" $port] } {
      regexp {\[([0-9]+)\]$} $port -> bit
      lappend bits [list $bit $port]
    }
  }
  set ports {}
  foreach pair [lsort -integer -decreasing -index 0 $bits] {
    lappend ports [lindex $pair 1]
  }
  return $ports
}
