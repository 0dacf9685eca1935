Spare cells
===========

Both levels carry spare groups, so that a later functional change can be made in metal alone. A change the size of
release 1.2's (29 gates, 9 of them AO22) finds every gate it needs within 30 um of where it is wanted.

Groups
------

Every group holds the cells below, all RVT. Their inputs are tied low through two ``TIELOx1`` cells, one for each
row of the group, so that no tie cell drives more than 20 of the fanout limit of 24. Outputs are left open.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Tie cell
   * - ``ao22``
     - ``AO22x1``
     - 3
     - 0
   * - ``nand2``
     - ``NAND2x1``
     - 2
     - 0
   * - ``nor2``
     - ``NOR2x1``
     - 2
     - 0
   * - ``inv``
     - ``INVx1``
     - 2
     - 1
   * - ``and3``
     - ``AND3x1``
     - 1
     - 1
   * - ``oa21``
     - ``OA21x2``
     - 1
     - 1
   * - ``buf``
     - ``BUFx2``
     - 1
     - 1
   * - ``flop``
     - ``SDFHx1``
     - 1
     - 1
   * - ``tielo``
     - ``TIELOx1``
     - 2
     -

A group takes 1.55 um2 in two rows of about 2.9 um. The spare flop is clocked by the level's core clock (``clk`` in
the slice, the output of group 0's core clock mux in the top) and is built into the clock tree with the registers.
Its D, SI and SE are tied low, so it stays outside every scan chain and a change that uses it leaves the tree as it
is.

Instances are named ``spare_GG_KIND_N`` and the tie nets ``spare_GG_tie_N``, where ``GG`` is the group's number.
Scripts find the spares by that prefix alone.

Placement
---------

The groups are inserted after global placement, after the scan chains are stitched, by
``flow/common/spare_cells.tcl``. The level's logic area is the row area outside the macros and their halos. In the
top it is the spine, without the bus stage regions and the clock cell regions, and the slices' columns with their
channels are left out. Each 16 um square of logic area takes one group. The groups start in the tiles of a 16 um
grid that hold the most logic area and are then moved to the centres of the logic area nearest to each, so that
narrow parts such as the slice's channels between macro columns get their share. Each group is put at the nearest
legal sites that are free of tap cells and other fixed cells, and its cells are fixed. The detailed placer and
the repair steps then legalize the other cells around them.

The slice's outline is derived at 53% starting utilization with its spare cells counted. The floorplan settles
the group count and the core together, since the count follows from the logic area and the area from the core.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic area (um2)
     - Groups
     - Cells
     - Area (um2)
     - Farthest logic from a group (um)
   * - ``qpc_slice``
     - 6,173
     - 24
     - 360
     - 37.1
     - 21.1
   * - ``qpc_top``
     - 10,852
     - 42
     - 630
     - 64.9
     - 13.9

The last column is measured at insertion over the logic area. ``make spare-cells-table`` lists each group of the
final layouts in the run records.

Checks
------

``make check-spare-cells`` (part of ``make checks``) reads each level's final DEF and fails unless every rule
below holds:

- every group that was inserted is still whole and fixed where it was put
- every spare input is driven by a tie cell and every spare output drives nothing
- from every standard cell of the level's own logic, a spare of each kind lies within 30 um
- every spare flop is clocked through the clock tree from the level's core clock root
- the scan chains hold every scan flop of the level except the spare flops

In the top, cells in the slices' columns (the channels) are not judged. ``make check-fail-cases`` runs the check
on two copies of the slice's final DEF, one without group ``spare_05`` and one with an output of that group wired
to its tie net. It must fail on both.

Sign-off and the project's checks
---------------------------------

No check needs a setting for the spares. Each one treats them as follows.

Equivalence
   A spare output is open and the spare flop feeds nothing, so no spare reaches an output, a register or a macro
   pin. Sign-off's equiv and rtl checks compare the slice's 4,255 functional registers and leave the spare flops
   out, and ``make equiv-slice`` proves the placed netlist with its spares equal to the RTL.

LVS
   The spares are cells of the netlist and of the layout like any other. Their tie nets are traced for opens and
   shorts with the rest.

DRC
   The spares are kit cells on legal sites, fixed before legalization and routed with the rest, so the deck
   judges them as any other cell.

Scan balance
   The spare flops are in no chain, so chain lengths and their balance are those of the functional flops alone.

Clock skew
   The spare flops are sinks of the core clock tree (24 beside the slice's 4,255 registers) and count in its skew
   like any register. Their data inputs are constant, so no path ends on them.

Hold-buffer share
   The spares count in the cell area under the hold-buffer share. They need no hold buffer, since no path ends on
   them.

IR drop
   Only the spare flops' clock pins toggle. The spares count in the power and IR analysis with their leakage and
   that clock load.
