Protocol models
===============

The ordering, credit and replay rules of boathook-qpc are checked by two explicit-state Murphi models. The message model (``model/qpc_link.m``) covers the credits, events and results that pass
between dispatch, the slices and the merge, across a ``clk`` reset. The pipeline model (``model/qpc_pipe.m``)
follows one slice cycle by cycle from I0 to C5, with its window, just-updated register, output queue and replay
log, and the forwarding, version check, squash and replay rules of the specification (Slice pipeline).

Both models are run by ``make model``, outside CI. The target installs the Debian package ``rumur`` when it is
missing, translates each model to C, compiles it with ``gcc -O2 -mcx16`` and runs it with 4 threads and a limit of
2,400 s. A run that finds an error or does not finish fails the target. Each model has variant switches, constants
that are ``true`` in the design, and the pipeline model's ``WITH_PMTU`` adds READ and MODIFY to its events. The
target also builds each variant with one switch turned off and requires that it fails with its own error, so every
check is seen to fail once on a bad design. One more variant lowers the pipeline model's ``ALLOCATED_LIMIT`` by one
and must fail, which shows that the bound is reached. Variants run on one thread, which gives the shortest
counterexample.
Generated sources, binaries and logs stay in ``build/model``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
     - Outcome
   * - ``qpc_link``
     - 2 slices, 3 queue pairs, 4 events per run, one reset
     - 6,744,028
     - 39 s
     - no error
   * - ``qpc_pipe``
     - window 4, output queue 4, 2 queue pairs, 4 events per run
     - 690,373
     - 28 s
     - no error
   * - ``qpc_pipe_five_events``
     - window 3, output queue 3, 2 queue pairs, 5 events per run
     - 3,214,070
     - 98 s
     - no error
   * - ``qpc_pipe_pmtu``
     - window 3, output queue 3, 2 queue pairs, 4 events per run, READ and MODIFY
     - 6,929,834
     - 170 s
     - no error
   * - ``qpc_pipe_window_six``
     - window 6, output queue 6, 1 queue pair, 5 events per run
     - 1,347,943
     - 156 s
     - no error
   * - ``qpc_pipe_six_events``
     - window 6, output queue 6, 1 queue pair, 6 events per run
     - 8,617,545
     - 1,033 s
     - no error
   * - ``qpc_link_credits_dropped``
     - as ``qpc_link``, result credits dropped during the sweep
     - 10
     - 0 s
     - fails, result credits conserved
   * - ``qpc_pipe_no_rnr_bump``
     - as ``qpc_pipe``, no version bump on an RNR hold
     - 113,239
     - 6 s
     - fails, committed status differs
   * - ``qpc_pipe_check_any_copy``
     - as ``qpc_pipe``, every forwarded event checked against the entry it read
     - 228,037
     - 12 s
     - fails, oldest event in flight squashed
   * - ``qpc_pipe_issue_in_squash_cycle``
     - as ``qpc_pipe``, issue allowed in the cycle of a failed check
     - 109,633
     - 6 s
     - fails, older event waits for replay
   * - ``qpc_pipe_squash_keeps_stages``
     - as ``qpc_pipe``, squashed events left in their stage registers
     - 42,179
     - 2 s
     - fails, a live entry is in one stage
   * - ``qpc_pipe_no_read_recount``
     - as ``qpc_pipe_pmtu``, no READ recount in C3
     - 2,069,668
     - 120 s
     - fails, committed context differs
   * - ``qpc_pipe_allocated_limit_low``
     - as ``qpc_pipe_window_six``, ``ALLOCATED_LIMIT`` 4
     - 3,905
     - 1 s
     - fails, allocated entries within the limit

Times are wall-clock, on 4 threads for the design runs and one thread for the variants, on a machine shared with
other jobs. The whole target takes about 30 minutes.

Message model
-------------

The model holds the top's event buffer, the dispatch register and event credit counter of each slice, the landing
FIFOs, the merge and the result buffer, and in each slice the input FIFO, the issued events, the output queue and
the result credit counter. Each port between top and slice is a wire that holds the messages in flight on it, in
order. Every step of the model is one action of one unit, so every interleaving of the units is explored. A message
that reaches a unit in a state that does not expect it is an error.

