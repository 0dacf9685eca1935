boathook-qpc
============

boathook-qpc is the speculative queue-pair context update engine of one port of a 400 Gb/s RDMA NIC. It accepts one
128-bit transport event per cycle at 850 MHz, applies it to the context of its queue pair and returns one 128-bit
result per event, in order per queue pair. Four identical slices (`qpc_slice`) hold 512 resident queue pairs each in
ten register-file macros and forward speculative contexts from an in-flight window, so events on one queue pair
issue back to back. A top level (`qpc_top`) steers events by queue-pair number, merges the results and carries the
receive parser's 576-bit payload bus from south to north. The block is built in ASAP7.

<img src="runs/qpc_top_spares.png" alt="routed top level: four slices around the spine, spare groups marked" width="600">

The design is **signed off** at release 2.2 (commit 486c763): one `make signoff` from a clean checkout with an
empty `build/` built both levels from the RTL to GDS and ended **SIGNOFF PASS** for `qpc_slice` and `qpc_top`, each
in both IR workloads, with every one of the project's own checks passed. `make handoff`, `make equiv-top` and
`make check-fail-cases` passed in the same checkout (run `release-2.2` in `runs/runs.csv`); the commits after it
change documents, pictures and records, and no build input. Release 2.2 gives the slice's register-file clock
buffers nets of their own, so that every clock pin of both levels is within the constraints' clock-path slew limit
of 80 ps, which release 2.1's slice broke at 16 pins (see Known issues). Release 2.1 keeps each ring enable's
synchronizer out of the core reset, so a counter whose `count_enable` is 0 stays at 0 over a core reset, and
measures the slice's power and IR on `u_slice1`, which carries the workload's back-to-back queue pair, with its
scan chains shifting the bench's data. Each level carries spare groups for metal-only changes (24 in the
slice, 42 in the top). Register-file paths, power and IR rest on the kit's typical-only register-file models and
are estimates. `runs/release_2_2.rst` records the change and the figures against release 2.1.

Targets and results
-------------------

