Project checks on the routed levels
===================================

``make checks`` ran on the final netlists and parasitics of both levels, the slice's from its whole sign-off run
and the top's from its own, after the top's grid was widened. Each check was first seen to fail on its bad input
in ``tests/cases`` (``make check-fail-cases``).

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
     - +132.8
     - +347.4
     - +26.2
     - +2.8
   * - shift
     - +4,858.6
     - +4,911.2
     - +19.4
     - -6.2
   * - capture
     - +132.8
     - +347.4
     - +19.4
     - -6.2

The two misses are scan hops inside each slice, from a flop on the slice's ``clk`` tree to one on its ``ring_clk``
tree::

    u_slice2/u_ring_node.snapshot[65]/CLK   clock network delay 173.3
    u_slice2/u_ring_node.shadows[66]/CLK    clock network delay 226.7, library hold time 8.7
    slack -6.2 (VIOLATED)

In shift and capture mode the top drives both slice clock pins from one clock, and its ring mux reaches the
``ring_clk`` pin one gate later than the ``clk`` pin. The slice's views time the two pins as separate clocks, so
neither the slice's run nor the top's shows the hop; it is open in ``signoff/pending``.

The shift-mode exception between groups cuts hold on all 540 slice input pins between shift groups, and setup
between them is kept (+10,165 at FF). In capture mode ``ring_in`` and ``ring_op`` are idle by case analysis and
``ring_out`` has its setup cut and its hold kept (+176.8 at FF); the ring between nodes runs on ``clk`` with
+72.4 hold at FF. These confirm review findings 7 and 8 on the flat hierarchy.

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
     - 930.3 ps at SS, 448.9 ps at FF (at least 400)
   * - largest shift offset
     - 3,926 ps at SS, 1,940 ps at FF (under 5,000)
   * - functional skew over the hierarchy at SS
     - 47.4 ps on ``clk`` (21,359 flops), 14.3 ps on ``ring_clk`` (1,590 flops)
   * - SLVT share
     - slice 1.6%, top 5.6%, hierarchy 2.7%
   * - hold buffers
     - slice 4.8%, top 7.9% of cell area
   * - slice outline and starting utilization
     - 128.47 x 81.00 um (1.586), 53.1%
   * - top channels
     - 11.88 um on both sides

The clock check also reads the 1,590 ring flops as reached by both ``clk`` and ``ring_clk`` in functional mode,
through the clock-mux gates. Sign-off's clocks and crossings checks pass on the top; the reading is open in
``signoff/pending`` until it is traced.
