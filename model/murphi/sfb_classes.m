-- Shkhara-SFB stash classes and base share

const
  -- Planted bugs for make model-faults: 1 the base turn is counted for and
  -- taken by a base line without credit, 2 the base count advances when no base line can
  -- issue, 3 a base issue clears the count only when a critical line could
  -- have issued, 4 a reissue takes a base credit, 5 a released successor
  -- joins its predecessor's class queue, 6 a write does not link behind a
  -- live write of the other class, 7 the retry selection takes critical lines
  -- first, 8 a critical credit return goes to the base pool, 9 a reissue
  -- leaves the share count unchanged, 10 a critical retry head does not give
  -- way on the base turn, 11 a base reissue does not clear the count
  FAULT: 0;
  ENTRIES: 3;
  LINES: 3;
  TARGETS: 2;
  CREDITS: 1;
  SHARE: 4;
  RETRY_LIMIT: 1;
  DECLINE_DEPTH: 1;
  RX_DEPTH: 1;

type
  Entry: scalarset(ENTRIES);
  Line: scalarset(LINES);
  Target: scalarset(TARGETS);
  Credit: 0..CREDITS;
  Turn: 0..SHARE-1;
  Retries: 0..RETRY_LIMIT;
  StashClass: enum { Base, Critical };
  Choice: enum { NoClass, BaseClass, CriticalClass };
  Code: enum { Acknowledge, Retry, Decline };

  -- Reissue marks the entry held in the retry head register, Writing one handed to the decline merger
  Status: enum { Free, Wait, Ready, Issued, Retried, Reissue, Declined, Writing };

  TrackerEntry: record
    status: Status;
    line: Line;
    target: Target;
    stash_class: StashClass;
    queue_class: StashClass;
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
    stash_class: StashClass;
  end;

  FlitLine: record
    valid: boolean;
    entry: Entry;
    header_class: StashClass;
    data: LineData;
  end;

  RxBeat: record
    credit: boolean;
    credit_target: Target;
    credit_class: StashClass;
    response: boolean;
    entry: Entry;
    code: Code;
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
  credit: array[Target] of array[StashClass] of Credit;
  turn: array[Target] of Turn;
  far_buffer: array[Target] of array[StashClass] of array[0..CREDITS-1] of FlitLine;
  far_owed: array[Target] of array[StashClass] of Credit;
  rx_queue: array[0..RX_DEPTH-1] of RxBeat;
  rx_count: 0..RX_DEPTH;
  decline_queue: array[0..DECLINE_DEPTH-1] of Entry;
  decline_count: 0..DECLINE_DEPTH;
  fabric: FabricWrite;

  -- Critical issues and reissues made on a target while a base line to it
  -- could issue, since its last base issue or reissue
  share_seen: array[Target] of Turn;

-- Tracker functions

function live(e: Entry): boolean;
begin
  return tracker[e].status != Free;
end;

function class_name(k: StashClass): Choice;
begin
  if k = Base then
    return BaseClass;
  else
    return CriticalClass;
  end;
end;

-- Issue rule as the specification states it, the retry head included

function retry_head_can_issue(t: Target; k: StashClass): boolean;
begin
  return credit[t][k] > 0
    & exists e: Entry do
        tracker[e].status = Reissue & tracker[e].target = t & tracker[e].stash_class = k
      end;
end;

function can_issue(t: Target; k: StashClass): boolean;
begin
  return retry_head_can_issue(t, k)
    | (credit[t][k] > 0
       & exists e: Entry do
           tracker[e].status = Ready & tracker[e].target = t & tracker[e].stash_class = k
         end);
end;

-- Issue rule as the scheduler computes it, from the queue each line joined

function queue_ready(t: Target; k: StashClass): boolean;
begin
  return exists e: Entry do
    tracker[e].status = Ready & tracker[e].target = t & tracker[e].queue_class = k
  end;
end;

function queue_can_issue(t: Target; k: StashClass): boolean;
begin
  return credit[t][k] > 0 & queue_ready(t, k);
end;

function class_can_issue(t: Target; k: StashClass): boolean;
begin
  return queue_can_issue(t, k) | retry_head_can_issue(t, k);
