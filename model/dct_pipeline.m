-- Cycle model of the slice pipeline, tracker, replay queue and install slot

const
  PAGES: 2;
  LINES: 2;
  WAYS: 1;
  ENTRIES: 2;
  SLOTS: 1;
  REPLAY_DEPTH: 3;
  REQUESTS: 4;
  FILLS: 2;

  -- Pipeline rules under test. 1 is the rule as this model expects it, and
  -- setting one to 0 reproduces the counterexample of its finding.
  TRACKER_CORRECTION: 1;
  FILL_DONE_BYPASS: 1;
  INSTALL_BYPASS: 1;
  INSTALL_AVOIDS_S3: 1;
  ADMISSION_RULE: 1;
  REPLAY_KEEPS_ENTRY: 1;

type
  Page: scalarset(PAGES);
  Line: 0..LINES-1;
  Way: 0..WAYS-1;
  Rank: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  Slot: 0..SLOTS-1;
  Request: scalarset(REQUESTS);
  Lines: array [Line] of boolean;

  RequestInfo: record
    live: boolean;
    page: Page;
    line: Line;
    write: boolean;
  end;

  Stage: record
    valid: boolean;
    request: Request;
    replay: boolean;
  end;

  -- S3 register, as S2 left it
  DecideStage: record
    valid: boolean;
    request: Request;
    replay: boolean;
    hit: boolean;
    way: Way;
    lines: Lines;
    matched: boolean;
    entry: Entry;
  end;

  TagWay: record
    valid: boolean;
    page: Page;
    lines: Lines;
    rank: Rank;
  end;

  Parked: record
    request: Request;
    flying: boolean;
  end;

  TrackerEntry: record
    valid: boolean;
    page: Page;
    pending: Lines;
    fills: array [0..FILLS-1] of Lines;
    fill_count: 0..FILLS;
  end;

  SlotState: enum { SLOT_FREE, SLOT_WAITING, SLOT_RETURNED };
  Tracker: array [Entry] of TrackerEntry;

  InstallSlot: record
    state: SlotState;
    page: Page;
  end;

  -- tracker change made in the last cycle, for the S3 correction
  TrackerUpdate: record
    allocated: boolean;
    allocated_entry: Entry;
    allocated_page: Page;
    retired: boolean;
    retired_entry: Entry;
  end;

var
  requests: array [Request] of RequestInfo;
  earlier: array [Request] of array [Request] of boolean;

  s1: Stage;
  s2: Stage;
  s3: DecideStage;
  replay: array [0..REPLAY_DEPTH-1] of Parked;
  replay_count: 0..REPLAY_DEPTH;

  ways: array [Way] of TagWay;
  entries: Tracker;
  offered: RequestInfo;
  slots: array [Slot] of InstallSlot;
  last_update: TrackerUpdate;

-- helpers

function empty(bits: Lines): boolean;
begin
  return forall l: Line do !bits[l] endforall;
end;

function none_lines(): Lines;
var bits: Lines;
begin
  for l: Line do bits[l] := false; endfor;
  return bits;
end;

function cached_way(page: Page): 0..WAYS;
begin
  for w: Way do
    if ways[w].valid & ways[w].page = page then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function entry_in(tracker: Tracker; page: Page): 0..ENTRIES;
begin
  for e: Entry do
    if tracker[e].valid & tracker[e].page = page then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function tracker_entry(page: Page): 0..ENTRIES;
begin
  return entry_in(entries, page);
end;

function free_entry(): 0..ENTRIES;
begin
  for e: Entry do
    if !entries[e].valid then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function pending(page: Page; line: Line): boolean;
var e: 0..ENTRIES;
begin
  e := tracker_entry(page);
  return e < ENTRIES & entries[e].pending[line];
end;

function slot_of(page: Page): 0..SLOTS;
begin
  for s: Slot do
    if slots[s].state != SLOT_FREE & slots[s].page = page then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function free_slot(): 0..SLOTS;
