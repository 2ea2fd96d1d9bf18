-- BELFRY-AHF hits, line requests, fills, replays and register drains as messages

const
  LANE0_HITS: 1;
  LANE1_HITS: 1;
  HIT_COUNT: LANE0_HITS + LANE1_HITS;
  QUEUE_DEPTH: 1;
  PIPE_SIZE: 2;
  LINE_COUNT: 4;
  ENTRY_COUNT: 3;
  ACCESS_LIMIT: 2;

  -- One line maps to set 1 and the others to set 0 (1), or all to set 0 (0)
  SECOND_SET: 1;

  -- cfg_rst_n may abandon an access in progress (1)
  REQUESTER_RESETS: 1;

  -- A priority holder whose replay is done clears the holder and wakes (1),
  -- or leaves the holder set (0).
  HOLDER_CLEARED_BY_VERDICT: 1;

  -- The cfg side keeps reg_we, reg_addr and reg_wdata in registers that
  -- cfg_rst does not clear (1), or the core copies the pins (0).
  ACCESS_HELD_THROUGH_RESET: 1;

  -- A hit parked because another hit holds the priority waits in turn for
  -- it, and a cleared holder passes to the next such hit (1). With 0 the
  -- next hit to fail takes the priority.
  HOLDER_HANDED_ON: 1;

  -- A holder that has failed holds back only hits on its set or hits that
  -- would leave no entry free (1). With 0 it holds back every other hit, as
  -- in release 1.0.
  HOLDER_RECORD: 1;

  -- A hand-off readies only the new holder once it is parked, and a lapse
  -- every hit (0). With 1 every hand-off readies every hit.
  HANDOFF_WAKES_ALL: 0;

type
  Lane: 0..1;
  Way: 0..1;
  SetIndex: 0..1;
  Line: scalarset(LINE_COUNT);
  Hit: 0..HIT_COUNT - 1;
  Entry: 0..ENTRY_COUNT - 1;
  QueueIndex: 0..QUEUE_DEPTH - 1;
  QueueCount: 0..QUEUE_DEPTH;
  PipeIndex: 0..PIPE_SIZE - 1;
  PipeCount: 0..PIPE_SIZE;
  Generation: 0..ACCESS_LIMIT;
  RefCount: 0..HIT_COUNT;
  EntryMask: array[Entry] of boolean;

  Where: enum { AT_SENDER, IN_QUEUE, IN_PIPE, IN_PARK_QUEUE, PARKED, IN_REPLAY };

  HitState: record
    where: Where;
    line: Line;
    definite: boolean;
    stale: boolean;
    holds: boolean;
    retry: boolean;
    woken: boolean;
    retry_wait: boolean;
    wait: EntryMask;
    candidate: boolean;
  end;

  LaneState: record
    queue: array[QueueIndex] of Hit;
    queue_count: QueueCount;
    pipe: array[PipeIndex] of Hit;
    pipe_count: PipeCount;
    replay_valid: boolean;
    replay: Hit;
    mark: QueueCount;
    sender_credits: 0..QUEUE_DEPTH;
  end;

  TagField: record
    valid: boolean;
    line: Line;
    generation: Generation;
  end;

  TableEntry: record
    valid: boolean;
    line: Line;
    way: Way;
    filled: boolean;
    requested: boolean;
    refcount: RefCount;
  end;

  AccessKind: enum { ACCESS_WRITE, ACCESS_INVALIDATE, ACCESS_STATUS };
  RequesterPhase: enum { REQUESTER_IDLE, REQUESTER_WAIT_ACK, REQUESTER_WAIT_LOW, REQUESTER_RESET };
  CorePhase: enum { CORE_IDLE, CORE_DRAIN, CORE_CLEAR, CORE_ACK };

