-- Shkhara-SFB ingress lookup pipeline

const
  -- Planted bugs for make model-faults: 1 merge from RAM data, 2 compare
  -- without the queue bypass, 3 and 4 no retirement forwarding at compare and
  -- at alloc, 5 a retirement ignores a link made in the same cycle, 6 overflow
  -- slot sampled in c1, 7 ready from the free bitmap before the cycle's take,
  -- 8 header read without the queue bypass
  FAULT: 0;
  ENTRIES: 3;
  LINES: 3;
  WAYS: 2;
  QUEUE_DEPTH: 2;

type
  Entry: 0..ENTRIES-1;
  Line: 0..LINES-1;
  Way: 0..WAYS-1;
  Input: 0..LINES+1;
  Pick: 0..ENTRIES;

  TagWay: record
    tag: Line;
    youngest: Entry;
  end;

  TagRow: array[Way] of TagWay;

  Place: enum { InWay, InSlot };

  Locator: record
    place: Place;
    way: Way;
  end;

  Phase: enum { Free, Wait, Live };

  LookupStage: record
    valid: boolean;
    line: Line;
  end;

  -- The slot fields are sampled only when FAULT 6 moves the overflow compare to c1
  CompareStage: record
    valid: boolean;
    line: Line;
    entry: Entry;
    data: TagRow;
    slot_valid: boolean;
    slot_line: Line;
    slot_youngest: Entry;
  end;

  AllocStage: record
    valid: boolean;
    entry: Entry;
    has_pred: boolean;
    pred: Entry;
  end;

  Retirement: record
    valid: boolean;
    entry: Entry;
    last: boolean;
  end;

  HeaderStage: record
    valid: boolean;
    entry: Entry;
    data: TagRow;
  end;

var
  -- Ingress tables
  way_valid: array[Way] of boolean;
  tag_ram: TagRow;
  write_queue: array[0..QUEUE_DEPTH-1] of TagRow;
  queue_count: 0..QUEUE_DEPTH;
  slot_valid: boolean;
  slot_line: Line;
  slot_youngest: Entry;
  locator: array[Entry] of Locator;
  free_map: array[Entry] of boolean;
  head_valid: boolean;
  head: Entry;

  -- Ingress pipeline
  ready: boolean;
  expect_last: boolean;
  lookup: LookupStage;
  compare: CompareStage;
  alloc: AllocStage;
  header: HeaderStage;

  -- Scheduler tracker
  phase: array[Entry] of Phase;
  has_successor: array[Entry] of boolean;
  successor: array[Entry] of Entry;
  ret: Retirement;

  -- Reference state
  line_of: array[Entry] of Line;
  owner: array[Entry] of boolean;
  older: array[Entry] of array[Entry] of boolean;

-- Newest queued row wins over RAM data

function bypass(data: TagRow): TagRow;
begin
  if queue_count > 0 then
    return write_queue[queue_count - 1];
  end;
  return data;
end;

function current_tag(w: Way): Line;
var row: TagRow;
begin
  row := bypass(tag_ram);
  return row[w].tag;
end;

function current_youngest(w: Way): Entry;
var row: TagRow;
begin
  row := bypass(tag_ram);
  return row[w].youngest;
end;

function free_count(): 0..ENTRIES;
var total: 0..ENTRIES;
begin
  total := 0;
  for e: Entry do
    if free_map[e] then
      total := total + 1;
    end;
  end;
  return total;
end;

function youngest_owner(e: Entry): boolean;
begin
  return owner[e]
    & forall f: Entry do !(owner[f] & f != e & line_of[f] = line_of[e] & older[e][f]) end;
end;

procedure free_entry(e: Entry);
begin
  free_map[e] := true;
  owner[e] := false;
  undefine locator[e];
  undefine line_of[e];
  for f: Entry do
    older[e][f] := false;
    older[f][e] := false;
  end;
end;