begin
  for s: Slot do
    if slots[s].state = SLOT_FREE then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

-- requests in S1 to S3 that hold no replay queue entry
function in_flight(): 0..3;
var count: 0..3;
begin
  count := 0;
  if s1.valid & !(REPLAY_KEEPS_ENTRY = 1 & s1.replay) then count := count + 1; endif;
  if s2.valid & !(REPLAY_KEEPS_ENTRY = 1 & s2.replay) then count := count + 1; endif;
  if s3.valid & !(REPLAY_KEEPS_ENTRY = 1 & s3.replay) then count := count + 1; endif;
  return count;
end;

function same_line(a: Request; b: Request): boolean;
begin
  return requests[a].page = requests[b].page & requests[a].line = requests[b].line;
end;

function queue_index(r: Request): 0..REPLAY_DEPTH;
begin
  for i: 0..REPLAY_DEPTH-1 do
    if i < replay_count & replay[i].request = r then
      return i;
    endif;
  endfor;
  return REPLAY_DEPTH;
end;

-- entries ahead of index that hold the same line
function queued_ahead(index: 0..REPLAY_DEPTH; r: Request): boolean;
begin
  return exists i: 0..REPLAY_DEPTH-1 do
    i < index & i < replay_count & same_line(replay[i].request, r)
  endexists;
end;

procedure remove_entry(index: 0..REPLAY_DEPTH-1);
begin
  for i: 0..REPLAY_DEPTH-2 do
    if i >= index & i + 1 < replay_count then
      replay[i] := replay[i + 1];
    endif;
  endfor;
  replay_count := replay_count - 1;
  undefine replay[replay_count];
end;

-- A parked request wakes when the reason it parked for has gone.
function replay_ready(index: 0..REPLAY_DEPTH-1): boolean;
var r: Request; page: Page; line: Line; w: 0..WAYS;
begin
  if index >= replay_count then return false; endif;
  if replay[index].flying then return false; endif;
  r := replay[index].request;
  if queued_ahead(index, r) then return false; endif;
  page := requests[r].page;
  line := requests[r].line;
  w := cached_way(page);
  if w = WAYS then
    return slot_of(page) = SLOTS & free_slot() < SLOTS;
  endif;
  if requests[r].write then
    return !pending(page, line);
  endif;
  return ways[w].lines[line] | pending(page, line)
         | tracker_entry(page) < ENTRIES | free_entry() < ENTRIES;
end;

function first_ready(): 0..REPLAY_DEPTH;
begin
  for i: 0..REPLAY_DEPTH-1 do
    if replay_ready(i) then
      return i;
    endif;
  endfor;
  return REPLAY_DEPTH;
end;

-- Oldest way that no tracker entry holds, and not the way that S3 uses.
function install_way(tracker: Tracker): 0..WAYS;
var best: 0..WAYS;
begin
  best := WAYS;
  for w: Way do
    if !(ways[w].valid & entry_in(tracker, ways[w].page) < ENTRIES)
       & !(INSTALL_AVOIDS_S3 = 1 & s3.valid & s3.hit & s3.way = w) then
      if best = WAYS then
        best := w;
      elsif ways[w].rank > ways[best].rank then
        best := w;
      endif;
    endif;
  endfor;
  return best;
end;

function s3_reads_miss(): boolean;
begin
  return s3.valid & s3.hit & !requests[s3.request].write
         & !s3.lines[requests[s3.request].line];
end;

procedure finish(r: Request);
begin
  for other: Request do
    if earlier[r][other] then
      error "requests to one line decided out of arrival order";
    endif;
    earlier[other][r] := false;
  endfor;
  undefine requests[r];
  requests[r].live := false;
end;

