boathook-qpc
============

boathook-qpc is the speculative queue-pair context update engine of one port of a 400 Gb/s RDMA NIC. It accepts one
128-bit transport event per cycle at 850 MHz, applies it to the context of its queue pair and returns one 128-bit
result per event, in order per queue pair. Four identical slices (`qpc_slice`) hold 512 resident queue pairs each in
ten register-file macros and forward speculative contexts from an in-flight window, so events on one queue pair
issue back to back. A top level (`qpc_top`) steers events by queue-pair number, merges the results and carries the
receive parser's 576-bit payload bus from south to north. The block is built in ASAP7.

<img src="runs/qpc_top_route.png" alt="routed top level: four slices around the spine" width="600">

The design is **signed off** at release 1.3 (commit 97d458c): one `make signoff` from a clean checkout with an empty
`build/` built both levels of release 1.1, the slice's functional ECO of release 1.2 and the top around the ECO'd
slice, and ended **SIGNOFF PASS** for both ECO configurations, `qpc_slice_eco1` and `qpc_top_eco1`, with release
1.2's figures and every one of the project's own checks passed. `make handoff`, `make equiv-top` and `make
check-fail-cases` passed in the same checkout (run `release-1.3` in `runs/runs.csv`). Release 1.3 changes no layout
and hands over timing views of every level, mode and corner, constraints that hold at every corner, and checked
abstracts and streams. Register-file paths, power and IR rest on the kit's typical-only register-file models and
are estimates.

