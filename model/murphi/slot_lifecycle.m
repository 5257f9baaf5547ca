-- offsets, lengths and fill counts are in chunks, each standing for 2 KiB
const
  SLICES: 2;
  TASKS: 1;
  SLOTS: 2;
  PAGES: 2;
  CHUNKS: 2;
  EDTL: 3;
  WINDOWS: (EDTL + SLOTS * CHUNKS - 1) / (SLOTS * CHUNKS);
  GENS: 2;
  MAX_BURST: 2;
  MAX_OUTSTANDING: 1;
  PDU_MAX: 2;
  COUNT_MOD: 4;
  RUN_CAP: 4;
  FILL_CAP: 2;
  R2T_CAP: 2;
  EVENT_CAP: 4;

type
  slice_t: scalarset(SLICES);
  task_t: scalarset(TASKS);
  page_t: scalarset(PAGES);
  slot_t: 0..SLOTS-1;
  window_t: 0..WINDOWS-1;
  gen_t: 0..GENS-1;
  chunk_t: 0..CHUNKS-1;
  fill_t: 0..CHUNKS;
  offset_t: 0..EDTL;
  count_t: 0..COUNT_MOD-1;
  outstanding_t: 0..MAX_OUTSTANDING;

  -- ended: every R2T completed, pages may still be filling after a data digest error
  top_state_t: enum { closed, open, ended, aborting };

  -- handed: queued for hand-off, taken: the back end holds the page
  slot_state_t: enum { free, alloc, handed, taken };

  event_kind_t: enum { r2t_done, slot_free, abort_done };

  task_top_t: record
    state: top_state_t;
    gen: gen_t;
    slice: slice_t;
    next: offset_t;
    outstanding: outstanding_t;
    busy: array [slot_t] of boolean;
    may_abort: boolean;
  end;

  context_t: record
    open: boolean;
    gen: gen_t;
  end;

  slot_entry_t: record
    state: slot_state_t;
    fill: fill_t;
    window: window_t;
    page: page_t;
  end;

  fence_entry_t: record
    held: boolean;
    snapshot: array [slice_t] of count_t;
    sticky: array [slice_t] of boolean;
  end;

  owner_t: record
    task: task_t;
    gen: gen_t;
    slot: slot_t;
    window: window_t;
  end;

  -- one slice pipeline item: a run portion of one chunk, or the marker behind a PDU
  item_t: record
    marker: boolean;
    task: task_t;
    gen: gen_t;
    slot: slot_t;
    window: window_t;
    chunk: chunk_t;
    granted: boolean;
    hit: boolean;
    page: page_t;
    final: boolean;
    discard: boolean;
  end;

  placed_t: record
    slot: slot_t;
    window: window_t;
    count: fill_t;
  end;

  fill_msg_t: record
    task: task_t;
    gen: gen_t;
    slot: slot_t;
    window: window_t;
    count: fill_t;
    final: boolean;
  end;

  r2t_t: record
    task: task_t;
    gen: gen_t;
    start: offset_t;
    finish: offset_t;
  end;

  event_t: record
    kind: event_kind_t;
    task: task_t;
    gen: gen_t;
    slot: slot_t;
  end;

var
  -- top
  top: array [task_t] of task_top_t;
  pool: array [page_t] of boolean;
  events: array [0..EVENT_CAP-1] of event_t;
  event_count: 0..EVENT_CAP;

  -- engine
  context: array [task_t] of context_t;
  slots: array [task_t] of array [slot_t] of slot_entry_t;
  granted: array [slice_t] of count_t;
  done: array [slice_t] of count_t;
  fence: array [page_t] of fence_entry_t;

  -- slices
  items: array [slice_t] of array [0..RUN_CAP-1] of item_t;
  item_count: array [slice_t] of 0..RUN_CAP;
  placed: array [slice_t] of array [0..1] of placed_t;
  placed_count: array [slice_t] of 0..2;
  fills: array [slice_t] of array [0..FILL_CAP-1] of fill_msg_t;
  fill_count: array [slice_t] of 0..FILL_CAP;

  -- initiator, one connection a slice
  r2ts: array [slice_t] of array [0..R2T_CAP-1] of r2t_t;
  r2t_count: array [slice_t] of 0..R2T_CAP;
  position: array [slice_t] of offset_t;
  zero_pending: array [slice_t] of boolean;

  -- buffer contents, never seen by the design
  owner: array [page_t] of owner_t;
  written: array [page_t] of array [chunk_t] of boolean;
  sealed: array [page_t] of boolean;

