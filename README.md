boathook-qpc
============

boathook-qpc is the speculative queue-pair context update engine of one port of a 400 Gb/s RDMA NIC. It accepts
one 128-bit transport event per cycle at 850 MHz, applies it to the context of its queue pair and returns one
128-bit result per event, in order per queue pair. Four identical slices (`qpc_slice`) hold 512 resident queue
pairs each in ten register-file macros and forward speculative contexts from an in-flight window, so events on
one queue pair issue back to back. A top level (`qpc_top`) steers events by queue-pair number, merges the results
and carries the receive parser's 576-bit payload bus from south to north. The block is built in ASAP7.

![routed top level: four slices around the spine](runs/qpc_top_route.png)

The design is **not signed off**. Both levels are routed to GDS. The slice's whole sign-off run ends SIGNOFF OPEN
and the top's SIGNOFF OPEN; every item still open is listed below and in `signoff/pending`. The figures
come from the sign-off runs of the layouts of commit f2c5121 and from the project's checks at commit 628be23
(`make signoff`); the run records are in `runs/`.

Targets and results
-------------------

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS (5% OCV, 35 ps) | 1.176 ns, all modes | slice +61.8 ps, top +141.2 ps | sign-off slack | met |
| hold at FF (8 ps) | all modes | slice +5.5 ps, top +2.8 ps | sign-off slack | met |
| flat timing over the hierarchy | all modes, SS and FF | setup +132.8 ps at SS; hold +2.8 ps func, -6.2 ps shift and capture at FF | `make check-flat-timing` | **open** (hold) |
| ring and scan clocks | 200 MHz, 100 MHz, asynchronous | timed in func and shift modes | sign-off slack, constrained | met |
| port budgets | events 530 ps, results 470, bus 590, ring 2.0 ns | port skew slice 11.8 ps, top 8.7 ps | sign-off sdc, clocks | met |
| shift stagger | 400 ps between groups at SS and FF | 930 ps at SS, 449 ps at FF; largest offset 3.93 ns | `make check-clocks` | met |
| functional skew | 100 ps over the hierarchy | 47.4 ps on clk, 14.3 ps on ring_clk (SS) | `make check-clocks` | met; one reading open |
| scan chains | 40, 8 a group, within 5% | 40; 564 to 604 flops, spread 0.18% | `make check-layout-targets`, `check-scan-shift` | met |
| SLVT share | at most 32% of cells | slice 1.6%, top 5.2%, hierarchy 2.6% | `make check-layout-targets` | met |
| hold buffers | under 10% of cell area | slice 4.8%, top 7.9% | `make check-layout-targets` | met |
| slice outline | about 1.6:1, 53% starting utilization, M1 to M6 | 128.5 x 81.0 um (1.59:1), 53.1% | layout checks | met |
| top channels | at most 12 um, M1 to M7, M8 and M9 power | 11.88 um | `make check-layout-targets` | met |
| static IR drop, functional peak | slice 0.8%, top 1.6% | slice 0.28%, top 4.26% VDD, 4.74% VSS | sign-off ir | **open** (top) |
| static IR drop, shift | slice 0.8%, top 1.6% | slice 0.04%, top 0.66% | sign-off ir, `-D ir=shift` | met |
| throughput | 1.0 events per cycle | 1.000 | bench workload | met |
| latency | at most 14 cycles | 12 | bench latency | met |
| cells | slice about 22,000, top about 14,000 | slice 12,723 synthesized (17,078 placed), top 10,763 synthesized (25,010 placed) | synthesis, sign-off size | below the estimate |
| DRC, LVS | no class beyond a stock block's | slice 0 and pass, top 0 and pass | sign-off drc, lvs | met |
| mutants | 85% of 30, 70% of 20 control | slice 83.3% and 80%, top 86.7% and 100% | sign-off mutants | **open** (slice) |
| coverage | 90% of lines and branches | 100% and 99.4% | sign-off coverage | met |

The block holds about 63,000 synthesized cells against the requirement's estimate of 102,000. Its flop count per
slice (4,513 against 5,500) and cells per flop are below the estimate. No more than six window entries are ever
busy, so a deeper window would only add unused cells, and `WINDOW_DEPTH` stays at its planned 8
(`runs/synthesis.rst`).

The top's IR drop has missed its share after three grids. The worst node is each slice's supply pin, where the
analysis places the slice's whole power, most of which is the register files' own Liberty power, added to the
specification's 2.0 mW a macro. Five mutants of the slice survive every test: three sit in window entries that are
never allocated, one in a high counter bit and one behind a data enable. On the flat hierarchy, scan hops inside
each slice from its `clk` tree to its `ring_clk` tree miss hold by 6.2 ps at FF in shift and capture mode, because
the top's ring clock mux reaches the slice's `ring_clk` pin one gate later than its `clk` pin; and the clock check
reads the ring flops as reached by both clocks in functional mode, which is not yet traced.

RTL freeze
----------

The RTL is frozen at commit c8051d0. A later RTL change needs a reason from a report, a review or a failing test,
named in its commit message.

Documents
---------

The specification, the interface description, the design review, the integration notes and the results of the
protocol models are in `doc/`. Run records and the table of runs are in `runs/`.

Building and testing
--------------------

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench, mutant
and coverage checks on both levels, the slice's flow through placement with its constraint, macro and supply
checks, the equivalence of the placed slice with its RTL, early sign-off of both levels and the layout check of the
placed slice. `make signoff` builds both levels to GDS and runs the sign-off command on each, in both IR workloads,
then the project's own checks (`make checks`: flat timing, scan shift simulation, four-state simulation, clock and
layout targets; `make check-fail-cases` shows each failing on its bad input). `make model` runs the Murphi models,
outside CI. `make help` lists the stages.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, Yosys, KLayout, ImageMagick for the pictures, the Debian package
rumur for the models, and the
four team tools named in `tools/README.rst`, which also says which tool runs each step. `build/` may be a link to
a cache folder; everything under it is rebuilt from the committed files.
