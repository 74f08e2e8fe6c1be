-- Mark-raw model: records and raw verifies of one bank, with the guards and cancel bits

const
  -- false gives the rule before the guards, to see the order check fail
  CANCEL: true;

  -- false lets the mark-raw front go in the cycle after a record take
  HOLD: true;

  -- Records go to both tiles, verifies to tile 0 only
  TILES: 2;
  VERIFY_TILES: 1;
  ENTRIES: 3;
  GUARDS: 2;
  MARKS: 2;
  DEPTH: 2;

  -- Verifies are numbered in post order, modulo one more than the queue holds
  NUMBERS: ENTRIES + 1;

type
  TileId: 0..TILES-1;
  VerifyTile: 0..VERIFY_TILES-1;
  EntryId: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  GuardCount: 0..GUARDS;
  MarkId: 0..MARKS-1;
  MarkCount: 0..MARKS;
  BankId: 0..DEPTH-1;
  BankCount: 0..DEPTH;
  Number: 0..NUMBERS-1;

  Mode: enum { COMPRESSED, RAW };
  Kind: enum { RECORD_WORK, VERIFY_WORK, MARK_WORK };
  Step: enum { POSTED, SENT, CHECKED };

  -- late: a record of the tile was taken after the verify
  -- stale: a record of the tile took effect after the verify read the row
  Verify: record
    step: Step;
    tile: TileId;
    raw: boolean;
    number: Number;
    guard: boolean;
    seen: boolean;
    mark: boolean;
    late: boolean;
    stale: boolean;
  end;

  Verdict: record
    valid: boolean;
    tile: TileId;
    number: Number;
    mark: boolean;
    cancel: boolean;
    late: boolean;
    stale: boolean;
  end;

  MarkRaw: record
    tile: TileId;
    cancel: boolean;
    late: boolean;
    stale: boolean;
  end;

  Work: record
    kind: Kind;
    tile: TileId;
    number: Number;
    stale: boolean;
  end;

  Notice: record
    valid: boolean;
    tile: TileId;
  end;

var
  stopped: boolean;

  -- Write stream, one record waiting for the router
  record_valid: boolean;
  record_tile: TileId;

  -- Read stream verify queue, oldest first
  queue: array [EntryId] of Verify;
  used: EntryCount;
  next_number: Number;

  -- Retry controller
  verdict: Verdict;
  marks: array [MarkId] of MarkRaw;
  mark_count: MarkCount;
  next_status: Number;

  -- Record take as seen by the guards and cancel bits, one cycle late
  notice: Notice;

  -- Bank: taken work in take order, and the metadata mode of each tile
  bank: array [BankId] of Work;
  bank_count: BankCount;
  row: array [TileId] of Mode;

-- Helpers

function GuardsHeld(): GuardCount;
var count: GuardCount;
begin
  count := 0;
  for i: EntryId do
    if i < used then
      if queue[i].guard then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function Quiet(): boolean;
begin
  return !record_valid & used = 0 & !verdict.valid & mark_count = 0
    & bank_count = 0 & !notice.valid;
end;

procedure ClearEntry(i: EntryId);
begin
  undefine queue[i];
end;

procedure ClearVerdict();
begin
  verdict.valid := false;
  undefine verdict.tile;
  undefine verdict.number;
  undefine verdict.mark;
  undefine verdict.cancel;
  undefine verdict.late;
  undefine verdict.stale;
end;

procedure ClearNotice();
begin
  notice.valid := false;
  undefine notice.tile;
end;

-- A record take reaches the guards, the verdict register and the queue
procedure Deliver();
var tile: TileId;
begin
  if notice.valid then
    tile := notice.tile;
    if CANCEL then
      for i: EntryId do
        if i < used then
          if queue[i].guard & queue[i].tile = tile then
            queue[i].seen := true;
          end;
        end;
      end;
      if verdict.valid then
        if verdict.mark & verdict.tile = tile then
          verdict.cancel := true;
        end;
      end;
      for m: MarkId do
        if m < mark_count then
          if marks[m].tile = tile then
            marks[m].cancel := true;
          end;
        end;
      end;
    end;
    ClearNotice();
  end;
end;

-- Records taken after a verify, for the cancel check
procedure MarkLate(tile: TileId);
begin
  for i: EntryId do
    if i < used then
      if queue[i].step != POSTED & queue[i].raw & queue[i].tile = tile then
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
end;

-- Records that take effect after a verify read the row, for the order check
procedure MarkStale(tile: TileId);
begin
  for i: EntryId do
    if i < used then
      if queue[i].step = CHECKED & queue[i].mark & queue[i].tile = tile then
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
  for b: BankId do
    if b < bank_count then
      if bank[b].kind = MARK_WORK & bank[b].tile = tile then
        bank[b].stale := true;
      end;
    end;
  end;
end;

-- The front of the mark-raw queue leaves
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

procedure Take(kind: Kind; tile: TileId; number: Number; stale: boolean);
begin
  bank[bank_count].kind := kind;
  bank[bank_count].tile := tile;
  if kind = VERIFY_WORK then
    bank[bank_count].number := number;
  end;
  if kind = MARK_WORK then
    bank[bank_count].stale := stale;
  end;
  bank_count := bank_count + 1;
end;

