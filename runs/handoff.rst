Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff/qpc_slice`` and ``build/handoff/qpc_top``
from the final layouts of the build and their sign-off runs, and then checks them. It rebuilds no layout. A missing
input stops it, and each level's two sign-off runs (the functional and the shift workload) must have judged the
final DEF, GDS and constraints at hand, or the level's ``signoff.txt`` fails with the files that changed. The
integration notes describe each view and how the chip reads it.

.. list-table::
   :header-rows: 1

   * - check
     - compares
     - bad input on which it fails (``make check-fail-cases``)
   * - constraints (``checks/handoff_sdc.py``)
     - every port budget of each ``LEVEL.MODE.CORNER.sdc`` (port, minimum or maximum, value, clock, reference
       register) with sign-off's reading of that mode and corner
     - sign-off's SS readings given for every corner: 12 of 18 files fail
   * - timing (``checks/handoff_timing.tcl``, ``handoff_compare.tcl``)
     - each port's setup and hold slack in a wrapper around each view, against the final netlist timed flat with
       the SPEF and the handed-off constraints of the same mode and corner, and that flat reading against
       sign-off's
     - the slice's capture view at FF with the ``res_credit`` setup arc moved by 20 ps
   * - abstracts (``checks/handoff_layout.py lef``, ``checks/handoff_views.tcl``)
     - each LEF with its DEF: every pin by name, direction, use, layer and rectangle, the top's supply straps, and
       the obstruction of every routing layer
     - the slice's LEF with ``clk`` on M5; a top LEF of six pins on another die
   * - streams (``checks/handoff_layout.py gds``)
     - each GDS with its DEF: every placed instance by name, cell, origin and orientation, and the shapes of every
       layer of the top cell and its vias
     - the slice's GDS with one M2 wire moved by 0.144 um
   * - manifest (``handoff/manifest.py``)
     - every file of the package classified, listed in ``SHA256SUMS`` with its digest, and none missing
     - the slice's package with its LEF left out and a file of no known kind added

Timing views
------------

Each level has a view of each mode at each corner, written from the final database with sign-off's extraction of
that corner, one session each, from the mode's own constraints without their port drivers. The shift and capture
views take the arcs of ``scan_en`` from a second session with it free, and the slice's test-mode views give
``ring_clk`` a clock of its own, so that the ring logic's arcs stand on ``ring_clk`` and not on ``clk``.

Five causes were found and removed before the read-back passed:

- With ``scan_en`` at 1, the kit's clock gates disable their clock arc, whose condition is ``(ENA) + (!ENA * SE)``,
  and only 1,213 of the top's 4,925 registers were clocked in shift. The sessions read the sequential libraries
  without that condition, as sign-off does (``handoff/clock_gate_arcs.py``).
- The router by default times the inputs of a gate that carry one signal as switching together. At the slice's
  ``evt_data[15]``, ``[18]`` and ``[94]``, whose input buffer drives two inputs of one ``AO32``, that took 14 ps off
  the early data path at SS and put their hold arcs 15.3 ps above the flat reading (10.7 ps at TT, 8.1 ps at FF).
  The views are now timed arc by arc. The top's ``evt_ready`` and ``res_valid`` arcs moved by 8.2 ps with it.
- The router checks each core clock mux's select against the low phase of its clock, but with the other clock
  held low the ``OA22`` passes select AND clock, whose select must stay still while the clock is high. The top's
  shift views were 4,486 ps (setup) and 3,782 ps (hold) pessimistic at SS on ``scan_en``, and the capture views
  155 and 257 ps at TT and FF. The scan enable session now checks both select pins against the high phase, and the
  flat reading declares the same checks as data checks, which the open timer does not infer on this cell.
- The scan enable session numbers its table templates afresh, so its ``scan_en`` group referred to templates of
  other indices in the exact view. ``handoff/merge_pin.py`` now copies them under names of their own.
- Asynchronous clock groups in a view session leave the view unchanged, because the view launches every input
  with no clock. The read-back therefore compares each port on its worst path within one clock.

The views hold the following arcs at every corner.

