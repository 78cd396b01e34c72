-- Message model of one slice with its HBM side and far side

const
  PAGES: 3;
  LINES: 1;
  FRAMES: 2;
  WAYS: 2;
  ENTRIES: 1;
  SLOTS: 2;
  REQUESTS: 2;
  MAX_VERSION: 1;

  HBM_DEPTH: 3;
  FAR_DEPTH: 3;
  META_DEPTH: 2;

  -- Protocol rules under test. 1 is the rule as this model expects it, and
  -- setting one to 0 reproduces the counterexample of its finding.
  FENCE_BEFORE_WRITEBACK: 1;
  STALE_RETURN_REREAD: 1;
  ONE_VICTIM_AT_A_TIME: 1;
  WRITEBACK_DONE: 1;
  FAR_ORDER_PER_PAGE: 1;

type
  Page: scalarset(PAGES);
  Line: 0..LINES-1;
  Frame: scalarset(FRAMES);
  Way: 0..WAYS-1;
  Rank: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  Slot: 0..SLOTS-1;
  Request: scalarset(REQUESTS);
  Version: 0..MAX_VERSION;
  Lines: array [Line] of boolean;

  -- links
  HbmKind: enum { HBM_READ, HBM_WRITE, HBM_META_READ, HBM_FENCE, HBM_META_WRITE };
  HbmCommand: record
    kind: HbmKind;
    frame: Frame;
    line: Line;
    request: Request;
    page: Page;
    version: Version;
    slot: Slot;
    register: boolean;
    valid: Lines;
    dirty: Lines;
  end;

  FarKind: enum { FAR_DEMAND, FAR_FILL, FAR_WRITEBACK };
  FarCommand: record
    kind: FarKind;
    page: Page;
    line: Line;
    request: Request;
    frame: Frame;
    entry: Entry;
    slot: Slot;
    lines: Lines;
  end;

  MetaKind: enum { META_FOUND, META_NOT_FOUND, META_FILL_DONE, META_FENCE_DONE,
                   META_WRITEBACK_DONE };
  MetaMessage: record
    kind: MetaKind;
    slot: Slot;
    frame: Frame;
    present: boolean;
    victim: Page;
    valid: Lines;
    dirty: Lines;
    entry: Entry;
    lines: Lines;
  end;

  -- HBM contents
  FrameMeta: record
    present: boolean;
    page: Page;
    valid: Lines;
    dirty: Lines;
  end;

  LineData: record
    present: boolean;
    page: Page;
    version: Version;
  end;

  -- slice tables
  TagWay: record
    valid: boolean;
    page: Page;
    frame: Frame;
    lines: Lines;
    dirty: Lines;
    changed: boolean;
    rank: Rank;
  end;

  TrackerEntry: record
    valid: boolean;
    page: Page;
    pending: Lines;
  end;

  SlotState: enum { SLOT_FREE, SLOT_WAITING, SLOT_FOUND, SLOT_NOT_FOUND,
                    SLOT_VICTIM_WAIT, SLOT_FENCING, SLOT_FENCED, SLOT_WRITING_BACK,
                    SLOT_WRITTEN_BACK };
  InstallSlot: record
    state: SlotState;
    page: Page;
    frame: Frame;
    valid: Lines;
    dirty: Lines;
    present: boolean;
    victim: Page;
    cached: boolean;
    way: Way;
    stale: boolean;
  end;

  RequestState: enum { REQUEST_IDLE, REQUEST_PARKED, REQUEST_DATA };
  Requester: record
    state: RequestState;
    page: Page;
    line: Line;
    write: boolean;
    expected: Version;
  end;

var
  hbm_queue: array [0..HBM_DEPTH-1] of HbmCommand;
  hbm_count: 0..HBM_DEPTH;
  far_queue: array [0..FAR_DEPTH-1] of FarCommand;
  far_count: 0..FAR_DEPTH;
  meta_queue: array [0..META_DEPTH-1] of MetaMessage;
  meta_count: 0..META_DEPTH;

  frame_meta: array [Frame] of FrameMeta;
  frame_data: array [Frame] of array [Line] of LineData;
  far_data: array [Page] of array [Line] of Version;

  ways: array [Way] of TagWay;
  entries: array [Entry] of TrackerEntry;
  slots: array [Slot] of InstallSlot;

  requests: array [Request] of Requester;
  parked: array [0..REQUESTS-1] of Request;
  parked_count: 0..REQUESTS;

  -- reference values
  latest: array [Page] of array [Line] of Version;
  issued: array [Page] of array [Line] of Version;