All figures come from run `release-2.2`.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS (5% OCV, 35 ps) | 1.176 ns, all modes | slice +147.1 ps (`evt_valid` into the port register, capture mode; functional +147.7 ps; C3's version bump +147.8 ps, forwarding loop +170.0 ps), top +71.0 ps (`res_ready` into the result buffer, functional; capture +74.0 ps) | sign-off slack | met |
| hold at FF (8 ps) | all modes | slice +7.3 ps, top +4.5 ps | sign-off slack | met |
| flat timing over the hierarchy | all modes, SS and FF | setup +112.9 ps at SS, hold +3.8 ps at FF (capture and shift; functional +4.5 ps) | `make checks` (flat timing) | met |
| ring and scan clocks | 200 MHz, 100 MHz, asynchronous | timed in functional and shift modes | sign-off slack, constrained | met |
| port budgets | events 530 ps, results 470, bus 590, ring 2.0 ns | port skew slice 4.5 ps, top 6.8 ps (limit 58.8 ps) | sign-off sdc, clocks | met |
| shift stagger | 400 ps between groups at SS and FF | 946.9 ps at SS, 456.8 ps at FF; largest offset 3.97 ns | `make checks` (clocks) | met |
| functional skew | 100 ps over the hierarchy | 37.3 ps on `clk`, 8.3 ps on `ring_clk` (SS) | `make checks` (clocks) | met |
| clock-path slew | the constraints' 80 ps on every pin that a clock reaches, every mode and corner | slice 76.4 ps, top 77.0 ps at SS (register-file clock buffers' outputs; tree pins 61.9 ps and 68.6 ps); 51.0 ps at TT, 43.5 ps at FF | `make checks` (clock slew) | met |
| scan chains | 40, 8 a group, within 5% | 40; 531 to 604 flops, spread within a group at most 0.19%; no spare flop in a chain | `make checks` (layout targets, scan shift, spare cells) | met |
| SLVT share | at most 32% of cells | slice 2.4%, top 6.2%, hierarchy 3.5% | `make checks` (layout targets) | met |
| hold buffers | under 10% of cell area | slice 4.2%, top 7.7%, hierarchy 5.1% | `make checks` (layout targets) | met |
| slice outline | about 1.6:1, 53% starting utilization with the spares, M1 to M6 | 127.33 x 80.46 um (1.58:1), 53.0% with 360 spare cells | `make checks` (layout targets) | met |
| die areas | slice at most 10,600 um2, top at most 62,000 um2 | slice 10,245 um2, top 59,497 um2 | sign-off goals | met |
| top channels | at most 12 um, M1 to M7, M8 and M9 power | 10.26 um | `make checks` (layout targets) | met |
| spare groups | a group of each spare kind within 30 um of every logic cell | slice 24 groups, farthest 19.8 um; top 42 groups, farthest 17.2 um | `make checks` (spare cells) | met |
| spare wiring | inputs tied within the fanout limit, outputs open, flops on the tree and in no chain | 2 `TIELOx1` a group, at most 20 inputs each; every output open; slice flops 5 buffers below `clk`, top flops 4 to 5 below group 0's core mux | `make checks` (spare cells), sign-off electrical | met |
| clock mux select pulse | no node above 10% of the supply | at most 3 mV (0.003 of the supply) over 10 muxes, 3 corners and 4 select skews; release 1.3's `OA22` on the same chains puts 31 of 120 cases over (the bad input) | `make checks` (clock mux pulse) | met |
| static IR drop, functional peak (estimate) | slice 0.8%, top 1.6%; one event per cycle, a quarter back to back on one queue pair | slice (`u_slice1`) 0.25% VDD, 0.24% VSS; top 0.85% VDD, 0.91% VSS, each slice at 23.86 mW | sign-off ir | met |
| static IR drop, shift peak (estimate) | slice 0.8%, top 1.6%; the shift simulation's data on every chain | slice 0.03%, 0.03%; top 0.19%, 0.17%, each slice at 3.76 mW | sign-off ir, `-D ir=shift` | met |
| counters over a core reset | a counter counts only while its `count_enable` is 1 | all four top counters 0 after a core reset with the top's `count_enable` 0 and the bus busy | bench resets | met |
| throughput | 1.0 events per cycle | 1.000; 1.000 events and results per cycle on one queue pair | bench workload, stream | met |
| latency | at most 14 cycles | 12 | bench latency | met |
| placed cells | about 102,000 (slice about 22,000, top about 14,000) | 91,953: 4 x 16,542 in the slices and 25,785 in the top, spares included | `make checks` (layout targets) | below the estimate |
| DRC, LVS | no class beyond a stock block's | slice 0 and pass, top 0 and pass | sign-off drc, lvs | met |
| equivalence | netlists equal to the RTL | both levels in sign-off (equiv, rtl), with `scan_en` at 0 and the spare flops unmatched; the top's final netlist, slices as black boxes, equivalent | sign-off equiv and rtl, `make equiv-top` | met |
| window depth 6 | ports equal to depth 8 | equal on every port and cycle over 1,026,747 `clk` cycles; depth 5 differs | `make checks` (window depth) | met |
| event credits after a reset | every credit back once, whatever the sender's timing | 6 of 6 held at all 13 counts of two runs; release 1.1's rule fails all 13 | `make checks` (credit), sign-off bench | met |
| mutants | 85% of 30, 70% of 20 control | slice 90.0% and 90%, top 93.3% and 100% | sign-off mutants | met |
| hand-off timing views | each level, mode and corner, and the slice's free view; every port within 15 ps of flat timing, none optimistic by more than 5 ps | 21 views (18 of the levels, 3 free slice views); view less flat -2.2 to +1.3 ps (slice, free view alike), -3.2 to +3.6 ps (top), setup and hold at SS, TT and FF; `scan_en` into each slice timed flat with the free view | `make handoff` (read-back), `runs/handoff.rst` | met |
| hand-off constraints | every port budget as sign-off applies it at each corner; slack within 1 ps of sign-off's | 18 files equal to sign-off's reading in every budget; no port 1 ps or more from sign-off | `make handoff` (constraints, read-back) | met |
| abstracts and streams | LEF and GDS of each level equal to its DEF; each shape of the top's GDS once, in the file that sign-off judges | both levels equal by pin, layer, rectangle, obstruction, instance and layer; the flow drops 21,464 repeated shapes from the top's GDS and 478 from the slice's, and the hand-off's files carry the digests that sign-off judged | flow GDS merge, `make handoff` (abstracts, streams, digests) | met |
| coverage | 90% of lines and branches | slice 100% and 99.4%, top 100% and 99.5% | sign-off coverage | met |