function page_start(slot: slot_t; window: window_t): 0..SLOTS*WINDOWS*CHUNKS;
begin
  return (window * SLOTS + slot) * CHUNKS;
end;

function page_target(slot: slot_t; window: window_t): fill_t;
begin
  if page_start(slot, window) + CHUNKS <= EDTL then
    return CHUNKS;
  endif;
  if page_start(slot, window) < EDTL then
    return EDTL - page_start(slot, window);
  endif;
  return 0;
end;

function slot_of(offset: offset_t): slot_t;
begin
  return (offset / CHUNKS) % SLOTS;
end;

function window_of(offset: offset_t): window_t;
begin
  return offset / (CHUNKS * SLOTS);
end;

function written_chunks(p: page_t): fill_t;
var n: fill_t;
begin
  n := 0;
  for c: chunk_t do
    if written[p][c] then
      n := n + 1;
    endif;
  end;
  return n;
end;

-- digest errors and a silent initiator happen only in an incarnation that the host may abort
function faulty(t: task_t; g: gen_t): boolean;
begin
  return top[t].state = open & top[t].gen = g & top[t].may_abort;
end;

procedure post_event(kind: event_kind_t; t: task_t; g: gen_t; slot: slot_t);
begin
  assert event_count < EVENT_CAP "event queue overflow";
  events[event_count].kind := kind;
  events[event_count].task := t;
  if kind = r2t_done then
    events[event_count].gen := g;
  endif;
  if kind = slot_free then
    events[event_count].slot := slot;
  endif;
  event_count := event_count + 1;
end;

-- a page leaves the fence once every slice's sticky bit is set
procedure fence_check();
begin
  for p: page_t do
    if fence[p].held then
      for s: slice_t do
        if !fence[p].sticky[s] then
          if done[s] = fence[p].snapshot[s] | done[s] = granted[s] then
            fence[p].sticky[s] := true;
            undefine fence[p].snapshot[s];
          endif;
        endif;
      end;
      if forall s: slice_t do fence[p].sticky[s] end then
        undefine fence[p];
        fence[p].held := false;
        pool[p] := true;
        undefine owner[p];
        undefine written[p];
        undefine sealed[p];
      endif;
    endif;
  end;
end;

-- only differences of the counts matter, so each slice's counts are shifted to make done zero
procedure rebase(s: slice_t);
begin
  granted[s] := (granted[s] - done[s] + COUNT_MOD) % COUNT_MOD;
  for p: page_t do
    if fence[p].held then
      if !fence[p].sticky[s] then
        fence[p].snapshot[s] := (fence[p].snapshot[s] - done[s] + COUNT_MOD) % COUNT_MOD;
      endif;
    endif;
  end;
  done[s] := 0;
end;

procedure fence_hold(p: page_t);
begin
  assert !fence[p].held "page entered the fence twice";
  fence[p].held := true;
  for s: slice_t do
    fence[p].snapshot[s] := granted[s];
    fence[p].sticky[s] := false;
  end;
  fence_check();
end;

procedure free_slot(t: task_t; slot: slot_t);
var p: page_t;
begin
  p := slots[t][slot].page;
  undefine slots[t][slot];
  slots[t][slot].state := free;
  fence_hold(p);
end;

procedure pop_item(s: slice_t);
begin
  for i := 0 to RUN_CAP-2 do
    items[s][i] := items[s][i+1];
  end;
  undefine items[s][RUN_CAP-1];
  item_count[s] := item_count[s] - 1;
end;

procedure push_fill(s: slice_t; t: task_t; g: gen_t; count: fill_t; final: boolean);
begin
  assert fill_count[s] < FILL_CAP "fill queue overflow";
  fills[s][fill_count[s]].task := t;
  fills[s][fill_count[s]].gen := g;
  fills[s][fill_count[s]].count := count;
  fills[s][fill_count[s]].final := final;
  fill_count[s] := fill_count[s] + 1;
end;

-- a PDU's fill updates leave behind its last accepted write
function pdu_end_ready(s: slice_t): boolean;
begin
  return item_count[s] > 0 & items[s][0].marker
       & fill_count[s] + (placed_count[s] = 0 ? 1 : placed_count[s]) <= FILL_CAP;
