-- Message model of one bank, its L2 traffic and the retry controller

const
  CLIENTS: 2;
  LINES: 3;
  SETS: 2;
  ENTRIES: 2;
  WAITERS: 2;
  TABLE: 1;
  VERIFIES: 2;
  TILES: 2;

type
  ClientId: 0..CLIENTS-1;
  LineId: 0..LINES-1;
  SetId: 0..SETS-1;
  EntryId: 0..ENTRIES-1;
  WaiterId: 0..WAITERS-1;
  WaiterCount: 0..WAITERS;
  TableId: 0..TABLE-1;
  VerifyId: 0..VERIFIES-1;
  VerifyCount: 0..VERIFIES;
  TileId: 0..TILES-1;
  Crc: 0..1;

  -- bit 0 is the CRC, bit 1 the RAW mode
  Value: 0..3;

  Op: enum { LOOKUP, UPDATE, FLUSH, INVALIDATE };
  Status: enum { HIT, MISS, BUSY };
  Origin: enum { CLIENT, STREAM_RECORD, STREAM_VERIFY, MARK_RAW };
  L2State: enum { L2_IDLE, L2_ACCEPTED };
  Traffic: enum { CLIENT_TRAFFIC, STREAM_TRAFFIC };

  Request: record
    origin: Origin;
    index: 0..1;
    op: Op;
    data: Value;
    expect: Value;
  end;

  TagRow: record
    valid: boolean;
    dirty: boolean;
    line: LineId;
  end;

  MissEntry: record
    active: boolean;
    set: SetId;
    fill: boolean;
    line: LineId;
    read_sent: boolean;
    filled: boolean;
    fill_data: Value;
    written: boolean;
    writeback: boolean;
    victim: LineId;
    victim_data: Value;
    write_sent: boolean;
    acked: boolean;
    waiters: array [WaiterId] of Request;
    count: WaiterCount;
  end;

  L2Slot: record
    state: L2State;
    line: LineId;
  end;

  L2Write: record
    state: L2State;
    line: LineId;
    data: Value;
  end;

  WorkSlot: record
    valid: boolean;
    sent: boolean;
    tile: TileId;
    data: Value;
  end;

  VerifySlot: record
    valid: boolean;
    sent: boolean;
    done: boolean;
    tile: TileId;
    raw: boolean;
    result: Value;
  end;

  TableEntry: record
    used: boolean;
    tile: TileId;
  end;

var
  traffic: Traffic;
  stopped: boolean;
  up: boolean;
  draining: boolean;

  client_waiting: array [ClientId] of boolean;

  tag: array [SetId] of TagRow;
  row: array [SetId] of Value;
  entry: array [EntryId] of MissEntry;

  l2_read: array [EntryId] of L2Slot;
  l2_write: array [EntryId] of L2Write;
  l2_memory: array [LineId] of Value;

  record_work: WorkSlot;
  mark_raw: WorkSlot;
  verify: array [VerifyId] of VerifySlot;
  verify_count: VerifyCount;
  table: array [TableId] of TableEntry;

  -- metadata of each line in bank order
  reference: array [LineId] of Value;

-- Helpers

function SetOf(line: LineId): SetId;
begin
  if line = 2 then
    return 1;
  end;
  return 0;
end;

function IsRaw(value: Value): boolean;
begin
  return value >= 2;
end;

function CrcOf(value: Value): Crc;
begin
  return value % 2;
end;

function FreeEntry(): 0..ENTRIES;
begin
  for e: EntryId do
    if !entry[e].active then
      return e;
    end;
  end;
  return ENTRIES;
end;

function L2Idle(): boolean;
begin
  for e: EntryId do
    if l2_read[e].state != L2_IDLE | l2_write[e].state != L2_IDLE then
      return false;
    end;
  end;
  return true;
end;

function Quiet(): boolean;
begin
  for c: ClientId do
    if client_waiting[c] then
      return false;
    end;
  end;
  for e: EntryId do
    if entry[e].active then
      return false;
    end;
  end;
  return !record_work.valid & !mark_raw.valid & verify_count = 0;
end;

procedure ClearEntry(e: EntryId);
begin
  entry[e].active := false;
  undefine entry[e].set;
  entry[e].fill := false;
  undefine entry[e].line;
  entry[e].read_sent := false;
  entry[e].filled := false;
  undefine entry[e].fill_data;
  entry[e].written := false;
  entry[e].writeback := false;
  undefine entry[e].victim;
  undefine entry[e].victim_data;
  entry[e].write_sent := false;
  entry[e].acked := false;
  undefine entry[e].waiters;
  entry[e].count := 0;
end;

