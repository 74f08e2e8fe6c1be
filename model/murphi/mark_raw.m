-- Mark-raw model: records, client UPDATEs and raw verifies of one bank, cycle by cycle

const
  -- false gives the rule without the cancel, to see the order check fail
  CANCEL: true;

  -- Records and client UPDATEs go to both tiles, verifies to tile 0 only
  TILES: 2;
  VERIFY_TILES: 1;
  ENTRIES: 3;
  SLOTS: 2;
  MARKS: 2;

type
  TileId: 0..TILES-1;
  VerifyTile: 0..VERIFY_TILES-1;
  ClientChoice: 0..TILES;
  EntryId: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  SlotId: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  MarkId: 0..MARKS-1;
  MarkCount: 0..MARKS;

  Mode: enum { COMPRESSED, RAW };
  Kind: enum { CLIENT_UPDATE, RECORD_WORK, VERIFY_WORK, MARK_WORK };
  Grant: enum { NO_GRANT, RECORD_GRANT, VERIFY_GRANT, MARK_GRANT };
  Step: enum { POSTED, SENT, TAKEN, READ, CHECKED };
  Place: enum { NOWHERE, IN_QUEUE, IN_VERDICT, AT_FRONT, AT_BACK };

  -- late: an update of the tile started in the cycle of the take or after
  -- stale: an update of the tile took effect after the verify read the row
  Verify: record
    step: Step;
    tile: TileId;
    slot: SlotId;
    mark: boolean;
    late: boolean;
    stale: boolean;
  end;

  -- A check slot and its guard. While the slot is marked, offset is the
  -- distance in the ring from the head to the entry it was sent for.
  Guard: record
    held: boolean;
    tile: TileId;
    armed: boolean;
    seen: boolean;
    marked: boolean;
    offset: EntryId;
  end;

  Verdict: record
    valid: boolean;
    tile: TileId;
    mark: boolean;
    slot: SlotId;
    late: boolean;
    stale: boolean;
  end;

  MarkRaw: record
    tile: TileId;
    slot: SlotId;
    late: boolean;
    stale: boolean;
  end;

  Release: record
    valid: boolean;
    slot: SlotId;
  end;

  -- The landing register, the H2 stage and the retry register. A mark-raw
  -- writes unless it was voided, and then it runs as a lookup.
  Work: record
    valid: boolean;
    kind: Kind;
    tile: TileId;
    write: boolean;
    waited: boolean;
    void: boolean;
    blocked: boolean;
    late: boolean;
    stale: boolean;
  end;

  Start: record
    valid: boolean;
    tile: TileId;
  end;

var
  stopped: boolean;

  -- Write stream, one record waiting for the router
  record_valid: boolean;
  record_tile: TileId;

  -- Read stream verify queue, oldest first, and its check slots
  queue: array [EntryId] of Verify;
  used: EntryCount;
  guards: array [SlotId] of Guard;

  -- Retry controller
  verdict: Verdict;
  marks: array [MarkId] of MarkRaw;
  mark_count: MarkCount;
  release: Release;

  -- Bank
  landing: Work;
  stage: Work;
  retry: Work;
  row: array [VerifyTile] of Mode;

  -- Update started in H1 one cycle ago and two cycles ago
  update_seen: Start;
  update_seen_2: Start;

-- Helpers

function Names(start: Start; tile: TileId): boolean;
begin
  return start.valid & start.tile = tile;
end;

function IsVerifyTile(tile: TileId): boolean;
begin
  return tile < VERIFY_TILES;
end;

-- A verify that a later update can make stale: taken, and marking once it
-- has read
function Watching(i: EntryId): boolean;
begin
  return i < used
    & (queue[i].step = TAKEN
       | ((queue[i].step = READ | queue[i].step = CHECKED) & queue[i].mark));
end;

function SentEntry(): EntryCount;
begin
  for i: EntryId do
    if i < used then
      if queue[i].step = SENT then
        return i;
      end;
    end;
  end;
  return ENTRIES;
end;

function ReadEntry(): EntryCount;
begin
  for i: EntryId do
    if i < used then
      if queue[i].step = READ then
        return i;
      end;
    end;
  end;
  return ENTRIES;
end;

function TakenEntry(): EntryCount;
begin
  for i: EntryId do
    if i < used then
      if queue[i].step = TAKEN then
        return i;
      end;
    end;
  end;
  return ENTRIES;
end;

function PostedEntry(): EntryCount;
begin
  for i: EntryId do
    if i < used then
      if queue[i].step = POSTED then
        return i;
      end;
    end;
  end;
  return ENTRIES;
