-- The operand pipeline of a block cut down to two lanes, two banks and
-- three collectors, advanced by one rule per clock edge. The intake accepts
-- an instruction of up to three sources, the pickers make its row picks, each
-- bank reads its request queue or gives the edge to a forced write, the
-- return bus fills the lanes' slots, and complete collectors are released in
-- acceptance order to a port whose opnd_ready is free. Write queues and data
-- are left to the bank queue model. A gather's lane layout is chosen one
-- pick at a time, so every layout of the two lanes over the two banks is
-- reached, whatever the pickers' lane order.

const
  COLLECTORS: 3;
  SOURCES: 3;
  LANES: 2;
  BANKS: 2;
  REQ_DEPTH: 4;
  CREDITS: 4;
  MATRIX_EDGES: 0;
  DIRECT_LIMIT: 8;
  GATHER_LIMIT: 11;
  MAX_LIMIT: GATHER_LIMIT + SOURCES * (LANES - 1);

  -- rule switches, changed only by the broken variants
  BEHIND_LIMIT: 1;
  EXTRA_STAGE: 0;
  IN_ORDER: 1;
  READY_REGISTERED: 0;
  CANDIDATES: 2;

  -- a gather pick's choices, one digit per lane
  LANE_CHOICES: (BANKS + 1) * (BANKS + 1);

  UNDECIDED: 0;
  DIRECT: 1;
  GATHER: 2;

type
  -- collectors are kept in acceptance order, position 0 the oldest
  position_t: 0..COLLECTORS-1;
  source_t: 0..SOURCES-1;
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  lane_mask_t: array [lane_t] of boolean;

  read_t: record
    valid: boolean;
    coll: position_t;
    source: source_t;
    lanes: lane_mask_t;
  end;

  request_t: record
    coll: position_t;
    source: source_t;
    lanes: lane_mask_t;
    late: 0..2;
  end;

  queue_t: record
    count: 0..REQ_DEPTH;
    entry: array [0..REQ_DEPTH-1] of request_t;
  end;

  -- parity alternates with acceptance and is kept relative to the set the
  -- port expects next (false)
  collector_t: record
    parity: boolean;
    filled: array [source_t] of lane_mask_t;
  end;

  -- One instruction at a time has its latency counted. Any accepted
  -- instruction can be the one, so the bound covers them all.
  watch_t: record
    on: boolean;
    coll: position_t;
    age: 0..MAX_LIMIT;
    limit: 0..MAX_LIMIT;
    gathered: boolean;
  end;

  picker_t: record
    busy: boolean;
    coll: position_t;
    sources: 1..SOURCES;
    source: source_t;
    kind: UNDECIDED..GATHER;
    since: 0..MATRIX_EDGES;
    started: boolean;
    pending: lane_mask_t;
    active: array [bank_t] of boolean;
  end;

var
  coll: array [position_t] of collector_t;
  count: 0..COLLECTORS;
  watch: watch_t;
  next_parity: boolean;
  done: boolean;
  done_coll: position_t;
  opnd_valid: boolean;
  opnd_parity: boolean;
  ready_q: boolean;
  issue_ready: boolean;
  picker: picker_t;
  queue: array [bank_t] of queue_t;
  credits: array [bank_t] of 0..CREDITS;
  credit_back: array [bank_t] of boolean;
  read_stage: array [bank_t] of read_t;
  out_stage: array [bank_t] of read_t;

  -- one more return stage, used only by a broken variant
  late_stage: array [bank_t] of read_t;

  -- inputs of the coming edge, set by the rules before it
  forced: array [bank_t] of boolean;
  port_stall: boolean;

-- 0 leaves the lane for a later pick, d > 0 serves it from bank d - 1
function lane_digit(choice: 0..LANE_CHOICES-1; l: lane_t): 0..BANKS;
var
  rest: 0..LANE_CHOICES-1;
begin
  rest := choice;
  for i: lane_t do
    if i < l then
      rest := rest / (BANKS + 1);
    end;
  end;
  return rest % (BANKS + 1);
end;

function complete(p: position_t): boolean;
begin
  return forall s: source_t do forall l: lane_t do coll[p].filled[s][l] end end;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
end;

function watched(): boolean;
begin
  return watch.on & watch.coll = picker.coll;
end;

function credit_hold(): boolean;
begin
  return exists b: bank_t do credits[b] = 0 end;
end;

function gather_pickable(): boolean;
begin
  return picker.since = MATRIX_EDGES;
end;