procedure TryFree(e: EntryId);
begin
  if entry[e].active
     & (!entry[e].fill | entry[e].written)
     & (!entry[e].writeback | entry[e].acked) then
    ClearEntry(e);
  end;
end;

procedure TableRemove(tile: TileId);
begin
  for i: TableId do
    if table[i].used & table[i].tile = tile then
      table[i].used := false;
      undefine table[i].tile;
    end;
  end;
end;

function TableHas(tile: TileId): boolean;
begin
  for i: TableId do
    if table[i].used & table[i].tile = tile then
      return true;
    end;
  end;
  return false;
end;

procedure TableAdd(tile: TileId);
var placed: boolean;
begin
  placed := false;
  for i: TableId do
    if !placed & !table[i].used then
      table[i].used := true;
      table[i].tile := tile;
      placed := true;
    end;
  end;
  assert placed "retry table entry made while full";
end;

function TableFull(): boolean;
begin
  for i: TableId do
    if !table[i].used then
      return false;
    end;
  end;
  return true;
end;

-- Answers

procedure Answer(request: Request; line: LineId; value: Value);
begin
  if request.op = LOOKUP then
    assert value = request.expect "LOOKUP does not return the last write in bank order";
  end;
  switch request.origin
  case CLIENT:
    client_waiting[request.index] := false;
  case STREAM_RECORD:
    assert record_work.valid & record_work.sent "record result without a record";
    TableRemove(record_work.tile);
    record_work.valid := false;
    record_work.sent := false;
    undefine record_work.tile;
    undefine record_work.data;
  case STREAM_VERIFY:
    assert verify[request.index].valid & verify[request.index].sent "verify result without a verify";
    verify[request.index].done := true;
    verify[request.index].result := value;
  case MARK_RAW:
    assert mark_raw.valid & mark_raw.sent "mark-raw result without a mark-raw";
    mark_raw.valid := false;
    mark_raw.sent := false;
    undefine mark_raw.tile;
    undefine mark_raw.data;
  end;
end;

-- Bank operation, one request in grant order

procedure Execute(origin: Origin; index: 0..1; op: Op; line: LineId; data: Value; var status: Status);
var set: SetId;
    join: 0..ENTRIES;
    held: boolean;
    free: 0..ENTRIES;
    request: Request;
begin
  set := SetOf(line);
  request.origin := origin;
  request.index := index;
  request.op := op;
  undefine request.data;
  undefine request.expect;
  if op = UPDATE then
    request.data := data;
  end;

  join := ENTRIES;
  held := false;
  for e: EntryId do
    if entry[e].active & entry[e].set = set then
      if entry[e].fill & !entry[e].written & entry[e].line = line then
        join := e;
      else
        held := true;
      end;
    end;
  end;

  -- line under miss
  if join < ENTRIES then
    if (op = LOOKUP | op = UPDATE) & entry[join].count < WAITERS then
      if op = UPDATE then
        reference[line] := data;
      else
        request.expect := reference[line];
      end;
      entry[join].waiters[entry[join].count] := request;
      entry[join].count := entry[join].count + 1;
      status := MISS;
    else
      status := BUSY;
    end;
    return;
  end;

  if held then
    status := BUSY;
    return;
  end;

  free := FreeEntry();

  -- hit
  if tag[set].valid & tag[set].line = line then
    switch op
    case LOOKUP:
      request.expect := reference[line];
      Answer(request, line, row[set]);
    case UPDATE:
      row[set] := data;
      tag[set].dirty := true;
      reference[line] := data;
      Answer(request, line, data);
    case FLUSH, INVALIDATE:
      if tag[set].dirty then
        if free = ENTRIES then
          status := BUSY;
          return;
        end;
        entry[free].active := true;
        entry[free].set := set;
        entry[free].writeback := true;
        entry[free].victim := line;
        entry[free].victim_data := row[set];
        tag[set].dirty := false;
      end;
      if op = INVALIDATE then
        tag[set].valid := false;
        tag[set].dirty := false;
        undefine tag[set].line;
        undefine row[set];
      end;
      Answer(request, line, 0);
    end;
    status := HIT;
    return;
  end;

  -- miss
  if op = FLUSH | op = INVALIDATE then
    Answer(request, line, 0);
    status := HIT;
    return;
  end;
  if free = ENTRIES then
    status := BUSY;
    return;
  end;
  entry[free].active := true;
  entry[free].set := set;
  entry[free].fill := true;
  entry[free].line := line;
  if tag[set].valid & tag[set].dirty then
    entry[free].writeback := true;
    entry[free].victim := tag[set].line;
    entry[free].victim_data := row[set];
  end;
  if op = UPDATE then
    reference[line] := data;
  else
    request.expect := reference[line];
  end;
  entry[free].waiters[0] := request;
  entry[free].count := 1;
  status := MISS;
