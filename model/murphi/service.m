-- Bank service model, the ages, hold and oldest-first picks

const
  ENTRIES: 2;
  SLOTS: 2;
  ROWS: 1;

  -- Accepted requests that still reach the bank once ready is low
  BACKLOG: 1;
  -- Cycles that the late channel or the work router may leave the side
  -- register full
  SIDE_LIMIT: 1;

  -- Starve counts of need_cycle (2, 15 and 31 cycles in the RTL)
  TAG_WAIT: 1;
  MISS_WAIT: 2;
  LONG_WAIT: 3;

  -- Ages that make an operation late or raise hold (15, 31 and 31). Work
  -- goes late at 8 rather than 3, because at 3 a new late work takes every
  -- free cycle that the throttle gives and replays starve, which the RTL's
  -- ratio of 31 to 15 rules out.
  REPLAY_LATE: 2;
  WORK_LATE: 8;
  HOLD_AGE: 3;

  -- Fills, victim reads, tag writes and the ready must end their waits
  -- within three times the largest age limit, which only starvation reaches
  FILL_BOUND: 24;
  VICTIM_BOUND: 24;
  TAG_BOUND: 24;
  READY_BOUND: 24;

  -- Work and replays get bounds summed from the model's own figures, as the
  -- interface sums the RTL's. Work: late at 8, 3 until the side register is
  -- empty, 7 of a hold, 3 of a throttle. A replay: late at 2, 3 for the side
  -- register, three late works of 3 with a throttle of 3 each, two holds of
  -- 7 and one pick. The RTL's replay meets one hold, because a new hold needs
  -- 31 cycles; here a new hold needs only 3, so the other entry's victim read
  -- and fill can each hold while the replay waits.
  WORK_BOUND: 21;
  REPLAY_BOUND: 38;

type
  EntryId: 0..ENTRIES-1;
  EntryPick: 0..ENTRIES;
  SlotId: 0..SLOTS-1;
  SlotPick: 0..SLOTS;
  RowCount: 0..ROWS;

  Source: enum { CLIENT, REPLAY, WORK };

  -- What a client request needs in H2: a buffer row and a tag slot, or a
  -- new miss entry with or without a dirty victim
  ClientKind: enum { UPDATE_CLEAN, MISS, MISS_DIRTY };

  Stage: record
    valid: boolean;
    source: Source;
    kind: ClientKind;
    entry: EntryId;
  end;

  Entry: record
    active: boolean;
    victim: boolean;
    victim_read: boolean;
    read_sent: boolean;
    read_out: boolean;
    written: boolean;
    write_out: boolean;
    acked: boolean;
    replayed: boolean;
  end;

  L2Request: record
    valid: boolean;
    write: boolean;
    entry: EntryId;
  end;

var
  stopped: boolean;
  h2: Stage;

  entry: array [EntryId] of Entry;
  entry_elder: EntryPick;
  slot: array [SlotId] of boolean;
  slot_elder: SlotPick;
  rows: RowCount;

  fill_valid: boolean;
  fill_owner: EntryId;
  victim_valid: boolean;
  victim_owner: EntryId;
  l2: L2Request;

  side_valid: boolean;
  side_result: boolean;
  side_wait: 0..SIDE_LIMIT;

  work_valid: boolean;

  -- Picks made a cycle ahead
  victim_pick: EntryPick;
  replay_pick: EntryPick;
  queue_pick: SlotPick;

  -- Ages, each restarted only by its own kind's issue
  fill_age: 0..FILL_BOUND;
  victim_age: 0..VICTIM_BOUND;
  replay_age: 0..REPLAY_BOUND;
  work_age: 0..WORK_BOUND;
  work_late: boolean;
  replay_late: boolean;
  hold: boolean;

  starve: 0..LONG_WAIT;
  need_cycle: boolean;

  -- Crossbar towards this bank
  ready: boolean;
  backlog: 0..BACKLOG;
  ready_low: 0..READY_BOUND;

  -- Checker state, not in the RTL
  tag_wait: 0..TAG_BOUND;
  victim_wanted_before: array [EntryId] of boolean;
  replay_wanted_before: array [EntryId] of boolean;
  slot_before: array [SlotId] of boolean;
  work_out: 0..2;
  client_out: 0..3;

-- Helpers

function VictimWanted(e: EntryId): boolean;
begin
  return entry[e].active & entry[e].victim & !entry[e].victim_read;
end;

