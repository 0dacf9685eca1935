# gatesyn tools/synth.tcl LEVEL OUT [WINDOW_DEPTH], run from the repository root
lassign $argv level out depth
file mkdir $out

set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set_thread_count $threads

# slow corner, every threshold flavour; the macros come last so the cells set the units
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {$level eq "qpc_top"} {
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# cells
# flops only where a scan twin exists (DFFHQN to SDFH, DFFLQN to SDFL), since scan is swapped in after the floorplan
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* ICG* DHL* DLL* HB* *x1p*_ASAP7* *xp*_ASAP7*}

# registers stay as written, for the register-by-register checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units keep their names in the flat netlist, for per-unit cell counts
set_keep_hierarchy -all -across
set_keep_hierarchy qpc_clock_* qpc_delay_*

# design
set files [split [string trim [read [set channel [open $out/$level.files]]]] "\n"]
close $channel
if {$level eq "qpc_top"} {
  read_rtl -top qpc_top -blackbox qpc_slice -ignore_assertions {*}$files
} elseif {$depth ne ""} {
  read_rtl -top qpc_slice -parameter WINDOW_DEPTH=$depth -ignore_assertions {*}$files
} else {
  read_rtl -top $level -ignore_assertions {*}$files
}
read_sdc -read_dir /opt/signoff constraints/$level.flow.sdc

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat -paths $out/$level.v
