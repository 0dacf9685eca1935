Release 1.1: window depth 6
===========================

Release 1.1 sets ``WINDOW_DEPTH`` to 6, the allocation bound that the specification proves (section Window
depth). At depth 8 entries 6 and 7 of every slice stayed FREE from reset on, and the two spare entries were kept for
pipeline stages that timing might have needed. The forwarding loop closed without them, so the release takes them
out. Nothing else in the RTL changes. The testbench is release 1.0's, unchanged.

Both levels were rebuilt from a clean checkout with the ECO stage. The figures below come from run
``release-1.1`` (``runs/runs.csv``), the ``make signoff`` of commit 4042fb8, against run ``release-1.0``
(commit df96460). Both levels ended SIGNOFF PASS and every own check passed; ``make handoff``, ``make equiv-top``
and ``make check-fail-cases`` passed in the same checkout. The development build of the same build inputs gave the
same final DEF and netlist of the slice, byte for byte, and every sign-off figure of both levels unchanged.

Evidence that no function is cut
--------------------------------

The window-depth comparison (``make check-window-depth``, part of ``make checks`` and CI) drives a slice of depth 8
and a slice of depth 6 with the same inputs and compares every output port on every cycle of its clock. Its driver
follows the slice's credit, ring and reset rules, and its own model of the specification checks every result.

.. list-table::
   :header-rows: 1

   * - Phase
     - ``clk`` cycles
     - Events
     - Squashes / replays
     - Resets (``rst_n`` / ``ring_rst_n``)
   * - back to back on one queue pair
     - 171,004
     - 169,884
     - 0 / 0
     - 0 / 0
   * - collisions with squash and replay
     - 171,063
     - 127,150
     - 6,313 / 16,101
     - 0 / 0
   * - result back-pressure
     - 171,603
     - 56,925
     - 412 / 964
     - 0 / 0
   * - credit starvation
     - 171,016
     - 12,334
     - 489 / 1,294
     - 0 / 0
   * - each reset alone in mid-traffic
     - 171,008
     - 67,713
     - at least 529 / 1,312
     - 11 / 12
   * - random mix
     - 171,012
     - 68,956
     - at least 406 / 997
     - 11 / 6

Depth 6 equals depth 8 on every port over 1,026,747 ``clk`` cycles and 502,962 events. Squashes and replays are
read from the slice's ring counters, and a core reset clears the counts since the last read, hence "at least". At
depth 5 the same run fails at ``clk`` cycle 165 on ``evt_credit``: the sixth event in a row finds no free entry and
I0 stalls (``make check-fail-cases``, case ``window-depth``). Depths 7 and 12 also equal depth 8. No sequential
equivalence proof was attempted.

The pipeline model checks the bound at depth 6 (``make model``). ``qpc_pipe_window_six`` passed with 1,347,943
states, and the new ``qpc_pipe_six_events`` gives the window a sixth event, one more than R1 to C5 hold. It passed
with 8,617,545 states in 1,033 s, and its variant with the limit one lower fails. The release testbench passed
unchanged at both levels in sign-off.

Before and after
----------------

Slice, one of four:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0 (depth 8)
     - release-1.1 (depth 6)
   * - synthesized cells (without buffers and ties)
     - 12,945 (12,718)
     - 12,312 (12,075)
   * - flops
     - 4,514
     - 4,255
   * - placed cells
     - 17,910
     - 17,195
   * - cell area
     - 2,878.7 um2
     - 2,738.1 um2
   * - die
     - 128.47 x 81.00 um, 10,405.7 um2
     - 126.90 x 80.19 um, 10,176.1 um2
   * - utilization at floorplan, placed
     - 53.1%, 57.1%
     - 52.9%, 57.0%
   * - power, functional (logic without register files)
     - 70.65 mW (3.59 mW)
     - 70.56 mW (3.50 mW)
   * - power, shift (logic)
     - 9.95 mW (1.27 mW)
     - 9.85 mW (1.18 mW)
   * - IR, functional, VDD / VSS (limit 0.8%)
     - 0.30% / 0.26%
     - 0.25% / 0.25%
   * - IR, shift, VDD / VSS
     - 0.04% / 0.03%
     - 0.03% / 0.03%
   * - worst setup, SS (a scan input port)
     - +9.1 ps
     - +17.7 ps
   * - worst functional path, SS
     - +139.4 ps (forwarding loop)
     - +57.9 ps (R1 read step)
   * - forwarding loop, SS
     - +139.4 ps
     - +65.1 ps
   * - worst hold, FF
     - +6.9 ps
     - +7.6 ps
   * - hold buffers
     - 2,538, 6.8% of cell area
     - 2,477, 7.1% of cell area
   * - scan chains
     - 8 of 564 to 565 flops
     - 8 of 531 to 532 flops
   * - port skew
     - 35.0 ps
     - 7.0 ps
   * - mutants, all / control
     - 26 of 30 (86.7%) / 85%
     - 27 of 30 (90.0%) / 90%
   * - coverage, lines / branches
     - 100% / 99.4%
     - 100% / 99.4%
   * - sign-off
     - PASS
     - PASS

