-- Call and tag protocol

const
  CORES: 2;
  -- Core 0 runs threads 0 and 1, core 1 runs thread 2
  THREADS: 3;
  SLOTS: 2;
  GENERATIONS: 4;
  CORE_CAP: SLOTS - (CORES - 1);
  MESSAGES: SLOTS + 4;

  -- Set to 1 to return a timed-out slot to the free pool at its writeback
  FAULT_FREE_ON_TIMEOUT: 0;
  -- Set to 0 to let a response find its slot gone without an error
  CHECK_EXPECTED: 1;
  -- Set to 0 to let a tag be sent while an earlier call with it is unanswered
  CHECK_TAG_LIVE: 1;

type
  core_t: 0..CORES-1;
  thread_t: 0..THREADS-1;
  slot_t: 0..SLOTS-1;
  generation_t: 0..GENERATIONS-1;
  sequence_t: 0..1;
  message_t: scalarset(MESSAGES);

  slot_state_t: enum { FREE, IN_FLIGHT, RESULT_HELD, TIMEOUT_PENDING, TIMEOUT_ANSWERED, HELD };
  value_kind_t: enum { RESULT, ETIMEDOUT, ENOSYS };

  -- The payload names the call that the accelerator was given
  payload_t: record
    thread: thread_t;
    sequence: sequence_t;
  end;

  slot_r: record
    state: slot_state_t;
    generation: generation_t;
    owner: thread_t;
    core: core_t;
    result: payload_t;
  end;

  message_r: record
    slot: slot_t;
    generation: generation_t;
    payload: payload_t;
  end;

  assembly_r: record
    busy: boolean;
    thread: thread_t;
  end;

  writeback_r: record
    valid: boolean;
    thread: thread_t;
    kind: value_kind_t;
    result: payload_t;
  end;

  thread_r: record
    waiting: boolean;
    sequence: sequence_t;
  end;

var
  slots: array [slot_t] of slot_r;
  messages: array [message_t] of record valid: boolean; body: message_r; end;
  assembly: array [core_t] of assembly_r;
  writeback: array [core_t] of writeback_r;
  threads: array [thread_t] of thread_r;

function core_of(t: thread_t): core_t;
begin
  return (t = THREADS - 1 ? 1 : 0);
end;

