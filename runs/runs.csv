run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth-depth6,qpc_slice,synthesis,4,0,,,,4785,WINDOW_DEPTH 6; 12289 cells; estimate of the layout
synth-depth7,qpc_slice,synthesis,1,0,,,,4846,WINDOW_DEPTH 7; 12590 cells
synth-depth8,qpc_slice,synthesis,4,0,,,,4904,WINDOW_DEPTH 8 (default); 12972 cells
synth-depth9,qpc_slice,synthesis,10,0,,,,4965,WINDOW_DEPTH 9; 13246 cells
synth-depth10,qpc_slice,synthesis,7,0,,,,5029,WINDOW_DEPTH 10; 13591 cells
synth-depth11,qpc_slice,synthesis,4,0,,,,5091,WINDOW_DEPTH 11; 14008 cells
synth-depth12,qpc_slice,synthesis,6,0,,,,5161,WINDOW_DEPTH 12; 14362 cells
synth-first,qpc_top,synthesis,5,0,,,,2829,slice as black box; 10771 cells
place-first,qpc_slice,placement,76,0,,,,5516,WINDOW_DEPTH 8; legal placement; flow constraints; ideal clocks; 55% utilization
place-first,qpc_top,placement,48,0,,,,45289,slices as placed abstracts without timing views; ideal clocks; 77% utilization
cts-first,qpc_slice,cts,21,0,-248,,,,"register files on leaf nets, ring_clk root 125 ps early; hold repair stopped at 3662 buffers"
cts-balanced,qpc_slice,cts,40,0,15,,,,"leaf-depth buffer per register file, ring_clk balanced; 2806 hold buffers at a 15 ps margin"
signoff-first,qpc_slice,GDS,62,0,5.5,8,0,5622,"whole sign-off: timing, layout and decks pass; structure, crossings unlisted; mutants 25/30; 1756 hold buffers (4.8%)"
route-muxfix,qpc_top,GDS,65.5,0,2.9,0,0,45306,"clock muxes rebuilt as OA22; hold repair pads failing ends only; 3661 hold cells (7.9%); sign-off groups slack to grid pass"
signoff-first,qpc_top,GDS,141.2,0,2.8,0,0,60816,"whole sign-off OPEN: ir 4.26%/4.74% (limit 1.6%) after the 2 um mesh every 10 um and balanced bumps; levels open on the slice's mutants; shift IR 0.66%"
ports-transition,qpc_slice,GDS,38.6,0,,,,,"clock ports with a 10 ps transition and no driver, 4 threads (flow figures); 2763 hold buffers; not kept"
ports-latency-a,qpc_slice,GDS,103,0,,,,,"port driver kept, ring_clk source latency 11 ps, 4 threads (flow figures); 1696 hold buffers"
ports-latency-b,qpc_slice,GDS,88.5,0,,,,,"the same inputs again on 4 threads: placement parts at iteration 100; 2934 hold buffers"
signoff-onethread,qpc_slice,GDS,9.1,0,6.8,4,0,5687,"whole sign-off OPEN on mutants alone (25/30); one thread, repeats exactly; 2535 hold buffers; worst setup scan_in[3] to a ring flop's scan input"
ir-m7x4,qpc_top,GDS,,,,,,,"trial: M7 over the slices every 2.7 um, register-file grids; IR 2.71% VDD, 3.02% VSS"
ir-bumps-x,qpc_top,GDS,,,,,,,"trial: bump columns near the slices' middles; IR 2.33%, 2.32%"
ir-mesh5,qpc_top,GDS,69.2,0,,1,,,"trial: M8 and M9 of 1.5 um every 5 um (flow setup); IR 1.79%, 2.12%"
ir-m7x5,qpc_top,GDS,,,,3,,,"trial: M7 over the slices every 1.92 um, both rails' columns by the slices' middles; IR 1.53%, 1.66%"
signoff-grid,qpc_top,GDS,147.7,0,5.8,2,0,60816,"whole sign-off OPEN on mutants (25/30) and levels; IR 1.55% VDD, 1.33% VSS, shift 0.22%; one-thread placement; 3620 hold buffers (8.0%)"
ir-checkerboard,qpc_top,GDS,,,,,,,"trial: one 50 um bump array with the rails alternating, fed on M9; slices at 23.6 mW; IR 0.78% VDD, 0.90% VSS, shift 0.15%, 0.17%"
eco-slice,qpc_slice,ECO,132.1,0,8.1,,0,,"ECO stage on the routed slice: 3 hold buffers, 6 nets routed again; fast hold 6.8 to 8.1 ps (the ECO's own timing)"
eco-top,qpc_top,ECO,116.3,0,6.0,,0,,"ECO stage on the routed top with the clock muxes in their wrapper: 2 buffers, 4 nets routed again; fast hold 1.6 to 6.0 ps (the ECO's own timing)"
signoff-eco-trial,qpc_slice,GDS,9.1,0,6.9,,0,10406,"whole sign-off after the ECO stage, with an unfinished copy of the new bench: mutants 26/30; gatesim failed on that copy's edge count, and passes with the committed bench; IR 0.30% VDD, 0.26% VSS"
signoff-eco-trial,qpc_top,GDS,117.1,0,5.2,,0,60816,"whole sign-off after the ECO stage with the clock muxes in their wrapper: mutants 25/30 (open); record failed on the figures recorded before the bump model changed (power 128.8 mW against 317.0); IR 0.78% VDD, 0.90% VSS"
release-feadf75,qpc_slice,GDS,9.1,0,6.9,,0,10406,"make signoff of feadf75 from a clean checkout: SIGNOFF PASS; mutants 26/30; forwarding loop +139.4 ps; IR 0.30% VDD, 0.26% VSS, shift 0.04%; 17910 placed cells, 2538 hold buffers (6.8%)"
release-feadf75,qpc_top,GDS,117.1,0,5.2,,0,60816,"make signoff of feadf75 from a clean checkout: SIGNOFF OPEN on mutants (25/30); IR 0.78% VDD, 0.90% VSS at 128.8 mW, shift 0.15%, 0.17%; 25405 placed cells, 3740 hold buffers (8.1%); flat hold -6.7 ps at FF in shift and capture"
ring-balance-late,qpc_top,GDS,,,,,,,"buffers ahead of each ring clock mux's test input until the slice's two clock pins met by the late arrival over both corners: 1, 1, 2 and 2 buffers; flat hold at FF -9.3 ps from the clk tree to the ring_clk tree, with the flow's extraction of the top"
ring-balance-mean,qpc_top,GDS,89.1,0,5.3,,0,,"buffer count by the gap between the two trees' mean insertion delays from the slice's views: 0, 0, 2 and 2; ring_clk 6 ps after clk at the fast corner on two slices by the flow's estimate; not timed flat (ECO's own timing)"
ring-balance-fast,qpc_top,GDS,123.5,0,5.6,,0,,"buffers while the ring_clk pin's fast arrival stays at or before the clk pin's: 0, 0, 1 and 1; worst hop between a slice's two trees +7.4 ps at FF and +25.9 ps at SS, flat, with the flow's extraction of the top (ECO's own timing)"
release-305401c,qpc_slice,GDS,9.1,0,6.9,,0,10406,"make signoff of 305401c from a clean checkout, exit 0: SIGNOFF PASS; mutants 26/30; forwarding loop +139.4 ps; IR 0.30% VDD, 0.26% VSS, shift 0.04%; 17910 placed cells, 2538 hold buffers (6.8%); layout equal to release-feadf75's"
release-305401c,qpc_top,GDS,126.6,0,4.3,,0,60816,"make signoff of 305401c from a clean checkout, exit 0: SIGNOFF OPEN on mutants (25/30); IR 0.78% VDD, 0.84% VSS at 128.8 mW, shift 0.15%, 0.15%; 25369 placed cells, 3724 hold buffers (8.1%); flat hold +4.3 ps at FF in every mode; make handoff passed after the read-back fix of 1858feb"
release-1.0,qpc_slice,GDS,9.1,0,6.9,,0,10406,"make signoff of df96460 (release 1.0) from a clean checkout, exit 0 after 1 h 37 min for both levels: SIGNOFF PASS; mutants 26/30; IR 0.30% VDD, 0.26% VSS, shift 0.04%; 17910 placed cells, 2538 hold buffers (6.8%); figures equal to release-305401c's (runs/signoff.csv)"
release-1.0,qpc_top,GDS,126.6,0,4.3,,0,60816,"make signoff of df96460 (release 1.0) from a clean checkout, exit 0: SIGNOFF OPEN on mutants (25/30); IR 0.78% VDD, 0.84% VSS at 128.8 mW, shift 0.15%, 0.15%; 25369 placed cells, 3724 hold buffers (8.1%); every own check passed, flat hold +4.3 ps at FF in every mode; make handoff in the same checkout passed at its first attempt in 4 min 11 s; figures equal to release-305401c's"
depth6-dev,qpc_slice,GDS,17.7,0,7.6,,0,10176,"development build of the WINDOW_DEPTH 6 RTL, build inputs as in 4042fb8: SIGNOFF PASS after the chain-end crossing entry (first run failed crossings on chains 2 and 5 ending on ring flops, and record); mutants 27/30; functional worst +57.9 ps (R1 read step), forwarding loop +65.1 ps; IR 0.25% VDD, 0.25% VSS, shift 0.03%; 17195 placed cells, 2477 hold buffers (7.1%); 12312 synthesized cells"
depth6-dev,qpc_top,GDS,128.8,0,6.2,,0,59254,"development build of the WINDOW_DEPTH 6 RTL, build inputs as in 4042fb8: SIGNOFF PASS, mutants 26/30; IR 0.96% VDD, 1.21% VSS at 128.4 mW, shift 0.18%, 0.19%; 24875 placed cells, 3517 hold buffers (7.6%); die 338.15 x 175.23 um, channels 10.53 um; make checks passed (flat setup +58.0 ps at SS, hold +6.0 ps at FF)"
release-1.1,qpc_slice,GDS,17.7,0,7.6,,0,10176,"make signoff of 4042fb8 (release 1.1, WINDOW_DEPTH 6) from a clean checkout, exit 0 after 1 h 8 min for both levels: SIGNOFF PASS; mutants 27/30; functional worst +57.9 ps, forwarding loop +65.1 ps; IR 0.25% VDD, 0.25% VSS, shift 0.03%; 17195 placed cells, 2477 hold buffers (7.1%); figures equal to depth6-dev's (runs/signoff.csv)"
release-1.1,qpc_top,GDS,128.8,0,6.2,,0,59254,"make signoff of 4042fb8 (release 1.1) from a clean checkout, exit 0: SIGNOFF PASS (30 passed), mutants 26/30; IR 0.96% VDD, 1.21% VSS at 128.4 mW, shift 0.18%, 0.19%; 24875 placed cells, 3517 hold buffers (7.6%); every own check passed, flat setup +58.0 ps at SS, hold +6.0 ps at FF; make handoff passed in 2 min 28 s, make equiv-top and make check-fail-cases (9 cases) passed in the same checkout"
eco1-dev,qpc_slice,GDS,17.4,0,7.9,,0,10176,"development build of release 1.2: functional ECO of release 1.1's routed slice (29 cells added, 15 removed, 0 moved, 85 nets rerouted); qpc_slice_eco1 SIGNOFF PASS, mutants 27/30; functional worst +58.1 ps, forwarding loop +65.4 ps; IR 0.25% VDD, 0.25% VSS, shift 0.03%; 17209 placed cells, 2477 hold buffers (7.1%)"
eco1-dev,qpc_top,GDS,128.8,0,6.2,,0,59254,"development build of release 1.2: release 1.1's top with the ECO'd slice; qpc_top_eco1 SIGNOFF PASS; IR 0.96% VDD, 1.21% VSS, shift 0.18%, 0.19%; make checks passed on the ECO'd hierarchy (flat setup +58.2 ps at SS, hold +6.1 ps at FF)"
release-1.2,qpc_slice,GDS,17.4,0,7.9,,0,10176,"make signoff of c549d27 (release 1.2) from a clean checkout, exit 0 after 55 min: qpc_slice_eco1 SIGNOFF PASS (30 passed), mutants 27/30; frozen: 29 cells added, 15 removed, 0 moved, 85 nets rerouted; functional worst +58.1 ps, forwarding loop +65.4 ps; IR 0.25% VDD, 0.25% VSS, shift 0.03%; 17209 placed cells; DEF and netlist equal to eco1-dev's; release 1.1's levels built, not signed off again"
release-1.2,qpc_top,GDS,128.8,0,6.2,,0,59254,"make signoff of c549d27 (release 1.2) from a clean checkout, exit 0: qpc_top_eco1 SIGNOFF PASS (31 passed), mutants 27/30; top layout unchanged from release 1.1; IR 0.96% VDD, 1.21% VSS, shift 0.18%, 0.19%; every own check passed, flat setup +58.2 ps at SS, hold +6.1 ps at FF; make handoff passed in 2 min 40 s, make equiv-top and make check-fail-cases passed in the same checkout"
handoff-1.3-dev,qpc_top,hand-off,,,,,,,"make handoff of the development build (release 1.2 databases) with the release 1.3 hand-off, passed in 12 min 6 s: 18 views and 18 constraints files, every budget equal to sign-off's; read-back of 36 runs, view less flat -2.3 to +1.2 ps (slice) and -3.7 to +3.3 ps (top), optimism at most 3.3 ps, flat equal to sign-off within 1 ps; LEF and GDS of both levels equal to their DEFs; 78 files, 532.6 MB"
release-1.3,qpc_slice,GDS,17.4,0,7.9,,0,10176,"make signoff of 97d458c (release 1.3) from a clean checkout, exit 0 after 52 min 44 s: qpc_slice_eco1 SIGNOFF PASS (30 passed), figures equal to release-1.2 (record check passed); hand-off: 9 views and 9 constraints files, view less flat -2.3 to +1.2 ps at every mode and corner, LEF and GDS equal to the DEF"
release-1.3,qpc_top,GDS,128.8,0,6.2,,0,59254,"make signoff of 97d458c (release 1.3) from a clean checkout, exit 0: qpc_top_eco1 SIGNOFF PASS (31 passed), figures equal to release-1.2; every own check passed, flat setup +58.2 ps at SS, hold +6.1 ps at FF; make -j3 handoff passed in 7 min 46 s (read-back -3.7 to +3.3 ps, every budget equal to sign-off's, GDS with each shape once, 78 files), make equiv-top and make check-fail-cases (16 cases) passed in the same checkout"
r20-first,qpc_slice,GDS,109.4,0,7.9,,0,10245,"make signoff of 54d4482 (revision 2.0, first release attempt) from a clean checkout: qpc_slice SIGNOFF PASS (29 passed, record passed), 24 spare groups, 17014 placed cells, functional worst +109.4 ps, forwarding loop +114.4 ps; stopped before the top's sign-off on the bump check (feed points written for release 1.3's die)"
r20-dev,qpc_top,GDS,81.6,0,5.3,,0,59497,"development sign-off of the same layouts with the bump files written again: SIGNOFF FAIL on crossings alone (an entry for the lockup latches into the slices that no crossing matched once every slice chain began at a clk flop; removed in a392cc6); every own check passed; make handoff failed its read-back on evt_data[121], hold 5.8 ps optimistic at SS, the port driving 13.6 fF of wire to a rebuffer 55 um from its pin"
r20-ports,qpc_top,GDS,54.3,0,4.2,,0,59497,"development build of 1310c5b with a buffer at each top pin whose buffer stood over 15 um away (204 added; slice DEF unchanged): sign-off all passed but levels (the slice's GDS streamed again after its sign-off); top views read back within -2.3 to +2.4 ps"
release-2.0,qpc_slice,GDS,109.4,0,7.9,,0,10245,"make signoff of 14060f3 (release 2.0) from a clean checkout, exit 0 after 72 min 46 s: qpc_slice SIGNOFF PASS (29 passed) in both IR workloads, record passed; 24 spare groups (360 cells), 17014 placed cells, 127.33 x 80.46 um at 53.0%; IR 0.31% VDD, 0.28% VSS, shift 0.04%, 0.03%; mutants 27/30 and 18/20; hold buffers 5.5%"
release-2.0,qpc_top,GDS,54.3,0,4.2,,0,59497,"make signoff of 14060f3 (release 2.0) from a clean checkout, exit 0: qpc_top SIGNOFF PASS (30 passed) in both IR workloads, levels and record passed, slice free views read; 42 spare groups (630 cells), 25830 placed cells; IR 0.87% VDD, 0.89% VSS, shift 0.20%, 0.17%; mutants 28/30 and 20/20; every own check passed, flat setup +79.4 ps at SS, hold +4.2 ps at FF, clock mux pulse at most 0.003 of the supply; make -j3 handoff passed in 9 min 5 s (read-back -2.3 to +2.4 ps, 81 files), make equiv-top equivalent, make check-fail-cases (20 cases) passed in the same checkout"
r21-dev,qpc_slice,GDS,122.8,0,7.0,,0,10245,"development build of c08bfda to ad122ef: enable synchronizers without the core reset, the RTL top's slice scan inputs wired, slice power from u_slice1; SIGNOFF FAIL on crossings (a chain ending on ring_op_port[1], listed in 2881bb2) and record; 16736 placed cells; power 70.91 mW (logic 3.85 mW), shift 10.44 mW (logic 1.76 mW); then SIGNOFF PASS with --record"
r21-dev,qpc_top,GDS,101.0,0,5.8,,0,59497,"development build, slices at 23.85 and 3.76 mW: SIGNOFF FAIL on levels (slice not yet passed) and record; every own check passed; SIGNOFF PASS with --record after the slice; make -j3 handoff passed in 9 min 8 s"
release-2.1-first,qpc_top,GDS,101.0,0,5.8,,0,59497,"make signoff of b29f53e from a clean checkout, exit 0 after 70 min 8 s, both levels SIGNOFF PASS in both IR workloads, every own check passed; make -j3 handoff passed in 8 min 10 s; make equiv-top stopped before any proof (the reference's box list kept a second name), mended in 99cb44d"
release-2.1,qpc_slice,GDS,122.8,0,7.0,,0,10245,"make signoff of 99cb44d (release 2.1) from a clean checkout, exit 0 after 71 min 37 s: qpc_slice SIGNOFF PASS (29 passed) in both IR workloads, record passed; power from u_slice1, 70.91 mW (logic 3.85 mW), shift 10.44 mW (logic 1.76 mW, chains shifting the bench's data); 16736 placed cells; IR 0.25% VDD, 0.24% VSS, shift 0.03%, 0.03%; mutants 27/30 and 18/20; hold buffers 4.9%"
release-2.1,qpc_top,GDS,101.0,0,5.8,,0,59497,"make signoff of 99cb44d (release 2.1) from a clean checkout, exit 0: qpc_top SIGNOFF PASS (30 passed) in both IR workloads, levels and record passed, slices at 23.85 and 3.76 mW; 25834 placed cells; IR 0.83% VDD, 0.93% VSS, shift 0.18%, 0.16%; mutants 28/30 and 20/20; every own check passed, flat setup +78.9 ps at SS, hold +5.8 ps at FF; make -j3 handoff passed in 10 min 6 s (read-back -3.3 to +2.9 ps, 81 files), make equiv-top equivalent, make check-fail-cases (20 cases) passed in 18 min 34 s"
release-2.2,qpc_slice,GDS,147.1,0,7.3,,0,10245,"make signoff of 486c763 (release 2.2) from a clean checkout, exit 0 after 2 h 38 min 54 s beside a development check run and CI: qpc_slice SIGNOFF PASS (29 passed) in both IR workloads, record passed; register-file clock buffers on nets of their own; clock-path slew worst 76.44 ps at SS (release 2.1: 16 pins over, 98.02 ps); 16542 placed cells; 70.93 mW, shift 10.44 mW; IR 0.25%/0.24%, shift 0.03%/0.03%; hold buffers 4.2%"
release-2.2,qpc_top,GDS,71.0,0,4.5,,0,59497,"make signoff of 486c763 (release 2.2) from a clean checkout, exit 0: qpc_top SIGNOFF PASS (30 passed) in both IR workloads, levels and record passed, slices at 23.86 and 3.76 mW; 25785 placed cells; IR 0.85%/0.91%, shift 0.19%/0.17%; every own check passed, clock-path slew worst 77.04 ps, flat setup +112.9 ps at SS, hold +3.8 ps at FF; make -j3 handoff passed in about 18 min (read-back -3.2 to +3.6 ps, 81 files), make equiv-top equivalent, make check-fail-cases exit 0 in 38 min 56 s"
