-- Filter bank lookup pipeline L1 to L5, one rule per mclk cycle

const
  HOST_COUNT: 2;
  WAYS: 1;
  PLACES: 2;
  PLACE_SLOTS: 7;
  TRACKER_ENTRIES: 2;
  DOWN_DEPTH: 2;
  BUFFER_ROWS: 4;
  SPARE_ROWS: 2;
  WALK_PATIENCE: 4;
  WALK_OTHER_SETS: 0;

  -- Run settings: request kinds, other sets with requests, places that may hold requests of the
  -- modelled set
  SHARED_READS: true;
  OTHER_SETS: 2;
  MODELLED_PLACES: PLACE_SLOTS;
  BACK_PRESSURE: true;
  CHECK_PROGRESS: false;

  -- Longest waits that the checks allow: a request held for room, held while a walk set takes its
  -- turn, and a walk set's wait for a start
  L1_HOLD_LIMIT: 1;
  L1_TURN_HOLD_LIMIT: 3;
  WALK_HOLD_LIMIT: 10;

  -- Seeded faults, each one a rule of the plan left out
  FAULT_NONE: 0;
  FAULT_NO_L4_MATCH: 1;
  FAULT_WALK_OVERTAKES: 2;
  FAULT_PLACE_AT_PARK: 3;
  FAULT_QUEUE_ORDER: 4;
  FAULT_NO_L4_FORWARD: 5;
  FAULT_WALK_NO_TURN: 6;
  FAULT_FOLLOW_STALE: 7;
  FAULT_UNPACED: 8;
  FAULT_FOLLOW_NO_ROOM_WRITE: 9;
  FAULT_WALK_NO_SPARE: 10;
  FAULT: FAULT_NONE;

type
  Host: scalarset(HOST_COUNT);
  Tag: scalarset(TRACKER_ENTRIES);

  -- X (page P) and V (page Q) share the modelled set. A and B stand for lines of two other sets of
  -- the bank, every request to a different line, whose rows are not modelled. SET_WALKED is a set
  -- that only the walk visits.
  Line: enum {LINE_X, LINE_V, LINE_A, LINE_B};
  SetName: enum {SET_MODELLED, SET_A, SET_B, SET_WALKED};
  Page: enum {PAGE_P, PAGE_Q};
  Op: enum {READ_SHARED, READ_OWN, EVICT};
  Way: 0..WAYS-1;
  PlaceIndex: 0..PLACE_SLOTS-1;
  PlaceCount: 0..PLACE_SLOTS;
  HostCount: 0..HOST_COUNT;
  EntryCount: 0..TRACKER_ENTRIES;
  BufferCount: 0..BUFFER_ROWS;
  RowDemand: 0..BUFFER_ROWS+3;
  OtherSets: 0..WALK_OTHER_SETS;

  Entry: record
    valid: boolean;
    line: Line;
    exclusive: boolean;
    present: array[Host] of boolean;
  end;
  Row: array[Way] of Entry;

  BufferRow: record
    modelled: boolean;
    row: Row;
  end;

  Request: record
    host: Host;
    op: Op;
    line: Line;
  end;

  Cause: enum {CAUSE_LINE, CAUSE_PAGE, CAUSE_ORDER, CAUSE_CREDIT};

  -- Places in age order, each holding a request from FIFO read to completion
  Place: record
    request: Request;
    waiting: boolean;
    cause: Cause;
  end;

  Stage: record
    valid: boolean;
    walk: boolean;
    follow: boolean;
    set: SetName;
    place: PlaceIndex;
  end;

  Result: enum {RESULT_COMPLETE, RESULT_WAIT_LINE, RESULT_WAIT_CREDIT, RESULT_WAIT_RECALL,
                RESULT_WALK_DONE, RESULT_WALK_RETRY};
  WalkPhase: enum {WALK_START, WALK_ACTIVE};
  WalkSetState: enum {WALK_SET_TODO, WALK_SET_RUNNING, WALK_SET_DONE};

  TrackerEntry: record
    valid: boolean;
    line: Line;
    page_recall: boolean;
  end;

