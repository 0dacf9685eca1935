boathook-qpc integration notes
==============================

``qpc_top`` is the hard block of boathook-qpc, the queue-pair context engine of one NIC port. It measures 339.01 by
175.50 um in ASAP7 and contains four placed copies of the hardened partition ``qpc_slice`` in a 2 by 2 array around
an 80 um spine: ``u_slice0`` in the north-west, ``u_slice1`` in the north-east, ``u_slice2`` in the south-east and
``u_slice3`` in the south-west, the east pair mirrored. Its function is given in the specification and every port
and ring register in the interface description.

Two instances
-------------

The NIC carries two instances of the block, one per port. No signal passes between them, and they need nothing
shared. Each instance has its own event and result ports, its own payload bus from its port's receive parser to the
host DMA engine, its own register ring and its own 40 scan chains. The two may take ``clk``, ``ring_clk``,
``scan_clk``, ``test_mode`` and ``scan_en`` from common chip sources. Their resets may be tied together or driven
apart, because each reset acts on its own instance alone.

The register ring of one instance has not been simulated behind the other's, so each instance should have its own
``ring_in``, ``ring_op`` and ``ring_out`` at the chip's ring master. A scan chain may run from one instance into
the other, because every ``scan_out`` is driven and every ``scan_in`` captured by a top flop on the undelayed
``scan_clk`` (see `Scan`_). The hold of that hop depends on the chip's skew between the two ``scan_clk`` pins.

Views
-----

``make handoff`` builds the views of both levels from their final databases and the sign-off runs that judged them.
Each level's folder in ``build/handoff`` holds the files below. ``SHA256SUMS`` in each folder lists their digests,
and ``MANIFEST.tsv`` beside the two folders gives every file's level, kind, mode, corner, generator, size and digest.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
     - Made from
   * - GDS
     - ``LEVEL.gds``
     - the final layout, byte for byte the stream that sign-off judged. The flow writes each shape of a cell
       once, and the top's stream holds the slice in all four instances.
   * - LEF
     - ``LEVEL.lef``
     - the final database: every pin, and an obstruction over the whole outline on every layer that the level
       uses. The top's supply pins are its M9 straps (see `Power`_).
   * - Liberty
     - ``LEVEL_MODE_CORNER.lib``, 9 files
     - a timing model of each mode at each corner, written in a session of its own from the final database with
       the sign-off extraction of that corner
   * - free Liberty (slice only)
     - ``qpc_slice_free_CORNER.lib``, 3 files
     - a timing model of the slice for every mode at each corner, with ``test_mode`` and ``scan_en`` free. These
       are the files that the top's layout and sign-off read.
   * - constraints
     - ``LEVEL.MODE.CORNER.sdc``, 9 files
     - each mode's constraints as sign-off reads them on the final layout at that corner
   * - netlist
     - ``LEVEL.v``
     - the final netlist, with scan and hold buffers. The top's holds the slices as instances of ``qpc_slice``.
   * - scan chain list
     - ``LEVEL.scan_chains.txt``
     - the layout's stitching report, with every chain's length, inversions and ends
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - the sign-off extraction of each corner
   * - IR results
     - ``ir/func``, ``ir/shift``
     - the sign-off static IR analysis of each workload, with node voltages and currents of each rail

MODE is ``func``, ``shift`` or ``capture``. CORNER is ``slow``, ``typical`` or ``fast``, the SS, TT and FF corners
below.

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
     - Used for
   * - SS
     - 0.63 V
     - 100 C
     - setup and hold, Liberty, SPEF, clock-path slew
   * - TT
     - 0.70 V
     - 25 C
     - setup and hold, Liberty, SPEF, power, IR drop, register clock-pin slew, clock-path slew
   * - FF
     - 0.77 V
     - 0 C
     - setup and hold, Liberty, SPEF, clock-path slew

Every corner is timed with 5% derates, early and late, on cells and nets, and with 35 ps of setup and 8 ps of hold
uncertainty. The constraints of every mode limit slew to 200 ps on data paths and to 80 ps on clock paths
(``set_max_transition -clock_path 80``), and every pin that a clock reaches in either level is within 80 ps at
each corner (`Figures`_). The kit has one set of extraction rules, so the three SPEF files hold the same parasitics and the
corners differ in the cell delays alone.