end;

function base_candidate(t: Target): boolean;
begin
  if FAULT = 1 then
    return queue_ready(t, Base) | retry_head_can_issue(t, Base);
  else
    return class_can_issue(t, Base);
  end;
end;

function choose_class(t: Target): Choice;
begin
  if base_candidate(t) & (!class_can_issue(t, Critical) | turn[t] = SHARE - 1) then
    return BaseClass;
  elsif class_can_issue(t, Critical) then
    return CriticalClass;
  else
    return NoClass;
  end;
end;

function retry_head_eligible(): boolean;
begin
  return exists e: Entry do
    tracker[e].status = Reissue & credit[tracker[e].target][tracker[e].stash_class] > 0
  end;
end;

-- A critical retry head gives way to the base queue of its target on the base turn
function retry_head_yields(t: Target): boolean;
begin
  return FAULT != 10
    & retry_head_can_issue(t, Critical)
    & turn[t] = SHARE - 1
    & queue_can_issue(t, Base);
end;

function retry_head_yields_any(): boolean;
begin
  return exists t: Target do retry_head_yields(t) end;
end;

-- Follow one issue to a target in the observer and in the scheduler's count
procedure count_issue(t: Target; k: StashClass; reissue: boolean);
var base_can: boolean;
var critical_can: boolean;
begin
  base_can := can_issue(t, Base);
  critical_can := can_issue(t, Critical);

  -- Hold the issue to the base share
  if k = Critical then
    if base_can then
      assert share_seen[t] < SHARE - 1 "critical line issued on the base turn";
      share_seen[t] := share_seen[t] + 1;
    end;
  else
    if critical_can & !reissue then
      assert share_seen[t] = SHARE - 1 "base line issued ahead of a critical line before its turn";
    end;
    share_seen[t] := 0;
  end;

  -- Advance or clear the scheduler's turn count
  if reissue & FAULT = 9 then
    return;
  end;
  if k = Critical then
    if (base_can | FAULT = 2 | (FAULT = 1 & queue_ready(t, Base))) & turn[t] < SHARE - 1 then
      turn[t] := turn[t] + 1;
    end;
  elsif reissue & FAULT = 11 then
    return;
  elsif FAULT != 3 | critical_can then
    turn[t] := 0;
  end;
end;

function returned_credits(t: Target; k: StashClass): 0..RX_DEPTH;
var total: 0..RX_DEPTH;
begin
  total := 0;
  for i: 0..RX_DEPTH-1 do
    if i < rx_count then
      if rx_queue[i].credit & rx_queue[i].credit_target = t & rx_queue[i].credit_class = k then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function buffered_lines(t: Target; k: StashClass): 0..CREDITS;
var total: 0..CREDITS;
begin
  total := 0;
  for i: 0..CREDITS-1 do
    if far_buffer[t][k][i].valid then
      total := total + 1;
    end;
  end;
  return total;
end;

-- Receive channel

procedure push_rx(with_credit: boolean; t: Target; k: StashClass);
begin
  assert rx_count < RX_DEPTH "receive channel overflow";
  rx_queue[rx_count].credit := with_credit;
  if with_credit then
    rx_queue[rx_count].credit_target := t;
    rx_queue[rx_count].credit_class := k;
  end;
  rx_queue[rx_count].response := false;
  rx_count := rx_count + 1;
end;

procedure push_response(e: Entry; code: Code);
begin
  rx_queue[rx_count - 1].response := true;
  rx_queue[rx_count - 1].entry := e;
  rx_queue[rx_count - 1].code := code;
end;

procedure pop_rx();
begin
  for i: 0..RX_DEPTH-1 do
    if i + 1 < rx_count then
      rx_queue[i] := rx_queue[i + 1];
    end;
  end;
  rx_count := rx_count - 1;
  undefine rx_queue[rx_count];
end;

-- Send, delivery and retirement

procedure make_ready(e: Entry; k: StashClass);
begin
  tracker[e].status := Ready;
  tracker[e].queue_class := k;
end;