startstate
begin
  for r: Request do
    undefine requests[r];
    requests[r].live := false;
    for other: Request do
      earlier[r][other] := false;
    endfor;
  endfor;
  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.valid := false;
  undefine s3;
  s3.valid := false;
  undefine replay;
  replay_count := 0;

  -- ranks 1 and 0 for ways 0 and 1, as after the clear
  for w: Way do
    undefine ways[w];
    ways[w].valid := false;
    ways[w].rank := WAYS - 1 - w;
  endfor;
  for e: Entry do
    undefine entries[e];
    entries[e].valid := false;
  endfor;
  for s: Slot do
    undefine slots[s];
    slots[s].state := SLOT_FREE;
  endfor;
  undefine last_update;
  last_update.allocated := false;
  last_update.retired := false;
  undefine offered;
  offered.live := false;
end;

function event_possible(event: 0..SLOTS+ENTRIES): boolean;
begin
  if event = 0 then return true; endif;
  if event <= SLOTS then return slots[event - 1].state = SLOT_WAITING; endif;
  return entries[event - SLOTS - 1].valid & entries[event - SLOTS - 1].fill_count > 0;
end;

-- One core_clk cycle. S0 may offer a request, the metadata link may deliver
-- one message (event 0 none, then one per slot, then one per entry), and a
-- read miss in S3 may predict one more line. Every stage works on the state
-- at the start of the cycle, and the registers take their new values at the end.
procedure cycle(event: 0..SLOTS+ENTRIES; predicted: Line);
var
  r: Request;
  e: 0..ENTRIES;
  s: 0..SLOTS;
  matched: boolean;
  entry: Entry;
  fetch: Lines;
  park: boolean;
  older: boolean;
  write_way: 0..WAYS;
  write_line: Line;
  update: TrackerUpdate;
  fill_way: 0..WAYS;
  filled: Lines;
  fill_entry: 0..ENTRIES;
  install_slot: 0..SLOTS;
  new_way: 0..WAYS;
  next_s3: DecideStage;
  pick: 0..REPLAY_DEPTH;
  taken: boolean;
  replayed: boolean;
  new_request: Request;
  seen: Lines;
  hit_way: 0..WAYS;
  start_entries: Tracker;
