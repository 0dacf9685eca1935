boathook-qpc
============

boathook-qpc is the speculative queue-pair context update engine of one port of a 400 Gb/s RDMA NIC. It accepts
one 128-bit transport event per cycle at 850 MHz, applies it to the context of its queue pair and returns one
128-bit result per event, in order per queue pair. Four identical slices (`qpc_slice`) hold 512 resident queue
pairs each in ten register-file macros and forward speculative contexts from an in-flight window, so events on
one queue pair issue back to back. A top level (`qpc_top`) steers events by queue-pair number, merges the results
and carries the receive parser's 576-bit payload bus from south to north. The block is built in ASAP7.

<img src="runs/qpc_top_route.png" alt="routed top level: four slices around the spine" width="600">

The design is **signed off**: one `make signoff` of commit 4042fb8 from a clean checkout with an empty
`build/` ended **SIGNOFF PASS** at both levels, and every one of the project's own checks passed. `make handoff`,
`make equiv-top` and `make check-fail-cases` passed in the same checkout (run `release-1.1` in `runs/runs.csv`).
Commit 4042fb8 is release 1.1. Register-file paths, power and IR rest on the kit's typical-only register-file
models and are estimates.

Targets and results
-------------------

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS (5% OCV, 35 ps) | 1.176 ns, all modes | slice +17.7 ps (scan input port; worst functional path +57.9 ps, forwarding loop +65.1 ps), top +128.8 ps (`res_ready`) | sign-off slack, `runs/release_1_1.rst` | met |
| hold at FF (8 ps) | all modes | slice +7.6 ps, top +6.2 ps | sign-off slack | met |
| flat timing over the hierarchy | all modes, SS and FF | setup +58.0 ps at SS, hold +6.0 ps at FF (functional +6.2 ps) | `make checks` (flat timing) | met |
| ring and scan clocks | 200 MHz, 100 MHz, asynchronous | timed in functional and shift modes | sign-off slack, constrained | met |
| port budgets | events 530 ps, results 470, bus 590, ring 2.0 ns | port skew slice 7.0 ps, top 7.3 ps | sign-off sdc, clocks | met |
| shift stagger | 400 ps between groups at SS and FF | 929.0 ps at SS, 454.2 ps at FF; largest offset 3.92 ns | `make checks` (clocks) | met |
| functional skew | 100 ps over the hierarchy | 40.2 ps on `clk`, 11.8 ps on `ring_clk` (SS) | `make checks` (clocks) | met |
| scan chains | 40, 8 a group, within 5% | 40; 531 to 604 flops, spread within a group at most 0.19% | `make checks` (layout targets, scan shift) | met |
| SLVT share | at most 32% of cells | slice 1.8%, top 5.4%, hierarchy 2.7% | `make checks` (layout targets) | met |
| hold buffers | under 10% of cell area | slice 7.1%, top 7.6%, hierarchy 7.2% | `make checks` (layout targets) | met |
| slice outline | about 1.6:1, 53% starting utilization, M1 to M6 | 126.9 x 80.2 um (1.58:1), 52.9% | `make checks` (layout targets) | met |
| top channels | at most 12 um, M1 to M7, M8 and M9 power | 10.53 um | `make checks` (layout targets) | met |
| static IR drop, functional peak (estimate) | slice 0.8%, top 1.6% | slice 0.25% VDD, 0.25% VSS; top 0.96% VDD, 1.21% VSS | sign-off ir | met |
| static IR drop, shift (estimate) | slice 0.8%, top 1.6% | slice 0.03%, 0.03%; top 0.18%, 0.19% | sign-off ir, `-D ir=shift` | met |
| throughput | 1.0 events per cycle | 1.000; 1.000 events and results per cycle on one queue pair | bench workload, stream | met |
| latency | at most 14 cycles | 12 | bench latency | met |
| placed cells | about 102,000 (slice about 22,000, top about 14,000) | 93,655: 4 x 17,195 in the slices and 24,875 in the top | `make checks` (layout targets) | below the estimate |
| DRC, LVS | no class beyond a stock block's | slice 0 and pass, top 0 and pass | sign-off drc, lvs | met |
| equivalence | netlists equal to the RTL | slice and top pass in sign-off; the top's final netlist, slices as black boxes, equivalent | sign-off equiv, `make equiv-top` | met |
| window depth 6 | ports equal to depth 8 | equal on every port and cycle over 1,026,747 `clk` cycles; depth 5 differs | `make checks` (window depth) | met |
| mutants | 85% of 30, 70% of 20 control | slice 90.0% and 90%, top 86.7% and 100% | sign-off mutants | met |
| coverage | 90% of lines and branches | slice 100% and 99.4%, top 100% and 99.5% | sign-off coverage | met |