end;

-- Core reset and drain

procedure CoreReset();
begin
  up := false;
  draining := true;
  for c: ClientId do
    client_waiting[c] := false;
  end;
  for s: SetId do
    tag[s].valid := false;
    tag[s].dirty := false;
    undefine tag[s].line;
    undefine row[s];
  end;
  for e: EntryId do
    ClearEntry(e);
  end;
  record_work.valid := false;
  record_work.sent := false;
  undefine record_work.tile;
  undefine record_work.data;
  mark_raw.valid := false;
  mark_raw.sent := false;
  undefine mark_raw.tile;
  undefine mark_raw.data;
  for v: VerifyId do
    verify[v].valid := false;
    verify[v].sent := false;
    verify[v].done := false;
    undefine verify[v].tile;
    undefine verify[v].raw;
    undefine verify[v].result;
  end;
  verify_count := 0;
  for i: TableId do
    table[i].used := false;
    undefine table[i].tile;
  end;
  undefine reference;
end;

ruleset mode: Traffic do
startstate "reset"
begin
  traffic := mode;
  stopped := false;
  for e: EntryId do
    l2_read[e].state := L2_IDLE;
    undefine l2_read[e].line;
    l2_write[e].state := L2_IDLE;
    undefine l2_write[e].line;
    undefine l2_write[e].data;
  end;
  for l: LineId do
    l2_memory[l] := 0;
  end;
  CoreReset();
end;
end;

-- Environment stops issuing, so that a state that cannot drain is a deadlock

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

rule "core reset"
  !stopped & (up | !L2Idle())
==>
begin
  CoreReset();
end;

rule "unit up"
  draining & L2Idle()
==>
begin
  draining := false;
  up := true;
  for l: LineId do
    reference[l] := l2_memory[l];
  end;
end;

-- Clients

ruleset c: ClientId; op: Op; line: LineId do
  rule "client request"
    up & !stopped & !client_waiting[c] & op != FLUSH
    & (traffic = CLIENT_TRAFFIC | (c = 0 & op != INVALIDATE & line != 2))
  ==>
  var status: Status;
  begin
    Execute(CLIENT, c, op, line, 1, status);
    if status = MISS then
      client_waiting[c] := true;
    end;
  end;
end;

-- Fill

ruleset e: EntryId do
  rule "fill write"
    up & entry[e].active & entry[e].filled & !entry[e].written
  ==>
  var value: Value;
      dirty: boolean;
      line: LineId;
      request: Request;
  begin
    line := entry[e].line;
    value := entry[e].fill_data;
    dirty := false;
    for w: WaiterId do
      if w < entry[e].count then
        request := entry[e].waiters[w];
        if request.op = UPDATE then
          value := request.data;
          dirty := true;
        end;
        Answer(request, line, value);
      end;
    end;
    tag[entry[e].set].valid := true;
    tag[entry[e].set].dirty := dirty;
    tag[entry[e].set].line := line;
    row[entry[e].set] := value;
    entry[e].written := true;
    undefine entry[e].waiters;
    entry[e].count := 0;
    TryFree(e);
  end;
end;

-- L2 port

ruleset e: EntryId do
  rule "L2 takes read"
    up & entry[e].active & entry[e].fill & !entry[e].read_sent
  ==>
  begin
    assert l2_read[e].state = L2_IDLE "second read outstanding for one entry id";
    l2_read[e].state := L2_ACCEPTED;
    l2_read[e].line := entry[e].line;
    entry[e].read_sent := true;
  end;

  rule "L2 takes write"
    up & entry[e].active & entry[e].writeback & !entry[e].write_sent
  ==>
  begin
    assert l2_write[e].state = L2_IDLE "second write outstanding for one entry id";
    l2_write[e].state := L2_ACCEPTED;
    l2_write[e].line := entry[e].victim;
    l2_write[e].data := entry[e].victim_data;
    entry[e].write_sent := true;
  end;

  rule "L2 read response"
    l2_read[e].state = L2_ACCEPTED
  ==>
  begin
    if !draining then
      assert entry[e].active & entry[e].fill & entry[e].read_sent & !entry[e].filled
        "read response for an entry without a read";
      entry[e].filled := true;
      entry[e].fill_data := l2_memory[l2_read[e].line];
    end;
    l2_read[e].state := L2_IDLE;
    undefine l2_read[e].line;
  end;

  rule "L2 write acknowledge"
    l2_write[e].state = L2_ACCEPTED
  ==>
  begin
    l2_memory[l2_write[e].line] := l2_write[e].data;
    if !draining then
      assert entry[e].active & entry[e].writeback & entry[e].write_sent & !entry[e].acked
        "write acknowledge for an entry without a write";
      entry[e].acked := true;
      TryFree(e);
    end;
    l2_write[e].state := L2_IDLE;
    undefine l2_write[e].line;
    undefine l2_write[e].data;
  end;
