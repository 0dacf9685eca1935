Release 2.0: a base for metal-only changes
==========================================

Release 2.0 builds both levels again from the RTL, so that a later change of function can be made in metal
alone. Each level carries spare groups, the slice's RTL holds the credit rule that release 1.2 signed off as a
patch, each clock mux is a sum of products that stays low when its select changes with both clocks stopped low,
the top is signed off with the same slice views that the hand-off ships, and the flow's GDS holds each shape
once. Names, clocks, modes, ports, budgets, the pipeline, the window depth of 6, the floorplan's arrangement and
the IR split are those of release 1.3. The plan's section Revision 2.0 states the changes, and the design review
rows 31 to 35 give their reasons and the runs that cover them.

Release 2.0 is commit 14060f3. In a clean checkout of it with an empty ``build/`` (run ``release-2.0`` in
``runs/runs.csv``), ``make signoff`` ended with exit status 0 after 72 min 46 s: ``qpc_slice`` and ``qpc_top``
SIGNOFF PASS, each in both IR workloads, and every own check passed. ``make handoff`` (9 min 5 s), ``make
equiv-top`` (equivalent) and ``make check-fail-cases`` (all 20 cases fail on their bad inputs, 13 min 53 s) passed after it in
the same checkout. Release 1.3 (commit 97d458c) is the before of every table below; its per-mode slacks come from
``signoff run --only slack`` on its configurations, built again from that commit on the same machine, which gave
its recorded figures to the digit.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Release 1.3
     - Release 2.0
     - Reason
   * - credit rule
     - a patch in ``eco/`` on release 1.1's RTL, placed by an ECO
     - in ``rtl/slice``; the locked bench holds release 1.2's signed-off bench
     - ``rtl/`` is the function that is signed off (interface description, Slice credits)
   * - clock mux
     - inverter and ``OA22``, ``(!select | clk_1) & (select | clk_0)``
     - inverter and ``AO22``, ``(select & clk_1) | (!select & clk_0)``; the clocks are stopped low at every
       ``test_mode`` and ``scan_en`` edge
     - the ``OA22`` pulses when its select rises with both clocks low (design review row 31)
   * - spare cells
     - none
     - 24 groups in the slice, 42 in the top, 15 cells each
     - a metal-only change finds its gates within 30 um
   * - slice outline
     - 126.9 by 80.2 um at 53% without spares
     - 127.33 by 80.46 um at 53.0% with the 360 spare cells counted
     - the plan's starting utilization (design review row 34)
   * - slice views read by the top
     - views of the top's own flow, ``scan_en`` held by case analysis
     - the free views of the hand-off (``test_mode`` and ``scan_en`` free), with the same digests
     - the top's sign-off never timed ``scan_en`` into the slices (design review row 32)
   * - top GDS
     - 20,578 repeated shapes, dropped only in the hand-off's copy
     - written once by the flow; sign-off judges the file that is handed off
     - one stream for sign-off and integration
   * - slice scan chains
     - chains 3 to 7 start on ``ring_clk`` flops
     - every chain starts on a ``clk`` flop, behind the top's lockup latch on the same clock
     - the entering scan path crossed clocks, and its slack was 3.4 ps at SS
   * - top port buffers
     - the placer's rebuffers 15 to 80 um from 204 pins
     - one buffer within 13 um of every pin but the clock pins
     - the top's view read the hold of ``evt_data[121]`` 5.8 ps optimistic (see Found on the way)
   * - release 1.2's ECO flow
     - ``eco/``, the ``_eco1`` configurations and their targets
     - removed; releases 1.0 to 1.3 build from their own commits
     - the base is built from RTL

Spare cells
-----------

