boathook-qpc interface
======================

``qpc_top`` takes events on a valid/ready port at its west edge and returns results on a valid/ready port at its
east edge. It passes the payload bus from south to north and is read and controlled through a serial register ring.
``qpc_slice`` talks to the top through credit-based ports on its spine-facing edge. The formats of events, contexts
and results and the outcome of each event are given in the specification (sections Formats
and Event processing). Every port is sampled or launched on the rising edge of its clock, and the edge column names
the side of the block where its pins are placed.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Direction
     - Clock
     - Edge
     - Description
   * - ``clk``
     - 1
     - in
     -
     - south
     - core clock, 850 MHz
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - south
     - core reset, active low
   * - ``ring_clk``
     - 1
     - in
     -
     - west
     - ring clock, 200 MHz
   * - ``ring_rst_n``
     - 1
     - in
     - asynchronous
     - west
     - ring reset, active low
   * - ``scan_clk``
     - 1
     - in
     -
     - south
     - shift clock, 100 MHz
   * - ``scan_en``
     - 1
     - in
     - static per mode
     - south
     - 1 selects the scan input of every scan flop
   * - ``test_mode``
     - 1
     - in
     - static per mode
     - south
     - 1 selects the test clocks and bypasses the reset synchronizers
   * - ``scan_in``
     - 40
     - in
     - ``scan_clk``
     - south
     - chain inputs, bits [7:0] top, bits [8N+15:8N+8] ``u_sliceN``
   * - ``scan_out``
     - 40
     - out
     - ``scan_clk``
     - north
     - chain outputs, same numbering
   * - ``evt_valid``
     - 1
     - in
     - ``clk``
     - west
     - an event is offered
   * - ``evt_data``
     - 128
     - in
     - ``clk``
     - west
     - event descriptor
   * - ``evt_ready``
     - 1
     - out
     - ``clk``
     - west
     - the block accepts an event on this edge
   * - ``res_valid``
     - 1
     - out
     - ``clk``
     - east
     - a result is offered
   * - ``res_data``
     - 128
     - out
     - ``clk``
     - east
     - result
   * - ``res_ready``
     - 1
     - in
     - ``clk``
     - east
     - the receiver takes the result on this edge
   * - ``bus_in_valid``
     - 1
     - in
     - ``clk``
     - south
     - payload word valid
   * - ``bus_in_data``
     - 576
     - in
     - ``clk``
     - south
     - payload word from the receive parser
   * - ``bus_out_valid``
     - 1
     - out
     - ``clk``
     - north
     - ``bus_in_valid`` delayed by two cycles
   * - ``bus_out_data``
     - 576
     - out
     - ``clk``
     - north
     - ``bus_in_data`` delayed by two cycles, to the host DMA engine
   * - ``ring_in``
     - 1
     - in
     - ``ring_clk``
     - west
     - serial ring data in
   * - ``ring_op``
     - 2
     - in
     - ``ring_clk``
     - west
     - 0 idle, 1 shift, 2 capture, 3 update
   * - ``ring_out``
     - 1
     - out
     - ``ring_clk``
     - west
     - serial ring data out

In capture mode the ring registers run on ``clk``. ``ring_in`` and ``ring_op`` must then be held at 0 and
``ring_out`` is not valid. The supply pins are listed in the integration notes.

Slice ports
-----------

