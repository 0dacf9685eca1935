boathook-qpc specification
==========================

boathook-qpc is the queue-pair context engine of one port of a 400 Gb/s RDMA NIC. It takes one 128-bit transport
event per cycle at 850 MHz, looks up the context of the event's queue pair, applies the event to it and returns one
128-bit result per event. The engine holds 2,048 resident queue pairs in four identical slices of 512. Events on one
queue pair can follow each other in consecutive cycles, because each slice forwards updated contexts from an
in-flight window instead of waiting for the memory write. A top level steers events to the slices, merges their
results and also carries the receive parser's 576-bit payload bus across the block from south to north. The block
is built in ASAP7.

The ports and ring registers are listed in the interface description, the review findings in
the design review and the instructions for the chip team in the integration notes.

Levels and instances
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Synthesized cells
     - Placed cells (routed)
     - Flops
     - SRAM macros
   * - Partition
     - ``qpc_slice``
     - ``u_slice0`` to ``u_slice3``
     - 12,074
     - 16,542
     - 4,255
     - 10 ``fakeregfile_128x64`` (8 context, 2 replay log)
   * - Top
     - ``qpc_top``
     - one
     - 10,523
     - 25,785
     - 4,893
     - 4 ``fakeregfile_64x64`` (2 event buffer, 2 result buffer)

The slice is hardened once and placed four times. Its one parameter is ``WINDOW_DEPTH``, the number of window
entries, which is 6 and may be set from 6 to 12. Synthesized cells are counted without buffers, delay cells and
ties, and placed cells without fill, decap and tap cells, on the routed layouts of the release run, spare cells
included. Flops are counted without the spare flops. Placement adds the scan swap, the clock trees, hold buffers (about 1,500 in a
slice and 3,600 in the top), repair buffers and the spare groups (360 cells in a slice and 630 in the top), so a
slice grows by about 4,500 cells and the top by about 15,300.

The planned size of the block is therefore about 16,500 placed cells a slice and 26,000 in the top, 92,000 in all
(4 x 16,542 + 25,785 = 91,953), with 44 macros. The requirement's estimate was 22,000 a slice and 14,000 in the top,
102,000 in all. The slices came out smaller, because both the flop count and the cells per flop are below the
estimate, and the top larger, because placement nearly triples its synthesized netlist.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Logic
   * - ``clk``
     - 850 MHz
     - 1.176 ns
     - event pipeline, buffers, merge, payload bus, counters
   * - ``ring_clk``
     - 200 MHz
     - 5.0 ns
     - register ring, counter shadows, enables
   * - ``scan_clk``
     - 100 MHz
     - 10.0 ns
     - scan shift

The three clocks are asynchronous to each other. The block has three modes, chosen by two pins.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Core registers clocked by
     - Ring registers clocked by
   * - functional (``func``)
     - 0
     - 0
     - ``clk``
     - ``ring_clk``
   * - scan shift (``shift``)
     - 1
     - 1
     - ``scan_clk``, delayed per shift group
     - ``scan_clk``, delayed per shift group
   * - scan capture (``capture``)
     - 1
     - 0
     - ``clk``
     - ``clk``

Every clock mux is in the top, behind the ``qpc_clock_mux`` wrapper, with one pair for each of the five shift
groups. The wrapper instantiates an ``INVx1`` and an ``AO22x2`` of the kit, ``(select & test clock) | (!select &
functional clock)``, so synthesis keeps the mux as written and adds no term that puts one clock on two pins. With
both clocks low the output stays low for either select edge. Release 1.3 and earlier used an ``OA22x2``,
``(!select | test clock) & (select | functional clock)``, whose output pulsed high for one inverter delay when the
select rose with both clocks low.
The core mux of group g selects the group's delayed ``scan_clk`` when ``test_mode`` and ``scan_en`` are both
1, and ``clk`` otherwise. The ring mux sits behind it and selects the output of the core mux when ``test_mode`` is
1, and ``ring_clk`` otherwise. A slice has only the clock ports ``clk`` and ``ring_clk`` and is clocked the same way
in every mode, so its timing views hold in every mode. In the test modes one clock reaches both slice clock pins,
and paths from the slice's ``clk`` tree to its ``ring_clk`` tree then have the hold margin of a single tree. The top
therefore balances the two pins of each slice, and the slice's layout balances its two trees as if both pins were
driven alike. The top's delay on a slice's ``clk`` pin, which aligns the slice's registers with its own in functional
mode, sits below the branch to the ring mux, so the top also delays the ring mux's test input by whole buffers, as
long as the ``ring_clk`` pin still arrives at or before the ``clk`` pin at the fast corner. The slice's hops from its
``clk`` tree to its ``ring_clk`` tree have the smaller hold margin, so the ``ring_clk`` pin is never the later one. The slice logic does not use ``test_mode`` and ``scan_in``,
because scan is inserted after synthesis and the slice has no synchronizer for test mode to bypass. ``clk``,
``ring_clk`` and ``scan_clk`` are stopped low at every edge of ``test_mode`` and of ``scan_en``, and ``scan_clk`` is
stopped before ``scan_en`` falls. A select edge with a clock high would cut or stretch that clock's pulse. In capture mode the ring logic runs on ``clk``, so it
is kept to one or two logic levels between registers. Events and results are processed normally in capture mode
while the ring ports are held idle.