end;

procedure pdu_end(s: slice_t);
var it: item_t;
begin
  it := items[s][0];
  pop_item(s);
  if !it.discard then
    for i := 0 to 1 do
      if i < placed_count[s] then
        push_fill(s, it.task, it.gen, placed[s][i].count, it.final & i = placed_count[s] - 1);
        fills[s][fill_count[s]-1].slot := placed[s][i].slot;
        fills[s][fill_count[s]-1].window := placed[s][i].window;
      endif;
    end;
    if placed_count[s] = 0 & it.final then
      push_fill(s, it.task, it.gen, 0, true);
    endif;
  endif;
  undefine placed[s];
  placed_count[s] := 0;
end;

procedure allocate(t: task_t; slot: slot_t; window: window_t; p: page_t);
begin
  if slots[t][slot].state != free then
    error "allocation of a slot that is not free";
  endif;
  if !pool[p] then
    error "allocation of a page that is not in the pool";
  endif;
  pool[p] := false;
  slots[t][slot].state := alloc;
  slots[t][slot].fill := 0;
  slots[t][slot].window := window;
  slots[t][slot].page := p;
  owner[p].task := t;
  owner[p].gen := top[t].gen;
  owner[p].slot := slot;
  owner[p].window := window;
  for c: chunk_t do
    written[p][c] := false;
  end;
  sealed[p] := false;
  top[t].busy[slot] := true;
end;

procedure send_r2t(t: task_t; length: offset_t);
var s: slice_t;
begin
  s := top[t].slice;
  r2ts[s][r2t_count[s]].task := t;
  r2ts[s][r2t_count[s]].gen := top[t].gen;
  r2ts[s][r2t_count[s]].start := top[t].next;
  r2ts[s][r2t_count[s]].finish := top[t].next + length;
  if r2t_count[s] = 0 then
    position[s] := top[t].next;
  endif;
  r2t_count[s] := r2t_count[s] + 1;
  top[t].next := top[t].next + length;
  top[t].outstanding := top[t].outstanding + 1;
end;

procedure pop_r2t(s: slice_t);
begin
  for i := 0 to R2T_CAP-2 do
    r2ts[s][i] := r2ts[s][i+1];
  end;
  undefine r2ts[s][R2T_CAP-1];
  r2t_count[s] := r2t_count[s] - 1;
  zero_pending[s] := false;
  if r2t_count[s] > 0 then
    position[s] := r2ts[s][0].start;
  else
    undefine position[s];
  endif;
end;

-- the initiator sends nothing more for an aborted task, though PDUs already in a slice go on
procedure drop_r2ts(t: task_t);
var kept: array [0..R2T_CAP-1] of r2t_t;
    n: 0..R2T_CAP;
    head: boolean;
begin
  for s: slice_t do
    head := false;
    if r2t_count[s] > 0 then
      if r2ts[s][0].task = t then
        head := true;
        zero_pending[s] := false;
      endif;
    endif;
    undefine kept;
    n := 0;
    for i := 0 to R2T_CAP-1 do
      if i < r2t_count[s] then
        if r2ts[s][i].task != t then
          kept[n] := r2ts[s][i];
          n := n + 1;
        endif;
      endif;
    end;
    if n != r2t_count[s] then
      r2ts[s] := kept;
      r2t_count[s] := n;
      if n = 0 then
        undefine position[s];
      elsif head then
        position[s] := kept[0].start;
      endif;
    endif;
  end;
end;

-- offset of the page start that an R2T of this length newly covers, or EDTL if none
function new_page_start(t: task_t; length: offset_t): offset_t;
var next: offset_t;
begin
  next := top[t].next;
  if next % CHUNKS = 0 then
    return next;
  endif;
  if next - next % CHUNKS + CHUNKS < next + length then
    return next - next % CHUNKS + CHUNKS;
  endif;
  return EDTL;
end;

function r2t_allowed(t: task_t; length: offset_t): boolean;
begin
  return top[t].state = open
       & top[t].outstanding < MAX_OUTSTANDING
       & top[t].next + length <= EDTL
       & r2t_count[top[t].slice] < R2T_CAP;
end;

