ECO stage
=========

Each level's finished database passes an ECO stage before its final files are written (``flow/common/eco.tcl``,
run by make in the flow variant ``eco``). The stage loads the slow and the fast corner, extracts the routed
parasitics and reads them for each corner, sources the level's flow constraints over the built clock tree, and
reports setup and hold slack and the slew, capacitance and fanout violations. It then repairs design rules, setup
and hold (hold to the level's margin, only at ends that miss it), with every unchanged cell locked through
legalization. The nets whose pins changed or moved lose their wires and are routed again, the fillers are put back
and the figures are reported once more. With nothing to repair the routed database is kept as it is.

The hold repair is limited to ends that miss the margin. Padding every end that meets it narrowly put 461
buffers into the slice for 3 ends below the margin.

Run ``release-1.1`` (``runs/runs.csv``), on the depth-6 layouts (``build/LEVEL/final/eco.log``)::

    qpc_slice
    eco before: slow setup 48.7 ps (tns 0.0), hold 29.8 ps (tns 0.0)
    eco before: fast setup 277.4 ps (tns 0.0), hold 4.2 ps (tns 0.0)
    eco before: failing ends setup 0, hold 0; pins over slew 0, capacitance 0, fanout 0
    eco repair: 10 cells added, 14 resized, 0 moved, 0 removed, 20 nets with other pins (hold margin 8 ps)
    eco repair: 48 nets routed again
    eco after: fast setup 277.4 ps (tns 0.0), hold 8.1 ps (tns 0.0)

    qpc_top
    eco before: slow setup 126.8 ps (tns 0.0), hold 23.1 ps (tns 0.0)
    eco before: fast setup 349.3 ps (tns 0.0), hold 6.6 ps (tns 0.0)
    eco repair: nothing changed, the routed database is kept as it is

.. list-table::
   :header-rows: 1

   * - run, level
     - fast hold before
     - fast hold after
     - cells added, resized
     - nets routed again
     - routing violations after
   * - ``release-1.1``, ``qpc_slice``
     - 4.2 ps
     - 8.1 ps
     - 10, 14
     - 48
     - 0
   * - ``release-1.1``, ``qpc_top``
     - 6.6 ps
     - 6.6 ps
     - 0, 0
     - 0
     - 0
   * - ``release-1.0``, ``qpc_slice``
     - 6.8 ps
     - 8.1 ps
     - 3, 0
     - 6
     - 0
   * - ``release-1.0``, ``qpc_top``
     - 1.9 ps
     - 5.6 ps
     - 2, 0
     - 4
     - 0

The slack above is the ECO's own, on the flow's constraints. The sign-off figures of the same databases are in the
README and ``runs/signoff.csv``. The slice's slow setup is the path from the event length in I0 into ``r1_read_step``,
which sign-off reports as the slice's worst functional path at +57.9 ps (``runs/release_1_1.rst``). In release 1.0 the slice had nine
slew misses, clock-tree pins at 99 to 101 ps at the slow corner against the flow constraints' 80 ps limit on clock
paths, which sign-off, judging clock slew at the typical corner, passed. The depth-6 slice has none.

A trial with 195 ps more setup uncertainty made the slice miss setup by 62.9 ps: the stage resized 196 cells and
added 3 buffers, reached -1.2 ps, and routed 455 nets again with no violation. A trial with nothing to repair kept
the database byte for byte. Two runs on one thread gave the same database and parasitics, and the release run's
clean checkout gave both levels' figures above exactly as the development build of the same commit.

The stage does not repeat the top's own hold scheme for its input ports (delay cells beside the port registers):
its hold repair uses the buffers that the level's cell list allows.

The functional ECO of release 1.2 is a separate stage on the slice's final database (``eco/qpc_slice_eco1.tcl``, flow
variant ``eco1``), recorded in ``runs/release_1_2.rst``.
