-- Cut down to finish in five minutes. Sizes: 3-bit window numbers (design: 5), 2
-- undecided windows (8), switch lead 3 (9), window limit 2 stores (32) or 1 (8),
-- window table 4 (16), buffer 3 stores (64). A closed full window and one open store
-- fill the buffer below the undecided limit, as a partner ahead can fill the design's.
-- The buffer counts the stores of undecided and open windows only, because released
-- windows drain without the partner. Stores are program positions modulo 4 with a
-- fixed last flag, so both partners end a window at the same store. The model runs
-- twice, once with short-window commands and no pairing change and once with pairing
-- changes and no short-window commands; both together exceed the time. After a change
-- to unpaired each core makes at most 2 more stores beyond finishing its open window.
-- Status seen by the top is a sample taken once every command but a release sent to
-- that partition has arrived, as the settle count ensures, and the channels are
-- bounded (3 commands, 2 fingerprints) by holding the sender. Deadlock is a state with
-- no enabled rule: short commands wait for decisions to pass the previous switch, so a
-- blocked handshake leaves none. Register writes, forwarding, the release stream and
-- mute suppression are left out.

const
  SEQ_MOD: 8;
  HALF: 4;
  MAX_UNDECIDED: 2;
  SHORT_LEAD: 3;
  UNPAIRED_LEAD: 2;
  FULL_LIMIT: 2;
  SHORT_LIMIT: 1;
  TABLE_SIZE: 4;
  BUFFER_SIZE: 3;
  PC_MOD: 4;
  FP_DEPTH: 2;
  CMD_DEPTH: 3;
  COMPARE_DEPTH: 2;
  UNPAIRED_STORES: 2;
  RESUME_LOOP: true;
  RESUME_WHILE_AHEAD_RUNS: true;
  RETIRE_AFTER_RELEASE: true;
  SHORT_COMMANDS: true;
  PAIRING_CHANGES: true;
  RELEASE_KEEPS_RESUME: false;
  SETTLE_AFTER_ROLLBACK: true;

type
  seq_t: 0..SEQ_MOD-1;
  diff_t: -HALF..HALF-1;
  pc_t: 0..PC_MOD-1;
  part_t: 0..1;
  count_t: 0..FULL_LIMIT;
  undecided_t: 0..MAX_UNDECIDED;
  held_t: 0..TABLE_SIZE;

  -- a window is named by the program position after its last store
  window_t: record
    finish: pc_t;
    fault: boolean;
  end;

  fingerprint_t: record
    window: seq_t;
    epoch: boolean;
    finish: pc_t;
    fault: boolean;
  end;

  command_kind_t: enum { Decision, Short, Pause, Unpause, Resume, Restart };

  command_t: record
    kind: command_kind_t;
    rollback: boolean;
    enable: boolean;
    window: seq_t;
    checked: boolean;
  end;

  partition_t: record
    epoch: boolean;
    open_window: seq_t;
    open_start: pc_t;
    open_count: count_t;
    open_fault: boolean;
    undecided: array [0..MAX_UNDECIDED-1] of pc_t;
    undecided_count: undecided_t;
    decided_finish: pc_t;
    released: held_t;
    short_base: boolean;
    short_pending: boolean;
    short_enable: boolean;
    short_window: seq_t;
    pause: boolean;
    resume_valid: boolean;
    resume_window: seq_t;
  end;

  core_t: record
    pc: pc_t;
    epoch: boolean;
  end;

  status_t: record
    stopped: boolean;
    idle: boolean;
    window: seq_t;
  end;

  phase_t: enum { Running, Changing };

var
  partition: array [part_t] of partition_t;
  core: array [part_t] of core_t;
  fp_channel: array [part_t] of array [0..FP_DEPTH-1] of fingerprint_t;
  fp_count: array [part_t] of 0..FP_DEPTH;
  command_channel: array [part_t] of array [0..CMD_DEPTH-1] of command_t;
  command_count: array [part_t] of 0..CMD_DEPTH;
  top_epoch: array [part_t] of boolean;
  compare_queue: array [part_t] of array [0..COMPARE_DEPTH-1] of window_t;
  compare_count: array [part_t] of 0..COMPARE_DEPTH;
  next_window: seq_t;
  short_sent: boolean;
  short_held: boolean;
  short_last: seq_t;
  paired: boolean;
  phase: phase_t;
  resumed: boolean;
  view: array [part_t] of status_t;
  view_fresh: array [part_t] of boolean;
  unpaired_budget: array [part_t] of 0..UNPAIRED_STORES;