.. list-table::
   :header-rows: 1

   * - view
     - setup
     - hold
     - clock to output
     - combinational
   * - ``qpc_slice``, func
     - 123
     - 123
     - 278
     - 0
   * - ``qpc_slice``, shift and capture
     - 125
     - 125
     - 278
     - 0
   * - ``qpc_top``, func
     - 752
     - 750
     - 1,496
     - 4
   * - ``qpc_top``, shift
     - 751
     - 752
     - 1,496
     - 0
   * - ``qpc_top``, capture
     - 750
     - 749
     - 1,496
     - 4

Each view also holds the clock tree paths, minimum period and pulse width of its clock pins.
``handoff/view_figures.py`` lists the arcs of chosen pins. The top's shift view at SS, from run ``release-2.1``,
which the integration notes' scan tables quote::

    scan_clk max_clock_tree_path -: 1 arcs, 4712.0 to 5854.2 ps
    scan_clk min_clock_tree_path -: 1 arcs, 547.2 to 571.3 ps
    scan_en hold_falling scan_clk: 1 arcs, 5137.5 to 5147.0 ps
    scan_en hold_rising scan_clk: 1 arcs, 4600.8 to 4619.9 ps
    scan_en setup_rising scan_clk: 1 arcs, 329.4 to 344.0 ps
    scan_in hold_rising scan_clk: 40 arcs, 371.6 to 431.3 ps
    scan_in setup_rising scan_clk: 40 arcs, -282.1 to -203.1 ps
    scan_out rising_edge scan_clk: 80 arcs, 683.7 to 817.3 ps

Constraints
-----------

The handed-off constraints of each mode and corner are the mode's constraints as the timer holds them after reading
them on the final layout with that corner's libraries and extraction, the top with the slices by the views that its
sign-off reads. They are resolved in the open timer. The router placed each clock arrival a few tenths of a
picosecond from sign-off's (22.79 against 29.77 ps at one flop, 0.25 to 0.46 ps at the register after the later
delays), moved the mean from 421.50 to 421.40 ps, and so picked another register nearest the mean. The slow-corner
files of release 1.2 differed from sign-off's reading in 1,495 budgets of the top's ``func`` mode.

In run ``release-1.3`` every file equals sign-off's reading::

    PASS handoff sdc qpc_slice.func.slow.sdc: 564 budgets on 282 ports equal to build/signoff/qpc_slice_eco1/timing/func/SS
    PASS handoff sdc qpc_top.func.fast.sdc: 2996 budgets on 1498 ports equal to build/signoff/qpc_top_eco1/timing/func/FF
    PASS handoff sdc qpc_top.capture.typical.sdc: 2990 budgets on 1495 ports equal to build/signoff/qpc_top_eco1/timing/capture/TT

Read-back
---------

Each view is timed in a wrapper that instantiates the level from its LEF and the view, with the final netlist's
ports and the mode's own constraints. The wrapper has no register, so its budgets count from the clock's edge, and
its slack is moved by the arrival at the reference register of the flat reading, late for setup and early for
hold. The flat reading times the final netlist with the SPEF and the handed-off constraints of the same mode and
corner, the top with the slices by the views that its sign-off reads. Every port must lie within 15 ps of the flat
slack, none may be optimistic by more than 5 ps, and a port timed in one reading only, or on another clock, fails.
The flat reading must give every output's slack of sign-off, its worst slacks and each input's slack at the endpoint
of its worst path within 1 ps.

Three readings are added to both sides. In shift and capture ``scan_en`` is freed and launched on the mode's clock,
with the core clock muxes' select checks declared as above. At the top the resets' maximum delay is taken off and
each reset launched on the clock that its arcs name, since the views give ``rst_n`` and ``ring_rst_n`` setup arcs
but no hold arc. A port whose worst flat path crosses between ``clk`` and ``ring_clk`` is bounded by a maximum delay
that ignores the capture clock's latency, which no arc can hold, so it is compared on its worst path within one
clock and listed with its crossing slack.

Figures of run ``release-2.1``, view less flat in ps (release 2.0's: slice -1.9 to +1.0, top -2.3 to +2.4, worst
optimism 2.4):

