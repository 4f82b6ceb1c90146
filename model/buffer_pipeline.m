-- Cycle model of the allocator's quad path and the egress reader.

const
  QUEUES: 2;                -- at most 3
  PAIRS: 3;
  QUADS: 2;                 -- quads a line, and quad write ports a bank
  QUAD_DW: 2;
  IN_DW: 2;                 -- DWs that A2 takes a cycle over all queues
  BUSY: 1;                  -- cycles with input at the start of each frame
  FRAME: 1;
  WQ_DEPTH: 2;
  WQ_THRESHOLD: 1;          -- a bank with a write queue this full gets no read pick

  S1_RULE: 1;               -- 0 none, 1 E1 takes the quad from its write queue entry, 2 E0 skips
  S2_RULE: true;            -- tail pair follows the allocator, not the link macro
  SKEW: true;
  FREE_STOP: false;         -- E0 may end a beat early, as a barrier or eg_stop does
  BACKLOG: true;            -- E0 may read a line of a queue that is not modelled
  CHECK_DRAIN: true;

  LINE_DW: QUADS * QUAD_DW;
  TAGS: 2 * QUADS;          -- quad numbers modulo two lines

type
  Queue: 0 .. QUEUES - 1;
  Pair: scalarset(PAIRS);
  Half: 0 .. 1;
  Quad: 0 .. QUADS - 1;
  Offset: 0 .. LINE_DW;
  Fill: 0 .. LINE_DW - 1;
  Tag: 0 .. TAGS - 1;
  FreeSlot: 0 .. PAIRS - 1;
  FreeCount: 0 .. PAIRS;
  WriteSlot: 0 .. WQ_DEPTH - 1;
  WriteCount: 0 .. WQ_DEPTH;
  Count: 0 .. IN_DW;
  Phase: 0 .. FRAME - 1;

  QuadState: enum { EMPTY, QUEUED, WRITTEN };

  Content: record           -- what a quad holds: its queue and quad number
    owner: Queue;
    tag: Tag;
  end;

  Entry: record
    pair: Pair;
    data: Content;
  end;

  WriteQueue: record
    entry: array [WriteSlot] of Entry;
    count: WriteCount;
  end;

  Beat: record              -- one pick on its way through E1 and E2
    queue: Queue;
    pair: Pair;
    half: Half;
    tag: 0 .. 1;            -- line number modulo two, as the checker expects it
    first: Fill;
    count: Offset;
    bank_read: boolean;
    open_quad: boolean;     -- the last DWs come from the open quad
    completed: boolean;     -- A2 completed that quad in the pick cycle
    captured: Content;      -- the open quad as E1 took it
    release: boolean;
  end;

  Alloc: record             -- allocator side of a queue
    owns: boolean;
    tail: Pair;
    open: boolean;
    half: Half;
    fill: Fill;
    tag: 0 .. 1;
  end;

  Drain: record             -- egress side of a queue
    active: boolean;
    head: Pair;
    half: Half;
    offset: Fill;
    tag: 0 .. 1;
    next: Pair;             -- undefined while not known
  end;

var
  -- ALLOCATOR
  free_list: array [FreeSlot] of Pair;
  free_count: FreeCount;
  link: array [Pair] of Pair;
  quad_state: array [Half] of array [Pair] of array [Quad] of QuadState;
  bank: array [Half] of array [Pair] of array [Quad] of Content;
  write_queue: array [Half] of array [Quad] of WriteQueue;
  alloc: array [Queue] of Alloc;
  pending: array [Queue] of 0 .. 2 * QUADS * WQ_DEPTH;   -- quads of the queue in write queues
  phase: Phase;

  -- EGRESS
  drain: array [Queue] of Drain;
  e1: Beat;
  e2: Beat;
  backlog_e1: 0 .. 2;       -- bank read for a queue that is not modelled, 2 for none
  backlog_e2: 0 .. 2;

-- FUNCTIONS

function first_half(q: Queue): Half;
begin
  return q % 2;
end;

function skew(q: Queue): Quad;
begin
  if SKEW then return (q / 2) % QUADS; end;
  return 0;
end;

function port(q: Queue; k: Quad): Quad;
begin
  return (k + skew(q)) % QUADS;
end;

function input_ok(c0: Count; c1: Count; c2: Count): boolean;
begin
  if (QUEUES < 2 & c1 != 0) | (QUEUES < 3 & c2 != 0) then return false; end;
  return c0 + c1 + c2 <= IN_DW & (c0 + c1 + c2 = 0 | phase < BUSY);
end;