.. list-table::
   :header-rows: 1

   * - Message
     - From, to
     - Unexpected when
   * - event
     - dispatch register, slice input FIFO
     - the slice is sweeping, or its input FIFO is full
   * - event credit
     - slice I0 or sweep end, top credit counter
     - the counter already holds the input FIFO depth
   * - result
     - slice output queue, landing FIFO
     - the landing FIFO is full
   * - result credit
     - merge or reset, slice credit counter
     - the counter already holds the landing FIFO depth

Queue pairs 0 and 2 belong to slice 0 and queue pair 1 to slice 1, so results collide at the merge and two queue
pairs share one slice. A slice issues an event from its input FIFO into a set of two events in flight, returning an
event credit, and commits any event in flight whose queue pair has no older event in flight. Issue waits while the
output queue has no more free entries than there are events in flight. Each context is a counter modulo 4 that
every event increments, and the result carries the new value.

A ``clk`` reset is one step that empties every buffer, FIFO, register and wire, clears the event credit counters in
the top and the result credit counters in the slices, and leaves the contexts stale. Each slice then sweeps its
contexts to zero and returns its event credits one at a time. From the first step after reset the top returns the
result credits of every slice one at a time, while the slices are still sweeping. ``evt_ready`` stays low until
every event credit counter has reached its full value once.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - slices
     - 2
     - 4
   * - queue pairs
     - 3
     - 2,048 resident
   * - event credits and input FIFO
     - 2
     - 6
   * - result credits and landing FIFO
     - 2
     - 4
   * - event buffer and result buffer
     - 2 each
     - 64 each
   * - events in flight in a slice
     - 2
     - 8
   * - output queue
     - 3
     - 8
   * - events per run
     - 4
     - unbounded
   * - resets
     - 1, at any step
     - any

The model checks the following:

* Event credits are conserved. For each running slice, the top's credits, the credits on the wire, the events on
  the wire, the events in the input FIFO and the credits still to be returned after the sweep add up to the input
  FIFO depth, and to zero while the slice sweeps.
* Result credits are conserved. The slice's credits, the results on the wire, the landing FIFO entries, the credits
  on the wire and the credits that the top still owes after reset add up to the landing FIFO depth at every step.
* No message is unexpected, as in the table above, and no queue overflows.
* Results leave the block in order per queue pair, each exactly once, and carry the context that one event at a time
  gives, counted from zero after the sweep.
* When nothing is in flight, every accepted event has returned its result.
* No deadlock. A run that has returned all its events starts the next run from zeroed contexts, so only a state in
  which nothing can move while work is left is reported.

The model leaves out cycle timing: the credit round trips, the ``evt_ready`` threshold and the credit pulse of one
per cycle are covered by the Sizes and margins section of the specification, not here. The reset reaches every
register of top and slices on one edge, as the specification states, and is modelled as one step. The register ring,
the payload bus and the event fields other than the queue pair are not modelled. The slice's pipeline is the set of
two events in flight, which the pipeline model covers in detail.

No error was found. The variant ``CREDITS_IN_SWEEP = false``, in which a slice ignores result credits that arrive
during its sweep, fails after the top's first credit pulse. With the 128-cycle sweep every one of the 4 credits
arrives during the sweep, so the slice would never send a result.

Pipeline model
--------------

The model advances one slice by one ``clk`` edge per step. Every stage reads the state from before the edge. Each
step the sender may put one event into S0, the output queue may release one result, and I0 may allocate any free
window entry, which covers every allocation order.

.. list-table::
   :header-rows: 1

   * - State
     - Contents
   * - replay log
     - the event of each slice sequence index from S0 to C5
   * - input FIFO
     - the events not yet issued, in order (the model keeps each event once, in the log)
   * - window entry
     - FREE, LIVE or REPLAY, version, sequence index, registered bank data, the match registered in R1, the version
       read in F2, the context from F2 and then C3, and the status
   * - stage registers
     - R1, F2, C3, W4 and C5, each empty or naming a window entry
   * - just-updated register
     - F2's output: entry, version and context
   * - bank
     - one context per queue pair
   * - output queue
     - the number of results waiting

The context is reduced to the fields that decide speculation: epsn modulo 3, a receive credit of one bit and a pmtu
of one bit. Every SEND is a whole message (first and last), so an in-sequence SEND needs a credit. A POST_RECV sets
the credit. With epsn modulo 3, an event one ahead of epsn gets NAK_SEQ and one behind gets DUPLICATE. Both queue
pairs start in RTS with epsn 0, no credit and pmtu 0, so the first SEND without a POST_RECV ahead of it gets RNR_NAK.
The ``qpc_pipe_pmtu`` run adds READ and MODIFY. A READ asks for 512 bytes, which is 2 packets at pmtu 0 (256 bytes)
and 1 packet at pmtu 1. A MODIFY sets epsn to 0 and pmtu to 0 or 1, and keeps the state RTS.

