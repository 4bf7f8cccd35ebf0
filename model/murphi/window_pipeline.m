-- Cut down to finish in five minutes. Sizes: 4 entries (design: 64), window limit 2
-- (32), window table 4 (16), 2 undecided windows (8), 3-bit window numbers (5), and one
-- address, so every load hits the youngest held store (two addresses exceed the time).
-- Stored data is not modelled: a forwarded value is right when bank A is read only at
-- a held entry that no write meets on the same edge. Core reads in the release
-- stream, short windows and ECC are left out.

const
  ENTRIES: 4;
  LIMIT: 2;
  TABLE: 4;
  MAX_UNDECIDED: 2;
  SEQ_MOD: 8;
  ADDRESSES: 1;
  READY_COUNTS_STAGE: true;
  GATE_READ: true;
  ROLLBACK_DROPS_STORE: true;

type
  entry_t: 0..ENTRIES-1;
  used_t: 0..ENTRIES;
  seq_t: 0..SEQ_MOD-1;
  address_t: 0..ADDRESSES-1;
  size_t: 0..LIMIT;
  slot_t: 0..TABLE-1;
  table_count_t: 0..TABLE;

  window_t: record
    first: entry_t;
    size: size_t;
    released: boolean;
  end;

var
  valid: array [entry_t] of boolean;
  address: array [entry_t] of address_t;
  entry_window: array [entry_t] of seq_t;
  entry_epoch: array [entry_t] of boolean;
  head: entry_t;
  tail: entry_t;
  used: used_t;

  closed: array [slot_t] of window_t;
  closed_count: table_count_t;
  oldest: seq_t;
  open_first: entry_t;
  open_size: size_t;
  epoch: boolean;

  store_valid: boolean;
  store_address: address_t;
  store_last: boolean;
  store_epoch: boolean;

  match_valid: boolean;
  match_address: address_t;
  read_valid: boolean;
  read_hit: boolean;
  read_index: entry_t;

  core_epoch: boolean;

function next_entry(e: entry_t): entry_t;
begin
  return (e + 1) % ENTRIES;
end;

function undecided(): table_count_t;
var n: table_count_t;
begin
  n := 0;
  for i: slot_t do
    if i < closed_count then
      if !closed[i].released then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function first_undecided(): slot_t;
begin
  for i: slot_t do
    if i < closed_count then
      if !closed[i].released then
        return i;
      end;
    end;
  end;
  error "no undecided window";
  return 0;
end;

-- the store in the store stage is counted as allocated and, if it ends its window, as closed
function store_ready(): boolean;
var after_used: used_t;
var after_closed: table_count_t;
var after_undecided: table_count_t;
var after_open: size_t;
begin
  after_used := used;
  after_closed := closed_count;
  after_undecided := undecided();
  after_open := open_size;
  if store_valid & READY_COUNTS_STAGE then
    after_used := after_used + 1;
    if open_size + 1 = LIMIT | store_last then
      after_closed := after_closed + 1;
      after_undecided := after_undecided + 1;
      after_open := 0;
    else
      after_open := open_size + 1;
    end;
  end;
  return after_used < ENTRIES
         & after_undecided < MAX_UNDECIDED
         & after_closed + (after_open > 0 ? 1 : 0) < TABLE;
end;

function released_entries(): used_t;
var n: used_t;
var front: boolean;
begin
  n := 0;
  front := true;
  for i: slot_t do
    if i < closed_count & front then
      if closed[i].released then
        n := n + closed[i].size;
      else
        front := false;
      end;
    end;
  end;
  return n;
end;

procedure free_entry(e: entry_t);
begin
  valid[e] := false;
  undefine address[e];
  undefine entry_window[e];
  undefine entry_epoch[e];
end;

ruleset store_input: 0..2*ADDRESSES;
        load_input: 0..ADDRESSES;
        decision: 0..2;
        drain_credit: boolean;
        core_sync: boolean do
rule "cycle"
  (store_input = 0 | store_ready())
  & (decision = 0 | undecided() > 0)
  & (!core_sync | core_epoch != epoch)
  & (!drain_credit | (closed_count > 0 & used > 0))