Each clock domain has one active-low reset pin: ``rst_n`` for ``clk`` and ``ring_rst_n`` for ``ring_clk``. The top
synchronizes each reset once in ``qpc_reset_sync`` (two flops). ``rst_n`` is synchronized on both edges, so its
synchronized copy falls and rises only on a ``clk`` edge. ``ring_rst_n`` is asserted asynchronously and released
synchronously, because no handshake port depends on it. The synchronized reset then passes through exactly two
register stages to every register of its domain. In the top
these are two top registers. For a slice they are one top register and the slice's port register. The whole domain
therefore leaves reset on one edge. Below the synchronizers every register has a synchronous reset, because the
ASAP7 scan flops have no asynchronous reset. In test modes ``test_mode`` bypasses the synchronizers. Data registers
(event and result data, buffer entries, dispatch and landing FIFO data and the payload bus) have no reset and are
meaningful only with their valid bit.

Counting from the first ``clk`` edge after ``rst_n`` rises as edge 1, the synchronizer output rises after edge 2 and
every register of the domain acts on its inputs again from edge 5. One edge more is possible when the release misses
the synchronizer's first flop. In capture mode ``test_mode`` bypasses the synchronizer, so every edge counted here
and in `Reset of one domain alone`_ comes two edges earlier: the counters restart at edge 3 and ``evt_ready`` rises
at edge 139.

