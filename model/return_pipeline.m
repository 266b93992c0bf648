-- Tile return pipeline and call table

const
  CORES: 2;
  -- Core 0 runs threads 0 and 1, core 1 runs thread 2
  THREADS: 3;
  SLOTS: 3;
  CORE_CAP: SLOTS - (CORES - 1);
  PORTS: 1;
  LANES: 3;
  -- A slot never has two tags out here, so one generation value is enough
  GENERATIONS: 1;

  -- Set to 1 to build the request vector without the call being issued
  FAULT_STALE_REQUEST: 0;
  -- Set to 1 to return a timed-out slot to the free pool at its writeback
  FAULT_FREE_ON_TIMEOUT: 0;

type
  core_t: 0..CORES-1;
  thread_t: 0..THREADS-1;
  slot_t: 0..SLOTS-1;
  lane_t: 0..LANES-1;
  port_t: 0..PORTS-1;
  generation_t: 0..GENERATIONS-1;

  slot_state_t: enum { FREE, IN_FLIGHT, RESULT_HELD, TIMEOUT_PENDING, TIMEOUT_ANSWERED, HELD };
  assembly_state_t: enum { EMPTY, WAITING, WITHDRAWN, EXPIRED, LOCAL };
  value_kind_t: enum { RESULT, ETIMEDOUT, ENOSYS };
  phase_t: enum { INPUTS, STEP };

  payload_t: record
    thread: thread_t;
  end;

  slot_r: record
    state: slot_state_t;
    generation: generation_t;
    core: core_t;
    thread: thread_t;
    result: payload_t;
  end;

  tag_r: record
    valid: boolean;
    slot: slot_t;
    generation: generation_t;
    payload: payload_t;
  end;

  assembly_r: record
    state: assembly_state_t;
    thread: thread_t;
    port: port_t;
  end;

  writeback_r: record
    valid: boolean;
    thread: thread_t;
    kind: value_kind_t;
    result: payload_t;
  end;

  thread_r: record
    waiting: boolean;
  end;

var
  phase: phase_t;
  slots: array [slot_t] of slot_r;
  accelerator: array [slot_t] of tag_r;
  lanes: array [lane_t] of tag_r;
  assembly: array [core_t] of assembly_r;
  writeback: array [core_t] of writeback_r;
  grant: record valid: boolean; port: port_t; end;
  threads: array [thread_t] of thread_r;

  -- Inputs of the current cycle, undefined between cycles
  issue_choice: 0..1;
  grant_choice: 0..PORTS;
  return_mask: 0..(1 << SLOTS) - 1;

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

function free_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slots[s].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function candidate(c: core_t; p: port_t): boolean;
begin
  return (assembly[c].state = WAITING | assembly[c].state = WITHDRAWN) & assembly[c].port = p;
end;

function candidates(p: port_t): 0..CORES;
var n: 0..CORES;
begin
  n := 0;
  for c: core_t do
    if candidate(c, p) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Core that the registered grant issues this cycle, or CORES for none
-- The issue arbiter skips a core at its cap, because the port's request bit may have come from another core.
function issuing(choice: 0..1): 0..CORES;
var n: 0..CORES;
    found: 0..CORES;
begin
  found := CORES;
  if grant.valid then
    n := 0;
    for c: core_t do
      if candidate(c, grant.port) & slots_of(c) < CORE_CAP then
        if n = choice then
          found := c;
        end;
        n := n + 1;
      end;
    end;
  end;
  return found;
end;

-- Request vector, without the call and slot that this cycle's issue takes
function request(p: port_t; issued: 0..CORES): boolean;
var taken: 0..1;
begin
  taken := (issued < CORES & FAULT_STALE_REQUEST = 0 ? 1 : 0);
  if free_slots() <= taken then
    return false;
  end;
  return exists c: core_t do
    assembly[c].state = WAITING & assembly[c].port = p
    & (FAULT_STALE_REQUEST = 1 | c != issued)
    & slots_of(c) + (c = issued & FAULT_STALE_REQUEST = 0 ? 1 : 0) < CORE_CAP
  end;