Top:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - release-1.1
   * - synthesized cells (without buffers and ties)
     - 10,745 (10,488)
     - 10,745 (10,488)
   * - flops
     - 4,893
     - 4,893
   * - placed cells
     - 25,369
     - 24,875
   * - cell area
     - 3,442.9 um2
     - 3,411.3 um2
   * - die
     - 341.28 x 178.20 um, 60,816.1 um2
     - 338.15 x 175.23 um, 59,253.7 um2
   * - channels between slices
     - 11.88 um
     - 10.53 um
   * - placed utilization
     - 78.5%
     - 79.0%
   * - power, functional
     - 128.8 mW
     - 128.4 mW
   * - power, shift
     - 19.0 mW
     - 18.6 mW
   * - IR, functional, VDD / VSS (limit 1.6%)
     - 0.78% / 0.84%
     - 0.96% / 1.21%
   * - IR, shift, VDD / VSS
     - 0.15% / 0.15%
     - 0.18% / 0.19%
   * - worst setup, SS (``res_ready``)
     - +126.6 ps
     - +128.8 ps
   * - worst hold, FF
     - +4.3 ps
     - +6.2 ps
   * - hold buffers
     - 3,724, 8.1% of cell area
     - 3,517, 7.6% of cell area
   * - scan chains, group 0 / groups 1 to 4
     - 603 to 604 / 566 to 567 flops
     - 603 to 604 / 533 to 534 flops
   * - mutants, all / control
     - 25 of 30 (83.3%) / 100%
     - 26 of 30 (86.7%) / 100%
   * - coverage, lines / branches
     - 100% / 99.5%
     - 100% / 99.5%
   * - sign-off
     - OPEN (mutants)
     - PASS

Hierarchy:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - release-1.1
   * - placed cells
     - 97,009
     - 93,655
   * - flat setup, SS / hold, FF (every mode)
     - +120.3 / +4.3 ps
     - +58.0 / +6.0 ps
   * - ``clk`` skew over the groups, SS
     - 71.4 ps
     - 40.2 ps
   * - shift stagger, SS / FF
     - 914.4 / 441.3 ps
     - 929.0 / 454.2 ps
   * - hold buffers
     - 7.1% of cell area
     - 7.2% of cell area
   * - ``make signoff``
     - 1 h 37 min
     - 1 h 8 min

What moved, and why
-------------------

The slice's functional paths lost about 80 ps at SS, though they still meet with 57.9 ps to spare. In release 1.0
every functional path had at least the forwarding loop's 139.4 ps. Now the worst runs from the length field of the
event in I0 through the READ packet count into ``r1_read_step`` (+57.9 ps), and the loop's worst runs from
``r1_take_updated`` into ``f2_duplicate`` (+65.1 ps). Synthesis estimated the depth-6 netlist better than the
depth-8 one (-10.9 against -25.7 ps by ideal clocks), and global placement already read 52.4 ps against 106.9 ps,
so the loss comes with the new placement of the smaller core, not with the logic. The scan input ports stay the
slice's worst setup (+17.7 ps).

The top's functional IR rose from 0.84% to 1.21% on VSS, against the limit of 1.6%. The worst point moved to the
root buffer of the core clock tree in the spine at (149.1, 69.1). Near it the feed points stand within 5 um of
where they stood, so the rise comes from the placement of the spine's cells around the clock root, not from the
bump array, which the floorplan's die now sets (7 by 4 bumps, as before).

The slice's scan chains, which follow placement, now end on a ring counter shadow (chain 2) and on an enable bit
(chain 5). Sign-off's crossings check failed on both in the development build, since the slice's configuration
listed only ring segment flops as chain ends. It now lists any ring flop, ahead of the synchronizer entry. The
chains also change between the ``clk`` and ``ring_clk`` flops 214 times against 181, so the clock-crossing
exceptions cover 770 endpoints against 698 (runs/signoff.csv), with no change of constraint.

Mutants
-------

The slice's draw changed with the depth: 27 of 30 caught, and 18 of the 20 control mutants. The survivors of the
whole draw are a ring snapshot bit stuck at 0 (bit 22, which needs four million events to reach), an inverted bit
of the version reset value of entry 1, and ``f2_valid`` stuck at 1 as the load enable of C3's registers. The
version check compares the version that F2 read with the entry's version at W4, so only a change of the version
counts, never its value, and C3 uses its registers only with ``c3_valid``. The control survivors are
``f2_resident`` stuck at 1 in the context write enable (an entry of a queue pair that the slice does not hold is
never matched, so its context is never read) and ``r1_valid`` stuck at 1 as the load enable of F2's entry number
(every use of it is qualified by ``f2_valid``).

The top's draw lost the two survivors of window entry 6 and now catches 26 of 30, which meets the bar, so its
pending row is gone. The survivors are slice 3's shift clock stuck at 0 in its clock mux and a tap of slice 2's
shift delay line inverted (both change only shift-mode clocks, while the RTL ties ``scan_out`` low), the inverted
clock of output-queue entry 4's gate in slice 2 (an entry is never written in the cycle in which it is read), and
``i0_resident`` stuck at 1 in slice 2's R1 match. That last one lets an event of a queue pair that the slice does
not hold take a window entry's context. Its result is NOT_RESIDENT whatever context it read, and it writes
nothing back. A test that puts such an event right behind an event of the same index whose version changes would
show an extra squash in the ring counters (by reading of the RTL, not run), but the testbench is locked for this
release, so no test was added.

Not run
-------

No sequential equivalence proof of depth 6 against depth 8 was tried; the comparison stands in for it. The
pipeline model with two queue pairs at depth 6 was not run again.