``evt_ready`` and ``res_valid`` are ANDed with the output of the ``rst_n`` synchronizer. Counting from the first
``clk`` edge after ``rst_n`` falls as edge 1, both ports fall after edge 2 (after edge 3 when the assertion misses
the synchronizer's first flop), and the registers behind them are reset from edge 5. The ports therefore close two
edges before the logic behind them is reset, and open only after it has left reset. Both ports change only on a
``clk`` edge, also when ``rst_n`` falls between edges, so the event source and the result sink, which are not reset
with the block, never see a transfer that is half taken. A transfer on edge 1 or 2 completes normally, and its
event is then dropped with everything else in flight. ``rst_n`` must stay low for at least 8 ``clk`` cycles with
``clk`` running.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain leaves the other domain running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every event and result in flight is dropped, in the event buffer, the slices, the landing FIFOs and the
       result buffer. ``evt_ready`` and ``res_valid`` fall on the second ``clk`` edge. The counters return to 0. Each slice writes
       zeros to all 512 contexts in a sweep of 128 cycles (four banks in parallel), so every queue pair returns to
       state RESET. After the sweep each slice returns its 6 event credits, one per cycle. The top returns 4 result
       credits to each slice, one per cycle, from the first cycle after reset. A slice's result credit counter is
       cleared by the reset and counts every ``res_credit`` pulse, including those that arrive during its sweep.
       ``evt_ready`` stays low until every slice's credit counter has reached 6 once since reset. The sweep
       writes at edges 5 to 132, the 6 ``evt_credit`` pulses leave at edges 133 to 138 and ``evt_ready`` rises
       at edge 141. The counters restart from 0 at edge 5, so the count of cycles with ``evt_ready`` low
       includes the sweep: it counts at edges 5 to 141 and reads 137. The enables and the ring segments keep
       their values, and the shadows follow the counters at the next refresh.
   * - ``ring_rst_n`` alone
     - The enables (``evt_enable`` and each node's ``count_enable``) return to 1, every shift segment and every
       shadow returns to 0 and the ring operation registers return to idle. The counters keep their values and keep
       counting. Events and results flow on, and ``evt_ready`` rises if it was held low only by ``evt_enable``.
   * - either
     - The payload bus has no reset and is not affected. A word on the bus in any cycle of either reset leaves the
       block two cycles later.

The ring registers leave reset after the fourth ``ring_clk`` edge after ``ring_rst_n`` rises: an operation sampled
at that edge or earlier is ignored, and shift and update may be sampled from the fifth. A capture must wait for the
17th edge, with ``clk`` running and out of reset. The figures are derived in `Register ring`_.

Top level
---------

The top contains the following units, in the order that an event passes them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - event input register
     - Placed near the west edge. Loads ``evt_data`` on every edge, and its valid bit is set when ``evt_valid``
       and ``evt_ready`` are both high.
   * - event buffer
     - 64 entries of 128 bits in two ``fakeregfile_64x64`` side by side, used as a FIFO, with a read register
       and an output register outside the 64 entries. The output register takes an event directly while the
       memory is empty. ``evt_ready`` is a register, set by the rule in `Event buffer and evt_ready threshold`_.
   * - dispatch
     - Steers the event at the buffer head by its queue-pair number (QPN). The slice is QPN[1:0]. Each slice has a
       dispatch register beside its port and an event credit counter, which is 0 after reset and counts the
       credits that the slice returns. An event is sent only against a credit. The head event waits while its
       slice has no credit, and the events behind it wait with it. This cannot deadlock, because every slice
       drains without waiting for another.
   * - landing FIFOs
     - One 4-entry FIFO per slice. One result credit is returned to the slice for each entry that leaves. The 4
       initial credits after reset and the returned credits share one pulse register. They cannot collide,
       because no event reaches a slice before ``evt_ready`` has risen, so the FIFO stays empty while the
       initial credits leave.
   * - merge
     - Takes the landing FIFOs round robin into the result buffer. It moves a result only when the result buffer
       has room, by the same rule as ``evt_ready``.
   * - result buffer
     - 64 entries of 128 bits in two ``fakeregfile_64x64``, with the same read and output registers as the event
       buffer. The output register near the east edge drives ``res_valid`` and ``res_data``.
   * - payload bus stages
     - Two flop stages for ``bus_in_valid`` and the 576 data bits, with no reset. Stage 1 is placed along the
       south edge and stage 2 along the north edge, so the middle cycle carries the wire across the block.
       ``bus_out_valid`` is unknown after power-up until ``bus_in_valid`` has been driven for two cycles.
   * - top ring node
     - Holds the top counters and the enables ``evt_enable`` and ``count_enable``.
   * - clock muxes and delay lines
     - One pair of clock muxes per shift group and one shift delay line per slice, beside the slice's clock pins.

The data registers of dispatch, the landing FIFOs and the bus stages are clocked through ``qpc_clock_gate`` cells,
with ``scan_en`` as the test enable. No combinational path crosses a partition boundary. Every slice output is
driven by a flop, and every slice input is captured by a flop at the port. Results of one queue pair stay in order
because a queue pair always maps to the same slice, the slice commits in order per queue pair and the landing FIFO
and result buffer are FIFOs. The order of results of different queue pairs is free.

Formats
-------

Event descriptor
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - opcode
     - 0 SEND, 1 WRITE, 2 READ, 3 POST_RECV, 4 MODIFY, 5 QUERY, 6 to 15 invalid
   * - [4]
     - first
     - first packet of a message (SEND)
   * - [5]
     - last
     - last packet of a message (SEND, WRITE)
   * - [7:6]
     - none
     - ignored
   * - [31:8]
     - qpn
     - queue-pair number. Slice qpn[1:0], resident index qpn[10:2]. The queue pair is resident when qpn[23:11]
       is 0.
   * - [55:32]
     - psn
     - packet sequence number (SEND, WRITE, READ), new expected PSN (MODIFY)
   * - [87:56]
     - length
     - requested bytes (READ)
   * - [103:88]
     - count
     - receive credits to add (POST_RECV)
   * - [106:104]
     - new_state
     - new queue-pair state (MODIFY)
   * - [109:107]
     - new_pmtu
     - new path MTU code (MODIFY)
   * - [127:110]
     - none
     - ignored

Fields that an opcode does not use are ignored.

Context
~~~~~~~

Each resident queue pair has one 128-bit context. It is all zero after the reset sweep.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [23:0]
     - epsn
     - expected PSN
   * - [47:24]
     - msn
     - message sequence number (completed messages), wraps at 2^24
   * - [63:48]
     - credits
     - receive credits (posted receive work requests)
   * - [66:64]
     - state
     - 0 RESET, 1 INIT, 2 RTR, 3 RTS, 4 ERROR
   * - [69:67]
     - pmtu
     - path MTU code, 256 << pmtu bytes, 0 to 4
   * - [81:70]
     - nak_count
     - NAKs sent on this queue pair, wraps at 2^12
   * - [93:82]
     - dup_count
     - duplicates seen on this queue pair, wraps at 2^12
   * - [127:94]
     - reserved
     - written 0

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [23:0]
     - qpn
     - queue-pair number of the event
   * - [27:24]
     - opcode
     - opcode of the event as received
   * - [31:28]
     - status
     - 0 ACK, 1 DUPLICATE, 2 NAK_SEQ, 3 RNR_NAK, 4 NOT_RESIDENT, 5 BAD_STATE, 6 BAD_OPCODE
   * - [55:32]
     - epsn
     - context after the event
   * - [79:56]
     - msn
     - context after the event
   * - [95:80]
     - credits
     - context after the event
   * - [98:96]
     - state
     - context after the event
   * - [101:99]
     - pmtu
     - context after the event
   * - [113:102]
     - nak_count
     - context after the event
   * - [125:114]
     - dup_count
     - context after the event
   * - [127:126]
     - none
     - 0

For NOT_RESIDENT every field from bit 32 up is 0.

Event processing
----------------

The outcome of every event is defined as if the events of a queue pair were applied one at a time in arrival order.
The pipeline, speculation and replay described below must give exactly this outcome.

Sequence check
~~~~~~~~~~~~~~

SEND, WRITE and READ carry a PSN. The check uses the 24-bit modular difference
d = (psn - epsn) mod 2^24.

.. list-table::
   :header-rows: 1

   * - Difference
     - Class
     - Outcome
   * - d = 0
     - in sequence
     - applied as in `Event types`_
   * - 1 <= d < 2^23
     - ahead (packets lost)
     - status NAK_SEQ, nak_count + 1, nothing else changes
   * - d >= 2^23
     - behind (duplicate)
     - status DUPLICATE, dup_count + 1, nothing else changes

A READ that is a duplicate does not move epsn.

Response packet count
~~~~~~~~~~~~~~~~~~~~~

An in-sequence READ advances epsn by its response packet count, computed from the READ's length and the queue
pair's pmtu::

   count = 1                                   if length = 0
   count = (length - 1) >> (8 + pmtu)) + 1    otherwise

The sum is taken mod 2^24. A 16 KB READ at a 4 KB MTU (pmtu 4) has a count of 4. Note that length 2^32 - 1 at pmtu 0
gives a count of 2^24, which leaves epsn unchanged.

Event types
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Condition
     - Status
     - Context change
   * - any, not resident
     - qpn[23:11] is not 0
     - NOT_RESIDENT
     - none, and no context is read or written
   * - opcode 6 to 15
     - resident
     - BAD_OPCODE
     - none
   * - SEND, WRITE, READ
     - state is not RTR or RTS
     - BAD_STATE
     - none
   * - SEND, in sequence
     - first = 1 and credits = 0
     - RNR_NAK
     - nak_count + 1, epsn held
   * - SEND, in sequence
     - otherwise
     - ACK
     - epsn + 1, credits - 1 if first, msn + 1 if last
   * - WRITE, in sequence
     -
     - ACK
     - epsn + 1, msn + 1 if last
   * - READ, in sequence
     -
     - ACK
     - epsn + count, msn + 1
   * - SEND, WRITE, READ, out of sequence
     -
     - NAK_SEQ or DUPLICATE
     - as in `Sequence check`_
   * - POST_RECV
     - state is INIT, RTR or RTS
     - ACK
     - credits = min(credits + count, 65535)
   * - POST_RECV
     - state is RESET or ERROR
     - BAD_STATE
     - none
   * - MODIFY
     - new_state > 4 or new_pmtu > 4
     - BAD_STATE
     - none
   * - MODIFY
     - new_state = RESET
     - ACK
     - whole context 0
   * - MODIFY
     - otherwise
     - ACK
     - state = new_state, epsn = psn, pmtu = new_pmtu, and msn, credits and counters are kept
   * - QUERY
     -
     - ACK
     - none

MODIFY accepts any state transition. The rows are checked from the top, so a non-resident event with an invalid
opcode returns NOT_RESIDENT.

Slice pipeline
--------------

Each slice processes one event per cycle in seven stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0 input
     - The event is captured in the slice port register, written to the replay log at its slice sequence index
       (7 bits) and queued in the 6-entry input FIFO. An event that finds the FIFO empty is offered to issue in
       the same cycle.
   * - I0 issue
     - The event leaves the input FIFO. A window entry is allocated, and the read address is presented to the
       bank given by the resident index (bank = index[8:7], row = index[6:0]). ``evt_credit`` is set on the edge
       that ends the issue cycle.
   * - R1 read
     - The bank's data is selected and registered. The resident index is compared with the window entries, and
       the match is registered as described in `Speculation and version check`_. For a READ the response packet
       count less one is computed from the length and the pmtu in the bank data and registered.
   * - F2 forward
     - The context is selected from the just-updated register, the matched window entry or the registered bank
       data. F2 runs the sequence check, advances epsn (by 1, or by the READ count, added as R1's count less one
       with a carry in), and applies MODIFY's epsn, state and pmtu. Its epsn, state and pmtu are registered as
       the just-updated copy, together with the version of its entry. F2 writes nothing to the window.
   * - C3 counters
     - credits, msn, nak_count, dup_count, the status and the RNR hold of epsn are computed, with a C3-to-C3 bypass
       for an event that took the just-updated copy. C3 recounts every in-sequence READ with the pmtu that F2
       used. The final context is written to the window entry. When C3's epsn differs from F2's, the entry's
       version is bumped.
   * - W4 write-back
     - The version check runs. Every resident event that passes its check writes its context to its bank,
       QUERY and the error statuses included. A failed check cancels the write.
   * - C5 commit
     - The result enters the 8-entry output queue, from which it can leave in the same cycle, and the window
       entry is freed.

An event is six cycles in the slice, from the slice port register (edge 3 of `Latency`_) to the result port
register (edge 9).

Issue (I0) is the only stage that stalls. A new event waits while any of the following holds:

* no window entry is free,
* the events in flight plus the results in the output queue number 8 or more,
* a replay is pending,
* a version check fails in this cycle,
* the reset sweep runs.

The events in flight are those issued and not yet committed, so an entry that waits for replay counts as one. Both
counts are taken at the start of the cycle, so the event in C5 and a result that leaves the output queue in that
cycle still count. Only the last two conditions hold back a replay. A non-resident event passes through the pipeline
without a bank read or write and is never matched, bumped or squashed.

Forwarding loop
~~~~~~~~~~~~~~~

The loop that must close in one cycle is F2 alone. Its inputs are all registered: the just-updated register, the
window entry named by the match registered in R1 (a mux of ``WINDOW_DEPTH`` inputs with a registered select) and the
registered bank data. It contains a 3-to-1 select of 128 bits, the 24-bit PSN compare and the 24-bit PSN adder with
its carry in, and it ends at the just-updated register. The just-updated register holds only epsn, state and pmtu,
so only these fields close the loop. An event that takes it gets credits, msn and the counters from the C3-to-C3
bypass one cycle later. The window, the F2 logic and the bank mux are placed together between the
context macros. In the plan's estimate the loop closes at SS with about 70 ps to spare in RVT cells at a depth of
8. This figure rests on the typical-only SRAM model and is an estimate.

Speculation and version check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In R1 an event is matched against the LIVE window entries of its queue pair that are older than itself, the entry
in C5 included. The event in F2 takes precedence, and otherwise the youngest matching entry is taken. An event
directly behind its predecessor therefore takes the just-updated copy from F2, before C3 has run. An event two or
more places behind reads the predecessor's final context from the window, because the predecessor is in C3 or later
when the match is registered and its entry is read in F2 after C3 has written it. An event with no match takes the
bank data.

An entry freed at C5 keeps its context until its next C3 write, which comes no earlier than three cycles after it
is allocated again. An event four cycles behind its predecessor matches the predecessor in C5 and reads its entry
in F2 in the cycle after it was freed. Its bank read met the predecessor's write on one edge and returned the old
word, so the window copy is the right one.

The just-updated copy is speculative, because C3 may still change epsn. An RNR_NAK holds epsn, and a READ counted
with a pmtu that a MODIFY ahead of it has changed gets a different count. A READ issued up to four cycles after a
MODIFY on its queue pair reads the bank before the MODIFY's write, so R1 counts with the old pmtu whichever copy F2
takes. C3 therefore recounts every in-sequence READ with the pmtu of the context that F2 used, and the READ's own
result is correct from C3.

Each window entry carries a version of one bit. C3 bumps it when its epsn differs from F2's. Exactly the events that
read the just-updated copy are checked. Such an event registers the version of its predecessor's entry when it
takes the copy, while the predecessor is in F2, and compares it at W4 with that entry's version, while the
predecessor is in C5. Only the predecessor's C3 can change the
version in between, so one bit is enough. Events that read a final copy from the window or from the bank are not
checked.

Squash and replay
~~~~~~~~~~~~~~~~~

When the version check fails, the event and every younger event in flight on the same queue pair are squashed.
A squashed entry is not freed. It is marked REPLAY and keeps its age and its replay log index, so it stays counted
among the events in flight and keeps its place in the output queue. The contexts of the squashed events are dropped
and the failing event's bank write is cancelled. Nothing issues in the cycle of the failed check, neither a replay
nor a new event, and a replay fetch under way is restarted.

The squashed events are fetched from the replay log one at a time, oldest first by age. The log is read in the
cycle before issue, so the first replay issues two cycles after the failed check, and the replays then issue one per
cycle. A replay issues through I0 into its own entry, keeps its original age and reads the bank again. No new event
issues until the last replay has issued. Events of other queue pairs already in flight continue and may complete
before the replayed events, which is allowed because order between queue pairs is free.

The oldest event in flight is never squashed, because it has no predecessor in flight, so every replay makes
progress. With receive credits available and no MODIFY of pmtu in flight, no event is squashed.

Squashes and replays are not visible at the ports, except in the latency and in the slice counters.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organization
   * - context
     - ``fakeregfile_128x64``
     - 8 per slice
     - 4 banks of 2 macros, 128 rows of 128 bits, 512 contexts
   * - replay log
     - ``fakeregfile_128x64``
     - 2 per slice
     - 128 entries of 128 bits, indexed by the slice sequence index
   * - event buffer
     - ``fakeregfile_64x64``
     - 2 in the top
     - 64 entries of 128 bits
   * - result buffer
     - ``fakeregfile_64x64``
     - 2 in the top
     - 64 entries of 128 bits

Every macro is used through the wrappers ``qpc_ram_128x64`` and ``qpc_ram_64x64``, with one clock for both ports and
the write mask tied to all ones. The project has its own behavioural models of both macros, because the kit's model
has other ports. A read and a write of the same word on the same edge return the old word. The window covers this
case in the slice, because the writer is still in its entry in C5 when the reader is matched in R1 (see
`Speculation and version check`_).

The macro Liberty views are typical only. A 10% derate is applied to them at every corner. Read data are valid
218 ps after the clock and the setup time is 50 ps. Every timing figure that involves a macro is an estimate.

Sizes and margins
-----------------

Window depth
~~~~~~~~~~~~

An entry is allocated at I0 and freed at C5, and it can be allocated again in the next cycle. I0 takes the
lowest-numbered free entry. At most 6 entries are allocated in any cycle, one for each stage from I0 to C5, under
any traffic, stall, squash or reset. The bound follows from the issue rules of `Slice pipeline`_:

* Only I0 stalls, so an event past I0 moves on every cycle and each stage from R1 to C5 holds at most one event.
  Every allocated entry is either LIVE, with its event in one of these five stages, or REPLAY and in none.
* A new event is allocated only while no replay is pending. All allocated entries are then LIVE, at most 5 of
  them, and the new event takes the sixth.
* Nothing is allocated in the cycle of a failed check. The squashed events keep their entries as REPLAY, and each
  replay issues into its own entry, so a squash never raises the count.
* A full output queue and missing result or event credits only hold issue. A ``clk`` reset frees every entry, and
  the sweep holds issue until it ends.

Because at most 5 entries are taken when I0 allocates, the lowest free entry is always one of entries 0 to 5. The
window therefore has 6 entries (``WINDOW_DEPTH``), which sustain full rate, and the stall for a full window never
occurs. The output queue rule alone would allow 8 allocated entries. A depth of 6 to 12 gives the same behaviour at
every port, and each added entry stays FREE from reset on. The in-flight count of the output queue rule counts
allocated entries, so it never exceeds 6, and with 8 queued results the sum fits the 4 bits that a depth of 6
gives it. The pipeline model checks the bound at a depth of 6 (Protocol models, Pipeline model). One of the
project's own checks runs a slice of depth 6 beside one of depth 8 on the same inputs for over a million ``clk``
cycles of mixed traffic and compares every output port on every cycle. The same comparison at depth 5 fails.

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - Slice cells (synthesized)
     - Slice flops
   * - 6
     - 12,322
     - 4,255
   * - 8
     - 12,955
     - 4,514
   * - 12
     - 14,306
     - 5,063

The figures come from synthesis of each depth with the release 1.1 RTL, counted as synthesis reports them. Each
entry adds about 330 cells and 130 flops that serve no function.

Input FIFO and event credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 2
     - dispatch register loaded, credit spent
   * - 3
     - event in the slice port register (S0), passed straight to issue when the input FIFO is empty
   * - 4
     - event issued into I0, ``evt_credit`` flop set (also for an event passed straight from S0)
   * - 5
     - credit counter in the top incremented
   * - 6
     - dispatch register loaded on the returned credit

A credit comes back four cycles after it is spent, so four credits let one slice take an event every cycle. The
input FIFO has 6 entries and the top holds 6 credits per slice after reset, which leaves two credits for a slower
return. The FIFO must hold the events of all credits while I0 stalls, so its depth equals the number of credits.
After a reset the 6 credits reach the top about 136 cycles after the slice leaves reset, 128 of them for the sweep.

The 6 initial credits leave one a cycle after the sweep, but an initial credit waits in any cycle in which an event
waits to issue (``head_valid`` high, from the port register or the FIFO). An issue returns its own credit on the
next edge, and ``evt_credit`` carries one credit per pulse, so the two must not meet on one edge. Each credit
therefore returns exactly once, and a sender may spend a credit on the edge after it arrives. Release 1.1 stepped
through the 6 initial credits on fixed cycles, so a credit earned by an issue in one of them was lost and the
slice kept 5 credits or fewer until its next reset. Its top was safe only because it sends nothing until all 6 have
returned, as it still does. Release 1.2 corrected the slice by an ECO of its routed database; from release 2.0 the
rule is in the slice's RTL (``qpc_slice_reset_sweep``).

Landing FIFO and result credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 9
     - result sent (``res_valid`` flop set), credit spent
   * - 10
     - result in the landing FIFO
   * - 11
     - result taken by the merge, ``res_credit`` flop set
   * - 12
     - credit in the slice port register
   * - 13
     - result sent on the returned credit

A result credit can be spent in the cycle after it reaches the slice port register. The loop is then four cycles,
so a landing FIFO of 4 entries with 4 credits lets one slice return a result every cycle. One more register in the
loop would limit a slice to four results in five cycles.

Output queue
~~~~~~~~~~~~

A new event issues only while the events in flight plus the queued results number fewer than 8, so every event in
flight has a place in the output queue when ``res_ready`` falls, and no event is ever held in W4 or C5. Squashed
events keep their count until they commit. With 8 entries and 6 events in flight at full rate, up to two results
can wait in the output queue before issue stalls.

Event buffer and evt_ready threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The occupancy counts only the events written to the memory. The input register, the read register and the output
register are outside the 64 entries. ``evt_ready`` is high after edge k when fewer than 60 events are stored after
that edge, ``evt_enable`` is 1 as seen through its synchronizer and every slice has returned its 6 credits once
since reset. With one event accepted on every edge, the event in the input register when ``evt_ready`` falls is
still written, so at most 61 events are stored and three entries are always spare. The merge moves a result into
the result buffer under the same rule, registered one edge ahead of the move.

Replay log
~~~~~~~~~~

An event holds its log entry from S0 until it commits at C5, including any replay. Entries are freed by the
wrap-around of the 7-bit index, with no pointer of their own. The event credits bound the events in S0 and the input
FIFO to 6, and the rest hold window entries, of which at most 6 are allocated (`Window depth`_). At most 12 entries
are therefore live at any depth. The log has 128 entries, the depth of one macro, so the index of a new event never
reaches a live entry.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - event accepted into the input register
   * - 1
     - event buffer bypass register
   * - 2
     - dispatch register
   * - 3
     - slice S0
   * - 4 to 8
     - slice I0, R1, F2, C3, W4
   * - 9
     - slice C5 and result port register
   * - 10
     - landing FIFO
   * - 11
     - merge register
   * - 12
     - result output register (result buffer bypass), ``res_valid`` high

The latency is counted from the edge that accepts the event to the edge that sets ``res_valid``. It is 12 cycles
against the limit of 14, without contention or squash. The testbench prints it as ``FIGURE latency_max_cycles``. The
sustained workload prints ``FIGURE events_per_cycle``, which must be at least 1.0. On the RTL the latency run gives
12 cycles and the workload run 1.000 events per cycle.

Register ring
-------------

The ring is a serial shift path through the top node and the four slice nodes, in the order ``ring_in``, top,
``u_slice0``, ``u_slice1``, ``u_slice2``, ``u_slice3``, ``ring_out``. It has 774 shifting bits: 130 in the top and
161 in each slice. ``ring_op`` selects one of four operations.

.. list-table::
   :header-rows: 1

   * - ``ring_op``
     - Operation
     - Effect
   * - 0
     - idle
     - nothing
   * - 1
     - shift
     - every segment moves one place toward ``ring_out`` and the ``ring_in`` bit enters the top segment
   * - 2
     - capture
     - every segment loads its node's counter shadows and current enable bits
   * - 3
     - update
     - every node's enable registers take the enable bits of its segment

``ring_in`` and ``ring_op`` are registered at the top's port and again in each node, so an operation sampled at edge
k acts at edge k + 2, with the ``ring_in`` bit sampled with it. ``ring_out`` is a plain register that shows the bit
leaving ``u_slice3`` one edge later. The bit layout of each segment is given in the interface description.

Each counter is 32 bits wide, lives in the ``clk`` domain, wraps, counts only while its node's ``count_enable`` is 1
and is reset by ``rst_n`` alone. The committed events counter counts every result, NOT_RESIDENT included. Each
counter has a shadow copy in the ``ring_clk`` domain. A node refreshes its shadows continuously through one
four-phase request and acknowledge handshake with two-flop synchronizers. The ``clk`` side holds a snapshot register
while the ring side copies it. Capture therefore never waits, a captured value is at most one refresh old, and
either domain can be reset alone. During a core reset, and until the first refresh after it, the captured counter
values are undefined, because the snapshot is cleared while the ring side may be copying it. The one copy that such
a reset meets can be inconsistent, and the next refresh corrects it. The enables cross into ``clk`` through
``qpc_sync_2ff``, one bit each, and are treated as quasi-static. These synchronizers take no core reset, because
the enables keep their values over it, so from the first ``clk`` edge after a core reset each shows the value that
its enable register holds.

.. list-table::
   :header-rows: 1

   * - Node
     - Counters
   * - top
     - accepted events, returned results, cycles with ``evt_ready`` low, bus words
   * - slice
     - committed events, squashes (failed version checks), replayed events (replays issued), NAKs (committed
       NAK_SEQ or RNR_NAK), duplicates (committed DUPLICATE)

Idle cycles after ring reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shadows are refreshed by the ``clk`` side. It loads the snapshot from the counters and raises its request
while both request and acknowledge are low. The ring side copies the snapshot into the shadows and raises the
acknowledge, and both then return to low. The ring reset clears the acknowledge and the request synchronizer, but
not the ``clk`` side, which may have raised a request with a snapshot taken during the reset. Edges below are
counted from the first ``ring_clk`` edge after ``ring_rst_n`` rises. A crossing is counted as two edges plus one for
the setup window, and the ``clk`` side's response (two synchronizer flops and the request register, at most
3.5 ns, or 4.7 ns with the snapshot load) as one ``ring_clk`` edge.