Targets and results
-------------------

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS (5% OCV, 35 ps) | 1.176 ns, all modes | slice +17.4 ps (scan input port; worst functional path +58.1 ps, forwarding loop +65.4 ps), top +128.8 ps (`res_ready`) | sign-off slack, `runs/release_1_2.rst` | met |
| hold at FF (8 ps) | all modes | slice +7.9 ps, top +6.2 ps | sign-off slack | met |
| flat timing over the hierarchy | all modes, SS and FF | setup +58.2 ps at SS, hold +6.1 ps at FF (functional +6.2 ps) | `make checks` (flat timing) | met |
| ring and scan clocks | 200 MHz, 100 MHz, asynchronous | timed in functional and shift modes | sign-off slack, constrained | met |
| port budgets | events 530 ps, results 470, bus 590, ring 2.0 ns | port skew slice 7.0 ps, top 7.3 ps | sign-off sdc, clocks | met |
| shift stagger | 400 ps between groups at SS and FF | 929.0 ps at SS, 454.2 ps at FF; largest offset 3.92 ns | `make checks` (clocks) | met |
| functional skew | 100 ps over the hierarchy | 40.2 ps on `clk`, 11.7 ps on `ring_clk` (SS) | `make checks` (clocks) | met |
| scan chains | 40, 8 a group, within 5% | 40; 531 to 604 flops, spread within a group at most 0.19% | `make checks` (layout targets, scan shift) | met |
| SLVT share | at most 32% of cells | slice 1.8%, top 5.4%, hierarchy 2.7% | `make checks` (layout targets) | met |
| hold buffers | under 10% of cell area | slice 7.1%, top 7.6%, hierarchy 7.2% | `make checks` (layout targets) | met |
| slice outline | about 1.6:1, 53% starting utilization, M1 to M6 | 126.9 x 80.2 um (1.58:1), 52.9% | `make checks` (layout targets) | met |
| top channels | at most 12 um, M1 to M7, M8 and M9 power | 10.53 um | `make checks` (layout targets) | met |
| static IR drop, functional peak (estimate) | slice 0.8%, top 1.6% | slice 0.25% VDD, 0.25% VSS; top 0.96% VDD, 1.21% VSS | sign-off ir | met |
| static IR drop, shift (estimate) | slice 0.8%, top 1.6% | slice 0.03%, 0.03%; top 0.18%, 0.19% | sign-off ir, `-D ir=shift` | met |
| throughput | 1.0 events per cycle | 1.000; 1.000 events and results per cycle on one queue pair | bench workload, stream | met |
| latency | at most 14 cycles | 12 | bench latency | met |
| placed cells | about 102,000 (slice about 22,000, top about 14,000) | 93,711: 4 x 17,209 in the slices and 24,875 in the top | `make checks` (layout targets) | below the estimate |
| DRC, LVS | no class beyond a stock block's | slice 0 and pass, top 0 and pass | sign-off drc, lvs | met |
| equivalence | netlists equal to the RTL | the ECO'd slice equal to the resynthesized patched RTL and to the patched RTL, the top in sign-off; the top's final netlist, slices as black boxes, equivalent | sign-off equiv and rtl, `make equiv-top` | met |
| window depth 6 | ports equal to depth 8 | equal on every port and cycle over 1,026,747 `clk` cycles; depth 5 differs | `make checks` (window depth) | met |
| event credits after a reset | every credit back once, whatever the sender's timing | 6 of 6 held at all 13 counts of two runs with a sender that spends each credit on arrival (release 1.1's RTL: 3 or 4) | `make checks` (ECO credit check), sign-off bench | met |
| ECO against release 1.1 | ports equal under the old credit rule, layout frozen | slice equal on every port over 1,026,747 `clk` cycles; 29 cells added, 15 removed, 0 moved, 85 nets rerouted; the top's layout unchanged | `make checks` (ECO comparison, top unchanged), sign-off frozen, goals | met |
| mutants | 85% of 30, 70% of 20 control | slice 90.0% and 90%, top 90.0% and 100% | sign-off mutants | met |
| hand-off timing views | each level, mode and corner; every port within 15 ps of flat timing, none optimistic by more than 5 ps | 18 views; view less flat -2.3 to +1.2 ps (slice), -3.7 to +3.3 ps (top), setup and hold at SS, TT and FF | `make handoff` (read-back), `runs/handoff.rst` | met |
| hand-off constraints | every port budget as sign-off applies it at each corner; slack within 1 ps of sign-off's | 18 files equal to sign-off's reading in every budget; no port 1 ps or more from sign-off | `make handoff` (constraints, read-back) | met |
| abstracts and streams | LEF and GDS of each level equal to its DEF; each shape of the top's GDS once | both levels equal by pin, layer, rectangle, obstruction, instance and layer; 20,578 repeated shapes dropped | `make handoff` (abstracts, streams) | met |
| coverage | 90% of lines and branches | slice 100% and 99.4%, top 100% and 99.5% | sign-off coverage | met |

Open items
----------

- The register files are the kit's placeholders, with typical-only timing and no layout, so every figure that
  involves them is an estimate.
- Mutant survivors, which the bar allows: three in the slice's draw and three in the top's, each with its cause in
  `runs/release_1_2.rst`.
- The top's [frozen] table in sign-off compares ports, netlist, clock tree and logic from release 1.1's final
  netlist, because the sign-off command takes no start that equals the final layout and the top's final DEF is
  release 1.1's byte for byte. The layout itself is compared by `make checks` (top unchanged): the same DEF, and the
  same stream but for the slices.
- The slice-level credit check tests two sender timings (the credit spent on the edge that samples it, or one edge
  later), releases the slice's resets from registers rather than at arbitrary points of the cycle, and counts the
  credits 16 cycles after the last result.
- The model_cases run of the ECO's testbench simulates 577.9 us of its 600 us watchdog, so a further model case
  with its own counter read needs a longer watchdog.
- Each clock mux is `(!select | test clock) & (select | functional clock)`, which pulses when its select rises with
  both clocks low, as when `scan_en` rises after a capture. A circuit simulation of every mux and its tree
  (`runs/clock_mux_glitch.rst`) shows the pulse dying at the first tree buffer, with 27 ps of margin at SS at group
  0's core mux, and reaching registers only under a skew that gives shared buffers two delays at once. Not
  changed, since release 1.3 changes no layout (`doc/design_review.rst`, row 31).