The pipeline follows the specification (Slice pipeline). R1 registers the youngest match among the event in F2 and
the older LIVE window entries of its queue pair, or the bank when there is none, and computes a READ's packet count
from the pmtu in the bank data. F2 takes its context from the just-updated register, the matched entry or the bank
data, runs the sequence check, advances epsn of an in-sequence SEND by 1 and of an in-sequence READ by R1's count,
and applies MODIFY. C3 computes the credit and the status, recounts an in-sequence READ with the pmtu of the context
that F2 used, takes the credit from the event one ahead when that event has the same queue pair, holds epsn on an
RNR_NAK and bumps the version when its epsn differs from F2's. W4 checks an event that took the just-updated copy
against the version of the entry in C5 and writes the bank unless the check failed. A failed check marks the event
and every younger LIVE event of its queue pair REPLAY, empties their stage registers and stops issue for that cycle.
C5 checks the result, counts it into the output queue and frees the entry. I0 reissues the oldest REPLAY entry into
its own entry, or else issues the FIFO head into a free entry while no entry is REPLAY and the output queue has more
free entries than there are allocated entries. Allocation and reissue advance the entry's version.

The model checks the following:

* At C5 every result equals the one that applying the queue pair's events one at a time, in arrival order, gives:
  status, epsn, credit and pmtu. No event commits while an older event of its queue pair is still in the log.
* When no entry is allocated, the bank holds the one-at-a-time context of every queue pair.
* The oldest event in flight is never squashed.
* A LIVE entry is named by one of the stage registers R1 to C5, and a FREE or REPLAY entry by none.
* After every edge at most ``ALLOCATED_LIMIT`` (5) entries are allocated, one for each stage from R1 to C5. I0
  allocates in the next cycle, which gives the bound of 6 in the specification (Window depth).
* The output queue never overflows.
* An event that took the just-updated copy finds, at W4, the entry it read in C5. A matched older entry is in C3, W4
  or C5 when R1 registers the match, so F2 reads a final context. No younger event of a queue pair is ahead of an
  older one in the pipeline, and no older event of the queue pair waits for replay while an event is in R1. The C3
  bypass is taken only by events that took the just-updated copy.
* No value is read before it is written. Idle fields are undefined, so a read of a freed or squashed entry's data is
  an error.
* No deadlock, as in the message model.

.. list-table::
   :header-rows: 1

   * - Size
     - ``qpc_pipe``
     - ``qpc_pipe_five_events``
     - ``qpc_pipe_pmtu``
     - ``qpc_pipe_window_six``
     - Design
   * - opcodes
     - SEND, POST_RECV
     - SEND, POST_RECV
     - SEND, POST_RECV, READ, MODIFY
     - SEND, POST_RECV
     - all
   * - queue pairs
     - 2
     - 2
     - 2
     - 1
     - 512 per slice
   * - window entries
     - 4
     - 3
     - 3
     - 6
     - 6
   * - output queue
     - 4
     - 3
     - 3
     - 6
     - 8
   * - input FIFO
     - 2
     - 2
     - 2
     - 2
     - 6
   * - events per run
     - 4
     - 5
     - 4
     - 5
     - unbounded
   * - version
     - 1 bit
     - 1 bit
     - 1 bit
     - 1 bit
     - 1 bit is enough

The limit was 300 s when these sizes were chosen. A window of 4 with 5 events took 278 s for 7.7 million states,
too close to that limit, so the five-event run uses a window of 3. With READ and MODIFY, a window of 4 did not
finish within it, so that run also uses a window of 3.

The stages from I0 to C5 are the design's, but the window, the output queue and the events per run are scaled
down, and each of them also caps the allocated entries. With a window of 3 or 4 the window is below the bound of 5
and can fill, which the design's window never does, so in those runs the count holds by size alone and the stage
invariant is the check that matters. ``qpc_pipe_window_six`` has the design's depth of 6 and an output queue
of 6, so that only the pipeline limits the count, as in the design. Its 5 events fill R1 to C5, as
``qpc_pipe_allocated_limit_low`` shows, but cannot exceed them. ``qpc_pipe_six_events`` gives the same window a
sixth event, one more than R1 to C5 can hold, and no edge leaves more than 5 entries allocated. It needs about 17
minutes, so the limit of a run is 40 minutes. The run with 2 queue pairs was not tried again. The bound for more
events rests on the stage invariant, which every run checks, and on the issue rule that allocates nothing new while
an entry is REPLAY (specification, Window depth).