function input_count(q: Queue; c0: Count; c1: Count; c2: Count): Count;
begin
  if q = 0 then return c0; end;
  if q = 1 then return c1; end;
  return c2;
end;

function open_here(q: Queue; p: Pair; h: Half; k: Quad): boolean;
begin
  return alloc[q].open & alloc[q].tail = p & alloc[q].half = h & alloc[q].fill / QUAD_DW = k;
end;

-- VISIBLE FILL
-- End of the DWs that E0 may take from queue q's head line: written quads
-- from the head onwards, then the open quad if no earlier quad still waits.
function visible_end(q: Queue): Offset;
var stop: boolean;
var last: Offset;
begin
  alias d: drain[q] do
    last := d.offset;
    stop := false;
    for k: Quad do
      if !stop & (k + 1) * QUAD_DW > d.offset then
        if quad_state[d.half][d.head][port(q, k)] = WRITTEN then
          last := (k + 1) * QUAD_DW;
        else
          if open_here(q, d.head, d.half, k) & pending[q] = 0 then
            last := alloc[q].fill;
          end;
          stop := true;
        end;
      end;
    end;
    return last;
  end;
end;

function bank_full(h: Half): boolean;
begin
  for j: Quad do
    if write_queue[h][j].count >= WQ_THRESHOLD then return true; end;
  end;
  return false;
end;

-- E0 may take 'take' DWs of queue q this cycle, with 'arriving' DWs of q at A2.
function pick_ok(q: Queue; take: Offset; arriving: Count): boolean;
var last: Offset;
var reads_bank: boolean;
var into_open: boolean;
begin
  if !drain[q].active then return false; end;
  alias d: drain[q] do
    last := visible_end(q);
    if last <= d.offset then return false; end;
    if take > last - d.offset then return false; end;
    if !FREE_STOP & take != last - d.offset then return false; end;

    into_open := open_here(q, d.head, d.half, (d.offset + take - 1) / QUAD_DW);
    reads_bank := !into_open | d.offset < (d.offset + take - 1) / QUAD_DW * QUAD_DW;
    if reads_bank & bank_full(d.half) then return false; end;
    if S1_RULE = 2 & into_open & alloc[q].fill % QUAD_DW + arriving >= QUAD_DW then
      return false;
    end;
  end;
  return true;
end;

procedure release(p: Pair);
begin
  assert free_count < PAIRS "free list overflow";
  free_list[free_count] := p;
  free_count := free_count + 1;
  for h: Half do for j: Quad do
    assert quad_state[h][p][j] = WRITTEN "pair freed with a quad not written";
    quad_state[h][p][j] := EMPTY;
    undefine bank[h][p][j];
  end; end;
  undefine link[p];
end;

-- The egress enters pair p of queue q. The link macro holds a valid next
-- pair only for a pair that the queue has already left.
procedure enter(q: Queue; p: Pair; tail: boolean);
begin
  alias d: drain[q] do
    d.head := p;
    d.half := first_half(q);
    d.offset := 0;
    undefine d.next;
    if !S2_RULE | !tail then
      if !isundefined(link[p]) then d.next := link[p]; end;
    end;
  end;
end;

-- Pairs held by queues, by beats still to be read, and on the free list:
-- each must appear exactly once.
function owners_ok(): boolean;
var seen: array [Pair] of 0 .. PAIRS + 2;
var p: Pair;
var steps: 0 .. PAIRS;
begin
  for x: Pair do seen[x] := 0; end;
  for i: FreeSlot do
    if i < free_count then seen[free_list[i]] := seen[free_list[i]] + 1; end;
  end;
  for q: Queue do
    if drain[q].active then
      p := drain[q].head;
      steps := 0;
      seen[p] := seen[p] + 1;
      while p != alloc[q].tail & steps < PAIRS do
        if isundefined(link[p]) then return false; end;
        p := link[p];
        seen[p] := seen[p] + 1;
        steps := steps + 1;
      end;
      if p != alloc[q].tail then return false; end;
    elsif alloc[q].owns then
      return false;
    end;
  end;
  if !isundefined(e1.queue) then
    if e1.release then seen[e1.pair] := seen[e1.pair] + 1; end;
  end;
  if !isundefined(e2.queue) then
    if e2.release then seen[e2.pair] := seen[e2.pair] + 1; end;
  end;
  for x: Pair do
    if seen[x] != 1 then return false; end;
  end;
  return true;
end;

function empty(): boolean;
begin
  if free_count != PAIRS | !isundefined(e1.queue) | !isundefined(e2.queue) then return false; end;
  if backlog_e1 != 2 | backlog_e2 != 2 then return false; end;
  for q: Queue do
    if drain[q].active then return false; end;
  end;
  return true;
