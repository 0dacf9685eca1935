Top layout, from the slice's views to GDS
=========================================

All runs read the routed slice's LEF and slow and fast Liberty and merge its GDS four times, two of the copies
mirrored. The flow runs at 4 threads with fixed seeds. Figures are in ps unless marked.

Scan
----

The top stitches 8 chains of its own (group 0) and carries each slice's 8 chains in through a top flop and a
``DLLx1`` lockup latch on the group 0 clock and out through a top flop: 40 chains, 603 to 604 flops in group 0
and 566 to 567 in each slice group, a spread under 0.2% in every group.

The first stitch took each slice chain's head and tail flops next to the slice pins. Functional mode keeps the
590 ps budget on the scan ports, and ``scan_in[8]`` then ran 150 um from the south edge to its head flop beside
``u_slice0``: func setup at SS -78.6. Heads and tails are now the flops nearest the ports, so the long wires lie
behind the lockup latch or ahead of the tail, where they have a whole shift period: +109.

Clock tree and the clock muxes
------------------------------

Each slice's clock is delayed until the slice's registers, by their Liberty's tree paths (224 ps mean at SS),
meet the top's own registers: one ``BUFx4`` per slice. Skew over the five groups is 60.6 at SS and 40.8 at FF.
The delay lines keep the closest pair of shift groups 1,007 apart at SS and 484 at FF; the largest offset is
4.28 ns at SS, 0.72 ns under half the shift period.

Synthesis built each clock mux as an ``OA222`` with the consensus term, so ``clk`` reached the core mux on two
pins, each from its own leaf of the root tree, and timing took the early arrival through one pin and the late
through the other, 72 ps apart at SS, on every hold check of the top.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold cells
     - share of cell area
   * - 1
     - tree as built
     - 3,849 (repair cap, 468 ends still failing, worst -88)
     -
   * - 2
     - delay cells allowed in hold repair
     - 7,483
     - 14.5%
   * - 3
     - clock muxes rebuilt as ``OA22`` in the floorplan
     - 4,775
     - 10.1%
   * - 4
     - repair on global routes pads only failing ends
     - 3,202
     - 6.6%
   * - 5
     - input ports repaired 25 beyond zero for shift mode
     - 3,661
     - 7.9%

Rebuilding the muxes took hold TNS before repair from -71.8 ns to -32.1 ns and the top's clock latency at SS
from 540 to 426. The flow's repair on global routes had padded 1,958 to 2,851 cells for 6 to 44 failing ends; it
now pads only the failing ones. Most of the remaining hold cells sit on the payload bus input stage, whose 576
ends were each 50 short before repair, from the 5% derates on a 430 ps tree against a minimum input delay of 0.

The muxes are now an ``INVx1`` and an ``OA22x2`` of the kit inside their wrapper (``rtl/common/qpc_clock_mux.sv``),
so synthesis keeps them as written and the floorplan script no longer edits logic. Timing repair resized each
``OA22x2`` to SLVT, as it had the rebuilt cells. On the layout of the release run of commit feadf75 the top had 3,740
hold cells (8.1%), setup +117.1 ps and hold +5.2 ps in sign-off, after the ECO stage (``runs/eco.rst``). The clock
tree built on it spread ``clk`` over the five groups by 71.4 ps at SS, against 50.2 ps before, and the flat timing
check missed hold in the test modes on scan hops inside two slices (``runs/own_checks.rst``).

