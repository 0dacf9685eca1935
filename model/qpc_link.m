const
  SLICES : 2;
  QUEUE_PAIRS : 3;
  EVENT_CREDITS : 2;
  RESULT_CREDITS : 2;
  EVENT_BUFFER_DEPTH : 2;
  RESULT_BUFFER_DEPTH : 2;
  PIPE_DEPTH : 2;
  OUTPUT_DEPTH : 3;
  EVENTS_PER_RUN : 4;
  CONTEXT_MOD : 4;
  QUEUE_MAX : 3;

  -- variant switch, false drops the result credits that reach a slice during its sweep
  CREDITS_IN_SWEEP : true;

type
  slice_t : 0..SLICES-1;
  qp_t : 0..QUEUE_PAIRS-1;
  ordinal_t : 0..EVENTS_PER_RUN-1;
  count_t : 0..EVENTS_PER_RUN;
  value_t : 0..CONTEXT_MOD-1;
  index_t : 0..QUEUE_MAX-1;
  fill_t : 0..QUEUE_MAX;
  event_credit_t : 0..EVENT_CREDITS;
  result_credit_t : 0..RESULT_CREDITS;

  event_t : record
    qp : qp_t;
    ordinal : ordinal_t;
  end;

  result_t : record
    qp : qp_t;
    ordinal : ordinal_t;
    value : value_t;
  end;

  event_queue_t : record
    count : fill_t;
    entry : array [index_t] of event_t;
  end;

  result_queue_t : record
    count : fill_t;
    entry : array [index_t] of result_t;
  end;

  mode_t : enum { SWEEP, RUN };

var
  -- top
  event_buffer : event_queue_t;
  dispatch : array [slice_t] of event_queue_t;
  event_credit : array [slice_t] of event_credit_t;
  credits_seen : array [slice_t] of boolean;
  landing : array [slice_t] of result_queue_t;
  result_buffer : result_queue_t;
  result_credit_owed : array [slice_t] of result_credit_t;

  -- wires between top and slices
  event_wire : array [slice_t] of event_queue_t;
  event_credit_wire : array [slice_t] of event_credit_t;
  result_wire : array [slice_t] of result_queue_t;
  result_credit_wire : array [slice_t] of result_credit_t;

  -- slices
  mode : array [slice_t] of mode_t;
  event_credit_owed : array [slice_t] of event_credit_t;
  input_fifo : array [slice_t] of event_queue_t;
  pipe : array [slice_t] of event_queue_t;
  output_queue : array [slice_t] of result_queue_t;
  result_credit : array [slice_t] of result_credit_t;
  context : array [qp_t] of value_t;

  -- sender and receiver
  accepted : array [qp_t] of count_t;
  returned : array [qp_t] of count_t;
  events_left : count_t;
  resets_left : 0..1;

function slice_of(q : qp_t) : slice_t;
begin
  return q % SLICES;
end;

procedure push_event(var q : event_queue_t; depth : fill_t; e : event_t);
begin
  if q.count >= depth then
    error "event arrives at a full queue";
  end;
  q.entry[q.count] := e;
  q.count := q.count + 1;
end;