function slots_of(c: core_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slots[s].state != FREE & slots[s].core = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function tag_outstanding(s: slot_t; g: generation_t): boolean;
begin
  return exists m: message_t do
    messages[m].valid & messages[m].body.slot = s & messages[m].body.generation = g
  end;
end;

function tag_live(s: slot_t; g: generation_t): boolean;
begin
  return slots[s].state != FREE & slots[s].state != RESULT_HELD & slots[s].generation = g;
end;

procedure free_slot(s: slot_t);
begin
  slots[s].state := FREE;
  undefine slots[s].owner;
  undefine slots[s].core;
  undefine slots[s].result;
end;

procedure load_writeback(t: thread_t; kind: value_kind_t);
var c: core_t;
begin
  c := core_of(t);
  assert !writeback[c].valid "writeback register overwritten";
  writeback[c].valid := true;
  writeback[c].thread := t;
  writeback[c].kind := kind;
  undefine writeback[c].result;
end;

-- Match a response by its tag
procedure respond(s: slot_t; g: generation_t; p: payload_t; genuine: boolean);
begin
  if slots[s].generation = g & slots[s].state = IN_FLIGHT then
    assert genuine "stray response matched a call in flight";
    slots[s].state := RESULT_HELD;
    slots[s].result := p;
  elsif slots[s].generation = g & slots[s].state = TIMEOUT_PENDING then
    assert genuine "stray response taken as late";
    slots[s].state := TIMEOUT_ANSWERED;
  elsif slots[s].generation = g & slots[s].state = HELD then
    assert genuine "stray response taken as late";
    free_slot(s);
  else
    if CHECK_EXPECTED = 1 then
      assert !genuine "response arrived at a slot that does not expect it";
    end;
  end;
end;

-- Start a call
ruleset t: thread_t do
  rule "call"
    !threads[t].waiting & !assembly[core_of(t)].busy
  ==>
  begin
    threads[t].waiting := true;
    assembly[core_of(t)].busy := true;
    assembly[core_of(t)].thread := t;
  end;
end;

-- Complete in call assembly
ruleset c: core_t; kind: value_kind_t do
  rule "complete in assembly"
    assembly[c].busy & kind != RESULT & !writeback[c].valid
  ==>
  begin
    load_writeback(assembly[c].thread, kind);
    assembly[c].busy := false;
    undefine assembly[c].thread;
  end;
end;

-- Allocate and issue
ruleset c: core_t; s: slot_t do
  rule "issue"
    assembly[c].busy & slots[s].state = FREE & slots_of(c) < CORE_CAP
  ==>
  var t: thread_t;
      g: generation_t;
      placed: boolean;
  begin
    t := assembly[c].thread;
    g := (slots[s].generation + 1) % GENERATIONS;
    if CHECK_TAG_LIVE = 1 then
      assert !tag_outstanding(s, g) "tag sent while an earlier call with it is unanswered";
    end;
    slots[s].state := IN_FLIGHT;
    slots[s].generation := g;
    slots[s].owner := t;
    slots[s].core := c;
    placed := false;
    for m: message_t do
      if !placed & !messages[m].valid then
        messages[m].valid := true;
        messages[m].body.slot := s;
        messages[m].body.generation := g;
        messages[m].body.payload.thread := t;
        messages[m].body.payload.sequence := threads[t].sequence;
        placed := true;
      end;
    end;
    assert placed "more calls unanswered than the model holds";
    assembly[c].busy := false;
    undefine assembly[c].thread;
  end;
end;

-- Answer a call, in any order
ruleset m: message_t do
  rule "response"
    messages[m].valid
  ==>
  var body: message_r;
  begin
    body := messages[m].body;
    messages[m].valid := false;
    undefine messages[m].body;
    respond(body.slot, body.generation, body.payload, true);
  end;
end;

-- Stray response from outside
ruleset s: slot_t; g: generation_t do
  rule "stray response"
    !tag_live(s, g) & !tag_outstanding(s, g)
  ==>
  var p: payload_t;
  begin
    p.thread := 0;
    p.sequence := 0;
    respond(s, g, p, false);
  end;
end;

-- Time out after issue
ruleset s: slot_t do
  rule "timeout"
    slots[s].state = IN_FLIGHT
  ==>
  begin
    slots[s].state := TIMEOUT_PENDING;
  end;
end;

-- Move a finished call to the writeback register
ruleset s: slot_t do
  rule "writeback from slot"
    (slots[s].state = RESULT_HELD | slots[s].state = TIMEOUT_PENDING | slots[s].state = TIMEOUT_ANSWERED)
    & !writeback[core_of(slots[s].owner)].valid
  ==>
  var c: core_t;
  begin
    c := core_of(slots[s].owner);
    if slots[s].state = RESULT_HELD then
      load_writeback(slots[s].owner, RESULT);
      writeback[c].result := slots[s].result;
      free_slot(s);
    elsif slots[s].state = TIMEOUT_PENDING & FAULT_FREE_ON_TIMEOUT = 0 then
      load_writeback(slots[s].owner, ETIMEDOUT);
      slots[s].state := HELD;
      undefine slots[s].owner;
    else
      load_writeback(slots[s].owner, ETIMEDOUT);
      free_slot(s);
    end;
  end;
end;

-- Deliver to the thread
ruleset c: core_t do
  rule "core takes writeback"
    writeback[c].valid
  ==>
  var t: thread_t;
  begin
    t := writeback[c].thread;
    assert threads[t].waiting "writeback for a thread with no call";
    if writeback[c].kind = RESULT then
      assert writeback[c].result.thread = t "thread got another thread's result";
      assert writeback[c].result.sequence = threads[t].sequence "thread got the result of its earlier call";
    end;
    threads[t].waiting := false;
    threads[t].sequence := 1 - threads[t].sequence;
    writeback[c].valid := false;
    undefine writeback[c].thread;
    undefine writeback[c].kind;
    undefine writeback[c].result;
  end;
end;

startstate "reset"
begin
  for s: slot_t do
    slots[s].state := FREE;
    slots[s].generation := 0;
  end;
  for m: message_t do
    messages[m].valid := false;
  end;
  for c: core_t do
    assembly[c].busy := false;
    writeback[c].valid := false;
  end;
  for t: thread_t do
    threads[t].waiting := false;
    threads[t].sequence := 0;
  end;
end;

-- Each waiting thread has its call in exactly one place
invariant "one owner per call"
  forall t: thread_t do
    (threads[t].waiting ->
      ((assembly[core_of(t)].busy & assembly[core_of(t)].thread = t) ? 1 : 0)
      + (writeback[core_of(t)].valid & writeback[core_of(t)].thread = t ? 1 : 0)
      + (exists s: slot_t do slots[s].state != FREE & slots[s].state != HELD & slots[s].owner = t end ? 1 : 0)
      = 1)
    & (!threads[t].waiting ->
      !(assembly[core_of(t)].busy & assembly[core_of(t)].thread = t)
      & !(writeback[core_of(t)].valid & writeback[core_of(t)].thread = t)
      & !(exists s: slot_t do slots[s].state != FREE & slots[s].state != HELD & slots[s].owner = t end))
  end;

invariant "one slot per call"
  forall s1: slot_t do forall s2: slot_t do
    (s1 != s2 & slots[s1].state != FREE & slots[s1].state != HELD
      & slots[s2].state != FREE & slots[s2].state != HELD) -> slots[s1].owner != slots[s2].owner
  end end;

invariant "core cap"
  forall c: core_t do slots_of(c) <= CORE_CAP end;

invariant "every unanswered call has a waiting slot"
  CHECK_EXPECTED = 1 ->
  forall m: message_t do
    messages[m].valid -> tag_live(messages[m].body.slot, messages[m].body.generation)
  end;

liveness "every call completes"
  forall t: thread_t do !threads[t].waiting end
  & forall s: slot_t do slots[s].state = FREE end
  & forall m: message_t do !messages[m].valid end;