The cause lay in the alignment of the slice clocks. Its buffers go in on the net that feeds the slice's ``clk``
pin, and after the tree that net is a leaf of its own below the core mux, beside the leaf that feeds the ring mux.
The slices with two buffers (``u_slice2`` and ``u_slice3``) therefore took ``clk`` 24 ps after ``ring_clk`` at FF in
the test modes, against 7 ps at the slices with one. A first repair put buffers ahead of the ring mux's test input
until the two pins met, judged by the late arrival over both corners. It put one buffer on each slice with one
alignment buffer and two on the others, which turned the pins round (``ring_clk`` 6 to 9 ps after ``clk`` at the
fast corner) and moved the miss to the hops from the ``clk`` tree to the ``ring_clk`` tree: -9.3 ps at FF, flat,
on the routed layout. A second aimed at the gap between the two trees' mean insertion delays from the slice's
views, each corner's miss counted in that corner's buffer delays. It chose no buffer on the first two slices and
two on the others, which again left ``ring_clk`` 6 ps after ``clk`` at the fast corner there, the arrangement
that had failed in the first; that layout was routed but not timed flat. The flat hops showed the ``clk`` to ``ring_clk`` direction as the tighter one even with the
``clk`` pin 7 ps the later (7.9 ps against 12.6 ps on ``u_slice0`` at FF), so the repair now adds a buffer only
while the ``ring_clk`` pin's fast arrival stays at or before the ``clk`` pin's (``balance_ring_clocks`` in
``flow/qpc_top/clock_tree.tcl``).
Capture mode, flow estimate after the tree:

.. list-table::
   :header-rows: 1

   * - slice
     - alignment buffers on ``clk``
     - ``clk`` after ``ring_clk``, fast / slow, before
     - buffers ahead of the ring mux
     - after
   * - ``u_slice0``, ``u_slice1``
     - 1
     - 6.7 / 17.3 ps
     - 0
     - unchanged
   * - ``u_slice2``
     - 2
     - 24.2 / 55.7 ps
     - 1
     - 9.1 / 23.2 ps
   * - ``u_slice3``
     - 2
     - 24.0 / 54.6 ps
     - 1
     - 8.5 / 21.0 ps

On that layout, with the flow's own extraction of the top, the worst hop between a slice's two trees read +7.4 ps at
FF in shift and capture mode (``u_slice1``, ``clk`` to ``ring_clk``) and +25.9 ps at SS, against -6.7 and -3.7
before; the flat check's figures on the release run are in ``runs/own_checks.rst``. Functional mode does not pass
the new buffers. In run ``release-1.0`` the top has 3,724 hold cells (8.1%), setup +126.6 ps and hold +4.3 ps in
sign-off, and ``clk`` spreads over the five groups by 71.4 ps at SS, as before.

Routing
-------

.. list-table::
   :header-rows: 1

   * - run
     - M6 overflow
     - router violations
   * - first
     - 0
     - 1 (M6 spacing, a VDD strap 0.04 um from ``u_slice1``)
   * - 0.5 um halo on the slices' grid
     - 3 to 6 gcells beside the event buffer
     - 0
   * - M6 route adjustment 0.1
     - 0
     - 0

Usage is 8% on M2, 25% on M3, 20% on M4, 24% on M5, 16% on M6 and 8% on M7, with 303.7 mm of wire.

Sign-off groups on the routed top
---------------------------------

``signoff run signoff/qpc_top.toml --only slack,electrical,clocks,placement,routing,macros,grid``::

    PASS  slack        60 of 60 items passed
    PASS  clocks       18 of 18 items passed
    PASS  electrical   28 of 28 items passed

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - +65.5
     - +326
     - +23.0
     - +2.9
   * - shift
     - +4,860
     - +4,910
     - +23.0
     - +2.9
   * - capture
     - +65.7
     - +326
     - +23.0
     - +2.9

The worst setup path runs from ``res_ready`` to the result buffer's occupancy counter; the worst hold path at FF
is a scan hop between two landing FIFO entries. Port skew is 6.3 at SS, the largest clock-pin slew 37.7 at TT.
25,270 cells, 3,436 um2 of cells, die 341.28 x 178.2 um, SLVT 5.6% of cells. Earlier passes missed shift
output setup by 3.3 ns from ``rst_n`` to ``evt_ready`` and ``res_valid`` through the synchronizer bypass; the shift
constraints now hold both resets inactive, as the tester does.
