boathook-qpc
============

boathook-qpc is the speculative queue-pair context update engine of one port of a 400 Gb/s RDMA NIC. It accepts
one 128-bit transport event per cycle at 850 MHz, applies it to the context of its queue pair and returns one
128-bit result per event, in order per queue pair. Four identical slices (`qpc_slice`) hold 512 resident queue
pairs each in ten register-file macros and forward speculative contexts from an in-flight window, so events on
one queue pair issue back to back. A top level (`qpc_top`) steers events by queue-pair number, merges the results
and carries the receive parser's 576-bit payload bus from south to north. The block is built in ASAP7.

<img src="runs/qpc_top_route.png" alt="routed top level: four slices around the spine" width="600">

The design is **not signed off**. The slice's whole sign-off run ends **SIGNOFF PASS**. The top's ends SIGNOFF OPEN
with its mutant score alone open (25 of 30 against a bar of 26, after three attempts at better tests), listed below
and in `signoff/pending`. Everything else passes, the project's own checks included. The figures below come from one
`make signoff` of commit df96460 from a clean checkout with an empty `build/`, followed by `make handoff` in the
same checkout, which passed (run `release-1.0` in `runs/runs.csv`). Commit df96460 is release 1.0. Register-file
paths, power and IR rest on the kit's typical-only register-file models and are estimates.

Targets and results
-------------------

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS (5% OCV, 35 ps) | 1.176 ns, all modes | slice +9.1 ps (scan input port; forwarding loop +139.4 ps), top +126.6 ps (`res_ready`) | sign-off slack, `runs/functional_paths.rst` | met |
| hold at FF (8 ps) | all modes | slice +6.9 ps, top +4.3 ps | sign-off slack | met |
| flat timing over the hierarchy | all modes, SS and FF | setup +120.3 ps at SS, hold +4.3 ps at FF, in every mode | `make checks` (flat timing) | met |
| ring and scan clocks | 200 MHz, 100 MHz, asynchronous | timed in functional and shift modes | sign-off slack, constrained | met |
| port budgets | events 530 ps, results 470, bus 590, ring 2.0 ns | port skew slice 35.0 ps, top 9.5 ps | sign-off sdc, clocks | met |
| shift stagger | 400 ps between groups at SS and FF | 914.4 ps at SS, 441.3 ps at FF; largest offset 3.96 ns | `make checks` (clocks) | met |
| functional skew | 100 ps over the hierarchy | 71.4 ps on `clk`, 11.5 ps on `ring_clk` (SS) | `make checks` (clocks) | met |
| scan chains | 40, 8 a group, within 5% | 40; 564 to 604 flops, spread 0.18% | `make checks` (layout targets, scan shift) | met |
| SLVT share | at most 32% of cells | slice 2.1%, top 5.4%, hierarchy 3.0% | `make checks` (layout targets) | met |
| hold buffers | under 10% of cell area | slice 6.8%, top 8.1%, hierarchy 7.1% | `make checks` (layout targets) | met |
| slice outline | about 1.6:1, 53% starting utilization, M1 to M6 | 128.5 x 81.0 um (1.59:1), 53.1% | `make checks` (layout targets) | met |
| top channels | at most 12 um, M1 to M7, M8 and M9 power | 11.88 um | `make checks` (layout targets) | met |
| static IR drop, functional peak (estimate) | slice 0.8%, top 1.6% | slice 0.30% VDD, 0.26% VSS; top 0.78% VDD, 0.84% VSS | sign-off ir | met |
| static IR drop, shift (estimate) | slice 0.8%, top 1.6% | slice 0.04%, 0.03%; top 0.15%, 0.15% | sign-off ir, `-D ir=shift` | met |
| throughput | 1.0 events per cycle | 1.000; 1.000 events and results per cycle on one queue pair | bench workload, stream | met |
| latency | at most 14 cycles | 12 | bench latency | met |
| placed cells | about 102,000 (slice about 22,000, top about 14,000) | 97,009: 4 x 17,910 in the slices and 25,369 in the top | `make checks` (layout targets) | below the estimate |
| DRC, LVS | no class beyond a stock block's | slice 0 and pass, top 0 and pass | sign-off drc, lvs | met |
| equivalence | netlists equal to the RTL | slice and top pass in sign-off; the top's final netlist, slices as black boxes, equivalent | sign-off equiv, `make equiv-top` | met |
| mutants | 85% of 30, 70% of 20 control | slice 86.7% and 85%, top 83.3% and 100% | sign-off mutants | **open** (top) |
| coverage | 90% of lines and branches | slice 100% and 99.4%, top 100% and 99.5% | sign-off coverage | met |