function seqdiff(a: seq_t; b: seq_t): diff_t;
var d: 0..SEQ_MOD-1;
begin
  d := (a + SEQ_MOD - b) % SEQ_MOD;
  if d >= HALF then
    return d - SEQ_MOD;
  end;
  return d;
end;

function at_or_beyond(w: seq_t; s: seq_t): boolean;
begin
  return seqdiff(w, s) >= 0;
end;

function distance(a: seq_t; b: seq_t): 0..HALF;
begin
  if seqdiff(a, b) < 0 then
    return -seqdiff(a, b);
  end;
  return seqdiff(a, b);
end;

function next_seq(w: seq_t): seq_t;
begin
  return (w + 1) % SEQ_MOD;
end;

function last_flag(pc: pc_t): boolean;
begin
  -- the program ends a window with its own flag at these stores
  return pc = 2;
end;

function room(p: part_t; n: 0..CMD_DEPTH): boolean;
begin
  return command_count[p] + n <= CMD_DEPTH;
end;

function restart_in_flight(p: part_t): boolean;
begin
  return exists i: 0..CMD_DEPTH-1 do i < command_count[p] & command_channel[p][i].kind = Restart end;
end;

function stopped(p: part_t): boolean;
begin
  return partition[p].pause & partition[p].open_count = 0 & !partition[p].resume_valid;
end;

function held(p: part_t): held_t;
begin
  return partition[p].undecided_count + partition[p].released
         + (partition[p].open_count > 0 ? 1 : 0);
end;

-- stores since the last released window, read modulo PC_MOD, so BUFFER_SIZE must stay below it
function buffered(p: part_t): 0..PC_MOD-1;
begin
  return (partition[p].open_start + partition[p].open_count + PC_MOD - partition[p].decided_finish) % PC_MOD;
end;

function idle(p: part_t): boolean;
begin
  return stopped(p) & partition[p].undecided_count = 0 & partition[p].released = 0;
end;

function store_ready(p: part_t): boolean;
begin
  return !stopped(p)
         & fp_count[p] < FP_DEPTH
         & partition[p].undecided_count < MAX_UNDECIDED
         & held(p) < TABLE_SIZE
         & buffered(p) < BUFFER_SIZE;
end;

function oldest_window(p: part_t): seq_t;
begin
  return (partition[p].open_window + SEQ_MOD - partition[p].undecided_count) % SEQ_MOD;
end;

function window_short(p: part_t): boolean;
begin
  if partition[p].short_pending & at_or_beyond(partition[p].open_window, partition[p].short_window) then
    return partition[p].short_enable;
  end;
  return partition[p].short_base;
end;

-- a switch becomes the base setting once no window before it can be rolled back
procedure apply_short(p: part_t);
var reached: seq_t;
begin
  reached := RETIRE_AFTER_RELEASE ? oldest_window(p) : partition[p].open_window;
  if partition[p].short_pending & at_or_beyond(reached, partition[p].short_window) then
    partition[p].short_base := partition[p].short_enable;
    partition[p].short_pending := false;
    undefine partition[p].short_enable;
    undefine partition[p].short_window;
  end;
end;

procedure settle(p: part_t);
begin
  apply_short(p);
  if partition[p].resume_valid & partition[p].open_count = 0
     & partition[p].open_window = partition[p].resume_window then
    partition[p].resume_valid := false;
    undefine partition[p].resume_window;
  end;
end;

procedure send(p: part_t; c: command_t);
begin
  assert command_count[p] < CMD_DEPTH "command channel overflow";
  command_channel[p][command_count[p]] := c;
  command_count[p] := command_count[p] + 1;
  -- a release in flight moves no window and keeps a partition from idle, so the top does not wait for it
  if c.kind != Decision then
    view_fresh[p] := false;
  elsif c.rollback & SETTLE_AFTER_ROLLBACK then
    view_fresh[p] := false;
  end;
end;

procedure send_kind(p: part_t; k: command_kind_t);
var c: command_t;
begin
  undefine c;
  c.kind := k;
  send(p, c);
end;