end;

function FirstFreeSlot(): SlotCount;
begin
  for s: SlotId do
    if !guards[s].held then
      return s;
    end;
  end;
  return SLOTS;
end;

-- Holders of a slot: its verify from the send until a result that does not
-- mark, then the verdict, the mark-raw and the release
function Holders(s: SlotId): 0..ENTRIES + MARKS + 2;
var count: 0..ENTRIES + MARKS + 2;
begin
  count := 0;
  for i: EntryId do
    if i < used then
      if queue[i].step = SENT | queue[i].step = TAKEN | queue[i].step = READ then
        if queue[i].slot = s then
          count := count + 1;
        end;
      elsif queue[i].step = CHECKED then
        if queue[i].mark then
          if queue[i].slot = s then
            count := count + 1;
          end;
        end;
      end;
    end;
  end;
  if verdict.valid then
    if verdict.mark then
      if verdict.slot = s then
        count := count + 1;
      end;
    end;
  end;
  for m: MarkId do
    if m < mark_count then
      if marks[m].slot = s then
        count := count + 1;
      end;
    end;
  end;
  if release.valid then
    if release.slot = s then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Where the verify or mark-raw of a slot is, for the covers
function SlotPlace(s: SlotId): Place;
begin
  for i: EntryId do
    if i < used then
      if queue[i].step != POSTED then
        if queue[i].step != CHECKED | queue[i].mark then
          if queue[i].slot = s then
            return IN_QUEUE;
          end;
        end;
      end;
    end;
  end;
  if verdict.valid then
    if verdict.mark then
      if verdict.slot = s then
        return IN_VERDICT;
      end;
    end;
  end;
  if mark_count > 0 then
    if marks[0].slot = s then
      return AT_FRONT;
    end;
  end;
  if mark_count > 1 then
    if marks[1].slot = s then
      return AT_BACK;
    end;
  end;
  return NOWHERE;
end;

-- The front's cancel is the seen register of its guard
function FrontCancel(): boolean;
begin
  return mark_count > 0 & guards[marks[0].slot].seen;
end;

function StageWork(): boolean;
begin
  return stage.valid & stage.kind != CLIENT_UPDATE;
end;

function RetryReady(): boolean;
begin
  return retry.valid & !retry.blocked;
end;

-- A mark-raw waits its first cycle in the landing register
function LandingReady(): boolean;
begin
  return !retry.valid & landing.valid
    & (landing.kind != MARK_WORK | landing.waited);
end;

function InternalReady(): boolean;
begin
  return !StageWork() & (RetryReady() | LandingReady());
end;

function GrantAllowed(grant: Grant): boolean;
var record_ok, verify_ok, mark_ok: boolean;
begin
  record_ok := record_valid;
  verify_ok := SentEntry() < ENTRIES;
  mark_ok := mark_count > 0 & !FrontCancel();
  if landing.valid then
    return grant = NO_GRANT;
  end;
  switch grant
  case NO_GRANT:
    return !record_ok & !verify_ok & !mark_ok;
  case RECORD_GRANT:
    return record_ok;
  case VERIFY_GRANT:
    return verify_ok;
  case MARK_GRANT:
    return mark_ok;
  end;
  return false;
end;

function Quiet(): boolean;
begin
  return !record_valid & used = 0 & !verdict.valid & mark_count = 0
    & !release.valid & !landing.valid & !stage.valid & !retry.valid
    & !update_seen.valid & !update_seen_2.valid;
end;

procedure ClearWork(var work: Work);
begin
  undefine work;
  work.valid := false;
end;

procedure ClearStart(var start: Start);
begin
  undefine start;
  start.valid := false;
end;

procedure ClearVerdict();
begin
  undefine verdict;
  verdict.valid := false;
end;

procedure ClearRelease();
begin
  undefine release;
  release.valid := false;
end;

procedure FreeSlot(s: SlotId);
begin
  undefine guards[s];
  guards[s].held := false;
end;

procedure CheckCancel(late: boolean);
begin
  assert late "mark-raw cancelled without an update started after its verify was taken";
end;

