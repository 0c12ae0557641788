-- SIZES
const
  ROW_COUNT: 2;           -- buckets of the half being filled, all in the scrub window
  POOL_COUNT: 2;          -- pool entries of that half
  HITS_PER_ROW: 4;        -- inserts to one bucket in one fill: two slots, two pool entries
  FILL_LIMIT: 7;          -- inserts in one fill
  QUEUE_COUNT: 4;         -- queue entries the bank's own hits may hold
  OTHER_BANKS: 3;         -- banks that share the pool port
  READ_GAP: true;         -- false lets a read load in the cycle in which a read is granted
  WAIT_LIMIT: 2;          -- cycles the closed epoch's lookups may hold the fill start
  LATER_LIMIT: 1;         -- hits behind a pending boundary
  STALL_LIMIT: 14;        -- cycles the fill may run with work left and none of it done

type
  row_t: 0..ROW_COUNT-1;
  index_t: 0..POOL_COUNT-1;
  bump_t: 0..POOL_COUNT;
  id_t: 0..HITS_PER_ROW-1;      -- order of the hit among the inserts to its bucket
  issued_t: 0..HITS_PER_ROW;
  position_t: 0..QUEUE_COUNT-1; -- age order, 0 the oldest
  queue_count_t: 0..QUEUE_COUNT;
  other_count_t: 0..OTHER_BANKS;
  wait_t: 0..WAIT_LIMIT;
  stall_t: 0..STALL_LIMIT;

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

  pool_entry_t: record
    row: row_t;
    id: id_t;
    next: pointer_t;
  end;

  owner_t: record
    ours: boolean;        -- taken by this bank, else by another bank
    row: row_t;
    id: id_t;
  end;

  phase_t: enum { WAITING, READING, POOLING };

  -- Queue entry: waiting, taken by the bank from its read to its merge, or kept for its pool write
  entry_t: record
    phase: phase_t;
    later: boolean;       -- behind the pending boundary
    row: row_t;
    id: id_t;
  end;

  -- Request register in front of the bank arbiter
  request_t: record
    valid: boolean;
    write: boolean;
    scrub: boolean;       -- write of the empty bucket
    position: position_t;
    row: row_t;
  end;

  stage_t: record
    valid: boolean;
    position: position_t;
    data: word_t;         -- bucket as read in the grant cycle
    forward: boolean;     -- merge from the merged word register instead
  end;

  offer_t: enum { NONE, OURS, OTHER };

  fill_state_t: enum { RUN, WAIT };

  arrival_t: enum { NOTHING, HIT, BOUNDARY };

var
  -- INSERT QUEUE AND FILL CONTROL
  queue: array [position_t] of entry_t;
  queue_count: queue_count_t;
  boundary_pending: boolean;
  issued: array [row_t] of issued_t;        -- hits of the fill, per bucket
  issued_later: array [row_t] of issued_t;  -- hits behind the boundary
  fill_state: fill_state_t;
  fill_start: boolean;                      -- the cycle after the boundary passed
  wait_cycles: wait_t;
  bump: bump_t;

  -- BANK PIPELINE
  request: request_t;
  access: stage_t;
  merge: stage_t;
  word: word_t;                   -- merged word register
  word_row: row_t;
  word_valid: boolean;
  word_pending: boolean;          -- its write is not loaded yet
  chain_busy: boolean;            -- pool write register
  chain_index: index_t;
  chain_next: pointer_t;
  clear_pending: boolean;
  clear_row: row_t;               -- next row of the scrub window
  touched: array [row_t] of boolean;   -- an insert of the fill read the row

  -- POOL PORT
  offer: offer_t;
  others_ahead: other_count_t;    -- other banks' writes offered while ours waits

  -- ARBITERS, the insert side's grants in the last two cycles
  bank_history: array [0..1] of boolean;
  pool_history: array [0..1] of boolean;

  -- SRAM
  bucket: array [row_t] of word_t;
  pool: array [index_t] of pool_entry_t;

  -- GHOST
  reference: array [row_t] of word_t;   -- every merge applied at once to the newest copy
  owner: array [index_t] of owner_t;    -- who took each pool entry of the fill
  stall: stall_t;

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

