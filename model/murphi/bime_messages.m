-- Message model of the filter, tracker, page slot and link channels

const
  HOST_COUNT: 2;
  TRACKER_ENTRIES: 2;
  WAIT_DEPTH: 2;
  DOWN_DEPTH: 1;

  -- Seeded faults, each one a rule of the specification left out
  FAULT_NONE: 0;
  FAULT_SNOOP_EARLY: 1;
  FAULT_EVICT_EARLY: 2;
  FAULT_CLEAN_EARLY: 3;
  FAULT_FREE_EARLY: 4;
  FAULT_QUEUE_ORDER: 5;
  FAULT_FILL_EARLY: 6;
  FAULT_WALK_WAITS_QUEUE: 7;
  FAULT: FAULT_NONE;

  -- With false, an order fault shows as the damage it does to the filter
  CHECK_ORDER: true;

type
  Host: scalarset(HOST_COUNT);
  Tag: scalarset(TRACKER_ENTRIES);

  -- Lines A and B lie in page P (sets 0 and 1), line C in page Q (set 0)
  Line: enum {LINE_A, LINE_B, LINE_C};
  Page: enum {PAGE_P, PAGE_Q};
  SetIndex: 0..1;
  HostCount: 0..HOST_COUNT;
  EntryCount: 0..TRACKER_ENTRIES;

  Op: enum {READ_SHARED, READ_OWN, EVICT};
  CacheState: enum {INVALID, SHARED, EXCLUSIVE, MODIFIED};
  EvictState: enum {EVICT_IDLE, EVICT_PENDING, EVICT_SENT};
  Outcome: enum {LOOKUP_WAIT, LOOKUP_RECALL, LOOKUP_DONE};

  -- A data copy is true while it holds the newest version of its line
  HostLine: record
    state: CacheState;
    newest: boolean;
    evict: EvictState;
    reading: boolean;
    read_own: boolean;
    writeback: boolean;
    writeback_newest: boolean;
    snooped: boolean;
    snoop_tag: Tag;
    snoop_dirty: boolean;
    snoop_newest: boolean;
  end;

  Request: record
    host: Host;
    op: Op;
    line: Line;
  end;

  FilterWay: record
    valid: boolean;
    line: Line;
    exclusive: boolean;
    present: array[Host] of boolean;
  end;

  TrackerPhase: enum {SNOOP_QUEUED, SNOOP_SENT, WRITE_PENDING};
  TrackerEntry: record
    valid: boolean;
    host: Host;
    line: Line;
    page_recall: boolean;
    phase: TrackerPhase;
    newest: boolean;
  end;

  DownKind: enum {COMPLETION, SNOOP};
  DownMessage: record
    kind: DownKind;
    host: Host;
    line: Line;
    op: Op;
    tag: Tag;
  end;

  LateWrite: record
    valid: boolean;
    line: Line;
    newest: boolean;
  end;

  SlotPhase: enum {SLOT_WALK, SLOT_RECALL_WAIT, SLOT_COPY};

var
  cache: array[Host] of array[Line] of HostLine;
  memory: array[Line] of boolean;
  wait_queue: array[0..WAIT_DEPTH-1] of Request;
  wait_count: 0..WAIT_DEPTH;

  filter: array[SetIndex] of FilterWay;
  tracker: array[Tag] of TrackerEntry;
  late_write: LateWrite;

  down_fifo: array[0..DOWN_DEPTH-1] of DownMessage;
  down_count: 0..DOWN_DEPTH;
  completion_port_valid: boolean;
  completion_port: DownMessage;
  snoop_port_valid: boolean;
  snoop_port: DownMessage;

  slot_busy: boolean;
  slot_phase: SlotPhase;
  walked: array[SetIndex] of boolean;
  page_buffer: array[Line] of boolean;
  merged: array[Line] of boolean;

-- Address helpers

function SetOf(line: Line): SetIndex;
begin
  if line = LINE_B then
    return 1;
  end;
  return 0;
end;

function PageOf(line: Line): Page;
begin
  if line = LINE_C then
    return PAGE_Q;
  end;
  return PAGE_P;