procedure send(e: Entry; k: StashClass);
var t: Target;
var slot: 0..CREDITS;
begin
  t := tracker[e].target;
  tracker[e].status := Issued;
  undefine tracker[e].queue_class;
  slot := 0;
  while slot < CREDITS & far_buffer[t][k][slot].valid do
    slot := slot + 1;
  end;
  if slot = CREDITS then
    error "line sent to a far die pool with no buffer free";
  else
    far_buffer[t][k][slot].valid := true;
    far_buffer[t][k][slot].entry := e;
    far_buffer[t][k][slot].header_class := k;
    far_buffer[t][k][slot].data := line_buffer[e];
  end;
end;

procedure deliver(e: Entry; data: LineData);
begin
  assert data.line = tracker[e].line & data.stash_class = tracker[e].stash_class "line delivered with another line's data";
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
var next: Entry;
begin
  assert tracker[e].delivered "entry retired before its line was delivered";
  line := tracker[e].line;

  -- Release the successor into a ready queue, or clear the line
  if tracker[e].has_successor then
    next := tracker[e].successor;
    if FAULT = 5 then
      make_ready(next, tracker[e].stash_class);
    else
      make_ready(next, tracker[next].stash_class);
    end;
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
  for t: Target do
    turn[t] := 0;
    share_seen[t] := 0;
    for k: StashClass do
      credit[t][k] := CREDITS;
      far_owed[t][k] := 0;
      for i: 0..CREDITS-1 do
        far_buffer[t][k][i].valid := false;
        undefine far_buffer[t][k][i].entry;
        undefine far_buffer[t][k][i].header_class;
        undefine far_buffer[t][k][i].data;
      end;
    end;
  end;
  undefine rx_queue;
  rx_count := 0;
  undefine decline_queue;
  decline_count := 0;
  fabric.valid := false;
  undefine fabric.entry;
  undefine fabric.data;
end;

-- Fabric request

-- Entries are symmetric, so the write may take any free one
ruleset e: Entry; l: Line; t: Target; k: StashClass do
  rule "accept write"
    !live(e)
  ==>
  var link: boolean;
  begin
    for f: Entry do
      older[f][e] := live(f);
      older[e][f] := false;
    end;
    tracker[e].line := l;
    tracker[e].target := t;
    tracker[e].stash_class := k;
    tracker[e].retries := 0;
    tracker[e].has_successor := false;
    undefine tracker[e].successor;
    tracker[e].delivered := false;
    line_buffer[e].line := l;
    line_buffer[e].stash_class := k;

    -- Link behind the youngest write to the line, whatever its class
    link := locator[l].valid;
    if FAULT = 6 & link then
      link := tracker[locator[l].youngest].stash_class = k;
    end;
    if link then
      assert !tracker[locator[l].youngest].has_successor "youngest entry already has a successor";
      tracker[locator[l].youngest].has_successor := true;
      tracker[locator[l].youngest].successor := e;
      tracker[e].status := Wait;
    else
      make_ready(e, k);
    end;
    locator[l].valid := true;
    locator[l].youngest := e;
  end;
endruleset;

-- Scheduler

ruleset e: Entry do
  rule "issue from a ready queue"
    tracker[e].status = Ready
    & credit[tracker[e].target][tracker[e].queue_class] > 0
    & (!retry_head_eligible() | retry_head_yields(tracker[e].target))
    & class_name(tracker[e].queue_class) = choose_class(tracker[e].target)
  ==>
  var t: Target;
  var k: StashClass;
  begin
    t := tracker[e].target;
    k := tracker[e].queue_class;
    count_issue(t, k, false);
    credit[t][k] := credit[t][k] - 1;
    send(e, k);
  end;
endruleset;

ruleset e: Entry do
  rule "reissue the retry head"
    tracker[e].status = Reissue & credit[tracker[e].target][tracker[e].stash_class] > 0
    & !retry_head_yields_any()
  ==>
  var t: Target;
  begin
    t := tracker[e].target;
    count_issue(t, tracker[e].stash_class, true);
    if FAULT = 4 & credit[t][Base] > 0 then
      credit[t][Base] := credit[t][Base] - 1;
    else
      credit[t][tracker[e].stash_class] := credit[t][tracker[e].stash_class] - 1;
    end;
    send(e, tracker[e].stash_class);
  end;