- The slice's functional views give the ports whose paths cross between `clk` and `ring_clk` (`scan_in[7:3]`,
  `scan_out[6:2]`) arcs that count `ring_clk`'s insertion, which the crossing's bound ignores. They are compared
  with sign-off only, and the top's own sign-off reads the slice's views the same way. Flat timing of the
  hierarchy covers those paths.
- The slice views that the top's sign-off reads are not the hand-off's and are not read back. Their hold arcs at
  three `evt_data` inputs are about 15 ps pessimistic, and their `ring_clk` tree tables lie up to 9.9 ps from the
  hand-off's.
- The hand-off views have been read by OpenSTA alone.

Release
-------

Release 1.3 changes no layout and no sign-off input. It hands over, for each level, a Liberty view of each mode
(functional, shift and capture) at SS, TT and FF, each with the mode's own settings and the top's shift views on
`scan_clk`, and the constraints of each mode at each corner, each port budget counted from the register that
sign-off picks at that corner. Every view is read back against flat timing of the final netlist, setup and hold
at every corner, and the flat reading against sign-off. Both LEFs and GDS files are compared with their DEFs
shape by shape, the top's GDS holds each shape once, its abstract obstructs M9 beside the supply straps, and a
manifest lists every file with its generator and digest. `runs/handoff.rst` records the checks and the causes found
on the way. The integration notes say how the chip reads each view and constrains the resets, the test controls,
the shared `scan_clk` of two instances and the payload bus.

In a clean checkout of 97d458c, with an empty `build/`, `make signoff` ended with exit status 0 after 52 min 44 s:
`qpc_slice_eco1` and `qpc_top_eco1` SIGNOFF PASS with release 1.2's figures, which the record check compares, and
every own check passed. `make handoff` (`-j3`) followed in the same checkout and passed after 7 min 46 s, then `make
equiv-top` (equivalent) and `make check-fail-cases`, which showed all 16 of the project's checks failing on their bad
inputs. The table above comes from that run. Its check lines and verdicts are in `runs/signoff_release.rst`, and the
hand-off's figures in `runs/handoff.rst`. The hand-off in `build/handoff` holds, for each level, the GDS (the top's
with the ECO'd slice merged and each shape once), LEF abstract, Liberty and constraints of each mode at SS, TT and
FF, final netlist, scan chain list, SPEF of each corner, and the static IR results of both workloads, with
`MANIFEST.tsv` beside them. The integration notes (`doc/integration.rst`) describe the views and how to use them.
The first release run, of 528d0cd, passed sign-off but stopped in `make checks`, because the new layout checks'
make file redefined the layout targets check's macro; 4507f71 renamed them. The commits after 97d458c add the
simulation of the clock mux select pulse (now `checks/clock_mux_pulse.py`, `runs/clock_mux_glitch.rst`), documents
and records, and change no input of the build.

Release 1.2 is commit c549d27. It corrects the slice's event credits after a reset sweep. Release 1.1 returned the 6
initial credits on 6 fixed cycles, so a credit earned by an event that issued in one of them merged with a release
pulse and was lost, and a sender that spends each credit on arrival kept 5 credits or fewer until the next reset. In
release 1.2 an initial credit waits in every cycle in which an event waits to issue (interface description, Slice
credits). The change is an ECO on release 1.1's routed slice: the RTL and testbench changes are patches in `eco/`,
the patched RTL is synthesized again, the 9 registers whose next state changed are found by simulating both
netlists, and their new cones (29 gates, 15 removed) are placed into free sites with every other cell locked and
routed incrementally. The top's own layout is unchanged. It is streamed again with the ECO'd slice and signed off
with the ECO'd slice's views. Release 1.1's RTL, testbench, constraints and scripts are unchanged, so the same build
still gives release 1.1's databases. `runs/release_1_2.rst` records the cause, the failing test, the patch, the
cells and nets touched and the figures against release 1.1.

