Release 1.2: event credits after a reset sweep
==============================================

Release 1.1 returned a slice's 6 initial event credits on 6 fixed cycles after the reset sweep
(``evt_credit <= new_accept | credit_release``). A credit earned by an event that issues in one of those cycles
lands on the same edge as a release and is lost, so a sender that spends each credit on the edge after it arrives
keeps 5 credits or fewer until the next reset. The top was safe only because it sends nothing until all 6 credits
have returned. Release 1.2 corrects the slice by an ECO on release 1.1's routed slice database. The frozen design's
RTL, testbench, constraints and scripts are unchanged, and the RTL change and the new checks are patches in
``eco/``. Release 1.2 is commit c549d27. Its ``make signoff`` in a clean checkout (run ``release-1.2``) ended with
exit status 0 after 55 min, with ``qpc_slice_eco1`` and ``qpc_top_eco1`` SIGNOFF PASS and every own check passed, and
``make handoff``, ``make equiv-top`` and ``make check-fail-cases`` passed after it in the same checkout. It gave the
same ECO'd slice (DEF and netlist equal, byte for byte) and the same sign-off figures as the development build
(run ``eco1-dev``), whose figures are below, against run ``release-1.1``.

Failing test first
------------------

The testbench patch (``eco/qpc_tb_credit.patch``) adds a slice of its own, ``u_credit_slice``, to the resets and
random seed 3 runs. Its sender spends each credit one or two edges after the pulse arrives, from the first initial
credit on, and sends real events on four queue pairs with few receive credits, so that squashes and replays occur
while initial credits are still due. The testbench counts the sender's credits in 13 rounds a run (the start, 4
times ``rst_n`` alone in mid-traffic, 4 times ``ring_rst_n`` alone, 4 times ``rst_n`` inside the release cycles)
and requires exactly 6 once traffic drains. ``make check-eco-credit-case`` runs it on release 1.1's RTL, where it
must fail, and CI runs that case.