.. list-table::
   :header-rows: 1

   * - Edges
     - Step
   * - 1 to 3
     - the reset synchronizer releases
   * - 4 to 5
     - two distribution stages, after which every ring register is out of reset
   * - 6 to 8
     - the request synchronizer refills, and the shadows copy any snapshot that is waiting
   * - 9
     - the ``clk`` side sees the acknowledge and drops its request
   * - 10 to 12
     - the falling request crosses back and the acknowledge falls
   * - 13
     - the ``clk`` side sees the acknowledge low, loads a new snapshot and raises its request
   * - 14 to 16
     - the request crosses and the shadows copy the new snapshot

The reset synchronizer's second flop is high after edge 2, the distribution stages pass it on at edges 3 and 4,
and the ring registers load for the first time at edge 5. An operation sampled at edge 4 or earlier is therefore
ignored, and a shift or an update sampled at edge 5 acts at edge 7. These do not read the shadows.

From edge 16 the shadows hold counter values taken after the release. A capture that acts at edge 17 sees them, and
an operation sampled at edge k acts at k + 2, so the first capture could be sampled at edge 15. The rule that a
capture is sampled at edge 17 or later leaves two cycles of margin, and an earlier capture returns undefined
counter fields.

After the counters have stopped changing for 20 ``ring_clk`` cycles, a capture returns their exact values. The
edge-17 rule, these 20 cycles and the age of a captured value (interface description, Ring registers) hold with
``clk`` at 850 MHz and ``ring_clk`` at 200 MHz or slower.