var
  line_set: array[Line] of SetIndex;
  lane: array[Lane] of LaneState;
  hit: array[Hit] of HitState;
  tag: array[SetIndex] of array[Way] of TagField;
  filled_last: array[SetIndex] of Way;
  entry: array[Entry] of TableEntry;
  holder_valid: boolean;
  holder: Hit;
  record_valid: boolean;
  record_set: SetIndex;
  handoff_last: Hit;
  park: array[Lane] of array[PipeIndex] of Hit;
  park_count: array[Lane] of PipeCount;

  outstanding: array[Entry] of boolean;
  outstanding_line: array[Entry] of Line;
  generation: Generation;
  cleared_generation: Generation;
  fill_valid: boolean;
  fill_id: Entry;
  fill_generation: Generation;

  -- register port, cfg_clk side
  requester: RequesterPhase;
  reg_req: boolean;
  reg_kind: AccessKind;
  reg_token: boolean;
  reg_ack: boolean;
  access_count: 0..ACCESS_LIMIT;

  -- register port, clk side
  core_req: boolean;
  core: CorePhase;
  core_kind: AccessKind;
  core_token: boolean;
  core_fell: boolean;
  ack_core: boolean;
  drain: boolean;

-- Helpers

function lane_of(h: Hit): Lane;
begin
  if h < LANE0_HITS then
    return 0;
  end;
  return 1;
end;

function reserved(s: SetIndex; w: Way): boolean;
begin
  return exists e: Entry do entry[e].valid & line_set[entry[e].line] = s & entry[e].way = w end;
end;

