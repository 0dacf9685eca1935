source [file join [file dirname [info script]] .. common pin_band.tcl]
source [file join [file dirname [info script]] .. common macro_grid.tcl]

# The event and result ports enter through the channels between the slices, and the payload
# bus and the test ports through the spine, so each group sits on the stretch of its edge that
# faces its channel or the spine. The array is worked out from the core as the macro placement
# does, because pins are placed first.
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]
set slice_master [[ord::get_db] findMaster qpc_slice]
set slice_width [expr { [$slice_master getWidth] / $dbu }]
set slice_height [expr { [$slice_master getHeight] / $dbu }]
set grid [macro_grid_step]
set channel_south [expr { [snap_up [$core yMin] $grid] / $dbu + $slice_height + 0.5 }]
set channel_north [expr { [snap_down [expr { [$core yMax] - [$slice_master getHeight] }] $grid] / $dbu - 0.5 }]
set spine_west [expr { [$core xMin] / $dbu + $slice_width + 1.0 }]
set spine_east [expr { [$core xMax] / $dbu - $slice_width - 1.0 }]
set spine_middle [expr { ($spine_west + $spine_east) / 2 }]

# west: events and ring
set west_ports [concat evt_ready evt_valid [bus_ports evt_data] ring_clk ring_rst_n ring_in [bus_ports ring_op] ring_out]
place_pin_band $west_ports left $channel_north $channel_south {M4 M6}

# east: results
set east_ports [concat res_ready res_valid [bus_ports res_data]]
place_pin_band $east_ports right $channel_north $channel_south {M4 M6}

# south: payload bus in, clock, reset and scan
place_pin_band [concat bus_in_valid [bus_ports bus_in_data]] bottom $spine_west $spine_east M5
place_pin_band [concat scan_clk scan_en test_mode [bus_ports scan_in]] bottom $spine_west [expr { $spine_middle - 2.0 }] M7
place_pin_band {clk rst_n} bottom $spine_middle [expr { $spine_middle + 1.0 }] M7

# north: payload bus out and scan
place_pin_band [concat bus_out_valid [bus_ports bus_out_data]] top $spine_west $spine_east M5
place_pin_band [bus_ports scan_out] top $spine_west $spine_east M7