begin
  undefine update;
  update.allocated := false;
  update.retired := false;
  write_way := WAYS;
  fill_way := WAYS;
  fill_entry := ENTRIES;
  install_slot := SLOTS;
  new_way := WAYS;
  park := false;
  start_entries := entries;

  -- S1: replays ahead of S0, and S0 only while every request in flight can park
  taken := false;
  replayed := false;
  pick := first_ready();
  if pick < REPLAY_DEPTH then
    new_request := replay[pick].request;
    if REPLAY_KEEPS_ENTRY = 1 then
      replay[pick].flying := true;
    else
      remove_entry(pick);
    endif;
    taken := true;
    replayed := true;
  elsif offered.live
        & (ADMISSION_RULE = 0 | REPLAY_DEPTH - replay_count >= in_flight() + 1) then
    for q: Request do
      if !taken & !requests[q].live then
        new_request := q;
        taken := true;
      endif;
    endfor;
  endif;

  -- install
  for i: Slot do
    if install_slot = SLOTS & slots[i].state = SLOT_RETURNED then
      new_way := install_way(start_entries);
      if new_way < WAYS then
        install_slot := i;
      endif;
    endif;
  endfor;

  -- S3: decide
  if s3.valid then
    r := s3.request;
    if s3.hit & !(ways[s3.way].valid & ways[s3.way].page = requests[r].page) then
      error "request decided on a way that no longer holds its page";
    endif;
    if !s3.hit & cached_way(requests[r].page) < WAYS then
      error "tag miss seen for a cached page";
    endif;

    -- tracker match with the correction for the last cycle
    matched := s3.matched;
    if matched then entry := s3.entry; endif;
    if TRACKER_CORRECTION = 1 then
      if last_update.retired & matched & last_update.retired_entry = entry then
        matched := false;
      endif;
      if last_update.allocated & last_update.allocated_page = requests[r].page then
        matched := true;
        entry := last_update.allocated_entry;
      endif;
    endif;
    if matched & !entries[entry].valid then
      error "tracker match on a retired entry";
    endif;

    -- line order: a replay waits only for older entries of its line
    if s3.replay & REPLAY_KEEPS_ENTRY = 1 then
      older := queued_ahead(queue_index(r), r);
    else
      older := queued_ahead(REPLAY_DEPTH, r)
               | REPLAY_KEEPS_ENTRY = 0 & replayed & same_line(new_request, r);
    endif;

    if older then
      park := true;
    elsif !s3.hit then
      park := true;
      s := free_slot();
      if slot_of(requests[r].page) = SLOTS & s < SLOTS then
        slots[s].state := SLOT_WAITING;
        slots[s].page := requests[r].page;
      endif;
    elsif requests[r].write then
      if matched & entries[entry].pending[requests[r].line] then
        park := true;
      else
        write_way := s3.way;
        write_line := requests[r].line;
      endif;
    elsif !s3.lines[requests[r].line] then
      if !(matched & entries[entry].pending[requests[r].line])
         & ways[s3.way].lines[requests[r].line] then
        error "line neither valid nor pending";
      endif;

      -- fetch set
      fetch := none_lines();
      fetch[requests[r].line] := true;
      fetch[predicted] := true;
      for l: Line do
        if s3.lines[l] | matched & entries[entry].pending[l] then
          fetch[l] := false;
        endif;
      endfor;

      if !empty(fetch) then
        for l: Line do
          if fetch[l] & (ways[s3.way].lines[l] | pending(requests[r].page, l)) then
            error "line fetched twice";
          endif;
        endfor;
        if !matched then
          e := free_entry();
          if e = ENTRIES then
            park := true;
          else
            if tracker_entry(requests[r].page) < ENTRIES then
              error "page gets two tracker entries";
            endif;
            entry := e;
            entries[e].valid := true;
            entries[e].page := requests[r].page;
            entries[e].pending := none_lines();
            entries[e].fill_count := 0;
            update.allocated := true;
            update.allocated_entry := e;
            update.allocated_page := requests[r].page;
          endif;
        endif;
        if !park then
          for l: Line do
            if fetch[l] then
              entries[entry].pending[l] := true;
            endif;
          endfor;
          entries[entry].fills[entries[entry].fill_count] := fetch;
          entries[entry].fill_count := entries[entry].fill_count + 1;
        endif;
      endif;
    endif;

    if s3.replay & REPLAY_KEEPS_ENTRY = 1 then
      if park then
        replay[queue_index(r)].flying := false;
      else
        remove_entry(queue_index(r));
      endif;
    elsif park then
      if replay_count = REPLAY_DEPTH then
        error "replay queue full with a request in S3";
      endif;
      replay[replay_count].request := r;
      replay[replay_count].flying := false;
      replay_count := replay_count + 1;
    endif;
    if !park then
      finish(r);
    endif;
  endif;
  if install_slot < SLOTS & new_way = write_way then
    error "install overwrites the way that S3 writes";
  endif;

  -- metadata link
  if event >= 1 & event <= SLOTS then
    slots[event - 1].state := SLOT_RETURNED;
  elsif event > SLOTS then
    fill_entry := event - SLOTS - 1;
    filled := entries[fill_entry].fills[0];
    fill_way := cached_way(entries[fill_entry].page);
    if fill_way = WAYS then
      error "fill-done for a page that is not cached";
    endif;
  endif;

  -- S2: tag compare, bitmaps with forwarding, tracker compare
  undefine next_s3;
  next_s3.valid := s2.valid;
  if s2.valid then
    r := s2.request;
    next_s3.request := r;
    next_s3.replay := s2.replay;
    hit_way := cached_way(requests[r].page);
    if INSTALL_BYPASS = 1 & install_slot < SLOTS then
      if new_way = hit_way then
        hit_way := WAYS;
      endif;
      if slots[install_slot].page = requests[r].page then
        hit_way := new_way;
      endif;
    endif;
    next_s3.hit := hit_way < WAYS;
    if hit_way < WAYS then
      next_s3.way := hit_way;
      if INSTALL_BYPASS = 1 & install_slot < SLOTS & new_way = hit_way then
        seen := none_lines();
      else
        seen := ways[hit_way].lines;
      endif;
      if write_way = hit_way then
        seen[write_line] := true;
      endif;
      if FILL_DONE_BYPASS = 1 & fill_way = hit_way then
        for l: Line do
          if filled[l] then seen[l] := true; endif;
        endfor;
      endif;
      next_s3.lines := seen;
    endif;
    e := entry_in(start_entries, requests[r].page);
    next_s3.matched := e < ENTRIES;
    if e < ENTRIES then
      next_s3.entry := e;
    endif;
  endif;

  -- register updates
  if taken & !replayed then
    requests[new_request].live := true;
    requests[new_request].page := offered.page;
    requests[new_request].line := offered.line;
    requests[new_request].write := offered.write;
    for other: Request do
      earlier[new_request][other] :=
        requests[other].live & other != new_request
        & requests[other].page = offered.page & requests[other].line = offered.line;
    endfor;
  endif;

  if write_way < WAYS then
    ways[write_way].lines[write_line] := true;
  endif;

  if fill_entry < ENTRIES then
    for l: Line do
      if filled[l] then
        ways[fill_way].lines[l] := true;
        entries[fill_entry].pending[l] := false;
      endif;
    endfor;
    for i: 0..FILLS-2 do
      if i + 1 < entries[fill_entry].fill_count then
        entries[fill_entry].fills[i] := entries[fill_entry].fills[i + 1];
      endif;
    endfor;
    entries[fill_entry].fill_count := entries[fill_entry].fill_count - 1;
    undefine entries[fill_entry].fills[entries[fill_entry].fill_count];
    if empty(entries[fill_entry].pending) then
      undefine entries[fill_entry];
      entries[fill_entry].valid := false;
      update.retired := true;
      update.retired_entry := fill_entry;
    endif;
  endif;

  if install_slot < SLOTS then
    ways[new_way].valid := true;
    ways[new_way].page := slots[install_slot].page;
    ways[new_way].lines := none_lines();
    for other: Way do
      if ways[other].rank < ways[new_way].rank then
        ways[other].rank := ways[other].rank + 1;
      endif;
    endfor;
    ways[new_way].rank := 0;
    undefine slots[install_slot];
    slots[install_slot].state := SLOT_FREE;
  endif;

  s3 := next_s3;
  s2 := s1;
  undefine s1;
  s1.valid := taken;
  if taken then
    s1.request := new_request;
    s1.replay := replayed;
  endif;
  last_update := update;
  undefine offered;
  offered.live := false;
