-- Bank pipeline model, one bank cycle by cycle

const
  LINES: 2;
  SETS: 1;
  ENTRIES: 1;
  WAITERS: 2;
  WAIT_LIMIT: 1;

type
  LineId: 0..LINES-1;
  SetId: 0..SETS-1;
  Half: 0..1;
  EntryId: 0..ENTRIES-1;
  WaiterId: 0..WAITERS-1;
  WaiterCount: 0..WAITERS;
  Value: 0..1;
  Wait: 0..WAIT_LIMIT;

  Op: enum { LOOKUP, UPDATE, FLUSH, INVALIDATE };

  Request: record
    valid: boolean;
    work: boolean;
    op: Op;
    line: LineId;
    odd: Half;
    data: Value;
  end;

  TagRow: record
    valid: boolean;
    dirty: boolean;
    line: LineId;
  end;

  -- H2 register: the request and what the SRAM returned for it
  Stage: record
    request: Request;
    tag: TagRow;
    row: Value;
  end;

  -- one write buffer entry per set, rows and tag merged
  BufferEntry: record
    row_valid: array [Half] of boolean;
    row: array [Half] of Value;
    tag_valid: boolean;
    tag: TagRow;
  end;

  Waiter: record
    work: boolean;
    op: Op;
    odd: Half;
    data: Value;
    expect: Value;
  end;

  MissEntry: record
    active: boolean;
    set: SetId;
    fill: boolean;
    line: LineId;
    read_sent: boolean;
    filled: boolean;
    fill_rows: array [Half] of Value;
    written: boolean;
    writeback: boolean;
    victim: LineId;
    victim_read: boolean;
    victim_rows: array [Half] of Value;
    write_sent: boolean;
    acked: boolean;
    waiters: array [WaiterId] of Waiter;
    count: WaiterCount;
  end;

  Touched: record
    tag: array [SetId] of boolean;
    row: array [SetId] of array [Half] of boolean;
  end;

  L2Read: record
    pending: boolean;
    line: LineId;
  end;

  L2Write: record
    pending: boolean;
    line: LineId;
    rows: array [Half] of Value;
  end;

  Work: record
    valid: boolean;
    sent: boolean;
    line: LineId;
    odd: Half;
    data: Value;
  end;

var
  stopped: boolean;
  h1: Request;
  h2: Stage;
  tag: array [SetId] of TagRow;
  row: array [SetId] of array [Half] of Value;
  buffer: array [SetId] of BufferEntry;
  entry: array [EntryId] of MissEntry;
  work: Work;
  waited: Wait;
  need_cycle: boolean;

  l2_read: array [EntryId] of L2Read;
  l2_write: array [EntryId] of L2Write;
  l2_memory: array [LineId] of array [Half] of Value;

  -- metadata of each tile in grant order
  reference: array [LineId] of array [Half] of Value;

-- Helpers

function SetOf(line: LineId): SetId;
begin
  return 0;
end;

function ForwardTag(set: SetId; read: TagRow): TagRow;
begin
  if buffer[set].tag_valid then
    return buffer[set].tag;
  end;
  return read;
end;

function ForwardRow(set: SetId; odd: Half; read: Value): Value;
begin
  if buffer[set].row_valid[odd] then
    return buffer[set].row[odd];
  end;
  return read;
end;

function BufferHolds(set: SetId): boolean;
begin
  return buffer[set].tag_valid | buffer[set].row_valid[0] | buffer[set].row_valid[1];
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

function VictimReadReady(e: EntryId): boolean;
begin
  return entry[e].active & entry[e].writeback & !entry[e].victim_read;
end;

function FillReady(e: EntryId): boolean;
begin
  return entry[e].active & entry[e].filled & !entry[e].written
    & (!entry[e].writeback | entry[e].victim_read)
    & !BufferHolds(entry[e].set);
end;

function Housekeeping(): boolean;
begin
  for e: EntryId do
    if VictimReadReady(e) | FillReady(e) then
      return true;
    end;
  end;
  for s: SetId do
    if buffer[s].tag_valid then
      return true;
    end;
  end;
  return false;
end;

function Quiet(): boolean;
begin
  for e: EntryId do
    if entry[e].active then
      return false;
    end;
  end;
  return !h1.valid & !h2.request.valid & !work.valid;
end;

procedure ClearRequest(var request: Request);
begin
  request.valid := false;
  request.work := false;
  undefine request.op;
  undefine request.line;
  undefine request.odd;
  undefine request.data;
end;

procedure ClearEntry(e: EntryId);
begin
  entry[e].active := false;
  undefine entry[e].set;
  entry[e].fill := false;
  undefine entry[e].line;
  entry[e].read_sent := false;
  entry[e].filled := false;
  undefine entry[e].fill_rows;
  entry[e].written := false;
  entry[e].writeback := false;
  undefine entry[e].victim;
  entry[e].victim_read := false;
  undefine entry[e].victim_rows;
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