var
  places: array[PlaceIndex] of Place;
  place_count: PlaceCount;

  l1: Stage;
  l2: Stage;
  l3: Stage;
  l4: Stage;
  l5: Stage;
  l4_row: Row;
  l5_result: Result;

  sram: Row;
  sram_rdata: Row;
  buffer: array[0..BUFFER_ROWS-1] of BufferRow;
  buffer_count: BufferCount;
  reference: Row;

  tracker: array[Tag] of TrackerEntry;
  down_free: 0..DOWN_DEPTH;

  -- The walk's other sets below and above the modelled set. The lowest set left goes first, so a
  -- repeated modelled set goes ahead of the sets above it.
  slot_busy: boolean;
  slot_page: Page;
  walk: WalkPhase;
  walk_modelled: WalkSetState;
  walk_below: OtherSets;
  walk_above: OtherSets;
  walk_overtaken: 0..WALK_PATIENCE;
  walk_wait: 0..WALK_HOLD_LIMIT;
  walk_checked: boolean;

  -- Cycles the request in L1 has been held, and whether a walk set took its turn meanwhile
  l1_hold: 0..L1_TURN_HOLD_LIMIT;
  l1_turn: boolean;

  -- Check result that a held request keeps, used only by FAULT_WALK_OVERTAKES
  l1_passed: boolean;

-- Queries

function PageOf(line: Line): Page;
begin
  if line = LINE_X then
    return PAGE_P;
  end;
  return PAGE_Q;
end;

function Modelled(line: Line): boolean;
begin
  return line = LINE_X | line = LINE_V;
end;

function SetOf(line: Line): SetName;
begin
  if Modelled(line) then
    return SET_MODELLED;
  elsif line = LINE_A then
    return SET_A;
  end;
  return SET_B;
end;

function FreeEntries(): EntryCount;
var count: EntryCount;
begin
  count := 0;
  for t: Tag do
    if !tracker[t].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function LineRecalled(line: Line): boolean;
begin
  return exists t: Tag do tracker[t].valid & tracker[t].line = line end;
end;

function PageRecalled(page: Page): boolean;
begin
  return exists t: Tag do tracker[t].valid & PageOf(tracker[t].line) = page end;
end;

function PageBlocked(line: Line): boolean;
begin
  return slot_busy & slot_page = PageOf(line);
end;

function Holders(entry: Entry): HostCount;
var count: HostCount;
begin
  count := 0;
  for h: Host do
    if entry.present[h] then
      count := count + 1;
    end;
  end;
  return count;
end;

function ModelledPlaces(): PlaceCount;
var count: PlaceCount;
begin
  count := 0;
  for p: PlaceIndex do
    if p < place_count then
      if Modelled(places[p].request.line) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function WaitingCount(): PlaceCount;
var count: PlaceCount;
begin
  count := 0;
  for p: PlaceIndex do
    if p < place_count then
      if places[p].waiting then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function RequestIn(stage: Stage): boolean;
begin
  return stage.valid & !stage.walk;
end;

function LineIn(stage: Stage): Line;
begin
  return places[stage.place].request.line;
end;

function ModelledIn(stage: Stage): boolean;
begin
  return stage.valid & stage.set = SET_MODELLED;
end;

-- A lookup of this set that starts now is a follow of the lookup in L2
function Follows(set: SetName): boolean;
begin
  return l2.valid & l2.set = set & set != SET_WALKED;
end;

function RequestsAfterL1(): 0..4;
var count: 0..4;
begin
  count := 0;
  if RequestIn(l2) then count := count + 1; end;
  if RequestIn(l3) then count := count + 1; end;
  if RequestIn(l4) then count := count + 1; end;
  if RequestIn(l5) then count := count + 1; end;
  return count;
end;

function WalkWants(): boolean;
begin
  return slot_busy & walk = WALK_ACTIVE
       & (walk_below > 0 | walk_modelled = WALK_SET_TODO | walk_above > 0);
end;

function WalkNextSet(): SetName;
begin
  if walk_below = 0 & walk_modelled = WALK_SET_TODO then
    return SET_MODELLED;
  end;
  return SET_WALKED;
end;

function WalkInPipeline(): boolean;
begin
  return (l2.valid & l2.walk) | (l3.valid & l3.walk) | (l4.valid & l4.walk) | (l5.valid & l5.walk);
end;

function WalkFinished(): boolean;
begin
  return slot_busy & walk = WALK_ACTIVE & walk_modelled = WALK_SET_DONE & walk_below = 0
       & walk_above = 0 & !WalkInPipeline();
end;

