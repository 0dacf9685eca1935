boathook-qpc design review
==========================

The architecture was reviewed from the requirements and the plan alone, before any design work. Each finding below
was shown with a concrete failing case, and the plan was corrected before the specification was written. The
specification states the corrected design. Testbench runs are named as the testbench selects them (workload,
latency, stream, squash, resets, errors, ring, shift, random), and the words in parentheses name the case within
the run. Timing runs are named by mode, corner and level. Model runs are named as in the document Protocol models
(section Results): ``qpc_link`` is the message model, ``qpc_pipe``, ``qpc_pipe_five_events`` and ``qpc_pipe_pmtu``
are runs of the pipeline model, and a run named after a switch is a variant that must fail.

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
     - workload (at least 1.0 events per cycle), stream (one queue pair at full rate, then ``res_ready`` held
       low until every buffer is full), ``qpc_link``
   * - 2
     - 16 KB READs at a 4 KB MTU back to back on one queue pair. F2 forwarded epsn + 1, C3 corrected it to epsn + 4,
       and every following READ failed its check and was replayed into the same failure. The block fell to about
       0.14 events per cycle.
     - serious
     - The response packet count is computed in R1 and added in F2.
     - squash (48 back-to-back READs at pmtu 4, squash counter stays 0), ``qpc_pipe_pmtu``
   * - 3
     - Two SENDs on a queue pair without receive credit. F2 advanced epsn, C3 held it for the RNR_NAK, but only a
       READ bumped the version. The second SEND passed its check and was acknowledged past the refused one.
     - serious
     - C3 bumps the version whenever its epsn differs from F2's.
     - squash (SEND behind an RNR NAK), ``qpc_pipe``, ``qpc_pipe_no_rnr_bump``
   * - 4
     - A ``clk`` reset cleared the bus valid flops, and the two words in flight and every word during the reset
       were lost without any ready to tell the parser.
     - serious
     - The bus stages have no reset.
     - resets (a bus word in every cycle across a ``rst_n`` pulse), random
   * - 5
     - ``rst_n`` fell just after an edge with ``evt_valid`` and ``evt_ready`` high. The ready flop stayed high to the
       next edge, the sender retired the event and the block reset it.
     - serious
     - ``evt_ready`` and ``res_valid`` are ANDed with the reset synchronizer output. Since finding 21 that output
       changes only on a ``clk`` edge. The ports close after the second edge, while the logic behind them still
       runs, and an event taken on the first two edges is dropped with everything else in flight, so no
       transfer completes while the logic is in reset. The gate is included in the port budgets.
     - resets (transfers on the first edges after ``rst_n`` falls, ports low from the third edge), functional
       timing at SS
   * - 6
     - The top left reset before the slices. A ring capture in the first cycle after reset missed the slice nodes,
       and the top returned result credits to slices still in reset.
     - serious
     - Every register of a domain leaves reset on the same edge. After ``ring_rst_n`` rises, shift and update
       may be sampled from edge 5 and a capture from edge 17 (finding 24).
     - ring (capture after the ring reset), resets (an event in the first allowed cycle after a ``clk`` reset, an
       update in the first allowed cycle after a ring reset), ``qpc_link``, ``qpc_link_credits_dropped``
   * - 7
     - In capture mode the ring flops run on ``clk``, and a 2.0 ns input delay against a 1.176 ns period left
       -0.86 ns.
     - serious
     - The ring budgets apply in functional mode only. In capture mode ``ring_in`` and ``ring_op`` are held idle by
       case analysis and ``ring_out`` is not timed, with that reason written in the constraints.
     - capture-mode timing at SS and FF on the flat hierarchy, shift (traffic in capture mode with the ring ports
       idle)
   * - 8
     - In shift mode the dispatch register (group 0) feeds slice port registers on a later clock. About 130 inputs
       per slice missed hold by 0.4 to 1.6 ns at FF, and repairing them would have slowed functional paths. The
       slice views also depended on clock muxes inside the slice.
     - serious
     - Hold on these paths is cut in shift mode by a named exception, because ``scan_en`` selects the scan input,
       and a testbench assertion checks it. The clock muxes are in the top, and the slice views are written with
       ``test_mode`` and ``scan_en`` free.
     - shift-mode timing at FF on the flat hierarchy, shift (scan shift with the mode-pin assertion)
   * - 9
     - Issue was to wait while a replay was pending, but replays issue through I0, so the replay never issued.
     - minor
     - Only new events wait. Replays issue ahead of them.
     - squash (RNR NAK burst with new events waiting), ``qpc_pipe``, ``qpc_pipe_five_events``
   * - 10
     - A duplicate READ at PSN 100 with epsn 110 had its packet count applied and moved epsn to 113.
     - minor
     - The count is added only for an in-sequence READ.
     - squash (duplicate READ), errors (duplicates back to back with in-sequence events), ``qpc_pipe_pmtu``
   * - 11
     - A squashed event still wrote its stale context at W4, and its own replay then read it from the bank.
     - minor
     - A failed check cancels the bank write.
     - squash (read after squash, a QUERY after the window has drained), ``qpc_pipe``
   * - 12
     - The version check of an event two behind its predecessor compared against a window entry that had been
       freed and allocated again.
     - minor
     - Only an event that read the just-updated copy is checked, against its predecessor while it is in C5.
     - squash, random, ``qpc_pipe``, ``qpc_pipe_check_any_copy``
   * - 13
     - The slice cell area of 3,000 um2 did not fill 53% of 136 by 85 um.
     - minor
     - The cell area is derived from the flop count (5,500 scan flops, 3,300 um2 in all).
     - layout check of the placed slice (utilization), superseded by finding 19