procedure WorkDone();
begin
  assert work.valid & work.sent "work result without work";
  work.valid := false;
  work.sent := false;
  undefine work.line;
  undefine work.odd;
  undefine work.data;
end;

procedure Answer(waiter: Waiter; value: Value);
begin
  if waiter.op = LOOKUP then
    assert value = waiter.expect "LOOKUP does not return the last write in grant order";
  end;
  if waiter.work then
    WorkDone();
  end;
end;

procedure BufferTag(set: SetId; valid: boolean; dirty: boolean; line: LineId; var touched: Touched);
begin
  touched.tag[set] := true;
  buffer[set].tag_valid := true;
  buffer[set].tag.valid := valid;
  buffer[set].tag.dirty := dirty;
  if valid then
    buffer[set].tag.line := line;
  else
    undefine buffer[set].tag.line;
  end;
end;

-- H2: tag compare, hit or miss, miss queue and write buffer

procedure Decide(var touched: Touched);
var request: Request;
    set: SetId;
    current: TagRow;
    join: 0..ENTRIES;
    held: boolean;
    free: 0..ENTRIES;
    waiter: Waiter;
    busy: boolean;
begin
  request := h2.request;
  set := SetOf(request.line);
  current := ForwardTag(set, h2.tag);
  busy := false;

  waiter.work := request.work;
  waiter.op := request.op;
  waiter.odd := request.odd;
  undefine waiter.data;
  undefine waiter.expect;

  join := ENTRIES;
  held := false;
  for e: EntryId do
    if entry[e].active & entry[e].set = set then
      if entry[e].fill & !entry[e].written & entry[e].line = request.line then
        join := e;
      else
        held := true;
      end;
    end;
  end;

  if join < ENTRIES then
    if (request.op = LOOKUP | request.op = UPDATE) & entry[join].count < WAITERS then
      if request.op = UPDATE then
        waiter.data := request.data;
        reference[request.line][request.odd] := request.data;
      else
        waiter.expect := reference[request.line][request.odd];
      end;
      entry[join].waiters[entry[join].count] := waiter;
      entry[join].count := entry[join].count + 1;
    else
      busy := true;
    end;

  elsif held then
    busy := true;

  elsif current.valid & current.line = request.line then
    free := FreeEntry();
    switch request.op
    case LOOKUP:
      assert ForwardRow(set, request.odd, h2.row) = reference[request.line][request.odd]
        "LOOKUP hit does not return the last write in grant order";
      if request.work then
        WorkDone();
      end;
    case UPDATE:
      buffer[set].row_valid[request.odd] := true;
      buffer[set].row[request.odd] := request.data;
      touched.row[set][request.odd] := true;
      if !current.dirty then
        BufferTag(set, true, true, request.line, touched);
      end;
      reference[request.line][request.odd] := request.data;
      if request.work then
        WorkDone();
      end;
    case FLUSH, INVALIDATE:
      if current.dirty then
        if free = ENTRIES then
          busy := true;
        else
          entry[free].active := true;
          entry[free].set := set;
          entry[free].writeback := true;
          entry[free].victim := request.line;
        end;
      end;
      if !busy then
        if request.op = INVALIDATE then
          BufferTag(set, false, false, request.line, touched);
        elsif current.dirty then
          BufferTag(set, true, false, request.line, touched);
        end;
      end;
    end;

  elsif request.op = FLUSH | request.op = INVALIDATE then
    -- not cached, nothing to do

  else
    free := FreeEntry();
    if free = ENTRIES then
      busy := true;
    else
      entry[free].active := true;
      entry[free].set := set;
      entry[free].fill := true;
      entry[free].line := request.line;
      if current.valid & current.dirty then
        entry[free].writeback := true;
        entry[free].victim := current.line;
      end;
      if request.op = UPDATE then
        waiter.data := request.data;
        reference[request.line][request.odd] := request.data;
      else
        waiter.expect := reference[request.line][request.odd];
      end;
      entry[free].waiters[0] := waiter;
      entry[free].count := 1;
    end;
  end;

  if busy & request.work then
    work.sent := false;
  end;
end;

-- One clock cycle, with the grant for the next cycle chosen by the rule.
-- Housekeeping is chosen from the registers at the start of the cycle and
-- applied after H2, as the RTL does at the clock edge.

