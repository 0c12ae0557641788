-- SIZES
const
  EPOCH_COUNT: 8;      -- 3-bit stand-in for the 4-bit epoch
  ROW_COUNT: 2;        -- buckets of one bank in each half
  POOL_COUNT: 2;       -- pool entries in each half
  KEY_COUNT: 2;        -- one key a bucket
  PORT_COUNT: 1;       -- ports only read, so one stands for all
  QUEUE_DEPTH: 2;
  HIT_LIMIT: 4;        -- two slots and two pool entries
  SCRUB: true;         -- false leaves stale buckets to alias after an epoch wrap
  PROGRESS: true;      -- checks the progress property, affordable with one port

type
  epoch_t: 0..EPOCH_COUNT-1;
  half_t: 0..1;
  row_t: 0..ROW_COUNT-1;
  index_t: 0..POOL_COUNT-1;
  bump_t: 0..POOL_COUNT;
  depth_t: 0..POOL_COUNT;
  key_t: 0..KEY_COUNT-1;
  port_t: scalarset(PORT_COUNT);
  count_t: 0..HIT_LIMIT;
  queue_count_t: 0..QUEUE_DEPTH;
  release_age_t: 0..2;

  pointer_t: record
    valid: boolean;    -- bit 7 of a chain head or next pointer
    index: index_t;
  end;

  slot_t: record
    full: boolean;
    key: key_t;
    fresh: boolean;    -- ghost, written in the latest fill of its half
  end;

  -- Ghost fields model no hardware, only the checks read them.
  bucket_t: record
    slot0: slot_t;
    slot1: slot_t;
    head: pointer_t;
    epoch: epoch_t;
  end;

  entry_t: record
    key: key_t;
    next: pointer_t;
    epoch: epoch_t;
    fresh: boolean;    -- ghost
    owner: row_t;      -- ghost, bucket whose chain took the entry
  end;

  item_kind_t: enum { HIT, BOUNDARY };

  item_t: record
    kind: item_kind_t;
    key: key_t;
  end;

  insert_phase_t: enum { FILLING, WAITING };

  port_phase_t: enum { IDLE, BUCKET, WALK };

  -- Matching hit read by a port and not yet sent
  pending_t: record
    valid: boolean;
    genuine: boolean;  -- ghost, written in the fill of the request's epoch
  end;

  port_state_t: record
    phase: port_phase_t;
    epoch: epoch_t;
    key: key_t;
    first: pending_t;
    second: pending_t;
    next: pointer_t;
    depth: depth_t;    -- pool entries read
  end;

  request_t: record
    valid: boolean;
    epoch: epoch_t;
    key: key_t;
  end;

  engine_state_t: record
    waiting: boolean;  -- holds no credit of the port
    count: count_t;    -- hits received
  end;

var
  -- TOP
  release_epoch: epoch_t;           -- low bits of the release count, seen by the ports too
  release_age: release_age_t;       -- releases since reset, saturating
  unfilled: queue_count_t;          -- releases whose boundary the insert unit has not reached

  -- INSERT QUEUE AND UNIT
  queue: array [0..QUEUE_DEPTH-1] of item_t;
  queue_count: queue_count_t;
  fill_epoch: epoch_t;
  insert_phase: insert_phase_t;
  scrub_pending: boolean;           -- the slice row of the fill is neither scrubbed nor inserted to
  bump: array [half_t] of bump_t;

  -- SRAM
  bucket: array [half_t] of array [row_t] of bucket_t;
  pool: array [half_t] of array [index_t] of entry_t;

  -- LOOKUP PORTS AND ENGINE
  request: array [port_t] of request_t;
  port: array [port_t] of port_state_t;
  engine: array [port_t] of engine_state_t;

  -- GHOST
  latest: array [half_t] of epoch_t;                    -- epoch of the latest fill of each half
  expected: array [half_t] of array [key_t] of count_t; -- hits kept in that fill

-- HELPERS
function row_of(key: key_t): row_t;
begin
  return key % ROW_COUNT;
end;

function half_of(epoch: epoch_t): half_t;
begin
  return epoch % 2;
end;

function minus(epoch: epoch_t; amount: epoch_t): epoch_t;
begin
  return (epoch + EPOCH_COUNT - amount) % EPOCH_COUNT;
end;