endruleset;

ruleset e: Entry do
  rule "select oldest retry"
    tracker[e].status = Retried
    & !(exists f: Entry do tracker[f].status = Reissue end)
    & !(exists f: Entry do
          tracker[f].status = Retried & older[f][e]
          & (FAULT != 7 | tracker[e].stash_class = Base | tracker[f].stash_class = Critical)
        end)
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

-- A retry head that waits for credit gives way to an older retried line
ruleset e: Entry; f: Entry do
  rule "displace the retry head"
    tracker[e].status = Reissue
    & credit[tracker[e].target][tracker[e].stash_class] = 0
    & tracker[f].status = Retried & older[f][e]
    & !(exists g: Entry do tracker[g].status = Retried & older[g][f] end)
  ==>
  begin
    tracker[e].status := Retried;
    tracker[f].status := Reissue;
  end;
endruleset;

rule "receive beat"
  rx_count > 0
==>
var beat: RxBeat;
var k: StashClass;
begin
  beat := rx_queue[0];
  pop_rx();

  -- Return a credit to the pool of its class
  if beat.credit then
    k := beat.credit_class;
    if FAULT = 8 then
      k := Base;
    end;
    if credit[beat.credit_target][k] = CREDITS then
      error "credit count passes its limit";
    else
      credit[beat.credit_target][k] := credit[beat.credit_target][k] + 1;
    end;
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
    decline_queue[decline_count] := e;
    decline_count := decline_count + 1;
    tracker[e].status := Writing;
  end;
endruleset;

rule "fetch declined line"
  decline_count > 0 & !fabric.valid
==>
var e: Entry;
begin
  e := decline_queue[0];
  for i: 0..DECLINE_DEPTH-1 do
    if i + 1 < decline_count then
      decline_queue[i] := decline_queue[i + 1];
    end;
  end;
  decline_count := decline_count - 1;
  undefine decline_queue[decline_count];

  assert !isundefined(line_buffer[e].line) "declined line read from a freed row";
  fabric.valid := true;
  fabric.entry := e;
  fabric.data := line_buffer[e];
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

ruleset t: Target; k: StashClass; slot: 0..CREDITS-1; code: Code; with_credit: boolean do
  rule "far die answers"
    far_buffer[t][k][slot].valid & rx_count < RX_DEPTH
  ==>
  var e: Entry;
  begin
    e := far_buffer[t][k][slot].entry;
    assert far_buffer[t][k][slot].header_class = tracker[e].stash_class "line header carries another class";
    if code = Acknowledge then
      deliver(e, far_buffer[t][k][slot].data);
    end;
    push_rx(with_credit, t, k);
    push_response(e, code);
    if !with_credit then
      far_owed[t][k] := far_owed[t][k] + 1;
    end;
    far_buffer[t][k][slot].valid := false;
    undefine far_buffer[t][k][slot].entry;
    undefine far_buffer[t][k][slot].header_class;
    undefine far_buffer[t][k][slot].data;
  end;
endruleset;

ruleset t: Target; k: StashClass do
  rule "far die returns a credit"
    far_owed[t][k] > 0 & rx_count < RX_DEPTH
  ==>
  begin
    push_rx(true, t, k);
    far_owed[t][k] := far_owed[t][k] - 1;
  end;
endruleset;

-- Properties

invariant "target holds a line that can issue"
  forall t: Target do
    (can_issue(t, Base) | can_issue(t, Critical))
      -> (choose_class(t) != NoClass
          & (choose_class(t) = BaseClass -> class_can_issue(t, Base))
          & (choose_class(t) = CriticalClass -> class_can_issue(t, Critical)))
  end;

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

invariant "credits match the far die buffers of each pool"
  forall t: Target do
    forall k: StashClass do
      credit[t][k] + far_owed[t][k] + returned_credits(t, k) + buffered_lines(t, k) = CREDITS
    end
  end;

liveness "tracker drains"
  forall e: Entry do !live(e) end;