end;

-- Filter and tracker queries

function Holders(set: SetIndex): HostCount;
var count: HostCount;
begin
  count := 0;
  for h: Host do
    if filter[set].present[h] then
      count := count + 1;
    end;
  end;
  return count;
end;

function OtherHolders(set: SetIndex; host: Host): HostCount;
var count: HostCount;
begin
  count := 0;
  for h: Host do
    if h != host & filter[set].present[h] then
      count := count + 1;
    end;
  end;
  return count;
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

function OtherRecallOfPage(page: Page): boolean;
begin
  return exists t: Tag do
    tracker[t].valid & !tracker[t].page_recall & PageOf(tracker[t].line) = page
  end;
end;

function PageRecallOpen(): boolean;
begin
  return exists t: Tag do tracker[t].valid & tracker[t].page_recall end;
end;

function PageBlocked(line: Line): boolean;
begin
  return slot_busy & PageOf(line) = PAGE_P;
end;

function OlderWaiting(line: Line; before: 0..WAIT_DEPTH): boolean;
begin
  return exists i: 0..WAIT_DEPTH-1 do i < before & wait_queue[i].line = line end;
end;

function CoveredByFilter(host: Host; line: Line): boolean;
begin
  return filter[SetOf(line)].valid
       & filter[SetOf(line)].line = line
       & filter[SetOf(line)].present[host];
end;

function SnoopOpen(host: Host; line: Line): boolean;
begin
  return exists t: Tag do
    tracker[t].valid & tracker[t].host = host & tracker[t].line = line
  end;
end;

-- Filter and tracker updates

procedure ClearWay(set: SetIndex);
begin
  filter[set].valid := false;
  undefine filter[set].line;
  undefine filter[set].exclusive;
  for h: Host do
    filter[set].present[h] := false;
  end;
end;

procedure Allocate(host: Host; line: Line; page_recall: boolean);
var placed: boolean;
begin
  placed := false;
  for t: Tag do
    if !placed & !tracker[t].valid then
      tracker[t].valid := true;
      tracker[t].host := host;
      tracker[t].line := line;
      tracker[t].page_recall := page_recall;
      tracker[t].phase := SNOOP_QUEUED;
      placed := true;
    end;
  end;
  assert placed "tracker allocation without a free entry";
end;

procedure FreeEntry(tag: Tag);
begin
  tracker[tag].valid := false;
  undefine tracker[tag].host;
  undefine tracker[tag].line;
  undefine tracker[tag].page_recall;
  undefine tracker[tag].phase;
  undefine tracker[tag].newest;
end;

-- One lookup as the bank pipeline performs it, taken as one step
procedure Lookup(request: Request; var outcome: Outcome);
var set: SetIndex;
    need: HostCount;
    victim: Line;
begin
  set := SetOf(request.line);
  if LineRecalled(request.line) | PageBlocked(request.line) then
    outcome := LOOKUP_WAIT;
    return;
  end;

  -- evict
  if request.op = EVICT then
    if filter[set].valid & filter[set].line = request.line then
      filter[set].present[request.host] := false;
      if Holders(set) = 0 then
        ClearWay(set);
      end;
    end;
    outcome := LOOKUP_DONE;
    return;
  end;

  -- read hit
  if filter[set].valid & filter[set].line = request.line then
    if request.op = READ_OWN | filter[set].exclusive then
      need := OtherHolders(set, request.host);
    else
      need := 0;
    end;
    if need > 0 then
      if FreeEntries() < need then
        outcome := LOOKUP_WAIT;
        return;
      end;
      for h: Host do
        if h != request.host & filter[set].present[h] then
          Allocate(h, request.line, false);
          filter[set].present[h] := false;
        end;
      end;
      if Holders(set) = 0 then
        ClearWay(set);
      end;
      outcome := LOOKUP_RECALL;
      return;
    end;
    filter[set].present[request.host] := true;
    filter[set].exclusive := request.op = READ_OWN;
    outcome := LOOKUP_DONE;
    return;
  end;

  -- read miss, victim recall in a full set
  if filter[set].valid then
    need := Holders(set);
    if FreeEntries() < need then
      outcome := LOOKUP_WAIT;
      return;
    end;
    victim := filter[set].line;
    for h: Host do
      if filter[set].present[h] then
        Allocate(h, victim, false);
      end;
    end;
    ClearWay(set);
  end;
  filter[set].valid := true;
  filter[set].line := request.line;
  filter[set].exclusive := request.op = READ_OWN;
  filter[set].present[request.host] := true;
  outcome := LOOKUP_DONE;