Open items
----------

- The register files are the kit's placeholders, with typical-only timing and no layout, so every figure that
  involves them is an estimate.
- Mutant survivors, which the bar allows: three in the slice's draw and four in the top's, each with its cause in
  `runs/release_1_1.rst`. One of the top's (`i0_resident` stuck at 1 in a slice's R1 match) could be caught by a
  test that puts an event of a queue pair that the slice does not hold right behind an event of the same index whose
  version changes. The testbench was locked for release 1.1, so that test is not written.

Release
-------

Release 1.1 is commit 4042fb8. It sets the slice's `WINDOW_DEPTH` to 6, the allocation bound that the
specification proves (section Window depth), where release 1.0 kept two spare entries that were never allocated.
Each slice loses 633 synthesized cells and 259 flops, the slice die shrinks from 128.5 x 81.0 um to 126.9 x 80.2 um,
and the top die from 341.3 x 178.2 um to 338.1 x 175.2 um. The top's bump array now follows the floorplan's die.
The window-depth comparison and a six-event run of the pipeline model show that no function is cut, and the
release-1.0 testbench passes unchanged. With the unused entries gone, the top's mutant score meets its bar, so both
levels sign off. The slice's functional paths now meet with 57.9 ps to spare at SS, against 139.4 ps in release
1.0, and the top's functional IR drop rose from 0.84% to 1.21% on VSS. `runs/release_1_1.rst` compares the two
releases and gives the causes.

In a clean checkout of 4042fb8, with an empty `build/`, `make signoff` ended with exit status 0 after
1 h 8 min: both levels SIGNOFF PASS and every own check passed. `make handoff` followed in the same checkout and
passed: it wrote every view and read the top's abstract and Liberty back within the limits of `runs/handoff.rst`. In
the same checkout `make equiv-top` proved the top's final netlist equivalent to its RTL, and
`make check-fail-cases` showed each of the nine own checks failing on its bad input. The table above comes from that
run. Its check lines and verdicts are in `runs/signoff_release.rst`. The hand-off in `build/handoff` holds, for each
level, the GDS (the top's with the slice merged), LEF abstract, Liberty at SS, TT and FF, final netlist, scan chain
list, SPEF at SS and FF, the constraints of the functional, shift and capture modes, and the static IR results of
both workloads. The integration notes (`doc/integration.rst`) describe the views and how to use them.

Release 1.0 (commit df96460, run `release-1.0`) had the same targets met except the top's mutant score (25 of 30).
Its figures stay in `runs/runs.csv`, `runs/release_1_1.rst` and `runs/signoff_release_1_0.rst`, and the runs
before it are kept in `runs/runs.csv`.

RTL freeze
----------

The RTL was frozen at commit c8051d0. Three changes followed, each with its reason in the commit message: the core
reset is synchronized on both edges, so that `evt_ready` and `res_valid` change only on a clock edge (e6edb23),
each clock mux is built from kit cells inside its wrapper, so that synthesis adds no consensus term and no layout
script rebuilds it (dec5a87), and release 1.1 sets `WINDOW_DEPTH` to 6, the window's allocation bound (682e169).

Documents
---------

The specification, the interface description, the design review, the integration notes and the results of the
protocol models are in `doc/`. Run records and the table of runs are in `runs/`.

Building and testing
--------------------

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench, mutant
and coverage checks on both levels, the slice's flow through placement with its constraint, macro and supply
checks, the equivalence of the placed slice with its RTL, early sign-off of both levels and the layout check of the
placed slice, and the window-depth comparison of the slice's RTL. `make signoff` builds both levels to GDS, with an ECO stage on each routed database, runs the sign-off
command on each in both IR workloads, then the project's own checks (`make checks`: flat timing, scan shift
simulation, four-state simulation, the window-depth comparison, clock and layout targets). `make equiv-top` proves the top's final netlist equal
to its RTL. `make handoff` then writes the hand-off views and reads the top's abstract and Liberty back against its
netlist. `make check-fail-cases` shows each of the project's checks failing on its bad input in `tests/cases`.
`make model` runs the Murphi models, outside CI. `make help` lists the stages. Every layout stage runs on one
thread, so that a rebuild repeats its placement exactly; only the top's detailed routing runs on eight.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, Yosys, KLayout, ImageMagick for the pictures, the Debian package
rumur for the models, and the four team tools named in `tools/README.rst`, which also says which tool runs each
step. `build/` may be a link to a cache folder; everything under it is rebuilt from the committed files.