.. list-table::
   :header-rows: 1

   * - level and mode
     - setup, inputs
     - setup, outputs
     - hold, inputs
     - hold, outputs
     - worst optimism
   * - ``qpc_slice``, every mode, SS to FF
     - +0.0 to +0.9
     - -1.8 to -0.2
     - -1.4 to -0.0
     - -0.1 to +1.0
     - 1.0
   * - ``qpc_slice`` free view, read in every mode, SS to FF
     - +0.0 to +0.9
     - -1.8 to -0.2
     - -1.4 to -0.0
     - -0.1 to +1.0
     - 1.0
   * - ``qpc_top``, func, SS to FF
     - -0.5 to +2.9
     - -3.3 to -0.1
     - -3.1 to +0.4
     - -0.5 to +2.7
     - 2.9
   * - ``qpc_top``, shift, SS to FF
     - -0.0 to +0.8
     - -0.9 to +0.6
     - -0.6 to +0.2
     - -0.6 to +0.4
     - 0.8
   * - ``qpc_top``, capture, SS to FF
     - -0.6 to +0.6
     - -0.8 to -0.1
     - -0.3 to +0.4
     - -0.5 to +0.3
     - 0.6

Every flat worst slack equals sign-off's (for example 101.0 ps setup and 23.8 ps hold at the top's ``func`` SS,
123.2 and 25.6 ps at the slice's), and no port of sign-off is 1 ps or more away. The slice's inputs are compared
exactly where sign-off's worst path at the endpoint starts at the port (15 of 123 inputs at setup, 122 of 123 at
hold), and elsewhere sign-off's endpoint slack must not lie above the flat one. The crossing ports are the slice's
``scan_out[7:2]`` in ``func`` mode, the chains that end on ring flops, the worst at SS ``scan_out[7]`` from
``ring_clk`` to ``clk`` with 283.3 ps. No scan input crosses, since every slice chain starts at a ``clk`` flop. The
top has none. The top's reset readings lie within -0.6 to +2.7 ps, ``ring_rst_n`` the most optimistic.

The read-back fails on the slice's capture view at FF with one arc moved by 20 ps::

    FAIL handoff qpc_slice capture fast setup: 262 ports of the view within 15 ps of the flat slack, 1 outside, such as res_credit -19.1 ps

Abstracts and streams
---------------------

Both LEFs obstruct the whole die on every layer that their level uses, pins included, and carry every pin of the
DEF with its rectangles. The top's abstract obstructs the gaps of M9 between its supply straps and keeps the straps,
its supply pins, open for the bumps.

The flow's merge writes each shape once (release 1.3's top held 20,578 repeated shapes, dropped then only in the
hand-off's copy): in run ``release-2.1`` it dropped 21,464 shapes from the top's GDS in 198 of its 249 cells and 478
from the slice's in 53 of 201, the kit's own repeats among them, and compared every cell's merged geometry per
layer, texts and placements with the router's stream. Sign-off judges that file, and the hand-off ships it with
the same digest. Each GDS then matches its DEF: 42,876 instances and 16 layers in the slice, 81,257 instances and
31 layers in the top.

Not read back
-------------

- The slice's ``func`` views give the crossing ports arcs that count ``ring_clk``'s insertion, which the maximum
  delay inside the slice ignores. They are compared with sign-off only, and the top's sign-off reads the slice's
  free views the same way; only flat timing of the hierarchy (``make checks``) times those paths with the latency
  ignored.
- The top's flat reading takes the slices by their free views, as its sign-off does. Flat timing of both netlists
  is ``make checks``.
- The views are read by OpenSTA alone. They declare ``same_signal``, ``ways_through`` and ``behind_joint_inputs``
  and give early delays in second timing groups marked ``sdf_cond : "1'b1"``, which another timer may not accept.
- The register file cells in both GDS files are empty, because the kit has no layout for them.
- The IR results are sign-off's files, copied unchanged.

Release run
-----------