The model leaves out the QP states and BAD_STATE, a MODIFY to any epsn but 0, QUERY, NOT_RESIDENT, msn and the NAK
and duplicate counters. READ and MODIFY are checked only in the run with a window of 3. The credit stands for every
field that C3 computes and bypasses. It also leaves out the reset sweep, the result credits (the output queue drains
at random instead) and the top. The replay log index is the arrival number and never wraps, and the depth of 128
entries rests on the count in the specification (Replay log).

No error was found in the design. Each variant fails as follows:

* ``FIX_RNR_BUMP = false`` (Design review, finding 3). An event that took the just-updated copy behind an RNR_NAK
  commits with its predecessor's advanced epsn.
* ``FIX_CHECK_PREDECESSOR = false`` (Design review, finding 12). Every event that read a window entry compares its
  version with that entry at W4. The entry may have been freed and allocated again, so an event that read a final
  context is squashed, and it is then the oldest event in flight.
* ``FIX_READ_RECOUNT = false``. C3 keeps R1's count. A READ directly behind a MODIFY that raised pmtu commits with
  epsn advanced by the count of the old pmtu.
* ``HOLD_ISSUE_ON_SQUASH = false``. An event of the same queue pair that issues in the cycle of a failed check is
  not squashed. It reaches R1 while its older event waits for replay, reads stale data from the bank and, with the
  structural checks removed, commits ahead of that event.
* ``EMPTY_SQUASHED_STAGES = false``. A squashed event stays in its stage register while its entry is REPLAY. Three
  SENDs without credit on one queue pair in cycles 0, 1 and 4 fail when the second is squashed in cycle 6 and the
  third, then in R1, moves on to F2.
* ``ALLOCATED_LIMIT = 4``. Five SENDs on one queue pair in cycles 0 to 4 hold five entries, R1 to C5, in cycle 6.
  Any run at one event per cycle reaches this, so it needs no bench case of its own.

Decisions for the specification
-------------------------------

Each rule below was either needed for the models to pass or had to be settled to write them. The specification
must state them.

.. list-table::
   :header-rows: 1

   * - Rule
     - Shown by
   * - A slice's result credit counter is cleared by reset and counts every ``res_credit`` pulse, including those
       that arrive during its sweep.
     - ``qpc_link_credits_dropped``
   * - The merge takes a result from a landing FIFO only when the result buffer has room, and the result credit
       returns when the result leaves the landing FIFO.
     - ``qpc_link``
   * - The top's event buffer feeds dispatch in order, and an event whose slice's dispatch register is still full
       holds the buffer. This cannot deadlock, because every slice drains without waiting for another.
     - ``qpc_link``
   * - Nothing issues at I0 in the cycle of a failed version check, neither a replay nor a new event. The check
       result therefore reaches the issue enable in the same cycle. It is a compare of one version bit against a
       registered value.
     - ``qpc_pipe_issue_in_squash_cycle``
   * - A window entry keeps its context when C5 frees it, until the entry's next C3 writes it. An event whose I0
       bank read meets its predecessor's W4 write on one edge matches that predecessor in C5 and reads its entry
       in F2 in the cycle after it was freed.
     - ``qpc_pipe``, undefined-read check
   * - R1 matches LIVE entries only, including the entry in C5. The event in F2 takes precedence, then the youngest
       older entry.
     - ``qpc_pipe``
   * - The just-updated register carries the version of its entry as F2 read it. An event that took it compares
       that version at W4 with the version of the entry in C5, which is always its predecessor.
     - ``qpc_pipe``, ``qpc_pipe_check_any_copy``
   * - One version bit is enough. Between the read of the just-updated copy and the check, only the predecessor's
       C3 can change its version. Advancing the version at allocation is allowed but not needed.
     - ``qpc_pipe``
   * - The C3-to-C3 bypass is taken exactly by events that took the just-updated copy, so C3 may select it with the
       match registered in R1 instead of a new compare of resident indices.
     - ``qpc_pipe``
   * - A squashed event keeps its entry in state REPLAY with its sequence index. Replays issue oldest first by
       sequence index into their own entries and read the bank again.
     - ``qpc_pipe``
   * - C3 recounts every in-sequence READ with the pmtu of the context that F2 used, not only a READ that took the
       just-updated copy. A READ issued up to four cycles after a MODIFY reads the bank before the MODIFY's write,
       so R1's count uses the old pmtu, whichever copy F2 takes. The READ's own result is then correct from C3, and
       only an event that took its just-updated copy is squashed.
     - ``qpc_pipe_pmtu``, ``qpc_pipe_no_read_recount``
   * - The output queue condition counts every allocated entry. Entries in REPLAY make no difference, because no new
       event issues while one exists.
     - ``qpc_pipe`` passes with either count