end;

function outstanding(s: slot_t): boolean;
begin
  return accelerator[s].valid | exists l: lane_t do lanes[l].valid & lanes[l].slot = s end;
end;

function returnable(mask: 0..(1 << SLOTS) - 1): boolean;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if ((mask >> s) & 1) = 1 then
      if !accelerator[s].valid then
        return false;
      end;
      n := n + 1;
    end;
  end;
  return n <= LANES;
end;

-- Calls that could move to the writeback register of core c this cycle
function sources_of(c: core_t): 0..LANES+SLOTS+1;
var n: 0..LANES+SLOTS+1;
begin
  n := 0;
  for l: lane_t do
    if lanes[l].valid then
      if slots[lanes[l].slot].state = IN_FLIGHT & slots[lanes[l].slot].core = c then
        n := n + 1;
      end;
    end;
  end;
  for s: slot_t do
    if (slots[s].state = RESULT_HELD | slots[s].state = TIMEOUT_PENDING
        | slots[s].state = TIMEOUT_ANSWERED) & slots[s].core = c then
      n := n + 1;
    end;
  end;
  if assembly[c].state = EXPIRED | assembly[c].state = LOCAL then
    n := n + 1;
  end;
  return n;
end;

procedure deliver(c: core_t);
var t: thread_t;
begin
  t := writeback[c].thread;
  assert threads[t].waiting "writeback for a thread with no call";
  assert core_of(t) = c "writeback on another core's port";
  if writeback[c].kind = RESULT then
    assert writeback[c].result.thread = t "thread got another thread's result";
  end;
  threads[t].waiting := false;
  writeback[c].valid := false;
  undefine writeback[c].thread;
  undefine writeback[c].kind;
  undefine writeback[c].result;
end;

procedure load(c: core_t; t: thread_t; kind: value_kind_t);
begin
  writeback[c].valid := true;
  writeback[c].thread := t;
  writeback[c].kind := kind;
  undefine writeback[c].result;
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].state := FREE;
  undefine slots[s].core;
  undefine slots[s].thread;
  undefine slots[s].result;
end;

-- Choose the issue arbiter's pick, the allocator's grant and the responses returned
ruleset choice: 0..1; port: 0..PORTS; mask: 0..(1 << SLOTS) - 1 do
  rule "inputs"
    phase = INPUTS
    & (choice = 0 | issuing(choice) < CORES)
    & (port = PORTS | request(port, issuing(choice)))
    & returnable(mask)
  ==>
  begin
    issue_choice := choice;
    grant_choice := port;
    return_mask := mask;
    phase := STEP;
  end;
end;

