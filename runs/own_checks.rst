Project checks on the routed levels
===================================

``make checks`` ran in run ``release-1.1`` (``runs/runs.csv``), the ``make signoff`` of a clean checkout, on the
final netlists and parasitics of both levels at window depth 6, after the ECO stage on each routed database. Each
check was first seen to fail on its bad input in ``tests/cases`` (``make check-fail-cases``). Every check passes.

Flat timing
-----------

Both final netlists are linked into one design, each slice copy annotated from the slice's own extraction by its
path, and every mode is timed at SS and FF, one corner a session. Register-to-register slack, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - +58.0
     - +344.6
     - +22.3
     - +6.2
   * - shift
     - +4,865.1
     - +4,914.0
     - +22.3
     - +6.0
   * - capture
     - +58.0
     - +344.6
     - +22.3
     - +6.0

The worst hold in functional mode is a top path from the payload bus's first stage into the dispatch register of a
slice (``u_bus_stage1.out_data[545]`` to ``u_dispatch.g_slice[3].data[2]``), which the top's sign-off reports at the
same +6.2 ps. In shift and capture mode the worst is a hop between a slice's two clock trees, from the ``clk`` tree
to the ``ring_clk`` tree in ``u_slice1``::

    Startpoint: u_slice1/u_ring_node.snapshot[141]$_SDFFE_PP0P_
    Endpoint: u_slice1/u_ring_node.shadows[141]$_DFFE_PP_
                         1191.5 1191.5   clock network delay (propagated)
                                1248.2   data arrival time
                         1410.2 1410.2   clock network delay (propagated)
                         -184.3 1233.9   clock reconvergence pessimism
                            8.3 1242.2   library hold time
                                   6.0   slack (MET)

Release 1.0 gave setup +120.3 ps at SS and hold +4.3 ps at FF in every mode. Setup now follows the slice's
read-step path (``runs/functional_paths.rst``).

Window-depth comparison
-----------------------

``make check-window-depth`` runs a slice of depth 6 beside one of depth 8 on the same inputs and compares every
output port on every cycle of its clock, over six traffic phases of about 171,000 ``clk`` cycles each
(``runs/release_1_1.rst``). Depth 6 equals depth 8 over 1,026,747 cycles and 502,962 events, and every result
matches the testbench's own model of the specification. Its bad case runs depth 5, which differs on ``evt_credit``
at cycle 165. The build and run take under 10 s.

On the layouts of run ``release-feadf75``, shift and capture missed hold by 6.7 ps at FF and 3.7
ps at SS, on scan hops inside ``u_slice2`` and ``u_slice3`` from a ring node flop on the slice's ``ring_clk`` tree
to one on its ``clk`` tree::

    Startpoint: u_slice2/u_ring_node.segment[0]$_DFFE_PP_
    Endpoint: u_slice2/u_ring_node.snapshot[24]$_SDFFE_PP0P_
                         1625.1 1625.1   clock network delay (propagated)
                                1662.1   data arrival time
                            7.9 1668.8   library hold time
                                  -6.7   slack (VIOLATED)

In the test modes both slice pins take one group clock. The top's alignment of the slice clocks had put two buffers
on the ``clk`` pins of those two slices and none on the ring mux's input, so ``clk`` came 24 ps after ``ring_clk`` at
FF. The top now delays the ring mux's test input by one buffer on those slices, and none on the other two, where the
pins stood 7 ps apart (``runs/qpc_top_layout.rst``). Functional mode does not pass those buffers; its flat figures moved
because the repair after the tree and the routes came out differently (setup +132.0 to +120.3 ps at SS, hold +5.2 to
+4.3 ps at FF).

On the layouts before the clock muxes moved into their wrapper the same check gave, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - +139.4
     - +336.8
     - +21.4
     - +5.8
   * - shift and capture
     - +139.4 (capture), +4,869.8 (shift)
     - +336.8, +4,914.5
     - +21.4
     - +5.8

Before the slice's clock ports were aligned, shift and capture missed hold by 6.2 ps at FF on scan hops inside
each slice, from a flop on its ``clk`` tree to one on its ``ring_clk`` tree::

    u_slice2/u_ring_node.snapshot[65]/CLK   clock network delay 173.3
    u_slice2/u_ring_node.shadows[66]/CLK    clock network delay 226.7, library hold time 8.7
    slack -6.2 (VIOLATED)

