# test controls free
# The free view serves every mode, so it is written from the functional constraints with test_mode and scan_en
# released. scan_en is launched from both clocks, which gives its setup and hold arcs against the registers of
# each, because paths between clk and ring_clk carry no hold check in the functional constraints.
unset_case_analysis [get_ports {test_mode scan_en}]
set_input_delay -clock clk 0 [get_ports {test_mode scan_en}]
set_input_delay -clock ring_clk -add_delay 0 [get_ports scan_en]
