-- One bank with its request queue, per-SRAM write queues and SRAM pair, the
-- top's credit counter, picks and intake throttle, advanced by one rule per
-- clock edge. The other banks appear only as free lowering of the readies,
-- and since no bank ever runs out of credit they never hold the pickers.
-- Data is tracked for one register (TRACKED, in the SRAM chosen at reset) and
-- every other register is known only by its SRAM. Each instruction makes free
-- picks for up to PICK_CYCLES cycles and no collector limits the intake, while
-- the pickers' lane order, the return bus, the slots and the release are left
-- out.

const
  REQ_DEPTH: 4;
  CREDITS: 4;
  WQ_DEPTH: 2;
  FORCE_AGE: 2;
  PICK_CYCLES: 3;
  STARVE_LIMIT: PICK_CYCLES + 3;

  -- rule switches, changed only by the broken variants
  FORWARD: 1;
  BEHIND_CHECK: 1;
  BEHIND_LATE: 1;

  OTHER0: 0;
  OTHER1: 1;
  TRACKED: 2;
  NO_PICK: 3;
  JUNK: 2;

type
  reg_t: 0..2;
  sram_t: 0..1;
  data_t: 0..2;

  request_t: record
    reg: reg_t;
    check: boolean;
    late: 0..2;
  end;

  write_t: record
    reg: reg_t;
    data: data_t;
    age: 0..FORCE_AGE;
  end;

  write_queue_t: record
    count: 0..WQ_DEPTH;
    entry: array [0..WQ_DEPTH-1] of write_t;
    starve: 0..STARVE_LIMIT;
  end;

  bank_state_t: record
    rq_count: 0..REQ_DEPTH;
    rq: array [0..REQ_DEPTH-1] of request_t;
    wq: array [sram_t] of write_queue_t;
    cell: data_t;
    golden: data_t;
    credits: 0..CREDITS;
    credit_back: boolean;
  end;

var
  tracked_sram: sram_t;
  bank: bank_state_t;
  pick_left: 0..2 * PICK_CYCLES;
  pick_dirty: boolean;
  issue_ready: boolean;
  wb_ready: boolean;

function sram_of(r: reg_t): sram_t;
begin
  if r = TRACKED then
    return tracked_sram;
  end;
  return r;
end;

function forced(s: sram_t): boolean;
begin
  if bank.wq[s].count = 0 then
    return false;
  end;
  return bank.wq[s].entry[0].age = FORCE_AGE | bank.wq[s].count = WQ_DEPTH;
end;

function queued_write(r: reg_t): boolean;
begin
  for i: 0..WQ_DEPTH-1 do
    if i < bank.wq[sram_of(r)].count then
      if bank.wq[sram_of(r)].entry[i].reg = r then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure write_dequeue(s: sram_t);
begin
  alias q: bank.wq[s] do
    if q.entry[0].reg = TRACKED then
      bank.cell := q.entry[0].data;
    end;
    for i: 0..WQ_DEPTH-2 do
      q.entry[i] := q.entry[i + 1];
    end;
    undefine q.entry[WQ_DEPTH-1];
    q.count := q.count - 1;
  end;
end;

procedure bank_edge();
var
  pre: bank_state_t;
  behind: boolean;
  force: boolean;
  read_sram: 0..2;
  value: data_t;
begin
  pre := bank;

  -- forced write
  behind := pre.rq_count > 1;
  if BEHIND_LATE = 1 & pre.rq_count = 1 then
    behind := pre.rq[0].late > 0;
  end;
  force := forced(0) | forced(1);
  if BEHIND_CHECK = 1 & behind then
    force := false;
  end;

  -- head read
  read_sram := 2;
  if !force & pre.rq_count > 0 then
    alias head: pre.rq[0] do
      read_sram := sram_of(head.reg);

      value := JUNK;
      if head.reg = TRACKED then
        value := pre.cell;
      end;
      if FORWARD = 1 then
        for i: 0..WQ_DEPTH-1 do
          if i < pre.wq[read_sram].count then
            if pre.wq[read_sram].entry[i].reg = head.reg then
              value := pre.wq[read_sram].entry[i].data;
            end;
          end;
        end;
      end;

      if head.reg = TRACKED & head.check then
        assert value = pre.golden "read misses an earlier writeback";
      end;
      assert head.late <= 1 "read delayed by more than one cycle";
    end;

    for i: 0..REQ_DEPTH-2 do
      bank.rq[i] := bank.rq[i + 1];
    end;
    undefine bank.rq[REQ_DEPTH-1];
    bank.rq_count := pre.rq_count - 1;
  end;

  -- writes on the SRAMs not read
  for s: sram_t do
    if s != read_sram & pre.wq[s].count > 0 then
      write_dequeue(s);
    end;
  end;

  -- waiting times
  for i: 0..REQ_DEPTH-1 do
    if i < bank.rq_count then
      if bank.rq[i].late < 2 then
        bank.rq[i].late := bank.rq[i].late + 1;
      end;
    end;
  end;
  for s: sram_t do
    alias q: bank.wq[s] do
      for i: 0..WQ_DEPTH-1 do
        if i < q.count then
          if q.entry[i].age < FORCE_AGE then
            q.entry[i].age := q.entry[i].age + 1;
          end;
        end;
      end;
      if forced(s) & read_sram = s then
        assert pre.wq[s].starve < STARVE_LIMIT "write starved";
        q.starve := pre.wq[s].starve + 1;
      else
        q.starve := 0;
      end;
    end;
  end;

  -- credit return, one cycle after the dequeue
  if pre.credit_back then
    assert bank.credits < CREDITS "credit returned twice";
    bank.credits := bank.credits + 1;
  end;
  bank.credit_back := bank.rq_count < pre.rq_count;