Scan and test
-------------

The block has five shift groups: the top (group 0) and the slices (``u_sliceN`` is group N + 1). Each group has 8
chains, balanced within 5%, for 40 chains in all. The top uses ``scan_in[7:0]`` and ``scan_out[7:0]``, and
``u_sliceN`` uses bits 8N + 15 to 8N + 8. A slice of 4,255 flops has chains of 531 to 532 flops.

In shift mode group N receives ``scan_clk`` N steps late. Each slice group has its own ``qpc_delay_line`` of 12
``HB4xp67`` cells (one step), placed beside that slice's clock muxes. The four lines are cascaded: group 0 takes
``scan_clk`` directly and the line of group g is fed from that of group g - 1, so the four identical slices shift at
different times. One cell delays about 43 ps at FF and 92 ps at SS (Liberty tables), so one step is about 0.52 ns at
FF and 1.1 ns at SS. With tree skew each step must keep at least 400 ps at FF. The largest offset is four steps,
about 4.4 ns at SS, which is below half the 10 ns shift period. The clock check of the routed top measures the
steps.

Every slice chain starts at a top flop on the group 0 clock, passes a ``DLLx1`` lockup latch on the same clock and
then enters the slice. It leaves the slice into a top flop. Every scan port is therefore timed against the group 0
clock alone, and the latch holds the entering bit for half a period, which covers the largest offset with about
0.6 ns to spare at SS.