Checked without finding a fault
-------------------------------

The macro fit, the top outline, the spine tracks, the pin counts per edge, the SRAM read paths, the port budgets
against wire distance, the latency of 12 cycles, the shift stagger against the 10 ns period, the hold buffer share
and the IR split were recomputed and hold. The SRAM read paths were timed on the typical-only SRAM model, so their
margins are estimates. The forwarding loop closes at SS with about 70 ps to spare in RVT cells
at a window depth of 8, an estimate that rests on the typical-only SRAM model.

Changes after the review
------------------------

Later changes to the architecture are checked in the same way and listed here. Findings 15 and 16 refine the plan's
wording of squash and replay, and the specification states the refined rule. Rows 32 to 35 are the findings of the
review of revision 2.0, worked from the requirements, the plan and the release 1.3 records. Their figures come from
run ``release-2.0`` (``runs/runs.csv``).

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 27 32

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 14
     - The fix of finding 2 takes pmtu from the bank data in R1, but a MODIFY ahead on the same queue pair can
       change pmtu. A READ issued up to four cycles after the MODIFY reads the bank before the MODIFY's write, so
       its count is for the old MTU. This holds also for a READ two to four cycles behind, which takes the final
       copy from the window, so recounting only a READ that took the just-updated copy is not enough.
     - serious
     - C3 recounts every in-sequence READ with the pmtu that F2 used and bumps the version when its epsn differs
       from F2's, so the READ's own result is right and an event that took its just-updated copy is replayed.
     - squash (READ behind MODIFY), ``qpc_pipe_pmtu``, ``qpc_pipe_no_read_recount``
   * - 15
     - The plan freed the window entries of squashed events. Six SENDs without receive credit on one queue pair
       squash several events at once, and some again during their replay. With the entries freed, the log
       indices and the order of the pending replays have no place to be kept, and a replay allocated to any free
       entry becomes the youngest entry, behind events that arrived after it.
     - minor
     - A squashed entry is not freed. It is marked REPLAY, keeps its age and log index, stays counted among the
       events in flight and is reissued into itself, oldest first.
     - squash (RNR NAK burst with new events waiting), ``qpc_pipe``, ``qpc_pipe_five_events``
   * - 16
     - The plan let issue continue in the cycle of a failed check. A SEND of the same queue pair issued in that
       cycle was not squashed, read stale data from the bank and committed ahead of the older event waiting for
       replay.
     - serious
     - Nothing issues in the cycle of a failed check, and the replay fetch restarts, so the first replay issues two
       cycles after the check.
     - squash (RNR NAK burst), ``qpc_pipe``, ``qpc_pipe_issue_in_squash_cycle``
   * - 17
     - An event four cycles behind its predecessor reads the bank on the edge of the predecessor's write and gets
       the old word. It matches the predecessor in C5 and reads its entry in F2, one cycle after C5 freed it.
     - minor
     - A freed entry keeps its context until its next C3 write, and R1 matches LIVE entries including the one in
       C5.
     - random, ``qpc_pipe`` (no read of an undefined value)
   * - 18
     - The shift step of 12 delay cells, needed for 400 ps at FF with tree skew, is about 1.1 ns at SS, not the
       800 ps of the plan. The largest offset of four steps is about 4.4 ns, not 3.2 ns.
     - minor
     - The offset stays below half the 10 ns shift period, with about 0.6 ns left for the lockup latches.
     - shift-mode timing at SS and FF on the flat hierarchy, shift
   * - 19
     - The synthesized slice has 4,513 flops and 12,972 cells, not 5,500 and 22,000. Its cells and macros take
       5,273 um2, which fills only 46% of 136 by 85 um.
     - minor
     - The slice core is sized from the synthesized netlist with scan flops for 53%, which gives a 128.4 by 81.0 um
       die at 54.0%. The top shrinks with it to 341.3 by 178.2 um.
     - layout check of the placed slice (utilization)