-- bitmap helpers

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

function same_lines(a: Lines; b: Lines): boolean;
begin
  return forall l: Line do a[l] = b[l] endforall;
end;

-- link helpers

procedure hbm_send(command: HbmCommand);
begin
  assert hbm_count < HBM_DEPTH "HBM link overflow";
  hbm_queue[hbm_count] := command;
  hbm_count := hbm_count + 1;
end;

procedure hbm_pop();
begin
  for i: 0..HBM_DEPTH-2 do
    if i + 1 < hbm_count then
      hbm_queue[i] := hbm_queue[i + 1];
    endif;
  endfor;
  hbm_count := hbm_count - 1;
  undefine hbm_queue[hbm_count];
end;

procedure far_send(command: FarCommand);
begin
  assert far_count < FAR_DEPTH "far link overflow";
  far_queue[far_count] := command;
  far_count := far_count + 1;
end;

procedure far_remove(index: 0..FAR_DEPTH-1);
begin
  for i: 0..FAR_DEPTH-2 do
    if i >= index & i + 1 < far_count then
      far_queue[i] := far_queue[i + 1];
    endif;
  endfor;
  far_count := far_count - 1;
  undefine far_queue[far_count];
end;

procedure meta_send(message: MetaMessage);
begin
  assert meta_count < META_DEPTH "metadata link overflow";
  meta_queue[meta_count] := message;
  meta_count := meta_count + 1;
end;

procedure meta_pop();
begin
  for i: 0..META_DEPTH-2 do
    if i + 1 < meta_count then
      meta_queue[i] := meta_queue[i + 1];
    endif;
  endfor;
  meta_count := meta_count - 1;
  undefine meta_queue[meta_count];
end;

-- slice state queries

function cached_way(page: Page): 0..WAYS;
begin
  for w: Way do
    if ways[w].valid & ways[w].page = page then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function tracker_entry(page: Page): 0..ENTRIES;
begin
  for e: Entry do
    if entries[e].valid & entries[e].page = page then
      return e;
    endif;
  endfor;
  return ENTRIES;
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

function evicting(state: SlotState): boolean;
begin
  return state = SLOT_VICTIM_WAIT | state = SLOT_FENCING | state = SLOT_FENCED
         | state = SLOT_WRITING_BACK | state = SLOT_WRITTEN_BACK;
end;

function waiting_for_install(state: SlotState): boolean;
begin
  return state = SLOT_WAITING | state = SLOT_FOUND | state = SLOT_NOT_FOUND;
end;

function way_held(w: Way): boolean;
begin
  return ways[w].valid & tracker_entry(ways[w].page) < ENTRIES;
end;

function way_reserved(w: Way; self: Slot): boolean;
begin
  return exists s: Slot do
    s != self & evicting(slots[s].state) & slots[s].way = w
  endexists;
end;

-- Oldest way that no tracker entry holds and no other install reserved.
function install_way(self: Slot): 0..WAYS;
var best: 0..WAYS;
begin
  best := WAYS;
  for w: Way do
    if !way_held(w) & !way_reserved(w, self) then
      if best = WAYS then
        best := w;
      elsif ways[w].rank > ways[best].rank then
        best := w;
      endif;
    endif;
  endfor;
  return best;
end;

function victim_busy(page: Page): boolean;
begin
  return exists s: Slot do
    (slots[s].state = SLOT_NOT_FOUND | evicting(slots[s].state))
    & slots[s].present & slots[s].victim = page
  endexists;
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

function victim_in_progress(): boolean;
begin
  return exists s: Slot do evicting(slots[s].state) endexists;
end;

function install_allowed(s: Slot): boolean;
begin
  return ONE_VICTIM_AT_A_TIME = 0 | !victim_in_progress();
end;

function must_reread(s: Slot): boolean;
begin
  return STALE_RETURN_REREAD = 1 & slots[s].stale;
end;

-- metadata writes

-- Any metadata write of the tag set marks every read still waiting for its
-- install, because its return may hold what HBM had before the write.
procedure meta_write(frame: Frame; page: Page; register: boolean;
                     valid: Lines; dirty: Lines; sender: Slot);
