const
  QUEUE_PAIRS : 2;
  WINDOW_DEPTH : 4;
  FIFO_DEPTH : 2;
  OUTPUT_DEPTH : 4;
  EVENTS_PER_RUN : 4;
  PSN_MOD : 3;
  VERSION_MOD : 2;

  -- allocated entries after an edge, one for each stage from R1 to C5
  ALLOCATED_LIMIT : 5;

  -- adds READ of two packets at pmtu 0 and one at pmtu 1, and MODIFY to epsn 0 with either pmtu
  WITH_PMTU : false;

  -- variant switches, true is the design
  FIX_RNR_BUMP : true;
  FIX_READ_RECOUNT : true;
  FIX_CHECK_PREDECESSOR : true;
  HOLD_ISSUE_ON_SQUASH : true;
  EMPTY_SQUASHED_STAGES : true;

type
  qp_t : scalarset(QUEUE_PAIRS);
  entry_t : scalarset(WINDOW_DEPTH);
  seq_t : 0..EVENTS_PER_RUN-1;
  count_t : 0..EVENTS_PER_RUN;
  psn_t : 0..PSN_MOD-1;
  version_t : 0..VERSION_MOD-1;
  kind_t : 0..2*PSN_MOD+3;
  packets_t : 1..2;

  opcode_t : enum { SEND, POST_RECV, READ, MODIFY };
  status_t : enum { ACK, DUPLICATE, NAK_SEQ, RNR_NAK };
  check_t : enum { IN_SEQUENCE, AHEAD, BEHIND };
  source_t : enum { BANK, JUST_UPDATED, WINDOW };
  slot_t : enum { FREE, LIVE, REPLAY };

  context_t : record
    epsn : psn_t;
    credit : 0..1;
    pmtu : 0..1;
  end;

  event_t : record
    qp : qp_t;
    opcode : opcode_t;
    psn : psn_t;
    pmtu : 0..1;
  end;

  log_entry_t : record
    valid : boolean;
    event : event_t;
  end;

  window_entry_t : record
    slot : slot_t;
    version : version_t;
    seq : seq_t;
    bank : context_t;
    packets : packets_t;
    source : source_t;
    source_entry : entry_t;
    read_version : version_t;
    context : context_t;
    epsn_in : psn_t;
    check : check_t;
    status : status_t;
  end;

  stage_t : record
    valid : boolean;
    entry : entry_t;
  end;

  just_updated_t : record
    valid : boolean;
    entry : entry_t;
    version : version_t;
    context : context_t;
  end;

var
  log : array [seq_t] of log_entry_t;
  arrivals : count_t;
  issued : count_t;
  window : array [entry_t] of window_entry_t;
  r1 : stage_t;
  f2 : stage_t;
  c3 : stage_t;
  w4 : stage_t;
  c5 : stage_t;
  just_updated : just_updated_t;
  bank : array [qp_t] of context_t;
  output_count : 0..OUTPUT_DEPTH;
  reference : array [qp_t] of context_t;

function qp_of(e : entry_t) : qp_t;
begin
  return log[window[e].seq].event.qp;
end;

function replay_pending() : boolean;
begin
  return exists e : entry_t do window[e].slot = REPLAY end;
end;

function in_flight() : 0..WINDOW_DEPTH;
var n : 0..WINDOW_DEPTH;
begin
  n := 0;
  for e : entry_t do
    if window[e].slot != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function stages_holding(e : entry_t) : 0..5;
var n : 0..5;
begin
  n := 0;
  if r1.valid then
    if r1.entry = e then
      n := n + 1;
    end;
  end;
  if f2.valid then
    if f2.entry = e then
      n := n + 1;
    end;
  end;
  if c3.valid then
    if c3.entry = e then
      n := n + 1;
    end;
  end;
  if w4.valid then
    if w4.entry = e then
      n := n + 1;
    end;
  end;
  if c5.valid then
    if c5.entry = e then
      n := n + 1;
    end;
  end;
  return n;
