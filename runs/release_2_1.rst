Release 2.1: enables over a core reset, and the slice's power at its peaks
========================================================================

Release 2.1 mends one fault of release 2.0's RTL and measures the slice's power and IR at the peaks that the
specification defines. Both need both levels signed off again, so they are one change, built as a new run from the
RTL. Names, clocks, modes, ports, budgets, the floorplan, the spare groups and the IR split are those of release
2.0. The design review rows 36 and 37 give the failing cases and the runs that cover them.

Release 2.1 is commit 99cb44d. In a clean checkout of it with an empty ``build/`` (run ``release-2.1`` in
``runs/runs.csv``), ``make signoff`` ended with exit status 0 after 71 min 37 s: ``qpc_slice`` and ``qpc_top``
SIGNOFF PASS, each in both IR workloads, and every own check passed. ``make handoff`` (10 min 6 s), ``make
equiv-top`` (equivalent) and ``make check-fail-cases`` (all 20 cases fail on their bad inputs, 18 min 34 s)
passed after it in the same checkout. Release 2.0 (run ``release-2.0``, commit 14060f3) is the before of every
table below.

Counters over a core reset
--------------------------

Each node's enables cross into ``clk`` through a two-flop synchronizer. In release 2.0 the core reset set those
flops to 1, while the enable registers that they sample are in the ring domain and keep their values over a core
reset. The counters leave reset on the same edge as the synchronizer, so at edges 5 and 6 after the release they
saw an enable of 1 although the register held 0. The locked testbench's resets run now writes the top node's
``count_enable`` 0, keeps the bus busy and resets the core alone. On release 2.0's RTL it ends with four errors,
the first three of which are::

    ERROR 42928000 cycle 36501: clk reset with the top count_enable 0: top ready-low cycles is 2, expected 0
    ERROR 42928000 cycle 36501: clk reset with the top count_enable 0: top bus words is 2, expected 0
    ERROR 56368000 cycle 47929: after ring reset in traffic: top ready-low cycles is 2, expected 0

The enable synchronizers now have no reset (9ad4fea), in the top node and in every slice node. From the first
``clk`` edge after a core reset they show what the ring domain holds, and the ring reset sets every enable to 1,
which two ``clk`` edges carry through. All 12 runs pass on the RTL, the synthesized and the final netlists of both
levels. The four-state check of both resets passes (358 cycles, 33 results, no unknown control output), and its bad
input, now taken from the new node with the ring reset of the enables removed, fails.

Power at the peaks
------------------

The slice's sign-off took its activity from ``u_slice0``. Dispatch steers by ``qpn[1:0]``, and the workload's
back-to-back queue pair is qpn 5, so it runs in ``u_slice1``, which takes a quarter of the events back to back
and 15 of the other 63 queue pairs, about 0.43 events per cycle. ``u_slice0`` takes about 0.19 and none back to
back. The slice's bench instance is now ``u_slice1`` (c08bfda).

In the slice's shift window the slice's netlist sits in the RTL top, which tied each slice's ``scan_in`` low, so
the chains shifted out their contents and then held zeros. The RTL top now wires chain k of ``u_sliceN`` to
``scan_in[8N + 8 + k]``, the port that the stitched chain starts from (9333544). The top's stitch takes the slice
pins off those nets again, with the buffers that synthesis and placement put on them (48 ties and buffers
removed), and the top's equivalence ties the slice scan inputs low on both sides (e3b1115, 99cb44d). In the
slice's shift activity every ``scan_in`` now toggles at about half the shift clock's rate.

.. list-table::
   :header-rows: 1

   * - Slice logic power, without register files
     - release 2.0 (``u_slice0``, chains holding zeros)
     - release 2.1 (``u_slice1``, chains shifting data)
   * - functional window
     - 3.50 mW
     - 3.85 mW
   * - shift window
     - 1.18 mW
     - 1.76 mW
   * - a slice in the top's IR analysis, functional / shift
     - 23.5 mW / 3.2 mW
     - 23.85 mW / 3.76 mW

Before and after
----------------

Slacks at SS are setup and at FF hold, in ps.