end;

-- Write stream records

rule "record posted"
  up & !stopped & traffic = STREAM_TRAFFIC & !record_work.valid
==>
begin
  record_work.valid := true;
  record_work.sent := false;
  record_work.tile := 1;
  record_work.data := 0;
end;

rule "record to bank"
  up & record_work.valid & !record_work.sent
==>
var status: Status;
begin
  record_work.sent := true;
  Execute(STREAM_RECORD, 0, UPDATE, record_work.tile, record_work.data, status);
  if status = BUSY then
    record_work.sent := false;
  end;
end;

rule "mark-raw to bank"
  up & mark_raw.valid & !mark_raw.sent
==>
var status: Status;
begin
  mark_raw.sent := true;
  Execute(MARK_RAW, 0, UPDATE, mark_raw.tile, mark_raw.data, status);
  if status = BUSY then
    mark_raw.sent := false;
  end;
end;

-- Read stream verifies

ruleset tile: TileId; raw: boolean do
  rule "verify posted"
    up & !stopped & traffic = STREAM_TRAFFIC & verify_count < VERIFIES
  ==>
  begin
    verify[verify_count].valid := true;
    verify[verify_count].sent := false;
    verify[verify_count].done := false;
    verify[verify_count].tile := tile;
    verify[verify_count].raw := raw;
    verify_count := verify_count + 1;
  end;
end;

ruleset v: VerifyId do
  rule "verify to bank"
    up & verify[v].valid & !verify[v].sent
  ==>
  var status: Status;
  begin
    verify[v].sent := true;
    Execute(STREAM_VERIFY, v, LOOKUP, verify[v].tile, 0, status);
    if status = BUSY then
      verify[v].sent := false;
    end;
  end;
end;

-- Retry controller, oldest verify of the stream first

rule "verify status"
  up & verify[0].valid & verify[0].done
    & !(verify[0].raw & !IsRaw(verify[0].result) & mark_raw.valid)
==>
var tile: TileId;
    pass: boolean;
begin
  tile := verify[0].tile;
  pass := CrcOf(verify[0].result) = 1;

  if verify[0].raw & !IsRaw(verify[0].result) then
    mark_raw.valid := true;
    mark_raw.sent := false;
    mark_raw.tile := tile;
    mark_raw.data := 3;
  elsif pass then
    TableRemove(tile);
  elsif TableHas(tile) then
    TableRemove(tile);
  elsif !TableFull() then
    TableAdd(tile);
  end;

  -- shift the queue and renumber waiting verifies
  for e: EntryId do
    for w: WaiterId do
      if entry[e].active & w < entry[e].count then
        if entry[e].waiters[w].origin = STREAM_VERIFY then
          assert entry[e].waiters[w].index != 0 "finished verify still waits on a fill";
          entry[e].waiters[w].index := entry[e].waiters[w].index - 1;
        end;
      end;
    end;
  end;
  for i: VerifyId do
    if i + 1 < verify_count then
      verify[i] := verify[i + 1];
    end;
  end;
  verify_count := verify_count - 1;
  verify[verify_count].valid := false;
  verify[verify_count].sent := false;
  verify[verify_count].done := false;
  undefine verify[verify_count].tile;
  undefine verify[verify_count].raw;
  undefine verify[verify_count].result;
end;

-- Properties

function Visible(line: LineId): Value;
var set: SetId;
begin
  set := SetOf(line);
  for e: EntryId do
    if entry[e].active & entry[e].writeback & entry[e].victim = line then
      if !entry[e].write_sent | l2_write[e].state = L2_ACCEPTED then
        return entry[e].victim_data;
      end;
    end;
  end;
  if tag[set].valid & tag[set].line = line then
    return row[set];
  end;
  return l2_memory[line];
end;

function UnderFill(line: LineId): boolean;
begin
  for e: EntryId do
    if entry[e].active & entry[e].fill & !entry[e].written & entry[e].line = line then
      return true;
    end;
  end;
  return false;
end;

invariant "every line holds its last write somewhere"
  up -> forall l: LineId do UnderFill(l) | Visible(l) = reference[l] end;

invariant "one tile per retry table entry"
  forall i: TableId do forall j: TableId do
    (i != j & table[i].used & table[j].used) -> table[i].tile != table[j].tile
  end end;

invariant "write-back only of a dirty line"
  forall e: EntryId do
    (entry[e].active & entry[e].writeback & !entry[e].fill) ->
      !(tag[entry[e].set].valid & tag[entry[e].set].dirty)
  end;