var command: HbmCommand;
begin
  undefine command;
  command.kind := HBM_META_WRITE;
  command.frame := frame;
  command.page := page;
  command.register := register;
  command.valid := valid;
  command.dirty := dirty;
  hbm_send(command);

  for s: Slot do
    if s != sender & waiting_for_install(slots[s].state) then
      slots[s].stale := true;
    endif;
  endfor;
end;

procedure meta_read(s: Slot);
var command: HbmCommand;
begin
  undefine command;
  command.kind := HBM_META_READ;
  command.slot := s;
  command.page := slots[s].page;
  hbm_send(command);
  slots[s].state := SLOT_WAITING;
  slots[s].stale := false;
end;

-- replacement ranks

procedure make_newest(w: Way);
begin
  for other: Way do
    if ways[other].rank < ways[w].rank then
      ways[other].rank := ways[other].rank + 1;
    endif;
  endfor;
  ways[w].rank := 0;
end;

procedure evict_way(w: Way);
var rank: Rank;
begin
  rank := ways[w].rank;
  undefine ways[w];
  ways[w].valid := false;
  ways[w].rank := rank;
end;

procedure install(w: Way; page: Page; frame: Frame; valid: Lines; dirty: Lines);
begin
  ways[w].valid := true;
  ways[w].page := page;
  ways[w].frame := frame;
  ways[w].lines := valid;
  ways[w].dirty := dirty;
  ways[w].changed := false;
  make_newest(w);
end;

procedure free(s: Slot);
begin
  undefine slots[s];
  slots[s].state := SLOT_FREE;
end;

-- request queue

procedure unpark(index: 0..REQUESTS-1);
begin
  for i: 0..REQUESTS-2 do
    if i >= index & i + 1 < parked_count then
      parked[i] := parked[i + 1];
    endif;
  endfor;
  parked_count := parked_count - 1;
  undefine parked[parked_count];
end;

function line_blocked(index: 0..REQUESTS-1): boolean;
var r: Request;
begin
  r := parked[index];
  return exists i: 0..REQUESTS-1 do
    i < index
    & requests[parked[i]].page = requests[r].page
    & requests[parked[i]].line = requests[r].line
  endexists;
end;

-- decisions

function fetch_set(page: Page; line: Line; predicted: Line): Lines;
var bits: Lines; w: Way;
begin
  w := cached_way(page);
  bits := none_lines();
  bits[line] := true;
  bits[predicted] := true;
  for l: Line do
    if ways[w].lines[l] | pending(page, l) then
      bits[l] := false;
    endif;
  endfor;
  return bits;
end;

-- The rule guard: true when the parked request at index can make progress.
function can_decide(index: 0..REQUESTS-1; predicted: Line): boolean;
var r: Request; page: Page; line: Line; w: 0..WAYS; fetch: Lines;
begin
  if index >= parked_count then return false; endif;
  if line_blocked(index) then return false; endif;
  r := parked[index];
  page := requests[r].page;
  line := requests[r].line;
  if victim_busy(page) then return false; endif;

  w := cached_way(page);
  if w = WAYS then
    return slot_of(page) = SLOTS & free_slot() < SLOTS & hbm_count < HBM_DEPTH
           & predicted = line;
  endif;

  if requests[r].write then
    return !pending(page, line) & hbm_count < HBM_DEPTH & predicted = line;
  endif;

  if ways[w].lines[line] then
    return hbm_count < HBM_DEPTH & predicted = line;
  endif;

  fetch := fetch_set(page, line, predicted);
  if empty(fetch) then
    return far_count < FAR_DEPTH & predicted = line;
  endif;
  return far_count + 1 < FAR_DEPTH
         & (tracker_entry(page) < ENTRIES | free_entry() < ENTRIES);
end;

procedure decide(index: 0..REQUESTS-1; predicted: Line);
var r: Request; page: Page; line: Line; w: 0..WAYS; s: 0..SLOTS; e: 0..ENTRIES;
    fetch: Lines; hbm: HbmCommand; far: FarCommand; version: Version;