==>
var drain_now: boolean;
var rollback: boolean;
var write_now: boolean;
var write_entry: entry_t;
var hit: boolean;
var hit_index: entry_t;
var probe: entry_t;
var k: slot_t;
var discard: used_t;
var e: entry_t;
var old_epoch: boolean;
var bank_a_read: boolean;
var bank_a_entry: entry_t;
begin
  -- decisions of the previous state decide what may drain now
  drain_now := drain_credit & closed_count > 0 & used > 0;
  if drain_now then
    drain_now := closed[0].released & closed[0].size > 0;
  end;
  rollback := decision = 2;
  old_epoch := epoch;

  -- allocation target of the store stage
  write_now := store_valid & store_epoch = old_epoch & !(rollback & ROLLBACK_DROPS_STORE);
  undefine write_entry;

  -- load match against the held entries, youngest first
  hit := false;
  undefine hit_index;
  if match_valid then
    probe := (tail + ENTRIES - 1) % ENTRIES;
    for i: 0..ENTRIES-1 do
      if !hit & i < used then
        if valid[probe] & address[probe] = match_address then
          hit := true;
          hit_index := probe;
        end;
        probe := (probe + ENTRIES - 1) % ENTRIES;
      end;
    end;
  end;

  -- bank A read for the load matched last cycle
  -- the response register takes the corrected data next; checked here
  bank_a_read := false;
  undefine bank_a_entry;
  if read_valid then
    if read_hit & (valid[read_index] | !GATE_READ) then
      bank_a_read := true;
      bank_a_entry := read_index;
      assert valid[read_index] "bank A read at an entry that is not held";
    end;
  end;
  read_valid := match_valid;
  if match_valid then
    read_hit := hit;
    if hit then
      read_index := hit_index;
    else
      undefine read_index;
    end;
  else
    undefine read_hit;
    undefine read_index;
  end;

  -- drain at the head through bank B
  if drain_now then
    assert valid[head] "drain of an empty entry";
    assert !(store_valid & used = ENTRIES) "bank B written and read at one entry";
    free_entry(head);
    head := next_entry(head);
    used := used - 1;
    closed[0].size := closed[0].size - 1;
    closed[0].first := next_entry(closed[0].first);
  end;

  -- decision for the oldest closed undecided window
  if decision = 1 then
    k := first_undecided();
    closed[k].released := true;
  elsif rollback then
    k := first_undecided();
    discard := open_size;
    for i: slot_t do
      if i >= k & i < closed_count then
        discard := discard + closed[i].size;
      end;
    end;
    e := closed[k].first;
    for i: 0..ENTRIES-1 do
      if i < discard then
        assert valid[e] "rollback of an entry that is not held";
        free_entry(e);
        e := next_entry(e);
      end;
    end;
    tail := closed[k].first;
    open_first := closed[k].first;
    open_size := 0;
    used := used - discard;
    for i: slot_t do
      if i >= k then
        undefine closed[i];
      end;
    end;
    closed_count := k;
    epoch := !epoch;
  end;

  -- empty released window leaves the table
  if closed_count > 0 then
    if closed[0].size = 0 then
      for i: 0..TABLE-2 do
        if i + 1 < closed_count then
          closed[i] := closed[i+1];
        else
          undefine closed[i];
        end;
      end;
      undefine closed[TABLE-1];
      closed_count := closed_count - 1;
      oldest := (oldest + 1) % SEQ_MOD;
    end;
  end;

  -- store stage: allocate at the tail and write the address array and both banks
  if write_now then
    write_entry := tail;
    assert !valid[write_entry] "allocation over a held entry";
    assert used < ENTRIES "allocation with no free entry";
    valid[write_entry] := true;
    address[write_entry] := store_address;
    entry_window[write_entry] := (oldest + closed_count) % SEQ_MOD;
    entry_epoch[write_entry] := store_epoch;
    if open_size = 0 then
      open_first := write_entry;
    end;
    tail := next_entry(tail);
    used := used + 1;
    open_size := open_size + 1;
    if open_size = LIMIT | store_last then
      assert closed_count < TABLE "window table overflow";
      closed[closed_count].first := open_first;
      closed[closed_count].size := open_size;
      closed[closed_count].released := false;
      closed_count := closed_count + 1;
      assert undecided() <= MAX_UNDECIDED "more closed windows undecided than the limit";
      open_first := tail;
      open_size := 0;
    end;
  end;

  -- a read of an entry written on the same edge returns X
  if write_now & bank_a_read then
    assert bank_a_entry != write_entry "bank A read and written at one entry in one cycle";
  end;

  -- store and load transfers at the pins
  if store_input > 0 then
    store_valid := true;
    store_address := (store_input - 1) % ADDRESSES;
    store_last := store_input > ADDRESSES;
    store_epoch := core_epoch;
  else
    store_valid := false;
    undefine store_address;
    undefine store_last;
    undefine store_epoch;
  end;
  if load_input > 0 then
    match_valid := true;
    match_address := load_input - 1;
  else
    match_valid := false;
    undefine match_address;
  end;

  if core_sync then
    core_epoch := epoch;
  end;
end;
end;

startstate
begin
  for e: entry_t do
    valid[e] := false;
    undefine address[e];
    undefine entry_window[e];
    undefine entry_epoch[e];
  end;
  head := 0;
  tail := 0;
  used := 0;
  undefine closed;
  closed_count := 0;
  oldest := 0;
  open_first := 0;
  open_size := 0;
  epoch := false;
  store_valid := false;
  undefine store_address;
  undefine store_last;
  undefine store_epoch;
  match_valid := false;
  undefine match_address;
  read_valid := false;
  undefine read_hit;
  undefine read_index;
  core_epoch := false;
end;

invariant "held entries run from head to tail"
  forall e: entry_t do
    valid[e] = ((e + ENTRIES - head) % ENTRIES < used)
  end
  & (head + used) % ENTRIES = tail;

invariant "open and undecided windows hold only stores of the current epoch"
  forall e: entry_t do
    (valid[e] & (e + ENTRIES - head) % ENTRIES >= released_entries()) -> entry_epoch[e] = epoch
  end;

invariant "entry window numbers follow the table"
  forall e: entry_t do
    valid[e] -> exists i: 0..TABLE do
      (i < closed_count
        & (e + ENTRIES - closed[i].first) % ENTRIES < closed[i].size
        & entry_window[e] = (oldest + i) % SEQ_MOD)
      | (i = closed_count
        & (e + ENTRIES - open_first) % ENTRIES < open_size
        & entry_window[e] = (oldest + i) % SEQ_MOD)
    end
  end;

invariant "table sizes"
  closed_count + (open_size > 0 ? 1 : 0) <= TABLE & undecided() <= MAX_UNDECIDED;

liveness "buffer empties"
  used = 0;