-- A pick serves at least one pending lane and only pending lanes. After a
-- source's first pick only banks that picked in the previous cycle can pick,
-- since a bank's rows are picked back to back.
function lanes_ok(choice: 0..LANE_CHOICES-1): boolean;
var
  digit: 0..BANKS;
  served: boolean;
begin
  served := false;
  for l: lane_t do
    digit := lane_digit(choice, l);
    if digit != 0 then
      if !picker.pending[l] then
        return false;
      end;
      if picker.started & !picker.active[digit - 1] then
        return false;
      end;
      served := true;
    end;
  end;
  return served;
end;

-- pick 0 is a direct pick or no pick at all. pick 1 + c is a gather pick
-- with lane choice c, where c = 0 means the gather waits for its matrix.
function pick_ok(pick: 0..LANE_CHOICES): boolean;
begin
  if !picker.busy then
    return pick = 0;
  end;
  if credit_hold() then
    return (picker.kind = UNDECIDED & pick <= 1) |
           (picker.kind = DIRECT & pick = 0) |
           (picker.kind = GATHER & pick = 1);
  end;
  if picker.kind = DIRECT then
    return pick = 0;
  end;
  if pick = 0 then
    return picker.kind = UNDECIDED;
  end;
  if !gather_pickable() then
    return pick = 1;
  end;
  return lanes_ok(pick - 1);
end;

-- the pickers hold nothing after this edge
function picks_end(pick: 0..LANE_CHOICES): boolean;
begin
  if !picker.busy then
    return true;
  end;
  if credit_hold() | picker.source + 1 < picker.sources then
    return false;
  end;
  if pick = 0 then
    return true;
  end;
  if !gather_pickable() then
    return false;
  end;
  return forall l: lane_t do
    !picker.pending[l] | lane_digit(pick - 1, l) != 0
  end;
end;

procedure enqueue(b: bank_t; lanes: lane_mask_t);
begin
  alias q: queue[b] do
    if q.count = REQ_DEPTH then
      error "request queue overflow";
    end;
    q.entry[q.count].coll := picker.coll;
    q.entry[q.count].source := picker.source;
    q.entry[q.count].lanes := lanes;
    q.entry[q.count].late := 0;
    q.count := q.count + 1;
    credits[b] := credits[b] - 1;
  end;
end;

procedure next_source();
begin
  if picker.source + 1 < picker.sources then
    picker.source := picker.source + 1;
    picker.kind := UNDECIDED;
    picker.started := false;
    for l: lane_t do
      picker.pending[l] := true;
    end;
    for b: bank_t do
      picker.active[b] := false;
    end;
  else
    undefine picker;
    picker.busy := false;
  end;
end;

-- A source's kind is chosen at its first pick cycle. Nothing before it
-- depends on the kind, and the collector's limit is raised at once.
procedure decide_kind(pick: 0..LANE_CHOICES);
begin
  if pick = 0 then
    picker.kind := DIRECT;
  else
    picker.kind := GATHER;
    if watched() then
      if !watch.gathered then
        watch.gathered := true;
        watch.limit := GATHER_LIMIT;
      end;
    end;
  end;
end;

procedure pick_direct();
var
  lanes: lane_mask_t;
begin
  for l: lane_t do
    for i: lane_t do
      lanes[i] := i = l;
    end;
    enqueue(l, lanes);
  end;
  next_source();
end;

procedure pick_gather(choice: 0..LANE_CHOICES-1);
var
  lanes: lane_mask_t;
  any: boolean;
begin
  -- every pick after a source's first is an extra row in its busiest bank
  if picker.started & watched() then
    watch.limit := watch.limit + 1;
  end;
  picker.started := true;

  for b: bank_t do
    any := false;
    for l: lane_t do
      lanes[l] := lane_digit(choice, l) = b + 1;
      any := any | lanes[l];
    end;
    picker.active[b] := any;
    if any then
      enqueue(b, lanes);
    end;
  end;
  for l: lane_t do
    if lane_digit(choice, l) != 0 then
      picker.pending[l] := false;
    end;
  end;
  if forall l: lane_t do !picker.pending[l] end then
    next_source();
  end;
end;

procedure shift_read(var r: read_t; p: position_t);
begin
  if r.valid then
    assert r.coll != p "no read in flight for a released collector";
    if r.coll > p then
      r.coll := r.coll - 1;
    end;
  end;
end;