Second review
-------------

A second reading of the plan worked three more cases through it. Each is listed with what the design does.

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 27 32

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 20
     - A MODIFY sets pmtu from 256 to 1024 and expected PSN 100, and a 4096-byte READ with PSN 100 issues one to
       four cycles behind it. R1 counts 16 packets from the bank's pmtu, F2 adds them to the MODIFY's forwarded
       copy and gives 116, and the next valid request (PSN 104) reads as a duplicate. This is the case of
       finding 14. The test sends the READ one to five cycles behind the MODIFY.
     - serious
     - Already fixed by finding 14. C3 recounts the READ from the pmtu that F2 used (104), bumps the version
       because F2 gave 116, and the event behind that took F2's copy is replayed.
     - squash (READ one to five cycles behind a MODIFY, then the next in-sequence request and a QUERY)
   * - 21
     - The ``rst_n`` synchronizer is asserted asynchronously and gates ``evt_ready`` and ``res_valid`` directly.
       When ``rst_n`` falls just before a ``clk`` edge, both ports change inside the setup window of the event
       source and result sink, which are not reset with the block, and some of their flops can see a transfer
       that others do not. Timing checks only the clocked paths to the ports, and RTL simulation shows a clean
       fall.
     - serious
     - ``rst_n`` is now synchronized on both edges, so the gate changes only on a ``clk`` edge. The ports close
       after the second edge and the logic behind them is reset from the fifth, and they open again only after
       the logic has left reset. ``rst_n`` must stay low for 8 ``clk`` cycles with the clock running.
       ``ring_rst_n`` keeps its asynchronous assertion, since no handshake depends on it.
     - resets (assertion just before and just after an edge), an always-on bench check that both ports change
       only on a rising ``clk`` edge
   * - 22
     - If the slice's result credit counter takes a returned credit one cycle before it can be spent, the result
       credit loop is five cycles, and four credits limit one slice to four results in five cycles. A single busy
       queue pair then fills the buffers and ``evt_ready`` falls.
     - none
     - The specification spends a returned credit in the cycle after it reaches the slice's port register, so the
       loop is four cycles and four credits sustain one result per cycle (`Landing FIFO and result credits` in the
       specification).
     - stream (one queue pair at full rate: events and results per cycle, no ``evt_ready`` gap of two cycles)

Review of the closure changes
-----------------------------