procedure send_decision(p: part_t; rollback: boolean);
var c: command_t;
begin
  undefine c;
  c.kind := Decision;
  c.rollback := rollback;
  send(p, c);
end;

procedure send_short(p: part_t; enable: boolean; w: seq_t; checked: boolean);
var c: command_t;
begin
  undefine c;
  c.kind := Short;
  c.enable := enable;
  c.window := w;
  c.checked := checked;
  send(p, c);
end;

procedure send_resume(p: part_t; w: seq_t);
var c: command_t;
begin
  undefine c;
  c.kind := Resume;
  c.window := w;
  send(p, c);
end;

procedure close_window(p: part_t);
var f: fingerprint_t;
begin
  assert fp_count[p] < FP_DEPTH "fingerprint channel overflow";
  assert partition[p].undecided_count < MAX_UNDECIDED "window closed beyond the undecided limit";
  f.window := partition[p].open_window;
  f.epoch := partition[p].epoch;
  f.finish := (partition[p].open_start + partition[p].open_count) % PC_MOD;
  f.fault := partition[p].open_fault;
  fp_channel[p][fp_count[p]] := f;
  fp_count[p] := fp_count[p] + 1;
  partition[p].undecided[partition[p].undecided_count] := f.finish;
  partition[p].undecided_count := partition[p].undecided_count + 1;
  partition[p].open_window := next_seq(partition[p].open_window);
  partition[p].open_start := f.finish;
  partition[p].open_count := 0;
  partition[p].open_fault := false;
end;

procedure accept_store(p: part_t; fault: boolean);
var limit: count_t;
begin
  apply_short(p);
  assert core[p].pc = (partition[p].open_start + partition[p].open_count) % PC_MOD
    "store out of program order";
  partition[p].open_count := partition[p].open_count + 1;
  partition[p].open_fault := partition[p].open_fault | fault;
  limit := window_short(p) ? SHORT_LIMIT : FULL_LIMIT;
  if partition[p].open_count >= limit | last_flag(core[p].pc) then
    close_window(p);
  end;
  settle(p);
end;

procedure pop_command(p: part_t);
begin
  for i: 0..CMD_DEPTH-2 do
    if i + 1 < command_count[p] then
      command_channel[p][i] := command_channel[p][i+1];
    else
      undefine command_channel[p][i];
    end;
  end;
  undefine command_channel[p][CMD_DEPTH-1];
  command_count[p] := command_count[p] - 1;
end;

procedure pop_fingerprint(p: part_t);
begin
  for i: 0..FP_DEPTH-2 do
    if i + 1 < fp_count[p] then
      fp_channel[p][i] := fp_channel[p][i+1];
    else
      undefine fp_channel[p][i];
    end;
  end;
  undefine fp_channel[p][FP_DEPTH-1];
  fp_count[p] := fp_count[p] - 1;
end;

procedure pop_compare(p: part_t);
begin
  for i: 0..COMPARE_DEPTH-2 do
    if i + 1 < compare_count[p] then
      compare_queue[p][i] := compare_queue[p][i+1];
    else
      undefine compare_queue[p][i];
    end;
  end;
  undefine compare_queue[p][COMPARE_DEPTH-1];
  compare_count[p] := compare_count[p] - 1;
end;

procedure flush_compare(p: part_t);
begin
  undefine compare_queue[p];
  compare_count[p] := 0;
end;

-- core side

ruleset p: part_t do
  rule "store"
    store_ready(p)
    & (paired | unpaired_budget[p] > 0 | (partition[p].pause & partition[p].open_count > 0))
  ==>
  begin
    if !paired & unpaired_budget[p] > 0 then
      unpaired_budget[p] := unpaired_budget[p] - 1;
    end;
    if core[p].epoch = partition[p].epoch then
      accept_store(p, false);
    end;
    core[p].pc := (core[p].pc + 1) % PC_MOD;
  end;

  -- a fault only matters where a partner checks it
  rule "faulty store"
    paired & store_ready(p) & core[p].epoch = partition[p].epoch
  ==>
  begin
    accept_store(p, true);
    core[p].pc := (core[p].pc + 1) % PC_MOD;
  end;

  -- the core sees the flipped epoch and replays from the first store of the rolled-back window
  rule "core sees epoch"
    core[p].epoch != partition[p].epoch
  ==>
  begin
    core[p].epoch := partition[p].epoch;
    core[p].pc := partition[p].open_start;
  end;

  rule "drain released window"
    partition[p].released > 0
  ==>
  begin
    partition[p].released := partition[p].released - 1;
    settle(p);
  end;