-- Take the collector at p out of the list, and renumber every tag behind it.
procedure release(p: position_t);
begin
  for i: position_t do
    if i >= p & i + 1 < count then
      coll[i] := coll[i + 1];
    end;
  end;
  undefine coll[count - 1];
  count := count - 1;

  for b: bank_t do
    for i: 0..REQ_DEPTH-1 do
      if i < queue[b].count then
        assert queue[b].entry[i].coll != p "no request queued for a released collector";
        if queue[b].entry[i].coll > p then
          queue[b].entry[i].coll := queue[b].entry[i].coll - 1;
        end;
      end;
    end;
    shift_read(read_stage[b], p);
    shift_read(out_stage[b], p);
    shift_read(late_stage[b], p);
  end;
  if picker.busy then
    assert picker.coll != p "no pick left for a released collector";
    if picker.coll > p then
      picker.coll := picker.coll - 1;
    end;
  end;
  if watch.on then
    if watch.coll = p then
      undefine watch;
      watch.on := false;
    elsif watch.coll > p then
      watch.coll := watch.coll - 1;
    end;
  end;
end;

-- the oldest complete collector, for the variant that releases out of order
function oldest_complete(accepted: 0..COLLECTORS): 0..COLLECTORS;
begin
  for p: position_t do
    if p < count & p != accepted then
      if complete(p) then
        return p;
      end;
    end;
  end;
  return COLLECTORS;
end;

-- inputs chosen ahead of an edge
ruleset b: bank_t do
rule "forced write"
  !forced[b] & queue[b].count > 0 & queue[b].entry[0].late < BEHIND_LIMIT
==>
begin
  forced[b] := true;
end;
end;

rule "opnd_ready low"
  !port_stall & (opnd_valid | READY_REGISTERED = 1)
==>
begin
  port_stall := true;
end;

-- issue is 0 for none, or 1 + the used sources of the accepted instruction
-- (none sources are left out, since they make no pick), and pick is as in
-- pick_ok
ruleset issue: 0..SOURCES+1; watching: boolean; pick: 0..LANE_CHOICES do
rule "edge"
  (watching -> issue != 0 & !watch.on) &
  (issue != 0 -> issue_ready) &
  (pick = 0 | picker.busy) &
  pick_ok(pick) &
  (issue != 0 -> picks_end(pick))
==>
var
  port_ready: boolean;
  held: boolean;
  accepted: 0..COLLECTORS;
  returned: array [bank_t] of read_t;
  first: 0..BANKS;
  last: 0..BANKS;
  dequeued: boolean;
  credit_pulse: array [bank_t] of boolean;
  found: 0..COLLECTORS;
