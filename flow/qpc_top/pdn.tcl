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
# Each slice draws about 70 mW. The mesh is a 1.5 um strap per rail every 5 um in both directions, the
# densest that the wide-metal spacing of 1.0 um allows, and the bumps of both rails stand over the
# middle of each slice (signoff/power/bumps.py). Each offset runs from the core origin (2.16 um) to a
# strap's centre line, so the straps lie under the bumps with the VSS centre lines at x = 4.64 + 5k
# (M9) and y = 2.25 + 5k um (M8), VDD 2.5 um beyond each.
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 0.09 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.48 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 arrays at the default cut pitch break the kit's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# Each slice draws its power through the top's M7, whose widest strap is 0.544 um. Over the slices
# the M7 straps stand more than five times as dense as over the spine, where M7 also carries the
# payload bus, so the current from the mesh reaches the slices' M6 pins through that many more vias.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells qpc_slice -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.416 -pitch 1.92 -offset 1.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

# event and result buffers
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
# The register files draw several mW each through M4 pins 0.096 um wide, so their own grid has
# dense M5, M6 and M7 straps up to the mesh.
add_pdn_stripe -grid buffers -layer M5 -width 0.216 -spacing 0.216 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid buffers -layer M6 -width 0.288 -spacing 0.288 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid buffers -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 0.5
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
add_pdn_connect -grid buffers -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid buffers -layers {M7 M8}