-- An older request to the line, in the pipeline or waiting
function OlderToLine(place: PlaceIndex): boolean;
begin
  return exists p: PlaceIndex do
    p < place & places[p].request.line = places[place].request.line
    & Modelled(places[place].request.line)
  end;
end;

-- The same, leaving out waiting requests
function OlderToLineInPipeline(place: PlaceIndex): boolean;
begin
  return exists p: PlaceIndex do
    p < place & !places[p].waiting & places[p].request.line = places[place].request.line
    & Modelled(places[place].request.line)
  end;
end;

function PageRequestInPipeline(page: Page): boolean;
begin
  return (RequestIn(l1) & PageOf(LineIn(l1)) = page)
       | (RequestIn(l2) & PageOf(LineIn(l2)) = page)
       | (RequestIn(l3) & PageOf(LineIn(l3)) = page)
       | (RequestIn(l4) & PageOf(LineIn(l4)) = page)
       | (RequestIn(l5) & PageOf(LineIn(l5)) = page);
end;

function Eligible(place: PlaceIndex): boolean;
begin
  if !places[place].waiting then
    return false;
  end;
  if FAULT != FAULT_QUEUE_ORDER & OlderToLine(place) then
    return false;
  end;
  if places[place].cause = CAUSE_CREDIT & FreeEntries() = 0 then
    return false;
  end;
  return !LineRecalled(places[place].request.line) & !PageBlocked(places[place].request.line);
end;

-- Updates

procedure ClearEntry(var entry: Entry);
begin
  entry.valid := false;
  undefine entry.line;
  undefine entry.exclusive;
  for h: Host do
    entry.present[h] := false;
  end;
end;

procedure ClearStage(var stage: Stage);
begin
  stage.valid := false;
  undefine stage.walk;
  undefine stage.follow;
  undefine stage.set;
  undefine stage.place;
end;

procedure Allocate(count: HostCount; line: Line; page_recall: boolean);
var left: HostCount;
begin
  left := count;
  for t: Tag do
    if left > 0 & !tracker[t].valid then
      tracker[t].valid := true;
      tracker[t].line := line;
      tracker[t].page_recall := page_recall;
      left := left - 1;
    end;
  end;
  assert left = 0 "snoops allocated beyond the free entries";
end;

procedure RemovePlace(place: PlaceIndex);
begin
  for p: PlaceIndex do
    if p >= place & p + 1 < place_count then
      places[p] := places[p + 1];
    end;
  end;
  place_count := place_count - 1;
  undefine places[place_count];
  if RequestIn(l1) & l1.place > place then l1.place := l1.place - 1; end;
  if RequestIn(l2) & l2.place > place then l2.place := l2.place - 1; end;
  if RequestIn(l3) & l3.place > place then l3.place := l3.place - 1; end;
  if RequestIn(l4) & l4.place > place then l4.place := l4.place - 1; end;
  if RequestIn(l5) & l5.place > place then l5.place := l5.place - 1; end;
end;

-- L4 for a request: effect on the row, snoops and result
procedure RequestLookup(request: Request; var row: Row; var result: Result;
                        var snoops: HostCount; var recalled: Line);
var hit: boolean;
    way: Way;
    need: HostCount;
begin
  snoops := 0;
  undefine recalled;
  hit := false;
  for w: Way do
    if !hit & row[w].valid & row[w].line = request.line then
      hit := true;
      way := w;
    end;
  end;

  if FAULT != FAULT_NO_L4_MATCH & LineRecalled(request.line) then
    result := RESULT_WAIT_LINE;
    return;
  end;

  -- evict
  if request.op = EVICT then
    if hit then
      row[way].present[request.host] := false;
      if Holders(row[way]) = 0 then
        ClearEntry(row[way]);
      end;
    end;
    result := RESULT_COMPLETE;
    return;
  end;

  -- read hit
  if hit then
    need := 0;
    if request.op = READ_OWN | row[way].exclusive then
      for h: Host do
        if h != request.host & row[way].present[h] then
          need := need + 1;
        end;
      end;
    end;
    if need > FreeEntries() then
      result := RESULT_WAIT_CREDIT;
      return;
    end;
    if need > 0 then
      snoops := need;
      recalled := request.line;
      for h: Host do
        if h != request.host then
          row[way].present[h] := false;
        end;
      end;
      if Holders(row[way]) = 0 then
        ClearEntry(row[way]);
      end;
      result := RESULT_WAIT_RECALL;
      return;
    end;
    row[way].present[request.host] := true;
    row[way].exclusive := request.op = READ_OWN;
    result := RESULT_COMPLETE;
    return;
  end;

  -- read miss: a free way, else the victim way 0
  way := 0;
  for w: Way do
    if !row[w].valid then
      way := w;
    end;
  end;
  if row[way].valid then
    need := Holders(row[way]);
    if need > FreeEntries() then
      result := RESULT_WAIT_CREDIT;
      return;
    end;
    snoops := need;
    recalled := row[way].line;
  end;
  ClearEntry(row[way]);
  row[way].valid := true;
  row[way].line := request.line;
  row[way].exclusive := request.op = READ_OWN;
  row[way].present[request.host] := true;
  result := RESULT_COMPLETE;