end;

-- commands arriving at a partition

ruleset p: part_t do
  rule "command arrives"
    command_count[p] > 0
  ==>
  var c: command_t;
  begin
    c := command_channel[p][0];
    pop_command(p);
    switch c.kind
    case Decision:
      assert partition[p].undecided_count > 0 "decision with no closed undecided window";
      if c.rollback then
        partition[p].open_window := (partition[p].open_window + SEQ_MOD - partition[p].undecided_count) % SEQ_MOD;
        partition[p].open_start := partition[p].decided_finish;
        partition[p].open_count := 0;
        partition[p].open_fault := false;
        partition[p].undecided_count := 0;
        undefine partition[p].undecided;
        partition[p].epoch := !partition[p].epoch;
        if !RELEASE_KEEPS_RESUME then
          partition[p].resume_valid := false;
          undefine partition[p].resume_window;
        end;
      else
        partition[p].released := partition[p].released + 1;
        partition[p].decided_finish := partition[p].undecided[0];
        for i: 0..MAX_UNDECIDED-2 do
          if i + 1 < partition[p].undecided_count then
            partition[p].undecided[i] := partition[p].undecided[i+1];
          else
            undefine partition[p].undecided[i];
          end;
        end;
        undefine partition[p].undecided[MAX_UNDECIDED-1];
        partition[p].undecided_count := partition[p].undecided_count - 1;
      end;
    case Short:
      if c.checked then
        assert !at_or_beyond(partition[p].open_window, c.window)
          "short switch window already reached at arrival";
      end;
      assert !partition[p].short_pending "second switch before the first is settled";
      partition[p].short_pending := true;
      partition[p].short_enable := c.enable;
      partition[p].short_window := c.window;
    case Pause:
      partition[p].pause := true;
    case Unpause:
      assert partition[p].pause "unpause while running";
      partition[p].pause := false;
      partition[p].resume_valid := false;
      undefine partition[p].resume_window;
    case Resume:
      assert partition[p].pause "resume while not paused";
      partition[p].resume_valid := true;
      partition[p].resume_window := c.window;
    case Restart:
      assert partition[p].pause & idle(p) "restart while not paused and idle";
      partition[p].open_window := 0;
      partition[p].short_base := false;
      partition[p].short_pending := false;
      undefine partition[p].short_enable;
      undefine partition[p].short_window;
      partition[p].resume_valid := false;
      undefine partition[p].resume_window;
    end;
    settle(p);
  end;
end;

-- compare unit

ruleset p: part_t do
  rule "fingerprint arrives"
    fp_count[p] > 0 & room(p, 1)
  ==>
  var f: fingerprint_t;
  begin
    f := fp_channel[p][0];
    pop_fingerprint(p);
    if f.epoch = top_epoch[p] then
      if paired then
        assert compare_count[p] < COMPARE_DEPTH "compare queue overflow";
        assert f.window = (next_window + compare_count[p]) % SEQ_MOD "fingerprint out of window order";
        compare_queue[p][compare_count[p]].finish := f.finish;
        compare_queue[p][compare_count[p]].fault := f.fault;
        compare_count[p] := compare_count[p] + 1;
      else
        send_decision(p, false);
      end;
    end;
  end;
end;

rule "compare"
  paired & compare_count[0] > 0 & compare_count[1] > 0 & room(0, 1) & room(1, 1)
==>
var rollback: boolean;
begin
  assert compare_queue[0][0].finish = compare_queue[1][0].finish
    "partners closed the window at different stores";
  rollback := compare_queue[0][0].fault | compare_queue[1][0].fault;
  for q: part_t do
    send_decision(q, rollback);
  end;
  if rollback then
    for q: part_t do
      top_epoch[q] := !top_epoch[q];
      flush_compare(q);
    end;
  else
    for q: part_t do
      pop_compare(q);
    end;
    next_window := next_seq(next_window);
  end;
end;

-- short windows

rule "pair runs low or recovers"
  SHORT_COMMANDS & paired & room(0, 1) & room(1, 1)
  & (!short_held | at_or_beyond(next_window, short_last))