begin
  r := parked[index];
  page := requests[r].page;
  line := requests[r].line;
  w := cached_way(page);
  undefine hbm;
  undefine far;

  -- tag miss
  if w = WAYS then
    s := free_slot();
    slots[s].page := page;
    meta_read(s);
    return;
  endif;

  -- write hit
  if requests[r].write then
    version := latest[page][line] + 1;
    latest[page][line] := version;
    hbm.kind := HBM_WRITE;
    hbm.frame := ways[w].frame;
    hbm.line := line;
    hbm.page := page;
    hbm.version := version;
    hbm_send(hbm);
    if !ways[w].lines[line] | !ways[w].dirty[line] then
      ways[w].changed := true;
    endif;
    ways[w].lines[line] := true;
    ways[w].dirty[line] := true;
    unpark(index);
    undefine requests[r];
    requests[r].state := REQUEST_IDLE;
    return;
  endif;

  requests[r].expected := latest[page][line];
  requests[r].state := REQUEST_DATA;
  unpark(index);

  -- read hit
  if ways[w].lines[line] then
    hbm.kind := HBM_READ;
    hbm.frame := ways[w].frame;
    hbm.line := line;
    hbm.request := r;
    hbm.page := page;
    hbm_send(hbm);
    return;
  endif;

  -- read miss
  fetch := fetch_set(page, line, predicted);
  far.kind := FAR_DEMAND;
  far.page := page;
  far.line := line;
  far.request := r;
  far_send(far);
  if !empty(fetch) then
    e := tracker_entry(page);
    if e = ENTRIES then
      e := free_entry();
      entries[e].valid := true;
      entries[e].page := page;
      entries[e].pending := none_lines();
    endif;
    for l: Line do
      if fetch[l] then
        entries[e].pending[l] := true;
      endif;
    endfor;
    undefine far;
    far.kind := FAR_FILL;
    far.page := page;
    far.frame := ways[w].frame;
    far.entry := e;
    far.lines := fetch;
    far_send(far);
  endif;
end;

-- registered pages

function registration_queued(frame: Frame; page: Page): boolean;
begin
  return exists i: 0..HBM_DEPTH-1 do
    i < hbm_count & hbm_queue[i].kind = HBM_META_WRITE & hbm_queue[i].register
    & hbm_queue[i].frame = frame & hbm_queue[i].page = page
  endexists;
end;

function meta_write_queued(page: Page): boolean;
begin
  return exists i: 0..HBM_DEPTH-1 do
    i < hbm_count & hbm_queue[i].kind = HBM_META_WRITE & hbm_queue[i].page = page
  endexists;
end;

function registration_to_frame_queued(frame: Frame): boolean;
begin
  return exists i: 0..HBM_DEPTH-1 do
    i < hbm_count & hbm_queue[i].kind = HBM_META_WRITE & hbm_queue[i].register
    & hbm_queue[i].frame = frame
  endexists;
end;

function far_ordered(index: 0..FAR_DEPTH-1): boolean;
begin
  return forall i: 0..FAR_DEPTH-1 do
    i >= index
    | (far_queue[i].kind = FAR_DEMAND | far_queue[index].kind = FAR_DEMAND
       | far_queue[i].frame != far_queue[index].frame)
      & (FAR_ORDER_PER_PAGE = 0 | far_queue[i].page != far_queue[index].page)
  endforall;
end;

startstate
begin
  undefine hbm_queue;
  hbm_count := 0;
  undefine far_queue;
  far_count := 0;
  undefine meta_queue;
  meta_count := 0;

  for f: Frame do
    undefine frame_meta[f];
    frame_meta[f].present := false;
    for l: Line do
      undefine frame_data[f][l];
      frame_data[f][l].present := false;
    endfor;
  endfor;

  for p: Page do
    for l: Line do
      far_data[p][l] := 0;
      latest[p][l] := 0;
      issued[p][l] := 0;
    endfor;
  endfor;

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
    free(s);
  endfor;

  for r: Request do
    undefine requests[r];
    requests[r].state := REQUEST_IDLE;
  endfor;
  undefine parked;
  parked_count := 0;
end;

-- requester

ruleset r: Request; page: Page; line: Line; write: boolean do
  rule "request arrives"
    requests[r].state = REQUEST_IDLE
    & (!write | issued[page][line] < MAX_VERSION)
  ==>
  begin
    requests[r].state := REQUEST_PARKED;
    requests[r].page := page;
    requests[r].line := line;
    requests[r].write := write;
    if write then
      issued[page][line] := issued[page][line] + 1;
    endif;
    parked[parked_count] := r;
    parked_count := parked_count + 1;
  endrule;
endruleset;

-- slice decisions