Functional paths between groups (for example the dispatch register into a slice port register) are not captured in
shift mode, because ``scan_en`` selects the scan input. The shift constraints cut hold on them by a named exception
with that reason, and the testbench asserts that ``scan_en`` and ``test_mode`` stay high on every shift clock edge.
The slice timing views are written with ``test_mode`` and ``scan_en`` free, so they hold both the functional and the
scan arcs.

Scan flops are swapped in by a script after the floorplan and stitched by location after global placement. Clock
gates are ``ICGx1`` cells behind ``qpc_clock_gate``, with SE driven by ``scan_en``. No chain ends on the first stage
of a synchronizer. In the RTL ``scan_out`` is tied to 0.

In capture mode ``ring_in`` and ``ring_op`` are held idle by case analysis and ``ring_out`` is not timed, because
the tester does not strobe it at capture speed. The ring budgets of 2.0 ns apply in functional mode only.

Floorplan
---------

Slice
~~~~~

The slice core is sized from the synthesized netlist with its flops counted as scan flops and its spare cells
added, for 53% utilization at an aspect of 1.6:1, and the core rows are snapped to the site grid. The slice routes on M1 to M6 and has all pins on
its east edge, which faces the spine.

.. list-table::
   :header-rows: 1

   * - Content
     - Count
     - Area (um2)
   * - synthesized cells with scan flops (depth 6) and 360 spare cells
     - 12,660
     - 2,382
   * - ``fakeregfile_128x64`` (8.36 by 33.6 um)
     - 10
     - 2,809
   * - total
     -
     - 5,191