procedure Cycle(grant: Request);
var tag_free: boolean;
    array_free: array [Half] of boolean;
    next: Stage;
    saved_buffer: array [SetId] of BufferEntry;
    saved_entry: array [EntryId] of MissEntry;
    touched: Touched;
    fill: 0..ENTRIES;
    victim: 0..ENTRIES;
    tag_drain: 0..SETS;
    row_drain: array [Half] of 0..SETS;
    dirty: boolean;
    set: SetId;
    waiter: Waiter;
begin
  -- SRAM ports this cycle
  tag_free := !h1.valid;
  array_free[0] := !(h1.valid & h1.op = LOOKUP & h1.odd = 0);
  array_free[1] := !(h1.valid & h1.op = LOOKUP & h1.odd = 1);

  -- H1 reads the SRAM for the next stage
  ClearRequest(next.request);
  undefine next.tag;
  undefine next.row;
  if h1.valid then
    next.request := h1;
    set := SetOf(h1.line);
    next.tag := tag[set];
    if h1.op = LOOKUP & tag[set].valid then
      next.row := row[set][h1.odd];
    end;
  end;

  -- housekeeping in priority order
  saved_buffer := buffer;
  saved_entry := entry;
  fill := ENTRIES;
  victim := ENTRIES;
  tag_drain := SETS;
  -- A fill waits while H2 holds a request of its set, because that request
  -- would join the entry after its waiters were answered.
  for e: EntryId do
    if fill = ENTRIES & tag_free & array_free[0] & array_free[1] & FillReady(e)
       & !(h2.request.valid & SetOf(h2.request.line) = entry[e].set) then
      fill := e;
    end;
  end;
  for e: EntryId do
    if fill = ENTRIES & victim = ENTRIES & array_free[0] & array_free[1] & VictimReadReady(e) then
      victim := e;
    end;
  end;
  for s: SetId do
    if fill = ENTRIES & victim = ENTRIES & tag_drain = SETS & tag_free & buffer[s].tag_valid then
      tag_drain := s;
    end;
  end;
  if fill < ENTRIES | victim < ENTRIES then
    array_free[0] := false;
    array_free[1] := false;
  end;
  for odd: Half do
    row_drain[odd] := SETS;
    for s: SetId do
      if row_drain[odd] = SETS & array_free[odd] & buffer[s].row_valid[odd] then
        row_drain[odd] := s;
      end;
    end;
  end;

  -- H2 decides against the miss queue and the write buffer
  for s: SetId do
    touched.tag[s] := false;
    touched.row[s][0] := false;
    touched.row[s][1] := false;
  end;
  if h2.request.valid then
    Decide(touched);
  end;

  -- clock edge
  if fill < ENTRIES then
    assert entry[fill].count = saved_entry[fill].count
      "request joined a miss entry in the cycle of its fill and is never answered";
    set := saved_entry[fill].set;
    dirty := false;
    for odd: Half do
      row[set][odd] := saved_entry[fill].fill_rows[odd];
    end;
    for w: WaiterId do
      if w < saved_entry[fill].count then
        waiter := saved_entry[fill].waiters[w];
        if waiter.op = UPDATE then
          row[set][waiter.odd] := waiter.data;
          dirty := true;
        end;
        Answer(waiter, row[set][waiter.odd]);
      end;
    end;
    tag[set].valid := true;
    tag[set].dirty := dirty;
    tag[set].line := saved_entry[fill].line;
    entry[fill].written := true;
    undefine entry[fill].waiters;
    entry[fill].count := 0;
    TryFree(fill);
  end;

  if victim < ENTRIES then
    set := saved_entry[victim].set;
    for odd: Half do
      if saved_buffer[set].row_valid[odd] then
        entry[victim].victim_rows[odd] := saved_buffer[set].row[odd];
      else
        entry[victim].victim_rows[odd] := row[set][odd];
      end;
    end;
    entry[victim].victim_read := true;
  end;

  if tag_drain < SETS then
    tag[tag_drain] := saved_buffer[tag_drain].tag;
    if !touched.tag[tag_drain] then
      buffer[tag_drain].tag_valid := false;
      undefine buffer[tag_drain].tag;
    end;
  end;

  for odd: Half do
    if row_drain[odd] < SETS then
      row[row_drain[odd]][odd] := saved_buffer[row_drain[odd]].row[odd];
      if !touched.row[row_drain[odd]][odd] then
        buffer[row_drain[odd]].row_valid[odd] := false;
        undefine buffer[row_drain[odd]].row[odd];
      end;
    end;
  end;

  -- throttle when bank work has waited
  if (Housekeeping() | (work.valid & !work.sent)) & grant.valid then
    if waited < WAIT_LIMIT then
      waited := waited + 1;
    end;
  else
    waited := 0;
  end;

  -- advance
  h2 := next;
  if grant.valid then
    h1 := grant;
  elsif work.valid & !work.sent & !Housekeeping() then
    h1.valid := true;
    h1.work := true;
    h1.op := UPDATE;
    h1.line := work.line;
    h1.odd := work.odd;
    h1.data := work.data;
    work.sent := true;
  else
    ClearRequest(h1);
  end;
  need_cycle := waited >= WAIT_LIMIT;