ruleset index: 0..REQUESTS-1; predicted: Line do
  rule "slice decides a request"
    can_decide(index, predicted)
  ==>
  begin
    decide(index, predicted);
  endrule;
endruleset;

-- metadata return link

rule "slice takes a metadata message"
  meta_count > 0
==>
var message: MetaMessage; s: Slot; e: Entry; w: 0..WAYS;
begin
  message := meta_queue[0];
  meta_pop();

  switch message.kind
  case META_FOUND, META_NOT_FOUND:
    s := message.slot;
    if slots[s].state != SLOT_WAITING then
      error "metadata return for a slot that is not waiting";
    endif;
    slots[s].frame := message.frame;
    slots[s].valid := message.valid;
    slots[s].dirty := message.dirty;
    if message.kind = META_FOUND then
      slots[s].state := SLOT_FOUND;
    else
      slots[s].state := SLOT_NOT_FOUND;
      slots[s].present := message.present;
      if message.present then
        slots[s].victim := message.victim;
      endif;
    endif;

  case META_FILL_DONE:
    e := message.entry;
    if !entries[e].valid then
      error "fill-done for a free tracker entry";
    endif;
    for l: Line do
      if message.lines[l] & !entries[e].pending[l] then
        error "fill-done for a line that is not pending";
      endif;
    endfor;
    w := cached_way(entries[e].page);
    if w = WAYS then
      error "fill-done for a page that is not cached";
    endif;
    for l: Line do
      if message.lines[l] then
        entries[e].pending[l] := false;
        ways[w].lines[l] := true;
        ways[w].changed := true;
      endif;
    endfor;
    if empty(entries[e].pending) then
      undefine entries[e];
      entries[e].valid := false;
    endif;

  case META_FENCE_DONE:
    s := message.slot;
    if slots[s].state != SLOT_FENCING then
      error "fence-done for a slot that sent no fence";
    endif;
    slots[s].state := SLOT_FENCED;

  case META_WRITEBACK_DONE:
    s := message.slot;
    if slots[s].state != SLOT_WRITING_BACK then
      error "write-back-done for a slot that sent no write-back";
    endif;
    slots[s].state := SLOT_WRITTEN_BACK;
  endswitch;
end;

-- installs

ruleset s: Slot do
  rule "stale return is read again"
    (slots[s].state = SLOT_FOUND | slots[s].state = SLOT_NOT_FOUND)
    & must_reread(s) & install_allowed(s) & hbm_count < HBM_DEPTH
  ==>
  var page: Page;
  begin
    page := slots[s].page;
    free(s);
    slots[s].page := page;
    meta_read(s);
  endrule;

  rule "found entry is installed"
    slots[s].state = SLOT_FOUND & !must_reread(s) & install_allowed(s)
    & install_way(s) < WAYS & hbm_count < HBM_DEPTH
  ==>
  var w: Way;
  begin
    w := install_way(s);
    if ways[w].valid & ways[w].changed then
      meta_write(ways[w].frame, ways[w].page, false, ways[w].lines, ways[w].dirty, s);
    endif;
    evict_way(w);
    install(w, slots[s].page, slots[s].frame, slots[s].valid, slots[s].dirty);
    free(s);
  endrule;

  -- step 1: pick the way, the cached victim's own when it is cached
  rule "not-found install picks its way"
    slots[s].state = SLOT_NOT_FOUND & !must_reread(s) & install_allowed(s)
    & (slots[s].present & cached_way(slots[s].victim) < WAYS | install_way(s) < WAYS)
  ==>
  begin
    if slots[s].present & cached_way(slots[s].victim) < WAYS then
      slots[s].cached := true;
      slots[s].way := cached_way(slots[s].victim);
    else
      slots[s].cached := false;
      slots[s].way := install_way(s);
    endif;
    slots[s].state := SLOT_VICTIM_WAIT;
  endrule;

  -- step 2: invalidate the way and fence
  rule "not-found install invalidates its way"
    slots[s].state = SLOT_VICTIM_WAIT & !way_held(slots[s].way)
    & hbm_count + 1 < HBM_DEPTH
  ==>
  var w: Way; command: HbmCommand;
  begin
    w := slots[s].way;
    if slots[s].cached then
      slots[s].valid := ways[w].lines;
      slots[s].dirty := ways[w].dirty;
    elsif ways[w].valid & ways[w].changed then
      meta_write(ways[w].frame, ways[w].page, false, ways[w].lines, ways[w].dirty, s);
    endif;
    evict_way(w);

    if FENCE_BEFORE_WRITEBACK = 1 then
      undefine command;
      command.kind := HBM_FENCE;
      command.slot := s;
      hbm_send(command);
      slots[s].state := SLOT_FENCING;
    else
      slots[s].state := SLOT_FENCED;
    endif;
  endrule;

  -- step 4: write back the victim's dirty lines
  rule "not-found install writes back its victim"
    slots[s].state = SLOT_FENCED & far_count < FAR_DEPTH
  ==>
  var far: FarCommand;
  begin
    if slots[s].present & !empty(slots[s].dirty) then
      undefine far;
      far.kind := FAR_WRITEBACK;
      far.page := slots[s].victim;
      far.frame := slots[s].frame;
      far.slot := s;
      far.lines := slots[s].dirty;
      far_send(far);
      if WRITEBACK_DONE = 1 then
        slots[s].state := SLOT_WRITING_BACK;
      else
        slots[s].state := SLOT_WRITTEN_BACK;
      endif;
    else
      slots[s].state := SLOT_WRITTEN_BACK;
    endif;
  endrule;

  -- register and install the new page
  rule "not-found install completes"
    slots[s].state = SLOT_WRITTEN_BACK & hbm_count < HBM_DEPTH
  ==>
  begin
    meta_write(slots[s].frame, slots[s].page, true, none_lines(), none_lines(), s);
    install(slots[s].way, slots[s].page, slots[s].frame, none_lines(), none_lines());
    free(s);
  endrule;