function ReplayWanted(e: EntryId): boolean;
begin
  return entry[e].active & entry[e].written & !entry[e].replayed;
end;

function ReadWanted(e: EntryId): boolean;
begin
  return entry[e].active & entry[e].victim_read & !entry[e].read_sent;
end;

function Other(e: EntryId): EntryId;
begin
  return 1 - e;
end;

-- Oldest of the wanted entries by allocation order
function OldestEntry(wanted: array [EntryId] of boolean): EntryPick;
begin
  if wanted[0] & wanted[1] then
    return entry_elder;
  end;
  for e: EntryId do
    if wanted[e] then
      return e;
    end;
  end;
  return ENTRIES;
end;

function OldestSlot(wanted: array [SlotId] of boolean): SlotPick;
begin
  if wanted[0] & wanted[1] then
    return slot_elder;
  end;
  for s: SlotId do
    if wanted[s] then
      return s;
    end;
  end;
  return SLOTS;
end;

function QueueAny(): boolean;
begin
  return slot[0] | slot[1];
end;

function FreeSlot(): SlotPick;
begin
  for s: SlotId do
    if !slot[s] then
      return s;
    end;
  end;
  return SLOTS;
end;

function FreeEntry(): EntryPick;
begin
  for e: EntryId do
    if !entry[e].active then
      return e;
    end;
  end;
  return ENTRIES;
end;

function Quiet(): boolean;
begin
  for e: EntryId do
    if entry[e].active then
      return false;
    end;
  end;
  return !h2.valid & !work_valid & !side_valid & !l2.valid
    & !QueueAny() & rows = 0;
end;

procedure ClearStage(var stage: Stage);
begin
  stage.valid := false;
  undefine stage.source;
  undefine stage.kind;
  undefine stage.entry;
end;

procedure ClearEntry(e: EntryId);
begin
  entry[e].active := false;
  entry[e].victim := false;
  entry[e].victim_read := false;
  entry[e].read_sent := false;
  entry[e].read_out := false;
  entry[e].written := false;
  entry[e].write_out := false;
  entry[e].acked := false;
  entry[e].replayed := false;
end;

procedure Allocate(e: EntryId; victim: boolean);
begin
  entry[e].active := true;
  entry[e].victim := victim;
  entry[e].victim_read := !victim;
  if entry[Other(e)].active then
    entry_elder := Other(e);
  else
    entry_elder := ENTRIES;
  end;
end;

procedure TakeSlot();
var s: SlotPick;
begin
  s := FreeSlot();
  assert s < SLOTS "tag slot taken from a full queue";
  slot[s] := true;
  if slot[1 - s] then
    slot_elder := 1 - s;
  else
    slot_elder := SLOTS;
  end;
end;

procedure TakeRow(drain: boolean);
begin
  -- A full buffer takes the row in the cycle its oldest row drains
  if drain then
    rows := rows - 1;
  end;
  assert rows < ROWS "buffer row taken from a full buffer";
  rows := rows + 1;
end;

procedure LoadSide(result: boolean; taken: boolean);
begin
  assert !side_valid | taken "side register loaded while full, an answer is lost";
  side_valid := true;
  side_result := result;
end;

function Count(flag: boolean): 0..1;
begin
  if flag then
    return 1;
  end;
  return 0;
end;

-- Every request of a client or a work source is in exactly one place
function WorkHeld(): 0..2;
begin
  return Count(h2.valid & h2.source = WORK) + Count(side_valid & side_result);
end;

function ClientHeld(): 0..3;
var held: 0..3;
begin
  held := Count(side_valid & !side_result);
  for e: EntryId do
    held := held + Count(entry[e].active & !entry[e].replayed);
  end;
  return held;
end;

-- One clock cycle. Every choice is made from the registers at its start and
-- applied at the edge, as in the RTL.

procedure Cycle(grant: Stage; take: boolean);
var
  victim_wanted, replay_wanted, read_wanted: array [EntryId] of boolean;
  slot_was, slot_stays: array [SlotId] of boolean;
  any_victim, any_replay, work_waiting: boolean;
  fill_was, victim_was, side_was, result_was: boolean;
  rows_was: RowCount;
  victim_next_pick, replay_next_pick: EntryPick;
  h2_side, side_pop, side_credit, side_free: boolean;
  queue_any, buffer_any, fill_ready, victim_ready: boolean;
  replay_ready, work_go, late_work, late_replay, late_go: boolean;
  internal_tag, internal_fill, internal_victim, internal_free: boolean;
  replay_go, work_ready: boolean;
  internal_replay, internal_work: boolean;
  client, op_tag, op_fill, op_victim, op_replay, op_work, issued: boolean;
  drain_go, drain_used, loaded: boolean;
  buffer_room, queue_room, entry_room: boolean;
  free: EntryPick;
  pick: SlotPick;
  miss_pending, pending: boolean;
  next: Stage;
  fill_next: 0..FILL_BOUND;
  victim_next: 0..VICTIM_BOUND;
  replay_next: 0..REPLAY_BOUND;
  work_next: 0..WORK_BOUND;
  starve_next: 0..LONG_WAIT;
  e: EntryId;
