-- BELFRY-AHF cache access and miss handling, A9 to A13, one clock cycle a rule

const
  FRONT_STAGES: 8;
  LANE0_SLOTS: 2;
  LANE1_SLOTS: 2;
  SLOT_COUNT: LANE0_SLOTS + LANE1_SLOTS;
  QUEUE_SIZE: 2;
  LINE_COUNT: 4;
  ENTRY_COUNT: 3;
  REQUEST_QUEUE_DEPTH: FRONT_STAGES + 2;
  PARK_QUEUE_DEPTH: FRONT_STAGES + 8;
  WATCHED_SLOT: 0;

  -- One line maps to set 1 and the others to set 0 (1), or all to set 0 (0)
  SECOND_SET: 1;

  -- A wake in the cycle that writes a retry into the slot table clears it (1)
  -- or is lost for that slot (0).
  WAKE_BEATS_WRITE: 1;

  -- A join and the last drop of one entry in one cycle keep the entry (1) or
  -- release it (0). A released entry fails the joining hit, which retries (1),
  -- or is released under it (0).
  JOIN_KEEPS_ENTRY: 0;
  JOIN_FAILS_AT_RELEASE: 1;

  -- A priority holder whose replay is done clears the holder and wakes (1),
  -- or leaves the holder set (0).
  HOLDER_CLEARED_BY_VERDICT: 1;

  -- A hit parked because another slot holds the priority waits in turn for
  -- it, and a cleared holder passes to the next such slot in slot order (1).
  -- With 0 the next hit to fail takes the priority.
  HOLDER_HANDED_ON: 1;

  -- A holder that has failed holds back only hits that meet its record,
  -- its sets and its line count (1). With 0 it holds back every other hit,
  -- as in release 1.0.
  HOLDER_RECORD: 1;

  -- A hand-off readies only the new holder's slot in the slot table, and a
  -- lapse every slot (0). With 1 every hand-off readies every slot.
  HANDOFF_WAKES_ALL: 0;

  -- The hit that loses the lanes' alternation becomes a candidate behind a
  -- holder, or with no holder takes the priority without a record, and an
  -- allocating hit that fails beside it becomes a candidate (1). With 0 the
  -- loser is neither.
  LOSER_CLAIMS: 1;

type
  Lane: 0..1;
  Bank: 0..1;
  Way: 0..1;
  SetIndex: 0..1;
  SetMask: array[SetIndex] of boolean;
  LineTotal: 0..2;
  Line: scalarset(LINE_COUNT);
  Slot: 0..SLOT_COUNT - 1;
  Entry: 0..ENTRY_COUNT - 1;
  Stage: 1..FRONT_STAGES;
  QueueIndex: 0..QUEUE_SIZE - 1;
  QueueCount: 0..QUEUE_SIZE;
  RefCount: 0..SLOT_COUNT;
  Overtakes: 0..SLOT_COUNT;
  FillChoice: 0..ENTRY_COUNT;

  Footprint: record
    used: array[Bank] of boolean;
    line: array[Bank] of Line;
  end;

  OfferPair: array[Lane] of boolean;

  StageReg: record
    valid: boolean;
    slot: Slot;
    holds: boolean;
  end;

  LookupReg: record
    valid: boolean;
    slot: Slot;
    holds: boolean;
    hit: array[Bank] of boolean;
    way: array[Bank] of Way;
    data_ok: boolean;
  end;

  QueueEntry: record
    slot: Slot;
    holds: boolean;
  end;

  LaneState: record
    front: array[Stage] of StageReg;
    queue: array[QueueIndex] of QueueEntry;
    queue_count: QueueCount;
    a9: StageReg;
    a10: LookupReg;
    a11: LookupReg;
    a12: LookupReg;
    a13_valid: boolean;
    replay: StageReg;
    choosing: boolean;
  end;
  LaneArray: array[Lane] of LaneState;

  TagField: record
    valid: boolean;
    line: Line;
  end;
  TagWord: array[Way] of TagField;

  FillPhase: enum { FILL_IDLE, FILL_GAP, FILL_WRITE, FILL_DONE };

  CacheState: record
    tag: array[SetIndex] of TagWord;
    data: array[SetIndex] of array[Way] of Line;
    priority: Lane;
    phase: FillPhase;
    f1_word: TagWord;
  end;

  TableEntry: record
    valid: boolean;
    line: Line;
    way: Way;
    filled: boolean;
    requested: boolean;
    refcount: RefCount;
  end;
  Table: array[Entry] of TableEntry;
  EntryMask: array[Entry] of boolean;

  ParkEntry: record
    slot: Slot;
    holds: boolean;
    wait: EntryMask;
    retry: boolean;
    woken: boolean;
  end;
  ParkQueue: array[QueueIndex] of ParkEntry;

  MissState: record
    entry: Table;
    holder_valid: boolean;
    holder: Slot;
    record_valid: boolean;
    record_set: SetMask;
    record_count: LineTotal;
    handoff_last: Slot;
    allocate_turn: Lane;
    park: array[Lane] of ParkQueue;
    park_count: array[Lane] of QueueCount;
    park_turn: Lane;
    readout_last: Slot;
    request_valid: boolean;
    request_id: Entry;
    fill_valid: boolean;
    fill_id: Entry;
    fill_line: Line;
  end;

  -- owns, candidate, blocked, overtaken and lost are the model's own
  -- bookkeeping. blocked (parked because another slot holds the priority) and
  -- overtaken (holders since then) are kept for the watched slot only. lost
  -- marks a hit that lost the alternation at its last decision.
  SlotState: record
    allocated: boolean;
    footprint: Footprint;
    parked: boolean;
    holds: boolean;
    retry_wait: boolean;
    wait: EntryMask;
    owns: boolean;
    candidate: boolean;
    blocked: boolean;
    overtaken: Overtakes;
    lost: boolean;
  end;
  SlotArray: array[Slot] of SlotState;

  L1State: record
    outstanding: array[Entry] of boolean;
    line: array[Entry] of Line;
  end;

  PlanKind: enum { PLAN_NONE, PLAN_JOIN, PLAN_PRESENT, PLAN_MISSING };