.. list-table::
   :header-rows: 1

   * - RTL
     - resets run
     - random seed 3 run
   * - release 1.1
     - fails, 13 of 13 counts wrong (3 credits held with the faster sender, 4 with the top's timing); first at
       ``clk`` cycle 647, "start: 3 event credits held once traffic drained, 6 expected"
     - fails, 13 of 13 counts wrong; first at cycle 687
   * - first patch (step counter held, ``credit_release`` not gated)
     - fails at cycle 597, "start: 7 event credits held, more than the slice was given"
     - fails
   * - release 1.2
     - passes, 6 credits at all 13 counts
     - passes, 6 credits at all 13 counts

The first patch held the step counter while an event waited, but ``credit_release`` still pulsed. In a release
cycle with an event that could not issue (a failed version check, a pending replay) the slice sent a credit and
then sent the same release again, so the sender gained credits and could overrun the 6-entry input FIFO. The
patch in ``eco/qpc_slice_credit.patch`` gates ``credit_release`` with ``head_valid`` as well, so a release is sent
exactly when the step counter moves on (design review rows 29 and 30).

Nothing else changes
--------------------

``make check-eco-compare`` drives release 1.1's slice (its modules renamed) and the patched slice side by side with
the window-depth comparison's driver, whose traffic waits for all 6 initial credits after each reset. Every output
port is equal on every cycle over 1,026,747 ``clk`` cycles and 502,962 events in six phases, with the same phase
figures as release 1.1's own depth comparison (6,313 squashes and 16,101 replays in the collision phase). A
reference whose sweep is one cycle shorter fails at ``clk`` cycle 150 on ``evt_credit``. ``make
check-eco-top-bench`` runs release 1.1's testbench, unchanged, on the patched RTL: all 12 runs pass. The patched
testbench passes all 12 runs in sign-off.

The ECO
-------

The patched RTL is synthesized again with the slice's settings (12,321 cells against 12,312). ``eco/cone_patch.py``
simulates the new netlist and release 1.1's final netlist with equal random values on every register output, macro
output and input port (4,096 patterns). Of the 4,285 registers, clock gates and macro pins compared, exactly 9 take
a new next state: the 8 step registers of the reset sweep and ``evt_credit``. Their new cones are traced back until
a net of the routed netlist carries the same values (16 such nets, the issue logic among them), and the rest is
copied gate by gate. ``eco/qpc_slice_eco1.tcl`` then applies the patch to release 1.1's routed database.

::

    cone patch: 4285 registers compared, 9 pins reconnected, 29 cells added (1 inverters),
      16 nets of the routed netlist matched by value, 0 gates reused, 15 cells removed
    eco1 patch: 29 cells added, 15 removed, 9 register pins reconnected, 15 nets removed, 64 nets routed again
    eco1 fill: 207 filler cells taken out, 242 put back, new cells at most 0.77 um from their first place
    eco1 slow: setup 49.0 ps, hold 29.8 ps
    eco1 fast: setup 277.4 ps, hold 8.2 ps

Each new gate starts at the centre of the placed cells it connects to. Fill is taken out only within 1.5 um of
those places, and detailed placement then moves only the new gates, every other cell locked. The new gates stand
between x = 61 and 103 um and y = 37.5 and 42.1 um, beside the step registers and ``evt_credit``. The 64 nets whose
pins changed lose their wires and are routed again, and the router moved 21 more nets beside them.

.. image:: qpc_slice_eco1.png
   :width: 600
   :alt: the ECO'd slice, added cells red and removed cells blue, between the macro rows

The new paths meet setup with at least 424 ps and hold with at least 39.9 ps in the ECO's own timing. The added
kinds are 8 ``INVx1``, 4 ``OA211x2``, 3 ``AO21x1``, 3 ``AND2x2``, 2 ``OR2x2``, 2 ``OA331x1`` and one each of
``OA21x2``, ``AOI21x1``, ``AO33x2``, ``AO331x1``, ``AO221x1``, ``AND5x1`` and ``AND3x1``.

The ECO uses all layers, because the base carries no spare cells. A metal-only version would need spare gates
within about 20 um of the reset sweep's registers and ``evt_credit``. Written by hand (worked out, not built), the
change takes about 11 gates: 8 two-input multiplexers that hold each step register (``AO22``, with one ``INV`` for
the select), one ``AND3`` for the hold condition from ``head_valid`` and ``step[7]``, and one ``AO22`` that lets
``evt_credit`` take the issue's credit alone while an event waits. A spare group of 2 ``AO22``, 2 ``NAND2``, 2
``NOR2``, 2 ``INV``, one ``AND3`` and one ``OA21`` on a 20 um grid, about 24 groups over the slice's core, would have
served this change.

Sign-off of the ECO'd slice (``qpc_slice_eco1``): SIGNOFF PASS, 29 checks passed. Its [frozen] table held ports,
pins, pin order, outline, placement and clock tree against release 1.1's routed DEF, with the 15 removed gates
listed under except::

    PASS  frozen       7 of 7 items passed
            pass placement: 0 changes
            pass clock_tree: 0 changes
            note: placement: frozen.except allows 15 changes
    figures: cells_added=29 cells_removed=15 cells_resized=0 cells_moved=0 nets_rerouted=85
    PASS  goals        5 of 5 items passed

The goals were first set at 209 added and 176 removed, the first patch's 35 and 15 gates plus the fill that the
ECO moves, before it was known that the frozen figures leave fill out. They were then tightened to the patch's own
counts, 29 and 15 for the final patch. ``nets_rerouted`` is bounded at 120, the 64 nets with new pins and as many
neighbours again.

The top
-------

The top's own database does not change. Its final DEF, netlist and the ``eco`` variant's database are release
1.1's, and only its GDS is written again, with the ECO'd slice merged into the four instances. ``qpc_top_eco1``
signs it off with the ECO'd slice's LEF, Liberty (SS, TT and FF, one corner a session) and GDS: SIGNOFF PASS, 30
checks passed, and its ``levels`` check found ``qpc_slice_eco1`` passed on the same GDS. The sign-off command takes
no [frozen] start that equals the final layout, and the top's final DEF equals release 1.1's byte for byte, so the
start is release 1.1's final netlist and the table holds ports, netlist, clock tree and logic (0 changes each,
0 cells added, removed or resized). ``make check-top-unchanged`` compares the layout: the final DEF equals release
1.1's, and the top cell and the 181 cells that it places equal release 1.1's stream, the slice and its contents
aside. It fails on a copy of release 1.1's DEF whose die is 1 nm taller.

Flat timing, the scan shift through all 40 chains, the four-state simulation, and the clock and layout targets ran
on the ECO'd hierarchy (``make checks``) and passed.

Before and after
----------------

Run ``release-1.2`` against run ``release-1.1`` (the development build ``eco1-dev`` gave the same figures).

Slice, one of four:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1
     - release 1.2
   * - synthesized cells
     - 12,312
     - 12,321 (the patched RTL; the layout takes 29 in and 15 out)
   * - placed cells
     - 17,195
     - 17,209
   * - cell area
     - 2,738.1 um2
     - 2,739.2 um2
   * - wire length
     - 104,551 um
     - 105,440 um
   * - worst setup, SS (a scan input port)
     - +17.7 ps
     - +17.4 ps
   * - worst functional path, SS (``i0_descriptor`` to ``r1_read_step``)
     - +57.9 ps
     - +58.1 ps
   * - forwarding loop, SS
     - +65.1 ps
     - +65.4 ps
   * - worst path from ``step[7]``, SS
     - +471.8 ps, into ``evt_credit``
     - +428.5 ps, into a bank's write data (``step[7]`` now drives the new gates too)
   * - worst hold, FF
     - +7.6 ps
     - +7.9 ps
   * - power, functional / shift
     - 70.56 mW / 9.85 mW
     - 70.57 mW / 9.85 mW
   * - IR, functional, VDD / VSS (limit 0.8%)
     - 0.25% / 0.25%
     - 0.25% / 0.25%
   * - IR, shift, VDD / VSS
     - 0.03% / 0.03%
     - 0.03% / 0.03%
   * - hold buffers
     - 2,477, 7.1% of cell area
     - 2,477, 7.1% of cell area
   * - scan chains
     - 8 of 531 to 532 flops
     - 8 of 531 to 532 flops (no flop added)
   * - mutants, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20 (the same draw and survivors)
   * - coverage, lines / branches
     - 100% / 99.4%
     - 100% / 99.4%
   * - run time
     - ``make signoff`` 1 h 8 min for both levels
     - ``make signoff`` 55 min, release 1.1's levels built and both ECO configurations signed off; the ECO stage
       itself 17 s, with its final report and GDS 38 s
   * - sign-off
     - PASS
     - PASS