end;

-- L4 for a walk set: the page's entries leave the row, one snoop per holder
procedure WalkLookup(var row: Row; var result: Result; var snoops: HostCount; var recalled: Line);
var need: HostCount;
begin
  need := 0;
  undefine recalled;
  for w: Way do
    if row[w].valid & PageOf(row[w].line) = slot_page then
      need := need + Holders(row[w]);
      recalled := row[w].line;
    end;
  end;
  if need > FreeEntries() then
    snoops := 0;
    result := RESULT_WALK_RETRY;
    return;
  end;
  snoops := need;
  for w: Way do
    if row[w].valid & PageOf(row[w].line) = slot_page then
      ClearEntry(row[w]);
    end;
  end;
  result := RESULT_WALK_DONE;
end;

-- One mclk cycle of the bank, its L1 head register and its walk
procedure Clock(arrival: boolean; incoming: Request);
var
  result: Result;
  new_row: Row;
  writes: boolean;
  snoops: HostCount;
  recalled: Line;
  forwarded: Row;
  modelled_write: boolean;
  newest: 0..BUFFER_ROWS;
  reads: boolean;
  port_busy: boolean;
  pops: boolean;
  demand: RowDemand;
  ready: boolean;
  walk_room: boolean;
  down_room: boolean;
  l1_blocked: boolean;
  l1_cause: Cause;
  l1_wants: boolean;
  l1_follows: boolean;
  l1_moves: boolean;
  l1_parks: boolean;
  walk_wants: boolean;
  walk_turn: boolean;
  walk_moves: boolean;
  walk_set: SetName;
  walk_follows: boolean;
  walk_starts: boolean;
  frozen: boolean;
  l5_parks: boolean;
  completed: boolean;
  completed_place: PlaceIndex;
  replay: boolean;
  replay_place: PlaceIndex;
  next_l1: Stage;