endruleset;

-- HBM side, in link order

rule "HBM executes an access, fence or metadata write"
  hbm_count > 0 & hbm_queue[0].kind != HBM_META_READ
  & (hbm_queue[0].kind != HBM_FENCE | meta_count < META_DEPTH)
==>
var command: HbmCommand; message: MetaMessage; r: Request;
begin
  command := hbm_queue[0];
  hbm_pop();

  switch command.kind
  case HBM_READ:
    r := command.request;
    if !frame_data[command.frame][command.line].present then
      error "HBM read of a line that was never written";
    endif;
    if frame_data[command.frame][command.line].page != command.page then
      error "HBM read returned data of another page";
    endif;
    if frame_data[command.frame][command.line].version != requests[r].expected then
      error "HBM read returned stale data";
    endif;
    undefine requests[r];
    requests[r].state := REQUEST_IDLE;

  case HBM_WRITE:
    frame_data[command.frame][command.line].present := true;
    frame_data[command.frame][command.line].page := command.page;
    frame_data[command.frame][command.line].version := command.version;

  case HBM_FENCE:
    undefine message;
    message.kind := META_FENCE_DONE;
    message.slot := command.slot;
    meta_send(message);

  case HBM_META_WRITE:
    if command.register then
      frame_meta[command.frame].present := true;
      frame_meta[command.frame].page := command.page;
      frame_meta[command.frame].valid := none_lines();
      frame_meta[command.frame].dirty := none_lines();
    else
      if !frame_meta[command.frame].present
         | frame_meta[command.frame].page != command.page then
        error "metadata write-back to a frame of another page";
      endif;
      frame_meta[command.frame].valid := command.valid;
      frame_meta[command.frame].dirty := command.dirty;
    endif;
  endswitch;
end;

function meta_read_found(): boolean;
begin
  return exists f: Frame do
    frame_meta[f].present & frame_meta[f].page = hbm_queue[0].page
  endexists;
end;

rule "HBM finds the page"
  hbm_count > 0 & hbm_queue[0].kind = HBM_META_READ & meta_count < META_DEPTH
  & meta_read_found()
==>
var command: HbmCommand; message: MetaMessage;
begin
  command := hbm_queue[0];
  hbm_pop();
  undefine message;
  message.kind := META_FOUND;
  message.slot := command.slot;
  for f: Frame do
    if frame_meta[f].present & frame_meta[f].page = command.page then
      message.frame := f;
      message.valid := frame_meta[f].valid;
      message.dirty := frame_meta[f].dirty;
    endif;
  endfor;
  meta_send(message);
end;

