-- SIZES
const
  ROW_COUNT: 2;           -- buckets of the half being filled, all in the scrub window
  POOL_COUNT: 2;          -- pool entries of that half
  HITS_PER_ROW: 4;        -- inserts to one bucket in one fill: two slots, two pool entries
  SLOT_COUNT: 2;          -- read-modify-writes in flight
  READ_GAP: true;         -- false lets a read load in the cycle in which a read is granted
  WAIT_LIMIT: 2;          -- cycles the closed epoch's lookups may hold the fill start
  GRANT_LIMIT: 1;         -- cycles a requesting insert side may wait for its grant
  HEAD_LIMIT: 11;         -- cycles a hit may wait at the queue head while the fill runs

type
  row_t: 0..ROW_COUNT-1;
  index_t: 0..POOL_COUNT-1;
  bump_t: 0..POOL_COUNT;
  id_t: 0..HITS_PER_ROW-1;      -- order of the hit among the inserts to its bucket
  issued_t: 0..HITS_PER_ROW;
  slot_index_t: 0..SLOT_COUNT-1;
  wait_t: 0..WAIT_LIMIT;
  grant_wait_t: 0..GRANT_LIMIT;
  head_wait_t: 0..HEAD_LIMIT;

  pointer_t: record
    valid: boolean;
    index: index_t;
  end;

  hit_slot_t: record
    full: boolean;
    id: id_t;
  end;

  -- Bucket word of the half being filled, with current set when its epoch is the fill's
  word_t: record
    current: boolean;
    slot0: hit_slot_t;
    slot1: hit_slot_t;
    head: pointer_t;
  end;

  entry_t: record
    id: id_t;
    next: pointer_t;
    owner: row_t;         -- ghost
  end;

  item_kind_t: enum { NONE, HIT, BOUNDARY };

  item_t: record
    kind: item_kind_t;
    row: row_t;
    id: id_t;
  end;

  -- Insert from the queue head to its merge, and a chain insert on to its pool write
  insert_t: record
    busy: boolean;
    read: boolean;        -- its read is loaded
    pool: boolean;        -- its pool entry waits for the pool port
    row: row_t;
    id: id_t;
    index: index_t;       -- pool entry of a chain insert
    next: pointer_t;
  end;

  -- Request register in front of the bank arbiter
  request_t: record
    valid: boolean;
    write: boolean;
    scrub: boolean;       -- write of the empty bucket
    slot: slot_index_t;
    row: row_t;
  end;

  stage_t: record
    valid: boolean;
    slot: slot_index_t;
    data: word_t;         -- bucket as read in the grant cycle
    forward: boolean;     -- merge from the merged word register instead
  end;

  fill_state_t: enum { RUN, WAIT };

var
  -- INSERT QUEUE HEAD AND FILL CONTROL
  head: item_t;
  issued: array [row_t] of issued_t;
  fill_state: fill_state_t;
  fill_start: boolean;            -- the cycle after a boundary left the queue
  wait_cycles: wait_t;
  bump: bump_t;

  -- BANK PIPELINE
  slot: array [slot_index_t] of insert_t;
  take_slot: slot_index_t;
  read_slot: slot_index_t;
  request: request_t;
  access: stage_t;
  merge: stage_t;
  word: word_t;                   -- merged word register
  word_row: row_t;
  word_valid: boolean;
  word_pending: boolean;          -- its write is not loaded yet
  clear_pending: boolean;
  clear_row: row_t;               -- next row of the scrub window
  touched: array [row_t] of boolean;   -- an insert of the fill took the row

  -- POOL PORT
  offer: boolean;

  -- ARBITERS
  insert_turn: boolean;
  pool_insert_turn: boolean;

  -- SRAM
  bucket: array [row_t] of word_t;
  pool: array [index_t] of entry_t;

  -- GHOST
  reference: array [row_t] of word_t;   -- every granted insert read applied at once, in lane order
  reference_pool: array [index_t] of entry_t;
  reference_bump: bump_t;
  insert_wait: grant_wait_t;
  pool_wait: grant_wait_t;
  head_wait: head_wait_t;

-- HELPERS
procedure clear_hit(var hit: hit_slot_t);
begin
  hit.full := false;
  undefine hit.id;
end;

procedure clear_pointer(var pointer: pointer_t);
begin
  pointer.valid := false;
  undefine pointer.index;
end;

procedure empty_word(var word: word_t);
begin
  word.current := true;
  clear_hit(word.slot0);
  clear_hit(word.slot1);
  clear_pointer(word.head);