-- firmware hands out task indices round robin, so a generation comes back only after
-- 2^GEN_W openings of every task index; the model lets no message outlive that
function generation_in_flight(t: task_t; g: gen_t): boolean;
begin
  for s: slice_t do
    for i := 0 to R2T_CAP-1 do
      if i < r2t_count[s] then
        if r2ts[s][i].task = t & r2ts[s][i].gen = g then
          return true;
        endif;
      endif;
    end;
    for i := 0 to RUN_CAP-1 do
      if i < item_count[s] then
        if items[s][i].task = t & items[s][i].gen = g then
          return true;
        endif;
      endif;
    end;
    for i := 0 to FILL_CAP-1 do
      if i < fill_count[s] then
        if fills[s][i].task = t & fills[s][i].gen = g then
          return true;
        endif;
      endif;
    end;
  end;
  return false;
end;

startstate
begin
  for t: task_t do
    undefine top[t];
    top[t].state := closed;
    top[t].gen := 0;
    for slot: slot_t do
      top[t].busy[slot] := false;
    end;
    context[t].open := false;
    context[t].gen := 0;
    for slot: slot_t do
      undefine slots[t][slot];
      slots[t][slot].state := free;
    end;
  end;
  for p: page_t do
    pool[p] := true;
    undefine fence[p];
    fence[p].held := false;
    undefine owner[p];
    undefine written[p];
    undefine sealed[p];
  end;
  undefine events;
  event_count := 0;
  for s: slice_t do
    granted[s] := 0;
    done[s] := 0;
    undefine items[s];
    item_count[s] := 0;
    undefine placed[s];
    placed_count[s] := 0;
    undefine fills[s];
    fill_count[s] := 0;
    undefine r2ts[s];
    r2t_count[s] := 0;
    undefine position[s];
    zero_pending[s] := false;
  end;
end;

-- host commands

ruleset t: task_t; s: slice_t; may_abort: boolean do
  rule "open"
    (top[t].state = closed | top[t].state = ended)
    & (forall slot: slot_t do !top[t].busy[slot] end)
    & !generation_in_flight(t, (top[t].gen + 1) % GENS)
  ==>
  begin
    top[t].state := open;
    top[t].gen := (top[t].gen + 1) % GENS;
    top[t].slice := s;
    top[t].next := 0;
    top[t].outstanding := 0;
    top[t].may_abort := may_abort;
    context[t].open := true;
    context[t].gen := top[t].gen;
  end;
end;

ruleset t: task_t do
  -- the top closes the context, then the walk frees every filling slot
  rule "abort"
    (top[t].state = open | top[t].state = ended) & top[t].may_abort
    & event_count + SLOTS < EVENT_CAP
  ==>
  begin
    top[t].state := aborting;
    drop_r2ts(t);
    context[t].open := false;
    for slot: slot_t do
      if slots[t][slot].state = alloc then
        free_slot(t, slot);
        post_event(slot_free, t, 0, slot);
      endif;
    end;
    post_event(abort_done, t, 0, 0);
  end;

  rule "finish"
    top[t].state = open & top[t].next = EDTL & top[t].outstanding = 0
  ==>
  begin
    top[t].state := ended;
    undefine top[t].slice;
    undefine top[t].next;
    undefine top[t].outstanding;
  end;
end;

-- R2T generator

ruleset t: task_t; length: 1..MAX_BURST do
  rule "r2t within allocated pages"
    r2t_allowed(t, length) & new_page_start(t, length) = EDTL
  ==>
  begin
    send_r2t(t, length);
  end;
end;

ruleset t: task_t; length: 1..MAX_BURST; p: page_t do
  rule "r2t with a new page"
    r2t_allowed(t, length)
    & new_page_start(t, length) < EDTL
    & !top[t].busy[slot_of(new_page_start(t, length))]
    & pool[p]
  ==>
  var start: offset_t;
  begin
    start := new_page_start(t, length);
    allocate(t, slot_of(start), window_of(start), p);
    send_r2t(t, length);
  end;
end;

rule "task event"
  event_count > 0