Every slice port is on the slice's east edge, which faces the spine, on M4. The result port takes the northern part
of the edge, the clocks and resets the middle, and the event port the southern part. Every input is captured by a
flop at the port and every output is driven by a flop.

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Direction
     - Clock
     - Edge
     - Description
   * - ``clk``
     - 1
     - in
     -
     - east
     - core clock from the top's clock mux (``clk`` or delayed ``scan_clk``)
   * - ``ring_clk``
     - 1
     - in
     -
     - east
     - ring clock from the top's clock mux (``ring_clk``, ``clk`` or delayed ``scan_clk``)
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - east
     - synchronized core reset, active low, registered at the port
   * - ``ring_rst_n``
     - 1
     - in
     - ``ring_clk``
     - east
     - synchronized ring reset, active low, registered at the port. With the first ``ring_clk`` edge that samples
       it high counted as edge 0, an operation sampled at edge 0 or earlier is ignored, and a capture may be
       sampled from edge 14 on
   * - ``ring_in``
     - 1
     - in
     - ``ring_clk``
     - east
     - ring data from the previous node
   * - ``ring_op``
     - 2
     - in
     - ``ring_clk``
     - east
     - ring operation, one stage after the top's port register. An operation sampled at edge j acts at edge
       j + 1, with the ``ring_in`` bit present at that edge
   * - ``ring_out``
     - 1
     - out
     - ``ring_clk``
     - east
     - bit 0 of the slice segment, toward the next node
   * - ``scan_en``
     - 1
     - in
     - static per mode
     - east
     - scan enable
   * - ``test_mode``
     - 1
     - in
     - static per mode
     - east
     - test mode, not used by the slice logic
   * - ``scan_in``
     - 8
     - in
     - ``clk`` (shift mode)
     - east
     - chain inputs from the top's lockup latches, connected when scan is inserted
   * - ``scan_out``
     - 8
     - out
     - ``clk`` (shift mode)
     - east
     - chain outputs
   * - ``evt_valid``
     - 1
     - in
     - ``clk``
     - east
     - an event is sent, one cycle per event
   * - ``evt_data``
     - 128
     - in
     - ``clk``
     - east
     - event descriptor
   * - ``evt_credit``
     - 1
     - out
     - ``clk``
     - east
     - one-cycle pulse, returns one event credit
   * - ``res_valid``
     - 1
     - out
     - ``clk``
     - east
     - a result is sent, one cycle per result
   * - ``res_data``
     - 128
     - out
     - ``clk``
     - east
     - result
   * - ``res_credit``
     - 1
     - in
     - ``clk``
     - east
     - one-cycle pulse, returns one result credit

The slice parameter ``WINDOW_DEPTH`` is 6 and can be set from 6 to 12. It changes no port.

Handshakes
----------

Events
~~~~~~

An event is transferred on every rising ``clk`` edge at which ``evt_valid`` and ``evt_ready`` are both high.
``evt_ready`` is a register and does not depend on ``evt_valid`` in the same cycle. The sender may raise or drop
``evt_valid`` in any cycle. ``evt_ready`` is low while any of the following holds:

