source [file join [file dirname [info script]] .. common pin_band.tcl]

# every port faces the spine, so all go to the east edge; stretches are shares of its height
proc band { ports from to } {
  set block [ord::get_db_block]
  set height [expr { [[$block getDieArea] dy] / double([$block getDbUnitsPerMicron]) }]
  place_pin_band $ports right [expr { $from * $height }] [expr { $to * $height }] M4
}

# result port, north
band [concat [bus_ports res_data] res_valid res_credit] 0.97 0.58

# ring and scan outputs
band [concat ring_out [bus_ports scan_out]] 0.565 0.53

# clocks and resets, middle
band {ring_clk ring_rst_n clk rst_n} 0.515 0.485

# ring, scan and test inputs
band [concat ring_in [bus_ports ring_op] scan_en test_mode [bus_ports scan_in]] 0.47 0.43

# event port, south
band [concat evt_credit evt_valid [bus_ports evt_data]] 0.415 0.03