-- The HBM side may offer any frame of the set as victim.
ruleset victim: Frame do
  rule "HBM offers a victim frame"
    hbm_count > 0 & hbm_queue[0].kind = HBM_META_READ & meta_count < META_DEPTH
    & !meta_read_found()
  ==>
  var command: HbmCommand; message: MetaMessage;
  begin
    command := hbm_queue[0];
    hbm_pop();
    undefine message;
    message.kind := META_NOT_FOUND;
    message.slot := command.slot;
    message.frame := victim;
    message.present := frame_meta[victim].present;
    if frame_meta[victim].present then
      message.victim := frame_meta[victim].page;
      message.valid := frame_meta[victim].valid;
      message.dirty := frame_meta[victim].dirty;
    else
      message.valid := none_lines();
      message.dirty := none_lines();
    endif;
    meta_send(message);
  endrule;
endruleset;

-- far side, in link order for each frame

ruleset index: 0..FAR_DEPTH-1 do
  rule "far side executes a command"
    index < far_count & far_ordered(index)
    & (far_queue[index].kind = FAR_DEMAND | meta_count < META_DEPTH)
  ==>
  var command: FarCommand; message: MetaMessage; r: Request;
  begin
    command := far_queue[index];
    far_remove(index);

    switch command.kind
    case FAR_DEMAND:
      r := command.request;
      if far_data[command.page][command.line] != requests[r].expected then
        error "demand read returned stale data";
      endif;
      undefine requests[r];
      requests[r].state := REQUEST_IDLE;

    case FAR_FILL:
      for l: Line do
        if command.lines[l] then
          frame_data[command.frame][l].present := true;
          frame_data[command.frame][l].page := command.page;
          frame_data[command.frame][l].version := far_data[command.page][l];
        endif;
      endfor;
      undefine message;
      message.kind := META_FILL_DONE;
      message.entry := command.entry;
      message.lines := command.lines;
      meta_send(message);

    case FAR_WRITEBACK:
      for l: Line do
        if command.lines[l] then
          if !frame_data[command.frame][l].present
             | frame_data[command.frame][l].page != command.page then
            error "write-back copied data of another page";
          endif;
          far_data[command.page][l] := frame_data[command.frame][l].version;
        endif;
      endfor;
      if WRITEBACK_DONE = 1 then
        undefine message;
        message.kind := META_WRITEBACK_DONE;
        message.slot := command.slot;
        meta_send(message);
      endif;
    endswitch;
  endrule;
endruleset;

-- ownership

invariant "a page is in at most one way"
  forall a: Way do forall b: Way do
    a >= b | !ways[a].valid | !ways[b].valid | ways[a].page != ways[b].page
  endforall endforall;

invariant "a frame is in at most one way"
  forall a: Way do forall b: Way do
    a >= b | !ways[a].valid | !ways[b].valid | ways[a].frame != ways[b].frame
  endforall endforall;

invariant "a page is in at most one frame"
  forall a: Frame do forall b: Frame do
    a = b | !frame_meta[a].present | !frame_meta[b].present
    | frame_meta[a].page != frame_meta[b].page
  endforall endforall;

invariant "a cached page owns its frame in HBM"
  forall w: Way do
    !ways[w].valid
    | frame_meta[ways[w].frame].present & frame_meta[ways[w].frame].page = ways[w].page
      & !registration_to_frame_queued(ways[w].frame)
    | registration_queued(ways[w].frame, ways[w].page)
  endforall;

-- An unchanged entry must match HBM, or its eviction would lose an update.
invariant "an unchanged entry agrees with HBM metadata"
  forall w: Way do
    !ways[w].valid | ways[w].changed | meta_write_queued(ways[w].page)
    | registration_queued(ways[w].frame, ways[w].page)
    | frame_meta[ways[w].frame].present & frame_meta[ways[w].frame].page = ways[w].page
      & same_lines(frame_meta[ways[w].frame].valid, ways[w].lines)
      & same_lines(frame_meta[ways[w].frame].dirty, ways[w].dirty)
  endforall;

invariant "a tracker entry belongs to a cached page"
  forall e: Entry do
    !entries[e].valid | cached_way(entries[e].page) < WAYS
  endforall;

invariant "a page has at most one tracker entry"
  forall a: Entry do forall b: Entry do
    a >= b | !entries[a].valid | !entries[b].valid | entries[a].page != entries[b].page
  endforall endforall;

-- progress

liveness "every request is answered"
  forall r: Request do requests[r].state = REQUEST_IDLE endforall;