begin
  -- L5 result needs a wait-queue place in the fault that books places only at park time
  l5_parks := RequestIn(l5) & l5_result != RESULT_COMPLETE;
  frozen := FAULT = FAULT_PLACE_AT_PARK & l5_parks & WaitingCount() >= PLACES;
  if frozen then
    return;
  end;

  -- L4: compare, new row, repeated tracker match, snoops
  writes := false;
  snoops := 0;
  undefine recalled;
  undefine result;
  undefine new_row;
  if l4.valid & !ModelledIn(l4) then
    if l4.walk then
      -- the walk's other sets are taken to hold lines of the page
      writes := true;
      result := RESULT_WALK_DONE;
    else
      writes := places[l4.place].request.op != EVICT;
      result := RESULT_COMPLETE;
    end;
  elsif l4.valid then
    assert l4_row = reference "lookup used a row older than the last update of its set";
    new_row := l4_row;
    if l4.walk then
      WalkLookup(new_row, result, snoops, recalled);
      if result = RESULT_WALK_DONE then
        walk_checked := true;
      end;
    else
      RequestLookup(places[l4.place].request, new_row, result, snoops, recalled);
      if result != RESULT_WAIT_LINE & result != RESULT_WAIT_CREDIT then
        assert !LineRecalled(LineIn(l4)) "request took effect while its line was under recall";
        assert !(slot_busy & slot_page = PageOf(LineIn(l4)) & walk_checked)
          "request took effect after the walk of its page";
        assert !OlderToLine(l4.place) "request took effect before an older one to its line";
      end;
    end;
    writes := new_row != l4_row;
  end;
  modelled_write := writes & ModelledIn(l4);

  -- L3: the L4 row register takes the row that L4 writes, else for a follow the row of L4, else the
  -- youngest buffer row of the set, else the SRAM output
  undefine forwarded;
  if ModelledIn(l3) then
    newest := 0;
    for b: 0..BUFFER_ROWS-1 do
      if b < buffer_count then
        if buffer[b].modelled then
          newest := b + 1;
        end;
      end;
    end;
    if modelled_write & FAULT != FAULT_NO_L4_FORWARD then
      forwarded := new_row;
    elsif l3.follow & FAULT != FAULT_FOLLOW_STALE then
      forwarded := l4_row;
    elsif newest > 0 then
      forwarded := buffer[newest - 1].row;
    else
      if FAULT = FAULT_FOLLOW_STALE then
        assert !isundefined(sram_rdata[0].valid) "lookup took the SRAM output of another set";
      else
        assert !isundefined(sram_rdata[0].valid) "SRAM output used in a cycle after no read";
      end;
      forwarded := sram_rdata;
    end;
  end;

  -- SRAM port: a lookup in L2 reads unless it is a follow, otherwise the buffer writes its oldest row
  reads := l2.valid & !l2.follow;
  port_busy := reads | (l2.valid & FAULT = FAULT_FOLLOW_NO_ROOM_WRITE);
  pops := !port_busy & buffer_count > 0;

  -- Buffer room: ready counts the rows left after this cycle's write and the lookups in L2 to L4.
  -- walk_room leaves out L2 but keeps the spare rows free.
  demand := buffer_count - (pops ? 1 : 0) + (l3.valid ? 1 : 0) + (l4.valid ? 1 : 0);
  if FAULT = FAULT_UNPACED then
    ready := demand <= BUFFER_ROWS;
  else
    ready := demand + (l2.valid ? 1 : 0) <= BUFFER_ROWS;
  end;
  if FAULT = FAULT_WALK_NO_SPARE then
    walk_room := demand <= BUFFER_ROWS;
  else
    walk_room := demand <= BUFFER_ROWS - SPARE_ROWS;
  end;
  down_room := !BACK_PRESSURE | down_free >= RequestsAfterL1() + 1;

  -- L1 checks
  l1_blocked := false;
  undefine l1_cause;
  if RequestIn(l1) & !(FAULT = FAULT_WALK_OVERTAKES & l1_passed) then
    if LineRecalled(LineIn(l1)) then
      l1_blocked := true;
      l1_cause := CAUSE_LINE;
    elsif PageBlocked(LineIn(l1)) then
      l1_blocked := true;
      l1_cause := CAUSE_PAGE;
    elsif (FAULT = FAULT_QUEUE_ORDER & OlderToLineInPipeline(l1.place))
        | (FAULT != FAULT_QUEUE_ORDER & OlderToLine(l1.place)) then
      l1_blocked := true;
      l1_cause := CAUSE_ORDER;
    end;
  end;
  l1_parks := l1_blocked & (FAULT != FAULT_PLACE_AT_PARK | WaitingCount() < PLACES);

  -- Start: the request with room or as a follow, a walk set that has been overtaken 4 times with
  -- room, or any other walk set that no request stops and that leaves the spare rows. A walk set
  -- that waits for its turn stops follows.
  walk_wants := WalkWants();
  walk_turn := walk_wants & walk_overtaken = WALK_PATIENCE & FAULT != FAULT_WALK_NO_TURN;
  l1_wants := RequestIn(l1) & !l1_blocked & down_room;
  l1_follows := RequestIn(l1) & Follows(l1.set);
  walk_moves := walk_wants & (walk_turn ? ready : walk_room) & (walk_turn | !l1_wants);
  l1_moves := l1_wants & (ready | (l1_follows & !walk_turn)) & !walk_moves;
  undefine walk_set;
  walk_follows := false;
  if walk_moves then
    walk_set := WalkNextSet();
    walk_follows := Follows(walk_set);
  end;
  walk_starts := slot_busy & walk = WALK_START
               & (FAULT = FAULT_WALK_OVERTAKES | !PageRequestInPipeline(slot_page));

  -- Waits without a cause in the tracker, a slot or the downstream FIFO
  if l1_wants & !l1_moves then
    if l1_turn | (walk_moves & walk_turn) then
      assert l1_hold < L1_TURN_HOLD_LIMIT "request held in L1 beyond the limit with a walk set's turn";
    else
      assert l1_hold < L1_HOLD_LIMIT "request held in L1 beyond the limit";
    end;
    l1_hold := l1_hold + 1;
  else
    l1_hold := 0;
  end;
  if walk_wants & !walk_moves then
    assert walk_wait < WALK_HOLD_LIMIT "walk set waited for a start beyond the limit";
  end;

  -- Head register for the next cycle: oldest eligible waiting request, else the FIFO
  replay := false;
  undefine replay_place;
  for p: PlaceIndex do
    if !replay & p < place_count then
      if Eligible(p) then
        replay := true;
        replay_place := p;
      end;
    end;
  end;

  -- L5: completion push, wait-queue entry or walk result
  completed := false;
  undefine completed_place;
  if l5.valid then
    if l5.walk then
      if l5.set = SET_MODELLED then
        if l5_result = RESULT_WALK_DONE then
          walk_modelled := WALK_SET_DONE;
        else
          walk_modelled := WALK_SET_TODO;
        end;
      end;
    elsif l5_result = RESULT_COMPLETE then
      assert down_free > 0 "completion pushed into a full downstream FIFO";
      if BACK_PRESSURE then
        down_free := down_free - 1;
      end;
      completed := true;
      completed_place := l5.place;
    else
      places[l5.place].waiting := true;
      if l5_result = RESULT_WAIT_CREDIT then
        places[l5.place].cause := CAUSE_CREDIT;
      else
        places[l5.place].cause := CAUSE_LINE;
      end;
    end;
  end;

  -- L4 to L5: new row into the write buffer and the reference, snoops into the tracker
  if l4.valid then
    if snoops > 0 then
      Allocate(snoops, recalled, l4.walk);
    end;
    if modelled_write then
      reference := new_row;
    end;
  end;

  -- SRAM access and write buffer. The SRAM output holds its last read, which only the stale follow
  -- fault can use.
  if reads & ModelledIn(l2) then
    sram_rdata := sram;
  elsif reads | FAULT != FAULT_FOLLOW_STALE then
    undefine sram_rdata;
  end;
  if pops then
    if buffer[0].modelled then
      sram := buffer[0].row;
    end;
    for b: 0..BUFFER_ROWS-1 do
      if b + 1 < buffer_count then
        buffer[b] := buffer[b + 1];
      end;
    end;
    buffer_count := buffer_count - 1;
    undefine buffer[buffer_count];
  end;
  if writes then
    assert buffer_count < BUFFER_ROWS "write buffer overflow";
    buffer[buffer_count].modelled := modelled_write;
    if modelled_write then
      buffer[buffer_count].row := new_row;
    else
      undefine buffer[buffer_count].row;
    end;
    buffer_count := buffer_count + 1;
  end;

  -- Pipeline advance
  l5 := l4;
  if l4.valid then
    l5_result := result;
  else
    undefine l5_result;
  end;
  l4 := l3;
  undefine l4.follow;
  l4_row := forwarded;
  l3 := l2;
  if l1_moves then
    l2 := l1;
    l2.follow := l1_follows;
  elsif walk_moves then
    l2.valid := true;
    l2.walk := true;
    l2.follow := walk_follows;
    l2.set := walk_set;
    undefine l2.place;
  else
    ClearStage(l2);
  end;

  -- Walk: the set taken, its wait in cycles and the request starts that overtake it
  if walk_moves then
    if walk_below > 0 then
      walk_below := walk_below - 1;
    elsif walk_modelled = WALK_SET_TODO then
      walk_modelled := WALK_SET_RUNNING;
    else
      walk_above := walk_above - 1;
    end;
    walk_wait := 0;
    walk_overtaken := 0;
  elsif walk_wants then
    walk_wait := walk_wait + 1;
    if l1_moves & walk_overtaken < WALK_PATIENCE then
      walk_overtaken := walk_overtaken + 1;
    end;
  elsif slot_busy then
    walk_wait := 0;
  end;
  if walk_starts then
    walk := WALK_ACTIVE;
  end;

  -- L1: park, hold or load
  ClearStage(next_l1);
  if RequestIn(l1) & !l1_moves & !l1_parks then
    next_l1 := l1;
    l1_turn := l1_turn | (walk_moves & walk_turn);
    if FAULT = FAULT_WALK_OVERTAKES then
      l1_passed := !l1_blocked;
    end;
  else
    l1_turn := false;
    l1_passed := false;
    if l1_parks then
      places[l1.place].waiting := true;
      places[l1.place].cause := l1_cause;
    end;
    if replay then
      places[replay_place].waiting := false;
      undefine places[replay_place].cause;
      next_l1.valid := true;
      next_l1.walk := false;
      next_l1.set := SetOf(places[replay_place].request.line);
      next_l1.place := replay_place;
    elsif arrival & ((FAULT != FAULT_PLACE_AT_PARK & place_count - (completed ? 1 : 0) < PLACES)
                   | (FAULT = FAULT_PLACE_AT_PARK & WaitingCount() < PLACES)) then
      places[place_count].request := incoming;
      places[place_count].waiting := false;
      undefine places[place_count].cause;
      next_l1.valid := true;
      next_l1.walk := false;
      next_l1.set := SetOf(incoming.line);
      next_l1.place := place_count;
      place_count := place_count + 1;
    end;
  end;
  l1 := next_l1;

  if completed then
    RemovePlace(completed_place);
  end;