.. list-table::
   :header-rows: 1

   * - Slice as built
     - Value
   * - core
     - 125.17 by 78.30 um
   * - die (1.08 um margin)
     - 127.33 by 80.46 um, 1.58:1
   * - utilization at floorplan, spare cells included
     - 53.0%
   * - middle band between the macro rows
     - 9.6 um

The macros stand in two rows of five columns along the north and south edges. Each
column holds one pair, the low half along the south edge and the high half along the north edge. The four context
banks are the western columns (bank 0 furthest west) and the replay log is the column nearest the port. Every macro
has its pins toward the east, turned MY, and a channel of about 10 um beside each column holds the interface flops
of both its macros. The two rows take 67.2 um of the 78.3 um core height. The window, F2 and bank mux fill the
middle band and the region east of the rows, and the input FIFO, output queue and ring node sit by the port.

Top
~~~

The top die is 339.01 by 175.50 um. It is derived from the slice abstract: two slices and the spine side by side, and
two slices and a channel one above the other, snapped to the macro grid. The slices form a 2 by 2 array around a
vertical spine 80 um wide. The west slices are placed R0 and the east slices MY, so all four ports face the spine. A
horizontal channel 10.26 um wide runs between the north and south slices on each side and carries the event ports to
the west and the result ports to the east. The spine holds the bus stages, the event buffer by the west channel,
dispatch, the landing FIFOs, the merge, the result buffer by the east channel, and the clock muxes and delay lines
beside each slice's clock pins. The top routes signals on M1 to M7. M8 and M9 carry only power.