Each group holds 3 ``AO22x1``, 2 ``NAND2x1``, 2 ``NOR2x1``, 2 ``INVx1``, one ``AND3x1``, ``OA21x2``, ``BUFx2`` and
``SDFHx1``, and 2 ``TIELOx1`` that tie every input low (at most 20 inputs each, under the fanout limit of 24).
The groups stand on a grid of about 16 um over each level's own logic, off the macros' halos, the top's slice
columns and channels, and its bus-stage and clock regions. Every cell is fixed, and the flops take the level's
core clock in the tree and no chain. ``doc/spare_cells.rst`` gives the rules and how each check treats the spares,
and ``runs/spare_cells.rst`` (``make spare-cells-table``) each group's place.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Farthest spare kind from a logic cell (limit 30 um)
   * - ``qpc_slice``
     - 24
     - 360
     - 19.8 um
   * - ``qpc_top``
     - 42
     - 630
     - 16.7 um

The plan gives the top about 30 groups. The 16 um grid over the spine, outside the slice columns and the regions,
gives 42, and the farthest logic cell is then 16.7 um from a spare of each kind.

.. image:: qpc_slice_spares.png
   :width: 600
   :alt: the slice's final layout with its 24 spare groups, spare gates red and spare flops blue

.. image:: qpc_top_spares.png
   :width: 600
   :alt: the top's final layout with its 42 spare groups in the spine, the slices outlined

Before and after
----------------