procedure remove_event(var q : event_queue_t; i : index_t);
begin
  for j : index_t do
    if j >= i & j + 1 < q.count then
      q.entry[j] := q.entry[j + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure push_result(var q : result_queue_t; depth : fill_t; r : result_t);
begin
  if q.count >= depth then
    error "result arrives at a full queue";
  end;
  q.entry[q.count] := r;
  q.count := q.count + 1;
end;

procedure pop_result(var q : result_queue_t);
begin
  for j : index_t do
    if j + 1 < q.count then
      q.entry[j] := q.entry[j + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure empty_events(var q : event_queue_t);
begin
  undefine q.entry;
  q.count := 0;
end;

procedure empty_results(var q : result_queue_t);
begin
  undefine q.entry;
  q.count := 0;
end;

-- clk reset drops everything in flight, and contexts keep stale data until the sweep
procedure clock_reset();
begin
  empty_events(event_buffer);
  empty_results(result_buffer);
  for s : slice_t do
    empty_events(dispatch[s]);
    event_credit[s] := 0;
    credits_seen[s] := false;
    empty_results(landing[s]);
    result_credit_owed[s] := RESULT_CREDITS;
    empty_events(event_wire[s]);
    event_credit_wire[s] := 0;
    empty_results(result_wire[s]);
    result_credit_wire[s] := 0;
    mode[s] := SWEEP;
    event_credit_owed[s] := 0;
    empty_events(input_fifo[s]);
    empty_events(pipe[s]);
    empty_results(output_queue[s]);
    result_credit[s] := 0;
  end;
  for q : qp_t do
    accepted[q] := 0;
    returned[q] := 0;
  end;
  events_left := EVENTS_PER_RUN;
end;

function quiescent() : boolean;
begin
  if event_buffer.count != 0 | result_buffer.count != 0 then
    return false;
  end;
  for s : slice_t do
    if mode[s] != RUN | dispatch[s].count != 0 | landing[s].count != 0
       | event_wire[s].count != 0 | result_wire[s].count != 0
       | input_fifo[s].count != 0 | pipe[s].count != 0 | output_queue[s].count != 0
       | event_credit_owed[s] != 0 | result_credit_owed[s] != 0
       | event_credit_wire[s] != 0 | result_credit_wire[s] != 0 then
      return false;
    end;
  end;
  return true;
end;

startstate "after reset"
begin
  for q : qp_t do
    context[q] := 0;
  end;
  clock_reset();
  resets_left := 1;
end;

-- sender
ruleset q : qp_t do
  rule "accept event"
    events_left > 0 & event_buffer.count < EVENT_BUFFER_DEPTH
    & forall s : slice_t do credits_seen[s] end
  ==>
  var e : event_t;
  begin
    e.qp := q;
    e.ordinal := accepted[q];
    push_event(event_buffer, EVENT_BUFFER_DEPTH, e);
    accepted[q] := accepted[q] + 1;
    events_left := events_left - 1;
  end;
end;

-- dispatch
rule "steer head event"
  event_buffer.count > 0 & dispatch[slice_of(event_buffer.entry[0].qp)].count = 0
==>
var e : event_t;
begin
  e := event_buffer.entry[0];
  remove_event(event_buffer, 0);
  push_event(dispatch[slice_of(e.qp)], 1, e);
end;

ruleset s : slice_t do
  rule "send event"
    dispatch[s].count > 0 & event_credit[s] > 0
  ==>
  begin
    push_event(event_wire[s], EVENT_CREDITS, dispatch[s].entry[0]);
    remove_event(dispatch[s], 0);
    event_credit[s] := event_credit[s] - 1;
  end;

  rule "receive event credit"
    event_credit_wire[s] > 0
  ==>
  begin
    event_credit_wire[s] := event_credit_wire[s] - 1;
    if event_credit[s] = EVENT_CREDITS then
      error "event credit beyond the input fifo depth";
    end;
    event_credit[s] := event_credit[s] + 1;
    if event_credit[s] = EVENT_CREDITS then
      credits_seen[s] := true;
    end;
  end;

  -- merge
  rule "receive result"
    result_wire[s].count > 0
  ==>
  begin
    push_result(landing[s], RESULT_CREDITS, result_wire[s].entry[0]);
    pop_result(result_wire[s]);
  end;

  rule "merge result"
    landing[s].count > 0 & result_buffer.count < RESULT_BUFFER_DEPTH
  ==>
  begin
    push_result(result_buffer, RESULT_BUFFER_DEPTH, landing[s].entry[0]);
    pop_result(landing[s]);
    result_credit_wire[s] := result_credit_wire[s] + 1;
  end;

  rule "return result credit after reset"
    result_credit_owed[s] > 0
  ==>
  begin
    result_credit_owed[s] := result_credit_owed[s] - 1;
    result_credit_wire[s] := result_credit_wire[s] + 1;
  end;

  -- slice
  rule "finish sweep"
    mode[s] = SWEEP
  ==>
  begin
    for q : qp_t do
      if slice_of(q) = s then
        context[q] := 0;
      end;
    end;
    mode[s] := RUN;
    event_credit_owed[s] := EVENT_CREDITS;
  end;

  rule "return event credit after sweep"
    event_credit_owed[s] > 0
  ==>
  begin
    event_credit_owed[s] := event_credit_owed[s] - 1;
    event_credit_wire[s] := event_credit_wire[s] + 1;
  end;

  rule "receive event"
    event_wire[s].count > 0
  ==>
  begin
    if mode[s] = SWEEP then
      error "event reaches a slice during its sweep";
    end;
    push_event(input_fifo[s], EVENT_CREDITS, event_wire[s].entry[0]);
    remove_event(event_wire[s], 0);
  end;

  rule "issue event"
    mode[s] = RUN & input_fifo[s].count > 0 & pipe[s].count < PIPE_DEPTH
    & OUTPUT_DEPTH - output_queue[s].count > pipe[s].count
  ==>
  begin
    push_event(pipe[s], PIPE_DEPTH, input_fifo[s].entry[0]);
    remove_event(input_fifo[s], 0);
    event_credit_wire[s] := event_credit_wire[s] + 1;
  end;

  ruleset i : index_t do
    rule "commit event"
      i < pipe[s].count
      & !exists j : index_t do j < i & pipe[s].entry[j].qp = pipe[s].entry[i].qp end
    ==>
    var e : event_t;
    var r : result_t;
    begin
      e := pipe[s].entry[i];
      context[e.qp] := (context[e.qp] + 1) % CONTEXT_MOD;
      r.qp := e.qp;
      r.ordinal := e.ordinal;
      r.value := context[e.qp];
      push_result(output_queue[s], OUTPUT_DEPTH, r);
      remove_event(pipe[s], i);
    end;
  end;

  rule "send result"
    output_queue[s].count > 0 & result_credit[s] > 0
  ==>
  begin
    push_result(result_wire[s], RESULT_CREDITS, output_queue[s].entry[0]);
    pop_result(output_queue[s]);
    result_credit[s] := result_credit[s] - 1;
  end;

  rule "receive result credit"
    result_credit_wire[s] > 0
  ==>
  begin
    result_credit_wire[s] := result_credit_wire[s] - 1;
    if mode[s] = RUN | CREDITS_IN_SWEEP then
      if result_credit[s] = RESULT_CREDITS then
        error "result credit beyond the landing fifo depth";
      end;
      result_credit[s] := result_credit[s] + 1;
    end;
  end;
end;

-- receiver
rule "deliver result"
  result_buffer.count > 0
==>
var r : result_t;
begin
  r := result_buffer.entry[0];
  pop_result(result_buffer);
  if r.ordinal != returned[r.qp] then
    error "result out of order on its queue pair";
  end;
  if r.value != (r.ordinal + 1) % CONTEXT_MOD then
    error "result carries the wrong context";
  end;
  returned[r.qp] := returned[r.qp] + 1;
end;

rule "clk reset"
  resets_left > 0
==>
begin
  clock_reset();
  resets_left := 0;
end;

-- a finished run starts again from clean contexts, so that a finished run is not taken for a deadlock
rule "start next run"
  events_left = 0 & quiescent()
==>
begin
  for q : qp_t do
    context[q] := 0;
    accepted[q] := 0;
    returned[q] := 0;
  end;
  events_left := EVENTS_PER_RUN;
end;

invariant "event credits conserved"
  forall s : slice_t do
    event_credit[s] + event_credit_wire[s] + event_wire[s].count + input_fifo[s].count + event_credit_owed[s]
    = (mode[s] = RUN ? EVENT_CREDITS : 0)
  end;

invariant "result credits conserved"
  forall s : slice_t do
    result_credit[s] + result_wire[s].count + landing[s].count
    + result_credit_wire[s] + result_credit_owed[s] = RESULT_CREDITS
  end;

invariant "every accepted event returns"
  quiescent() -> forall q : qp_t do accepted[q] = returned[q] end;