-- One bucket in two is rewritten in each fill, chosen by the fill number of the half.
function scrub_row(): row_t;
begin
  return (fill_epoch / 2) % ROW_COUNT;
end;

function open_epoch(): epoch_t;
begin
  return minus(release_epoch, 1);
end;

-- A timeslice opens once the boundary of the release after it is written.
function timeslice_open(): boolean;
begin
  return release_age = 2 & unfilled = 0;
end;

procedure clear_slot(var slot: slot_t);
begin
  slot.full := false;
  undefine slot.key;
  undefine slot.fresh;
end;

procedure fill_slot(var slot: slot_t; key: key_t);
begin
  slot.full := true;
  slot.key := key;
  slot.fresh := true;
end;

procedure age_slot(var slot: slot_t);
begin
  if slot.full then
    slot.fresh := false;
  end;
end;

procedure clear_pointer(var pointer: pointer_t);
begin
  pointer.valid := false;
  undefine pointer.index;
end;

procedure clear_pending(var pending: pending_t);
begin
  pending.valid := false;
  undefine pending.genuine;
end;

procedure push_queue(kind: item_kind_t; key: key_t);
begin
  queue[queue_count].kind := kind;
  if kind = HIT then
    queue[queue_count].key := key;
  else
    undefine queue[queue_count].key;
  end;
  queue_count := queue_count + 1;
end;

procedure pop_queue();
begin
  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

procedure free_port(p: port_t);
begin
  undefine port[p];
  port[p].phase := IDLE;
end;

-- A port sends one result a step, and the engine takes it in the same step.
procedure send_result(p: port_t; found: boolean; genuine: boolean; last: boolean; retired: boolean);
var half: half_t;
    current: boolean;
begin
  if !engine[p].waiting then
    error "result without a request";
  end;
  if found then
    if !genuine then
      error "hit of another timeslice";
    end;
    if engine[p].count = HIT_LIMIT then
      error "more hits than the table holds";
    end;
    engine[p].count := engine[p].count + 1;
  end;
  if last then
    half := half_of(port[p].epoch);
    current := latest[half] = port[p].epoch;
    if !current & !retired then
      error "lookup completed after its half was refilled";
    end;
    if current & retired & engine[p].count > expected[half][port[p].key] then
      error "retired lookup returned too many hits";
    end;
    if current & !retired & engine[p].count != expected[half][port[p].key] then
      error "lookup missed or repeated a hit";
    end;
    undefine engine[p];
    engine[p].waiting := false;
    free_port(p);
  end;
end;

-- Free the half for its next fill
procedure start_fill(half: half_t);
begin
  for r: row_t do
    alias b: bucket[half][r] do
      -- Stale contents are never read while the scrub keeps the epochs apart.
      if SCRUB then
        undefine b.slot0;
        undefine b.slot1;
        undefine b.head;
      elsif !isundefined(b.slot0.full) then
        age_slot(b.slot0);
        age_slot(b.slot1);
      end;
    end;
  end;
  for i: index_t do
    if SCRUB then
      undefine pool[half][i];
    elsif !isundefined(pool[half][i].fresh) then
      pool[half][i].fresh := false;
    end;
  end;
  for k: key_t do
    expected[half][k] := 0;
  end;
  bump[half] := 0;
  latest[half] := fill_epoch;
end;

procedure insert_hit(key: key_t);
var half: half_t;
    row: row_t;
begin
  half := half_of(fill_epoch);
  row := row_of(key);
  -- An insert writes its row with the fill's epoch, so the scrub skips a touched row.
  if row = scrub_row() then
    scrub_pending := false;
  end;
  alias b: bucket[half][row] do
    if b.epoch != fill_epoch then
      fill_slot(b.slot0, key);
      clear_slot(b.slot1);
      clear_pointer(b.head);
      b.epoch := fill_epoch;
      expected[half][key] := expected[half][key] + 1;
    elsif !b.slot0.full then
      fill_slot(b.slot0, key);
      expected[half][key] := expected[half][key] + 1;
    elsif !b.slot1.full then
      fill_slot(b.slot1, key);
      expected[half][key] := expected[half][key] + 1;
    elsif bump[half] < POOL_COUNT then
      alias e: pool[half][bump[half]] do
        if !isundefined(e.fresh) then
          if e.fresh then
            error "pool entry taken twice in one fill";
          end;
        end;
        e.key := key;
        e.next := b.head;
        e.epoch := fill_epoch;
        e.fresh := true;
        e.owner := row;
        b.head.valid := true;
        b.head.index := bump[half];
      end;
      bump[half] := bump[half] + 1;
      expected[half][key] := expected[half][key] + 1;
    end;
    -- a full pool drops the hit, which DROP_POOL counts
  end;