Top and hierarchy:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1
     - release 1.2
   * - worst setup, SS (``res_ready``) / hold, FF
     - +128.8 ps / +6.2 ps
     - +128.8 ps / +6.2 ps
   * - flat setup at SS / hold at FF, all modes
     - +58.0 ps / +6.0 ps
     - +58.2 ps / +6.1 ps
   * - functional skew, ``clk`` / ``ring_clk``, SS
     - 40.2 ps / 11.8 ps
     - 40.2 ps / 11.7 ps
   * - shift stagger, SS / FF
     - 929.0 ps / 454.2 ps
     - 929.0 ps / 454.2 ps
   * - IR, functional, VDD / VSS (limit 1.6%)
     - 0.96% / 1.21%
     - 0.96% / 1.21%
   * - IR, shift, VDD / VSS
     - 0.18% / 0.19%
     - 0.18% / 0.19%
   * - power, functional / shift
     - 128.4 mW / 18.6 mW
     - 128.4 mW / 18.6 mW (the slices count at 23.5 mW and 3.2 mW, as before)
   * - placed cells, hierarchy
     - 93,655
     - 93,711
   * - mutants, all / control
     - 26 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - sign-off
     - PASS
     - PASS

Mutants
-------

The RTL patch leaves both draws as they were in release 1.1. The slice catches 27 of 30 and 18 of the 20 control
mutants, with release 1.1's survivors and causes (``runs/release_1_1.rst``, Mutants): ring snapshot bit 22 stuck
at 0, which needs four million events, an inverted bit of entry 1's version reset value, ``f2_valid`` stuck at 1
as C3's load enable, and, among the control mutants, ``f2_resident`` in the context write enable and ``r1_valid`` as
F2's entry load enable.

In the top's draw ``i0_resident`` stuck at 1 in slice 2's R1 match survived release 1.1, because its testbench was
locked. The mutation sits in the term of window entry 3 only. With it, an event of a queue pair that the slice does
not hold, directly behind a resident event of the same index in entry 3, takes that event's just-updated copy and
its version. When the older event's C3 changes the version, the non-resident event fails its check at W4 and is
squashed and replayed: its result is unchanged, but it comes 18 or 19 cycles after the event instead of 12, and the
slice's squash and replay counters gain one each. The testbench patch ``eco/qpc_tb_resident.patch`` adds three
groups of such cases to the model_cases run, in every slice, with the event ahead of the non-resident one placed in
each of the window entries 0 to 5 by in-sequence WRITEs of another queue pair: behind an RNR SEND (no squash
expected), behind a squashed SEND (1 squash and 2 replays each), and behind a READ whose packet count changes with
the pmtu. Each checks the non-resident result's latency of 12 and the exact counts. A first version placed the
older event in entry 0 only and missed sign-off's mutant; copies mutated in one entry each (0 to 5) of ``u_slice2``
now fail, for entry 3 with "non-resident behind a version bump, entry 3: slice 2 returned 1 results of
non-resident qpn 000826, the last with latency 18, one with 12 expected" at cycle 324346. Sign-off's draw of the top now catches 27 of 30 (90%) and all 20 control mutants.

The other survivors of the top's draw are those of release 1.1: slice 3's shift clock stuck at 0 in its clock mux
and an inverted tap of slice 2's shift delay line, which change only shift-mode clocks while the RTL ties
``scan_out`` low, and the inverted clock of output-queue entry 4's gate in slice 2, since an entry is never written
in the cycle in which it is read.

The model_cases run simulates 577.9 us of its 600 us watchdog and takes about 138 s on the top's final netlist in
the gate-level check, which passes; a further model case with its own counter read would need a longer watchdog.

What was not checked
--------------------

- No sequential equivalence between release 1.1 and release 1.2 under the old credit rule was proved. The equality
  rests on the comparison of 1,026,747 cycles.
- The cone patch stops its trace where random simulation finds equal values. Only the sign-off equivalence of the
  final netlist with the resynthesized one makes that sound, and it passed.
- The slice-level credit check tests two sender timings, releases the resets from registers at a fixed point of
  the cycle, and counts credits 16 cycles after the last result.
- The metal-only version above was worked out, not built.
- The top's power analysis counts each slice at the specification's 23.5 mW, as in release 1.1; the ECO adds
  0.01 mW to a slice's own figure.