begin
  -- Registers at the start of the cycle
  for i: EntryId do
    victim_wanted[i] := VictimWanted(i);
    replay_wanted[i] := ReplayWanted(i);
    read_wanted[i] := ReadWanted(i);
  end;
  for s: SlotId do
    slot_was[s] := slot[s];
  end;
  any_victim := victim_wanted[0] | victim_wanted[1];
  any_replay := replay_wanted[0] | replay_wanted[1];
  work_waiting := work_valid;
  fill_was := fill_valid;
  victim_was := victim_valid;
  side_was := side_valid;
  result_was := side_valid & side_result;
  rows_was := rows;
  victim_next_pick := OldestEntry(victim_wanted);
  replay_next_pick := OldestEntry(replay_wanted);

  -- Candidates
  h2_side := h2.valid & h2.source != CLIENT;
  side_pop := side_valid & take;
  side_credit := !h2_side & (!side_valid | side_pop);
  side_free := !h2_side & !side_valid;
  queue_any := QueueAny();
  buffer_any := rows > 0;
  fill_ready := fill_valid & !queue_any & !buffer_any;
  victim_ready := false;
  if victim_pick < ENTRIES & !victim_valid & !buffer_any then
    victim_ready := victim_wanted[victim_pick];
  end;
  replay_ready := false;
  if replay_pick < ENTRIES & side_credit then
    replay_ready := replay_wanted[replay_pick];
  end;
  work_go := work_valid & side_credit;

  -- Operation select for a cycle without a client request
  late_work := work_late & !hold & side_free & work_waiting;
  late_replay := false;
  if replay_late & !hold & side_free & replay_pick < ENTRIES & !late_work then
    late_replay := replay_wanted[replay_pick];
  end;
  late_go := late_work | late_replay;
  internal_tag := !late_go & queue_pick < SLOTS;
  internal_fill := !late_go & !queue_any & fill_ready;
  internal_victim := !late_go & !queue_any & !fill_ready & victim_ready;
  internal_free := !late_go & !queue_any & !fill_ready & !victim_ready;
  -- A replay that is not late stands back while work is late, as in a hold,
  -- or each take of the side register could issue the next one and late
  -- work never goes. The throttle still counts it as waiting.
  replay_go := replay_ready & !hold & !work_late;
  work_ready := work_go & !hold;
  internal_replay := late_replay | (internal_free & replay_go);
  internal_work := late_work | (internal_free & !replay_go & work_ready);

  client := grant.valid;
  op_tag := !client & internal_tag;
  op_fill := !client & internal_fill;
  op_victim := !client & internal_victim;
  op_replay := !client & internal_replay;
  op_work := !client & internal_work;
  issued := op_tag | op_fill | op_victim | op_replay | op_work;

  -- The oldest buffer row drains while H1 leaves its array alone
  drain_go := buffer_any & !op_fill & !op_victim;
  drain_used := false;

  -- Oldest first
  if op_victim then
    e := Other(victim_pick);
    assert !(victim_wanted[e] & victim_wanted_before[e] & entry_elder = e)
      "victim read of a younger entry ahead of an older one";
  end;
  if op_replay then
    e := Other(replay_pick);
    assert !(replay_wanted[e] & replay_wanted_before[e] & entry_elder = e)
      "replay of a younger entry ahead of an older one";
  end;
  if op_tag then
    assert !(slot[1 - queue_pick] & slot_before[1 - queue_pick] & slot_elder = 1 - queue_pick)
      "younger tag slot written ahead of an older one";
  end;

  -- H2 decides
  buffer_room := rows < ROWS | drain_go;
  queue_room := FreeSlot() < SLOTS;
  free := FreeEntry();
  entry_room := free < ENTRIES;
  loaded := false;

  if h2.valid then
    switch h2.source
    case CLIENT:
      switch h2.kind
      case UPDATE_CLEAN:
        if buffer_room & queue_room then
          drain_used := drain_go & rows = ROWS;
          TakeRow(drain_used);
          TakeSlot();
        end;
      case MISS, MISS_DIRTY:
        if entry_room then
          Allocate(free, h2.kind = MISS_DIRTY);
          client_out := client_out + 1;
        end;
      end;

    case REPLAY:
      e := h2.entry;
      assert entry[e].active & entry[e].written & !entry[e].replayed
        "replay of a request that was answered";
      LoadSide(false, side_pop);
      loaded := true;
      entry[e].replayed := true;

    case WORK:
      LoadSide(true, side_pop);
      loaded := true;
    end;
  end;

  -- SRAM operations of H1
  if op_tag then
    slot[queue_pick] := false;
    slot_elder := SLOTS;
  end;
  if op_fill then
    entry[fill_owner].written := true;
    fill_valid := false;
    undefine fill_owner;
  end;
  if op_victim then
    entry[victim_pick].victim_read := true;
    victim_valid := true;
    victim_owner := victim_pick;
  end;
  if drain_go & !drain_used then
    rows := rows - 1;
  end;

  -- Side register, taken by the late channel or the work router
  if side_pop then
    if result_was then
      work_out := work_out - 1;
    else
      client_out := client_out - 1;
    end;
    if !loaded then
      side_valid := false;
      undefine side_result;
    end;
  end;
  if side_was & !take then
    side_wait := side_wait + 1;
  else
    side_wait := 0;
  end;

  -- Entries finish when filled, replayed and acknowledged
  for i: EntryId do
    if entry[i].active & entry[i].written & entry[i].replayed
       & (!entry[i].victim | entry[i].acked) then
      ClearEntry(i);
      entry_elder := ENTRIES;
    end;
  end;

  -- L2 request register, a read ahead of a write-back
  if !l2.valid then
    free := OldestEntry(read_wanted);
    if free < ENTRIES then
      l2.valid := true;
      l2.write := false;
      l2.entry := free;
      entry[free].read_sent := true;
    elsif victim_was then
      l2.valid := true;
      l2.write := true;
      l2.entry := victim_owner;
    end;
  end;

  -- Next H2
  if client then
    next := grant;
  elsif op_replay then
    ClearStage(next);
    next.valid := true;
    next.source := REPLAY;
    next.entry := replay_pick;
  elsif op_work then
    ClearStage(next);
    next.valid := true;
    next.source := WORK;
    work_valid := false;
    work_out := work_out + 1;
  else
    ClearStage(next);
  end;
  h2 := next;

  -- Ages
  if !fill_was | op_fill then
    fill_next := 0;
  else
    assert fill_age < FILL_BOUND "fill waited past its bound";
    fill_next := fill_age + 1;
  end;
  if !any_victim | victim_was | op_victim then
    victim_next := 0;
  else
    assert victim_age < VICTIM_BOUND "victim read waited past its bound";
    victim_next := victim_age + 1;
  end;
  if !any_replay | op_replay then
    replay_next := 0;
  else
    assert replay_age < REPLAY_BOUND "replay waited past its bound";
    replay_next := replay_age + 1;
  end;
  if !work_waiting | op_work then
    work_next := 0;
  else
    assert work_age < WORK_BOUND "work request waited past its bound";
    work_next := work_age + 1;
  end;
  fill_age := fill_next;
  victim_age := victim_next;
  replay_age := replay_next;
  work_age := work_next;
  work_late := work_next >= WORK_LATE;
  replay_late := replay_next >= REPLAY_LATE;

  -- Throttle, from the ages before hold is updated
  -- A queued tag row waits only behind older slots, client requests and
  -- late operations. The cycles taken by late operations are not counted,
  -- because their share depends on the ratio of the late ages to the tag
  -- step, which the small ages of the model do not keep.
  if queue_any & !op_tag then
    if !(op_work & late_work) & !(op_replay & late_replay) then
      assert tag_wait < TAG_BOUND "tag write waited past its bound";
      tag_wait := tag_wait + 1;
    end;
  else
    tag_wait := 0;
  end;
  miss_pending := fill_ready | victim_ready | replay_ready | ((fill_was | any_victim) & buffer_any);
  pending := queue_any | miss_pending | work_go;
  if issued | !pending then
    starve_next := 0;
  elsif starve = LONG_WAIT then
    starve_next := LONG_WAIT;
  else
    starve_next := starve + 1;
  end;
  starve := starve_next;

  -- Crossbar ready for the next cycle
  if ready then
    backlog := BACKLOG;
  elsif client then
    backlog := backlog - 1;
  else
    backlog := 0;
  end;
  ready := !(need_cycle & client) & !hold;
  if ready then
    ready_low := 0;
  else
    assert ready_low < READY_BOUND "client ready low past its bound";
    ready_low := ready_low + 1;
  end;

  need_cycle := starve_next = LONG_WAIT | (miss_pending & starve_next >= MISS_WAIT)
    | (queue_any & starve_next >= TAG_WAIT) | rows_was = ROWS | (slot_was[0] & slot_was[1])
    | ((work_late | replay_late) & side_free);
  hold := fill_next >= HOLD_AGE | victim_next >= HOLD_AGE;

  -- Picks for the next cycle
  victim_pick := victim_next_pick;
  replay_pick := replay_next_pick;
  for s: SlotId do
    slot_stays[s] := slot_was[s] & !(op_tag & queue_pick = s);
  end;
  pick := OldestSlot(slot_stays);
  queue_pick := pick;
  victim_wanted_before := victim_wanted;
  replay_wanted_before := replay_wanted;
  slot_before := slot_was;
