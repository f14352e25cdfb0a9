-- Shkhara-SFB link protocol

const
  -- Planted bugs for make model-faults: 1 a decline retires on hand-off to
  -- the merger, 2 no sequence window hold, 3 a reissue takes no credit
  FAULT: 0;
  ENTRIES: 3;
  LINES: 2;
  CREDIT_LIMIT: 2;
  RETRY_LIMIT: 1;
  SEQ_RANGE: 8;
  SEQ_WINDOW: 4;
  DECLINE_DEPTH: 4;
  RX_DEPTH: 4;

type
  Entry: 0..ENTRIES-1;
  Line: 0..LINES-1;
  Seq: 0..SEQ_RANGE-1;
  Retries: 0..RETRY_LIMIT;
  Credit: 0..CREDIT_LIMIT;
  Code: enum { Acknowledge, Retry, Decline };

  -- Reissue marks the entry held in the retry head register, Writing one handed to the decline merger
  Status: enum { Free, Wait, Ready, Issued, Retried, Reissue, Declined, Writing };

  TrackerEntry: record
    status: Status;
    line: Line;
    seq: Seq;
    retries: Retries;
    has_successor: boolean;
    successor: Entry;
    delivered: boolean;
  end;

  Locator: record
    valid: boolean;
    youngest: Entry;
  end;

  LineData: record
    line: Line;
    seq: Seq;
  end;

  FlitLine: record
    valid: boolean;
    entry: Entry;
    data: LineData;
  end;

  RxBeat: record
    credit: Credit;
    response: boolean;
    entry: Entry;
    code: Code;
  end;

  DeclineJob: record
    entry: Entry;
    expected: LineData;
  end;

  FabricWrite: record
    valid: boolean;
    entry: Entry;
    data: LineData;
  end;

var
  tracker: array[Entry] of TrackerEntry;
  older: array[Entry] of array[Entry] of boolean;
  locator: array[Line] of Locator;
  line_buffer: array[Entry] of LineData;
  next_seq: Seq;
  credit: Credit;
  ready_queue: array[0..ENTRIES-1] of Entry;
  ready_count: 0..ENTRIES;
  far_buffer: array[0..CREDIT_LIMIT-1] of FlitLine;
  far_owed: Credit;
  rx_queue: array[0..RX_DEPTH-1] of RxBeat;
  rx_count: 0..RX_DEPTH;
  decline_queue: array[0..DECLINE_DEPTH-1] of DeclineJob;
  decline_count: 0..DECLINE_DEPTH;
  fabric: FabricWrite;

-- Sequence helpers

function seq_older(a: Seq; b: Seq): boolean;
begin
  return a != b & (b + SEQ_RANGE - a) % SEQ_RANGE < SEQ_RANGE / 2;
end;

function live(e: Entry): boolean;
begin
  return tracker[e].status != Free;
end;

function window_open(): boolean;
begin
  for e: Entry do
    if live(e) then
      if forall f: Entry do !(live(f) & older[f][e]) end then
        return (next_seq + SEQ_RANGE - tracker[e].seq) % SEQ_RANGE < SEQ_WINDOW;
      end;
    end;
  end;
  return true;
end;

function returned_credits(): 0..RX_DEPTH*CREDIT_LIMIT;
var total: 0..RX_DEPTH*CREDIT_LIMIT;
begin
  total := 0;
  for i: 0..RX_DEPTH-1 do
    if i < rx_count then
      total := total + rx_queue[i].credit;
    end;
  end;
  return total;
end;

function buffered_lines(): 0..CREDIT_LIMIT;
var total: 0..CREDIT_LIMIT;
begin
  total := 0;
  for i: 0..CREDIT_LIMIT-1 do
    if far_buffer[i].valid then
      total := total + 1;
    end;
  end;
  return total;
end;

-- Queues

procedure push_ready(e: Entry);
begin
  assert ready_count < ENTRIES "ready queue overflow";
  ready_queue[ready_count] := e;
  ready_count := ready_count + 1;
end;

procedure pop_ready();
begin
  for i: 0..ENTRIES-2 do
    if i + 1 < ready_count then
      ready_queue[i] := ready_queue[i + 1];
    end;
  end;
  ready_count := ready_count - 1;
  undefine ready_queue[ready_count];
end;

procedure push_rx(credit_count: Credit; response: boolean; e: Entry; code: Code);
begin
  assert rx_count < RX_DEPTH "receive channel overflow";
  rx_queue[rx_count].credit := credit_count;
  rx_queue[rx_count].response := response;
  if response then
    rx_queue[rx_count].entry := e;
    rx_queue[rx_count].code := code;
  end;
  rx_count := rx_count + 1;