end;

function issues_new() : boolean;
begin
  return !replay_pending() & issued < arrivals
    & (exists e : entry_t do window[e].slot = FREE end)
    & OUTPUT_DEPTH - output_count > in_flight();
end;

function packets(pmtu : 0..1) : packets_t;
begin
  return (pmtu = 0) ? 2 : 1;
end;

-- reference: one event applied alone
procedure apply(c : context_t; ev : event_t; var next : context_t; var st : status_t);
var d : psn_t;
begin
  next := c;
  if ev.opcode = POST_RECV then
    next.credit := 1;
    st := ACK;
  elsif ev.opcode = MODIFY then
    next.epsn := ev.psn;
    next.pmtu := ev.pmtu;
    st := ACK;
  elsif ev.opcode = READ then
    d := (ev.psn + PSN_MOD - c.epsn) % PSN_MOD;
    if d = 0 then
      st := ACK;
      next.epsn := (c.epsn + packets(c.pmtu)) % PSN_MOD;
    elsif d <= (PSN_MOD - 1) / 2 then
      st := NAK_SEQ;
    else
      st := DUPLICATE;
    end;
  else
    d := (ev.psn + PSN_MOD - c.epsn) % PSN_MOD;
    if d = 0 then
      if c.credit = 0 then
        st := RNR_NAK;
      else
        st := ACK;
        next.epsn := (c.epsn + 1) % PSN_MOD;
        next.credit := 0;
      end;
    elsif d <= (PSN_MOD - 1) / 2 then
      st := NAK_SEQ;
    else
      st := DUPLICATE;
    end;
  end;
end;

procedure clear_data(var w : window_entry_t);
begin
  undefine w.bank;
  undefine w.packets;
  undefine w.source;
  undefine w.source_entry;
  undefine w.read_version;
  undefine w.context;
  undefine w.epsn_in;
  undefine w.check;
  undefine w.status;
end;

procedure drop_stage(var s : stage_t; e : entry_t);
begin
  if s.valid then
    if s.entry = e then
      s.valid := false;
      undefine s.entry;
    end;
  end;
end;

procedure initialise();
begin
  undefine log;
  for s : seq_t do
    log[s].valid := false;
  end;
  arrivals := 0;
  issued := 0;
  for e : entry_t do
    window[e].slot := FREE;
    window[e].version := 0;
    clear_data(window[e]);
    undefine window[e].seq;
  end;
  undefine r1;
  undefine f2;
  undefine c3;
  undefine w4;
  undefine c5;
  r1.valid := false;
  f2.valid := false;
  c3.valid := false;
  w4.valid := false;
  c5.valid := false;
  undefine just_updated;
  just_updated.valid := false;
  for q : qp_t do
    bank[q].epsn := 0;
    bank[q].credit := 0;
    bank[q].pmtu := 0;
  end;
  reference := bank;
  output_count := 0;
end;