end;

-- The chain of a current bucket holds entries of its own fill, each taken by this bucket only.
function chain_sound(half: half_t; row: row_t): boolean;
var pointer: pointer_t;
    steps: 0..POOL_COUNT;
begin
  pointer := bucket[half][row].head;
  steps := 0;
  while pointer.valid do
    if steps = POOL_COUNT then
      return false;
    end;
    steps := steps + 1;
    alias e: pool[half][pointer.index] do
      if isundefined(e.fresh) then
        return false;
      end;
      if !e.fresh | e.owner != row | e.epoch != latest[half] then
        return false;
      end;
      pointer := e.next;
    end;
  end;
  return true;
end;

startstate "after the clearing sweep"
begin
  release_epoch := 0;
  release_age := 0;
  unfilled := 0;
  undefine queue;
  queue_count := 0;
  fill_epoch := 0;
  insert_phase := FILLING;
  scrub_pending := false;

  -- The sweep wrote the empty bucket of epoch 0. The pool holds random data.
  for h: half_t do
    bump[h] := 0;
    for r: row_t do
      clear_slot(bucket[h][r].slot0);
      clear_slot(bucket[h][r].slot1);
      clear_pointer(bucket[h][r].head);
      bucket[h][r].epoch := 0;
    end;
    undefine pool[h];
    for k: key_t do
      expected[h][k] := 0;
    end;
  end;
  latest[0] := 0;
  latest[1] := minus(0, 1);

  for p: port_t do
    undefine request[p];
    request[p].valid := false;
    free_port(p);
    undefine engine[p];
    engine[p].waiting := false;
  end;
end;

-- LANE AND TOP
ruleset key: key_t do
  rule "lane word"
    release_age > 0 & queue_count < QUEUE_DEPTH
  ==>
  begin
    push_queue(HIT, key);
  end;
end;

-- The boundary always enters the queue, so a release needs a free queue entry. A timeslice
-- lasts hundreds of cycles, so a request in flight or held in a port never sees two releases.
rule "release"
  queue_count < QUEUE_DEPTH
  & forall p: port_t do
      (!request[p].valid | request[p].epoch = open_epoch())
      & (port[p].phase = IDLE | port[p].epoch = open_epoch())
    end
==>
begin
  release_epoch := (release_epoch + 1) % EPOCH_COUNT;
  if release_age < 2 then
    release_age := release_age + 1;
  end;
  unfilled := unfilled + 1;
  push_queue(BOUNDARY, 0);
end;

-- INSERT UNIT
rule "insert"
  insert_phase = FILLING & queue_count > 0 & queue[0].kind = HIT
==>
begin
  insert_hit(queue[0].key);
  pop_queue();
end;

-- A scrub write still missing at the boundary is made before the boundary completes.
rule "boundary, fill pulse"
  insert_phase = FILLING & !scrub_pending & queue_count > 0 & queue[0].kind = BOUNDARY
==>
begin
  pop_queue();
  if unfilled = 0 then
    error "fill pulse without a release";
  end;
  unfilled := unfilled - 1;
  fill_epoch := (fill_epoch + 1) % EPOCH_COUNT;
  insert_phase := WAITING;
end;

rule "closed lookups gone"
  insert_phase = WAITING
  & forall p: port_t do
      port[p].phase = IDLE | port[p].epoch != minus(fill_epoch, 2)
    end
==>
begin
  start_fill(half_of(fill_epoch));
  scrub_pending := SCRUB;
  insert_phase := FILLING;
end;

-- The scrub takes idle cycles of the fill, in any order with its inserts.
rule "scrub"
  insert_phase = FILLING & scrub_pending
==>
begin
  alias b: bucket[half_of(fill_epoch)][scrub_row()] do
    clear_slot(b.slot0);
    clear_slot(b.slot1);
    clear_pointer(b.head);
    b.epoch := fill_epoch;
  end;
  scrub_pending := false;