end;

procedure pop_rx();
begin
  for i: 0..RX_DEPTH-2 do
    if i + 1 < rx_count then
      rx_queue[i] := rx_queue[i + 1];
    end;
  end;
  rx_count := rx_count - 1;
  undefine rx_queue[rx_count];
end;

-- Delivery and retirement

procedure deliver(e: Entry; data: LineData);
begin
  assert data.line = tracker[e].line & data.seq = tracker[e].seq "line delivered with another line's data";
  assert !tracker[e].delivered "line delivered twice";
  for f: Entry do
    if live(f) & f != e & tracker[f].line = tracker[e].line & older[f][e] then
      assert tracker[f].delivered "write delivered ahead of an older write to its line";
    end;
  end;
  tracker[e].delivered := true;
end;

procedure retire(e: Entry);
var line: Line;
begin
  assert tracker[e].delivered "entry retired before its line was delivered";
  line := tracker[e].line;

  -- Release the successor or clear the line
  if tracker[e].has_successor then
    tracker[tracker[e].successor].status := Ready;
    push_ready(tracker[e].successor);
  else
    assert locator[line].valid & locator[line].youngest = e "retiring tail does not own its line";
    locator[line].valid := false;
    undefine locator[line].youngest;
  end;

  -- Free the entry
  undefine tracker[e];
  tracker[e].status := Free;
  undefine line_buffer[e];
  for f: Entry do
    older[e][f] := false;
    older[f][e] := false;
  end;
end;

startstate "reset"
begin
  for e: Entry do
    undefine tracker[e];
    tracker[e].status := Free;
    undefine line_buffer[e];
    for f: Entry do
      older[e][f] := false;
    end;
  end;
  for l: Line do
    locator[l].valid := false;
    undefine locator[l].youngest;
  end;
  next_seq := 0;
  credit := CREDIT_LIMIT;
  undefine ready_queue;
  ready_count := 0;
  for i: 0..CREDIT_LIMIT-1 do
    far_buffer[i].valid := false;
    undefine far_buffer[i].entry;
    undefine far_buffer[i].data;
  end;
  far_owed := 0;
  undefine rx_queue;
  rx_count := 0;
  undefine decline_queue;
  decline_count := 0;
  fabric.valid := false;
  undefine fabric.entry;
  undefine fabric.data;
end;

-- Fabric request

ruleset l: Line do
  rule "accept write"
    (exists e: Entry do !live(e) end) & (FAULT = 2 | window_open())
  ==>
  var e: Entry;
  begin
    -- Take the lowest free entry
    e := 0;
    while live(e) do
      e := e + 1;
    end;

    for f: Entry do
      older[f][e] := live(f);
      older[e][f] := false;
    end;
    tracker[e].line := l;
    tracker[e].seq := next_seq;
    tracker[e].retries := 0;
    tracker[e].has_successor := false;
    undefine tracker[e].successor;
    tracker[e].delivered := false;
    line_buffer[e].line := l;
    line_buffer[e].seq := next_seq;
    next_seq := (next_seq + 1) % SEQ_RANGE;

    -- Link behind the youngest write to the line
    if locator[l].valid then
      assert !tracker[locator[l].youngest].has_successor "youngest entry already has a successor";
      tracker[locator[l].youngest].has_successor := true;
      tracker[locator[l].youngest].successor := e;
      tracker[e].status := Wait;
    else
      tracker[e].status := Ready;
      push_ready(e);
    end;
    locator[l].valid := true;
    locator[l].youngest := e;
  end;
endruleset;

-- Scheduler

rule "issue"
  credit > 0 & (ready_count > 0 | exists e: Entry do tracker[e].status = Reissue end)
==>
var e: Entry;
var slot: 0..CREDIT_LIMIT;
begin
  -- Take the retry head first
  if exists f: Entry do tracker[f].status = Reissue end then
    e := 0;
    while tracker[e].status != Reissue do
      e := e + 1;
    end;
    if FAULT != 3 then
      credit := credit - 1;
    end;
  else
    e := ready_queue[0];
    pop_ready();
    credit := credit - 1;
  end;
  tracker[e].status := Issued;

  -- Send the line across
  slot := 0;
  while slot < CREDIT_LIMIT & far_buffer[slot].valid do
    slot := slot + 1;
  end;
  if slot = CREDIT_LIMIT then
    error "line sent to a far die with no buffer free";
  else
    far_buffer[slot].valid := true;
    far_buffer[slot].entry := e;
    far_buffer[slot].data := line_buffer[e];
  end;
end;