==>
begin
  short_held := true;
  short_last := (next_window + SHORT_LEAD) % SEQ_MOD;
  short_sent := !short_sent;
  for q: part_t do
    send_short(q, short_sent, (next_window + SHORT_LEAD) % SEQ_MOD, true);
  end;
end;

ruleset p: part_t do
  rule "unpaired core runs low or recovers"
    SHORT_COMMANDS & !paired & phase = Running & command_count[p] = 0 & !partition[p].short_pending
  ==>
  begin
    send_short(p, !partition[p].short_base, (partition[p].open_window + UNPAIRED_LEAD) % SEQ_MOD, false);
  end;
end;

-- status seen by the top

ruleset p: part_t do
  rule "sample status"
    phase = Changing & command_count[p] = 0 & !(view_fresh[p] & view[p].stopped = stopped(p)
      & view[p].idle = idle(p) & view[p].window = partition[p].open_window)
  ==>
  begin
    view[p].stopped := stopped(p);
    view[p].idle := idle(p);
    view[p].window := partition[p].open_window;
    view_fresh[p] := true;
  end;
end;

-- pairing change

rule "request pairing change"
  PAIRING_CHANGES & phase = Running & room(0, 1) & room(1, 1)
==>
begin
  phase := Changing;
  resumed := false;
  for q: part_t do
    view_fresh[q] := false;
  end;
  for q: part_t do
    send_kind(q, Pause);
  end;
end;

-- a partner ahead that its buffer holds mid-window never stops, so the partner behind
-- is resumed without waiting for it
ruleset p: part_t do
  rule "resume the partner behind"
    phase = Changing & paired & view_fresh[0] & view_fresh[1]
    & view[p].stopped & seqdiff(view[p].window, view[1-p].window) < 0
    & (RESUME_WHILE_AHEAD_RUNS | view[1-p].stopped)
    & (RESUME_LOOP | !resumed)
  ==>
  begin
    resumed := true;
    send_resume(p, view[1-p].window);
  end;
end;

rule "apply pairing change"
  phase = Changing & view_fresh[0] & view_fresh[1] & view[0].idle & view[1].idle
  & (!paired | view[0].window = view[1].window)
  & compare_count[0] = 0 & compare_count[1] = 0 & room(0, 2) & room(1, 2)
==>
begin
  paired := !paired;
  next_window := 0;
  short_sent := false;
  short_held := false;
  undefine short_last;
  phase := Running;
  resumed := false;
  undefine view;
  for q: part_t do
    send_kind(q, Restart);
    send_kind(q, Unpause);
    unpaired_budget[q] := paired ? 0 : UNPAIRED_STORES;
    if paired then
      -- both cores enter the paired program at the same store
      core[q].pc := 0;
      partition[q].open_start := 0;
      partition[q].decided_finish := 0;
    end;
  end;
end;

startstate
begin
  for p: part_t do
    partition[p].epoch := false;
    partition[p].open_window := 0;
    partition[p].open_start := 0;
    partition[p].open_count := 0;
    partition[p].open_fault := false;
    undefine partition[p].undecided;
    partition[p].undecided_count := 0;
    partition[p].decided_finish := 0;
    partition[p].released := 0;
    partition[p].short_base := false;
    partition[p].short_pending := false;
    undefine partition[p].short_enable;
    undefine partition[p].short_window;
    partition[p].pause := false;
    partition[p].resume_valid := false;
    undefine partition[p].resume_window;
    core[p].pc := 0;
    core[p].epoch := false;
    undefine fp_channel[p];
    fp_count[p] := 0;
    undefine command_channel[p];
    command_count[p] := 0;
    top_epoch[p] := false;
    undefine compare_queue[p];
    compare_count[p] := 0;
    undefine view[p];
    view_fresh[p] := false;
    unpaired_budget[p] := 0;
  end;
  next_window := 0;
  short_sent := false;
  short_held := false;
  undefine short_last;
  paired := true;
  phase := Running;
  resumed := false;
end;

invariant "partners at most the undecided limit apart"
  !paired | restart_in_flight(0) | restart_in_flight(1)
  | distance(partition[0].open_window, partition[1].open_window) <= MAX_UNDECIDED;

invariant "compare unit and partition agree on the epoch once the commands have arrived"
  forall p: part_t do
    command_count[p] = 0 -> top_epoch[p] = partition[p].epoch
  end;
