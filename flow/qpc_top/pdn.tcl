add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the top's own cells
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over the whole die, landing on the slices' M6 pins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# mesh from the bumps
# Bumps of each rail stand on a 50 um pitch, those of the other rail halfway between. The four slices
# draw about 280 mW, so one strap per rail every 50 um dropped 9% across the thin M9. The mesh is
# therefore a strap of the widest legal metal per rail every 10 um, the two rails 5 um apart, so
# every bump sits on a strap of its rail in both directions.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.5 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.5 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 arrays at the default cut pitch break the kit's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
define_pdn_grid -name slices -voltage_domains CORE -macro -cells qpc_slice -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# event and result buffers
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid buffers -layers {M4 M5}
