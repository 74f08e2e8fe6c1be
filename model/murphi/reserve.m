-- Retry reservation model, a starved work request against clients that take
-- every miss entry and tag slot that frees

const
  ENTRIES: 2;
  SLOTS: 2;

  -- Retry age that sets reserve (31 in the RTL)
  RESERVE_AGE: 3;
  -- Work age that makes it late and throttles the clients (31)
  WORK_LATE: 3;
  -- BUSY answers a reserved retry can still meet. Every entry that finishes
  -- and every slot that drains lets it run again, whichever it needs, and
  -- the pass already in H2 when reserve rises counts once more.
  RETRY_TRIES: ENTRIES + SLOTS + 1;

type
  EntryId: 0..ENTRIES-1;
  SlotId: 0..SLOTS-1;

  -- What a request needs in H2: a new miss entry or a new tag slot
  Need: enum { ENTRY, SLOT };
  Source: enum { CLIENT, WORK, RETRY };

  Stage: record
    valid: boolean;
    source: Source;
    need: Need;
  end;

var
  stopped: boolean;
  h2: Stage;
  entry: array [EntryId] of boolean;
  slot: array [SlotId] of boolean;

  work_valid: boolean;
  work_need: Need;
  work_age: 0..WORK_LATE;
  retry_valid: boolean;
  retry_blocked: boolean;
  retry_need: Need;
  retry_age: 0..RESERVE_AGE;
  reserve: boolean;

  -- Checker state
  retry_tries: 0..RETRY_TRIES;
  work_out: 0..2;

function FreeEntry(): 0..ENTRIES;
begin
  for e: EntryId do
    if !entry[e] then
      return e;
    end;
  end;
  return ENTRIES;
end;

function FreeSlot(): 0..SLOTS;
begin
  for s: SlotId do
    if !slot[s] then
      return s;
    end;
  end;
  return SLOTS;
end;

function QueueAny(): boolean;
begin
  for s: SlotId do
    if slot[s] then
      return true;
    end;
  end;
  return false;
end;

function Quiet(): boolean;
begin
  return !h2.valid & !work_valid & !retry_valid;
end;

procedure ClearStage(var stage: Stage);
begin
  stage.valid := false;
  undefine stage.source;
  undefine stage.need;
end;

-- One cycle, with a client request granted or not, and the entries that the
-- L2 lets finish in it

procedure Cycle(grant: Stage; finish: array [EntryId] of boolean);
var
  client, waiting, late, op_tag, op_retry, op_work: boolean;
  release, busy, room: boolean;
  free: 0..ENTRIES;
  s: 0..SLOTS;
  drained: 0..SLOTS;
  next: Stage;
begin
  client := grant.valid;
  waiting := (retry_valid & !retry_blocked) | (!retry_valid & work_valid);
  late := work_age = WORK_LATE & waiting & !(h2.valid & h2.source != CLIENT);

  -- Late work first, then the tag write, then the retry and new work
  drained := SLOTS;
  op_tag := false;
  op_retry := false;
  op_work := false;
  if !client & !(h2.valid & h2.source != CLIENT) then
    if late then
      op_retry := retry_valid;
      op_work := !retry_valid;
    elsif QueueAny() then
      op_tag := true;
    elsif retry_valid & !retry_blocked then
      op_retry := true;
    elsif !retry_valid & work_valid then
      op_work := true;
    end;
  end;

  -- H2 decides
  release := false;
  if h2.valid then
    room := true;
    if h2.need = ENTRY then
      free := FreeEntry();
      room := free < ENTRIES;
    else
      s := FreeSlot();
      room := s < SLOTS;
    end;
    if h2.source = CLIENT & reserve then
      room := false;
    end;
    busy := !room;
    if room then
      if h2.need = ENTRY then
        entry[free] := true;
      else
        slot[s] := true;
      end;
    end;
    if h2.source != CLIENT then
      if busy then
        if h2.source = RETRY & reserve then
          assert retry_tries < RETRY_TRIES "reserved retry met BUSY past its bound";
          retry_tries := retry_tries + 1;
        end;
        retry_valid := true;
        retry_need := h2.need;
      else
        if h2.source = RETRY then
          retry_valid := false;
          undefine retry_need;
        end;
        work_out := work_out - 1;
      end;
    end;
  end;

  -- Tag write and entries that finish
  if op_tag then
    for t: SlotId do
      if slot[t] & drained = SLOTS then
        drained := t;
      end;
    end;
    slot[drained] := false;
    release := true;
  end;
  for e: EntryId do
    if finish[e] & entry[e] then
      entry[e] := false;
      release := true;
    end;
  end;

  -- The retry register runs again once something frees
  if h2.valid & h2.source != CLIENT & busy then
    retry_blocked := !release;
  elsif release then
    retry_blocked := false;
  end;
  if !retry_valid then
    retry_blocked := false;
  end;

  -- Next H2
  if client then
    next := grant;
  elsif op_retry then
    ClearStage(next);
    next.valid := true;
    next.source := RETRY;
    next.need := retry_need;
  elsif op_work then
    ClearStage(next);
    next.valid := true;
    next.source := WORK;
    next.need := work_need;
    work_valid := false;
    undefine work_need;
    work_out := work_out + 1;
  else
    ClearStage(next);
  end;
  h2 := next;

  -- Ages
  if !waiting | op_retry | op_work then
    work_age := 0;
  elsif work_age < WORK_LATE then
    work_age := work_age + 1;
  end;
  if !retry_valid then
    retry_age := 0;
    retry_tries := 0;
  elsif retry_age < RESERVE_AGE then
    retry_age := retry_age + 1;
  end;
  reserve := retry_age = RESERVE_AGE;
end;

startstate "bank up"
begin
  stopped := false;
  ClearStage(h2);
  for e: EntryId do
    entry[e] := false;
  end;
  for s: SlotId do
    slot[s] := false;
  end;
  work_valid := false;
  undefine work_need;
  work_age := 0;
  retry_valid := false;
  retry_blocked := false;
  undefine retry_need;
  retry_age := 0;
  reserve := false;
  retry_tries := 0;
  work_out := 0;
end;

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

-- A late work request throttles the clients, so the next cycle is free

ruleset finish0: boolean; finish1: boolean do
  rule "cycle without a client request"
    true
  ==>
  var grant: Stage;
      finish: array [EntryId] of boolean;
  begin
    ClearStage(grant);
    finish[0] := finish0;
    finish[1] := finish1;
    Cycle(grant, finish);
  end;

  ruleset need: Need do
    rule "client request granted"
      !stopped & work_age < WORK_LATE
    ==>
    var grant: Stage;
        finish: array [EntryId] of boolean;
    begin
      grant.valid := true;
      grant.source := CLIENT;
      grant.need := need;
      finish[0] := finish0;
      finish[1] := finish1;
      Cycle(grant, finish);
    end;
  end;
end;

ruleset need: Need do
  rule "work posted"
    !stopped & !work_valid
  ==>
  begin
    work_valid := true;
    work_need := need;
  end;
end;

invariant "every work request is held exactly once"
  (h2.valid & h2.source = WORK ? 1 : 0) + (retry_valid ? 1 : 0) = work_out;