In run ``release-2.1`` ``make signoff`` of commit 99cb44d ran in a clean checkout with an empty ``build/`` and ended
with exit status 0 after 71 min 37 s, both levels built from the RTL. ``make -j3 handoff`` followed in the same
checkout and passed after 10 min 6 s, with the figures above. The slice's three free views, which the top's
layout and sign-off read, are shipped with the digests that the top's sign-off judged, and the top's GDS is the file
that sign-off judged. Its closing lines::

    PASS build/handoff/qpc_slice/qpc_slice_free_slow.lib: sha256 3f6f39bb0fb37b0b, the build/qpc_slice/views/qpc_slice_free_slow.lib that build/signoff/qpc_top/report.json judged
    PASS build/handoff/qpc_top/qpc_top.gds: sha256 b98e2709bae3ae16, the build/qpc_top/final/qpc_top.gds that build/signoff/qpc_top/report.json judged
    PASS qpc_top lef: 0 failed
    PASS manifest build/handoff/MANIFEST.tsv: 81 files of 2 levels, 533.1 MB

The flat read-back of the top in shift mode times ``scan_en`` into each slice with the free view. At SS the hold
after a ``scan_clk`` rise reads -1,192.6 ps flat at ``u_slice0`` and -4,631.8 ps at ``u_slice3``, which leaves
+0.6 ps within the top view's arc, so ``u_slice3`` sets the arc (4,620 ps at SS in the integration notes). In
capture mode at SS ``u_slice1`` sets the setup arc, -0.2 ps within it, inside the 5 ps by which a view may be
optimistic.

Earlier release runs
--------------------

Release 2.0's hand-off: in run ``release-2.0`` ``make signoff`` of commit 14060f3 ran in a clean checkout and ended
with exit status 0 after 72 min 46 s, and ``make -j3 handoff`` passed after 9 min 5 s, with view less flat -1.9 to
+1.0 ps at the slice and -2.3 to +2.4 ps at the top (81 files, 535.0 MB). The first read-back of that revision, on the development build of a392cc6, failed: the top's functional views at
SS and TT were optimistic for the hold of ``evt_data[121]`` by 5.8 and 5.6 ps. That port drove 13.6 fF of wire to a
rebuffer 55 um from its pin, which flat timing reads through the wire's resistance and the view lumps at the pin.
With a buffer at each top pin whose buffer stood more than 15 um away, the worst optimism is 2.4 ps.

Release 1.3's hand-off:

In run ``handoff-1.3-dev`` ``make handoff`` ran on the development build, from release 1.2's layouts and sign-off
runs. The slice's GDS of that build had been streamed again after its sign-off, which changed only the dates in the
file, so ``signoff.txt`` failed on it until the file that sign-off judged was put back. The run then passed after
12 min 6 s: 18 views and 18 constraints files, the read-back of 36 runs (3 min 51 s with six
sessions at a time), the abstracts, streams and manifest (78 files, 532.6 MB). The new failure cases of ``make
check-fail-cases`` took 1 min 2 s and failed as they must.

In run ``release-1.3`` ``make signoff`` of commit 97d458c ran in a clean checkout with an empty ``build/`` and ended
with exit status 0 after 52 min 44 s. ``make -j3 handoff`` followed in the same checkout at its first attempt and
passed after 7 min 46 s (157 MB for the slice, 352 MB for the top), with view less flat -2.3 to +1.2 ps at the
slice and -3.7 to +3.3 ps at the top. Its closing lines::

    qpc_slice_eco1 PASS build/signoff/qpc_slice_eco1: 5 judged files unchanged
    qpc_top_eco1 PASS build/signoff/qpc_top_eco1: 5 judged files unchanged
    20578 duplicate shapes dropped in 191 of 248 cells
    PASS qpc_top instances: 80677 of 80677 components of the DEF placed in the stream by name, cell, origin and orientation, 261970 unnamed via instances
    PASS qpc_top lef: 0 failed
    PASS manifest build/handoff/MANIFEST.tsv: 78 files of 2 levels, 532.6 MB

In the same checkout ``make check-fail-cases`` ran for 5 min 40 s, and each of its 16 cases, the five new ones
among them, failed on its bad input.

In run ``release-1.2`` ``make signoff`` of commit c549d27 ran in a clean checkout and ended with exit status 0 after
55 min. ``make handoff`` followed in the same checkout and passed after 2 min 40 s, reading back the top's
functional views alone (within 10.5 ps at SS setup, 2.9 ps at FF hold), as in run ``release-1.1``. In run
``release-1.0`` ``make handoff`` of commit df96460 passed after 4 min 11 s with flat worst slacks of 126.7 and 4.3 ps,
equal to sign-off's.