In a clean checkout of c549d27, with an empty `build/`, `make signoff` ended with exit status 0 after 55 min:
`qpc_slice_eco1` and `qpc_top_eco1` SIGNOFF PASS and every own check passed. Release 1.1's levels were built but not
signed off again in that run. `make handoff` followed in the same checkout and passed: it wrote the views of release
1.2 and read the top's abstract and Liberty back within the limits of `runs/handoff.rst`. In the same checkout `make
equiv-top` proved the top's final netlist equivalent to its RTL, and `make check-fail-cases` showed each of the
project's own checks failing on its bad input. Its check lines and verdicts are in `runs/signoff_release_1_2.rst`.

Release 1.1 (commit 4042fb8, run `release-1.1`) set `WINDOW_DEPTH` to 6 and was the first release signed off at both
levels. Its figures stay in `runs/runs.csv`, `runs/release_1_1.rst` and `runs/signoff_release_1_1.rst`. Release 1.0
(commit df96460, run `release-1.0`) met every target but the top's mutant score, and its figures are in
`runs/runs.csv` and `runs/signoff_release_1_0.rst`.

RTL freeze
----------

The RTL was frozen at commit c8051d0. Three changes followed, each with its reason in the commit message: the core
reset is synchronized on both edges, so that `evt_ready` and `res_valid` change only on a clock edge (e6edb23), each
clock mux is built from kit cells inside its wrapper, so that synthesis adds no consensus term and no layout script
rebuilds it (dec5a87), and release 1.1 sets `WINDOW_DEPTH` to 6, the window's allocation bound (682e169). Release
1.2 leaves the RTL in `rtl/` as release 1.1 froze it, and its change stands in `eco/qpc_slice_credit.patch`.

Documents
---------

The specification, the interface description, the design review, the integration notes and the results of the
protocol models are in `doc/`. Run records and the table of runs are in `runs/`.

Building and testing
--------------------

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench, mutant and
coverage checks on both levels of release 1.1, and its lock, design and bench checks on both ECO configurations of
release 1.2 with the ECO's patches applied. It runs the new slice-level credit check on release 1.1's RTL, where it
must fail. It runs the slice's flow through placement with its constraint, macro and supply checks, the equivalence
of the placed slice with its RTL, early sign-off of both levels, the layout check of the placed slice, and the
window-depth comparison of the slice's RTL.

`make signoff` builds release 1.2 from a clean checkout: both levels of release 1.1 to GDS (with an ECO stage on
each routed database), then the slice's functional ECO (`eco/`: the RTL and testbench patches, the cone patch and
the layout script), the ECO'd slice's views and the top streamed again with it. It runs the sign-off command on the
ECO'd slice (`qpc_slice_eco1`) and on the top around it (`qpc_top_eco1`) in both IR workloads, and then the
project's own checks of that hierarchy (`make checks`: flat timing, scan shift simulation, four-state simulation,
the window-depth comparison, clock and layout targets, the top against release 1.1's layout, and the ECO's
slice-level credit check, comparison with release 1.1's slice and release 1.1's testbench on the patched RTL).
Release 1.1's levels are built but not signed off again in that run, which `make signoff-slice signoff-top` does.
`make equiv-top` proves the top's final netlist equal to its RTL. `make handoff` then writes the hand-off views of
release 1.2's databases, compares the constraints with sign-off's readings, reads every Liberty view back against
flat timing of the final netlists (six sessions at a time), compares the LEF and GDS of each level with its DEF
and writes the manifest. `make check-fail-cases` shows each of
the project's checks failing on its bad input in `tests/cases`. `make model` runs the Murphi models, outside CI.
`make help` lists the stages. Every layout stage runs on one thread, so that a rebuild repeats its placement
exactly. Only the top's detailed routing runs on eight.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, Yosys, KLayout, ImageMagick for the pictures, the Debian package
rumur for the models, and the four team tools named in `tools/README.rst`, which also says which tool runs each
step. `build/` may be a link to a cache folder, and everything under it is rebuilt from the committed files.