end;

procedure PushDown(message: DownMessage);
begin
  assert down_count < DOWN_DEPTH "push into a full downstream FIFO";
  down_fifo[down_count] := message;
  down_count := down_count + 1;
end;

procedure PushCompletion(request: Request);
var message: DownMessage;
begin
  message.kind := COMPLETION;
  message.host := request.host;
  message.line := request.line;
  message.op := request.op;
  undefine message.tag;
  PushDown(message);
end;

procedure PopDown();
begin
  for i: 0..DOWN_DEPTH-1 do
    if i + 1 < down_count then
      down_fifo[i] := down_fifo[i + 1];
    end;
  end;
  down_count := down_count - 1;
  undefine down_fifo[down_count];
end;

procedure RemoveWaiting(index: 0..WAIT_DEPTH-1);
begin
  for i: 0..WAIT_DEPTH-1 do
    if i >= index & i + 1 < wait_count then
      wait_queue[i] := wait_queue[i + 1];
    end;
  end;
  wait_count := wait_count - 1;
  undefine wait_queue[wait_count];
end;

-- A host write leaves every other copy of the line behind
procedure MakeOlder(line: Line);
begin
  memory[line] := false;
  if !isundefined(page_buffer[line]) then
    page_buffer[line] := false;
  end;
  for h: Host do
    if cache[h][line].state != INVALID then
      cache[h][line].newest := false;
    end;
    if cache[h][line].writeback then
      cache[h][line].writeback_newest := false;
    end;
    if cache[h][line].snooped & cache[h][line].snoop_dirty then
      cache[h][line].snoop_newest := false;
    end;
  end;
  for t: Tag do
    if tracker[t].valid & tracker[t].line = line & !isundefined(tracker[t].newest) then
      tracker[t].newest := false;
    end;
  end;
  if late_write.valid & late_write.line = line then
    late_write.newest := false;
  end;
end;

-- Request path, the FIFO head read as the host sends it

procedure Issue(request: Request);
var outcome: Outcome;
begin
  if FAULT != FAULT_QUEUE_ORDER & OlderWaiting(request.line, wait_count) then
    outcome := LOOKUP_WAIT;
  else
    Lookup(request, outcome);
  end;
  if CHECK_ORDER & outcome != LOOKUP_WAIT then
    assert !OlderWaiting(request.line, wait_count) "request overtook an older one to its line";
  end;

  if outcome = LOOKUP_DONE then
    PushCompletion(request);
  else
    wait_queue[wait_count] := request;
    wait_count := wait_count + 1;
  end;
end;

function CanIssue(): boolean;
begin
  return wait_count < WAIT_DEPTH & down_count < DOWN_DEPTH;
end;

-- A host keeps one request open, and may follow an evict with a read of that line
function HostFree(host: Host; line: Line): boolean;
begin
  return forall y: Line do
    !cache[host][y].reading
    & (cache[host][y].evict = EVICT_IDLE | (y = line & cache[host][y].evict = EVICT_SENT))
  end;
end;

-- Tracker side of a response