var
  line_set: array[Line] of SetIndex;
  lane: LaneArray;
  cache: CacheState;
  miss: MissState;
  slot: SlotArray;
  l1: L1State;

-- Helpers

function lane_of(x: Slot): Lane;
begin
  if x < LANE0_SLOTS then
    return 0;
  end;
  return 1;
end;

procedure clear_stage(var r: StageReg);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.holds;
end;

procedure clear_lookup(var r: LookupReg);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.holds;
  undefine r.hit;
  undefine r.way;
  undefine r.data_ok;
end;

procedure clear_slot(var s: SlotState);
begin
  s.allocated := false;
  undefine s.footprint;
  s.parked := false;
  undefine s.holds;
  undefine s.retry_wait;
  undefine s.wait;
  s.owns := false;
  s.candidate := false;
  s.blocked := false;
  s.overtaken := 0;
  s.lost := false;
end;

procedure clear_entry(var e: TableEntry);
begin
  e.valid := false;
  undefine e.line;
  undefine e.way;
  undefine e.filled;
  undefine e.requested;
  e.refcount := 0;
end;

-- Bank b carries the first use of its line within the footprint
function first_use(f: Footprint; b: Bank): boolean;
begin
  if !f.used[b] then
    return false;
  end;
  for c: Bank do
    if c < b & f.used[c] then
      if f.line[c] = f.line[b] then
        return false;
      end;
    end;
  end;
  return true;
end;

function uses_line(f: Footprint; l: Line): boolean;
begin
  return exists b: Bank do f.used[b] & f.line[b] = l end;
end;

function footprint_sets(f: Footprint): SetMask;
var m: SetMask;
begin
  for s: SetIndex do
    m[s] := false;
  end;
  for b: Bank do
    if f.used[b] then
      m[line_set[f.line[b]]] := true;
    end;
  end;
  return m;
end;

function line_total(f: Footprint): LineTotal;
var n: LineTotal;
begin
  n := 0;
  for b: Bank do
    if first_use(f, b) then
      n := n + 1;
    end;
  end;
  return n;
end;