-- one clk edge, every stage reads the state from before the edge
procedure clock(kind : kind_t; arrival_qp : qp_t; drain : boolean; pick : entry_t);
var before : array [entry_t] of window_entry_t;
var r1_before : stage_t;
var f2_before : stage_t;
var c3_before : stage_t;
var w4_before : stage_t;
var c5_before : stage_t;
var just_updated_before : just_updated_t;
var bank_before : array [qp_t] of context_t;
var log_before : array [seq_t] of log_entry_t;
var output_before : 0..OUTPUT_DEPTH;
var replay_before : boolean;
var new_before : boolean;
var squashed : boolean;
var squash_qp : qp_t;
var squash_seq : seq_t;
var pass : boolean;
var e : entry_t;
var q : qp_t;
var ev : event_t;
var next : context_t;
var st : status_t;
var c_in : context_t;
var d : psn_t;
var credit_in : 0..1;
var found : boolean;
var best : entry_t;
var oldest : seq_t;
begin
  before := window;
  r1_before := r1;
  f2_before := f2;
  c3_before := c3;
  w4_before := w4;
  c5_before := c5;
  just_updated_before := just_updated;
  bank_before := bank;
  log_before := log;
  output_before := output_count;
  replay_before := replay_pending();
  new_before := issues_new();
  squashed := false;

  -- c5 commit
  if c5.valid then
    e := c5.entry;
    ev := log[window[e].seq].event;
    for s : seq_t do
      if s < window[e].seq & log[s].valid then
        if log[s].event.qp = ev.qp then
          error "commit overtakes an older event of its queue pair";
        end;
      end;
    end;
    apply(reference[ev.qp], ev, next, st);
    if window[e].status != st then
      error "committed status differs from one event at a time";
    end;
    if window[e].context.epsn != next.epsn | window[e].context.credit != next.credit
       | window[e].context.pmtu != next.pmtu then
      error "committed context differs from one event at a time";
    end;
    reference[ev.qp] := next;
    if output_count = OUTPUT_DEPTH then
      error "output queue overflows";
    end;
    output_count := output_count + 1;
    log[window[e].seq].valid := false;
    undefine log[window[e].seq].event;
    window[e].slot := FREE;
    c5.valid := false;
    undefine c5.entry;
  end;

  -- w4 version check and write-back
  if w4.valid then
    e := w4.entry;
    q := qp_of(e);
    pass := true;
    if FIX_CHECK_PREDECESSOR then
      if window[e].source = JUST_UPDATED then
        if !c5_before.valid then
          error "event that took the just-updated copy has no predecessor in c5";
        end;
        if c5_before.entry != window[e].source_entry then
          error "event in c5 is not the one whose copy was taken";
        end;
        pass := window[e].read_version = before[c5_before.entry].version;
      end;
    else
      if window[e].source != BANK then
        pass := window[e].read_version = before[window[e].source_entry].version;
      end;
    end;
    if pass then
      bank[q] := window[e].context;
      c5.valid := true;
      c5.entry := e;
    else
      squashed := true;
      squash_qp := q;
      squash_seq := window[e].seq;
      if !exists x : entry_t do before[x].slot != FREE & before[x].seq < squash_seq end then
        error "oldest event in flight is squashed";
      end;
      for x : entry_t do
        if window[x].slot = LIVE then
          if log[window[x].seq].event.qp = squash_qp & window[x].seq >= squash_seq then
            window[x].slot := REPLAY;
            clear_data(window[x]);
            if EMPTY_SQUASHED_STAGES then
              drop_stage(r1, x);
              drop_stage(f2, x);
              drop_stage(c3, x);
            end;
          end;
        end;
      end;
    end;
    w4.valid := false;
    undefine w4.entry;
  end;

  -- c3 counters, status, c3-to-c3 bypass and version bump
  if c3.valid then
    e := c3.entry;
    q := qp_of(e);
    ev := log[window[e].seq].event;
    credit_in := window[e].context.credit;
    if w4_before.valid then
      if log_before[before[w4_before.entry].seq].event.qp = q then
        if window[e].source != JUST_UPDATED then
          error "c3 bypass for an event that did not take the just-updated copy";
        end;
        credit_in := before[w4_before.entry].context.credit;
      end;
    end;
    next := window[e].context;
    next.credit := credit_in;
    if ev.opcode = POST_RECV then
      next.credit := 1;
      st := ACK;
    elsif ev.opcode = MODIFY then
      st := ACK;
    elsif ev.opcode = READ then
      switch window[e].check
      case IN_SEQUENCE:
        st := ACK;
        if FIX_READ_RECOUNT then
          next.epsn := (window[e].epsn_in + packets(window[e].context.pmtu)) % PSN_MOD;
        end;
      case AHEAD:
        st := NAK_SEQ;
      case BEHIND:
        st := DUPLICATE;
      end;
    else
      switch window[e].check
      case IN_SEQUENCE:
        if credit_in = 0 then
          st := RNR_NAK;
          next.epsn := window[e].epsn_in;
        else
          st := ACK;
          next.credit := 0;
        end;
      case AHEAD:
        st := NAK_SEQ;
      case BEHIND:
        st := DUPLICATE;
      end;
    end;
    if FIX_RNR_BUMP & next.epsn != window[e].context.epsn then
      window[e].version := (window[e].version + 1) % VERSION_MOD;
    end;
    window[e].context := next;
    window[e].status := st;
    undefine window[e].epsn_in;
    undefine window[e].check;
    w4.valid := true;
    w4.entry := e;
    c3.valid := false;
    undefine c3.entry;
  end;

  -- f2 forward select, sequence check and psn advance
  undefine just_updated;
  just_updated.valid := false;
  if f2.valid then
    e := f2.entry;
    ev := log[window[e].seq].event;
    switch window[e].source
    case BANK:
      c_in := window[e].bank;
    case JUST_UPDATED:
      if !just_updated_before.valid then
        error "just-updated copy taken while empty";
      end;
      if just_updated_before.entry != window[e].source_entry then
        error "just-updated copy belongs to another event";
      end;
      c_in := just_updated_before.context;
      window[e].read_version := just_updated_before.version;
    case WINDOW:
      c_in := before[window[e].source_entry].context;
      window[e].read_version := before[window[e].source_entry].version;
    end;
    undefine window[e].bank;
    next := c_in;
    window[e].epsn_in := c_in.epsn;
    if ev.opcode = MODIFY then
      next.epsn := ev.psn;
      next.pmtu := ev.pmtu;
    elsif ev.opcode = SEND | ev.opcode = READ then
      d := (ev.psn + PSN_MOD - c_in.epsn) % PSN_MOD;
      if d = 0 then
        window[e].check := IN_SEQUENCE;
        if ev.opcode = READ then
          next.epsn := (c_in.epsn + window[e].packets) % PSN_MOD;
        else
          next.epsn := (c_in.epsn + 1) % PSN_MOD;
        end;
      elsif d <= (PSN_MOD - 1) / 2 then
        window[e].check := AHEAD;
      else
        window[e].check := BEHIND;
      end;
    end;
    undefine window[e].packets;
    window[e].context := next;
    just_updated.valid := true;
    just_updated.entry := e;
    just_updated.version := before[e].version;
    just_updated.context := next;
    c3.valid := true;
    c3.entry := e;
    f2.valid := false;
    undefine f2.entry;
  end;

  -- r1 match against older entries and the event in f2
  if r1.valid then
    e := r1.entry;
    q := qp_of(e);
    if log[window[e].seq].event.opcode = READ then
      window[e].packets := packets(window[e].bank.pmtu);
    end;
    window[e].source := BANK;
    if f2_before.valid then
      if log_before[before[f2_before.entry].seq].event.qp = q then
        if before[f2_before.entry].seq > window[e].seq then
          error "younger event of the queue pair is ahead in f2";
        end;
        window[e].source := JUST_UPDATED;
        window[e].source_entry := f2_before.entry;
      end;
    end;
    if window[e].source = BANK then
      found := false;
      for x : entry_t do
        if before[x].slot = REPLAY then
          if log_before[before[x].seq].event.qp = q & before[x].seq < window[e].seq then
            error "older event of the queue pair waits for replay";
          end;
        end;
        if before[x].slot = LIVE & x != e then
          if log_before[before[x].seq].event.qp = q & before[x].seq < window[e].seq then
            if !found then
              found := true;
              best := x;
            elsif before[x].seq > before[best].seq then
              best := x;
            end;
          end;
        end;
      end;
      if found then
        if !(c3_before.valid & c3_before.entry = best) & !(w4_before.valid & w4_before.entry = best)
           & !(c5_before.valid & c5_before.entry = best) then
          error "matched older entry is not past f2";
        end;
        window[e].source := WINDOW;
        window[e].source_entry := best;
      end;
    end;
    f2.valid := true;
    f2.entry := e;
    r1.valid := false;
    undefine r1.entry;
  end;

  -- i0 issue, replays oldest first, nothing in the cycle of a failed check
  if !(squashed & HOLD_ISSUE_ON_SQUASH) then
    if replay_before then
      found := false;
      for x : entry_t do
        if before[x].slot = REPLAY then
          if !found then
            found := true;
            best := x;
          elsif before[x].seq < before[best].seq then
            best := x;
          end;
        end;
      end;
      e := best;
    elsif new_before then
      e := pick;
      clear_data(window[e]);
      window[e].seq := issued;
      issued := issued + 1;
    end;
    if replay_before | new_before then
      window[e].slot := LIVE;
      window[e].version := (window[e].version + 1) % VERSION_MOD;
      window[e].bank := bank_before[qp_of(e)];
      r1.valid := true;
      r1.entry := e;
    end;
  end;

  -- s0 arrival into the input fifo and the replay log
  if kind != 0 then
    log[arrivals].valid := true;
    log[arrivals].event.qp := arrival_qp;
    if kind = PSN_MOD + 1 then
      log[arrivals].event.opcode := POST_RECV;
    elsif kind <= PSN_MOD then
      log[arrivals].event.opcode := SEND;
      log[arrivals].event.psn := kind - 1;
    elsif kind <= 2 * PSN_MOD + 1 then
      log[arrivals].event.opcode := READ;
      log[arrivals].event.psn := kind - PSN_MOD - 2;
    else
      log[arrivals].event.opcode := MODIFY;
      log[arrivals].event.psn := 0;
      log[arrivals].event.pmtu := kind - 2 * PSN_MOD - 2;
    end;
    arrivals := arrivals + 1;
  end;

  -- output queue drain
  if drain then
    output_count := output_count - 1;
  end;

  -- free entries keep their data for one cycle after c5, because f2 may still read it
  for x : entry_t do
    if before[x].slot = FREE & window[x].slot = FREE then
      clear_data(window[x]);
      undefine window[x].seq;
    end;
  end;