procedure TakeResponse(tag: Tag; dirty: boolean; newest: boolean);
begin
  assert tracker[tag].valid & tracker[tag].phase = SNOOP_SENT "response to a tag not outstanding";
  if !dirty then
    FreeEntry(tag);
  elsif tracker[tag].page_recall then
    assert slot_busy & PageOf(tracker[tag].line) = PAGE_P
         & (slot_phase = SLOT_WALK | slot_phase = SLOT_RECALL_WAIT)
      "merge with no slot waiting for it";
    page_buffer[tracker[tag].line] := newest;
    merged[tracker[tag].line] := true;
    FreeEntry(tag);
  elsif FAULT = FAULT_FREE_EARLY then
    assert !late_write.valid "second late write-back";
    late_write.valid := true;
    late_write.line := tracker[tag].line;
    late_write.newest := newest;
    FreeEntry(tag);
  else
    tracker[tag].phase := WRITE_PENDING;
    tracker[tag].newest := newest;
  end;
end;

-- Host side of completions and snoops

procedure HostCompletion(message: DownMessage);
begin
  alias entry: cache[message.host][message.line] do
    if message.op = EVICT then
      assert entry.evict = EVICT_SENT "evict completion without an evict";
      entry.evict := EVICT_IDLE;
    else
      assert entry.reading "read completion without a read";
      assert entry.read_own = (message.op = READ_OWN) "completion of another request";
      assert entry.state = INVALID | (entry.state = SHARED & message.op = READ_OWN)
        "read completion for a line held";
      if message.op = READ_OWN then
        entry.state := EXCLUSIVE;
      else
        entry.state := SHARED;
      end;
      entry.newest := memory[message.line];
      entry.reading := false;
      undefine entry.read_own;
    end;
  end;
end;

procedure HostSnoop(message: DownMessage);
begin
  alias entry: cache[message.host][message.line] do
    assert !entry.snooped "second snoop of a line before the response";
    entry.snooped := true;
    entry.snoop_tag := message.tag;
    entry.snoop_dirty := entry.state = MODIFIED;
    if entry.state = MODIFIED then
      entry.snoop_newest := entry.newest;
    end;
    entry.state := INVALID;
    undefine entry.newest;
  end;
end;

startstate
begin
  for h: Host do
    for x: Line do
      cache[h][x].state := INVALID;
      undefine cache[h][x].newest;
      cache[h][x].evict := EVICT_IDLE;
      cache[h][x].reading := false;
      undefine cache[h][x].read_own;
      cache[h][x].writeback := false;
      undefine cache[h][x].writeback_newest;
      cache[h][x].snooped := false;
      undefine cache[h][x].snoop_tag;
      undefine cache[h][x].snoop_dirty;
      undefine cache[h][x].snoop_newest;
    end;
  end;
  for x: Line do
    memory[x] := true;
    undefine page_buffer[x];
    undefine merged[x];
  end;
  undefine wait_queue;
  wait_count := 0;
  for s: SetIndex do
    ClearWay(s);
  end;
  for t: Tag do
    FreeEntry(t);
  end;
  late_write.valid := false;
  undefine late_write.line;
  undefine late_write.newest;
  undefine down_fifo;
  down_count := 0;
  completion_port_valid := false;
  undefine completion_port;
  snoop_port_valid := false;
  undefine snoop_port;
  slot_busy := false;
  undefine slot_phase;
  undefine walked;
end;

-- Hosts