==>
var e: event_t;
begin
  e := events[0];
  for i := 0 to EVENT_CAP-2 do
    events[i] := events[i+1];
  end;
  undefine events[EVENT_CAP-1];
  event_count := event_count - 1;

  switch e.kind
  case r2t_done:
    if top[e.task].state = closed | top[e.task].state = ended then
      error "R2T completion for a task without R2Ts";
    endif;
    if top[e.task].state = open then
      if top[e.task].gen != e.gen then
        error "R2T completion of another generation";
      endif;
      if top[e.task].outstanding = 0 then
        error "R2T completion without an outstanding R2T";
      endif;
      top[e.task].outstanding := top[e.task].outstanding - 1;
    endif;
  case slot_free:
    if !top[e.task].busy[e.slot] then
      error "slot freed twice";
    endif;
    top[e.task].busy[e.slot] := false;
  case abort_done:
    if top[e.task].state != aborting then
      error "abort completion without an abort";
    endif;
    top[e.task].state := closed;
    undefine top[e.task].slice;
    undefine top[e.task].next;
    undefine top[e.task].outstanding;
    undefine top[e.task].may_abort;
  endswitch;
end;

ruleset s: slice_t do
  rule "lookup"
    exists i: 0..RUN_CAP-1 do
      i < item_count[s] & !items[s][i].marker & !items[s][i].granted
    end
  ==>
  var i: 0..RUN_CAP;
      t: task_t;
      slot: slot_t;
  begin
    i := 0;
    while items[s][i].marker | items[s][i].granted do
      i := i + 1;
    end;
    t := items[s][i].task;
    slot := items[s][i].slot;
    items[s][i].granted := true;
    granted[s] := (granted[s] + 1) % COUNT_MOD;
    if context[t].open & context[t].gen = items[s][i].gen
       & slots[t][slot].state = alloc & slots[t][slot].window = items[s][i].window then
      items[s][i].hit := true;
      items[s][i].page := slots[t][slot].page;
    else
      items[s][i].hit := false;
    endif;
  end;

  rule "fill update"
    fill_count[s] > 0 & (!fills[s][0].final | event_count < EVENT_CAP)
  ==>
  var f: fill_msg_t;
      p: page_t;
  begin
    f := fills[s][0];
    for i := 0 to FILL_CAP-2 do
      fills[s][i] := fills[s][i+1];
    end;
    undefine fills[s][FILL_CAP-1];
    fill_count[s] := fill_count[s] - 1;

    if context[f.task].open & context[f.task].gen = f.gen then
      if f.count > 0 then
        if slots[f.task][f.slot].state != alloc | slots[f.task][f.slot].window != f.window then
          error "fill for a slot that is not filling";
        endif;
        if slots[f.task][f.slot].fill + f.count > page_target(f.slot, f.window) then
          error "fill beyond the page target";
        endif;
        p := slots[f.task][f.slot].page;
        slots[f.task][f.slot].fill := slots[f.task][f.slot].fill + f.count;
        if written_chunks(p) < slots[f.task][f.slot].fill then
          error "fill counts bytes that were never written";
        endif;
        if slots[f.task][f.slot].fill = page_target(f.slot, f.window) then
          slots[f.task][f.slot].state := handed;
          sealed[p] := true;
        endif;
      endif;
      if f.final then
        post_event(r2t_done, f.task, f.gen, 0);
      endif;
    endif;
  end;
end;

-- back end

ruleset t: task_t; slot: slot_t do
  rule "hand-off"
    slots[t][slot].state = handed
  ==>
  var p: page_t;
  begin
    p := slots[t][slot].page;
    if owner[p].task != t | owner[p].slot != slot | owner[p].window != slots[t][slot].window then
      error "hand-off of a page owned by another slot";
    endif;
    for c: chunk_t do
      if c < page_target(slot, slots[t][slot].window) & !written[p][c] then
        error "hand-off of a page with bytes missing";
      endif;
    end;
    slots[t][slot].state := taken;
  end;

  rule "release"
    slots[t][slot].state = taken & event_count < EVENT_CAP
  ==>
  begin
    free_slot(t, slot);
    post_event(slot_free, t, 0, slot);
  end;
end;

-- initiator and slice