-- One clock cycle
ruleset event: 0..SLOTS+CORES; ready: 0..3; arrival: 0..(PORTS+1)*CORES; pick: 0..THREADS-2 do
  rule "cycle"
    phase = STEP
    -- Time out one in-flight slot or one waiting call, or nothing
    & (event = SLOTS + CORES
       | (event < SLOTS & slots[event].state = IN_FLIGHT)
       | (event >= SLOTS & event < SLOTS + CORES & assembly[event - SLOTS].state = WAITING))
    -- Take a writeback only where one is offered
    & forall c: core_t do (((ready >> c) & 1) = 1 -> writeback[c].valid) end
    -- Let core 0 take its writebacks in any order
    & (pick = 0 | pick < sources_of(0))
    -- Start a call on a core whose call assembly is empty
    & (arrival = (PORTS + 1) * CORES
       | (assembly[arrival / (PORTS + 1)].state = EMPTY
          & exists t: thread_t do core_of(t) = arrival / (PORTS + 1) & !threads[t].waiting end))
  ==>
  var issued: 0..CORES;
      target: slot_t;
      found: boolean;
      on_time: array [lane_t] of boolean;
      sources: 0..LANES+SLOTS+1;
      chosen: boolean;
      order: 0..THREADS-2;
      c: core_t;
      s: slot_t;
      t: thread_t;
      new_lanes: array [lane_t] of tag_r;
      lane_count: 0..LANES;
      expire_assembly: array [core_t] of boolean;
      old_assembly: array [core_t] of assembly_r;
      old_slots: array [slot_t] of slot_r;
  begin
    old_assembly := assembly;
    old_slots := slots;
    issued := issuing(issue_choice);

    -- Issue on the registered grant
    if grant.valid then
      assert issued < CORES "grant without a call to issue";
      assert free_slots() > 0 "grant without a free slot";
      assert slots_of(issued) < CORE_CAP "grant beyond the core's cap";
      found := false;
      for x: slot_t do
        if !found & slots[x].state = FREE then
          target := x;
          found := true;
        end;
      end;
      assert !outstanding(target) "slot reused while its tag is unanswered";
      t := assembly[issued].thread;
      slots[target].state := IN_FLIGHT;
      slots[target].generation := (slots[target].generation + 1) % GENERATIONS;
      slots[target].core := issued;
      slots[target].thread := t;
      accelerator[target].valid := true;
      accelerator[target].slot := target;
      accelerator[target].generation := slots[target].generation;
      accelerator[target].payload.thread := t;
      assembly[issued].state := EMPTY;
      undefine assembly[issued].thread;
      undefine assembly[issued].port;
    end;

    -- Match the tile input registers against the call table
    for x: lane_t do
      on_time[x] := false;
      if lanes[x].valid then
        s := lanes[x].slot;
        for y: lane_t do
          assert (y = x | !lanes[y].valid | lanes[y].slot != s) "one tag on two lanes";
        end;
        assert old_slots[s].generation = lanes[x].generation "response arrived at a slot that does not expect it";
        if old_slots[s].state = IN_FLIGHT then
          on_time[x] := true;
        elsif old_slots[s].state = TIMEOUT_PENDING then
          slots[s].state := TIMEOUT_ANSWERED;
        elsif old_slots[s].state = HELD then
          clear_slot(s);
        else
          error "response arrived at a slot that does not expect it";
        end;
      end;
    end;

    -- Time out, where a response in the same cycle wins
    for x: core_t do
      expire_assembly[x] := false;
    end;
    if event < SLOTS then
      if !exists x: lane_t do on_time[x] & lanes[x].slot = event end then
        slots[event].state := TIMEOUT_PENDING;
      end;
    elsif event < SLOTS + CORES then
      expire_assembly[event - SLOTS] := true;
    end;

    -- Write back, one call per core
    for x: core_t do
      c := x;
      if writeback[c].valid & ((ready >> c) & 1) = 1 then
        deliver(c);
      end;
      sources := 0;
      chosen := false;
      order := (c = 0 ? pick : 0);

      -- Responses of this cycle go straight to the writeback register
      for y: lane_t do
        if on_time[y] & old_slots[lanes[y].slot].core = c then
          s := lanes[y].slot;
          if !writeback[c].valid & sources = order & !chosen then
            load(c, old_slots[s].thread, RESULT);
            writeback[c].result := lanes[y].payload;
            clear_slot(s);
            chosen := true;
          else
            slots[s].state := RESULT_HELD;
            slots[s].result := lanes[y].payload;
          end;
          sources := sources + 1;
        end;
      end;

      -- Results and timeouts that wait in their slots
      for y: slot_t do
        if (old_slots[y].state = RESULT_HELD | old_slots[y].state = TIMEOUT_PENDING
            | old_slots[y].state = TIMEOUT_ANSWERED) & old_slots[y].core = c then
          if !writeback[c].valid & sources = order & !chosen then
            if old_slots[y].state = RESULT_HELD then
              load(c, old_slots[y].thread, RESULT);
              writeback[c].result := old_slots[y].result;
              clear_slot(y);
            else
              load(c, old_slots[y].thread, ETIMEDOUT);
              if slots[y].state = TIMEOUT_ANSWERED | FAULT_FREE_ON_TIMEOUT = 1 then
                clear_slot(y);
              else
                slots[y].state := HELD;
                undefine slots[y].thread;
              end;
            end;
            chosen := true;
          end;
          sources := sources + 1;
        end;
      end;

      -- Calls that complete in call assembly
      if old_assembly[c].state = EXPIRED | old_assembly[c].state = LOCAL then
        if !writeback[c].valid & sources = order & !chosen then
          load(c, old_assembly[c].thread, (old_assembly[c].state = EXPIRED ? ETIMEDOUT : ENOSYS));
          assembly[c].state := EMPTY;
          undefine assembly[c].thread;
          undefine assembly[c].port;
          chosen := true;
        end;
        sources := sources + 1;
      end;

    end;

    -- Withdraw an expiring call, and complete it a cycle later unless a grant took it
    for x: core_t do
      if old_assembly[x].state = WITHDRAWN & !(grant.valid & issued = x) then
        assembly[x].state := EXPIRED;
        undefine assembly[x].port;
      elsif old_assembly[x].state = WAITING & expire_assembly[x] & !(grant.valid & issued = x) then
        assembly[x].state := WITHDRAWN;
      end;
    end;

    -- Start a new call
    if arrival < (PORTS + 1) * CORES then
      c := arrival / (PORTS + 1);
      found := false;
      for y: thread_t do
        if !found & core_of(y) = c & !threads[y].waiting then
          t := y;
          found := true;
        end;
      end;
      threads[t].waiting := true;
      assembly[c].thread := t;
      if arrival % (PORTS + 1) = PORTS then
        assembly[c].state := LOCAL;
      else
        assembly[c].state := WAITING;
        assembly[c].port := arrival % (PORTS + 1);
      end;
    end;

    -- Load the lanes from the accelerators
    lane_count := 0;
    for x: lane_t do
      new_lanes[x].valid := false;
    end;
    for y: slot_t do
      if ((return_mask >> y) & 1) = 1 then
        new_lanes[lane_count] := accelerator[y];
        accelerator[y].valid := false;
        undefine accelerator[y].slot;
        undefine accelerator[y].generation;
        undefine accelerator[y].payload;
        if lane_count < LANES - 1 then
          lane_count := lane_count + 1;
        end;
      end;
    end;
    lanes := new_lanes;
    for x: lane_t do
      if !lanes[x].valid then
        undefine lanes[x].slot;
        undefine lanes[x].generation;
        undefine lanes[x].payload;
      end;
    end;

    -- Register the grant
    if grant_choice < PORTS then
      grant.valid := true;
      grant.port := grant_choice;
    else
      grant.valid := false;
      undefine grant.port;
    end;

    undefine issue_choice;
    undefine grant_choice;
    undefine return_mask;
    phase := INPUTS;
  end;