end;

startstate
begin
  undefine places;
  place_count := 0;
  ClearStage(l1);
  ClearStage(l2);
  ClearStage(l3);
  ClearStage(l4);
  ClearStage(l5);
  undefine l4_row;
  undefine l5_result;
  for w: Way do
    ClearEntry(sram[w]);
    ClearEntry(reference[w]);
  end;
  undefine sram_rdata;
  undefine buffer;
  buffer_count := 0;
  for t: Tag do
    tracker[t].valid := false;
    undefine tracker[t].line;
    undefine tracker[t].page_recall;
  end;
  down_free := DOWN_DEPTH;
  slot_busy := false;
  undefine slot_page;
  undefine walk;
  undefine walk_modelled;
  undefine walk_below;
  undefine walk_above;
  undefine walk_overtaken;
  undefine walk_wait;
  walk_checked := false;
  l1_hold := 0;
  l1_turn := false;
  l1_passed := false;
end;

-- mclk cycles

rule "cycle, FIFO empty"
  true
==>
var none: Request;
begin
  undefine none;
  Clock(false, none);
end;

ruleset h: Host; op: Op; x: Line do
  rule "cycle, FIFO head"
    (SHARED_READS | op != READ_SHARED)
    & ((Modelled(x) & ModelledPlaces() < MODELLED_PLACES)
       | (x = LINE_A & OTHER_SETS >= 1 & op = READ_OWN) | (x = LINE_B & OTHER_SETS = 2 & op = READ_OWN))
  ==>
  var request: Request;
  begin
    request.host := h;
    request.op := op;
    request.line := x;
    if !Modelled(x) then
      undefine request.host;
    end;
    Clock(true, request);
  end;