The changes made while closing both levels were read against the requirements in the same way.

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 27 32

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 23
     - The top's IR analysis fed each rail from a 50 um grid of its own, 22.6 um from the other rail's, and took
       each bump over 16 um of an M8 and an M9 strap. At a 50 um bump pitch any two bumps stand 50 um apart, so
       each rail has half those bumps, and a bump lands on the top metal. The drop was understated.
     - serious
     - One array of 7 by 4 bumps at a 50 um pitch, the rails alternating like a checkerboard, each bump feeding
       the M9 straps of its rail under its pad. A slice counts at the power that the specification implies (its
       logic from its own analysis plus ten register files at 2.0 mW, 0.2 mW in shift).
     - sign-off IR of the top in the functional and the shift workload
   * - 24
     - ``ring_op`` had to stay idle for 16 ``ring_clk`` cycles after ``ring_rst_n`` rose, so no run presented a
       ring operation in the first cycle after the ring reset ended. A ring reset synchronizer whose first stage
       is never cleared releases the ring one edge early and passed every run.
     - minor
     - The specification states that the ring registers leave reset after edge 4, that an operation sampled at
       edge 4 or earlier is ignored, and that only a capture must wait for edge 17.
     - resets (an operation sampled at edge 4 and one at edge 5 after the release, at three points of the
       ``ring_clk`` cycle, with and without events)
   * - 25
     - The specification allowed up to 8 allocated window entries, from the output queue's limit. The issue rule
       gives at most 6, so entries 6 and 7 are never allocated and a fault in their logic cannot show at a port.
     - none
     - The specification states the bound of 6 with its proof. ``WINDOW_DEPTH`` stayed 8, which left room for
       two more pipeline stages, until row 28.
     - ``qpc_pipe_window_six``, ``qpc_pipe_allocated_limit_low``, ``qpc_pipe_squash_keeps_stages``
   * - 26
     - Synthesis built each clock mux with the consensus term ``clk_0 | clk_1``, which put each clock on two pins
       and cost every hold check through the mux the spread between them. The top's floorplan script rebuilt the
       muxes as ``OA22`` cells, so a layout script changed logic that no check compared with the RTL.
     - minor
     - The mux wrapper instantiates an ``INVx1`` and an ``OA22x2`` of the kit, so synthesis keeps them, and no
       layout script rebuilds the muxes.
     - equivalence of the top's final netlist with its RTL, slices as black boxes
   * - 27
     - The top delays each slice's ``clk`` pin until the slice's registers meet its own, with buffers below the
       leaf that feeds the pin. The ring clock mux hangs on another leaf, so in the test modes the two slice pins
       no longer arrive together: the slices with two such buffers took ``clk`` 24 ps after ``ring_clk`` at FF,
       and scan hops from the ``ring_clk`` tree to the ``clk`` tree missed hold by 6.7 ps across the hierarchy.
     - serious
     - After that alignment the top puts buffers ahead of the ring clock mux's test input, which only the test
       modes use, while the ``ring_clk`` pin's fast arrival stays at or before the ``clk`` pin's. Functional mode
       is unchanged.
     - flat timing of the hierarchy in shift and capture mode at SS and FF
   * - 28
     - ``WINDOW_DEPTH`` falls from 8 to 6, the allocation bound. A seventh allocation, or a full window at I0,
       would stall issue at depth 6 where depth 8 goes on, and ``evt_credit`` and the results would change
       timing. With no free entry, I0 would hold the event and return its credit later.
     - serious
     - The bound of 6 and its proof stand in the specification (Window depth). The in-flight count shrinks
       from 5 to 4 bits and holds at most 6 plus 8 queued results.
     - window-depth comparison (depths 6 and 8 side by side on every slice output port for 1,026,747
       ``clk`` cycles of six traffic mixes; depth 5 fails), ``qpc_pipe_window_six``, ``qpc_pipe_six_events``,
       the release-1.0 testbench unchanged
   * - 29
     - After a reset sweep the slice returned its 6 initial credits on 6 fixed cycles. A sender that spends each
       credit on the edge after it arrives sends an event during those cycles, the event's issue and a release
       land on the same ``evt_credit`` edge, and one credit is lost. Such a sender then holds 5 credits or fewer
       until the next reset. Only the top's rule of waiting for all 6 credits kept release 1.1 safe.
     - serious
     - Release 1.2, an ECO of the routed slice. While initial credits are due, the step counter holds and
       ``credit_release`` stays low in every cycle in which an event waits to issue (``head_valid``).
     - slice-level credit check of the ECO's testbench in the resets and random seed 3 runs (13 counts each;
       release 1.1's RTL holds 3 or 4 credits at every count), the patched slice beside release 1.1's on
       old-rule traffic for 1,026,747 ``clk`` cycles, release 1.1's testbench on the patched RTL
   * - 30
     - The first version of that fix held the step counter but not ``credit_release``. In a release cycle with
       an event waiting that cannot issue (a failed version check, a pending replay or a full output queue), the
       slice still sent a credit and sent the same release again later, so the sender gained a seventh credit
       and could overrun the 6-entry input FIFO.
     - serious
     - ``credit_release`` is gated by ``head_valid`` as well, so a release is sent exactly when the step counter
       moves on.
     - the same slice-level credit check, which counted 7 credits at cycle 597 of the resets run on that
       version; the old-rule comparison cannot show it, because under the old rule no event waits during the
       releases
   * - 31
     - Each clock mux is ``(!select | test clock) & (select | functional clock)``, the select inverted into the
       first term. With both clocks stopped low, a rising select reaches the second term before the inverter
       takes the first term low, so the mux output pulses high for the inverter's delay or longer. Raising
       ``scan_en`` after a capture does this at every core clock mux, and raising ``test_mode`` at every ring
       clock mux. A pulse that passes the clock tree would shift every chain by one bit before the unload. Found
       from the netlist while the mux select was timed for the hand-off views.
     - serious, closed in release 2.0
     - Release 2.0 builds each mux as an inverter and an AO22, ``(select & test clock) | (!select & functional
       clock)``, whose output stays low for any select edge while both clocks are low, and the specification and
       integration notes require the clocks stopped low at every ``test_mode`` and ``scan_en`` edge. Release 1.3
       keeps the OA22, and its integration notes state the hazard.
     - the clock mux pulse check (run record Clock mux select pulse), a circuit simulation of every mux and its
       tree to the first register at SS, TT and FF with the timer's select skews: on release 2.0 no node moves by
       more than 3 mV. The same chains with the OA22 drawn in fail in the bound case, and release 1.3's own
       layout fails in the timed case, where group 0's core mux output reaches 0.79 of the supply at SS and the
       first tree buffer absorbs it. No register was simulated.
   * - 32
     - The top's sign-off gives the slice one Liberty view per corner, and every mode's session reads it. With the
       functional view named there, the shift and capture sessions lose the ``scan_en`` arcs that those modes'
       views hold, and the read-back, which compares each view in its own mode only, does not notice. The top holds
       ``scan_en`` by case analysis in every mode, so its hold into the slices was never timed by the top's sign-off.
       (Revision 2.0 review, R1)
     - serious
     - At each corner the hand-off writes one slice view with ``test_mode`` and ``scan_en`` free, as the other
       views are written (sign-off's extraction, arc-by-arc timing, ``ring_clk`` as its own clock, the merged
       ``scan_en`` pin group). The top's layout and sign-off read it, ``make handoff`` ships the same file, the
       read-back compares it in all three modes, and the flat read-back times ``scan_en`` into the slices with it
       free.
     - the top's sign-off, which reads the free views (run ``release-2.0``, SIGNOFF PASS, levels passed on the
       same slice GDS); ``make handoff``, which ships the three free views with the digests that the top's sign-off
       judged and reads each back in functional, shift and capture mode at SS, TT and FF (view less flat -1.9 to
       +1.0 ps), and whose flat read-back of the top times ``scan_en`` into each slice with the free view;
       ``make check-fail-cases``, where a free view with its ``scan_en`` hold arc moved by 20 ps, and the top read
       flat with one 300 ps short, fail
   * - 33
     - The new mux cell breaks every script and model that names the ``OA22``. The scan enable constraints of the
       hand-off and of its read-back select the core muxes by ``ref_name =~ OA22*`` and stop with 0 of 5; dropping
       that selection brings back the timer's low-phase reading of the select, which put the top's ``scan_en``
       arcs 4,486 ps (setup) and 3,782 ps (hold) off at SS. The benches' cell models hold only the ``OA22``, so the
       wrapper does not elaborate. (Revision 2.0 review, R2)
     - serious
     - The muxes are found by instance path, the ``AO22``'s pins take the clock and select roles, the cell models
       hold the ``AO22``, and the pulse simulation runs on it.
     - sign-off's bench, gatesim, equiv and rtl checks at both levels on the RTL, synthesized and final netlists with the
       ``AO22`` (run ``release-2.0``, SIGNOFF PASS); ``make handoff``, whose scan enable constraints select the 5
       core muxes by instance path and whose constraints check equals sign-off's reading in every file; the clock
       mux pulse check in ``make checks`` (at most 2 mV, 0.003 of the supply, over 30 muxes, 4 cases and 3
       corners) and its ``OA22`` bad input in ``make check-fail-cases`` (run record Clock mux select pulse)
   * - 34
     - Sizing the whole top at 53% gives about 86,000 um2, over its 62,000 um2 goal. Sizing only the top's own logic
       at 53% shrinks the spine to about 48 um, where a cut meets 993 M5 and 745 M7 tracks, and the payload bus (577)
       and the slice ports (1,024) leave about 8% of them for local routing and straps. (Revision 2.0 review, R3)
     - serious
     - Only the slice is derived again at 53% with its spare cells counted. The top is built around the slice
       abstract, the 80 um spine and the channels as before.
     - ``make checks`` (layout targets): the slice 127.33 by 80.46 um (1.58:1) at a starting utilization of 53.0% with
       its 360 spare cells counted; the top 339.01 by 175.50 um (59,497 um2, goal 62,000 um2) with channels of
       10.26 um; sign-off's goals at both levels
   * - 35
     - The slice's logic area outside macros and halos is about 6,100 um2, so a 20 um grid gives about 15 spare
       groups, not 24, and the top's spine about 30, not 40. Release 1.2's change in metal would need 9 ``AO22``,
       five groups at two a group, where a 30 um circle in its band holds about four. One tie cell a group would
       drive 28 inputs against the fanout limit of 24. (Revision 2.0 review, R4)
     - minor
     - Groups on a pitch of about 16 um, 3 ``AO22`` a group, two tie cells a group, and the percentages restated.
     - ``make checks`` (spare cells): 24 groups in the slice and 42 in the top, every spare kind within 19.8 um
       (slice) and 16.7 um (top) of every logic cell, every input tied and every output open, the spare flops on
       the tree and in no chain; it fails on a removed group and on a connected output (``make
       check-fail-cases``). The table of groups is ``runs/spare_cells.rst``
   * - 36
     - Each enable crosses into ``clk`` through a two-flop synchronizer that the core reset set to 1, while the
       enable register that it samples is in the ring domain and keeps its value over a core reset. The counters
       leave reset on the same edge as the synchronizer, so at edges 5 and 6 after a core release they saw an
       enable of 1 while the register held 0. With the top node's ``count_enable`` at 0 and the bus busy, the
       top's counters of cycles with ``evt_ready`` low and of bus words read 2 after a core reset. ``evt_enable``
       read 1 on the same edges, which the credit start-up hid, and each slice's ``count_enable`` had the same
       fault, which no commit during the sweep showed.
     - serious, closed in release 2.1
     - The enable synchronizers take no core reset, so from the first ``clk`` edge after it they show what the
       ring domain holds. The ring reset sets every enable to 1, which two ``clk`` edges carry through.
     - the resets run of the testbench (clk reset with the top count_enable 0), which ends with 4 errors on
       release 2.0's RTL and passes on release 2.1's RTL, synthesized and final netlists (run ``release-2.1``,
       SIGNOFF PASS); the four-state check of both resets in ``make checks``, whose bad input, the node without
       the ring reset of the enables, fails in ``make check-fail-cases``
   * - 37
     - The slice's power and IR were measured on ``u_slice0``, which takes about 0.19 events per cycle and none
       back to back. The workload's back-to-back queue pair (qpn 5) is steered to ``u_slice1``, which takes about
       0.43 events per cycle and keeps the forwarding and version checks busy. In the slice's shift run its
       chains shifted out their contents and then held zeros, because the RTL top tied each slice's ``scan_in``
       low. The top's IR analysis gave every slice these figures (3.50 mW and 1.18 mW of logic).
     - serious, closed in release 2.1
     - The slice's sign-off takes its activity from ``u_slice1``, the RTL top wires each slice's scan inputs to
       the top's scan inputs that start its chains, and the top counts every slice at ``u_slice1``'s figures.
     - sign-off's power and IR checks at both levels in both workloads (run ``release-2.1``, SIGNOFF PASS): the
       slice's logic at 3.85 mW functional and 1.76 mW in shift, IR 0.25% and 0.24% (shift 0.03%); the top's IR
       0.83% and 0.93% (shift 0.18% and 0.16%) with each slice at 23.85 mW and 3.76 mW. In the slice's shift
       activity every ``scan_in`` toggles at about half the shift clock's rate
   * - 38
     - Every register file's clock buffer (``BUFx12f``, 2.18 fF of input) hung on the net above its nearest leaf
       buffer, which the tree builder had sized for its leaves alone, and up to four register files took the same
       net. In release 2.1's slice, 16 clock pins on two such nets were over the constraints' clock-path slew
       limit of 80 ps at SS in every mode, the worst ``u_bank0_lo.u_macro_clock_buffer/A`` at 98.02 ps
       (``qpc_slice:electrical:slew/func/SS``, ``/shift/SS``, ``/capture/SS``). Sign-off's electrical check does
       not apply that limit and passed them.
     - serious, closed in release 2.2
     - The register file buffers of each such net go onto a net of their own, driven by a copy of that net's
       driver beside it, fed from the same net and sized up to the tree's own slew target, so the register files
       stay at the registers' depth and the tree's nets keep their loads. The project's clock slew check applies
       the limit to every pin that a clock reaches.
     - ``make checks`` (clock slew): each level alone, every mode at SS, TT and FF, with sign-off's extraction;
       run ``release-2.2``: no pin over 80 ps, the worst 76.44 ps (slice) and 77.04 ps (top) at SS; it fails on release 2.1's slice layout (16 pins, 98.02 ps) and on a clock net whose driver is made a
       ``BUFx2`` (``make check-fail-cases``)