Open items
----------

- **Top mutant score, 25 of 30 (bar 26).** Two survivors sit in window entry 6 of a slice, which is never
  allocated: the specification (section Window depth) proves that at most six entries are allocated and that I0
  takes the lowest free one. Two change only a slice's clock in shift mode (a stuck shift clock in one clock
  mux, an inverted tap of a shift delay line), where the RTL ties `scan_out` low; the scan shift simulation of the
  routed netlists checks the chains. One inverts the clock of an output-queue entry's gate, which then writes the
  same data half a cycle early, and the issue rule never lets an entry be written in the cycle in which it is read.
  The slice passes its bar at 26 of 30.
- The register files are the kit's placeholders, with typical-only timing and no layout, so every figure that
  involves them is an estimate.

Release
-------

Release 1.0 is commit df96460. In a clean checkout of it, with an empty `build/`, `make signoff` ended with exit
status 0 after 1 h 37 min: the slice SIGNOFF PASS, the top SIGNOFF OPEN on its listed mutant score, and every own
check passed. `make handoff` followed in the same checkout and passed after 4 min 11 s: it wrote every view and read
the top's abstract and Liberty back within the limits of `runs/handoff.rst`. In the same checkout `make equiv-top`
proved the top's final netlist equivalent to its RTL, and `make check-fail-cases` showed each of the seven own checks
failing on its bad input. The table above comes from that run (`release-1.0` in `runs/runs.csv`). Its check lines and
verdicts are in `runs/signoff_release.rst`. The hand-off in `build/handoff` holds, for each level, the GDS (the top's
with the slice merged), LEF abstract, Liberty at SS, TT and FF, final netlist, scan chain list, SPEF at SS and FF,
the constraints of the functional, shift and capture modes, and the static IR results of both workloads. The
integration notes (`doc/integration.rst`) describe the views and how to use them. The release is not signed off: the
items above stay open.

The runs before it are kept in `runs/runs.csv`: `release-305401c` gave the same figures, and its hand-off passed only
after a change to the read-back check (commit 1858feb), so sign-off and hand-off had not then passed at one commit.

RTL freeze
----------

The RTL was frozen at commit c8051d0. Two changes followed, each with its reason in the commit message: the core
reset is synchronized on both edges, so that `evt_ready` and `res_valid` change only on a clock edge (e6edb23), and
each clock mux is built from kit cells inside its wrapper, so that synthesis adds no consensus term and no layout
script rebuilds it (dec5a87).

Documents
---------

The specification, the interface description, the design review, the integration notes and the results of the
protocol models are in `doc/`. Run records and the table of runs are in `runs/`.

Building and testing
--------------------

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench, mutant
and coverage checks on both levels, the slice's flow through placement with its constraint, macro and supply
checks, the equivalence of the placed slice with its RTL, early sign-off of both levels and the layout check of the
placed slice. `make signoff` builds both levels to GDS, with an ECO stage on each routed database, runs the sign-off
command on each in both IR workloads, then the project's own checks (`make checks`: flat timing, scan shift
simulation, four-state simulation, clock and layout targets). `make equiv-top` proves the top's final netlist equal
to its RTL. `make handoff` then writes the hand-off views and reads the top's abstract and Liberty back against its
netlist. `make check-fail-cases` shows each of the project's checks failing on its bad input in `tests/cases`.
`make model` runs the Murphi models, outside CI. `make help` lists the stages. Every layout stage runs on one
thread, so that a rebuild repeats its placement exactly; only the top's detailed routing runs on eight.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, Yosys, KLayout, ImageMagick for the pictures, the Debian package
rumur for the models, and the four team tools named in `tools/README.rst`, which also says which tool runs each
step. `build/` may be a link to a cache folder; everything under it is rebuilt from the committed files.