end;

-- ENGINE
ruleset p: port_t; key: key_t do
  rule "engine sends lookup"
    timeslice_open() & !engine[p].waiting
  ==>
  begin
    if request[p].valid then
      error "request into a full link";
    end;
    request[p].valid := true;
    request[p].epoch := open_epoch();
    request[p].key := key;
    engine[p].waiting := true;
    engine[p].count := 0;
  end;
end;

-- LOOKUP PORTS
ruleset p: port_t do
  rule "port takes request"
    request[p].valid
  ==>
  begin
    if port[p].phase != IDLE then
      error "request without a credit";
    end;
    port[p].phase := BUCKET;
    port[p].epoch := request[p].epoch;
    port[p].key := request[p].key;
    undefine request[p];
    request[p].valid := false;
    if port[p].epoch != open_epoch() then
      send_result(p, false, false, true, true);
    end;
  end;

  rule "port reads bucket"
    port[p].phase = BUCKET
  ==>
  var half: half_t;
  begin
    if port[p].epoch != open_epoch() then
      send_result(p, false, false, true, true);
    else
      half := half_of(port[p].epoch);
      clear_pending(port[p].first);
      clear_pending(port[p].second);
      clear_pointer(port[p].next);
      port[p].depth := 0;
      alias b: bucket[half][row_of(port[p].key)] do
        if b.epoch = port[p].epoch then
          if b.slot0.full then
            if b.slot0.key = port[p].key then
              port[p].first.valid := true;
              port[p].first.genuine := b.slot0.fresh & latest[half] = port[p].epoch;
            end;
          end;
          if b.slot1.full then
            if b.slot1.key = port[p].key then
              port[p].second.valid := true;
              port[p].second.genuine := b.slot1.fresh & latest[half] = port[p].epoch;
            end;
          end;
          port[p].next := b.head;
        end;
      end;
      port[p].phase := WALK;
    end;
  end;

  rule "port sends hit"
    port[p].phase = WALK & (port[p].first.valid | port[p].second.valid)
  ==>
  var genuine: boolean;
      last: boolean;
  begin
    if port[p].first.valid then
      genuine := port[p].first.genuine;
      last := !port[p].second.valid & !port[p].next.valid;
      clear_pending(port[p].first);
    else
      genuine := port[p].second.genuine;
      last := !port[p].next.valid;
      clear_pending(port[p].second);
    end;
    send_result(p, true, genuine, last, false);
  end;

  rule "port reads pool"
    port[p].phase = WALK & !port[p].first.valid & !port[p].second.valid & port[p].next.valid
  ==>
  var half: half_t;
  begin
    if port[p].epoch != open_epoch() then
      send_result(p, false, false, true, true);
    else
      if port[p].depth = POOL_COUNT then
        error "chain longer than the pool";
      end;
      port[p].depth := port[p].depth + 1;
      half := half_of(port[p].epoch);
      alias e: pool[half][port[p].next.index] do
        if e.epoch = port[p].epoch then
          if e.key = port[p].key then
            port[p].first.valid := true;
            port[p].first.genuine := e.fresh & latest[half] = port[p].epoch;
          end;
          port[p].next := e.next;
        else
          clear_pointer(port[p].next);
        end;
      end;
    end;
  end;

  rule "port ends walk"
    port[p].phase = WALK & !port[p].first.valid & !port[p].second.valid & !port[p].next.valid
  ==>
  begin
    send_result(p, false, false, true, false);
  end;
end;

-- INVARIANTS
invariant "current buckets hold only hits of their fill"
  forall h: half_t do
    forall r: row_t do
      bucket[h][r].epoch != latest[h]
      | (!isundefined(bucket[h][r].slot0.full)
         & (!bucket[h][r].slot0.full | bucket[h][r].slot0.fresh)
         & (!bucket[h][r].slot1.full | bucket[h][r].slot1.fresh)
         & chain_sound(h, r))
    end
  end;

invariant "open timeslice still in its half"
  timeslice_open() -> latest[half_of(open_epoch())] = open_epoch();

-- PROGRESS
liveness "fill starts and every request ends"
  !PROGRESS | (insert_phase = FILLING & forall p: port_t do !engine[p].waiting end);