end;

-- ALLOCATOR
-- One DW of queue q at A2. A completed quad goes to the write queue of its
-- bank quad.
procedure take_dw(q: Queue);
var p: Pair;
var k: Quad;
begin
  alias f: alloc[q] do
    if !f.open then
      assert free_count > 0 "no free pair";
      p := free_list[0];
      for i: FreeSlot do
        if i + 1 < free_count then free_list[i] := free_list[i + 1]; end;
      end;
      free_count := free_count - 1;
      undefine free_list[free_count];

      if f.owns then
        link[f.tail] := p;
        if S2_RULE & drain[q].head = f.tail then drain[q].next := p; end;
      else
        drain[q].active := true;
        drain[q].tag := f.tag;
        enter(q, p, true);
      end;
      f.owns := true;
      f.tail := p;
      f.open := true;
      f.half := first_half(q);
      f.fill := 0;
    end;

    -- quad complete
    if f.fill % QUAD_DW = QUAD_DW - 1 then
      k := f.fill / QUAD_DW;
      alias w: write_queue[f.half][port(q, k)] do
        assert w.count < WQ_DEPTH "write queue overflow";
        assert quad_state[f.half][f.tail][port(q, k)] = EMPTY "quad completed twice";
        quad_state[f.half][f.tail][port(q, k)] := QUEUED;
        w.entry[w.count].pair := f.tail;
        w.entry[w.count].data.owner := q;
        w.entry[w.count].data.tag := f.tag * QUADS + k;
        w.count := w.count + 1;
      end;
      pending[q] := pending[q] + 1;
    end;

    -- line complete
    if f.fill = LINE_DW - 1 then
      f.fill := 0;
      f.tag := 1 - f.tag;
      if f.half = first_half(q) then
        f.half := 1 - f.half;
      else
        f.open := false;
        undefine f.half;
      end;
    else
      f.fill := f.fill + 1;
    end;
  end;
end;

function pairs_needed(q: Queue; arriving: Count): 0 .. 1;
begin
  if arriving = 0 then return 0; end;
  if !alloc[q].open then return 1; end;
  if alloc[q].half != first_half(q) & alloc[q].fill + arriving > LINE_DW then return 1; end;
  return 0;
end;