-- A bucket of another epoch counts as empty for an insert
function same_content(a: word_t; b: word_t): boolean;
var empty: word_t;
begin
  empty_word(empty);
  if a.current = b.current then
    return same_word(a, b);
  elsif a.current then
    return same_word(a, empty);
  end;
  return same_word(empty, b);
end;

-- Slots fill in lane order: the bucket's first hit in slot 0, its second in slot 1
function lane_order(word: word_t): boolean;
begin
  if !word.current then
    return true;
  end;
  return (!word.slot0.full | word.slot0.id = 0) & (!word.slot1.full | word.slot1.id = 1);
end;

-- A write of row r is still to come
function row_busy(r: row_t): boolean;
begin
  return (word_pending & word_row = r)
         | (request.valid & request.write & !request.scrub & request.row = r);
end;

function fill_total(counts: array [row_t] of issued_t): 0..ROW_COUNT * HITS_PER_ROW;
var total: 0..ROW_COUNT * HITS_PER_ROW;
begin
  total := 0;
  for r: row_t do
    total := total + counts[r];
  end;
  return total;
end;

function bank_idle(): boolean;
begin
  return !request.valid & !access.valid & !merge.valid & !word_pending & !chain_busy;
end;

function fill_open(): boolean;
begin
  return exists p: position_t do p < queue_count & !queue[p].later end;
end;