A horizontal cut through the spine crosses 1,666 M5 tracks (48 nm pitch) and 1,250 M7 tracks (64 nm pitch), 2,916 in
all. The bus takes 577 of them and the four slice ports (128 event and 128 result bits each) take 1,024, which leaves
1,315 tracks (45%). After the M7 power straps about 40% remains for local routing.

Power grid and IR budget
------------------------

The slice grid uses M1 and M2 rails, M5 straps on a 2.16 um pitch and M6 straps on a 4.32 um pitch. Most of the
slice's drop builds up along the M2 rails between straps, and the 2.16 um pitch halves it against 4.32 um. The M6
straps are the slice's supply pins. The macros' M4 supply bars connect to the M5 straps that cross them. In the top,
M7 straps 0.544 um wide on a 1.92 um pitch land on the slice's M6 pins, the event and result buffers have M5 to M7
straps of their own, and M8 and M9 form a mesh of 1.5 um straps with one strap per rail every 5 um. The bumps stand
in one array at a 50 um pitch, 7 columns by 4 rows, with VDD and VSS alternating like a checkerboard, so each slice
has three bumps of each rail over it. A bump feeds the M9 straps of its rail under its 16 um pad.

The static IR limit is 3% per rail at 1.25 times each mode's peak power. Static drop is proportional to current, so
the limit is 3% / 1.25 = 2.4% at peak power. The drops of the two levels add, so the budget is split: 0.8% for the
slice and 1.6% for the top. IR is analysed at peak power for the functional workload (one event per cycle, a quarter
of them back to back on one queue pair, bus toggling at 50%) and for the shift simulation. The slice is analysed as
``u_slice1`` in these runs, because dispatch steers the workload's back-to-back queue pair (qpn 5) to it, which
gives it about 0.43 events per cycle against about 0.19 at each other slice. In the shift run each slice's chains
carry the random data of the top's scan inputs, which the RTL top wires to the slice's ``scan_in``.

The register files' models have typical views only, so every power and IR figure is an estimate. The sign-off
power check adds the macro power below to each register file's own Liberty power (4.7 mW in the functional window,
0.67 mW in shift), so the slice's own analysis counts a ``fakeregfile_128x64`` at 6.7 mW. At the top a slice counts
at the power that this table implies: its logic power from its own analysis (3.86 mW functional, 1.76 mW shift)
plus ten register files, 23.86 mW and 3.76 mW. The top's own register files count at Liberty plus the table's
figure.

.. list-table::
   :header-rows: 1

   * - Macro power (estimate)
     - Functional
     - Shift
   * - ``fakeregfile_128x64``, each
     - 2.0 mW
     - 0.2 mW
   * - ``fakeregfile_64x64``, each
     - 1.5 mW
     - 0.2 mW
   * - all 44 macros
     - 86 mW
     - 8.8 mW

Releases
--------

Release 1.2 changed the slice after its partition was signed off, by an all-layer ECO on release 1.1's routed slice
(29 gates added, 15 removed, no cell moved), because the slice carried no spare cells. Its RTL change and testbench
checks were patches beside the frozen sources. Release 2.0 is a new base: both levels are built again from RTL with
the credit rule in the slice RTL, the sum-of-products clock mux and spare cells in both levels. Releases 1.0 to 1.3
build from their own commits.

Spare cells
~~~~~~~~~~~

Each level carries spare groups for metal-only changes. A group is 3 ``AO22``, 2 ``NAND2``, 2 ``NOR2``, 2 ``INV``,
1 ``AND3``, 1 ``OA21``, 1 ``BUF`` and 1 scan flip-flop, all RVT at x1 or x2 drive, with two tie cells that hold
every gate input (at most 24 loads each). Outputs are open and the cells are fixed. The flip-flop is clocked by
``clk`` through the clock tree, with D, SI and SE tied, and is in no scan chain, so a change that uses it leaves the
tree as it is. Groups stand on a grid of about 16 um over each level's own logic, off macro halos, channels and bus
stages, inserted after global placement. A change the size of release 1.2's (29 gates, 9 of them ``AO22``) finds
every gate it needs within about 30 um.

Decisions from the protocol models
----------------------------------

The credit rules between top and slices and the ordering and replay rules of the slice pipeline were model-checked
before the RTL was written. The models forced the following rules, each stated above in its own section:

* A slice's result credit counter counts the ``res_credit`` pulses that arrive during its sweep.
* The merge moves a result only when the result buffer has room, and a result credit returns when its result
  leaves the landing FIFO.
* Nothing issues in the cycle of a failed version check, so a younger event of the queue pair cannot pass an older
  one that waits for replay.
* An event that took the just-updated copy is checked against its predecessor's entry in C5, never against an entry
  that it read from the window.
* R1 matches LIVE entries only, the entry in C5 included, and a freed entry keeps its context until its next C3
  write.
* A version of one bit is enough.
* A squashed event keeps its entry as REPLAY, with its age and log index, and replays issue oldest first.
* C3 recounts every in-sequence READ with the pmtu that F2 used.
* C3 bumps the version whenever its epsn differs from F2's, an RNR hold included.

The model runs, their sizes, what they leave out and the counterexamples turned into testbench cases are given in
the document Protocol models.