end;

-- Tracker, link and sequencer between cycles

ruleset t: Tag do
  rule "snoop finishes"
    tracker[t].valid
  ==>
  begin
    tracker[t].valid := false;
    undefine tracker[t].line;
    undefine tracker[t].page_recall;
  end;
end;

rule "host takes a completion"
  down_free < DOWN_DEPTH
==>
begin
  down_free := down_free + 1;
end;

-- The modelled set lies anywhere among the sets that the walk visits
ruleset p: Page; below: OtherSets do
  rule "slot takes command"
    !slot_busy
  ==>
  begin
    slot_busy := true;
    slot_page := p;
    walk := WALK_START;
    walk_modelled := WALK_SET_TODO;
    walk_below := below;
    walk_above := WALK_OTHER_SETS - below;
    walk_overtaken := 0;
    walk_wait := 0;
    walk_checked := false;
  end;
end;

-- Fill, drain and commit follow once no snoop of the page is open
rule "slot commits"
  WalkFinished() & !PageRecalled(slot_page)
==>
begin
  slot_busy := false;
  undefine slot_page;
  undefine walk;
  undefine walk_modelled;
  undefine walk_below;
  undefine walk_above;
  undefine walk_overtaken;
  undefine walk_wait;
  walk_checked := false;
end;

-- Progress

liveness "every request and walk completes"
  !CHECK_PROGRESS | (place_count = 0 & !slot_busy);