Open items
----------

- The register files are the kit's placeholders, with typical-only timing and no layout, so every figure that
  involves them is an estimate.
- Mutant survivors, which the bar allows, have no new test: three in the slice's draw and its two control
  survivors, with release 1.1's causes (`runs/release_1_1.rst`, Mutants), and two in the top's (a clock gate's
  clock inverted at one output-queue gate of `u_slice2`, and an inverted tap of the shift delay line of group 2),
  listed in `runs/signoff_release.rst`.
- Sign-off's DRC runs the deck on a sample of windows (36 of the slice's 117 and 123 of the top's 612 in run
  `release-2.1`); another `--seed` draws others, and none was run. Rule classes that stock blocks break too are not
  judged.
- No metal-only change has been made on the spare groups. Release 2.2 changes the slice's clock tree, so it was built
  from the RTL.
- Sign-off's electrical check does not apply the constraints' clock-path slew limit (`set_max_transition
  -clock_path 80`); the project's clock slew check (`make check-clock-slew`) stands in for it. The worst clock pins
  of both levels are the register-file clock buffers' outputs, 76.4 ps (slice) and 77.0 ps (top) at SS, within
  4 ps of the limit.
- The clock mux pulse simulation lumps each net at its driver, follows only the branch to the earliest register,
  and simulates no register. The rule that the clocks are stopped low at every `test_mode` and `scan_en` edge is
  the chip's to keep; the block does not check it.
- The top's hold after a rise of `scan_en` in shift mode is 4.65 ns at SS, set by the last slice group,
  and the chip must hold `scan_en` that long (integration notes, Scan).
- The flat read-back of the top times `scan_en` into the slices with the free view and fails below -5 ps; the
  shift and capture views bound it inside their arcs.
- The slice's functional views give the ports whose paths cross between `clk` and `ring_clk` (`scan_out[7:2]`)
  arcs that count `ring_clk`'s insertion, which the crossing's bound ignores. They are compared with sign-off
  only. Flat timing of the hierarchy covers those paths.
- The slice's port buffers stood up to 24 um (inputs) and 44 um (outputs) from its pins in run `release-2.1` (not
  measured again in release 2.2), and
  no reach is set there as it is at the top; its views read back within -1.8 to +1.0 ps of flat timing.
- The slice-level credit check tests two sender timings, releases the slice's resets from registers rather than
  at arbitrary points of the cycle, and counts the credits 16 cycles after the last result.
- The ring figures that the documents state (the capture edges, the 137 cycles with `evt_ready` low, the edges of
  a core release in capture mode, the 12-cycle age of a captured value and the clock range) were checked by a
  scratch simulation of the RTL that is not in the repository; the locked testbench covers the edge-17 capture
  and the 20 quiet cycles.
- The hand-off views have been read by OpenSTA alone.

Known issues
------------

- `qpc_slice:electrical:slew/func/SS`, `qpc_slice:electrical:slew/shift/SS` and
  `qpc_slice:electrical:slew/capture/SS`: release 2.1's slice (commit 99cb44d) has 16 clock pins over the
  constraints' clock-path slew limit of 80 ps at SS in every mode, the worst `u_bank0_lo.u_macro_clock_buffer/A` at
  98.02 ps and `u_bank0_hi.u_macro_clock_buffer/A` at 97.96 ps. Closed in release 2.2, whose worst clock pin is
  76.4 ps. Releases before 2.1 were not checked against this limit.

Releases
--------