The slice's own repair had seen these hops about 11 ps easier than the top delivers them, because the port driver
of its constraints delayed ``clk`` more than ``ring_clk`` (``runs/qpc_slice_layout.rst``). With ``ring_clk`` set
back by that much in the slice's flow, the worst hold on the flat hierarchy is +5.8 ps in every mode, 1.0 ps under
the slice's own figure of +6.8 ps.

The shift-mode exception between groups cuts hold on all 540 slice input pins between shift groups, and setup
between them is kept (+10,140.5 ps at FF). In capture mode ``ring_in`` and ``ring_op`` are idle by case analysis and
``ring_out`` has its setup cut and its hold kept (+196.8 ps at FF); the ring between nodes runs on ``clk`` with
+106.9 ps hold at FF. These confirm review findings 7 and 8 on the flat hierarchy.

A first version of the check took every path, ports included, and failed shift hold by 1,676 ps at SS. The port
budgets count from the mean clock arrival, which a flat reading in shift mode takes over the staggered slice groups
as well; sign-off times the ports at the top from the top's own registers. The check now judges paths between
registers and prints the flat port figures beside them.

Scan shift and four-state simulation
------------------------------------

A random pattern was flushed through every chain of the routed netlists with the kit's cell models: the slice's 8
chains (531 to 532 flops) and the top's 40 (533 to 604 flops), each output equal to its input delayed by the
chain's length and inverted as the chain list says. The four-state run of the top's RTL left no control output
unknown in 358 cycles after reset, with 33 results returned.

Clocks and layout targets
-------------------------

.. list-table::
   :header-rows: 1

   * - target
     - figure
   * - shift stagger, closest pair of groups
     - 929.0 ps at SS, 454.2 ps at FF (at least 400)
   * - largest shift offset
     - 3,920.1 ps at SS, 1,934.3 ps at FF (under 5,000)
   * - functional skew over the hierarchy
     - 40.2 ps on ``clk`` (20,323 flops) and 11.8 ps on ``ring_clk`` (1,590 flops) at SS; 26.0 and 7.2 ps at FF
   * - SLVT share
     - slice 1.8% of 17,195 cells, top 5.4% of 24,875, hierarchy 2.7% of 93,655
   * - hold buffers
     - slice 7.1% (2,477 buffers), top 7.6% (3,517), hierarchy 7.2% of cell area
   * - slice outline and starting utilization
     - 126.90 x 80.19 um (1.582), 52.9%
   * - top channels
     - 10.53 um on both sides
   * - bump array against the floorplan's die (``make signoff-top``)
     - 28 bumps for 338.15 x 175.23 um, power files current

The clock check used to read the 1,590 ring flops as reached by both ``clk`` and ``ring_clk`` in functional mode.
It took a clock's flops from the timer's register search, which follows the clock network without case analysis
and so passes the deselected input of each clock mux. It now takes each flop's clocks as the timer propagates them
after case analysis, and no flop is reached by both. Its bad case leaves ``test_mode`` free, and the check then
fails on all 1,590 ring flops.

Release 1.2 checks
------------------

From release 1.2 on, ``make checks`` judges the ECO'd slice in release 1.1's top: flat timing, scan shift, clocks
and layout targets read the ECO'd slice's netlist, DEF, LEF and sign-off extraction, and the four-state run takes
the patched slice RTL. On the development build (run ``eco1-dev``) every check passed: flat setup +58.2 ps at SS and
hold +6.1 ps at FF in the worst mode (+6.2 ps in functional mode), the same shift stagger (929.0 ps at SS, 454.2 ps
at FF) and functional skew (40.2 ps on ``clk``, 11.7 ps on ``ring_clk``), and 40 chains of 533 to 604 flops shifted
through. Four checks are new, each seen to fail on its bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Result
     - Bad input
   * - top unchanged (``make check-top-unchanged``)
     - the top's final DEF against release 1.1's, byte for byte, and its stream against release 1.1's, cell by
       cell and layer by layer, the slice and its contents aside
     - equal, 181 placed cells compared
     - release 1.1's DEF with the die 1 nm taller, made by ``check-fail-cases``: fails on the DEF
   * - ECO credit check (``make check-eco-credit``)
     - the patched testbench's resets and random seed 3 runs, whose stand-alone slice spends each credit on arrival,
       on the patched RTL
     - 6 credits at all 13 counts of each run, 3.5 s
     - release 1.1's RTL (``check-eco-credit-case``, also in CI): 13 of 13 counts wrong in each run
   * - ECO comparison (``make check-eco-compare``)
     - release 1.1's slice, renamed, beside the patched slice on the window-depth driver's old-rule traffic, every
       port on every cycle; the phase figures must equal release 1.1's own depth check
     - equal over 1,026,747 ``clk`` cycles and 502,962 events, 2 s
     - a reference whose sweep is one cycle shorter fails at cycle 150 on ``evt_credit`` (run by hand)
   * - release 1.1's testbench (``make check-eco-top-bench``)
     - the 12 runs of the locked testbench on the patched RTL
     - 12 of 12 pass, 12 s
     - a patched copy whose sweep is one cycle shorter fails all 12 runs, ``evt_ready`` first high at edge 141
       against 142 (run by hand)

