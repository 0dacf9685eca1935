Project checks on the routed levels
===================================

``make checks`` ran in run ``release-1.0`` (``runs/runs.csv``), the ``make signoff`` of a clean checkout, on the
final netlists and parasitics of both levels: the layouts with the clock muxes built in their wrapper, each slice's
``ring_clk`` pin balanced against its ``clk`` pin in the test modes, and the ECO stage on each routed database. Each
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
     - +120.3
     - +325.5
     - +17.9
     - +4.3
   * - shift
     - +4,847.1
     - +4,908.7
     - +17.9
     - +4.3
   * - capture
     - +120.3
     - +325.5
     - +17.9
     - +4.3

The worst hold in every mode is a top path from the payload bus's first stage into the dispatch register of a slice
(``u_bus_stage1.out_data[404]`` to ``u_dispatch.g_slice[2].data[6]``), which the top's sign-off reports at the same
+4.3 ps. The worst hop between a slice's two clock trees in shift mode at FF is +7.8 ps, from the ``clk`` tree to the
``ring_clk`` tree in ``u_slice0``::

    Startpoint: u_slice0/u_ring_node.snapshot[18]$_SDFFE_PP0P_
    Endpoint: u_slice0/u_ring_node.shadows[97]$_DFFE_PP_
                          726.1  726.1   clock network delay (propagated)
                                 785.5   data arrival time
                          864.0  864.0   clock network delay (propagated)
                         -102.9  769.2   clock reconvergence pessimism
                            8.6  777.8   library hold time
                                   7.8   slack (MET)

On the layouts of the previous release run (commit feadf75), shift and capture missed hold by 6.7 ps at FF and 3.7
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
chains (564 to 565 flops) and the top's 40 (566 to 604 flops), each output equal to its input delayed by the
chain's length and inverted as the chain list says. The four-state run of the top's RTL left no control output
unknown in 358 cycles after reset, with 33 results returned.

Clocks and layout targets
-------------------------

.. list-table::
   :header-rows: 1

   * - target
     - figure
   * - shift stagger, closest pair of groups
     - 914.4 ps at SS, 441.3 ps at FF (at least 400)
   * - largest shift offset
     - 3,961.8 ps at SS, 1,952.3 ps at FF (under 5,000)
   * - functional skew over the hierarchy
     - 71.4 ps on ``clk`` (21,359 flops) and 11.5 ps on ``ring_clk`` (1,590 flops) at SS; 33.2 and 7.6 ps at FF
   * - SLVT share
     - slice 2.1% of 17,910 cells, top 5.4% of 25,369, hierarchy 3.0% of 97,009
   * - hold buffers
     - slice 6.8% (2,538 buffers), top 8.1% (3,724), hierarchy 7.1% of cell area
   * - slice outline and starting utilization
     - 128.47 x 81.00 um (1.586), 53.1%
   * - top channels
     - 11.88 um on both sides

The clock check used to read the 1,590 ring flops as reached by both ``clk`` and ``ring_clk`` in functional mode.
It took a clock's flops from the timer's register search, which follows the clock network without case analysis
and so passes the deselected input of each clock mux. It now takes each flop's clocks as the timer propagates them
after case analysis, and no flop is reached by both. Its bad case leaves ``test_mode`` free, and the check then
fails on all 1,590 ring flops.