Run ``release-2.0`` against release 1.3 (run ``release-1.3``, whose layouts are release 1.2's). Slacks at SS are
setup and at FF hold, in ps.

Slice, one of four:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3
     - release 2.0
   * - synthesized cells
     - 12,312 (release 1.1's RTL; the ECO took 29 in and 15 out)
     - 12,321
   * - placed cells, spares included
     - 17,209
     - 17,014, of them 360 spare cells in 24 groups
   * - die
     - 126.9 by 80.2 um, 10,176 um2
     - 127.33 by 80.46 um, 10,245 um2
   * - cell area
     - 2,739.2 um2
     - 2,725.4 um2
   * - wire length
     - 105,440 um
     - 103,543 um
   * - setup at SS, functional / capture / shift
     - +17.4 / +58.1 / +3,651.4
     - +109.4 / +109.4 / +3,674.6
   * - hold at FF, functional / capture / shift
     - +7.9 / +8.0 / +8.0
     - +7.9 / +7.9 / +7.9
   * - worst functional path, SS
     - +58.1 (``i0_descriptor[58]`` to ``r1_read_step[16]``)
     - +109.4 (``i0_descriptor[58]`` to ``r1_read_step[17]``)
   * - forwarding loop, SS (``r1_take_updated`` into F2)
     - +65.4
     - +114.4 (into ``f2_epsn[23]``)
   * - hold buffers
     - 2,477, 7.1% of cell area
     - 1,935, 5.5% of cell area
   * - SLVT cells
     - 1.8%
     - 1.8%
   * - port skew, SS
     - 7.0 ps
     - 15.1 ps
   * - power, functional / shift
     - 70.57 mW / 9.85 mW
     - 70.53 mW / 9.84 mW
   * - IR, functional, VDD / VSS (limit 0.8%)
     - 0.25% / 0.25%
     - 0.31% / 0.28%
   * - IR, shift, VDD / VSS
     - 0.03% / 0.03%
     - 0.04% / 0.03%
   * - scan chains
     - 8 of 531 to 532 flops
     - 8 of 531 to 532 flops, each starting at a ``clk`` flop
   * - mutants, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20 (release 1.1's survivors)
   * - coverage, lines / branches
     - 100% / 99.4%
     - 100% / 99.4%
   * - sign-off
     - ``qpc_slice_eco1`` PASS
     - ``qpc_slice`` PASS, both IR workloads

Top and hierarchy:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3
     - release 2.0
   * - placed cells, spares included
     - 24,875
     - 25,830, of them 630 spare cells in 42 groups
   * - die
     - 59,254 um2
     - 59,497 um2 (339.01 by 175.50 um)
   * - cell area
     - 3,411.3 um2
     - 3,505.4 um2
   * - setup at SS, functional / capture / shift
     - +129.7 / +128.8 / +4,865.1
     - +55.0 / +54.3 / +4,853.9
   * - hold at FF, functional / capture / shift
     - +6.2 / +6.2 / +6.2
     - +4.2 / +4.2 / +4.2
   * - flat setup at SS / hold at FF, all modes
     - +58.2 / +6.1
     - +79.4 / +4.2
   * - functional skew, ``clk`` / ``ring_clk``, SS
     - 40.2 ps / 11.7 ps
     - 27.0 ps / 7.3 ps
   * - shift stagger, SS / FF
     - 929.0 ps / 454.2 ps
     - 940.1 ps / 454.1 ps
   * - hold buffers, top / hierarchy
     - 7.6% / 7.2%
     - 7.6% (3,504) / 6.0%
   * - SLVT cells, top / hierarchy
     - 5.4% / 2.7%
     - 6.7% / 3.1%
   * - port skew, SS
     - 7.3 ps
     - 10.7 ps
   * - power, functional / shift
     - 128.4 mW / 18.6 mW
     - 128.6 mW / 18.6 mW
   * - IR, functional, VDD / VSS (limit 1.6%)
     - 0.96% / 1.21%
     - 0.87% / 0.89%
   * - IR, shift, VDD / VSS
     - 0.18% / 0.19%
     - 0.20% / 0.17%
   * - placed cells, hierarchy
     - 93,711
     - 93,886
   * - mutants, all / control
     - 27 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - coverage, lines / branches
     - 100% / 99.5%
     - 100% / 99.5%
   * - hand-off read-back, view less flat
     - -3.7 to +3.3 ps (top), -2.3 to +1.2 ps (slice)
     - -2.3 to +2.4 ps (top), -1.9 to +1.0 ps (slice and free view)
   * - clock mux select pulse, largest node
     - 0.80 of the supply at a mux output (OA22)
     - 0.003 of the supply (AO22)
   * - run time
     - ``make signoff`` 52 min 44 s (release 1.1's levels and the ECO built, both ECO configurations signed off)
     - ``make signoff`` 72 min 46 s (both levels from RTL, both signed off), ``make handoff`` 9 min 5 s
   * - sign-off
     - ``qpc_top_eco1`` PASS
     - ``qpc_top`` PASS, both IR workloads

The slice's worst setup is now a path that functional operation uses: the READ response's packet count in R1,
``u_pipeline.i0_descriptor[58]`` to ``u_pipeline.r1_read_step[17]``, +109.4 ps. The scan input paths that set
release 1.3's +17.4 ps now enter the chains at ``clk`` flops. The forwarding loop, ``r1_take_updated`` through F2's
sequence check, ends at ``f2_epsn[23]`` with +114.4 ps. The top's worst setup is ``res_ready`` into the result
buffer's ``stored[5]`` in capture mode, +54.3 ps; the buffer at its pin costs it 27 ps against the layout without
it.

Sign-off
--------

Excerpts of the release run's sign-off output, check lines and verdicts (the notes left out)::

    $ signoff run signoff/qpc_slice.toml -j 8
    PASS  slack        54 of 54 items passed, 203 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS qpc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    $ signoff run signoff/qpc_top.toml -j 8
    PASS  slack        60 of 60 items passed, 139 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS qpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks of ``make checks`` on the same layouts, as printed::

    PASS func SS: flat setup slack 79.4 ps between registers
    PASS func FF: flat hold slack 4.2 ps between registers
    PASS shift SS: shift stagger 940.1 ps between groups 2 and 3, at least 400 ps
    PASS func SS: clk skew 27.0 ps over 20461 flops in 5 groups (417.2 to 444.2 ps), at most 100 ps
    PASS qpc_slice: starting utilization 53.0% (12321 synthesized cells with scan flops and 360 spare cells, 2381
      um2), 53% within 2 points
    PASS qpc_top: hold buffers 6.0% of 14407 um2 of cells in the whole hierarchy, under 10%
    PASS qpc_top: SLVT 3.1% of 93886 cells in the whole hierarchy, at most 32%
    PASS scan shift of qpc_top: 40 chains of 533 to 604 flops
    PASS window depth 6 equals depth 8 on every output port over 1026747 clk cycles, 502962 events
    PASS credit resets on .: 6 event credits held at each of 13 counts, 138338.0 ns simulated in 3424 ms
    PASS qpc_slice: 15858 logic cells, every spare kind within 19.8 um
      (u_output_queue.g_entry\[3\].stored\[75\]$_DFF_P_ from buf), at most 30 um
    PASS qpc_top: 23559 logic cells, every spare kind within 16.7 um (u_bus_stage2.out_data\[11\]$_DFF_P_ from
      inv), at most 30 um
    PASS qpc_top: 42 spare flops clocked from g_clock[0].u_core_clock_mux.u_mux/Y through 4 to 4 tree buffers
    PASS clock mux pulse: 30 muxes in 4 cases, every node within 10% of the supply

Found on the way
----------------

The first release run of this revision, of commit 54d4482, signed the slice off and then stopped before the top's
sign-off: the top's bump feed points had been written for release 1.3's die, which the slice's new outline widened
by 0.86 um (``signoff/power/bumps.py --check``). They were written again (8dcb888). A development sign-off of the
top then failed
its crossings check on one entry, from the lockup latches into the slices' scan inputs, which matched no crossing
once every slice chain began at a ``clk`` flop; the entry was removed (a392cc6).

The hand-off's read-back of that build then found the top's functional views at SS and TT optimistic for the hold
of ``evt_data[121]`` by 5.8 ps and 5.6 ps, over its 5 ps limit. The port's first cell was a rebuffer 55 um from
the pin, which the timing-driven placer had put on the way to the spine and the port step had kept as the port's
buffer, so the port drove 13.6 fF of wire itself. Flat timing sees that wire's resistance shield the driving cell;
the view lumps it at the pin. 204 of the top's ports were in that state, 15 to 80 um from their buffers. The port
step now puts a buffer at each pin whose one buffer stands more than 15 um away (1310c5b), and the same read-back
gave view less flat from -2.3 to +2.4 ps. The top's setup at SS went from +81.6 to +54.3 ps and its
hold at FF from +5.3 to +4.2 ps. The slice's buffers stand up to 23 um (inputs) and 41 um (outputs) from its pins,
and its views read back within -1.9 to +1.0 ps, so the slice sets no reach and its layout did not change.

Not run or left open
--------------------

- No metal-only change has been made on the spare groups yet. Their use (a change the size of release 1.2's, 29
  gates of which 9 ``AO22``) is worked out in ``doc/spare_cells.rst``, not built.
- The register files are the kit's placeholders, with typical-only timing and no layout, so every figure that
  involves them is an estimate.
- Mutant survivors, within the bar: the slice's three and its two control survivors are release 1.1's, with the
  causes in ``runs/release_1_1.rst`` (Mutants). The top's two are an inverted tap of slice 2's shift delay line,
  which changes only shift-mode clocks while the RTL ties ``scan_out`` low, and the inverted clock of output-queue
  entry 4's gate in slice 2, since an entry is never written in the cycle in which it is read. Release 1.3's third
  top survivor, slice 3's shift clock stuck at 0 in its mux, is not in this draw. No new test was written for them.
- Sign-off's DRC ran the deck on 36 of the slice's 117 windows and 123 of the top's 612; rule classes that stock
  blocks break too are not judged. Another ``--seed`` draws other windows; none was run.
- The clock mux pulse simulation lumps each net at its driver, follows only the branch to the earliest register
  and simulates no register. The rule that the clocks are stopped low at every ``test_mode`` and ``scan_en`` edge
  is the chip's to keep, and the integration notes state it.
- The top's hold after a rise of ``scan_en`` in shift mode is 4.75 ns at SS, set by ``u_slice3``'s shift
  group (flat read-back, ``scan_en`` into ``u_slice3``); the integration notes give the chip that figure.
- The top carries 42 spare groups where the plan says about 30, since the 16 um grid over the spine gives 42.
- The slice's port buffers stand up to 23 um (inputs) and 41 um (outputs) from its pins, and no reach is set for
  it; its views read back within -1.9 to +1.0 ps.
- The hand-off views have been read by OpenSTA alone.
