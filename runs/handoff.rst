Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff/qpc_slice`` and ``build/handoff/qpc_top``
from the final layouts and their sign-off runs, and then reads the top's abstract and Liberty back
(``make check-handoff``). It rebuilds nothing. A missing input stops it, and each level's two sign-off runs (the
functional and the shift workload) must have judged the final DEF, GDS and constraints that are at hand, or the
level's ``signoff.txt`` fails with the files that changed. ``SHA256SUMS`` in each folder lists every file.

.. list-table::
   :header-rows: 1

   * - view
     - slice
     - top
   * - GDS
     - the final GDS
     - the final GDS, which already holds the slice's cells (checked against the slice's GDS, merged only where
       the flow left them out)
   * - LEF abstract
     - the slice's views
     - ``write_abstract_lef`` on the final database, as for the slice
   * - Liberty, slow, typical and fast
     - the slice's views
     - ``write_timing_model``, one corner a session, the slices by their views at that corner, on sign-off's
       extraction of that corner
   * - netlist
     - ``build/LEVEL/final``
     - ``build/LEVEL/final``
   * - SPEF, slow and fast
     - sign-off's ``SS.spef`` and ``FF.spef``
     - sign-off's ``SS.spef`` and ``FF.spef``
   * - SDC, func, shift and capture
     - the mode's constraints as the timer writes them after reading them on the final database with sign-off's
       slow extraction, every reference pin by name
     - the same
   * - static IR drop
     - sign-off's ``ir`` results of both workloads
     - sign-off's ``ir`` results of both workloads

The top's views are written in functional mode (``flow/qpc_top/views.sdc``), with ``test_mode`` and ``scan_clk``
held low and ``scan_en`` free. With ``test_mode`` free the clock muxes pass ``clk`` to the ring registers and
``scan_clk`` to every register, and such a view read in the functional mode timed the ring ports against the
capture and shift arcs (``ring_in`` setup slack -711 ps in the view against +2633 ps flat, ``ring_out`` -1698 ps
against +2537 ps). The top's views carry the OCV derates of the constraints, as the slice's do, because
``write_timing_model`` keeps them in the check arcs (the first hold value of ``evt_valid`` at the slow corner is
223.1 ps with them and 192.0 ps without). A fast view written with the port drivers left in the constraints came
out byte for byte the same, so the driver's delay does not enter the arcs with this router.

Read-back
---------

``checks/handoff_timing.tcl`` times two designs with the top's functional constraints
(``constraints/qpc_top.func.sdc``, which picks each budget's reference register as it is read): a wrapper
that instantiates ``qpc_top`` from its LEF and Liberty, with the final netlist's own ports, and the final netlist
with the slices by their Liberty and the top's SPEF. Setup is read at SS and hold at FF, one session each.
``checks/handoff_views.tcl`` then compares the two per port, compares the flat reading with sign-off's figures,
and compares the LEF's pins and size with the final DEF.

The constraints count every port budget from the clock arrival at the register nearest the mean, late for setup
and early for hold, while the wrapper has no register and counts from the clock's edge. The view's slack is moved
by that arrival before it is compared, and must then lie within 15 ps of the flat slack.

.. list-table::
   :header-rows: 1

   * - figure (runs ``release-1.2`` and ``release-1.1``, equal)
     - SS setup
     - FF hold
   * - ports compared, in the view on the same clock
     - 1498 of 1498
     - 1498 of 1498
   * - ``clk`` at the reference register, ps
     - 454.6 late (mean of all registers 421.5)
     - 208.3 early (mean 225.2)
   * - view less flat at the 750 inputs, ps
     - -1.2 to +2.5
     - -2.4 to +1.0
   * - view less flat at the 748 outputs, ps
     - -10.5 to -2.0
     - +1.5 to +2.9
   * - worst slack of the flat reading, sign-off's
     - 129.7 ps, 129.7 ps
     - 6.2 ps, 6.2 ps
   * - output ports of sign-off's report more than 1 ps from the flat reading
     - 0 of 748
     - 0 of 748
   * - LEF pins and size against the DEF
     - 1507 and 338.148 by 175.23 um, equal
     -

In run ``release-1.0`` the same figures were -2.9 to +2.3 and -9.1 to -2.4 ps at SS, -2.4 to +2.3 and +0.3 to +2.5
ps at FF, with flat worst slacks of 126.7 and 4.3 ps equal to sign-off's.

The two outputs that the core reset also reaches through gates, ``evt_ready`` and ``res_valid``, are the ones
about 10 ps apart. Before the comparison used the reference register's arrival, it moved the view by the mean arrival, and
the derate between the mean and the late or early arrival (32.3 ps at SS, 16.3 ps at FF) stood in every port's
difference, with opposite signs at inputs and outputs.

The flat reading reproduced sign-off only after it read the SPEF before the constraints as well as after them.
``at_mean_arrival`` picks the reference register as the constraints are read, and without parasitics it picked
another one, whose late arrival put the output slacks 2 ps from sign-off's.

Runs
----

The build was being rebuilt with the ECO stage at both levels at the time, and ``build/signoff`` held runs of
older layouts. The try run therefore used a kept copy of the top's layout from before the ECO stage, with the
slice's layout and views of that build, and sign-off runs of its own on that copy (``--only timing,power,ir``, and
``-D ir=shift --only power,ir``). The slice's own GDS had already been rewritten by its ECO build, so the copy
takes the slice's GDS from the top's, whose ``qpc_slice`` cells the GDS check found equal to the earlier file.