The register files are the kit's ``fakeregfile_128x64`` (ten in each slice) and ``fakeregfile_64x64`` (four in the
top). They have a LEF and a typical-only Liberty view, derated by 10% at every corner, and no layout, so their cells
are empty in both GDS files. Every timing, power and IR figure that involves them is an estimate, and the block
must be closed again when real memories replace them.

Timing views
~~~~~~~~~~~~

Each Liberty view holds one mode at one corner, with the constant settings of that mode. A Liberty arc carries no
condition, so a case analysis that the chip sets on a pin of the view does not switch the view's arcs. The chip
therefore reads, in each of its own modes and corners, the view of the same mode and corner, for example
``qpc_top_shift_slow.lib`` with the LEF ``qpc_top.lef`` for shift at SS.

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings that the views assume
     - Clocks
     - Test controls with arcs
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``scan_clk`` = 0
     - ``clk``, ``ring_clk``
     - none
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1, ``clk`` = 0, ``ring_clk`` = 0, ``rst_n`` = ``ring_rst_n`` = 1
     - ``scan_clk`` (in the slice, on ``clk`` and ``ring_clk``)
     - ``scan_en``, against ``scan_clk``
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` = 0, ``ring_clk`` = 0, ``scan_clk`` = 0, ``ring_in`` = ``ring_op`` = 0
     - ``clk``
     - ``scan_en``, against ``clk``

The shift and capture modes hold ``scan_en`` constant, which would leave it without arcs, so each of those views
takes the arcs of ``scan_en`` from a second model of the same mode and corner in which it is free. ``test_mode`` has
no arc in any view. The views are written without the port drivers of the constraints, whose delay would otherwise
enter every arc, and with their derates and uncertainties. Each clock pin carries its insertion delay as a
``min_clock_tree_path`` and a ``max_clock_tree_path`` arc.

The slice's free view of each corner serves all three modes. It is written as the per-mode views are, from the
functional constraints with ``test_mode`` and ``scan_en`` released, and ``scan_en`` launched from both clocks, so it
holds the functional arcs and the setup and hold arcs of ``scan_en`` against ``clk`` and ``ring_clk``. Its
parasitics come from an extraction-only run of the slice's sign-off, whose SPEF files equal those of the whole run
but for their date, so the top's layout can start before that run. The top's layout, its sign-off and its own views
read the free view, and ``make handoff`` ships the files that the top's sign-off read, with the same digests. The
read-back compares the free view with the flat reading in each of the three modes, within the limits of the
per-mode views.

A view gives each port's arcs against the clock of the registers that it reaches, including the insertion delay of
that clock. Inside the slice, six scan outputs (``scan_out[7:2]``) are driven from registers on ``ring_clk``
although their budgets count from ``clk``. Such a crossing is bounded inside the block by
a maximum delay that ignores clock latency, which no arc can hold, so the slice's ``func`` views give these ports
arcs that count ``ring_clk``'s insertion. The top drives them from its own registers, and flat timing of the
hierarchy covers those paths. The top has no port whose worst path crosses clocks.

The views declare three attributes of their own with ``define`` (``same_signal``, ``ways_through`` and
``behind_joint_inputs``) and give the early delays in second timing groups marked ``sdf_cond : "1'b1"``. OpenSTA
reads every view without a warning. No other timer has read them.

Constraints
~~~~~~~~~~~

Each port budget counts from the mean clock arrival at the block's registers, and the constraints name the register
nearest that mean as the budget's reference. That register differs between corners, so the hand-off gives one file
for each mode and corner. Each file equals sign-off's reading of that mode and corner in every budget's value, clock
and reference register, and is read with the final netlist and the SPEF of the same corner. The chip's own
constraints count the same budgets from the clock pins of the Liberty views, whose clock tree paths carry the
insertion delay.

What the chip constrains
~~~~~~~~~~~~~~~~~~~~~~~~

The chip times each instance from the views of the mode and corner at hand, with its own clocks defined at its
clock sources and propagated to the instance's clock pins. Beyond the clocked ports, which the views time in full,
it must constrain the following.

.. list-table::
   :header-rows: 1

   * - Pins
     - What the views give
     - What the chip must do
   * - ``rst_n``, ``ring_rst_n``
     - In ``func``, a setup arc against ``clk`` and ``ring_clk`` from the synchronizer's first register, and
       combinational arcs from ``rst_n`` to ``evt_ready`` and ``res_valid``. In ``capture``, setup arcs against
       ``clk`` from the first distribution registers. No hold arcs, and no reset arcs in ``shift``.
     - Treat both as asynchronous in ``func``: no hold check, and no setup check unless the chip needs its
       release on a known edge, in which case the setup arc gives how early the release must reach the pin. In
       ``capture`` the tester changes them only with ``clk`` stopped, and the setup arc gives how long before the
       next ``clk`` edge they must have settled. In ``shift`` both are held at 1.
   * - ``test_mode``
     - no arc in any view
     - Set it as a case analysis in each of the chip's modes, matching the view read, and change it only with
       every clock stopped low (see `Scan`_).
   * - ``scan_en``
     - In ``shift``, setup before the rising edge of ``scan_clk`` and hold after its rising and falling edges; in
       ``capture``, the same against ``clk``. The hold after the falling edge of ``scan_clk`` comes from the last
       shift group's clock mux, whose clock input lags the pin by the group's delay lines.
     - Set it as a case analysis in each mode, and change it only with the clock of the mode stopped low, no
       sooner after the last edge than the hold arc and no later before the next rising edge than the setup arc.
       With a running clock no such window exists at SS (table below).
   * - ``scan_clk``
     - its insertion delay, from the top's own registers (shift group 0) to the last slice group
     - Time any scan chain that runs from one instance into the other with both instances' views. The hold of
       that hop depends on the skew between the two ``scan_clk`` pins (table below).
   * - payload bus
     - setup and hold of ``bus_in_valid`` and ``bus_in_data`` and clock-to-output of ``bus_out_valid`` and
       ``bus_out_data`` against ``clk``
     - Time the receive parser's registers into ``bus_in`` and ``bus_out`` into the host DMA engine's registers
       from the views. The budgets of `Port timing`_ assume that the chip's registers take ``clk`` at the mean
       arrival of the block's registers.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Span along the edge (um)
     - Pins, in order along the span
   * - west
     - M4 and M6 in turn
     - y 92.36 down to 83.28
     - ``evt_ready``, ``evt_valid``, ``evt_data[127:0]``
   * - west
     - M4 and M6 in turn
     - y 83.20 down to 82.83
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_op[1:0]``, ``ring_out``
   * - east
     - M4 and M6 in turn
     - y 92.36 down to 82.83
     - ``res_ready``, ``res_valid``, ``res_data[127:0]``
   * - south
     - M5
     - x 130.04 to 208.09
     - ``bus_in_valid``, ``bus_in_data[575:0]``
   * - south
     - M7
     - x 130.06 to 167.06
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[39:0]``
   * - south
     - M7
     - x 169.10 and 170.06
     - ``clk``, ``rst_n``
   * - north
     - M5
     - x 130.04 to 208.09
     - ``bus_out_valid``, ``bus_out_data[575:0]``
   * - north
     - M7
     - x 130.06 to 208.08
     - ``scan_out[39:0]``

Positions are pin centres measured from the south-west corner of the die. Each bus is placed most significant bit
first, at equal steps, so ``bus_in_data[i]`` and ``bus_out_data[i]`` stand at the same x, bit 575 at the west end.
The west and east pins face the channels between the north and south slices, and the south and north pins face the
spine. The receive parser must therefore sit south of each instance and the host DMA engine north of it. The supply
is described in `Power`_. The slice's pins are all on M4 on its east edge and are connected inside the top.

The block uses every layer from M1 to M9, M8 and M9 for its supply mesh alone, so the chip routes no signal over it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Reaches
   * - ``clk``
     - south
     - 850 MHz (1.176 ns)
     - every register except the ring's in functional mode, every register in capture mode
   * - ``ring_clk``
     - west
     - 200 MHz (5.0 ns)
     - the ring registers in functional mode
   * - ``scan_clk``
     - south
     - 100 MHz (10.0 ns), high for 5.0 ns
     - every register in shift mode, one delay step later for each shift group

The three clocks are asynchronous to each other. The clock muxes in the top select among them by ``test_mode`` and
``scan_en`` (specification, section Clocks, resets and modes). Both pins change only while ``clk``, ``ring_clk``
and ``scan_clk`` are all stopped low.

The top's constraints create each clock at its pin and set no source latency on ``clk``, ``ring_clk`` or
``scan_clk``. The port budgets count from the mean clock arrival at the block's registers, not from the pin. The
chip's clock tree must therefore deliver each clock to its pin early by the block's insertion delay, as it would
for a macro's clock pin, so that the block's port registers and the chip's registers at the far end of each port
share the edge. The Liberty views carry the insertion delay as the clock tree paths of each clock pin. The present
insertion delays and the skew inside the block are in `Figures`_.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the block
     - Modes
   * - ``evt_valid``, ``evt_data``, ``evt_ready``
     - ``clk``
     - 530 ps
     - functional, capture
   * - ``res_valid``, ``res_data``, ``res_ready``
     - ``clk``
     - 470 ps
     - functional, capture
   * - ``bus_in_valid``, ``bus_in_data``, ``bus_out_valid``, ``bus_out_data``
     - ``clk``
     - 590 ps
     - functional, capture
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 590 ps
     - functional, capture
   * - ``ring_in``, ``ring_op``, ``ring_out``
     - ``ring_clk``
     - 2.0 ns
     - functional
   * - every data port
     - ``scan_clk``
     - 4.0 ns
     - shift
   * - ``rst_n``, ``ring_rst_n``
     - none
     - none, asynchronous
     - every mode
   * - ``test_mode``, ``scan_en``
     - none
     - none, static in each mode
     - every mode

Each figure is the largest delay that the chip may spend outside the block, counted from the mean clock arrival
at the block's registers. The smallest is 0 for every clocked port, so the chip's data may change at the clock
edge. Every clocked input except ``res_ready`` is captured by a register beside its pin, and ``res_ready`` also steers
the result buffer. Every output is driven by a register beside its pin, and ``evt_ready`` and ``res_valid`` are
then gated by the synchronized core reset, which changes only on a ``clk`` edge. Each port but the three clock
ports meets one buffer within 13 um of its pin, which drives the wire to the registers in the spine, so the
chip's driver sees the pin and a short wire, as the Liberty views give it.

The scan ports are timed on ``clk`` in functional and capture mode, because the check at a scan flop's scan input
does not follow ``scan_en``. The chip may hold them still outside test. In capture mode ``ring_in`` and ``ring_op``
must be held at 0, and ``ring_out`` is not valid and its setup is not timed. In shift mode the tester's 4.0 ns is
40% of the shift period.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizer
     - Low for at least
     - After the release
   * - ``rst_n``
     - two flops on ``clk``, both edges synchronized
     - 8 cycles of a running ``clk``
     - ``evt_ready`` rises at the 141st ``clk`` edge, or the 142nd when the release misses the synchronizer's first
       flop
   * - ``ring_rst_n``
     - two flops on ``ring_clk``, asserted at once and released on the second edge
     - 2 rising edges of a running ``ring_clk``
     - the ring registers leave reset after edge 4, and a capture may be sampled from edge 17 on, with ``clk``
       running and the core out of reset

Both resets are active low and may be asserted and released at any time, without regard to their clocks. Inside
the block the path from each pin to its synchronizer is bounded to one ``clk`` period, so the chip's reset wiring
needs no timing. ``evt_ready`` and ``res_valid`` fall on the second or third ``clk`` edge after ``rst_n`` falls and
change only on ``clk`` edges, so the event source and the result sink need not be reset with the block. The edges
after a ring reset are counted from the first ``ring_clk`` edge at least 100 ps after ``ring_rst_n`` rises
(interface description, section Ring). A reset of one domain leaves the other domain and the payload bus running
(specification, section Reset of one domain alone). The payload bus has no reset, so ``bus_out_valid`` is unknown
after power-up until ``bus_in_valid`` has been driven for two cycles.

In shift and capture mode ``test_mode`` bypasses both synchronizers, and the reset pins act directly. The tester
must hold both resets high while it shifts and may change them only while the clocks are stopped.

Register ring
-------------

The ring pins are on the west edge and run on ``ring_clk``. The ring is one serial path of 774 bits through the top
node and the four slice nodes, in the order ``ring_in``, top, ``u_slice0`` to ``u_slice3``, ``ring_out``. The bit
positions, the operations on ``ring_op`` and the sequences for reading counters and writing enables are given in
the interface description (sections Ring and Ring registers). An operation sampled at edge k acts at edge k + 2,
and ``ring_out`` is driven by a register. Outside functional mode the ring registers run on the core or shift clock
of their group, and the ring pins carry no ring operation.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Shift group
     - Content, from ``scan_in`` to ``scan_out``
     - Length
   * - ``scan_in[7:0]`` to ``scan_out[7:0]``
     - 0, the top
     - top flops
     - 603 to 604 flops
   * - ``scan_in[8N+15:8N+8]`` to ``scan_out[8N+15:8N+8]``
     - N + 1, ``u_sliceN``
     - a top flop and a ``DLLx1`` lockup latch on the group 0 clock, one chain of the slice, a top flop
     - 533 to 534 flops

The block has 40 chains, 8 in each of its five shift groups, balanced within 5% in each group. A full load takes
604 shift cycles. Every chain begins and ends at a top flop on the group 0 clock, which is ``scan_clk`` without
delay, so every scan port is timed against that clock alone. The kit's scan flops drive inverted outputs, so a
chain returns its input inverted when it holds an odd number of inversions. The chain list that the layout writes
beside each final netlist gives every chain's length, inversion count and last flop.

The block staggers its own shift groups, so the tester supplies one ``scan_clk`` and needs no stagger. Group 0
takes ``scan_clk`` directly, and each slice group takes it from a cascade of delay lines of 12 ``HB4xp67`` cells
each, so group N + 1 shifts N + 1 steps after the top. Each group's shift edges must arrive at least 400 ps from
every other group's at SS and FF. The lockup latch is transparent while its clock is low and holds the entering
bit while it is high, so the largest offset must stay within the 5.0 ns high phase of ``scan_clk``. The measured
steps and offset are in `Figures`_. Hold between shift groups is cut in shift mode by a named exception, because
every flop then takes its scan input.

``test_mode`` and ``scan_en`` select the mode (specification, section Clocks, resets and modes) and must change
only with every clock stopped low. Each clock mux passes its clock only while the select and the clock agree, so
``scan_en`` must also stay still while any group's delayed clock is high. The shift and capture views give this as
the arcs of ``scan_en``, in ps at the smallest input slews of each table, the larger of the rise and fall
constraints (run ``release-2.2``).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``scan_en`` set before a ``scan_clk`` rise
     - held after a ``scan_clk`` rise
     - held after a ``scan_clk`` fall
     - set before a ``clk`` rise (capture)
     - held after a ``clk`` rise (capture)
   * - SS
     - 470
     - 4,648
     - 5,058
     - 969
     - 302
   * - TT
     - 317
     - 3,120
     - 3,237
     - 644
     - 215
   * - FF
     - 233
     - 2,288
     - 2,257
     - 462
     - 171

The hold after a fall is set by the last shift group's core clock mux, whose ``scan_clk`` lags the pin by four delay
lines. The hold after a ``scan_clk`` rise is set by
``u_slice3``, whose registers take that rise four delay lines late (about 4.65 ns at SS), and the capture setup by
``u_slice1``. The free slice view gives the slices' ``scan_en`` arcs. The hold after a rise stays within the hold
after the following fall at SS and TT, and exceeds it by 31 ps at FF. With a running clock there is no instant at SS at
which ``scan_en`` may change, so the tester stops the clock of the mode low, waits out the hold, changes ``scan_en``
and waits the setup before the next edge.

Each clock mux is an inverter and an AO22, ``(select & A2) | (!select & B2)``, with the select on ``A1`` and its
inverse on ``B1``. The scan side (``scan_clk`` through the group's delay lines) enters at ``A2`` and ``clk`` at
``B2``. Both select pins are checked against the high phase of the clock input that the mode passes (``A2`` in
shift, ``B2`` in capture), and these checks give the arcs of ``scan_en`` above. The views find the core muxes by
instance path (``g_clock[N].u_core_clock_mux.u_mux``), one for each shift group. The output stays low for any select
edge while both clocks are low, so ``test_mode`` and ``scan_en`` may change whenever every clock is stopped low. A
select edge while both clocks are high would give a low pulse, which that rule excludes.

The top's sign-off holds ``scan_en`` by case analysis, so the read-back frees it in the flat reading of the top in
shift and capture mode and times it into each slice through the slice's free view. Each slice's ``scan_en`` pin is
reported with its setup and hold slack, and with that slack less the top view's slack of ``scan_en``. That margin is
what the slice has left when the chip keeps ``scan_en`` to the top view's arcs. It is zero, within a few tenths of a
picosecond of the view's rounding, at the slice that sets an arc, and the read-back fails where it falls below the
5 ps by which any view may be optimistic.

When the two instances share ``scan_clk``, their groups shift in pairs, offset by the skew between the two
``scan_clk`` pins, and the shift IR figures below are for one instance. The shift views give the earliest and the
latest insertion delay of ``scan_clk`` (group 0 and the last group), not the edge of each group between them, whose
offsets from group 0 are in `Figures`_. A chain that runs from one instance's ``scan_out`` into the other's ``scan_in`` is timed from both
instances' shift views. Its hold margin is the driving instance's shortest ``scan_clk`` to ``scan_out`` delay less
the receiving instance's longest ``scan_in`` hold, plus the chip's wire delay, and the receiving instance's
``scan_clk`` pin may lag the driving one's by no more than that margin less the chip's hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``scan_clk`` insertion, group 0 and the last group
     - ``scan_in`` setup and hold
     - ``scan_clk`` to ``scan_out``
     - hold margin of a hop between instances
   * - SS
     - 528 to 548, 4,689 to 5,861
     - -268 to -183, 340 to 405
     - 655 to 787
     - 250
   * - TT
     - 369 to 375, 3,158 to 3,786
     - -194 to -144, 249 to 287
     - 456 to 540
     - 169
   * - FF
     - 277 to 278, 2,317 to 2,669
     - -152 to -118, 197 to 220
     - 342 to 400
     - 121

A negative setup lets the data change after the ``scan_clk`` edge at the pin, because the group 0 registers take
``scan_clk`` later by their insertion delay.

Power
-----

The block has one supply domain with the nets ``VDD`` and ``VSS``. Its supply pins are the M9 straps of its mesh,
which run across the whole die. The top's abstract gives each M9 strap over its whole length as a pin shape and
obstructs M9 beside the straps, so bump connections can be placed on the straps and no signal is routed on M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Straps
     - ``VSS`` centre lines
     - ``VDD`` centre lines
   * - M9
     - vertical
     - 1.5 um wide, one per rail every 5 um
     - x = 4.64 + 5k um
     - x = 7.14 + 5k um
   * - M8
     - horizontal
     - 1.5 um wide, one per rail every 5 um
     - y = 2.25 + 5k um
     - y = 4.75 + 5k um

Below the mesh, M7 straps land on the slices' M6 supply pins (0.288 um straps every 4.32 um per rail) and on the
top's own grid, with denser M5 to M7 straps over the top's register files.

The IR analysis assumes bumps at a 50 um pitch over the block, the two rails alternating in both directions like a
checkerboard. The array has 7 columns and 4 rows, 14 bumps a rail, with its first bump (``VDD``) 19.51 um from the
west edge and 12.75 um from the south edge, centred on the die. Each bump is taken to feed the M9 straps of its rail that lie under its
16 um pad. The drop at the middle of each slice follows the distance to the nearest bump of its rail (run record
Top IR drop), so the analysis must be repeated if the chip's bumps fall differently over an instance.

The static IR limit is 3% per rail at 1.25 times each mode's peak power, which is 2.4% at peak. The drops of the
two levels add, so the slice takes 0.8% and the top 1.6%, measured from the bumps. The drop in the package and the
bumps is the chip's. Both modes are analysed at TT. The functional peak is the testbench's workload (one event per
cycle, a quarter of them back to back on one queue pair, the bus toggling at 50%), and the shift peak is its scan
shift run. The register files are counted with at least the specification's 2.0 mW (``fakeregfile_128x64``) and
1.5 mW (``fakeregfile_64x64``) each in functional mode and 0.2 mW each in shift mode.

Figures
-------

The figures below come from run ``release-2.2`` (``runs/runs.csv``): ``make signoff`` of commit 486c763, release
2.2, in a clean checkout, with the project's own checks, and ``make handoff`` after it in the same checkout, which
passed. Release 2.1's figures are in ``runs/release_2_2.rst`` beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qpc_slice``
     - ``qpc_top``
   * - setup slack at SS, worst mode
     - +147.1 ps
     - +71.0 ps
   * - hold slack at FF, worst mode
     - +7.3 ps
     - +4.5 ps
   * - flat hierarchy, register to register
     -
     - setup +112.9 ps at SS, hold +3.8 ps at FF
   * - ``clk`` insertion delay at the registers, mean of each shift group
     -
     - 376.6 to 413.9 ps SS, 201.4 to 222.5 ps FF
   * - ``ring_clk`` insertion delay at the registers, mean of each shift group
     -
     - 480.5 to 488.8 ps SS, 248.7 to 260.4 ps FF
   * - port skew, port registers against the mean arrival
     - 4.5 ps
     - 6.8 ps
   * - functional skew over the hierarchy at SS
     -
     - 37.3 ps on ``clk``, 8.3 ps on ``ring_clk``
   * - worst clock-path slew, every mode (limit 80 ps)
     - 76.4 ps SS, 50.4 ps TT, 36.7 ps FF
     - 77.0 ps SS, 51.0 ps TT, 43.5 ps FF
   * - shift stagger, closest pair of groups
     -
     - 946.9 ps at SS, 456.8 ps at FF
   * - largest shift offset from group 0
     -
     - 3,972 ps at SS, 1,962 ps at FF
   * - power at TT, functional and shift (estimate)
     - 70.9 mW and 10.4 mW (``u_slice1``)
     - 130.2 mW and 20.8 mW, slices at 23.86 and 3.76 mW
   * - static IR drop, functional, ``VDD`` and ``VSS`` (estimate)
     - 0.25% and 0.24%
     - 0.85% and 0.91%
   * - static IR drop, shift, ``VDD`` and ``VSS`` (estimate)
     - 0.03% and 0.03%
     - 0.19% and 0.17%
   * - hand-off read-back, view less flat, every port, mode and corner, setup and hold
     - -2.2 to +1.3 ps
     - -3.2 to +3.6 ps
   * - spare groups, farthest spare kind from a logic cell
     - 24 groups, 19.8 um
     - 42 groups, 17.2 um

The slack figures include paths through the register files, and the power and IR figures their power, so these
rest on the typical-only register-file models and are estimates. The worst setup and hold paths of both levels do
not pass a register file.

The slice's own power and IR figures count each register file at its Liberty power plus the specification's
figure, about three times the specification's figure, so they are pessimistic. At the top each slice counts at the
power that the specification implies (its logic from its own analysis plus ten register files at 2.0 mW, 0.2 mW in
shift), and the top's own register files at their Liberty power plus the specification's figure. The slice's own
analysis is of ``u_slice1``, which carries the workload's back-to-back queue pair, with the bench's shift data on
its chains, so its figures are those of the busiest slice.

Open items
----------

Both levels are signed off, and the views are handed over from the release run's databases. The register files
are the kit's placeholders, without layout and with typical-only timing (see `Views`_), so the block must be
closed again when real memories replace them.

The views leave out the following:

- the maximum delay from ``rst_n`` and ``ring_rst_n`` to their synchronizers, which stands in the views as setup
  arcs against the clocks,
- the crossings between ``clk`` and ``ring_clk`` inside each level, which the constraints bound and the slice's
  ``func`` views give as ordinary arcs of the port (see `Timing views`_),
- power, whose figures are in `Figures`_ and the IR results,
- any condition on an arc, so each mode has views of its own.