ruleset h: Host; x: Line do

  rule "host sends read shared"
    cache[h][x].state = INVALID & HostFree(h, x) & CanIssue()
  ==>
  var request: Request;
  begin
    cache[h][x].reading := true;
    cache[h][x].read_own := false;
    request.host := h;
    request.op := READ_SHARED;
    request.line := x;
    Issue(request);
  end;

  -- Line B is only read shared, so the walk of set 1 recalls clean copies
  rule "host sends read own"
    x != LINE_B & (cache[h][x].state = INVALID | cache[h][x].state = SHARED) & HostFree(h, x) & CanIssue()
  ==>
  var request: Request;
  begin
    cache[h][x].reading := true;
    cache[h][x].read_own := true;
    request.host := h;
    request.op := READ_OWN;
    request.line := x;
    Issue(request);
  end;

  rule "host writes"
    cache[h][x].state = EXCLUSIVE
  ==>
  begin
    MakeOlder(x);
    cache[h][x].state := MODIFIED;
    cache[h][x].newest := true;
  end;

  -- A clean line is dropped and its evict sent in one step
  rule "host drops a line"
    cache[h][x].state != INVALID & HostFree(h, x) & cache[h][x].evict = EVICT_IDLE
    & !cache[h][x].writeback
    & (cache[h][x].state = MODIFIED | CanIssue())
  ==>
  var request: Request;
  begin
    if cache[h][x].state = MODIFIED then
      cache[h][x].writeback := true;
      cache[h][x].writeback_newest := cache[h][x].newest;
      cache[h][x].evict := EVICT_PENDING;
    else
      cache[h][x].evict := EVICT_SENT;
      request.host := h;
      request.op := EVICT;
      request.line := x;
      Issue(request);
    end;
    cache[h][x].state := INVALID;
    undefine cache[h][x].newest;
  end;

  rule "host sends evict after write-back"
    cache[h][x].evict = EVICT_PENDING & CanIssue()
    & (!cache[h][x].writeback | FAULT = FAULT_EVICT_EARLY)
  ==>
  var request: Request;
  begin
    cache[h][x].evict := EVICT_SENT;
    request.host := h;
    request.op := EVICT;
    request.line := x;
    Issue(request);
  end;

  rule "controller accepts host write-back"
    cache[h][x].writeback
  ==>
  begin
    memory[x] := cache[h][x].writeback_newest;
    cache[h][x].writeback := false;
    undefine cache[h][x].writeback_newest;
  end;

  rule "host sends response"
    cache[h][x].snooped
    & (cache[h][x].snoop_dirty | !cache[h][x].writeback | FAULT = FAULT_CLEAN_EARLY)
    & (FAULT != FAULT_FREE_EARLY | !late_write.valid)
  ==>
  begin
    if cache[h][x].snoop_dirty then
      TakeResponse(cache[h][x].snoop_tag, true, cache[h][x].snoop_newest);
    else
      TakeResponse(cache[h][x].snoop_tag, false, false);
    end;
    cache[h][x].snooped := false;
    undefine cache[h][x].snoop_tag;
    undefine cache[h][x].snoop_dirty;
    undefine cache[h][x].snoop_newest;
  end;

end;

-- Downstream FIFO to the lk_cpl and lk_snp ports

rule "completion moves to its port"
  down_count > 0 & down_fifo[0].kind = COMPLETION & !completion_port_valid
==>
begin
  completion_port := down_fifo[0];
  completion_port_valid := true;
  PopDown();
end;

rule "snoop moves to its port"
  down_count > 0 & down_fifo[0].kind = SNOOP & !snoop_port_valid
  & (!completion_port_valid | FAULT = FAULT_SNOOP_EARLY)
==>
begin
  snoop_port := down_fifo[0];
  snoop_port_valid := true;
  PopDown();
end;

rule "host accepts completion"
  completion_port_valid
==>
begin
  HostCompletion(completion_port);
  completion_port_valid := false;
  undefine completion_port;
end;

rule "host accepts snoop"
  snoop_port_valid
==>
begin
  HostSnoop(snoop_port);
  snoop_port_valid := false;
  undefine snoop_port;
end;

-- Wait queue

ruleset i: 0..WAIT_DEPTH-1 do
  rule "waiting request replays"
    i < wait_count & down_count < DOWN_DEPTH
    & !OlderWaiting(wait_queue[i].line, i)
    & !LineRecalled(wait_queue[i].line) & !PageBlocked(wait_queue[i].line)
  ==>
  var request: Request;
      outcome: Outcome;
  begin
    request := wait_queue[i];
    Lookup(request, outcome);
    if outcome = LOOKUP_DONE then
      RemoveWaiting(i);
      PushCompletion(request);
    end;
  end;
end;

-- Tracker