Release 1.3 checks
------------------

Release 1.3 changes no layout. In run ``release-1.3`` ``make checks`` passed on the release's clean build with the
figures of release 1.2 (flat setup +58.2 ps at SS and hold +6.1 ps at FF, stagger 929.0 and 454.2 ps, skew 40.2 and
11.7 ps). The hand-off's checks (constraints, timing read-back, abstracts, streams and manifest) are recorded in
``runs/handoff.rst``, and ``make check-fail-cases`` now holds 16 cases.

Release 2.0 checks
------------------

Release 2.0 builds both levels from the RTL, and ``make checks`` judges that hierarchy. The release 1.2 checks of
the ECO (top unchanged, ECO comparison, release 1.1's testbench on the patched RTL) left the main line with the
ECO flow; the credit check runs the locked bench's stand-alone slice on ``rtl/`` (``make check-credit``, bad input
``tests/cases/checks_credit/release_1_1_rule.patch``). Two checks are new, each seen to fail on its bad input. In
run ``release-2.0`` every check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, register to register, worst mode
     - setup +79.4 ps at SS, hold +4.2 ps at FF
   * - clocks
     - stagger 940.1 ps at SS and 454.1 ps at FF, largest offset 3,961 ps; skew 27.0 ps on ``clk`` and 7.3 ps on
       ``ring_clk`` at SS
   * - scan shift
     - 40 chains of 533 to 604 flops and the slice's 8 of 531 to 532 shifted through
   * - four-state, window depth
     - no unknown control output in 358 cycles; depth 6 equal to depth 8 over 1,026,747 ``clk`` cycles
   * - layout targets
     - SLVT slice 1.8%, top 6.7%, hierarchy 3.1%; hold buffers slice 5.5% (1,935), top 7.6% (3,504), hierarchy
       6.0%; slice 127.33 x 80.46 um (1.583), 53.0% with 360 spare cells; channels 10.26 um
   * - credit
     - 6 credits at all 13 counts of the resets run and the random seed 3 run
   * - spare cells (``make check-spare-cells``, new)
     - slice 24 groups, every spare kind within 19.8 um of each of 15,858 logic cells; top 42 groups, within
       16.7 um of 23,559; inputs tied, outputs open; spare flops 5 (slice) and 4 (top) tree buffers below the
       core clock and in no chain. Bad inputs: a group removed, a spare output connected
   * - clock mux pulse (``make check-clock-mux-pulse``, new)
     - 30 mux and corner chains in 4 cases, every node within 0.003 of the supply. Bad input: the same chains with
       release 1.3's ``OA22``, 27 of 120 cases over 10% (``runs/clock_mux_glitch.rst``)

``make check-fail-cases`` holds 20 cases, and in run ``release-2.0`` each failed on its bad input.

Release 2.1 checks
------------------

