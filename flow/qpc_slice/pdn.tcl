add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# Most of the drop builds up along the M2 rails between straps, so the M5 straps stand every
# 2.16 um, which halved the slice's static drop against a 4.32 um pitch. The M6 straps are the
# slice's supply pins, on which the top's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register files
# Their supply pins are M4 bars across the whole macro, which the M5 straps of the core grid
# cross, so the macro grid only adds the vias between them.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid register_files -layers {M4 M5}