-- CLOCK
-- One rule is one cycle. The input and the queue and DW count that E0
-- takes are free choices, so every arbitration, barrier stop, eg_stop and
-- eg_ready pattern is covered. Picks QUEUES + h read bank h for the other
-- queues' backlog, which the few pairs here cannot hold.
ruleset c0: Count; c1: Count; c2: Count; pick: 0 .. QUEUES + 2; take: 1 .. LINE_DW do
  rule "cycle"
    input_ok(c0, c1, c2)
    & (pick >= QUEUES -> take = 1)
    & (pick > QUEUES -> BACKLOG & !bank_full(pick - QUEUES - 1))
    & pairs_needed(0, c0) + pairs_needed(1 % QUEUES, c1) + pairs_needed(2 % QUEUES, c2) <= free_count
    & (pick < QUEUES -> pick_ok(pick, take, input_count(pick, c0, c1, c2)))
  ==>
  var beat: Beat;
  var busy: array [Half] of boolean;
  var k: Quad;
  var data: Content;
  var found: boolean;
  var next: Pair;
  begin
    -- E2 bank read, checked against what arrived; reads win the bank port
    for h: Half do busy[h] := false; end;
    if !isundefined(e2.queue) then
      if e2.bank_read then busy[e2.half] := true; end;
      for i: Fill do
        if i >= e2.first & i < e2.first + e2.count then
          k := i / QUAD_DW;
          if e2.open_quad & k = (e2.first + e2.count - 1) / QUAD_DW then
            data := e2.captured;
          else
            assert quad_state[e2.half][e2.pair][port(e2.queue, k)] = WRITTEN "egress read a quad that is not written";
            data := bank[e2.half][e2.pair][port(e2.queue, k)];
          end;
          assert !isundefined(data.owner) "egress sent an unknown DW";
          assert data.owner = e2.queue & data.tag = e2.tag * QUADS + k "egress sent a DW that did not arrive there";
        end;
      end;
      if e2.release then release(e2.pair); end;
    end;
    if backlog_e2 != 2 then busy[backlog_e2] := true; end;

    -- E1 takes the open quad from wherever it is now
    if !isundefined(e1.queue) then
      if e1.open_quad then
        k := (e1.first + e1.count - 1) / QUAD_DW;
        if e1.completed & S1_RULE = 1 then
          found := false;
          alias w: write_queue[e1.half][port(e1.queue, k)] do
            for i: WriteSlot do
              if i < w.count then
                if w.entry[i].pair = e1.pair then
                  e1.captured := w.entry[i].data;
                  found := true;
                end;
              end;
            end;
          end;
          assert found "picked quad is in no write queue";
        elsif alloc[e1.queue].open then
          e1.captured.owner := e1.queue;
          e1.captured.tag := alloc[e1.queue].tag * QUADS + alloc[e1.queue].fill / QUAD_DW;
        end;
        undefine e1.completed;
      end;
    end;

    -- E0 pick, on the start-of-cycle state
    undefine beat;
    if pick < QUEUES then
      alias d: drain[pick] do
        beat.queue := pick;
        beat.pair := d.head;
        beat.half := d.half;
        beat.tag := d.tag;
        beat.first := d.offset;
        beat.count := take;
        beat.open_quad := open_here(pick, d.head, d.half, (d.offset + take - 1) / QUAD_DW);
        beat.bank_read := !beat.open_quad | d.offset < (d.offset + take - 1) / QUAD_DW * QUAD_DW;
        beat.release := false;

        if d.offset + take < LINE_DW then
          d.offset := d.offset + take;
        else
          d.offset := 0;
          d.tag := 1 - d.tag;
          if d.half = first_half(pick) then
            d.half := 1 - d.half;
          elsif alloc[pick].tail = d.head then
            -- nothing after this pair yet
            beat.release := true;
            d.active := false;
            undefine d.head;
            undefine d.half;
            undefine d.offset;
            undefine d.tag;
            undefine d.next;
            alloc[pick].owns := false;
            undefine alloc[pick].tail;
            alloc[pick].tag := 0;
          else
            beat.release := true;
            assert !isundefined(d.next) "egress left a pair without its next pair";
            assert d.next = link[d.head] "egress followed a stale link";
            next := d.next;
            enter(pick, next, next = alloc[pick].tail);
          end;
        end;
      end;
    end;

    -- A3 quad writes, one a port in each bank not read
    for h: Half do for j: Quad do
      alias w: write_queue[h][j] do
        if !busy[h] & w.count > 0 then
          assert quad_state[h][w.entry[0].pair][j] = QUEUED "write of a quad that was not queued";
          quad_state[h][w.entry[0].pair][j] := WRITTEN;
          bank[h][w.entry[0].pair][j] := w.entry[0].data;
          pending[w.entry[0].data.owner] := pending[w.entry[0].data.owner] - 1;
          for i: WriteSlot do
            if i + 1 < w.count then w.entry[i] := w.entry[i + 1]; end;
          end;
          w.count := w.count - 1;
          undefine w.entry[w.count];
        end;
      end;
    end; end;

    -- A2 takes this cycle's runs
    for q: Queue do
      for i: 1 .. IN_DW do
        if i <= input_count(q, c0, c1, c2) then take_dw(q); end;
      end;
    end;

    if !isundefined(beat.queue) then
      if beat.open_quad then
        beat.completed := !open_here(beat.queue, beat.pair, beat.half, (beat.first + beat.count - 1) / QUAD_DW);
      end;
    end;

    -- Pipeline advance
    phase := (phase + 1) % FRAME;
    backlog_e2 := backlog_e1;
    if pick > QUEUES then backlog_e1 := pick - QUEUES - 1; else backlog_e1 := 2; end;
    e2 := e1;
    e1 := beat;
  end;
end;

startstate "reset"
  undefine free_list;
  free_count := 0;
  for p: Pair do
    free_list[free_count] := p;
    free_count := free_count + 1;
    undefine link[p];
    for h: Half do for j: Quad do
      quad_state[h][p][j] := EMPTY;
      undefine bank[h][p][j];
    end; end;
  end;
  for h: Half do for j: Quad do
    undefine write_queue[h][j];
    write_queue[h][j].count := 0;
  end; end;
  for q: Queue do
    undefine alloc[q];
    alloc[q].owns := false;
    alloc[q].open := false;
    alloc[q].fill := 0;
    alloc[q].tag := 0;
    pending[q] := 0;
    undefine drain[q];
    drain[q].active := false;
  end;
  phase := 0;
  undefine e1;
  undefine e2;
  backlog_e1 := 2;
  backlog_e2 := 2;
end;

-- PROPERTIES

invariant "every pair is free or has exactly one owner"
  owners_ok();

liveness "the egress can drain everything"
  !CHECK_DRAIN | empty();