end;

startstate "bank up"
begin
  stopped := false;
  ClearStage(h2);
  for e: EntryId do
    ClearEntry(e);
    victim_wanted_before[e] := false;
    replay_wanted_before[e] := false;
  end;
  entry_elder := ENTRIES;
  for s: SlotId do
    slot[s] := false;
    slot_before[s] := false;
  end;
  slot_elder := SLOTS;
  rows := 0;
  fill_valid := false;
  undefine fill_owner;
  victim_valid := false;
  undefine victim_owner;
  l2.valid := false;
  undefine l2.write;
  undefine l2.entry;
  side_valid := false;
  undefine side_result;
  side_wait := 0;
  work_valid := false;
  victim_pick := ENTRIES;
  replay_pick := ENTRIES;
  queue_pick := SLOTS;
  fill_age := 0;
  victim_age := 0;
  replay_age := 0;
  work_age := 0;
  work_late := false;
  replay_late := false;
  hold := false;
  starve := 0;
  need_cycle := false;
  ready := true;
  backlog := BACKLOG;
  ready_low := 0;
  tag_wait := 0;
  work_out := 0;
  client_out := 0;
end;

-- The environment stops issuing, so a state that cannot drain is a deadlock

rule "environment stops"
  !stopped
==>
begin
  stopped := true;