startstate "reset"
begin
  for w: Way do
    way_valid[w] := false;
    tag_ram[w].tag := 0;
    tag_ram[w].youngest := 0;
  end;
  undefine write_queue;
  queue_count := 0;
  slot_valid := false;
  undefine slot_line;
  undefine slot_youngest;
  undefine locator;
  for e: Entry do
    free_map[e] := true;
    phase[e] := Free;
    has_successor[e] := false;
    owner[e] := false;
    for f: Entry do
      older[e][f] := false;
    end;
  end;
  undefine successor;
  undefine line_of;
  head_valid := true;
  head := 0;
  ready := true;
  expect_last := false;
  undefine lookup;
  lookup.valid := false;
  undefine compare;
  compare.valid := false;
  undefine alloc;
  alloc.valid := false;
  undefine header;
  header.valid := false;
  undefine ret;
  ret.valid := false;
end;

-- One clock cycle: input beat, scheduler retirement pick and header read pick

ruleset input: Input; retire_pick: Pick; header_pick: Pick do
  rule "clock"
    (input = LINES + 1 | (ready & (input = LINES) = expect_last))
    & (retire_pick = ENTRIES | phase[retire_pick] = Live)
    & (retire_pick = ENTRIES | !(header.valid & header.entry = retire_pick))
    & (header_pick = ENTRIES
       | (phase[header_pick] = Live & header_pick != retire_pick
          & !lookup.valid & queue_count < QUEUE_DEPTH))
  ==>
  var
    ret_hit: boolean;
    ret_entry: Entry;
    takeover_alloc: boolean;
    takeover_compare: boolean;
    row: TagRow;
    merged: TagRow;
    enqueue: boolean;
    new_row: TagRow;
    hits: 0..WAYS+1;
    hit_way: Way;
    hit_slot: boolean;
    matched: Entry;
    probe_valid: boolean;
    probe_line: Line;
    probe_youngest: Entry;
    victim_found: boolean;
    entry: Entry;
    next_alloc: AllocStage;
    next_compare: CompareStage;
    next_header: HeaderStage;
    next_ret: Retirement;
    next_head_valid: boolean;
    next_head: Entry;
    ram_write: boolean;
    links_to_retiring: boolean;
    last: boolean;
    address: Line;
    free_before: 0..ENTRIES;
    sampled_slot_valid: boolean;
    sampled_slot_line: Line;
    sampled_slot_youngest: Entry;
  begin
    -- Sample the retirement register
    ret_hit := ret.valid & ret.last;
    if ret.valid then
      ret_entry := ret.entry;
    end;
    free_before := free_count();
    sampled_slot_valid := slot_valid;
    if slot_valid then
      sampled_slot_line := slot_line;
      sampled_slot_youngest := slot_youngest;
    end;

    -- Find the next free entry from the bitmap as it stands
    next_head_valid := false;
    for e: Entry do
      if free_map[e] & !next_head_valid then
        next_head_valid := true;
        next_head := e;
      end;
    end;

    -- Forward the retirement at the alloc register
    takeover_alloc := FAULT != 4 & alloc.valid & alloc.has_pred & ret_hit & ret_entry = alloc.pred;

    -- Compare the set and the overflow slot
    takeover_compare := false;
    enqueue := false;
    undefine next_alloc;
    next_alloc.valid := false;
    if compare.valid then
      entry := compare.entry;
      if FAULT = 2 then
        row := compare.data;
      else
        row := bypass(compare.data);
      end;
      if FAULT = 1 then
        merged := compare.data;
      else
        merged := bypass(compare.data);
      end;
      if FAULT = 6 then
        probe_valid := compare.slot_valid;
        if probe_valid then
          probe_line := compare.slot_line;
          probe_youngest := compare.slot_youngest;
        end;
      else
        probe_valid := slot_valid;
        if probe_valid then
          probe_line := slot_line;
          probe_youngest := slot_youngest;
        end;
      end;

      hits := 0;
      for w: Way do
        if way_valid[w] & row[w].tag = compare.line then
          hits := hits + 1;
          hit_way := w;
          matched := row[w].youngest;
        end;
      end;
      hit_slot := probe_valid & probe_line = compare.line;
      if hit_slot then
        hits := hits + 1;
        matched := probe_youngest;
      end;
      assert hits <= 1 "line held in two locators";

      -- Link behind the youngest entry, or take over a retiring one
      next_alloc.valid := true;
      next_alloc.entry := entry;
      if hits = 1 then
        if FAULT != 3 & ret_hit & ret_entry = matched then
          takeover_compare := true;
          next_alloc.has_pred := false;
        else
          next_alloc.has_pred := true;
          next_alloc.pred := matched;
        end;
        if hit_slot then
          slot_youngest := entry;
          locator[entry].place := InSlot;
        else
          new_row := merged;
          new_row[hit_way].tag := compare.line;
          new_row[hit_way].youngest := entry;
          enqueue := true;
          locator[entry].place := InWay;
          locator[entry].way := hit_way;
        end;
      else
        next_alloc.has_pred := false;

        -- Take the lowest free way, else the overflow slot
        victim_found := false;
        for w: Way do
          if !way_valid[w] & !victim_found then
            victim_found := true;
            way_valid[w] := true;
            new_row := merged;
            new_row[w].tag := compare.line;
            new_row[w].youngest := entry;
            enqueue := true;
            locator[entry].place := InWay;
            locator[entry].way := w;
          end;
        end;
        -- ENTRIES is kept at most WAYS plus the slot, so a miss always finds a
        -- victim here. The hold for a miss with no victim is not modelled.
        if !victim_found then
          if probe_valid then
            error "lookup finds no free way or slot";
          end;
          slot_valid := true;
          slot_line := compare.line;
          slot_youngest := entry;
          locator[entry].place := InSlot;
        end;
      end;
      owner[entry] := true;
    end;

    -- Clear the locator of a retiring tail
    if ret.valid then
      if ret.last & !takeover_alloc & !takeover_compare then
        if locator[ret_entry].place = InWay then
          assert way_valid[locator[ret_entry].way]
            & current_youngest(locator[ret_entry].way) = ret_entry
            "retiring tail does not own its way";
          way_valid[locator[ret_entry].way] := false;
        else
          assert slot_valid & slot_youngest = ret_entry "retiring tail does not own its slot";
          slot_valid := false;
          undefine slot_line;
          undefine slot_youngest;
        end;
      end;
      free_entry(ret_entry);
    end;

    -- Check the header read taken last cycle
    if header.valid then
      if FAULT = 8 then
        row := header.data;
      else
        row := bypass(header.data);
      end;
      if locator[header.entry].place = InWay then
        address := row[locator[header.entry].way].tag;
      else
        address := slot_line;
      end;
      assert address = line_of[header.entry] "header read returns another line's address";
    end;

    -- Read the tag RAM for a lookup or a header, else drain the write queue
    undefine next_compare;
    next_compare.valid := false;
    undefine next_header;
    next_header.valid := false;
    ram_write := false;
    if lookup.valid then
      assert head_valid & free_map[head] "lookup finds no free entry";
      entry := head;
      free_map[entry] := false;
      line_of[entry] := lookup.line;
      for f: Entry do
        older[f][entry] := !free_map[f];
        older[entry][f] := false;
      end;
      next_compare.valid := true;
      next_compare.line := lookup.line;
      next_compare.entry := entry;
      next_compare.data := tag_ram;
      if FAULT = 6 then
        next_compare.slot_valid := sampled_slot_valid;
        if sampled_slot_valid then
          next_compare.slot_line := sampled_slot_line;
          next_compare.slot_youngest := sampled_slot_youngest;
        end;
      end;
    elsif queue_count = QUEUE_DEPTH | (queue_count > 0 & header_pick = ENTRIES) then
      ram_write := true;
    elsif header_pick != ENTRIES then
      next_header.valid := true;
      next_header.entry := header_pick;
      next_header.data := tag_ram;
    end;

    -- Update the write queue
    if ram_write then
      tag_ram := write_queue[0];
      for i: 0..QUEUE_DEPTH-2 do
        if i + 1 < queue_count then
          write_queue[i] := write_queue[i + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine write_queue[queue_count];
    end;
    if enqueue then
      assert queue_count < QUEUE_DEPTH "write queue overflow";
      write_queue[queue_count] := new_row;
      queue_count := queue_count + 1;
    end;

    -- Write the tracker row from the alloc register
    undefine next_ret;
    next_ret.valid := false;
    links_to_retiring := alloc.valid & alloc.has_pred & alloc.pred = retire_pick;
    if alloc.valid then
      if !alloc.has_pred then
        phase[alloc.entry] := Live;
      elsif links_to_retiring & FAULT != 5 then
        phase[alloc.entry] := Live;
      elsif phase[alloc.pred] = Free then
        assert ret.valid & ret.entry = alloc.pred "entry linked behind a retired entry";
        phase[alloc.entry] := Live;
      else
        assert !has_successor[alloc.pred] "entry linked behind one that has a successor";
        has_successor[alloc.pred] := true;
        successor[alloc.pred] := alloc.entry;
        phase[alloc.entry] := Wait;
      end;
    end;

    -- Retire one entry and release its successor
    if retire_pick != ENTRIES then
      last := true;
      if has_successor[retire_pick] & !(links_to_retiring & FAULT = 5) then
        phase[successor[retire_pick]] := Live;
        last := false;
      elsif links_to_retiring & FAULT != 5 then
        last := false;
      end;
      phase[retire_pick] := Free;
      has_successor[retire_pick] := false;
      undefine successor[retire_pick];
      next_ret.valid := true;
      next_ret.entry := retire_pick;
      next_ret.last := last;
    end;

    -- Load the pipeline registers
    ret := next_ret;
    alloc := next_alloc;
    compare := next_compare;
    header := next_header;
    head_valid := next_head_valid;
    if next_head_valid then
      head := next_head;
    else
      undefine head;
    end;
    undefine lookup;
    lookup.valid := false;
    if input < LINES then
      lookup.valid := true;
      lookup.line := input;
      expect_last := true;
    elsif input = LINES then
      expect_last := false;
    end;

    -- Drive ready from the state at the end of the cycle
    if FAULT = 7 then
      ready := free_before > 0;
    else
      ready := free_count() > 0;
    end;
    ready := ready & queue_count < QUEUE_DEPTH
      & !(slot_valid & forall w: Way do way_valid[w] end);
  end;
endruleset;

-- Properties

invariant "entry in exactly one place"
  forall e: Entry do
    (free_map[e] ? 1 : 0)
    + (compare.valid & compare.entry = e ? 1 : 0)
    + (alloc.valid & alloc.entry = e ? 1 : 0)
    + (phase[e] != Free ? 1 : 0)
    + (ret.valid & ret.entry = e ? 1 : 0) = 1
  end;

invariant "line held by its youngest entry"
  forall l: Line do
    ((exists e: Entry do owner[e] & line_of[e] = l end) ->
       ((forall w: Way do !(way_valid[w] & current_tag(w) = l) end)
          ? (slot_valid & slot_line = l & youngest_owner(slot_youngest))
          : (!(slot_valid & slot_line = l)
             & forall w: Way do
                 (way_valid[w] & current_tag(w) = l) ->
                   (youngest_owner(current_youngest(w))
                    & forall v: Way do v != w -> !(way_valid[v] & current_tag(v) = l) end)
               end)))
    & ((!exists e: Entry do owner[e] & line_of[e] = l end) ->
       (!(slot_valid & slot_line = l) & forall w: Way do !(way_valid[w] & current_tag(w) = l) end))
  end;

invariant "locator points at the line"
  forall e: Entry do
    owner[e] ->
      (locator[e].place = InWay
         ? (way_valid[locator[e].way] & current_tag(locator[e].way) = line_of[e])
         : (slot_valid & slot_line = line_of[e]))
  end;

invariant "waiting entry has a live predecessor"
  forall e: Entry do
    phase[e] = Wait ->
      exists f: Entry do phase[f] != Free & has_successor[f] & successor[f] = e end
  end;

invariant "writes to one line leave in acceptance order"
  forall e: Entry do
    phase[e] = Live ->
      forall f: Entry do
        !(f != e & phase[f] != Free & line_of[f] = line_of[e] & older[f][e])
      end
  end;

liveness "tracker drains"
  forall e: Entry do free_map[e] end;