end;

startstate "after sweep"
begin
  stopped := false;
  ClearRequest(h1);
  ClearRequest(h2.request);
  undefine h2.tag;
  undefine h2.row;
  for s: SetId do
    tag[s].valid := false;
    tag[s].dirty := false;
    undefine tag[s].line;
    undefine row[s];
    buffer[s].row_valid[0] := false;
    buffer[s].row_valid[1] := false;
    undefine buffer[s].row;
    buffer[s].tag_valid := false;
    undefine buffer[s].tag;
  end;
  for e: EntryId do
    ClearEntry(e);
    l2_read[e].pending := false;
    undefine l2_read[e].line;
    l2_write[e].pending := false;
    undefine l2_write[e].line;
    undefine l2_write[e].rows;
  end;
  work.valid := false;
  work.sent := false;
  undefine work.line;
  undefine work.odd;
  undefine work.data;
  waited := 0;
  need_cycle := false;
  for l: LineId do
    for odd: Half do
      l2_memory[l][odd] := 0;
      reference[l][odd] := 0;
    end;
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

-- Cycles

rule "idle cycle"
  true
==>
var grant: Request;
begin
  ClearRequest(grant);
  Cycle(grant);
end;

ruleset op: Op; line: LineId; odd: Half; data: Value do
  rule "client granted"
    !stopped & !need_cycle & (op != UPDATE | data = 1) & (op = LOOKUP | op = UPDATE | odd = 0)
    & (line = 0 | odd = 0)
  ==>
  var grant: Request;
  begin
    grant.valid := true;
    grant.work := false;
    grant.op := op;
    grant.line := line;
    grant.odd := odd;
    if op = UPDATE then
      grant.data := data;
    else
      undefine grant.data;
    end;
    Cycle(grant);
  end;
end;

-- Internal work source, a record of one tile

rule "record posted"
  !stopped & !work.valid
==>
begin
  work.valid := true;
  work.sent := false;
  work.line := 0;
  work.odd := 0;
  work.data := 0;
end;

-- L2 port, any order

ruleset e: EntryId do
  rule "L2 takes read"
    entry[e].active & entry[e].fill & !entry[e].read_sent
  ==>
  begin
    assert !l2_read[e].pending "second read outstanding for one entry id";
    l2_read[e].pending := true;
    l2_read[e].line := entry[e].line;
    entry[e].read_sent := true;
  end;

  rule "L2 takes write"
    entry[e].active & entry[e].writeback & entry[e].victim_read & !entry[e].write_sent
  ==>
  begin
    assert !l2_write[e].pending "second write outstanding for one entry id";
    l2_write[e].pending := true;
    l2_write[e].line := entry[e].victim;
    l2_write[e].rows := entry[e].victim_rows;
    entry[e].write_sent := true;
  end;

  rule "L2 read response"
    l2_read[e].pending
  ==>
  begin
    assert entry[e].active & entry[e].fill & entry[e].read_sent & !entry[e].filled
      "read response for an entry without a read";
    entry[e].filled := true;
    entry[e].fill_rows := l2_memory[l2_read[e].line];
    l2_read[e].pending := false;
    undefine l2_read[e].line;
  end;

  rule "L2 write acknowledge"
    l2_write[e].pending
  ==>
  begin
    assert entry[e].active & entry[e].writeback & entry[e].write_sent & !entry[e].acked
      "write acknowledge for an entry without a write";
    l2_memory[l2_write[e].line] := l2_write[e].rows;
    entry[e].acked := true;
    l2_write[e].pending := false;
    undefine l2_write[e].line;
    undefine l2_write[e].rows;
    TryFree(e);
  end;
end;

-- Properties

function Visible(line: LineId; odd: Half): Value;
var set: SetId;
    current: TagRow;
begin
  set := SetOf(line);
  for e: EntryId do
    if entry[e].active & entry[e].writeback & entry[e].victim = line & !entry[e].acked then
      if entry[e].victim_read then
        return entry[e].victim_rows[odd];
      end;
      return ForwardRow(set, odd, row[set][odd]);
    end;
  end;
  current := ForwardTag(set, tag[set]);
  if current.valid & current.line = line then
    return ForwardRow(set, odd, row[set][odd]);
  end;
  return l2_memory[line][odd];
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

invariant "every tile holds its last write somewhere"
  forall l: LineId do forall odd: Half do
    UnderFill(l) | Visible(l, odd) = reference[l][odd]
  end end;