-- An update of the tile starts in H1, for the cancel check. An entry that
-- the router takes in this cycle counts as taken.
procedure MarkLate(tile: TileId; taken: EntryCount);
begin
  for i: EntryId do
    if Watching(i) | i = taken then
      if queue[i].tile = tile then
        queue[i].late := true;
      end;
    end;
  end;
  if verdict.valid then
    if verdict.mark & verdict.tile = tile then
      verdict.late := true;
    end;
  end;
  for m: MarkId do
    if m < mark_count then
      if marks[m].tile = tile then
        marks[m].late := true;
      end;
    end;
  end;
  if landing.valid then
    if landing.kind = MARK_WORK & landing.tile = tile then
      landing.late := true;
    end;
  end;
  if stage.valid then
    if stage.kind = MARK_WORK & stage.tile = tile then
      stage.late := true;
    end;
  end;
  if retry.valid then
    if retry.kind = MARK_WORK & retry.tile = tile then
      retry.late := true;
    end;
  end;
end;

-- An update of the tile takes effect, for the order check
procedure MarkStale(tile: TileId);
begin
  for i: EntryId do
    if Watching(i) then
      if queue[i].step != TAKEN & queue[i].tile = tile then
        queue[i].stale := true;
      end;
    end;
  end;
  if verdict.valid then
    if verdict.mark & verdict.tile = tile then
      verdict.stale := true;
    end;
  end;
  for m: MarkId do
    if m < mark_count then
      if marks[m].tile = tile then
        marks[m].stale := true;
      end;
    end;
  end;
  if landing.valid then
    if landing.kind = MARK_WORK & landing.tile = tile then
      landing.stale := true;
    end;
  end;
  if retry.valid then
    if retry.kind = MARK_WORK & retry.tile = tile then
      retry.stale := true;
    end;
  end;
end;

procedure PopMark();
begin
  for m: MarkId do
    if m + 1 < mark_count then
      marks[m] := marks[m + 1];
    end;
  end;
  mark_count := mark_count - 1;
  undefine marks[mark_count];
end;

procedure PopEntry();
begin
  for i: EntryId do
    if i + 1 < used then
      queue[i] := queue[i + 1];
    end;
  end;
  used := used - 1;
  undefine queue[used];
end;

ruleset initial: Mode do
startstate "after reset"
begin
  stopped := false;
  record_valid := false;
  undefine record_tile;
  undefine queue;
  used := 0;
  for s: SlotId do
    FreeSlot(s);
  end;
  ClearVerdict();
  undefine marks;
  mark_count := 0;
  ClearRelease();
  ClearWork(landing);
  ClearWork(stage);
  ClearWork(retry);
  for t: VerifyTile do
    row[t] := initial;
  end;
  ClearStart(update_seen);
  ClearStart(update_seen_2);
end;
end;

-- Environment stops posting, so that a state that cannot drain is a deadlock

rule "streams stop"
  !stopped
==>
begin
  stopped := true;
end;

rule "streams resume"
  stopped & Quiet()
==>
begin
  stopped := false;
end;

-- Streams post at the end of a cycle

ruleset tile: TileId do
  rule "record posted"
    !stopped & !record_valid
  ==>
  begin
    record_valid := true;
    record_tile := tile;
  end;
end;

ruleset tile: VerifyTile do
  rule "verify posted"
    !stopped & used < ENTRIES
  ==>
  begin
    queue[used].step := POSTED;
    queue[used].tile := tile;
    used := used + 1;
  end;
end;

-- The result of a verify that has read the row reaches its queue some
-- cycles later, in read order. A row that cannot be read is never marked.
-- A verify that does not mark frees its slot.
ruleset readable: boolean do
  rule "verify result arrives"
    ReadEntry() < ENTRIES
  ==>
  var
    i: EntryId;
    s: SlotId;
  begin
    i := ReadEntry();
    s := queue[i].slot;
    queue[i].step := CHECKED;
    if !readable & queue[i].mark then
      queue[i].mark := false;
      undefine queue[i].late;
      undefine queue[i].stale;
    end;
    if queue[i].mark then
      guards[s].marked := true;
      guards[s].offset := i;
    else
      FreeSlot(s);
      undefine queue[i].slot;
    end;
  end;
end;

-- What the retry register waits for (a fill, a drain, a tag write) happens
rule "retry released"
  retry.valid & retry.blocked
==>
begin
  retry.blocked := false;
end;

-- One clock cycle. The rule chooses a client UPDATE in H1 (or none), whether
-- the request in H2 is answered BUSY, the work router's grant, and whether
-- H1 is taken by something else (a fill, a replay, another client request).
-- Every decision is made from the registers at the start of the cycle.