ruleset s: slice_t; length: 1..PDU_MAX; final: boolean; discard: boolean do
  rule "data-out pdu"
    r2t_count[s] > 0
    & !zero_pending[s]
    & position[s] + length <= r2ts[s][0].finish
    & (final -> position[s] + length = r2ts[s][0].finish)
    & (discard -> faulty(r2ts[s][0].task, r2ts[s][0].gen))
    & item_count[s] + length < RUN_CAP
  ==>
  var r: r2t_t;
      offset: offset_t;
  begin
    r := r2ts[s][0];
    for i := 0 to length-1 do
      offset := position[s] + i;
      items[s][item_count[s]].marker := false;
      items[s][item_count[s]].task := r.task;
      items[s][item_count[s]].gen := r.gen;
      items[s][item_count[s]].slot := slot_of(offset);
      items[s][item_count[s]].window := window_of(offset);
      items[s][item_count[s]].chunk := offset % CHUNKS;
      items[s][item_count[s]].granted := false;
      item_count[s] := item_count[s] + 1;
    end;
    items[s][item_count[s]].marker := true;
    items[s][item_count[s]].task := r.task;
    items[s][item_count[s]].gen := r.gen;
    items[s][item_count[s]].final := final;
    items[s][item_count[s]].discard := discard;
    item_count[s] := item_count[s] + 1;
    position[s] := position[s] + length;
    if final then
      pop_r2t(s);
    elsif position[s] = r2ts[s][0].finish then
      zero_pending[s] := true;
    endif;
  end;
end;

ruleset s: slice_t do
  rule "empty final data-out pdu"
    zero_pending[s] & item_count[s] < RUN_CAP
  ==>
  begin
    items[s][item_count[s]].marker := true;
    items[s][item_count[s]].task := r2ts[s][0].task;
    items[s][item_count[s]].gen := r2ts[s][0].gen;
    items[s][item_count[s]].final := true;
    items[s][item_count[s]].discard := false;
    item_count[s] := item_count[s] + 1;
    pop_r2t(s);
  end;

  rule "write"
    item_count[s] > 0 & !items[s][0].marker & items[s][0].granted
  ==>
  var it: item_t;
      found: boolean;
  begin
    it := items[s][0];
    pop_item(s);
    if it.hit then
      if pool[it.page] then
        error "write lands on a page in the pool";
      endif;
      if owner[it.page].task != it.task | owner[it.page].gen != it.gen
         | owner[it.page].slot != it.slot | owner[it.page].window != it.window then
        error "write lands on a page owned by another slot";
      endif;
      if sealed[it.page] then
        error "write lands on a handed-off page";
      endif;
      written[it.page][it.chunk] := true;
      found := false;
      for i := 0 to 1 do
        if i < placed_count[s] then
          if placed[s][i].slot = it.slot & placed[s][i].window = it.window then
            placed[s][i].count := placed[s][i].count + 1;
            found := true;
          endif;
        endif;
      end;
      if !found then
        placed[s][placed_count[s]].slot := it.slot;
        placed[s][placed_count[s]].window := it.window;
        placed[s][placed_count[s]].count := 1;
        placed_count[s] := placed_count[s] + 1;
      endif;
    endif;
    done[s] := (done[s] + 1) % COUNT_MOD;
    fence_check();
    rebase(s);
    if pdu_end_ready(s) then
      pdu_end(s);
    endif;
  end;

  rule "pdu end"
    pdu_end_ready(s)
  ==>
  begin
    pdu_end(s);
  end;
end;

function page_homes(p: page_t): 0..3;
var n: 0..3;
begin
  n := 0;
  if pool[p] then
    n := n + 1;
  endif;
  if fence[p].held then
    n := n + 1;
  endif;
  for t: task_t do
    for slot: slot_t do
      if slots[t][slot].state != free then
        if slots[t][slot].page = p then
          n := n + 1;
        endif;
      endif;
    end;
  end;
  return n;
end;

function granted_in_flight(s: slice_t): 0..RUN_CAP;
var n: 0..RUN_CAP;
begin
  n := 0;
  for i := 0 to RUN_CAP-1 do
    if i < item_count[s] then
      if !items[s][i].marker & items[s][i].granted then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- properties

invariant "every page is in the pool, in a slot or in the fence"
  forall p: page_t do page_homes(p) = 1 end;

invariant "lookups outstanding stay within the counter range"
  forall s: slice_t do
    (granted[s] - done[s] + COUNT_MOD) % COUNT_MOD = granted_in_flight(s)
  end;

liveness "every task ends and every page returns to the pool"
  (forall t: task_t do top[t].state = closed | top[t].state = ended end)
  & (forall p: page_t do pool[p] end)
  & (forall s: slice_t do item_count[s] = 0 & fill_count[s] = 0 & r2t_count[s] = 0 end)
  & event_count = 0;