begin
  -- port
  port_ready := !port_stall;
  if READY_REGISTERED = 1 then
    port_ready := ready_q;
    ready_q := !port_stall;
  end;
  held := opnd_valid & !port_ready;
  if opnd_valid & !port_stall then
    assert !opnd_parity "operand sets leave once each in acceptance order";
    for p: position_t do
      if p < count then
        coll[p].parity := !coll[p].parity;
      end;
    end;
    next_parity := !next_parity;
    opnd_parity := true;
  end;
  if opnd_valid & port_ready then
    opnd_valid := false;
    undefine opnd_parity;
  end;

  -- slots, from the last return stage
  returned := out_stage;
  if EXTRA_STAGE = 1 then
    returned := late_stage;
  end;
  for l: lane_t do
    first := BANKS;
    last := BANKS;
    for b: bank_t do
      if returned[b].valid & returned[b].lanes[l] then
        if first = BANKS then
          first := b;
        end;
        last := b;
      end;
    end;
    for b: bank_t do
      if returned[b].valid & returned[b].lanes[l] then
        assert b = first | (CANDIDATES = 2 & b = last)
          "every return reaches its slot";
        assert returned[b].coll < count "a return finds its collector";
        alias slot: coll[returned[b].coll] do
          assert !slot.filled[returned[b].source][l] "a slot captures once";
          slot.filled[returned[b].source][l] := true;
        end;
      end;
    end;
  end;

  -- return stages
  if EXTRA_STAGE = 1 then
    late_stage := out_stage;
  end;
  out_stage := read_stage;

  -- banks
  for b: bank_t do
    alias q: queue[b] do
      dequeued := !forced[b] & q.count > 0;
      if dequeued then
        read_stage[b].valid := true;
        read_stage[b].coll := q.entry[0].coll;
        read_stage[b].source := q.entry[0].source;
        read_stage[b].lanes := q.entry[0].lanes;
        for i: 0..REQ_DEPTH-2 do
          q.entry[i] := q.entry[i + 1];
        end;
        undefine q.entry[REQ_DEPTH-1];
        q.count := q.count - 1;
      else
        clear_read(read_stage[b]);
      end;
      for i: 0..REQ_DEPTH-1 do
        if i < q.count then
          if q.entry[i].late < 2 then
            q.entry[i].late := q.entry[i].late + 1;
          end;
        end;
      end;
      credit_pulse[b] := dequeued;
    end;
  end;

  -- picks, held by any bank without credit
  if picker.busy then
    if picker.kind = UNDECIDED then
      decide_kind(pick);
    end;
    if !credit_hold() then
      if picker.kind = DIRECT then
        pick_direct();
      elsif gather_pickable() then
        pick_gather(pick - 1);
      end;
    end;
  end;
  if picker.busy then
    if picker.since < MATRIX_EDGES then
      picker.since := picker.since + 1;
    end;
  end;

  -- credits come back one edge after the dequeue
  for b: bank_t do
    if credit_back[b] then
      credits[b] := credits[b] + 1;
    end;
    credit_back[b] := credit_pulse[b];
  end;

  -- release, from the head record of the previous edge
  if done & !held then
    opnd_valid := true;
    opnd_parity := coll[done_coll].parity;
    release(done_coll);
  end;

  -- Latency in edges. The limits hold only while opnd_ready is high, so an
  -- instruction stops being counted once the port holds an operand set.
  if watch.on then
    if held then
      undefine watch;
      watch.on := false;
    elsif watch.age < watch.limit then
      watch.age := watch.age + 1;
    end;
  end;

  -- intake
  accepted := COLLECTORS;
  if issue != 0 then
    assert count < COLLECTORS "allocation finds a free collector";
    accepted := count;
    if watching then
      watch.on := true;
      watch.coll := count;
      watch.age := 0;
      watch.limit := DIRECT_LIMIT;
      watch.gathered := false;
    end;
    coll[count].parity := next_parity;
    for s: source_t do
      for l: lane_t do
        coll[count].filled[s][l] := s >= issue - 1;
      end;
    end;
    next_parity := !next_parity;
    if issue > 1 then
      picker.busy := true;
      picker.coll := count;
      picker.sources := issue - 1;
      picker.source := 0;
      picker.kind := UNDECIDED;
      picker.since := 0;
      picker.started := false;
      for l: lane_t do
        picker.pending[l] := true;
      end;
      for b: bank_t do
        picker.active[b] := false;
      end;
    end;
    count := count + 1;
  end;

  -- Head record, from the state after the edge. The partitions allocate a
  -- collector one edge after it is accepted, so it is not done sooner.
  found := COLLECTORS;
  if IN_ORDER = 1 then
    if count > 0 & accepted != 0 then
      if complete(0) then
        found := 0;
      end;
    end;
  else
    found := oldest_complete(accepted);
  end;
  done := found != COLLECTORS;
  if done then
    done_coll := found;
  else
    undefine done_coll;
  end;

  -- Intake ready, from the state after the edge. It is raised whenever the
  -- earlier picks can end at the next edge, and an edge accepts only where
  -- they do (picks_end), which is the plan's rule with the layout of the
  -- last gather source left open one edge longer.
  issue_ready := count < COLLECTORS &
                 (forall b: bank_t do credits[b] >= 2 end) &
                 (!picker.busy |
                  (picker.source + 1 = picker.sources &
                   (picker.kind != GATHER | gather_pickable())));

  for b: bank_t do
    forced[b] := false;
  end;
  port_stall := false;
end;
end;

startstate "reset"
begin
  undefine coll;
  count := 0;
  undefine watch;
  watch.on := false;
  next_parity := false;
  done := false;
  undefine done_coll;
  opnd_valid := false;
  undefine opnd_parity;
  ready_q := false;
  issue_ready := true;
  undefine picker;
  picker.busy := false;
  for b: bank_t do
    queue[b].count := 0;
    undefine queue[b].entry;
    credits[b] := CREDITS;
    credit_back[b] := false;
    clear_read(read_stage[b]);
    clear_read(out_stage[b]);
    clear_read(late_stage[b]);
    forced[b] := false;
  end;
  port_stall := false;
end;

invariant "direct latency within its limit"
  watch.on -> (!watch.gathered -> watch.age < watch.limit);

invariant "gather latency within its limit"
  watch.on -> (watch.gathered -> watch.age < watch.limit);

invariant "credits match the queues"
  forall b: bank_t do
    credits[b] + queue[b].count + (credit_back[b] ? 1 : 0) = CREDITS
  end;