end;

startstate "reset"
begin
  phase := INPUTS;
  for s: slot_t do
    slots[s].state := FREE;
    slots[s].generation := 0;
    accelerator[s].valid := false;
  end;
  for l: lane_t do
    lanes[l].valid := false;
  end;
  for c: core_t do
    assembly[c].state := EMPTY;
    writeback[c].valid := false;
  end;
  grant.valid := false;
  for t: thread_t do
    threads[t].waiting := false;
  end;
end;

invariant "core cap"
  forall c: core_t do slots_of(c) <= CORE_CAP end;

invariant "one slot per call"
  forall s1: slot_t do forall s2: slot_t do
    (s1 != s2 & slots[s1].state != FREE & slots[s1].state != HELD
      & slots[s2].state != FREE & slots[s2].state != HELD) -> slots[s1].thread != slots[s2].thread
  end end;

invariant "every unanswered call has a waiting slot"
  forall s: slot_t do
    accelerator[s].valid -> (slots[s].state = IN_FLIGHT | slots[s].state = TIMEOUT_PENDING
                              | slots[s].state = HELD)
                            & slots[s].generation = accelerator[s].generation
  end;

liveness "every call completes"
  phase = INPUTS
  & forall t: thread_t do !threads[t].waiting end
  & forall s: slot_t do slots[s].state = FREE end;