ruleset t: Tag do

  rule "tracker issues snoop"
    tracker[t].valid & tracker[t].phase = SNOOP_QUEUED & down_count < DOWN_DEPTH
  ==>
  var message: DownMessage;
  begin
    message.kind := SNOOP;
    message.host := tracker[t].host;
    message.line := tracker[t].line;
    undefine message.op;
    message.tag := t;
    PushDown(message);
    tracker[t].phase := SNOOP_SENT;
  end;

  rule "controller accepts write-back"
    tracker[t].valid & tracker[t].phase = WRITE_PENDING
  ==>
  begin
    memory[tracker[t].line] := tracker[t].newest;
    FreeEntry(t);
  end;

end;

rule "controller accepts late write-back"
  late_write.valid
==>
begin
  memory[late_write.line] := late_write.newest;
  late_write.valid := false;
  undefine late_write.line;
  undefine late_write.newest;
end;

-- Page slot, migrating page P

rule "slot takes command"
  !slot_busy
==>
begin
  slot_busy := true;
  slot_phase := SLOT_WALK;
  for s: SetIndex do
    walked[s] := false;
  end;
  for x: Line do
    if PageOf(x) = PAGE_P then
      merged[x] := false;
    end;
  end;
end;

ruleset s: SetIndex do
  rule "walk reads a set"
    slot_busy & slot_phase = SLOT_WALK & !walked[s]
    & (FAULT != FAULT_WALK_WAITS_QUEUE | !exists i: 0..WAIT_DEPTH-1 do
         i < wait_count & PageOf(wait_queue[i].line) = PAGE_P end)
    & (!filter[s].valid | PageOf(filter[s].line) != PAGE_P | FreeEntries() >= Holders(s))
  ==>
  begin
    if filter[s].valid & PageOf(filter[s].line) = PAGE_P then
      for h: Host do
        if filter[s].present[h] then
          Allocate(h, filter[s].line, true);
        end;
      end;
      ClearWay(s);
    end;
    walked[s] := true;
    if forall r: SetIndex do walked[r] end then
      slot_phase := SLOT_RECALL_WAIT;
      undefine walked;
    end;
  end;
end;

-- Fill keeps a merged row and reads the others from memory
rule "fill reads the page"
  slot_busy & slot_phase = SLOT_RECALL_WAIT & !PageRecallOpen()
  & (FAULT = FAULT_FILL_EARLY | !OtherRecallOfPage(PAGE_P))
==>
begin
  for x: Line do
    if PageOf(x) = PAGE_P & !merged[x] then
      page_buffer[x] := memory[x];
    end;
  end;
  slot_phase := SLOT_COPY;
end;

-- Drain to the new frame and remap, taken as one step
rule "drain and remap"
  slot_busy & slot_phase = SLOT_COPY
==>
begin
  for x: Line do
    if PageOf(x) = PAGE_P then
      memory[x] := page_buffer[x];
      assert memory[x] "migrated page lost the newest data of a line";
      undefine page_buffer[x];
      undefine merged[x];
    end;
  end;
  slot_busy := false;
  undefine slot_phase;
end;

-- Ownership

invariant "one writer or many readers"
  forall x: Line do
    forall h: Host do
      (cache[h][x].state = EXCLUSIVE | cache[h][x].state = MODIFIED)
      -> forall g: Host do g = h | cache[g][x].state = INVALID end
    end
  end;

invariant "filter presence covers every holder"
  forall h: Host do
    forall x: Line do
      cache[h][x].state != INVALID -> CoveredByFilter(h, x) | SnoopOpen(h, x)
    end
  end;

invariant "exclusive entry has one holder"
  forall s: SetIndex do
    filter[s].valid & filter[s].exclusive -> Holders(s) = 1
  end;

invariant "no line of a copied page is cached"
  slot_busy & slot_phase = SLOT_COPY
  -> forall x: Line do
       PageOf(x) != PAGE_P | forall h: Host do cache[h][x].state = INVALID end
     end;

-- Data

invariant "every cached copy is the newest"
  forall h: Host do
    forall x: Line do
      cache[h][x].state != INVALID -> cache[h][x].newest
    end
  end;

-- Progress

liveness "every request completes"
  forall h: Host do
    forall x: Line do
      !cache[h][x].reading & cache[h][x].evict = EVICT_IDLE
    end
  end;

liveness "every migration completes"
  !slot_busy;