.. list-table::
   :header-rows: 1

   * - run
     - time
     - result
   * - sign-off of the top, timing, power and IR
     - 20 min 29 s
     - setup +117.9 ps at SS, hold +0.6 ps at FF, IR 0.90%
   * - sign-off of the top, shift workload
     - 8 min 35 s
     - IR 0.17%
   * - sign-off of the slice, timing, power and IR
     - 11 min 56 s
     - setup +9.1 ps at SS, hold +6.8 ps at FF, IR 0.30%
   * - sign-off of the slice, shift workload
     - 6 min 44 s
     - IR 0.04%
   * - ``make handoff``, the views and the read-back
     - 5 min 16 s
     - 134 MB for the slice, 299 MB for the top, 10 PASS (try run)

The check fails on ``tests/cases/checks_handoff/qpc_top.lef``, an abstract of six pins on a die of another size
(as in run ``release-1.1``)::

    FAIL handoff: qpc_top has 6 pins, the DEF 1507, missing bus_in_data[0]
    FAIL handoff: qpc_top is 341.280 by 172.800 um, the DEF's qpc_top 338.148 by 175.230 um

It also failed at every port with the slow view read as the fast one (inputs -158.7 to -66.8 ps, outputs +233.1
to +396.4 ps from flat), and at the four ring ports with the view written with ``test_mode`` free. On the build as
it stood, ``make handoff`` stopped at both levels' ``signoff.txt``::

    build/signoff/qpc_slice/report.json judged another build/qpc_slice/final/qpc_slice.def, build/qpc_slice/final/qpc_slice.gds
    build/signoff/qpc_top/report.json judged another build/qpc_top/final/qpc_top.def, build/qpc_top/final/qpc_top.gds, constraints/qpc_top.shift.sdc

Not compared
------------

- The typical views, the slice's views and the shift and capture modes were not read back, nor hold at SS and
  setup at FF.
- ``rst_n`` and ``ring_rst_n`` are bounded by ``set_max_delay -ignore_clock_latency``, which a view cannot hold, so
  the view gives them setup arcs against ``clk`` and ``ring_clk`` instead, and ``rst_n`` combinational arcs to
  ``evt_ready`` and ``res_valid``. ``test_mode``, ``scan_en`` and ``scan_clk`` are held
  constant in the functional mode.
- The top's views have no arcs on ``scan_clk``, so shift timing at the chip needs the netlist, the SPEF and the
  shift constraints.
- The handed-off constraints name the reference register of each port budget as chosen at the slow corner
  (``flow/common/resolve_sdc.tcl``). Sign-off chooses it at each corner, so at the fast corner a budget may count
  from another register near the mean arrival.
- The LEF is compared by pin names and die size alone. The abstract that the router writes gives the supply pins
  only where the M9 straps meet the die's edges, with all of M9 obstructed, so the top's abstract takes its supply
  pins from the final DEF instead: every M9 strap over its whole length, with M9 left out of the obstruction
  (``flow/common/abstract_supply.py``).