function free_entries(): 0..ENTRY_COUNT;
var n: 0..ENTRY_COUNT;
begin
  n := 0;
  for e: Entry do
    if !entry[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function entry_in_set(s: SetIndex): boolean;
begin
  return exists e: Entry do entry[e].valid & line_set[entry[e].line] = s end;
end;

procedure clear_entry(e: Entry);
begin
  entry[e].valid := false;
  undefine entry[e].line;
  undefine entry[e].way;
  undefine entry[e].filled;
  undefine entry[e].requested;
  entry[e].refcount := 0;
end;

procedure forget_hit(h: Hit);
begin
  hit[h].where := AT_SENDER;
  undefine hit[h].line;
  undefine hit[h].definite;
  undefine hit[h].stale;
  undefine hit[h].holds;
  undefine hit[h].retry;
  undefine hit[h].woken;
  undefine hit[h].retry_wait;
  undefine hit[h].wait;
  hit[h].candidate := false;
end;

procedure wake_hit(h: Hit);
begin
  if hit[h].where = PARKED then
    hit[h].retry_wait := false;
  elsif hit[h].where = IN_PARK_QUEUE then
    if hit[h].retry then
      hit[h].woken := true;
    end;
  end;
end;

-- A release wakes the holder alone
procedure release_wake();
begin
  if holder_valid then
    wake_hit(holder);
  end;
end;

-- A hand-off wakes the new holder, and every retry still in a park queue,
-- which does not compare hits. A lapse wakes every retry.
procedure clear_holder();
var found: boolean;
begin
  holder_valid := false;
  undefine holder;
  record_valid := false;
  undefine record_set;
  found := false;
  if HOLDER_HANDED_ON = 1 then
    for k: 1..HIT_COUNT do
      if !found & hit[(handoff_last + k) % HIT_COUNT].candidate then
        found := true;
        holder_valid := true;
        holder := (handoff_last + k) % HIT_COUNT;
        handoff_last := holder;
        hit[holder].candidate := false;
      end;
    end;
  end;
  for h: Hit do
    if !found | HANDOFF_WAKES_ALL = 1 | hit[h].where = IN_PARK_QUEUE | holder = h then
      wake_hit(h);
    end;
  end;
end;

procedure push_park(h: Hit);
var l: Lane;
begin
  l := lane_of(h);
  if park_count[l] = PIPE_SIZE then
    error "park queue full";
  end;
  park[l][park_count[l]] := h;
  park_count[l] := park_count[l] + 1;
  hit[h].where := IN_PARK_QUEUE;
end;

procedure pop_pipe(l: Lane);
begin
  for i: PipeIndex do
    if i + 1 < lane[l].pipe_count then
      lane[l].pipe[i] := lane[l].pipe[i + 1];
    else
      undefine lane[l].pipe[i];
    end;
  end;
  lane[l].pipe_count := lane[l].pipe_count - 1;
end;

-- What a sender may expect of a hit sent now
function access_quiet(): boolean;
begin
  return requester = REQUESTER_IDLE & !reg_req & !reg_ack & !core_req & core = CORE_IDLE & !ack_core;
end;

function ack_seen(): boolean;
begin
  return (requester = REQUESTER_WAIT_ACK | requester = REQUESTER_WAIT_LOW)
       & reg_ack & core_token = reg_token;
end;

function core_drained(): boolean;
begin
  return (forall l: Lane do lane[l].pipe_count = 0 & lane[l].mark = 0 & !lane[l].replay_valid
                          & park_count[l] = 0 end)
       & (forall h: Hit do hit[h].where != IN_PIPE & hit[h].where != IN_PARK_QUEUE
                          & hit[h].where != PARKED & hit[h].where != IN_REPLAY end)
       & !fill_valid;
end;

function clear_busy(): boolean;
begin
  return core = CORE_CLEAR;
end;

-- Start after reset and the tag clear, with the first credits returned

ruleset second: Line do
startstate "after reset"
begin
  for m: Line do
    line_set[m] := 0;
  end;
  if SECOND_SET = 1 then
    line_set[second] := 1;
  end;

  for l: Lane do
    undefine lane[l].queue;
    lane[l].queue_count := 0;
    undefine lane[l].pipe;
    lane[l].pipe_count := 0;
    lane[l].replay_valid := false;
    undefine lane[l].replay;
    lane[l].mark := 0;
    lane[l].sender_credits := QUEUE_DEPTH;
    undefine park[l];
    park_count[l] := 0;
  end;
  for h: Hit do
    forget_hit(h);
  end;
  for s: SetIndex do
    for w: Way do
      tag[s][w].valid := false;
      undefine tag[s][w].line;
      undefine tag[s][w].generation;
    end;
    undefine filled_last[s];
  end;
  for e: Entry do
    clear_entry(e);
    outstanding[e] := false;
  end;
  undefine outstanding_line;
  holder_valid := false;
  undefine holder;
  record_valid := false;
  undefine record_set;
  handoff_last := HIT_COUNT - 1;
  generation := 0;
  cleared_generation := 0;
  fill_valid := false;
  undefine fill_id;
  undefine fill_generation;

  requester := REQUESTER_IDLE;
  reg_req := false;
  undefine reg_kind;
  reg_token := false;
  reg_ack := false;
  access_count := 0;
  core_req := false;
  core := CORE_IDLE;
  undefine core_kind;
  undefine core_token;
  core_fell := false;
  ack_core := false;
  drain := false;
end;
end;

-- Sender (intersection unit)

ruleset h: Hit; l: Line do
  rule "sender puts a hit on the pins"
    hit[h].where = AT_SENDER & lane[lane_of(h)].sender_credits > 0
  ==>
  var n: Lane;
  begin
    n := lane_of(h);
    lane[n].sender_credits := lane[n].sender_credits - 1;
    if lane[n].queue_count = QUEUE_DEPTH then
      error "hit arrives at a full hit queue";
    end;
    lane[n].queue[lane[n].queue_count] := h;
    lane[n].queue_count := lane[n].queue_count + 1;
    hit[h].where := IN_QUEUE;
    hit[h].line := l;
    hit[h].definite := access_quiet() | ack_seen();
    hit[h].stale := false;
  end;
end;

-- A verdict reaches the sender at once. No invalidate is applied while a
-- hit is in flight, so the last cleared generation is the one the hit expects.
procedure verdict(h: Hit; texels: Generation);
begin
  if hit[h].where != IN_PIPE then
    error "verdict for a hit that is not in the pipeline";
  end;
  if hit[h].definite then
    assert texels >= cleared_generation "verdict from stale texels";
  end;
  forget_hit(h);
end;

-- Lane admission into the pipeline, a replay first

ruleset l: Lane do
  rule "lane admits a replay"
    lane[l].replay_valid & !clear_busy() & lane[l].pipe_count < PIPE_SIZE
  ==>
  var h: Hit;
  begin
    h := lane[l].replay;
    if hit[h].where != IN_REPLAY then
      error "replay of a hit that is not being replayed";
    end;
    lane[l].replay_valid := false;
    undefine lane[l].replay;
    lane[l].pipe[lane[l].pipe_count] := h;
    lane[l].pipe_count := lane[l].pipe_count + 1;
    hit[h].where := IN_PIPE;
  end;

  rule "lane admits a new hit"
    !lane[l].replay_valid & !clear_busy() & lane[l].queue_count > 0
    & lane[l].pipe_count < PIPE_SIZE & (!drain | lane[l].mark > 0)
  ==>
  var h: Hit;
  begin
    h := lane[l].queue[0];
    for i: QueueIndex do
      if i + 1 < lane[l].queue_count then
        lane[l].queue[i] := lane[l].queue[i + 1];
      else
        undefine lane[l].queue[i];
      end;
    end;
    lane[l].queue_count := lane[l].queue_count - 1;
    if drain then
      lane[l].mark := lane[l].mark - 1;
    end;
    lane[l].pipe[lane[l].pipe_count] := h;
    lane[l].pipe_count := lane[l].pipe_count + 1;
    hit[h].where := IN_PIPE;
    if hit[h].definite then
      assert !hit[h].stale "hit sent before the request is processed after the access";
    end;
    undefine hit[h].stale;
    hit[h].holds := false;
    if lane[l].sender_credits = QUEUE_DEPTH then
      error "credit beyond the hit queue depth";
    end;
    lane[l].sender_credits := lane[l].sender_credits + 1;
  end;

  -- Lookup and the miss unit's decision, taken as one step
  rule "lane looks up the oldest hit"
    lane[l].pipe_count > 0
  ==>
  var
    h: Hit;
    w: Way;
    seen: boolean;
    joined: boolean;
    join_entry: Entry;
    ok: boolean;
    victim: Way;
    free_found: boolean;
    free_entry: Entry;
    needed: 0..1;
    s: SetIndex;
    behind_holder: boolean;
    meets_record: boolean;
  begin
    h := lane[l].pipe[0];
    pop_pipe(l);
    if hit[h].where != IN_PIPE then
      error "lookup of a hit that is not in the pipeline";
    end;

    seen := false;
    for v: Way do
      if tag[line_set[hit[h].line]][v].valid then
        if tag[line_set[hit[h].line]][v].line = hit[h].line then
          seen := true;
          w := v;
        end;
      end;
    end;

    if seen then
      if hit[h].holds then
        for e: Entry do
          if entry[e].valid then
            if entry[e].line = hit[h].line then
              entry[e].refcount := entry[e].refcount - 1;
              if entry[e].refcount = 0 then
                clear_entry(e);
                release_wake();
              end;
            end;
          end;
        end;
      end;
      if holder_valid & holder = h then
        assert HOLDER_CLEARED_BY_VERDICT = 1 "priority holder finished";
        clear_holder();
      end;
      verdict(h, tag[line_set[hit[h].line]][w].generation);
    else
      assert !hit[h].holds "held hit missed";
      for e: Entry do
        hit[h].wait[e] := false;
      end;
      hit[h].woken := false;
      s := line_set[hit[h].line];

      joined := false;
      for e: Entry do
        if entry[e].valid then
          if entry[e].line = hit[h].line then
            joined := true;
            join_entry := e;
          end;
        end;
      end;
      ok := true;
      needed := 0;
      if !joined then
        needed := 1;
        if reserved(s, 0) then
          if reserved(s, 1) then
            ok := false;
          else
            victim := 1;
          end;
        elsif reserved(s, 1) | !tag[s][0].valid then
          victim := 0;
        elsif !tag[s][1].valid then
          victim := 1;
        elsif filled_last[s] = 0 then
          victim := 1;
        else
          victim := 0;
        end;
        free_found := false;
        for e: Entry do
          if !free_found & !entry[e].valid then
            free_found := true;
            free_entry := e;
          end;
        end;
        if !free_found then
          ok := false;
        end;
      end;

      -- Another hit's priority. The record is one set and one line.
      behind_holder := holder_valid & holder != h;
      if behind_holder then
        meets_record := record_valid & (s = record_set | free_entries() < needed + 1);
        if HOLDER_RECORD = 0 | meets_record then
          assert !ok | meets_record "hit held back without cause";
          ok := false;
        end;
      end;
      if holder_valid & holder = h & record_valid then
        if !entry_in_set(record_set) & free_entries() >= 1 then
          assert ok "holder fails with its set clear";
        end;
      end;

      if ok then
        -- Nothing that the holder waits for goes to another hit
        if behind_holder & record_valid then
          assert line_set[hit[holder].line] != s "entry taken in the holder's set";
          assert free_entries() >= needed + 1 "allocation leaves the holder no entry";
        end;
        if joined then
          entry[join_entry].refcount := entry[join_entry].refcount + 1;
          if !entry[join_entry].filled then
            hit[h].wait[join_entry] := true;
          end;
        else
          entry[free_entry].valid := true;
          entry[free_entry].line := hit[h].line;
          entry[free_entry].way := victim;
          entry[free_entry].filled := false;
          entry[free_entry].requested := false;
          entry[free_entry].refcount := 1;
          hit[h].wait[free_entry] := true;
        end;
        hit[h].candidate := false;
        if holder_valid & holder = h then
          clear_holder();
        end;
      elsif behind_holder then
        if HOLDER_HANDED_ON = 1 then
          hit[h].candidate := true;
        end;
      else
        holder_valid := true;
        holder := h;
        record_valid := true;
        record_set := s;
      end;
      hit[h].holds := ok;
      hit[h].retry := !ok;
      push_park(h);
    end;
  end;
end;

-- Miss unit

ruleset l: Lane do
  rule "park queue writes the slot table"
    park_count[l] > 0
  ==>
  var h: Hit;
  begin
    h := park[l][0];
    for i: PipeIndex do
      if i + 1 < park_count[l] then
        park[l][i] := park[l][i + 1];
      else
        undefine park[l][i];
      end;
    end;
    park_count[l] := park_count[l] - 1;
    if hit[h].where != IN_PARK_QUEUE then
      error "park queue holds a hit that is not parking";
    end;
    hit[h].where := PARKED;
    hit[h].retry_wait := hit[h].retry & !hit[h].woken;
    undefine hit[h].woken;
  end;
end;

ruleset h: Hit do
  rule "replay read-out"
    hit[h].where = PARKED & !hit[h].retry_wait
    & (forall e: Entry do hit[h].wait[e] -> entry[e].filled end)
    & !lane[lane_of(h)].replay_valid
  ==>
  begin
    for e: Entry do
      if hit[h].wait[e] then
        assert entry[e].valid "replay waits on a free entry";
      end;
    end;
    lane[lane_of(h)].replay_valid := true;
    lane[lane_of(h)].replay := h;
    hit[h].where := IN_REPLAY;
    undefine hit[h].retry_wait;
    undefine hit[h].wait;
    undefine hit[h].retry;
  end;
end;

ruleset e: Entry do
  rule "miss request"
    entry[e].valid & !entry[e].filled & !entry[e].requested
    & (forall f: Entry do f < e -> !(entry[f].valid & !entry[f].filled & !entry[f].requested) end)
  ==>
  begin
    if outstanding[e] then
      error "L1 gets a request for a miss_id it has outstanding";
    end;
    for f: Entry do
      if outstanding[f] then
        if outstanding_line[f] = entry[e].line then
          error "L1 gets a second request for a line";
        end;
      end;
    end;
    entry[e].requested := true;
    outstanding[e] := true;
    outstanding_line[e] := entry[e].line;
  end;

  rule "L1 returns a fill"
    outstanding[e] & !fill_valid & !clear_busy()
  ==>
  begin
    outstanding[e] := false;
    if !(entry[e].valid & entry[e].requested & !entry[e].filled) then
      error "fill for an entry that does not expect it";
    end;
    fill_valid := true;
    fill_id := e;
    fill_generation := generation;
    undefine outstanding_line[e];
  end;
end;

rule "fill writes the cache"
  fill_valid
==>
begin
  tag[line_set[entry[fill_id].line]][entry[fill_id].way].valid := true;
  tag[line_set[entry[fill_id].line]][entry[fill_id].way].line := entry[fill_id].line;
  tag[line_set[entry[fill_id].line]][entry[fill_id].way].generation := fill_generation;
  if tag[line_set[entry[fill_id].line]][0].valid & tag[line_set[entry[fill_id].line]][1].valid then
    filled_last[line_set[entry[fill_id].line]] := entry[fill_id].way;
  end;
  entry[fill_id].filled := true;
  fill_valid := false;
  undefine fill_id;
  undefine fill_generation;
end;

-- Register port, requester side

ruleset k: AccessKind do
  rule "requester raises reg_req"
    requester = REQUESTER_IDLE & access_count < ACCESS_LIMIT & !reg_ack
  ==>
  begin
    access_count := access_count + 1;
    reg_req := true;
    reg_kind := k;
    reg_token := !reg_token;
    requester := REQUESTER_WAIT_ACK;
    -- new texture data is in the L1 before the invalidate is sent
    if k = ACCESS_INVALIDATE then
      generation := generation + 1;
    end;
  end;
end;

rule "requester sees reg_ack"
  requester = REQUESTER_WAIT_ACK & reg_ack
==>
begin
  if core_token != reg_token then
    error "reg_ack for an abandoned access";
  end;
  reg_req := false;
  if ACCESS_HELD_THROUGH_RESET = 0 then
    undefine reg_kind;
  end;
  requester := REQUESTER_WAIT_LOW;
end;

rule "requester sees reg_ack fall"
  requester = REQUESTER_WAIT_LOW & !reg_ack
==>
begin
  requester := REQUESTER_IDLE;
end;

rule "cfg_rst_n abandons the access"
  REQUESTER_RESETS = 1 & (requester = REQUESTER_WAIT_ACK | requester = REQUESTER_WAIT_LOW)
==>
begin
  reg_req := false;
  if ACCESS_HELD_THROUGH_RESET = 0 then
    undefine reg_kind;
  end;
  reg_ack := false;
  requester := REQUESTER_RESET;
end;

-- The minimum cfg_rst_n length covers the core seeing reg_req fall
rule "cfg_rst_n ends"
  requester = REQUESTER_RESET & !core_req
==>
begin
  reg_ack := false;
  requester := REQUESTER_IDLE;
end;

rule "acknowledge synchronizer"
  requester != REQUESTER_RESET & reg_ack != ack_core
==>
begin
  reg_ack := ack_core;
end;

-- Register port, core side

rule "request synchronizer"
  core_req != reg_req
==>
begin
  core_req := reg_req;
  if !core_req then
    switch core
    case CORE_DRAIN:
      drain := false;
      for l: Lane do lane[l].mark := 0; end;
      core := CORE_IDLE;
      undefine core_kind;
    case CORE_CLEAR:
      core_fell := true;
    case CORE_ACK:
      ack_core := false;
      core := CORE_IDLE;
      undefine core_kind;
    end;
  end;
end;

rule "core takes an access"
  core = CORE_IDLE & core_req
==>
begin
  if isundefined(reg_kind) then
    error "core copies an access that the requester no longer holds";
  end;
  core_kind := reg_kind;
  core_token := reg_token;
  if core_kind = ACCESS_STATUS then
    ack_core := true;
    core := CORE_ACK;
  else
    drain := true;
    for l: Lane do
      lane[l].mark := lane[l].queue_count;
    end;
    core := CORE_DRAIN;
  end;
end;

rule "core applies the access"
  core = CORE_DRAIN & core_drained()
==>
begin
  for h: Hit do
    if hit[h].where = IN_QUEUE then
      hit[h].stale := true;
    end;
    assert hit[h].where = AT_SENDER | hit[h].where = IN_QUEUE "access applied under a hit in flight";
  end;
  if core_kind = ACCESS_WRITE then
    drain := false;
    ack_core := true;
    core := CORE_ACK;
  else
    core := CORE_CLEAR;
    core_fell := false;
    cleared_generation := generation;
  end;
end;

rule "tag clear ends"
  core = CORE_CLEAR
==>
begin
  for s: SetIndex do
    for w: Way do
      tag[s][w].valid := false;
      undefine tag[s][w].line;
      undefine tag[s][w].generation;
    end;
    undefine filled_last[s];
  end;
  drain := false;
  if core_fell then
    core := CORE_IDLE;
    undefine core_kind;
  else
    ack_core := true;
    core := CORE_ACK;
  end;
  core_fell := false;
end;

-- Properties

invariant "no line in both ways"
  forall s: SetIndex do
    !(tag[s][0].valid & tag[s][1].valid & tag[s][0].line = tag[s][1].line)
  end;

invariant "one entry a line"
  forall e: Entry do forall f: Entry do
    (e != f & entry[e].valid & entry[f].valid) -> entry[e].line != entry[f].line
  end end;

invariant "every held line is in the cache"
  forall e: Entry do
    (entry[e].valid & entry[e].filled)
      -> (tag[line_set[entry[e].line]][entry[e].way].valid
          & tag[line_set[entry[e].line]][entry[e].way].line = entry[e].line)
  end;

function waits_for_wake(h: Hit): boolean;
begin
  return (hit[h].where = PARKED & hit[h].retry_wait)
       | (hit[h].where = IN_PARK_QUEUE & hit[h].retry & !hit[h].woken);
end;

invariant "a waiting retry has something to wake it"
  forall h: Hit do
    waits_for_wake(h)
      -> (holder_valid & (holder = h -> exists e: Entry do entry[e].valid end))
  end;

-- Every release wakes the holder, so it never waits once it can allocate
invariant "a waiting holder cannot yet allocate"
  forall h: Hit do
    (waits_for_wake(h) & holder_valid & holder = h)
      -> (record_valid & (entry_in_set(record_set) | free_entries() = 0))
  end;

-- Only a hand-off or a lapse wakes it, and the holder is cleared in time.
-- Without the hand-off every clear is a lapse.
invariant "a waiting retry other than the holder is a candidate"
  forall h: Hit do
    (waits_for_wake(h) & !(holder_valid & holder = h)) -> (hit[h].candidate | HOLDER_HANDED_ON = 0)
  end;

invariant "the record holds the holder's set"
  record_valid -> (holder_valid & record_set = line_set[hit[holder].line]);

invariant "a candidate has a holder ahead of it"
  forall h: Hit do
    hit[h].candidate -> (holder_valid & holder != h)
  end;

invariant "credits match the hit queue"
  forall l: Lane do
    lane[l].sender_credits + lane[l].queue_count <= QUEUE_DEPTH
  end;

invariant "reg_ack only for a live request"
  reg_ack -> requester != REQUESTER_IDLE;

liveness "every hit and access finishes"
  (forall h: Hit do hit[h].where = AT_SENDER end) & requester = REQUESTER_IDLE & !reg_ack;
