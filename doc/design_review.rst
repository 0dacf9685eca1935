boathook-qpc design review
==========================

The architecture was reviewed from the requirements and the plan alone, before any design work. Each finding below
was shown with a concrete failing case, and the plan was corrected before the specification was written. The
specification states the corrected design. Bench runs are named as in the testbench
(workload, latency, stream, squash, resets, errors, ring, shift). Timing runs are named by mode, corner and level. The pipeline model is the Murphi model of the slice pipeline described in
the document Protocol models.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 27 32

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - Event credits came back at C5, seven cycles after they were spent, and only four could be granted per slice.
       One slice took at most 4/9 events per cycle, the functional mix reached 0.79 events per cycle and one queue
       pair 0.44. With more credits, ``res_ready`` low overflowed the input FIFO.
     - serious
     - The credit returns at I0 and the input FIFO holds 6 events. Each slice has a 4-entry landing FIFO in the
       top that returns result credits.
     - workload (at least 1.0 events per cycle, then ``res_ready`` toggled), stream
   * - 2
     - 16 KB READs at a 4 KB MTU back to back on one queue pair. F2 forwarded epsn + 1, C3 corrected it to epsn + 4,
       and every following READ failed its check and was replayed into the same failure. The block fell to about
       0.14 events per cycle.
     - serious
     - The response packet count is computed in R1 and added in F2.
     - stream (back-to-back READs, squash counter stays 0)
   * - 3
     - Two SENDs on a queue pair without receive credit. F2 advanced epsn, C3 held it for the RNR_NAK, but only a
       READ bumped the version. The second SEND passed its check and was acknowledged past the refused one.
     - serious
     - C3 bumps the version whenever its epsn differs from F2's.
     - squash (back-to-back SENDs with no receive credit), pipeline model
   * - 4
     - A ``clk`` reset cleared the bus valid flops, and the two words in flight and every word during the reset
       were lost without any ready to tell the parser.
     - serious
     - The bus stages have no reset.
     - resets (a bus word in every cycle across a ``rst_n`` pulse)
   * - 5
     - ``rst_n`` fell just after an edge with ``evt_valid`` and ``evt_ready`` high. The ready flop stayed high to the
       next edge, the sender retired the event and the block reset it.
     - serious
     - ``evt_ready`` and ``res_valid`` are ANDed with the reset synchronizer output, which falls at once. The gate
       is included in the port budgets.
     - resets (reset asserted with ``evt_valid`` and ``evt_ready`` high), functional timing at SS
   * - 6
     - The top left reset before the slices. A ring capture in the first cycle after reset missed the slice nodes,
       and the top returned result credits to slices still in reset.
     - serious
     - Every register of a domain leaves reset on the same edge, and ``ring_op`` stays idle for 16 ``ring_clk``
       cycles after ``ring_rst_n`` rises.
     - ring (capture and update in the first allowed cycle), resets (an event in the first cycle after a reset
       ends)
   * - 7
     - In capture mode the ring flops run on ``clk``, and a 2.0 ns input delay against a 1.176 ns period left
       -0.86 ns.
     - serious
     - The ring budgets apply in functional mode only. In capture mode ``ring_in`` and ``ring_op`` are held idle by
       case analysis and ``ring_out`` is not timed, with that reason written in the constraints.
     - capture-mode timing at SS and FF on the flat hierarchy
   * - 8
     - In shift mode the dispatch register (group 0) feeds slice port registers on a later clock. About 130 inputs
       per slice missed hold by 0.4 to 1.6 ns at FF, and repairing them would have slowed functional paths. The
       slice views also depended on clock muxes inside the slice.
     - serious
     - Hold on these paths is cut in shift mode by a named exception, because ``scan_en`` selects the scan input,
       and a testbench assertion checks it. The clock muxes are in the top, and the slice views are written with
       ``test_mode`` and ``scan_en`` free.
     - shift-mode timing at FF on the flat hierarchy, shift
   * - 9
     - Issue was to wait while a replay was pending, but replays issue through I0, so the replay never issued.
     - minor
     - Only new events wait. Replays issue ahead of them.
     - squash
   * - 10
     - A duplicate READ at PSN 100 with epsn 110 had its packet count applied and moved epsn to 113.
     - minor
     - The count is added only for an in-sequence READ.
     - errors (duplicate READ)
   * - 11
     - A squashed event still wrote its stale context at W4, and its own replay then read it from the bank.
     - minor
     - A failed check cancels the bank write.
     - squash (a later event on the queue pair reads the bank after the window has drained)
   * - 12
     - The version check of an event two behind its predecessor compared against a window entry that had been
       freed and allocated again.
     - minor
     - Only an event that read the just-updated copy is checked, against its predecessor while it is in C5.
     - squash, pipeline model
   * - 13
     - The slice cell area of 3,000 um2 did not fill 53% of 136 by 85 um.
     - minor
     - The cell area is derived from the flop count (5,500 scan flops, 3,300 um2 in all).
     - slice floorplan check after the first synthesis (utilization)

Checked without finding a fault
-------------------------------

The macro fit, the top outline, the spine tracks, the pin counts per edge, the SRAM read paths, the port budgets
against wire distance, the latency of 12 cycles, the shift stagger against the 10 ns period, the hold buffer share
and the IR split were recomputed and hold. The forwarding loop closes at SS with about 70 ps to spare in RVT cells
at a window depth of 8, an estimate that rests on the typical-only SRAM model.

Changes after the review
------------------------

Later changes to the architecture are checked in the same way and listed here.

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 27 32

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 14
     - The fix of finding 2 takes pmtu from the bank data in R1, but a MODIFY still in flight ahead of it on the same
       queue pair can change pmtu. A READ behind it got a count for the old MTU, and the event after the READ forwarded a wrong
       epsn.
     - serious
     - C3 recomputes the count with the pmtu that F2 used and bumps the version when its epsn differs from F2's, so
       the READ's own result is right and the event behind it is replayed.
     - squash (MODIFY of pmtu followed by back-to-back READs), pipeline model