- The register file cells in both GDS files are empty, because the kit has no layout for them. The top's
  ``VIA_VIA34``, ``VIA_VIA45`` and ``VIA_VIA56`` cells hold every shape twice, from the flow's merge by cell name,
  with the same geometry.
- The IR results are sign-off's files, copied unchanged.

Release run
-----------

In run ``release-1.2`` (``runs/runs.csv``) ``make signoff`` of commit c549d27 ran in a clean checkout with an empty
``build/`` and ended with exit status 0 after 55 min. ``make handoff`` followed in the same checkout at its first
attempt and passed after 2 min 40 s. It wrote the views of release 1.2, the ECO'd slice and the top around it (128 MB
for the slice, 294 MB for the top), and gave the figures in the table above, equal to release 1.1's::

    qpc_slice_eco1 PASS build/signoff/qpc_slice_eco1: 5 judged files unchanged
    qpc_top_eco1 PASS build/signoff/qpc_top_eco1: 5 judged files unchanged
    qpc_slice: 191 cells equal to build/qpc_slice_eco1/final/qpc_slice.gds, held in the top
    PASS handoff: qpc_top has 1507 pins, the DEF 1507
    PASS handoff: qpc_top is 338.148 by 175.230 um, the DEF's qpc_top 338.148 by 175.230 um
    PASS handoff SS setup: 1498 ports timed flat, 0 timed otherwise in the view
    PASS handoff SS setup: 1498 ports of the view within 15 ps of the flat slack
    PASS handoff SS setup: flat worst slack 129.7 ps, sign-off's 129.7 ps
    PASS handoff SS setup: 748 output ports of sign-off, 0 apart by 1 ps or more in the flat reading
    PASS handoff FF hold: 1498 ports timed flat, 0 timed otherwise in the view
    PASS handoff FF hold: 1498 ports of the view within 15 ps of the flat slack
    PASS handoff FF hold: flat worst slack 6.2 ps, sign-off's 6.2 ps
    PASS handoff FF hold: 748 output ports of sign-off, 0 apart by 1 ps or more in the flat reading

Earlier release runs
--------------------

In run ``release-1.1`` ``make signoff`` of commit 4042fb8 ran in a clean checkout and ended with exit status 0 after
1 h 8 min. ``make handoff`` followed in the same checkout and passed after 2 min 28 s, with the same figures.

In run ``release-1.0`` ``make signoff`` of commit df96460 ran in a clean checkout and ended with exit status 0 after
1 h 37 min. ``make handoff`` followed in the same checkout at its first attempt and passed after 4 min 11 s, with
flat worst slacks of 126.7 and 4.3 ps, equal to sign-off's.

In run ``release-305401c`` ``make handoff`` ran after ``make signoff`` of commit 305401c in the same clean checkout.
That sign-off gave the same figures as ``release-1.0``. The hand-off wrote every view and stopped at the read-back on
two outputs::

    FAIL handoff SS setup: 748 output ports of sign-off, 2 apart by 1 ps or more in the flat reading, such as evt_ready (210.507553 against 212.1)

Sign-off gives each output port the slack of its clocked path: ``evt_ready`` +212.1 ps and ``res_valid`` +263.2 ps at
SS. The flat reading took each port's worst path of any kind, and for these two outputs that is the core reset's
path from ``rst_n`` under its maximum delay, +210.5 and +261.7 ps. On the layouts before, the reset's path lay above
the clocked one, and the figures agreed by chance. The read-back session now takes, for each port, the worst path
with a clock at both ends (``checks/handoff_timing.tcl``, commit 1858feb, which changes nothing else). In the same
checkout, updated to that commit, ``make handoff`` then passed with the figures that ``release-1.0`` repeats.

With the read-back of commit 1858feb the outputs' view less flat reaches -9.1 ps at SS in both runs, on
``evt_ready``, whose clocked path the view holds beside the reset's arc.

In the release run of commit feadf75 the first pass of ``make handoff`` stopped at the read-back too: the sessions
read the handed-off constraints, which name each reference register by its instance pin, and the wrapper has no
such pin (``STA-0130``). The read-back has read the mode's own constraints file since commit 5e0b650.