end;

ruleset page: Page; line: Line; write: boolean; event: 0..SLOTS+ENTRIES; predicted: Line do
  rule "cycle with a request from S0"
    event_possible(event) & (predicted = 0 | s3_reads_miss())
  ==>
  begin
    offered.live := true;
    offered.page := page;
    offered.line := line;
    offered.write := write;
    cycle(event, predicted);
  endrule;
endruleset;

ruleset event: 0..SLOTS+ENTRIES; predicted: Line do
  rule "cycle without a request"
    event_possible(event) & (predicted = 0 | s3_reads_miss())
  ==>
  begin
    cycle(event, predicted);
  endrule;
endruleset;

invariant "a page has at most one tracker entry"
  forall a: Entry do forall b: Entry do
    a >= b | !entries[a].valid | !entries[b].valid | entries[a].page != entries[b].page
  endforall endforall;

invariant "a page is in at most one way"
  forall a: Way do forall b: Way do
    a >= b | !ways[a].valid | !ways[b].valid | ways[a].page != ways[b].page
  endforall endforall;

invariant "a tracker entry belongs to a cached page"
  forall e: Entry do
    !entries[e].valid | cached_way(entries[e].page) < WAYS
  endforall;

liveness "every request is answered"
  forall r: Request do !requests[r].live endforall;