end;

rule "environment resumes"
  stopped & Quiet()
==>
begin
  stopped := false;
end;

-- Cycles, with the side register taken or not

ruleset take: boolean do
  rule "cycle without a client request"
    (side_valid | !take) & (!side_valid | take | side_wait < SIDE_LIMIT)
  ==>
  var grant: Stage;
  begin
    ClearStage(grant);
    Cycle(grant, take);
  end;

  ruleset kind: ClientKind do
    rule "client request granted"
      !stopped & (ready | backlog > 0)
      & (side_valid | !take) & (!side_valid | take | side_wait < SIDE_LIMIT)
    ==>
    var grant: Stage;
    begin
      ClearStage(grant);
      grant.valid := true;
      grant.source := CLIENT;
      grant.kind := kind;
      Cycle(grant, take);
    end;
  end;
end;

-- Work source, one request at a time

rule "work posted"
  !stopped & !work_valid
==>
begin
  work_valid := true;
end;

-- L2 port, in any order and after any delay

rule "L2 takes request"
  l2.valid
==>
begin
  if l2.write then
    entry[l2.entry].write_out := true;
    victim_valid := false;
    undefine victim_owner;
  else
    entry[l2.entry].read_out := true;
  end;
  l2.valid := false;
  undefine l2.write;
  undefine l2.entry;
end;

ruleset e: EntryId do
  rule "L2 read response"
    entry[e].read_out & !fill_valid
  ==>
  begin
    entry[e].read_out := false;
    fill_valid := true;
    fill_owner := e;
  end;

  rule "L2 write acknowledge"
    entry[e].write_out
  ==>
  begin
    entry[e].write_out := false;
    entry[e].acked := true;
  end;
end;

-- Properties

invariant "every work request is held exactly once"
  WorkHeld() = work_out;

invariant "every missed client request is held exactly once"
  ClientHeld() = client_out;