ruleset initial: Mode do
startstate "after reset"
begin
  stopped := false;
  record_valid := false;
  undefine record_tile;
  for i: EntryId do
    ClearEntry(i);
  end;
  used := 0;
  next_number := 0;
  ClearVerdict();
  undefine marks;
  mark_count := 0;
  next_status := 0;
  ClearNotice();
  undefine bank;
  bank_count := 0;
  for t: TileId do
    row[t] := initial;
  end;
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

-- Streams post

ruleset tile: TileId do
  rule "record posted"
    !stopped & !record_valid
  ==>
  begin
    record_valid := true;
    record_tile := tile;
  end;
end;

ruleset tile: VerifyTile; raw: boolean do
  rule "verify posted"
    !stopped & used < ENTRIES
  ==>
  begin
    queue[used].step := POSTED;
    queue[used].tile := tile;
    queue[used].raw := raw;
    queue[used].number := next_number;
    queue[used].guard := false;
    queue[used].seen := false;
    queue[used].late := false;
    next_number := (next_number + 1) % NUMBERS;
    used := used + 1;
  end;
end;

-- Work router, one take at a time into the bank

rule "notice reaches the guards"
  notice.valid
==>
begin
  Deliver();
end;

rule "router takes the record"
  record_valid & bank_count < DEPTH
==>
begin
  Deliver();
  Take(RECORD_WORK, record_tile, 0, false);
  MarkLate(record_tile);
  if CANCEL then
    notice.valid := true;
    notice.tile := record_tile;
  end;
  record_valid := false;
  undefine record_tile;
end;

-- The next verify is sent in order, and a raw one waits for a free guard
ruleset i: EntryId do
  rule "router takes a verify"
    i < used & queue[i].step = POSTED & bank_count < DEPTH
    & (i = 0 | queue[i - 1].step != POSTED)
    & (!queue[i].raw | !CANCEL | GuardsHeld() < GUARDS)
  ==>
  begin
    Deliver();
    queue[i].step := SENT;
    if CANCEL then
      queue[i].guard := queue[i].raw;
    end;
    Take(VERIFY_WORK, queue[i].tile, queue[i].number, false);
  end;
end;

-- The take notice is a cycle late, so the front waits out that cycle
rule "router takes the mark-raw"
  mark_count > 0 & !(CANCEL & marks[0].cancel) & bank_count < DEPTH
  & (!HOLD | !notice.valid)
==>
begin
  Take(MARK_WORK, marks[0].tile, 0, marks[0].stale);
  PopMark();
  Deliver();
end;

-- Bank, in take order for each tile

ruleset b: BankId do
  rule "bank applies work"
    b < bank_count
    & forall a: BankId do a < b -> bank[a].tile != bank[b].tile end
  ==>
  var work: Work;
      found: boolean;
  begin
    work := bank[b];
    for a: BankId do
      if a >= b & a + 1 < bank_count then
        bank[a] := bank[a + 1];
      end;
    end;
    bank_count := bank_count - 1;
    undefine bank[bank_count];

    switch work.kind
    case RECORD_WORK:
      row[work.tile] := COMPRESSED;
      MarkStale(work.tile);

    case VERIFY_WORK:
      found := false;
      for i: EntryId do
        if i < used then
          if queue[i].step = SENT & queue[i].number = work.number then
            assert !found "verify result for two entries";
            found := true;
            queue[i].step := CHECKED;
            queue[i].mark := queue[i].raw & row[work.tile] != RAW;
            queue[i].stale := false;
          end;
        end;
      end;
      assert found "verify result without its entry";

    case MARK_WORK:
      assert !work.stale "mark-raw over a record taken after its verify";
      row[work.tile] := RAW;
    end;
  end;
end;

-- Retry controller

rule "verdict leaves the verify queue"
  used > 0 & queue[0].step = CHECKED & !verdict.valid
==>
begin
  verdict.valid := true;
  verdict.tile := queue[0].tile;
  verdict.number := queue[0].number;
  verdict.mark := queue[0].mark;
  if verdict.mark then
    verdict.cancel := queue[0].seen;
    verdict.late := queue[0].late;
    verdict.stale := queue[0].stale;
  end;
  for i: EntryId do
    if i + 1 < used then
      queue[i] := queue[i + 1];
    end;
  end;
  used := used - 1;
  ClearEntry(used);
end;

rule "status given"
  verdict.valid & (!verdict.mark | mark_count < MARKS)
==>
begin
  assert verdict.number = next_status "status out of post order";
  next_status := (next_status + 1) % NUMBERS;
  if verdict.mark then
    marks[mark_count].tile := verdict.tile;
    marks[mark_count].cancel := verdict.cancel;
    marks[mark_count].late := verdict.late;
    marks[mark_count].stale := verdict.stale;
    mark_count := mark_count + 1;
  end;
  ClearVerdict();
end;

rule "cancelled mark-raw leaves"
  mark_count > 0 & CANCEL & marks[0].cancel
==>
begin
  assert marks[0].late "mark-raw cancelled without a record taken after its verify";
  PopMark();
end;

-- Properties

invariant "a guard only for a raw verify between its take and its verdict"
  forall i: EntryId do
    i < used -> (queue[i].guard -> (queue[i].raw & queue[i].step != POSTED))
  end;

invariant "at most two guards"
  GuardsHeld() <= GUARDS;

invariant "every posted verify waits for exactly one status"
  (next_status + used + (verdict.valid ? 1 : 0)) % NUMBERS = next_number;