ruleset client: ClientChoice; busy: boolean; grant: Grant; stall: boolean do
  rule "clock cycle"
    (client = TILES | !stopped)
    & (!busy | stage.valid)
    & GrantAllowed(grant)
    & (!stall | (client = TILES & InternalReady()))
  ==>
  var
    client_start: boolean;
    from_retry: boolean;
    from_landing: boolean;
    start: Start;
    issued: Work;
    effect: boolean;
    taken: EntryCount;
    sending: EntryCount;
    free: SlotCount;
    hit: array [SlotId] of boolean;
    place: Place;
    finish: boolean;
    retire: boolean;
    front_cancel: boolean;
    push: boolean;
    pop: boolean;
    arriving: MarkRaw;
    reading: EntryCount;
  begin
    -- H1 select
    client_start := client < TILES;
    from_retry := !client_start & !stall & !StageWork() & RetryReady();
    from_landing := !client_start & !stall & !StageWork() & LandingReady();
    ClearStart(start);
    if client_start then
      start.valid := true;
      start.tile := client;
    elsif from_landing & landing.kind = RECORD_WORK then
      start.valid := true;
      start.tile := landing.tile;
    end;
    effect := stage.valid & !busy
      & (stage.kind = CLIENT_UPDATE | stage.kind = RECORD_WORK);

    -- Router and verify queue decisions
    taken := ENTRIES;
    if grant = VERIFY_GRANT then
      taken := SentEntry();
    end;
    if taken < ENTRIES then
      queue[taken].late := false;
    end;
    free := FirstFreeSlot();
    sending := ENTRIES;
    if free < SLOTS & (SentEntry() = ENTRIES | taken < ENTRIES) then
      sending := PostedEntry();
    end;

    -- Guards compare the registered start of the cycle before
    for s: SlotId do
      hit[s] := false;
      if CANCEL & guards[s].held then
        if guards[s].armed then
          hit[s] := Names(update_seen, guards[s].tile);
        end;
      end;
    end;

    -- Retry controller decisions
    finish := verdict.valid & (!verdict.mark | mark_count < MARKS);
    retire := used > 0 & queue[0].step = CHECKED & (!verdict.valid | finish);
    push := finish & verdict.mark;
    front_cancel := FrontCancel();
    pop := mark_count > 0 & (grant = MARK_GRANT | front_cancel);

    -- Ghost bits for the checks
    if start.valid then
      MarkLate(start.tile, taken);
    end;
    if effect then
      MarkStale(stage.tile);
    end;

    -- Retry register. Clients pass a mark-raw that waits here.
    if retry.valid then
      assert !StageWork() "work in H2 with the retry register full";
      if CANCEL & retry.kind = MARK_WORK & retry.write & !retry.void
         & client_start & client = retry.tile then
        CheckCancel(retry.late);
        cover true "mark-raw voided in the retry register";
        retry.void := true;
      end;
    end;

    -- H2
    if stage.valid & busy & stage.kind != CLIENT_UPDATE then
      retry := stage;
      retry.blocked := true;
      if stage.kind = MARK_WORK then
        retry.void := false;
        if CANCEL & stage.write & client_start & client = stage.tile then
          CheckCancel(stage.late);
          cover true "mark-raw voided in H2 on its way to the retry register";
          retry.void := true;
        end;
      end;
    elsif stage.valid & !busy then
      switch stage.kind
      case CLIENT_UPDATE, RECORD_WORK:
        if IsVerifyTile(stage.tile) then
          row[stage.tile] := COMPRESSED;
        end;

      -- The bank keeps verifies in take order, so this is the oldest taken
      case VERIFY_WORK:
        reading := TakenEntry();
        assert reading < ENTRIES "verify result without its entry";
        queue[reading].step := READ;
        queue[reading].mark := row[stage.tile] != RAW;
        if queue[reading].mark then
          queue[reading].stale := false;
        else
          undefine queue[reading].late;
          undefine queue[reading].stale;
        end;

      case MARK_WORK:
        if stage.write then
          assert !stage.stale "mark-raw over an update started after its verify read the row";
          cover true "mark-raw takes effect";
          row[stage.tile] := RAW;
        else
          cover true "voided mark-raw runs as a lookup";
        end;
      end;
    end;

    -- H1
    -- The retry register is emptied when it issues. The RTL empties it a
    -- cycle later, but in that cycle its request in H2 already keeps every
    -- internal request out of H1.
    ClearWork(issued);
    if client_start then
      if IsVerifyTile(client) then
        issued.valid := true;
        issued.kind := CLIENT_UPDATE;
        issued.tile := client;
      end;
    elsif from_retry then
      issued := retry;
      undefine issued.blocked;
      if retry.kind = MARK_WORK then
        issued.write := retry.write & !retry.void;
        undefine issued.void;
      end;
      ClearWork(retry);
    elsif from_landing then
      issued := landing;
      undefine issued.waited;
      if landing.kind = MARK_WORK then
        issued.write := !landing.void;
        undefine issued.void;
      end;
      ClearWork(landing);
    end;
    stage := issued;

    -- Landing register
    if landing.valid & landing.kind = MARK_WORK then
      if CANCEL & !landing.void then
        if client_start & client = landing.tile then
          CheckCancel(landing.late);
          cover true "mark-raw voided by a client UPDATE in the landing register";
          landing.void := true;
        elsif !landing.waited
              & (Names(update_seen, landing.tile) | Names(update_seen_2, landing.tile)) then
          CheckCancel(landing.late);
          cover true "mark-raw voided by an update started before it landed";
          landing.void := true;
        end;
      end;
      landing.waited := true;
    end;
    if grant != NO_GRANT then
      landing.valid := true;
      switch grant
      case RECORD_GRANT:
        landing.kind := RECORD_WORK;
        landing.tile := record_tile;
        record_valid := false;
        undefine record_tile;

      case VERIFY_GRANT:
        landing.kind := VERIFY_WORK;
        landing.tile := queue[taken].tile;
        queue[taken].step := TAKEN;

      case MARK_GRANT:
        landing.kind := MARK_WORK;
        landing.tile := marks[0].tile;
        landing.waited := false;
        landing.void := false;
        landing.late := marks[0].late;
        landing.stale := marks[0].stale;
      end;
    end;

    -- Guards. A slot is armed when the router takes its raw verify.
    for s: SlotId do
      if hit[s] & !guards[s].seen then
        place := SlotPlace(s);
        if place = IN_QUEUE then
          cover true "guard sees an update while its verify is in the queue";
        elsif place = IN_VERDICT then
          cover true "guard sees an update while its verdict is in the verdict register";
        elsif place = AT_BACK then
          cover true "guard sees an update while its mark-raw is at the back of the queue";
        elsif place = AT_FRONT & !pop then
          cover true "guard sees an update while its mark-raw is at the front of the queue";
        end;
        guards[s].seen := true;
      end;
    end;
    if taken < ENTRIES then
      guards[queue[taken].slot].armed := true;
    end;

    -- Slot release, a cycle after the mark-raw left
    if release.valid then
      FreeSlot(release.slot);
    end;
    ClearRelease();

    -- Verify queue send
    if sending < ENTRIES then
      queue[sending].step := SENT;
      queue[sending].slot := free;
      guards[free].held := true;
      guards[free].tile := queue[sending].tile;
      guards[free].armed := false;
      guards[free].seen := false;
      guards[free].marked := false;
    end;

    -- Retry controller: the verdict register and the mark-raw queue
    if push then
      arriving.tile := verdict.tile;
      arriving.slot := verdict.slot;
      arriving.late := verdict.late;
      arriving.stale := verdict.stale;
    end;
    if finish then
      ClearVerdict();
    end;

    if pop then
      if front_cancel then
        CheckCancel(marks[0].late);
        cover true "cancelled mark-raw leaves without a request";
      end;
      release.valid := true;
      release.slot := marks[0].slot;
      PopMark();
    end;
    if push then
      marks[mark_count] := arriving;
      mark_count := mark_count + 1;
    end;

    if retire then
      verdict.valid := true;
      verdict.tile := queue[0].tile;
      verdict.mark := queue[0].mark;
      if verdict.mark then
        verdict.slot := queue[0].slot;
        verdict.late := queue[0].late;
        verdict.stale := queue[0].stale;
      end;
      PopEntry();
      for s: SlotId do
        if guards[s].held then
          if guards[s].marked then
            guards[s].offset := (guards[s].offset + ENTRIES - 1) % ENTRIES;
          end;
        end;
      end;
    end;

    -- Registered starts
    update_seen_2 := update_seen;
    update_seen := start;
  end;
end;

-- Properties

invariant "at most one verify in the send register"
  forall i: EntryId do
    forall j: EntryId do
      (i < used & j < used & i != j) -> !(queue[i].step = SENT & queue[j].step = SENT)
    end
  end;

invariant "every held slot has one holder and a free slot none"
  forall s: SlotId do
    Holders(s) = (guards[s].held ? 1 : 0)
  end;

invariant "verifies sent in post order"
  forall i: EntryId do
    (i + 1 < used & queue[i].step = POSTED) -> queue[i + 1].step = POSTED
  end;

invariant "verifies read in send order"
  forall i: EntryId do
    (i + 1 < used & queue[i].step = TAKEN)
    -> (queue[i + 1].step = POSTED | queue[i + 1].step = SENT | queue[i + 1].step = TAKEN)
  end;
