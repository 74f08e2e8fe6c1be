-- Verify queue model, check slots freed at the check and verdicts in post order

const
  ENTRIES: 6;
  SLOTS: 3;

  -- Tiles are numbered in post order, modulo one more than the ring holds
  TILES: ENTRIES + 1;

type
  EntryId: 0..ENTRIES-1;
  Pointer: 0..2*ENTRIES-1;
  SlotId: 0..SLOTS-1;
  SlotPick: 0..SLOTS;
  Tile: 0..TILES-1;

  Entry: record
    tile: Tile;
    done: boolean;
    pass: boolean;
  end;

  Request: record
    valid: boolean;
    slot: SlotId;
    tile: Tile;
  end;

  Arrival: record
    valid: boolean;
    slot: SlotId;
    entry: EntryId;
    tile: Tile;
  end;

  Outstanding: record
    valid: boolean;
    tile: Tile;
  end;

var
  stopped: boolean;
  head: Pointer;
  issue: Pointer;
  tail: Pointer;
  room: boolean;
  entry: array [EntryId] of Entry;
  slot_free: array [SlotId] of boolean;
  slot_entry: array [SlotId] of EntryId;
  send: Request;
  arrived: Arrival;

  -- The banks, holding each sent verify until its result
  bank: array [SlotId] of Outstanding;

  -- Checker state
  next_post: Tile;
  next_verdict: Tile;

function Index(pointer: Pointer): EntryId;
begin
  return pointer % ENTRIES;
end;

function Step(pointer: Pointer): Pointer;
begin
  return (pointer + 1) % (2 * ENTRIES);
end;

function Used(): 0..ENTRIES;
begin
  return (tail + 2 * ENTRIES - head) % (2 * ENTRIES);
end;

function FreeSlot(): SlotPick;
begin
  for s: SlotId do
    if slot_free[s] then
      return s;
    end;
  end;
  return SLOTS;
end;

function InUse(i: EntryId): boolean;
begin
  return (i + ENTRIES - Index(head)) % ENTRIES < Used();
end;

function Sent(i: EntryId): boolean;
begin
  return (i + ENTRIES - Index(head)) % ENTRIES < (issue + 2 * ENTRIES - head) % (2 * ENTRIES);
end;

function Count(flag: boolean): 0..1;
begin
  if flag then
    return 1;
  end;
  return 0;
end;

function Quiet(): boolean;
begin
  return head = tail & !send.valid & !arrived.valid;
end;

-- One clock cycle: a post offered or not, the work router ready or not, the
-- retry controller ready or not, and the result of one outstanding verify

procedure Cycle(post: boolean; work_ready: boolean; verify_ready: boolean; result: SlotPick);
var
  accept, send_free, sending, retire: boolean;
  free: SlotPick;
  used: 0..ENTRIES;
  h: EntryId;
begin
  accept := post & room;
  send_free := !send.valid | work_ready;
  free := FreeSlot();
  sending := send_free & issue != tail & free < SLOTS;
  h := Index(head);
  retire := head != tail & entry[h].done & verify_ready;

  -- Verdict to the retry controller
  if retire then
    assert entry[h].tile = next_verdict "verdict out of post order";
    assert entry[h].pass "verdict checked against another entry's result";
    next_verdict := (next_verdict + 1) % TILES;
  end;

  -- Check of the result that arrived in the cycle before
  if arrived.valid then
    entry[arrived.entry].pass := arrived.tile = entry[arrived.entry].tile;
  end;

  -- Send register towards the work router and the banks
  if send.valid & work_ready then
    bank[send.slot].valid := true;
    bank[send.slot].tile := send.tile;
  end;

  -- Result from a bank, in any order
  if arrived.valid then
    entry[arrived.entry].done := true;
    slot_free[arrived.slot] := true;
  end;
  if result < SLOTS then
    arrived.valid := true;
    arrived.slot := result;
    arrived.entry := slot_entry[result];
    arrived.tile := bank[result].tile;
    bank[result].valid := false;
    undefine bank[result].tile;
  else
    arrived.valid := false;
    undefine arrived.slot;
    undefine arrived.entry;
    undefine arrived.tile;
  end;

  if sending then
    slot_free[free] := false;
    slot_entry[free] := Index(issue);
    send.valid := true;
    send.slot := free;
    send.tile := entry[Index(issue)].tile;
    issue := Step(issue);
  elsif send_free then
    send.valid := false;
    undefine send.slot;
    undefine send.tile;
  end;

  -- Ring
  if retire then
    entry[h].done := false;
    undefine entry[h].tile;
    undefine entry[h].pass;
    head := Step(head);
  end;
  if accept then
    entry[Index(tail)].tile := next_post;
    entry[Index(tail)].done := false;
    next_post := (next_post + 1) % TILES;
    tail := Step(tail);
  end;
  used := Used();
  room := used < ENTRIES;
end;

startstate "after reset"
begin
  stopped := false;
  head := 0;
  issue := 0;
  tail := 0;
  room := true;
  for i: EntryId do
    undefine entry[i].tile;
    entry[i].done := false;
    undefine entry[i].pass;
  end;
  for s: SlotId do
    slot_free[s] := true;
    undefine slot_entry[s];
    bank[s].valid := false;
    undefine bank[s].tile;
  end;
  send.valid := false;
  undefine send.slot;
  undefine send.tile;
  arrived.valid := false;
  undefine arrived.slot;
  undefine arrived.entry;
  undefine arrived.tile;
  next_post := 0;
  next_verdict := 0;
end;

-- The read stream stops posting, so a state that cannot drain is a deadlock

rule "stream stops"
  !stopped
==>
begin
  stopped := true;
end;

rule "stream resumes"
  stopped & Quiet()
==>
begin
  stopped := false;
end;

ruleset post: boolean; work_ready: boolean; verify_ready: boolean; result: SlotPick do
  rule "cycle"
    (!post | !stopped) & (result = SLOTS | bank[result].valid)
  ==>
  begin
    Cycle(post, work_ready, verify_ready, result);
  end;
end;

-- Properties

invariant "every posted tile waits in exactly one place"
  forall i: EntryId do
    InUse(i) ->
      (Sent(i) ->
        (exists s: SlotId do !slot_free[s] & slot_entry[s] = i end
         | entry[i].done
         | (arrived.valid & arrived.entry = i)))
  end;

invariant "a busy check slot holds exactly one verify"
  forall s: SlotId do
    !slot_free[s] ->
      (Sent(slot_entry[s]) & InUse(slot_entry[s]) & !entry[slot_entry[s]].done
       & (Count(send.valid & send.slot = s) + Count(bank[s].valid)
          + Count(arrived.valid & arrived.slot = s) = 1))
  end;