Release 2.1 builds both levels from the RTL again. The four-state check's bad input is now the new ring node, whose
enable synchronizers take no core reset, with the ring reset of the enable registers removed; it fails with
``ring_out`` and ``evt_ready`` unknown. In run ``release-2.1`` every check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, register to register, worst mode
     - setup +78.9 ps at SS, hold +5.8 ps at FF
   * - clocks
     - stagger 933.8 ps at SS and 456.3 ps at FF, largest offset 3,935 ps; skew 46.5 ps on ``clk`` and 7.4 ps on
       ``ring_clk`` at SS
   * - scan shift
     - 40 chains of 533 to 604 flops and the slice's 8 of 531 to 532 shifted through
   * - four-state, window depth
     - no unknown control output in 358 cycles; depth 6 equal to depth 8 over 1,026,747 ``clk`` cycles
   * - layout targets
     - SLVT slice 1.7%, top 6.1%, hierarchy 2.9%; hold buffers slice 4.9% (1,698), top 7.8% (3,600), hierarchy
       5.6%; slice 127.33 x 80.46 um (1.583), 53.0% with 360 spare cells; channels 10.26 um
   * - credit
     - 6 credits at all 13 counts of the resets run and the random seed 3 run
   * - spare cells
     - slice 24 groups, every spare kind within 19.8 um of each of 15,580 logic cells; top 42 groups, within
       17.4 um of 23,556; inputs tied, outputs open; spare flops 5 (slice) and 4 to 5 (top) tree buffers below the
       core clock and in no chain
   * - clock mux pulse
     - 30 mux and corner chains in 4 cases, every node within 0.003 of the supply; the bad input, release 1.3's
       ``OA22`` on the same chains, puts 31 of 120 cases over 10%

``make check-fail-cases`` holds 20 cases, and in run ``release-2.1`` each failed on its bad input.

Clock-path slew
---------------

``make check-clock-slew`` times each level alone, as sign-off does (the top with the slice's free view of the
corner), in every mode at SS, TT and FF, with sign-off's extraction of that corner and its copy of the sequential
cells, 18 sessions. It reads the constraints' ``set_max_transition -clock_path`` limits as the timer reads them,
takes every pin that a clock reaches after case analysis, and fails on a pin over the smallest limit of its clocks,
on a clock driver without full parasitics, on constraints that set no clock-path limit and on a session that ends
early. Each session writes its worst pins to ``build/checks/clock_slew/LEVEL_MODE_CORNER.tsv``. Sign-off's
electrical check does not apply this limit, and the check stands in for it.

On release 2.1's slice layout, rebuilt from 99cb44d, it fails in functional mode at SS::

    FAIL qpc_slice func SS: 16 pins over the clock-path limit; worst u_bank0_lo.u_macro_clock_buffer/A (BUFx12f_ASAP7_75t_R) 98.02 ps, at most 80; limits clk 80, ring_clk 80

Its bad input in ``make check-fail-cases``, ``tests/cases/checks_clock_slew/weak_clock_driver.tcl``, makes the
driver of the clock net with the most loads a ``BUFx2``; the check fails with 25 pins over and 139.5 ps.

Release 2.2 checks
------------------

Release 2.2 gives the slice's register-file clock buffers nets of their own and adds the clock-path slew check. In
run ``release-2.2`` every check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, register to register, worst mode
     - setup +112.9 ps at SS, hold +3.8 ps at FF
   * - clocks
     - stagger 946.9 ps at SS and 456.8 ps at FF, largest offset 3,972 ps; skew 37.3 ps on ``clk`` and 8.3 ps on
       ``ring_clk`` at SS
   * - clock-path slew
     - no pin over 80 ps in 18 sessions; worst 76.44 ps (slice) and 77.04 ps (top) at SS
   * - scan shift
     - 40 chains of 533 to 604 flops and the slice's 8 of 531 to 532 shifted through
   * - four-state, window depth
     - no unknown control output in 358 cycles; depth 6 equal to depth 8 over 1,026,747 ``clk`` cycles
   * - layout targets
     - SLVT slice 2.4%, top 6.2%, hierarchy 3.5%; hold buffers slice 4.2% (1,488), top 7.7% (3,587), hierarchy
       5.1%; slice 127.33 x 80.46 um (1.583), 53.0% with 360 spare cells; channels 10.26 um
   * - spare cells
     - slice 24 groups within 19.8 um, top 42 groups within 17.2 um; inputs tied, outputs open
   * - clock mux pulse
     - 30 muxes in 4 cases, every node within 10% of the supply

``make check-fail-cases`` holds 21 cases, and in run ``release-2.2`` each failed on its bad input.