-- Remove the queue entry at position p and renumber the younger ones
procedure remove_entry(p: position_t);
begin
  for q: position_t do
    if q >= p & q < queue_count - 1 then
      queue[q] := queue[q + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
  if request.valid & !request.write then
    if request.position > p then
      request.position := request.position - 1;
    end;
  end;
  if access.valid then
    if access.position > p then
      access.position := access.position - 1;
    end;
  end;
  if merge.valid then
    if merge.position > p then
      merge.position := merge.position - 1;
    end;
  end;
end;

-- The chain of row r holds each chained hit of the row once, in entries taken for it
function chain_sound(r: row_t): boolean;
var pointer: pointer_t;
    steps: 0..POOL_COUNT;
    seen: array [id_t] of boolean;
begin
  for i: id_t do
    seen[i] := false;
  end;
  pointer := bucket[r].head;
  steps := 0;
  while pointer.valid do
    if steps = POOL_COUNT | pointer.index >= bump then
      return false;
    end;
    steps := steps + 1;
    if !owner[pointer.index].ours then
      return false;
    end;
    if owner[pointer.index].row != r then
      return false;
    end;
    alias e: pool[pointer.index] do
      if isundefined(e.id) then
        return false;
      end;
      if e.row != r | e.id != owner[pointer.index].id | e.id < 2 | e.id >= issued[r] then
        return false;
      end;
      if seen[e.id] then
        return false;
      end;
      seen[e.id] := true;
      pointer := e.next;
    end;
  end;
  -- Hits beyond the slots and the chain were dropped, which needs a used-up pool.
  return issued[r] <= 2 + steps | bump = POOL_COUNT;
end;

startstate "filling after the clearing sweep"
begin
  undefine queue;
  queue_count := 0;
  boundary_pending := false;
  for r: row_t do
    issued[r] := 0;
    issued_later[r] := 0;
    stale_word(bucket[r]);
    stale_word(reference[r]);
    touched[r] := false;
  end;
  fill_state := RUN;
  fill_start := false;
  wait_cycles := 0;
  bump := 0;
  undefine request;
  request.valid := false;
  clear_stage(access);
  clear_stage(merge);
  undefine word;
  undefine word_row;
  word_valid := false;
  word_pending := false;
  chain_busy := false;
  undefine chain_index;
  undefine chain_next;
  clear_pending := true;
  clear_row := 0;
  offer := NONE;
  others_ahead := 0;
  for i: 0..1 do
    bank_history[i] := false;
    pool_history[i] := false;
  end;
  undefine pool;
  undefine owner;
  stall := 0;
end;

-- ONE CORE CYCLE
-- The inputs choose what reaches the queue, whether the insert side is behind (its queue full),
-- whether lookup ports request the bank or the pool, whether another bank's pool write is
-- offered before ours or takes a pool entry ahead of ours, and whether the closed epoch's lookups
-- are gone. Lookups may request in any pattern, so also again after every cycle they lost. Which
-- lookup port the round robin picks does not matter to the insert side, so the ports are one
-- requester. Pool lookups are raised only against an offered pool write, where they can delay it.
ruleset arrival: arrival_t; arrival_row: row_t; urgent: boolean; bank_lookup: boolean;
        pool_lookup: boolean; other_offer: boolean; other_chain: boolean; lookups_gone: boolean do
rule "cycle"
  (arrival = HIT | arrival_row = 0)
  & (arrival != HIT | queue_count < QUEUE_COUNT)
  & (arrival != HIT | boundary_pending
     | (issued[arrival_row] < HITS_PER_ROW & fill_total(issued) < FILL_LIMIT))
  & (arrival != HIT | !boundary_pending | fill_total(issued_later) < LATER_LIMIT)
  & (arrival != BOUNDARY | !boundary_pending)
  & (!lookups_gone | (fill_state = WAIT & !fill_start))
  & (!urgent | (request.valid & bank_lookup) | (offer != NONE & pool_lookup))
  & (!bank_lookup | request.valid)
  & (!pool_lookup | offer != NONE)
  & (!other_offer | (chain_busy & others_ahead < OTHER_BANKS & (offer = NONE | offer = OTHER)))
  & (!other_chain | (merge.valid & bump < POOL_COUNT))
==>
var run: boolean;
    grant: boolean;
    read_granted: boolean;
    pool_grant: boolean;
    pool_done: boolean;
    merge_row: row_t;
    merge_position: position_t;
    source: word_t;               -- newest copy of the bucket as the pipeline sees it
    merged: word_t;
    chain_needed: boolean;
    chain: boolean;
    keep: boolean;
    replay: boolean;
    available: boolean;
    merge_bump: bump_t;
    merge_done: boolean;
    write_wanted: boolean;
    request_load: boolean;
    load_write: boolean;
    load_read: boolean;
    load_scrub: boolean;
    clear_skip: boolean;
    hit_valid: boolean;
    oldest: position_t;
    forward_next: boolean;
    next_access: stage_t;
    pool_position: position_t;
    pool_entry_done: boolean;
    progress: boolean;
    boundary_pop: boolean;
begin
  run := fill_state = RUN;

  -- BOUNDARY, once the fill's hits, writes, scrub and pool writes are done
  boundary_pop := run & boundary_pending & !fill_open() & bank_idle() & !clear_pending & offer = NONE;
  if boundary_pop then
    for r: row_t do
      if !same_word(bucket[r], reference[r]) then
        error "fill pulse before a hit was written";
      end;
      if !chain_sound(r) then
        error "fill pulse with a chain missing a hit";
      end;
    end;
  end;

  -- BANK ARBITER
  -- The history holds the insert side's grants of the last two cycles, so a side that is
  -- refused after them has waited that long.
  grant := request.valid
           & (!bank_lookup | !bank_history[0] | (urgent & !bank_history[1]));
  if request.valid & !grant & !bank_history[0] then
    error "insert side refused after a cycle without the bank";
  end;
  if bank_lookup & grant & bank_history[0] & bank_history[1] then
    error "insert side took a third cycle in a row from a bank lookup";
  end;
  bank_history[1] := bank_history[0];
  bank_history[0] := grant;
  read_granted := request.valid & !request.write & grant;

  -- POOL ARBITER
  pool_grant := offer != NONE
                & (!pool_lookup | !pool_history[0] | (urgent & !pool_history[1]));
  if offer != NONE & !pool_grant & !pool_history[0] then
    error "insert side refused after a cycle without the pool";
  end;
  if pool_lookup & pool_grant & pool_history[0] & pool_history[1] then
    error "insert side took a third cycle in a row from a pool lookup";
  end;
  pool_history[1] := pool_history[0];
  pool_history[0] := pool_grant;
  pool_done := offer = OURS & pool_grant;

  -- MERGE
  -- Another bank merging in the same cycle may take the next pool entry first.
  undefine merge_row;
  undefine merge_position;
  undefine source;
  undefine merged;
  merge_bump := bump;
  if other_chain then
    merge_bump := merge_bump + 1;
  end;
  chain := false;
  keep := false;
  replay := false;
  merge_done := false;
  if merge.valid then
    merge_position := merge.position;
    merge_row := queue[merge.position].row;
    if merge.forward then
      source := word;
    else
      source := merge.data;
    end;
    if !same_content(source, reference[merge_row]) then
      error "merge with an old copy of its bucket";
    end;
    available := merge_bump < POOL_COUNT;
    chain_needed := source.current & source.slot0.full & source.slot1.full;
    chain := chain_needed & !chain_busy;
    keep := chain & available;
    replay := chain_needed & chain_busy;
    merged := source;
    if !source.current then
      empty_word(merged);
      merged.slot0.full := true;
      merged.slot0.id := queue[merge.position].id;
    elsif !source.slot0.full then
      merged.slot0.full := true;
      merged.slot0.id := queue[merge.position].id;
    elsif !source.slot1.full then
      merged.slot1.full := true;
      merged.slot1.id := queue[merge.position].id;
    elsif keep then
      merged.head.valid := true;
      merged.head.index := merge_bump;
    end;
    -- a replay, or a drop with the pool used up, writes the bucket back as it was
    merge_done := !keep & !replay;
    reference[merge_row] := merged;
    if !lane_order(merged) then
      error "hits of one bucket out of lane order";
    end;
    if keep then
      if !isundefined(owner[merge_bump].ours) then
        error "pool entry handed out twice in a fill";
      end;
      owner[merge_bump].ours := true;
      owner[merge_bump].row := merge_row;
      owner[merge_bump].id := queue[merge.position].id;
    end;
  end;
  if other_chain then
    owner[bump].ours := false;
  end;
  if keep then
    merge_bump := merge_bump + 1;
  end;

  -- REQUEST LOAD: the merged word's write, then the oldest waiting hit's read, then the scrub
  write_wanted := word_pending | merge.valid;
  request_load := !request.valid | grant;
  load_write := request_load & write_wanted;
  hit_valid := false;
  undefine oldest;
  for p: position_t do
    if !hit_valid & p < queue_count then
      if queue[p].phase = WAITING & !queue[p].later then
        hit_valid := true;
        oldest := p;
      end;
    end;
  end;
  load_read := request_load & run & hit_valid & !(READ_GAP & read_granted) & !write_wanted;
  clear_skip := false;
  if run & clear_pending then
    clear_skip := touched[clear_row];
  end;
  load_scrub := request_load & run & clear_pending & !clear_skip & !write_wanted & !hit_valid;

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
    next_access.position := request.position;
    next_access.data := bucket[request.row];
  end;

  -- POOL WRITE
  pool_entry_done := false;
  undefine pool_position;
  if pool_done then
    for p: position_t do
      if p < queue_count then
        if queue[p].phase = POOLING then
          pool_position := p;
        end;
      end;
    end;
    if owner[chain_index].ours != true
       | owner[chain_index].row != queue[pool_position].row
       | owner[chain_index].id != queue[pool_position].id then
      error "pool write to an entry taken for another hit";
    end;
    pool[chain_index].row := queue[pool_position].row;
    pool[chain_index].id := queue[pool_position].id;
    pool[chain_index].next := chain_next;
    pool_entry_done := true;
  end;

  -- FORWARD DECISION, a cycle ahead of the merge, from the merged word register alone
  forward_next := false;
  if access.valid then
    forward_next := word_valid & word_row = queue[access.position].row;
  end;

  -- POOL OFFER, round robin over the banks with a pool write
  if offer = NONE | pool_grant then
    if other_offer then
      offer := OTHER;
      others_ahead := others_ahead + 1;
    elsif chain_busy & !pool_done then
      offer := OURS;
      others_ahead := 0;
    else
      offer := NONE;
      others_ahead := 0;
    end;
  end;

  -- POOL WRITE REGISTER
  if keep then
    chain_busy := true;
    chain_index := merge_bump - 1;
    chain_next := source.head;
  elsif pool_done then
    chain_busy := false;
    undefine chain_index;
    undefine chain_next;
  end;

  -- QUEUE ENTRIES, before the removals renumber them
  if merge.valid then
    if keep then
      queue[merge.position].phase := POOLING;
    elsif replay then
      queue[merge.position].phase := WAITING;
    end;
  end;
  if load_read then
    queue[oldest].phase := READING;
    touched[queue[oldest].row] := true;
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
        request.position := oldest;
        request.row := queue[oldest].row;
      end;
    end;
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

  -- REMOVALS, the younger entry first so that the older position still holds
  progress := merge_done | pool_entry_done | load_scrub | clear_skip | boundary_pop;
  if merge_done & pool_entry_done then
    if merge_position > pool_position then
      remove_entry(merge_position);
      remove_entry(pool_position);
    else
      remove_entry(pool_position);
      remove_entry(merge_position);
    end;
  elsif merge_done then
    remove_entry(merge_position);
  elsif pool_entry_done then
    remove_entry(pool_position);
  end;

  -- ARRIVAL
  if arrival = HIT then
    queue[queue_count].phase := WAITING;
    queue[queue_count].later := boundary_pending;
    queue[queue_count].row := arrival_row;
    if boundary_pending then
      queue[queue_count].id := issued_later[arrival_row];
      issued_later[arrival_row] := issued_later[arrival_row] + 1;
    else
      queue[queue_count].id := issued[arrival_row];
      issued[arrival_row] := issued[arrival_row] + 1;
    end;
    queue_count := queue_count + 1;
  elsif arrival = BOUNDARY then
    boundary_pending := true;
  end;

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
      undefine clear_row;
    else
      clear_row := clear_row + 1;
    end;
  end;

  -- PROGRESS BOUND
  if run & (fill_open() | boundary_pending) & !progress then
    if stall = STALL_LIMIT then
      error "fill held without progress";
    end;
    stall := stall + 1;
  else
    stall := 0;
  end;

  -- FILL CONTROL
  if fill_state = WAIT & !fill_start then
    if lookups_gone | wait_cycles = WAIT_LIMIT then
      fill_state := RUN;
      wait_cycles := 0;
    else
      wait_cycles := wait_cycles + 1;
    end;
  end;
  fill_start := false;
  if boundary_pop then
    -- The new fill writes the other half, where every bucket is of an older epoch.
    for r: row_t do
      issued[r] := issued_later[r];
      issued_later[r] := 0;
      stale_word(bucket[r]);
      stale_word(reference[r]);
    end;
    for p: position_t do
      if p < queue_count then
        queue[p].later := false;
      end;
    end;
    boundary_pending := false;
    undefine pool;
    undefine owner;
    bump := 0;
    fill_state := WAIT;
    fill_start := true;
    wait_cycles := 0;
  end;
  if !word_valid then
    undefine word;
    undefine word_row;
  end;
end;
end;

-- INVARIANTS
invariant "bucket holds every merged hit of its own bucket"
  forall r: row_t do
    row_busy(r) | same_word(bucket[r], reference[r])
  end;