end;

startstate "after sweep"
begin
  initialise();
end;

ruleset drain : boolean; pick : entry_t do
  rule "clk"
    (drain -> output_count > 0)
    & (issues_new() -> window[pick].slot = FREE)
  ==>
  var nobody : qp_t;
  begin
    undefine nobody;
    clock(0, nobody, drain, pick);
  end;
end;

ruleset kind : 1..2*PSN_MOD+3; arrival_qp : qp_t; drain : boolean; pick : entry_t do
  rule "clk with arrival"
    (kind <= PSN_MOD + 1 | WITH_PMTU)
    & arrivals < EVENTS_PER_RUN & arrivals - issued < FIFO_DEPTH
    & (drain -> output_count > 0)
    & (issues_new() -> window[pick].slot = FREE)
  ==>
  begin
    clock(kind, arrival_qp, drain, pick);
  end;
end;

-- a finished run starts again, so that a finished run is not taken for a deadlock
rule "start next run"
  arrivals = EVENTS_PER_RUN & issued = EVENTS_PER_RUN & output_count = 0
  & forall e : entry_t do window[e].slot = FREE end
==>
begin
  initialise();
end;

invariant "bank equals one event at a time when idle"
  (forall e : entry_t do window[e].slot = FREE end)
  -> forall q : qp_t do
       bank[q].epsn = reference[q].epsn & bank[q].credit = reference[q].credit & bank[q].pmtu = reference[q].pmtu
     end;

invariant "a live entry is in one stage, any other entry in none"
  forall e : entry_t do
    (window[e].slot = LIVE -> stages_holding(e) = 1)
    & (window[e].slot != LIVE -> stages_holding(e) = 0)
  end;

invariant "allocated entries within the limit"
  in_flight() <= ALLOCATED_LIMIT;