end;

procedure enqueue_write(r: reg_t; d: data_t);
begin
  alias q: bank.wq[sram_of(r)] do
    if q.count = WQ_DEPTH then
      error "write queue overflow";
    end;
    q.entry[q.count].reg := r;
    q.entry[q.count].data := d;
    q.entry[q.count].age := 0;
    q.count := q.count + 1;
  end;
end;

procedure enqueue_request(r: reg_t; check: boolean);
begin
  alias q: bank do
    if q.rq_count = REQ_DEPTH then
      error "request queue overflow";
    end;
    q.rq[q.rq_count].reg := r;
    q.rq[q.rq_count].check := check & r = TRACKED;
    q.rq[q.rq_count].late := 0;
    q.rq_count := q.rq_count + 1;
    q.credits := q.credits - 1;
  end;
end;

-- Inputs of one edge. wb is none, OTHER0, OTHER1, or TRACKED with data 0
-- or 1. pick is the register picked in this bank, or NO_PICK when the pick
-- cycle serves other banks only. The other banks are seen only through the
-- readies, so env can lower issue_ready (bit 0, a bank reports wb_urgent)
-- and wb_ready (bit 1, a bank lacks room) after this edge.
ruleset wb: 0..4; pick: 0..NO_PICK; accept: 0..PICK_CYCLES; env: 0..3 do
rule "edge"
  (wb != 0 -> wb_ready) &
  (accept != 0 -> issue_ready) &
  (pick_left = 0 -> pick = NO_PICK)
==>
var
  hold: boolean;
  urgent: boolean;
  room: boolean;
begin
  hold := pick != NO_PICK & bank.credits = 0;

  bank_edge();

  -- picks
  if pick_left != 0 & !hold then
    if pick != NO_PICK then
      enqueue_request(pick, !pick_dirty);
    end;
    pick_left := pick_left - 1;
  end;

  -- Intake. An instruction accepted while picks are held by credits joins
  -- the backlog, and its reads go unchecked.
  if accept != 0 then
    pick_dirty := pick_left != 0;
    pick_left := pick_left + accept;
  end;
  if pick_left = 0 then
    undefine pick_dirty;
  end;

  -- writeback
  if wb = 1 | wb = 2 then
    enqueue_write(wb - 1, JUNK);
  elsif wb >= 3 then
    enqueue_write(TRACKED, wb - 3);
    bank.golden := wb - 3;

    -- reads of instructions accepted up to this edge may see either value
    if pick_left != 0 then
      pick_dirty := true;
    end;
    for i: 0..REQ_DEPTH-1 do
      if i < bank.rq_count then
        bank.rq[i].check := false;
      end;
    end;
  end;

  -- registered readies, from the state after this edge
  urgent := forced(0) | forced(1) | env % 2 = 1;
  room := bank.wq[0].count < WQ_DEPTH & bank.wq[1].count < WQ_DEPTH & env < 2;
  issue_ready := !urgent & pick_left <= 1;
  wb_ready := room;
end;
end;

ruleset s: sram_t do
startstate "reset"
begin
  tracked_sram := s;
  bank.rq_count := 0;
  undefine bank.rq;
  for t: sram_t do
    bank.wq[t].count := 0;
    undefine bank.wq[t].entry;
    bank.wq[t].starve := 0;
  end;
  bank.cell := 0;
  bank.golden := 0;
  bank.credits := CREDITS;
  bank.credit_back := false;
  pick_left := 0;
  undefine pick_dirty;
  issue_ready := true;
  wb_ready := true;
end;
end;

invariant "bank at most one cycle behind"
  bank.rq_count <= 2;

invariant "written data matches the writebacks"
  queued_write(TRACKED) | bank.cell = bank.golden;

invariant "credits match the queue"
  bank.credits + bank.rq_count + (bank.credit_back ? 1 : 0) = CREDITS;

invariant "credits never run out"
  bank.credits > 0;

liveness "queues drain"
  bank.rq_count = 0 & bank.wq[0].count = 0 & bank.wq[1].count = 0;
