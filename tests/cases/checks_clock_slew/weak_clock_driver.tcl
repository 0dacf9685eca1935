# Bad input of the clock slew check: the driver of the clock net with the most loads becomes a BUFx2 of its
# flavor, which leaves that net's pins far over the clock-path limit. The check must fail on it.
set widest {}
set widest_loads 0
foreach net [get_nets -hierarchical clknet_*] {
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  if {$loads > $widest_loads} {
    set widest $net
    set widest_loads $loads
  }
}
set driver [get_cells -of_objects [get_pins -of_objects $widest -filter "direction == output"]]
regexp {_ASAP7_75t_([A-Z]+)$} [get_property $driver ref_name] -> flavor
puts "bad input: [get_full_name $driver] ([get_property $driver ref_name]), driving $widest_loads pins of [get_full_name $widest], becomes BUFx2_ASAP7_75t_$flavor"
replace_cell $driver [get_lib_cells */BUFx2_ASAP7_75t_$flavor]