end;

procedure stale_word(var word: word_t);
begin
  undefine word;
  word.current := false;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

function next_slot(s: slot_index_t): slot_index_t;
begin
  return (s + 1) % SLOT_COUNT;
end;

function same_hit(a: hit_slot_t; b: hit_slot_t): boolean;
begin
  if a.full != b.full then
    return false;
  end;
  return !a.full | a.id = b.id;
end;

function same_pointer(a: pointer_t; b: pointer_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  return !a.valid | a.index = b.index;
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  if a.current != b.current then
    return false;
  end;
  return !a.current
         | (same_hit(a.slot0, b.slot0) & same_hit(a.slot1, b.slot1) & same_pointer(a.head, b.head));
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  return a.id = b.id & a.owner = b.owner & same_pointer(a.next, b.next);
end;

-- Insert rules on one bucket word, bump being the next free pool entry
procedure apply_insert(var word: word_t; var bump: bump_t; var chained: boolean;
                       var entry: entry_t; var index: index_t; row: row_t; id: id_t);
begin
  chained := false;
  if !word.current then
    empty_word(word);
    word.slot0.full := true;
    word.slot0.id := id;
  elsif !word.slot0.full then
    word.slot0.full := true;
    word.slot0.id := id;
  elsif !word.slot1.full then
    word.slot1.full := true;
    word.slot1.id := id;
  elsif bump < POOL_COUNT then
    chained := true;
    index := bump;
    entry.id := id;
    entry.next := word.head;
    entry.owner := row;
    word.head.valid := true;
    word.head.index := bump;
    bump := bump + 1;
  end;
  -- with the pool used up the word stays as it is and the hit is dropped
end;

-- A write of row r is still to come
function row_busy(r: row_t): boolean;
begin
  return (exists s: slot_index_t do slot[s].busy & slot[s].row = r end)
         | (word_pending & word_row = r)
         | (request.valid & request.write & !request.scrub & request.row = r);
end;

function bank_idle(): boolean;
begin
  return !(exists s: slot_index_t do slot[s].busy end) & !word_pending & !request.valid;
end;

function pool_busy(): boolean;
begin
  return offer | exists s: slot_index_t do slot[s].pool end;
end;

startstate "filling after the clearing sweep"
begin
  undefine head;
  head.kind := NONE;
  for r: row_t do
    issued[r] := 0;
    stale_word(bucket[r]);
    stale_word(reference[r]);
  end;
  fill_state := RUN;
  fill_start := false;
  wait_cycles := 0;
  bump := 0;
  for s: slot_index_t do
    undefine slot[s];
    slot[s].busy := false;
    slot[s].read := false;
    slot[s].pool := false;
  end;
  take_slot := 0;
  read_slot := 0;
  undefine request;
  request.valid := false;
  clear_stage(access);
  clear_stage(merge);
  undefine word;
  undefine word_row;
  word_valid := false;
  word_pending := false;
  clear_pending := true;
  clear_row := 0;
  for r: row_t do
    touched[r] := false;
  end;
  offer := false;
  insert_turn := true;
  pool_insert_turn := true;
  undefine pool;
  undefine reference_pool;
  reference_bump := 0;
  insert_wait := 0;
  pool_wait := 0;
  head_wait := 0;
end;

-- ONE CORE CYCLE
-- The inputs choose what arrives at the queue head, whether some lookup port requests the bank
-- or the pool in this cycle, and whether the closed epoch's lookups are gone. Any sequence of
-- lookup requests is allowed, so which port the round robin picks does not matter here. Pool
-- lookups are raised only against an offered pool write, where they can delay it.
ruleset arrival: item_kind_t; arrival_row: row_t; lookup_any: boolean; raise_pool: boolean;
        lookups_gone: boolean do
rule "cycle"
  (arrival = HIT | arrival_row = 0)
  & (arrival != HIT | issued[arrival_row] < HITS_PER_ROW)
  & (fill_state = WAIT | !lookups_gone)
  & (!raise_pool | offer)
==>
var run: boolean;
    boundary_pop: boolean;
    grant: boolean;
    read_granted: boolean;
    pool_grant: boolean;
    pool_slot: slot_index_t;
    candidates: boolean;
    merge_row: row_t;
    source: word_t;               -- newest copy of the bucket being merged
    merged: word_t;
    merge_bump: bump_t;
    merge_chained: boolean;
    merge_entry: entry_t;
    merge_index: index_t;
    reference_chained: boolean;
    reference_entry: entry_t;
    reference_index: index_t;
    write_wanted: boolean;
    request_load: boolean;
    load_write: boolean;
    load_read: boolean;
    load_scrub: boolean;
    clear_skip: boolean;
    read_ready: boolean;
    hit_take: boolean;
    forward_next: boolean;
    next_access: stage_t;
begin
  run := fill_state = RUN;
  boundary_pop := run & head.kind = BOUNDARY & bank_idle() & !clear_pending & !pool_busy();

  -- BANK ARBITER: contested cycles alternate
  grant := request.valid & (insert_turn | !lookup_any);
  if request.valid & lookup_any then
    insert_turn := !grant;
  end;
  read_granted := request.valid & !request.write & grant;
  if request.valid & !grant then
    if insert_wait = GRANT_LIMIT then
      error "insert side starved at the bank";
    end;
    insert_wait := insert_wait + 1;
  else
    insert_wait := 0;
  end;

  -- POOL ARBITER
  pool_grant := offer & (pool_insert_turn | !raise_pool);
  if offer & raise_pool then
    pool_insert_turn := !pool_grant;
  end;
  if offer & !pool_grant then
    if pool_wait = GRANT_LIMIT then
      error "insert side starved at the pool";
    end;
    pool_wait := pool_wait + 1;
  else
    pool_wait := 0;
  end;

  -- MERGE
  undefine merge_row;
  undefine source;
  undefine merged;
  undefine merge_entry;
  undefine merge_index;
  merge_bump := bump;
  merge_chained := false;
  if merge.valid then
    merge_row := slot[merge.slot].row;
    if merge.forward then
      source := word;
    else
      source := merge.data;
    end;
    merged := source;
    apply_insert(merged, merge_bump, merge_chained, merge_entry, merge_index, merge_row,
                 slot[merge.slot].id);
  end;

  -- REQUEST LOAD: the merged word's write, then a read, then the scrub
  write_wanted := word_pending | merge.valid;
  request_load := !request.valid | grant;
  load_write := request_load & write_wanted;
  hit_take := head.kind = HIT & run & !slot[take_slot].busy;
  read_ready := slot[read_slot].busy & !slot[read_slot].read;
  load_read := request_load & run & read_ready & !(READ_GAP & read_granted) & !write_wanted;
  clear_skip := run & clear_pending & touched[clear_row];
  load_scrub := request_load & run & clear_pending & !clear_skip & !write_wanted & !read_ready;

  -- The write takes its data from the merged word register at the grant.
  if merge.valid & word_pending then
    error "merged word replaced before its write was loaded";
  end;
  if merge.valid & request.valid & request.write & !request.scrub & !grant then
    error "merged word replaced before its write was granted";
  end;

  -- SRAM ACCESS OF THE GRANTED REQUEST
  clear_stage(next_access);
  if grant & request.write then
    if request.scrub then
      empty_word(bucket[request.row]);
      -- A bucket that already holds hits of the fill must keep them.
      if !reference[request.row].current then
        empty_word(reference[request.row]);
      end;
    else
      bucket[request.row] := word;
    end;
  elsif read_granted then
    next_access.valid := true;
    next_access.slot := request.slot;
    next_access.data := bucket[request.row];
    undefine reference_entry;
    undefine reference_index;
    apply_insert(reference[request.row], reference_bump, reference_chained, reference_entry,
                 reference_index, request.row, slot[request.slot].id);
    if reference_chained then
      reference_pool[reference_index] := reference_entry;
    end;
  end;

  -- POOL WRITE of the lowest slot with an entry
  candidates := false;
  if pool_grant then
    pool_slot := 0;
    for s: slot_index_t do
      if slot[SLOT_COUNT - 1 - s].pool then
        pool_slot := SLOT_COUNT - 1 - s;
      end;
    end;
    alias e: pool[slot[pool_slot].index] do
      e.id := slot[pool_slot].id;
      e.next := slot[pool_slot].next;
      e.owner := slot[pool_slot].row;
    end;
    undefine slot[pool_slot];
    slot[pool_slot].busy := false;
    slot[pool_slot].read := false;
    slot[pool_slot].pool := false;
  end;
  for s: slot_index_t do
    if slot[s].pool then
      candidates := true;
    end;
  end;

  -- FORWARD DECISION, a cycle ahead of the merge
  forward_next := false;
  if access.valid then
    if merge.valid then
      forward_next := merge_row = slot[access.slot].row;
    else
      forward_next := word_valid & word_row = slot[access.slot].row;
    end;
  end;

  -- SLOTS
  if merge.valid then
    if merge_chained then
      slot[merge.slot].pool := true;
      slot[merge.slot].index := merge_index;
      slot[merge.slot].next := source.head;
    else
      undefine slot[merge.slot];
      slot[merge.slot].busy := false;
      slot[merge.slot].read := false;
      slot[merge.slot].pool := false;
    end;
  end;
  if load_read then
    slot[read_slot].read := true;
  end;
  if hit_take then
    slot[take_slot].busy := true;
    slot[take_slot].read := false;
    slot[take_slot].row := head.row;
    slot[take_slot].id := head.id;
    take_slot := next_slot(take_slot);
    touched[head.row] := true;
  end;

  -- REQUEST REGISTER
  if request_load then
    undefine request;
    request.valid := load_write | load_read | load_scrub;
    if request.valid then
      request.write := load_write | load_scrub;
      request.scrub := load_scrub;
      if load_write then
        if merge.valid then
          request.row := merge_row;
        else
          request.row := word_row;
        end;
      elsif load_scrub then
        request.row := clear_row;
      else
        request.slot := read_slot;
        request.row := slot[read_slot].row;
      end;
    end;
  end;
  if load_read then
    read_slot := next_slot(read_slot);
  end;

  -- MERGED WORD AND READ PIPELINE
  if merge.valid then
    word := merged;
    word_row := merge_row;
  end;
  if fill_start then
    word_valid := false;
  elsif merge.valid then
    word_valid := true;
  end;
  word_pending := write_wanted & !load_write;
  merge := access;
  merge.forward := forward_next;
  if !merge.valid then
    clear_stage(merge);
  end;
  access := next_access;
  bump := merge_bump;

  -- SCRUB
  if fill_start then
    clear_pending := true;
    clear_row := 0;
    for r: row_t do
      touched[r] := false;
    end;
  elsif load_scrub | clear_skip then
    if clear_row = ROW_COUNT - 1 then
      clear_pending := false;
    else
      clear_row := clear_row + 1;
    end;
  end;

  -- POOL OFFER
  if !offer | pool_grant then
    offer := candidates;
  end;

  -- FILL CONTROL
  fill_start := false;
  if boundary_pop then
    -- Fill pulse: every hit before the boundary is written.
    for r: row_t do
      if !same_word(bucket[r], reference[r]) then
        error "fill pulse before a hit was written";
      end;
    end;
    if bump != reference_bump then
      error "fill pulse with pool entries missing";
    end;
    for i: index_t do
      if i < bump then
        if !same_entry(pool[i], reference_pool[i]) then
          error "fill pulse before a pool entry was written";
        end;
      end;
    end;
    -- The new fill writes the other half, where every bucket is of an older epoch.
    for r: row_t do
      issued[r] := 0;
      stale_word(bucket[r]);
      stale_word(reference[r]);
    end;
    undefine pool;
    undefine reference_pool;
    bump := 0;
    reference_bump := 0;
    undefine head;
    head.kind := NONE;
    fill_state := WAIT;
    fill_start := true;
    wait_cycles := 0;
  elsif fill_state = WAIT & !fill_start then
    if lookups_gone | wait_cycles = WAIT_LIMIT then
      fill_state := RUN;
    else
      wait_cycles := wait_cycles + 1;
    end;
  end;

  -- QUEUE HEAD
  if hit_take then
    undefine head;
    head.kind := NONE;
  end;
  if head.kind != HIT | fill_state != RUN then
    head_wait := 0;
  elsif head_wait = HEAD_LIMIT then
    error "insert starved at the queue head";
  else
    head_wait := head_wait + 1;
  end;
  if head.kind = NONE & arrival = HIT then
    head.kind := HIT;
    head.row := arrival_row;
    head.id := issued[arrival_row];
    issued[arrival_row] := issued[arrival_row] + 1;
  elsif head.kind = NONE & arrival = BOUNDARY then
    head.kind := BOUNDARY;
  end;
end;
end;

-- INVARIANTS
invariant "bucket holds every read hit of its own bucket, in lane order"
  forall r: row_t do
    row_busy(r) | same_word(bucket[r], reference[r])
  end;

invariant "pool holds every chained hit"
  pool_busy() | (exists s: slot_index_t do slot[s].busy end)
  | (bump = reference_bump
     & forall i: index_t do i >= bump | same_entry(pool[i], reference_pool[i]) end);