Counterexamples as bench cases
------------------------------

Each scenario below is given in slice cycles, counted from the cycle in which the first event is captured in S0.
Without contention, events presented to ``evt_data`` on consecutive cycles reach S0 on consecutive cycles, so the
same gaps apply at the top's input. All events of a scenario go to one queue pair in state RTS with epsn P, unless
the scenario says otherwise. "No credit" means receive credits 0.

Back-to-back SENDs under an RNR hold (Design review, finding 3)
  The queue pair has no credit. SEND (first, last, PSN P) in cycle 0 and the same SEND again in cycle 1. The first
  gets RNR_NAK in C3 (cycle 4) and its version is bumped. The second took the just-updated copy with epsn P+1, so
  its check fails at W4 in cycle 6, and it is replayed. Expected: two RNR_NAK results in order, epsn P in both,
  nak_count up by 2, dup_count unchanged, squash and replay counters each up by 1. Without the bump the second
  result is DUPLICATE and epsn P+1 is written to the bank. With PSN P+1 for the second SEND, the expected results
  are RNR_NAK then NAK_SEQ.

Window copy of a committed predecessor (Design review, finding 12)
  The queue pair has no credit. SEND PSN P in cycles 0 and 3, and any event of the same slice in cycle 6. The
  second SEND matches the first's entry in W4 at R1 (cycle 5) and reads its final context in cycle 6, while the
  first commits. The first's entry is free from cycle 7 and may be taken by the third event. Expected: two RNR_NAK
  results, epsn P, and no squash. With the check against the entry it read, the second SEND is squashed in cycle 8
  as the oldest event in flight.

Issue in the cycle of a failed check
  The queue pair has no credit. SEND PSN P in cycles 0, 1 and 5. The second fails its check at W4 in cycle 6, the
  cycle in which the third would issue. Expected: three RNR_NAK results in order, epsn P, and the squash counter up
  by at least 1. If the third issues in cycle 6, it commits before the second.

READ behind a MODIFY that raises pmtu
  The queue pair is in RTS with pmtu 0 (256 bytes). MODIFY (new_state RTS, PSN field E, new_pmtu 1) in cycle 0 and
  READ (PSN E, length 512) in cycle 1. R1 counts 2 packets from the bank's pmtu, F2 advances epsn to E+2, and C3
  recounts 1 packet with pmtu 1, so epsn becomes E+1 and the READ's version is bumped. Expected: ACK, then ACK with
  epsn E+1, and no squash. Add a WRITE (PSN E+1) in cycle 2: it took the READ's just-updated copy, is squashed and
  replayed once, and gets ACK with epsn E+2. Without the recount the READ commits with epsn E+2. Repeat with the
  READ in cycles 2, 3 and 4 after the MODIFY, which take the window copy and must give the same results.

Bank read on the edge of the predecessor's write
  Two events of one queue pair in cycles 0 and 4, for example POST_RECV (count 1) and then SEND PSN P. The second
  reads the bank at the edge that ends cycle 5, the edge of the first's write, and gets the old word. It matches
  the first in C5 in cycle 6 and reads that entry in cycle 7, after it was freed. Expected: ACK, then ACK with
  epsn P+1 and credits back to their starting value, and no squash. Repeat with a third event of another queue
  pair in cycle 6, which may take the freed entry.

Result credits during the reset sweep
  Assert ``rst_n`` while every slice has results waiting and ``res_ready`` is low. After release, keep
  ``res_ready`` high and send one event per cycle to a single queue pair as soon as ``evt_ready`` rises. Expected:
  no result from before the reset, every new result in order, and one result per cycle after the first. A slice
  that lost a result credit during its sweep returns fewer than one result per cycle, and one that lost all four
  returns none.