Release 2.2 is built from the RTL like release 2.1, whose layout it replaces. `runs/release_2_2.rst` gives what
changed and why, the figures against release 2.1 and excerpts of the sign-off output, and
`runs/signoff_release.rst` the check lines and verdicts of the release run. The hand-off in `build/handoff` holds,
for each level, the GDS (the top's with the slice merged and each shape once), LEF abstract, Liberty and
constraints of each mode at SS, TT and FF, the slice's free Liberty of each corner, the final netlist, scan chain
list, SPEF of each corner and the static IR results of both workloads, with `MANIFEST.tsv` and `SHA256SUMS` beside
them. `runs/handoff.rst` records the hand-off's checks, and the integration notes (`doc/integration.rst`) say how
the chip reads each view.

The earlier releases build from their own commits:

| release | commit | what it is | records |
|---|---|---|---|
| 2.1 | 99cb44d | the ring enables' synchronizers out of the core reset, the slice's power and IR on `u_slice1` with its chains shifting data; 16 clock pins of the slice over the clock-path slew limit (Known issues) | `runs/release_2_1.rst`, `runs/signoff_release_2_1.rst` |
| 2.0 | 14060f3 | both levels from the RTL with spare groups, the credit rule in the slice's RTL and the `AO22` clock mux; the slice measured on `u_slice0` with its chains holding zeros in shift | `runs/release_2_0.rst`, `runs/signoff_release_2_0.rst` |
| 1.3 | 97d458c | release 1.2's layouts with timing views of every level, mode and corner, constraints at every corner, checked abstracts and streams | `runs/signoff_release_1_3.rst`, `runs/handoff.rst` at that commit |
| 1.2 | c549d27 | the slice's credit rule as an ECO on release 1.1's routed slice (29 cells added, 15 removed); the top's layout unchanged | `runs/release_1_2.rst`, `runs/signoff_release_1_2.rst` |
| 1.1 | 4042fb8 | `WINDOW_DEPTH` 6; the first release signed off at both levels | `runs/release_1_1.rst`, `runs/signoff_release_1_1.rst` |
| 1.0 | df96460 | every target met but the top's mutant score | `runs/signoff_release_1_0.rst` |

Their figures stay in `runs/runs.csv`. Release 1.2's ECO flow (`eco/`, the `_eco1` configurations and their
targets) is not on the main line any more; its commit builds it.

RTL freeze
----------

The RTL was frozen at commit c8051d0. Seven changes followed, each with its reason in the commit message: the core
reset is synchronized on both edges, so that `evt_ready` and `res_valid` change only on a clock edge (e6edb23), each
clock mux is built from kit cells inside its wrapper, so that synthesis adds no consensus term and no layout script
rebuilds it (dec5a87), release 1.1 sets `WINDOW_DEPTH` to 6, the window's allocation bound (682e169), release
2.0 brings release 1.2's credit rule into `rtl/slice` and builds each clock mux as an inverter and an `AO22`
(c4588e5), and release 2.1 takes the core reset off the ring enables' synchronizers (9ad4fea) and wires each
slice's scan inputs to the top's scan inputs in the RTL top (9333544). Release 2.2 changes no RTL.

Documents
---------

The specification, the interface description, the design review, the integration notes, the spare-cell rules and
the results of the protocol models are in `doc/`. Run records and the table of runs are in `runs/`.

Building and testing
--------------------

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench, mutant
and coverage checks on both levels, the slice-level credit check on the RTL and on release 1.1's rule (where it
must fail), the window-depth comparison of the slice's RTL, the slice's flow through placement with its
constraint, macro and supply checks, the equivalence of the placed slice with its RTL, early sign-off of both
levels and the layout check of the placed slice.

`make signoff` builds both levels from the RTL to GDS, the slice first (with an ECO stage on each routed
database, its free Liberty views and an extraction run of its sign-off), then the top around the slice's abstract
and views. It runs the sign-off command on `qpc_slice` and `qpc_top` in both IR workloads, and then the project's
own checks of the hierarchy (`make checks`: flat timing, scan shift simulation, four-state simulation, the
window-depth comparison, clock targets, clock-path slew, layout targets, the credit check, the spare cells and the clock mux pulse
simulation). `make equiv-top` proves the top's final netlist equal to its RTL. `make handoff` then writes the
hand-off views, compares the constraints with sign-off's readings, reads every Liberty view back against flat
timing of the final netlists (six sessions at a time), compares the LEF and GDS of each level with its DEF and
writes the manifest. `make check-fail-cases` shows each of the project's checks failing on its bad input in
`tests/cases`. `make model` runs the Murphi models, outside CI. `make help` lists the stages. Every layout stage
runs on one thread, so that a rebuild repeats its placement exactly. Only the top's detailed routing runs on
eight.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, Yosys, KLayout, ngspice with the kit's BSIM-CMG model for the
clock mux pulse simulation, ImageMagick for the pictures, the Debian package rumur for the models, and the four
team tools named in `tools/README.rst`, which also says which tool runs each step. `build/` may be a link to a
cache folder, and everything under it is rebuilt from the committed files.