function front_count(s: LaneState): 0..FRONT_STAGES;
var n: 0..FRONT_STAGES;
begin
  n := 0;
  for i: Stage do
    if s.front[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_flight(s: LaneState): 0..FRONT_STAGES + 5;
var n: 0..FRONT_STAGES + 5;
begin
  n := front_count(s);
  if s.a9.valid then n := n + 1; end;
  if s.a10.valid then n := n + 1; end;
  if s.a11.valid then n := n + 1; end;
  if s.a12.valid then n := n + 1; end;
  if s.a13_valid then n := n + 1; end;
  return n;
end;

function admission_open(l: Lane): boolean;
begin
  return lane[l].queue_count + front_count(lane[l]) < REQUEST_QUEUE_DEPTH
       & miss.park_count[l] + in_flight(lane[l]) < PARK_QUEUE_DEPTH;
end;

function free_slot_exists(l: Lane): boolean;
begin
  return exists x: Slot do lane_of(x) = l & !slot[x].allocated end;
end;

function can_take_new(l: Lane): boolean;
begin
  return !lane[l].replay.valid & admission_open(l) & free_slot_exists(l);
end;

function is_done(r: LookupReg; f: Footprint): boolean;
begin
  return forall b: Bank do f.used[b] -> r.hit[b] end;
end;

function reserved(t: Table; s: SetIndex; w: Way): boolean;
begin
  return exists e: Entry do t[e].valid & line_set[t[e].line] = s & t[e].way = w end;
end;

function free_entries(t: Table): 0..ENTRY_COUNT;
var n: 0..ENTRY_COUNT;
begin
  n := 0;
  for e: Entry do
    if !t[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function entry_in_sets(t: Table; m: SetMask): boolean;
begin
  return exists e: Entry do t[e].valid & m[line_set[t[e].line]] end;
end;

function holder_count(e: Entry): RefCount;
var n: RefCount;
begin
  n := 0;
  for x: Slot do
    if slot[x].allocated & slot[x].owns then
      if uses_line(slot[x].footprint, miss.entry[e].line) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function idle(): boolean;
begin
  return (forall x: Slot do !slot[x].allocated end)
       & (forall e: Entry do !miss.entry[e].valid & !l1.outstanding[e] end)
       & !miss.fill_valid & !miss.request_valid & cache.phase = FILL_IDLE
       & (forall l: Lane do !lane[l].replay.valid & !lane[l].a13_valid
                          & miss.park_count[l] = 0 end);
end;

-- The park queues do not compare slots, so any holder wake sets every
-- retry's woken bit there. In the slot table a hand-off readies the new
-- holder alone.
function queue_woken(y: Slot; holder_wake: boolean; release_wake: boolean): boolean;
begin
  return holder_wake | (release_wake & miss.holder_valid & miss.holder = y);
end;

function table_woken(y: Slot; handoff_wake: boolean; lapse_wake: boolean;
                     release_wake: boolean): boolean;
begin
  return lapse_wake | (handoff_wake & HANDOFF_WAKES_ALL = 1)
       | ((handoff_wake | release_wake) & miss.holder_valid & miss.holder = y);
end;

-- One clock cycle

procedure clock(offer: OfferPair; miss_ready: boolean; fill: FillChoice);
var
  old_lane: LaneArray;
  old_cache: CacheState;
  old_miss: MissState;
  old_slot: SlotArray;
  old_l1: L1State;

  taking_replay: array[Lane] of boolean;
  admitted: array[Lane] of StageReg;
  new_slot: Slot;

  fill_start: boolean;
  banks_free: boolean;
  requesting: array[Lane] of boolean;
  request: array[Lane] of StageReg;
  from_queue: array[Lane] of boolean;
  grant: array[Lane] of boolean;
  both_fit: boolean;
  f0: Footprint;
  f1: Footprint;

  looked: LookupReg;
  fp: Footprint;
  matches: 0..2;

  r: LookupReg;
  x: Slot;
  active: array[Lane] of boolean;
  done: array[Lane] of boolean;
  wants: array[Lane] of boolean;
  allocator_valid: boolean;
  allocator: Lane;
  loser_valid: boolean;
  loser: Lane;
  loser_claim: boolean;

  joins: array[Entry] of 0..2;
  drops: array[Entry] of 0..2;
  made: array[Entry] of boolean;
  made_entry: Table;
  plan: array[Bank] of PlanKind;
  plan_way: array[Bank] of Way;
  plan_entry: array[Bank] of Entry;
  given: array[SetIndex] of array[Way] of boolean;
  ok: boolean;
  behind_holder: boolean;
  meets_record: boolean;
  claim: SetMask;
  found: boolean;
  needed: 0..2;
  free_count: 0..ENTRY_COUNT;
  next_free: Entry;
  wait: EntryMask;

  parking: array[Lane] of boolean;
  park_new: array[Lane] of ParkEntry;
  holder_clear: boolean;
  holder_set: boolean;
  holder_wake: boolean;
  handoff_wake: boolean;
  lapse_wake: boolean;
  release_wake: boolean;
  rc: 0..SLOT_COUNT + 2;

  writer_valid: boolean;
  writer: Lane;
  head: ParkEntry;
  retry_wait: boolean;

  chosen_valid: boolean;
  chosen: Slot;
  candidate: Slot;
  target: Lane;

  other: Way;
  id: Entry;
  fill_set: SetIndex;
begin
  old_lane := lane;
  old_cache := cache;
  old_miss := miss;
  old_slot := slot;
  old_l1 := l1;

  -- Admission into A1
  for l: Lane do
    taking_replay[l] := false;
    clear_stage(admitted[l]);
    if old_lane[l].replay.valid then
      if admission_open(l) then
        taking_replay[l] := true;
        admitted[l] := old_lane[l].replay;
      end;
    elsif offer[l] then
      assert can_take_new(l) "offer without room";
      found := false;
      for y: Slot do
        if !found & lane_of(y) = l & !old_slot[y].allocated then
          found := true;
          new_slot := y;
        end;
      end;
      admitted[l].valid := true;
      admitted[l].slot := new_slot;
      admitted[l].holds := false;
      slot[new_slot].allocated := true;
      undefine slot[new_slot].footprint;
      slot[new_slot].owns := false;
      slot[new_slot].candidate := false;
      slot[new_slot].blocked := false;
      slot[new_slot].overtaken := 0;
      slot[new_slot].lost := false;
    end;
  end;

  -- A1 to A8
  for l: Lane do
    for i: Stage do
      if i = 1 then
        lane[l].front[i] := admitted[l];
      else
        lane[l].front[i] := old_lane[l].front[i - 1];
      end;
    end;
  end;

  -- A new hit's footprint is chosen as it enters A8, before its first use
  for l: Lane do
    lane[l].choosing := false;
    if lane[l].front[FRONT_STAGES].valid then
      if !lane[l].front[FRONT_STAGES].holds
       & isundefined(slot[lane[l].front[FRONT_STAGES].slot].footprint.used[0]) then
        lane[l].choosing := true;
      end;
    end;
  end;

  -- A9 arbitration, where fill phases take every bank
  fill_start := old_cache.phase = FILL_IDLE & old_miss.fill_valid;
  banks_free := !fill_start & old_cache.phase != FILL_WRITE;

  for l: Lane do
    from_queue[l] := old_lane[l].queue_count > 0;
    if from_queue[l] then
      requesting[l] := true;
      request[l].valid := true;
      request[l].slot := old_lane[l].queue[0].slot;
      request[l].holds := old_lane[l].queue[0].holds;
    else
      request[l] := old_lane[l].front[FRONT_STAGES];
      requesting[l] := request[l].valid;
    end;
    grant[l] := false;
  end;

  if banks_free then
    if requesting[0] & requesting[1] then
      f0 := old_slot[request[0].slot].footprint;
      f1 := old_slot[request[1].slot].footprint;
      both_fit := forall b: Bank do
                    (f0.used[b] & f1.used[b]) -> line_set[f0.line[b]] = line_set[f1.line[b]]
                  end;
      if both_fit then
        grant[0] := true;
        grant[1] := true;
      else
        grant[old_cache.priority] := true;
        cache.priority := 1 - old_cache.priority;
      end;
    else
      for l: Lane do
        grant[l] := requesting[l];
      end;
    end;
  end;

  -- Request queue and the A9 register
  for l: Lane do
    if grant[l] then
      lane[l].a9 := request[l];
    else
      clear_stage(lane[l].a9);
    end;

    if from_queue[l] & grant[l] then
      for q: QueueIndex do
        if q + 1 < old_lane[l].queue_count then
          lane[l].queue[q] := old_lane[l].queue[q + 1];
        else
          undefine lane[l].queue[q];
        end;
      end;
      lane[l].queue_count := old_lane[l].queue_count - 1;
    end;

    if old_lane[l].front[FRONT_STAGES].valid & (from_queue[l] | !grant[l]) then
      assert lane[l].queue_count < REQUEST_QUEUE_DEPTH "request queue overflow";
      lane[l].queue[lane[l].queue_count].slot := old_lane[l].front[FRONT_STAGES].slot;
      lane[l].queue[lane[l].queue_count].holds := old_lane[l].front[FRONT_STAGES].holds;
      lane[l].queue_count := lane[l].queue_count + 1;
    end;
  end;

  -- A10, the macros capture the read at the end of this cycle
  for l: Lane do
    if old_lane[l].a9.valid then
      looked.valid := true;
      looked.slot := old_lane[l].a9.slot;
      looked.holds := old_lane[l].a9.holds;
      looked.data_ok := true;
      fp := old_slot[looked.slot].footprint;
      for b: Bank do
        if fp.used[b] then
          matches := 0;
          looked.hit[b] := false;
          undefine looked.way[b];
          for w: Way do
            if old_cache.tag[line_set[fp.line[b]]][w].valid then
              if old_cache.tag[line_set[fp.line[b]]][w].line = fp.line[b] then
                matches := matches + 1;
                looked.hit[b] := true;
                looked.way[b] := w;
              end;
            end;
          end;
          assert matches < 2 "both ways match one line";
          if looked.hit[b] then
            if old_cache.data[line_set[fp.line[b]]][looked.way[b]] != fp.line[b] then
              looked.data_ok := false;
            end;
          end;
        else
          undefine looked.hit[b];
          undefine looked.way[b];
        end;
      end;
      lane[l].a10 := looked;
    else
      clear_lookup(lane[l].a10);
    end;
    lane[l].a11 := old_lane[l].a10;
    lane[l].a12 := old_lane[l].a11;
  end;

  -- A13 verdicts, releases and the allocation decision
  for e: Entry do
    joins[e] := 0;
    drops[e] := 0;
    made[e] := false;
    clear_entry(made_entry[e]);
  end;
  holder_clear := false;
  holder_set := false;
  allocator_valid := false;
  loser_valid := false;

  for l: Lane do
    r := old_lane[l].a12;
    active[l] := r.valid;
    done[l] := false;
    wants[l] := false;
    parking[l] := false;
    lane[l].a13_valid := false;
    if r.valid then
      x := r.slot;
      assert lane_of(x) = l "hit on the wrong lane";
      assert old_slot[x].allocated "hit in a free slot";
      assert r.holds = old_slot[x].owns "holds flag lost";
      fp := old_slot[x].footprint;
      done[l] := is_done(r, fp);
      if done[l] then
        assert r.data_ok "verdict from the wrong texels";
        if old_miss.holder_valid & old_miss.holder = x then
          assert HOLDER_CLEARED_BY_VERDICT = 1 "priority holder finished";
          holder_clear := true;
        end;
        lane[l].a13_valid := true;
        if r.holds then
          for b: Bank do
            if first_use(fp, b) then
              found := false;
              for e: Entry do
                if old_miss.entry[e].valid then
                  if old_miss.entry[e].line = fp.line[b] then
                    found := true;
                    drops[e] := drops[e] + 1;
                  end;
                end;
              end;
              assert found "held line has no entry";
            end;
          end;
        end;
        clear_slot(slot[x]);
      else
        assert !r.holds "held hit missed";
        wants[l] := true;
      end;
    end;
  end;

  -- At most one lane allocates
  if wants[0] & wants[1] then
    allocator_valid := true;
    loser_valid := true;
    if old_miss.holder_valid & old_miss.holder = old_lane[0].a12.slot then
      allocator := 0;
    elsif old_miss.holder_valid & old_miss.holder = old_lane[1].a12.slot then
      allocator := 1;
    else
      allocator := old_miss.allocate_turn;
      miss.allocate_turn := 1 - old_miss.allocate_turn;
    end;
    loser := 1 - allocator;
  elsif wants[0] then
    allocator_valid := true;
    allocator := 0;
  elsif wants[1] then
    allocator_valid := true;
    allocator := 1;
  end;

  -- The loser's claim does not wait for the allocating hit's outcome
  loser_claim := LOSER_CLAIMS = 1 & loser_valid & !old_miss.holder_valid;

  if loser_valid then
    x := old_lane[loser].a12.slot;
    parking[loser] := true;
    park_new[loser].slot := x;
    park_new[loser].holds := false;
    for e: Entry do park_new[loser].wait[e] := false; end;
    park_new[loser].retry := false;
    undefine park_new[loser].woken;
  end;

  if allocator_valid then
    r := old_lane[allocator].a12;
    x := r.slot;
    fp := old_slot[x].footprint;
    slot[x].lost := false;
    parking[allocator] := true;
    park_new[allocator].slot := x;
    for e: Entry do wait[e] := false; end;
    ok := true;
    for s: SetIndex do
      for w: Way do given[s][w] := false; end;
    end;

    -- Lines with an entry, then lines the lookup saw
    for b: Bank do
      plan[b] := PLAN_NONE;
      undefine plan_way[b];
      undefine plan_entry[b];
      if first_use(fp, b) then
        found := false;
        for e: Entry do
          if old_miss.entry[e].valid then
            if old_miss.entry[e].line = fp.line[b] then
              found := true;
              plan[b] := PLAN_JOIN;
              plan_entry[b] := e;
              if JOIN_KEEPS_ENTRY = 0 & JOIN_FAILS_AT_RELEASE = 1
               & old_miss.entry[e].refcount = drops[e] then
                ok := false;
              end;
            end;
          end;
        end;
        if !found then
          if r.hit[b] then
            if reserved(old_miss.entry, line_set[fp.line[b]], r.way[b]) then
              ok := false;
            else
              plan[b] := PLAN_PRESENT;
              plan_way[b] := r.way[b];
              given[line_set[fp.line[b]]][r.way[b]] := true;
            end;
          else
            plan[b] := PLAN_MISSING;
          end;
        end;
      end;
    end;

    -- Victim ways for missing lines
    for b: Bank do
      if plan[b] = PLAN_MISSING then
        found := false;
        for w: Way do
          if !found & !reserved(old_miss.entry, line_set[fp.line[b]], w)
           & !given[line_set[fp.line[b]]][w] then
            found := true;
            plan_way[b] := w;
            given[line_set[fp.line[b]]][w] := true;
          end;
        end;
        if !found then
          ok := false;
        end;
      end;
    end;

    -- Free entries
    needed := 0;
    for b: Bank do
      if plan[b] = PLAN_PRESENT | plan[b] = PLAN_MISSING then
        needed := needed + 1;
      end;
    end;
    free_count := free_entries(old_miss.entry);
    if needed > free_count then
      ok := false;
    end;

    -- Another slot's priority. A hit that meets the holder's record would
    -- take an entry that the holder needs, or its set.
    behind_holder := old_miss.holder_valid & old_miss.holder != x;
    if behind_holder then
      meets_record := false;
      if old_miss.record_valid then
        if free_count < needed + old_miss.record_count then
          meets_record := true;
        end;
        for b: Bank do
          if fp.used[b] then
            if old_miss.record_set[line_set[fp.line[b]]] then
              meets_record := true;
            end;
          end;
        end;
      end;
      if HOLDER_RECORD = 0 | meets_record then
        assert !ok | meets_record "hit held back without cause";
        ok := false;
      end;
    end;

    -- The holder's sets are clear and enough entries are free
    if old_miss.holder_valid & old_miss.holder = x & old_miss.record_valid then
      if !entry_in_sets(old_miss.entry, old_miss.record_set)
       & free_count >= old_miss.record_count then
        assert ok "holder fails with its sets clear";
      end;
    end;

    if ok then
      -- Present lines take the lower free entries
      for pass: 0..1 do
        for b: Bank do
          if (pass = 0 & plan[b] = PLAN_PRESENT) | (pass = 1 & plan[b] = PLAN_MISSING) then
            found := false;
            for e: Entry do
              if !found & !old_miss.entry[e].valid & !made[e] then
                found := true;
                next_free := e;
              end;
            end;
            made[next_free] := true;
            plan_entry[b] := next_free;
            made_entry[next_free].valid := true;
            made_entry[next_free].line := fp.line[b];
            made_entry[next_free].way := plan_way[b];
            made_entry[next_free].filled := pass = 0;
            made_entry[next_free].requested := pass = 0;
            made_entry[next_free].refcount := 1;
            if pass = 1 then
              wait[next_free] := true;
            end;
          end;
        end;
      end;
      for b: Bank do
        if plan[b] = PLAN_JOIN then
          joins[plan_entry[b]] := joins[plan_entry[b]] + 1;
          if !old_miss.entry[plan_entry[b]].filled then
            wait[plan_entry[b]] := true;
          end;
        end;
      end;

      -- Nothing that the holder waits for goes to another hit
      if behind_holder & old_miss.record_valid then
        claim := footprint_sets(old_slot[old_miss.holder].footprint);
        for e: Entry do
          if made[e] then
            assert !claim[line_set[made_entry[e].line]] "entry made in the holder's set";
          end;
          if joins[e] > 0 then
            assert !claim[line_set[old_miss.entry[e].line]] "join in the holder's set";
          end;
        end;
        assert free_count - needed >= line_total(old_slot[old_miss.holder].footprint)
          "allocation leaves the holder short of entries";
      end;
    end;

    if ok then
      park_new[allocator].holds := true;
      park_new[allocator].wait := wait;
      park_new[allocator].retry := false;
      undefine park_new[allocator].woken;
      slot[x].owns := true;
      slot[x].candidate := false;
      slot[x].blocked := false;
      slot[x].overtaken := 0;
      if old_miss.holder_valid & old_miss.holder = x then
        holder_clear := true;
      end;
    else
      park_new[allocator].holds := false;
      for e: Entry do park_new[allocator].wait[e] := false; end;
      park_new[allocator].retry := true;
      if behind_holder | loser_claim then
        if x = WATCHED_SLOT then
          slot[x].blocked := true;
        end;
        if HOLDER_HANDED_ON = 1 then
          slot[x].candidate := true;
        end;
      else
        if !old_miss.holder_valid then
          holder_set := true;
          miss.holder_valid := true;
          miss.holder := x;
        end;
        miss.record_valid := true;
        miss.record_set := footprint_sets(fp);
        miss.record_count := line_total(fp);
      end;
    end;
  end;

  -- The loser replays at once, as a candidate behind a holder or as a holder
  -- without a record. Its claim is not a pass of the hit that fails beside
  -- it, which has just become a candidate and is counted from here.
  if loser_valid then
    x := old_lane[loser].a12.slot;
    slot[x].lost := true;
    if LOSER_CLAIMS = 1 & old_miss.holder_valid then
      slot[x].candidate := true;
      if x = WATCHED_SLOT then
        slot[x].blocked := true;
      end;
    elsif loser_claim then
      miss.holder_valid := true;
      miss.holder := x;
      if x = WATCHED_SLOT then
        slot[x].blocked := false;
        slot[x].overtaken := 0;
      end;
    end;
  end;

  if loser_claim & !ok then
    x := old_lane[allocator].a12.slot;
    assert (slot[x].candidate | HOLDER_HANDED_ON = 0) & park_new[allocator].retry
           & miss.holder = old_lane[loser].a12.slot
      "hit that fails beside the loser's claim is no candidate";
  end;

  -- Priority hand-off
  holder_wake := holder_clear;
  handoff_wake := false;
  if holder_clear then
    miss.holder_valid := false;
    undefine miss.holder;
    miss.record_valid := false;
    undefine miss.record_set;
    undefine miss.record_count;
    if HOLDER_HANDED_ON = 1 then
      found := false;
      for k: 1..SLOT_COUNT do
        candidate := (old_miss.handoff_last + k) % SLOT_COUNT;
        if !found & slot[candidate].allocated & slot[candidate].candidate then
          found := true;
          slot[candidate].candidate := false;
          miss.holder_valid := true;
          miss.holder := candidate;
          miss.handoff_last := candidate;
          holder_set := true;
          handoff_wake := true;
        end;
      end;
    end;
  end;
  lapse_wake := holder_clear & !handoff_wake;
  if holder_set & slot[WATCHED_SLOT].allocated then
    if miss.holder = WATCHED_SLOT then
      slot[WATCHED_SLOT].blocked := false;
      slot[WATCHED_SLOT].overtaken := 0;
    elsif slot[WATCHED_SLOT].blocked then
      assert slot[WATCHED_SLOT].overtaken < SLOT_COUNT - 1 "retrying hit starved";
      slot[WATCHED_SLOT].overtaken := slot[WATCHED_SLOT].overtaken + 1;
    end;
  end;

  -- Table update, with the joins and drops of one entry in a cycle added up
  release_wake := false;
  for e: Entry do
    if made[e] then
      assert !old_miss.entry[e].valid "new entry over a valid one";
      miss.entry[e] := made_entry[e];
    elsif old_miss.entry[e].valid then
      rc := old_miss.entry[e].refcount + joins[e];
      assert rc >= drops[e] "reference count below zero";
      rc := rc - drops[e];
      if drops[e] > 0 & (rc = 0 | (JOIN_KEEPS_ENTRY = 0 & old_miss.entry[e].refcount = drops[e])) then
        clear_entry(miss.entry[e]);
        release_wake := true;
      else
        miss.entry[e].refcount := rc;
      end;
    end;
  end;

  -- Park queues, one write into the slot table a cycle. A release wakes the
  -- holder alone.
  writer_valid := false;
  if old_miss.park_count[0] > 0 & old_miss.park_count[1] > 0 then
    writer_valid := true;
    writer := old_miss.park_turn;
    miss.park_turn := 1 - old_miss.park_turn;
  elsif old_miss.park_count[0] > 0 then
    writer_valid := true;
    writer := 0;
  elsif old_miss.park_count[1] > 0 then
    writer_valid := true;
    writer := 1;
  end;

  for y: Slot do
    if old_slot[y].parked & table_woken(y, handoff_wake, lapse_wake, release_wake) then
      slot[y].retry_wait := false;
    end;
  end;

  if writer_valid then
    head := old_miss.park[writer][0];
    x := head.slot;
    retry_wait := head.retry;
    if head.retry then
      retry_wait := !head.woken;
    end;
    if queue_woken(x, holder_wake, release_wake) & WAKE_BEATS_WRITE = 1 then
      retry_wait := false;
    end;
    assert !old_slot[x].parked "slot parked twice";
    slot[x].parked := true;
    slot[x].holds := head.holds;
    slot[x].wait := head.wait;
    slot[x].retry_wait := retry_wait;
    for q: QueueIndex do
      if q + 1 < old_miss.park_count[writer] then
        miss.park[writer][q] := old_miss.park[writer][q + 1];
      else
        undefine miss.park[writer][q];
      end;
    end;
    miss.park_count[writer] := old_miss.park_count[writer] - 1;
  end;

  for l: Lane do
    for q: QueueIndex do
      if q < miss.park_count[l] then
        if miss.park[l][q].retry & queue_woken(miss.park[l][q].slot, holder_wake, release_wake) then
          miss.park[l][q].woken := true;
        end;
      end;
    end;
    if parking[l] then
      assert miss.park_count[l] < PARK_QUEUE_DEPTH "park queue overflow";
      if park_new[l].retry then
        park_new[l].woken := queue_woken(park_new[l].slot, holder_wake, release_wake);
      end;
      miss.park[l][miss.park_count[l]] := park_new[l];
      miss.park_count[l] := miss.park_count[l] + 1;
    end;
  end;

  -- Replay read-out, round robin
  for l: Lane do
    if taking_replay[l] then
      clear_stage(lane[l].replay);
    end;
  end;
  chosen_valid := false;
  for k: 1..SLOT_COUNT do
    candidate := (old_miss.readout_last + k) % SLOT_COUNT;
    if !chosen_valid & old_slot[candidate].parked then
      if !old_slot[candidate].retry_wait
       & (forall e: Entry do old_slot[candidate].wait[e] -> old_miss.entry[e].filled end) then
        target := lane_of(candidate);
        if !old_lane[target].replay.valid | taking_replay[target] then
          chosen_valid := true;
          chosen := candidate;
        end;
      end;
    end;
  end;
  if chosen_valid then
    for e: Entry do
      if old_slot[chosen].wait[e] then
        assert old_miss.entry[e].valid "waiting on a free entry";
      end;
    end;
    target := lane_of(chosen);
    miss.readout_last := chosen;
    slot[chosen].parked := false;
    undefine slot[chosen].retry_wait;
    undefine slot[chosen].wait;
    lane[target].replay.valid := true;
    lane[target].replay.slot := chosen;
    lane[target].replay.holds := old_slot[chosen].holds;
    undefine slot[chosen].holds;
  end;

  -- Miss request register
  if old_miss.request_valid then
    if miss_ready then
      id := old_miss.request_id;
      assert old_miss.entry[id].valid & !old_miss.entry[id].requested "request for a stale entry";
      assert !old_l1.outstanding[id] "miss_id reused while outstanding";
      for e: Entry do
        if old_l1.outstanding[e] then
          assert old_l1.line[e] != old_miss.entry[id].line "line requested twice";
        end;
      end;
      miss.entry[id].requested := true;
      l1.outstanding[id] := true;
      l1.line[id] := old_miss.entry[id].line;
      miss.request_valid := false;
      undefine miss.request_id;
    end;
  else
    found := false;
    for e: Entry do
      if !found & old_miss.entry[e].valid then
        if !old_miss.entry[e].filled & !old_miss.entry[e].requested then
          found := true;
          miss.request_valid := true;
          miss.request_id := e;
        end;
      end;
    end;
  end;

  -- Fill intake
  if fill > 0 then
    id := fill - 1;
    assert !old_miss.fill_valid & old_l1.outstanding[id] "fill without room";
    assert old_miss.entry[id].valid & old_miss.entry[id].requested & !old_miss.entry[id].filled
      "fill for an entry that does not expect it";
    l1.outstanding[id] := false;
    undefine l1.line[id];
    miss.fill_valid := true;
    miss.fill_id := id;
    miss.fill_line := old_l1.line[id];
  end;

  -- Fill sequence of F1, a free cycle, F2 and the write
  switch old_cache.phase
  case FILL_IDLE:
    if fill_start then
      cache.phase := FILL_GAP;
    end;
  case FILL_GAP:
    cache.f1_word := old_cache.tag[line_set[old_miss.entry[old_miss.fill_id].line]];
    cache.phase := FILL_WRITE;
  case FILL_WRITE:
    cache.phase := FILL_DONE;
  case FILL_DONE:
    id := old_miss.fill_id;
    assert old_miss.fill_valid & old_miss.entry[id].valid "fill sequence without a fill";
    fill_set := line_set[old_miss.entry[id].line];
    other := 1 - old_miss.entry[id].way;
    assert old_cache.tag[fill_set][other].valid = old_cache.f1_word[other].valid
      "tag word changed under a fill";
    if old_cache.tag[fill_set][other].valid then
      assert old_cache.tag[fill_set][other].line = old_cache.f1_word[other].line
        "tag word changed under a fill";
    end;
    cache.tag[fill_set][old_miss.entry[id].way].valid := true;
    cache.tag[fill_set][old_miss.entry[id].way].line := old_miss.entry[id].line;
    cache.tag[fill_set][other] := old_cache.f1_word[other];
    cache.data[fill_set][old_miss.entry[id].way] := old_miss.fill_line;
    miss.entry[id].filled := true;
    miss.fill_valid := false;
    undefine miss.fill_id;
    undefine miss.fill_line;
    undefine cache.f1_word;
    cache.phase := FILL_IDLE;
  end;
end;

-- Start after the tag clear. Lines are interchangeable, so which one maps
-- to set 1 is chosen once here.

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
    for i: Stage do
      clear_stage(lane[l].front[i]);
    end;
    undefine lane[l].queue;
    lane[l].queue_count := 0;
    clear_stage(lane[l].a9);
    clear_lookup(lane[l].a10);
    clear_lookup(lane[l].a11);
    clear_lookup(lane[l].a12);
    lane[l].a13_valid := false;
    clear_stage(lane[l].replay);
    lane[l].choosing := false;
  end;

  for s: SetIndex do
    for w: Way do
      cache.tag[s][w].valid := false;
      undefine cache.tag[s][w].line;
    end;
  end;
  undefine cache.data;
  cache.priority := 0;
  cache.phase := FILL_IDLE;
  undefine cache.f1_word;

  for e: Entry do
    clear_entry(miss.entry[e]);
  end;
  miss.holder_valid := false;
  undefine miss.holder;
  miss.record_valid := false;
  undefine miss.record_set;
  undefine miss.record_count;
  miss.handoff_last := SLOT_COUNT - 1;
  miss.allocate_turn := 0;
  undefine miss.park;
  for l: Lane do
    miss.park_count[l] := 0;
  end;
  miss.park_turn := 0;
  miss.readout_last := SLOT_COUNT - 1;
  miss.request_valid := false;
  undefine miss.request_id;
  miss.fill_valid := false;
  undefine miss.fill_id;
  undefine miss.fill_line;

  for x: Slot do
    clear_slot(slot[x]);
  end;

  for e: Entry do
    l1.outstanding[e] := false;
  end;
  undefine l1.line;
end;
end;

-- Environment choices for one cycle

function ready_choice_fits(miss_ready: boolean): boolean;
begin
  return miss_ready -> miss.request_valid;
end;

function fill_choice_fits(fill: FillChoice): boolean;
begin
  if fill = 0 then
    return true;
  end;
  return !miss.fill_valid & l1.outstanding[fill - 1];
end;

function choosing(): boolean;
begin
  return lane[0].choosing | lane[1].choosing;
end;

ruleset offer0: boolean; offer1: boolean; miss_ready: boolean; fill: FillChoice do
  rule "cycle"
    !choosing() & ready_choice_fits(miss_ready) & fill_choice_fits(fill)
    & (offer0 -> can_take_new(0)) & (offer1 -> can_take_new(1))
  ==>
  var offer: OfferPair;
  begin
    offer[0] := offer0;
    offer[1] := offer1;
    clock(offer, miss_ready, fill);
  end;
end;

-- A new hit uses bank 0 alone, or banks 0 and 1 with two different lines.
-- Banks are interchangeable, and a line on two banks acts as one line.
ruleset l: Lane; two_lines: boolean; line0: Line; line1: Line do
  rule "footprint of a new hit"
    lane[l].choosing & (two_lines = (line0 != line1))
  ==>
  var x: Slot;
  begin
    x := lane[l].front[FRONT_STAGES].slot;
    slot[x].footprint.used[0] := true;
    slot[x].footprint.line[0] := line0;
    slot[x].footprint.used[1] := two_lines;
    if two_lines then
      slot[x].footprint.line[1] := line1;
    end;
    lane[l].choosing := false;
  end;
end;

-- Properties

invariant "no line in both ways"
  forall s: SetIndex do
    !(cache.tag[s][0].valid & cache.tag[s][1].valid & cache.tag[s][0].line = cache.tag[s][1].line)
  end;

invariant "one entry a line"
  forall e: Entry do forall f: Entry do
    (e != f & miss.entry[e].valid & miss.entry[f].valid) -> miss.entry[e].line != miss.entry[f].line
  end end;

invariant "one entry a way"
  forall e: Entry do forall f: Entry do
    (e != f & miss.entry[e].valid & miss.entry[f].valid
     & line_set[miss.entry[e].line] = line_set[miss.entry[f].line])
      -> miss.entry[e].way != miss.entry[f].way
  end end;

invariant "every held line is in the cache"
  forall e: Entry do
    (miss.entry[e].valid & miss.entry[e].filled)
      -> (cache.tag[line_set[miss.entry[e].line]][miss.entry[e].way].valid
          & cache.tag[line_set[miss.entry[e].line]][miss.entry[e].way].line = miss.entry[e].line)
  end;

invariant "a missing line is in no way"
  forall e: Entry do
    (miss.entry[e].valid & !miss.entry[e].filled)
      -> forall w: Way do
           cache.tag[line_set[miss.entry[e].line]][w].valid
             -> cache.tag[line_set[miss.entry[e].line]][w].line != miss.entry[e].line
         end
  end;

invariant "reference count matches the holding hits"
  forall e: Entry do
    miss.entry[e].valid -> miss.entry[e].refcount = holder_count(e)
  end;

invariant "a holding hit has an entry for each line"
  forall x: Slot do
    (slot[x].allocated & slot[x].owns)
      -> forall b: Bank do
           slot[x].footprint.used[b]
             -> exists e: Entry do miss.entry[e].valid & miss.entry[e].line = slot[x].footprint.line[b] end
         end
  end;

function waits_for_wake(x: Slot): boolean;
begin
  if slot[x].parked then
    if slot[x].retry_wait then
      return true;
    end;
  end;
  for l: Lane do
    for q: QueueIndex do
      if q < miss.park_count[l] then
        if miss.park[l][q].slot = x & miss.park[l][q].retry then
          if !miss.park[l][q].woken then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

invariant "a waiting retry has something to wake it"
  forall x: Slot do
    waits_for_wake(x)
      -> (miss.holder_valid & (miss.holder = x -> exists e: Entry do miss.entry[e].valid end))
  end;

-- Only a hand-off or a lapse wakes it, and the holder is cleared in time.
-- Without the hand-off every clear is a lapse.
invariant "a waiting retry other than the holder is a candidate"
  forall x: Slot do
    (waits_for_wake(x) & !(miss.holder_valid & miss.holder = x)) -> (slot[x].candidate | HOLDER_HANDED_ON = 0)
  end;

invariant "a hit that lost the alternation is covered"
  forall x: Slot do
    (slot[x].allocated & slot[x].lost)
      -> (slot[x].candidate | (miss.holder_valid & miss.holder = x) | slot[x].owns)
  end;

-- Every release wakes the holder, so it never waits once it can allocate
invariant "a waiting holder cannot yet allocate"
  forall x: Slot do
    (waits_for_wake(x) & miss.holder_valid & miss.holder = x)
      -> (miss.record_valid
          & (entry_in_sets(miss.entry, miss.record_set)
             | free_entries(miss.entry) < miss.record_count))
  end;

invariant "the record holds the holder's sets and line count"
  miss.record_valid
    -> (miss.holder_valid
        & miss.record_count = line_total(slot[miss.holder].footprint)
        & forall s: SetIndex do
            miss.record_set[s]
              = exists b: Bank do
                  slot[miss.holder].footprint.used[b] & line_set[slot[miss.holder].footprint.line[b]] = s
                end
          end);

invariant "priority holder is a live hit"
  miss.holder_valid -> slot[miss.holder].allocated;

invariant "a candidate has a holder ahead of it"
  forall x: Slot do
    (slot[x].allocated & slot[x].candidate) -> (miss.holder_valid & miss.holder != x & !slot[x].owns)
  end;

liveness "the core can drain"
  forall x: Slot do !slot[x].allocated end;