ruleset e: Entry do
  rule "select oldest retry"
    tracker[e].status = Retried
    & !(exists f: Entry do tracker[f].status = Reissue end)
    & !(exists f: Entry do tracker[f].status = Retried & seq_older(tracker[f].seq, tracker[e].seq) end)
  ==>
  begin
    for f: Entry do
      if tracker[f].status = Retried & f != e then
        assert !older[f][e] "retried line reissued ahead of an older retried line";
      end;
    end;
    tracker[e].status := Reissue;
  end;
endruleset;

rule "receive beat"
  rx_count > 0
==>
var beat: RxBeat;
begin
  beat := rx_queue[0];
  pop_rx();

  -- Return credits
  if credit + beat.credit > CREDIT_LIMIT then
    error "credit count passes its limit";
  else
    credit := credit + beat.credit;
  end;

  -- Decode the response
  if beat.response then
    if tracker[beat.entry].status != Issued then
      error "response for an entry that is not awaiting one";
    end;
    switch beat.code
      case Acknowledge:
        retire(beat.entry);
      case Retry:
        if tracker[beat.entry].retries < RETRY_LIMIT then
          tracker[beat.entry].retries := tracker[beat.entry].retries + 1;
          tracker[beat.entry].status := Retried;
        else
          tracker[beat.entry].status := Declined;
        end;
      case Decline:
        tracker[beat.entry].status := Declined;
    end;
  end;
end;

-- Decline merger

ruleset e: Entry do
  rule "hand declined line to merger"
    tracker[e].status = Declined & decline_count < DECLINE_DEPTH
  ==>
  begin
    decline_queue[decline_count].entry := e;
    decline_queue[decline_count].expected.line := tracker[e].line;
    decline_queue[decline_count].expected.seq := tracker[e].seq;
    decline_count := decline_count + 1;
    tracker[e].status := Writing;

    -- Retire on hand-off instead of on the fabric's acceptance
    if FAULT = 1 then
      retire(e);
    end;
  end;
endruleset;

rule "fetch declined line"
  decline_count > 0 & !fabric.valid
==>
var job: DeclineJob;
begin
  job := decline_queue[0];
  for i: 0..DECLINE_DEPTH-2 do
    if i + 1 < decline_count then
      decline_queue[i] := decline_queue[i + 1];
    end;
  end;
  decline_count := decline_count - 1;
  undefine decline_queue[decline_count];

  assert !isundefined(line_buffer[job.entry].seq) "declined line read from a freed row";
  fabric.valid := true;
  fabric.entry := job.entry;
  fabric.data := line_buffer[job.entry];
  assert fabric.data.line = job.expected.line & fabric.data.seq = job.expected.seq "declined line fetched with another line's data";
end;

rule "fabric accepts last beat"
  fabric.valid
==>
begin
  deliver(fabric.entry, fabric.data);
  retire(fabric.entry);
  fabric.valid := false;
  undefine fabric.entry;
  undefine fabric.data;
end;

-- Far die

ruleset slot: 0..CREDIT_LIMIT-1; code: Code; with_credit: boolean do
  rule "far die answers"
    far_buffer[slot].valid & rx_count < RX_DEPTH
  ==>
  var e: Entry;
  begin
    e := far_buffer[slot].entry;
    if code = Acknowledge then
      deliver(e, far_buffer[slot].data);
    end;
    if with_credit then
      push_rx(1, true, e, code);
    else
      push_rx(0, true, e, code);
      far_owed := far_owed + 1;
    end;
    far_buffer[slot].valid := false;
    undefine far_buffer[slot].entry;
    undefine far_buffer[slot].data;
  end;
endruleset;

rule "far die returns credits"
  far_owed > 0 & rx_count < RX_DEPTH
==>
begin
  push_rx(far_owed, false, 0, Acknowledge);
  far_owed := 0;
end;

-- Properties

invariant "entry waits behind exactly one live entry"
  forall e: Entry do
    tracker[e].status = Wait ->
      exists f: Entry do live(f) & tracker[f].has_successor & tracker[f].successor = e end
  end;

invariant "line owned by its youngest live entry"
  forall l: Line do
    locator[l].valid ->
      (live(locator[l].youngest) & tracker[locator[l].youngest].line = l
       & !tracker[locator[l].youngest].has_successor)
  end;

invariant "live line has a locator"
  forall e: Entry do
    live(e) -> locator[tracker[e].line].valid
  end;

invariant "credits match the far die buffer"
  credit + far_owed + returned_credits() + buffered_lines() = CREDIT_LIMIT;

liveness "tracker drains"
  forall e: Entry do !live(e) end;