Slice, one of four:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.0
     - release 2.1
   * - synthesized cells (without buffers and ties)
     - 12,321
     - 12,300 (12,074)
   * - placed cells, spares included
     - 17,014
     - 16,736
   * - cell area
     - 2,725.4 um2
     - 2,714.6 um2
   * - wire length
     - 103,543 um
     - 102,021 um
   * - setup at SS, worst mode
     - +109.4
     - +122.8 (capture; functional +123.2)
   * - hold at FF, worst mode
     - +7.9
     - +7.0
   * - hold buffers
     - 1,935, 5.5% of cell area
     - 1,698, 4.9% of cell area
   * - SLVT cells
     - 1.8%
     - 1.7%
   * - power, functional / shift
     - 70.53 mW / 9.84 mW
     - 70.91 mW / 10.44 mW
   * - IR, functional, VDD / VSS (limit 0.8%)
     - 0.31% / 0.28%
     - 0.25% / 0.24%
   * - IR, shift, VDD / VSS
     - 0.04% / 0.03%
     - 0.03% / 0.03%
   * - mutants, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20 (release 1.1's survivors)
   * - coverage, lines / branches
     - 100% / 99.4%
     - 100% / 99.4%

Top and hierarchy:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.0
     - release 2.1
   * - placed cells, spares included
     - 25,830
     - 25,834
   * - cell area
     - 3,505.4 um2
     - 3,511.9 um2
   * - setup at SS, worst mode
     - +54.3
     - +101.0
   * - hold at FF, worst mode
     - +4.2
     - +5.8
   * - flat setup at SS / hold at FF, all modes
     - +79.4 / +4.2
     - +78.9 / +5.8
   * - functional skew, ``clk`` / ``ring_clk``, SS
     - 27.0 ps / 7.3 ps
     - 46.5 ps / 7.4 ps
   * - shift stagger, SS / FF
     - 940.1 ps / 454.1 ps
     - 933.8 ps / 456.3 ps
   * - hold buffers, top / hierarchy
     - 7.6% / 6.0%
     - 7.8% (3,600) / 5.6%
   * - SLVT cells, top / hierarchy
     - 6.7% / 3.1%
     - 6.1% / 2.9%
   * - power, functional / shift
     - 128.6 mW / 18.6 mW
     - 130.1 mW / 20.8 mW
   * - IR, functional, VDD / VSS (limit 1.6%)
     - 0.87% / 0.89%
     - 0.83% / 0.93%
   * - IR, shift, VDD / VSS
     - 0.20% / 0.17%
     - 0.18% / 0.16%
   * - placed cells, hierarchy
     - 93,886
     - 92,778
   * - spare groups, farthest spare kind (slice / top)
     - 19.8 um / 16.7 um
     - 19.8 um / 17.4 um
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - hand-off read-back, view less flat
     - -2.3 to +2.4 ps (top), -1.9 to +1.0 ps (slice)
     - -3.3 to +2.9 ps (top), -1.8 to +1.0 ps (slice and free view)
   * - clock mux select pulse, largest node
     - 0.003 of the supply
     - 0.003 of the supply

The slice's worst setup is now an input port path, ``evt_valid`` into the port register ``port_descriptor[23]``
(+122.8 ps in capture, +123.2 ps in functional mode), within the port budget of 60% of the period. Its worst path
between registers is C3's version bump, ``f2_length[5]`` into ``entry_version[3]`` (+136.6 ps), and the forwarding
loop, ``r1_take_updated`` into ``f2_epsn[12]``, has +203.4 ps. The top's worst setup is a scan path that the
functional and capture modes also time, from the lockup latch ``u_slice1_scan_0_lockup`` into ``u_slice1``'s
``scan_in[0]`` through the slice's view (+101.0 ps). Its worst functional path is ``res_ready`` into the result
buffer's ``stored[6]`` (+116.6 ps).

The slice's functional IR drop fell from 0.31% to 0.25% although its power rose by 0.4 mW. In release 2.0 the
worst node was a clock buffer beside the replay log (``u_log_lo.u_macro_clock_buffer``, 2.13 mV). In this layout
it is a register file's supply pin (``u_bank0_hi``, 1.78 mV), and the register files draw the same power in both
releases (Liberty plus the specification's figure). The cause of the clock buffer's higher drop in release 2.0
was not looked into. The top's drop rose on ``VSS`` (0.89% to 0.93%) with the slices counted at 23.85 mW, and its
shift drop stays near 0.2% with the slices at 3.76 mW.

Sign-off
--------

Excerpts of the release run's sign-off output, check lines and verdicts (the notes left out); the whole check
lines are in ``runs/signoff_release.rst``::

    $ signoff run signoff/qpc_slice.toml -j 8
    PASS  slack        54 of 54 items passed, 153 s
    PASS  power        4 of 4 items passed, 359 s
    PASS  ir           2 of 2 items passed, 383 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS qpc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    $ signoff run signoff/qpc_top.toml -j 8
    PASS  slack        60 of 60 items passed, 152 s
    PASS  power        4 of 4 items passed, 592 s
    PASS  ir           2 of 2 items passed, 694 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS qpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Found on the way
----------------

A development build of the same changes failed the slice's crossing check on one chain that now ends on the ring
operation port register (``ring_op_port[1]`` to ``scan_out[3]``). The entry for chains that end on a ring flop
takes that register too (2881bb2, fc344e3). The sign-off record was then written again from the development
build (b29f53e), since the new figures moved the slice's excepted endpoints and the top's setup slack outside 2%
of release 2.0's.

A first release run, of b29f53e in a clean checkout (run ``release-2.1-first``), passed ``make signoff`` (70 min
8 s, both levels SIGNOFF PASS, every own check passed) and ``make -j3 handoff`` (8 min 10 s), and then stopped in
``make equiv-top`` before any proof: the reference, written under a second name so that its slice scan inputs
could be tied, left its box list under that name, and the checker found none for the file it read. 99cb44d edits
the reference in place; on that run's final netlist the top is equivalent (8 boxes, ``scan_en`` at 0). The layout,
sign-off and hand-off inputs of 99cb44d equal those of b29f53e, and the release run was started again from a new
clean checkout of 99cb44d.

Not run or left open
--------------------

- No metal-only change has been made on the spare groups. This release changes flops (the enable synchronizers
  lose their reset), so it was built from the RTL, not as a metal change.
- The register files are the kit's placeholders, with typical-only timing and no layout, so every figure that
  involves them is an estimate.
- Mutant survivors, within the bar, have no new test: the slice's are release 1.1's, the top's are listed in
  ``runs/signoff_release.rst``.
- Sign-off's DRC ran the deck on a sample of windows; no other ``--seed`` was run.
- The ring figures that the documents now state (the edge-14 capture at the slice's pins, the 137 cycles with
  ``evt_ready`` low, the edges of a release in capture mode, the 12-cycle age of a captured value and the clock
  range for which they hold) were checked in a scratch simulation of the RTL that is not in the repository. With
  one late edge per crossing the age reached 11.5 cycles at 200 MHz and 14 cycles at 250 MHz, so the documents
  give ``ring_clk`` at 200 MHz or slower.
