# openroad -no_init -exit layout_image.tcl, with LEFS, DEF, IMAGE, WIDTH, SHOW_LAYERS, DENSITY and ROUTES in the environment
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# rails and straps hide the cells, so only the layers named are drawn
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "ROUTING" && [lsearch $::env(SHOW_LAYERS) [$layer getName]] < 0 } {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}

# a routed picture shows the signal wires and leaves the grid out
if { [info exists ::env(ROUTES)] && $::env(ROUTES) } {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
} else {
  lappend options -display_option {Nets/Signal false}
}

# cells of a large die come out under a pixel, so the placement density is drawn over them
if { [info exists ::env(DENSITY)] && $::env(DENSITY) } {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