* ``rst_n`` is asserted, from the second ``clk`` edge after it falls (the third when the assertion misses the
  synchronizer's first flop) until the logic has left reset,
* the reset sweep runs or any slice has not yet returned all 6 event credits after a reset,
* 60 or more events are stored in the event buffer after the last edge (the input, read and output registers are
  not counted),
* ``evt_enable`` is 0, as seen through its synchronizer.

After a ``clk`` reset ``evt_ready`` rises at the 141st ``clk`` edge after ``rst_n`` rises, or one edge later when
the release misses the synchronizer's first flop. An event offered on the next edge is accepted.

Results
~~~~~~~

A result is transferred on every rising ``clk`` edge at which ``res_valid`` and ``res_ready`` are both high. Once
``res_valid`` is high it stays high, with ``res_data`` unchanged, until the transfer. The one exception is a reset:
``res_valid`` falls on the second (or third) ``clk`` edge after ``rst_n`` falls, and the result is dropped. Both
``evt_ready`` and ``res_valid`` change only on a rising ``clk`` edge, also during a reset. ``rst_n`` must stay low
for at least 8 ``clk`` cycles with ``clk`` running. ``res_ready`` may stay low for any
time. The block then fills its result buffer, landing FIFOs, output queues, window, input FIFOs and event buffer in
turn and drops ``evt_ready``. No event or result is lost.

Results of one queue pair leave in the order in which their events were accepted. The order of results of
different queue pairs is free, and a checker must compare per queue pair.

Payload bus
~~~~~~~~~~~

The bus has no handshake and no reset. The word and valid bit captured at edge n are driven on ``bus_out_data``
and ``bus_out_valid`` after edge n + 1 and are captured by the receiver at edge n + 2. ``bus_out_data`` is
meaningful only while ``bus_out_valid`` is high. Neither reset nor any ring operation affects the bus. After
power-up ``bus_out_valid`` is unknown until ``bus_in_valid`` has been driven for two cycles.

Slice credits
~~~~~~~~~~~~~

The top sends an event to a slice (``evt_valid`` high for one cycle) only when it holds an event credit for that
slice. It starts with none. After a reset sweep the slice returns its 6 initial credits with 6 ``evt_credit``
pulses, and one pulse on the edge after each event issues from its input FIFO, an event that passes the empty FIFO
included. An initial credit waits in every cycle in which an event waits to issue (an event in the input FIFO, or
one in the port register), so an initial credit and an issue never share an edge. Every credit therefore comes back
exactly once, whatever the sender's timing, and a credit can be spent on the edge after its pulse arrives, also
while initial credits are still due. With no event sent before the last initial credit, the 6 pulses come on 6
consecutive cycles. In release 1.1 the initial credits came on 6 fixed cycles, and a credit returned for an issue in
one of them merged with that cycle's pulse and was lost, so the top sent nothing until all 6 had returned. The top
still waits for all 6 (``evt_ready``). The slice sends a result only when it holds a result credit. Its result
credit counter is cleared by reset and counts every ``res_credit`` pulse, those that arrive during the sweep
included. The top sends 4 ``res_credit`` pulses, one per cycle, from the first cycle after reset, then one for each
result that leaves the slice's landing FIFO. A result credit can be spent in the cycle after it reaches the slice's
port register. A credit spent and a credit returned on the same edge leave the counter unchanged.

Ring
~~~~

``ring_in`` and ``ring_op`` are sampled on every ``ring_clk`` edge. An operation sampled at edge k acts at edge
k + 2, with the ``ring_in`` bit sampled with it. Operations may follow each other in consecutive cycles in any
order.

Edges after a ring reset are counted from the first ``ring_clk`` edge after ``ring_rst_n`` rises, with the rise
at least 100 ps ahead of that edge. The ring registers leave reset after edge 4, so an operation sampled at edge 4
or earlier is ignored and one sampled at edge 5 acts at edge 7. Shift and update may be sampled from edge 5 on. A
capture must be sampled at edge 17 or later, because the shadows hold counter values taken after the release only
from edge 16 on, and a capture sampled earlier returns undefined counter fields.

Every segment shifts toward ``ring_out``. The ring position of a bit is its distance from ``ring_out``: bit 0 of
``u_slice3`` is position 0 and bit 129 of the top segment is position 773. After a capture sampled at edge k, the
bit at position p is on ``ring_out`` from edge k + 3 + p to edge k + 4 + p when a shift is sampled at each edge k + 1
to k + p. A bit shifted in with the first of 774 consecutive shifts ends at position 0, and the one shifted in with
the last ends at position 773. A full access is therefore a capture, 774 shifts (reading position p while writing
position p) and an update.

Capture loads every segment, so a partly shifted ring is overwritten. Update copies only the enable bits of each
segment into the enable registers. Counters are read-only, and the counter bits of the segment are ignored by
update. To leave an enable unchanged, the value read for it must be shifted back in.

Ring registers
--------------

Each table gives the ring position of the field's bit 0 (least significant bit) and its last bit. The least
significant bit of a counter leaves first. Reset value is the value of the register behind the field. Every shift
segment bit is 0 after a ring reset.

Top node
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Segment bits
     - Ring position
     - Width
     - Reset value
     - Meaning
   * - [0]
     - 644
     - 1
     - 1 (ring reset)
     - ``evt_enable``: 0 holds ``evt_ready`` low
   * - [1]
     - 645
     - 1
     - 1 (ring reset)
     - ``count_enable``: 0 stops the top counters
   * - [33:2]
     - 646 to 677
     - 32
     - 0 (core reset)
     - accepted events (transfers on the event port)
   * - [65:34]
     - 678 to 709
     - 32
     - 0 (core reset)
     - returned results (transfers on the result port)
   * - [97:66]
     - 710 to 741
     - 32
     - 0 (core reset)
     - cycles with ``evt_ready`` low, out of reset
   * - [129:98]
     - 742 to 773
     - 32
     - 0 (core reset)
     - bus words (cycles with ``bus_out_valid`` high)

Slice nodes
~~~~~~~~~~~

The slice segment has 161 bits. Its ring position is the segment bit plus the base of its instance: 483 for
``u_slice0``, 322 for ``u_slice1``, 161 for ``u_slice2`` and 0 for ``u_slice3``.

.. list-table::
   :header-rows: 1

   * - Segment bits
     - Ring position
     - Width
     - Reset value
     - Meaning
   * - [0]
     - base
     - 1
     - 1 (ring reset)
     - ``count_enable``: 0 stops the slice counters
   * - [32:1]
     - base + 1 to base + 32
     - 32
     - 0 (core reset)
     - committed events (results committed at C5, any status, NOT_RESIDENT included)
   * - [64:33]
     - base + 33 to base + 64
     - 32
     - 0 (core reset)
     - squashes (failed version checks)
   * - [96:65]
     - base + 65 to base + 96
     - 32
     - 0 (core reset)
     - replayed events (replays issued)
   * - [128:97]
     - base + 97 to base + 128
     - 32
     - 0 (core reset)
     - NAKs (committed NAK_SEQ or RNR_NAK)
   * - [160:129]
     - base + 129 to base + 160
     - 32
     - 0 (core reset)
     - duplicates (committed DUPLICATE)

Counters wrap at 2^32. A counter counts only while its node's ``count_enable`` is 1, as seen in ``clk`` through its
synchronizer. A captured counter value comes from the node's shadow, which is refreshed continuously. It is a value
that the counter held at most 12 ``ring_clk`` cycles before the edge at which the capture acts, and the counters
of different nodes are not sampled at one instant. After the counters have stopped changing for 20 ``ring_clk`` cycles, a capture returns their exact values.
During a core reset, and until the first refresh after it, the captured counter values are undefined. The
counters restart from 0 on the fifth ``clk`` edge after ``rst_n`` rises (or the sixth, as for ``evt_ready``), so
the count of cycles with ``evt_ready`` low after a reset includes the reset sweep, and the bus word count includes
the words that pass from that edge on. When ``evt_ready`` rises at edge 141, the counter of cycles with ``evt_ready``
low counts at edges 5 to 141 and reads 137.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Case
     - Outcome
   * - queue pair
     - events on one queue pair in consecutive cycles
     - each event sees the context left by the one before it, as if applied one at a time
   * - queue pair
     - event directly behind an event whose final epsn differs from its speculative one (RNR_NAK, READ after a
       MODIFY of pmtu)
     - the later events on that queue pair are squashed and replayed. Results and contexts are as in the row
       above, the slice's squash and replay counters advance and the latency grows.
   * - queue pair
     - events on different queue pairs
     - independent. The order of their results is free, also within one slice after a replay.
   * - queue pair
     - resident and non-resident events with equal qpn[10:0]
     - independent, because a NOT_RESIDENT event neither reads, forwards nor writes a context
   * - window entry
     - entry freed at C5 and a new allocation at I0
     - the entry can be allocated from the cycle after it is freed. It keeps its context until the new event's C3
       writes it, so an event that matched the old occupant in C5 still reads that context in F2.
   * - window entry
     - failed version check
     - the squashed entries are kept as REPLAY with their age and log index and are reissued into the same
       entries, oldest first, starting two cycles after the check
   * - issue (I0)
     - replay pending and a new event waiting
     - the replay issues first, and new events wait until the last replay has issued
   * - issue (I0)
     - failed version check and any event ready to issue
     - nothing issues in that cycle, neither a replay nor a new event
   * - queue pair
     - READ issued up to four cycles after a MODIFY of pmtu on its queue pair
     - the READ's count uses the new pmtu, whichever copy of the context it took
   * - context bank
     - bank write at W4 and bank read at I0 to the same row on the same edge
     - the read returns the old word, and the event takes the new context from the window, where the writer
       stays until C5
   * - context bank
     - reset sweep and events
     - no event issues during the sweep
   * - replay log
     - write at S0 and replay read
     - never the same entry, because an entry stays live from S0 to its commit and at most 12 of the 128 are
       live
   * - event buffer
     - write and read on one edge
     - an empty buffer is bypassed by a register, so no read returns the entry being written
   * - output queue
     - results while ``res_ready`` is low
     - every event in flight, squashed ones included, has an output queue entry reserved at issue, so nothing
       stalls after I0
   * - merge
     - result buffer nearly full
     - the merge moves a result only when the result buffer has room, and the landing FIFO holds the rest
   * - merge
     - results in several landing FIFOs in one cycle
     - one result per cycle, round robin over the slices, and the order between slices is free
   * - credit counters
     - credit spent and credit returned on one edge
     - both counted, the count is unchanged
   * - result credit register
     - initial credits after reset and credits of results leaving a landing FIFO
     - never at once, because no event reaches a slice before ``evt_ready`` has risen
   * - ring node
     - capture while counters change
     - the capture returns shadow values, each at most one refresh old
   * - ring node
     - update that changes ``count_enable`` or ``evt_enable``
     - the change reaches ``clk`` after two or three ``clk`` cycles, and events within that time may or may
       not be counted or accepted
   * - ring node
     - ring operation sampled in the first 4 ``ring_clk`` edges after ``ring_rst_n`` rises
     - ignored
   * - ring node
     - capture sampled at edges 5 to 16 after ``ring_rst_n`` rises
     - not allowed, the counter fields are undefined
   * - core and ring resets
     - either reset during traffic or ring operations
     - as in the specification, section Reset of one domain alone, and the other domain continues
   * - payload bus
     - any reset, stall or ring operation
     - none, and every word leaves two cycles after it enters
