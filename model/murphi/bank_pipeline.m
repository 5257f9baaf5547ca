-- one fill word and one page-map word, each holding two slots of one task
const
  PAGES: 2;
  TARGET: 2;
  GENS: 2;

type
  slot_t: 0..1;
  page_t: 0..PAGES-1;
  fill_t: 0..TARGET;
  count_t: 0..1;
  gen_t: 0..GENS-1;

  slot_state_t: enum { free, alloc, handed };

  fill_word_t: array [slot_t] of record
    state: slot_state_t;
    fill: fill_t;
  end;

  map_word_t: array [slot_t] of record
    valid: boolean;
    page: page_t;
  end;

  context_word_t: record
    open: boolean;
    gen: gen_t;
  end;

  op_kind_t: enum { lookup, fill, release, allocate, abort, open_task, close_task };

  result_t: record
    hit: boolean;
    accepted: boolean;
    completed: boolean;
    freed: array [slot_t] of boolean;
  end;

  op_t: record
    kind: op_kind_t;
    slot: slot_t;
    gen: gen_t;
    count: count_t;
    page: page_t;

    -- SRAM output registers
    fill_read: fill_word_t;
    map_read: map_word_t;
    context_read: context_word_t;

    -- the words and result that in-order execution gives
    fill_expect: fill_word_t;
    map_expect: map_word_t;
    context_expect: context_word_t;
    result_expect: result_t;
  end;

  sram_t: enum { fill_sram, map_sram, context_sram };

var
  fill_ram: fill_word_t;
  map_ram: map_word_t;
  context_ram: context_word_t;

  -- in-order reference
  fill_ref: fill_word_t;
  map_ref: map_word_t;
  context_ref: context_word_t;

  -- stage 1: SRAM read in flight, stage 2: modify and write
  stage1_busy: boolean;
  stage1: op_t;
  stage2_busy: boolean;
  stage2: op_t;

  -- words written in the previous cycle, for forwarding
  fill_written: boolean;
  fill_last: fill_word_t;
  map_written: boolean;
  map_last: map_word_t;
  context_written: boolean;
  context_last: context_word_t;

function reads(kind: op_kind_t; sram: sram_t): boolean;
begin
  switch kind
  case lookup:
    return sram != fill_sram;
  case fill:
    return true;
  case release, allocate, abort:
    return sram != context_sram;
  else
    return false;
  endswitch;
end;

-- decided at issue from the operation alone, because a fill writes the page map only when it completes
function may_write(kind: op_kind_t; sram: sram_t): boolean;
begin
  switch kind
  case lookup:
    return false;
  case fill, allocate, abort:
    return sram != context_sram;
  case release:
    return sram = fill_sram;
  else
    return sram = context_sram;
  endswitch;
end;

procedure free_slot_words(var f: fill_word_t; var m: map_word_t; slot: slot_t);
begin
  f[slot].state := free;
  f[slot].fill := 0;
  m[slot].valid := false;
end;

-- one operation on the three words, used by the reference and by stage 2
procedure execute(op: op_t; var f: fill_word_t; var m: map_word_t; var c: context_word_t;
                  var r: result_t);
var s: slot_t;
begin
  s := op.slot;
  r.hit := false;
  r.accepted := false;
  r.completed := false;
  for i: slot_t do
    r.freed[i] := false;
  end;

  switch op.kind
  case lookup:
    r.hit := c.open & c.gen = op.gen & m[s].valid;

  case fill:
    if c.open & c.gen = op.gen then
      r.accepted := true;
      if op.count > 0 & f[s].state = alloc then
        f[s].fill := f[s].fill + op.count;
        if f[s].fill = TARGET then
          f[s].state := handed;
          m[s].valid := false;
          r.completed := true;
        endif;
      endif;
    endif;

  case release:
    if f[s].state = handed then
      f[s].state := free;
      f[s].fill := 0;
      r.freed[s] := true;
    endif;

  case allocate:
    f[s].state := alloc;
    f[s].fill := 0;
    m[s].valid := true;
    m[s].page := op.page;

  case abort:
    for i: slot_t do
      if f[i].state = alloc then
        free_slot_words(f, m, i);
        r.freed[i] := true;
      endif;
    end;

  case open_task:
    c.open := true;
    c.gen := op.gen;

  case close_task:
    c.open := false;
    c.gen := op.gen;
  endswitch;
end;

function writes(op: op_t; r: result_t; sram: sram_t): boolean;
begin
  switch op.kind
  case lookup:
    return false;
  case fill:
    if sram = fill_sram then
      return r.accepted & op.count > 0;
    endif;
    return sram = map_sram & r.completed;
  case release:
    return sram = fill_sram & r.freed[op.slot];
  case allocate, abort:
    return sram != context_sram;
  else
    return sram = context_sram;
  endswitch;
end;

procedure retire();
var f: fill_word_t;
    m: map_word_t;
    c: context_word_t;
    r: result_t;
begin
  f := stage2.fill_read;
  m := stage2.map_read;
  c := stage2.context_read;
  if reads(stage2.kind, fill_sram) & fill_written then
    f := fill_last;
  endif;
  if reads(stage2.kind, map_sram) & map_written then
    m := map_last;
  endif;
  if reads(stage2.kind, context_sram) & context_written then
    c := context_last;
  endif;

  execute(stage2, f, m, c, r);

  fill_written := writes(stage2, r, fill_sram);
  map_written := writes(stage2, r, map_sram);
  context_written := writes(stage2, r, context_sram);
  undefine fill_last;
  undefine map_last;
  undefine context_last;
  if fill_written then
    fill_ram := f;
    fill_last := f;
  endif;
  if map_written then
    map_ram := m;
    map_last := m;
  endif;
  if context_written then
    context_ram := c;
    context_last := c;
  endif;

  if r.hit != stage2.result_expect.hit then
    error "lookup result differs from in-order execution";
  endif;
  if r.accepted != stage2.result_expect.accepted | r.completed != stage2.result_expect.completed then
    error "fill result differs from in-order execution";
  endif;
  for i: slot_t do
    if r.freed[i] != stage2.result_expect.freed[i] then
      error "freed slot differs from in-order execution";
    endif;
  end;
  if fill_ram != stage2.fill_expect then
    error "fill word lost an update";
  endif;
  if map_ram != stage2.map_expect then
    error "page-map word lost an update";
  endif;
  if context_ram != stage2.context_expect then
    error "context word lost an update";
  endif;
end;

-- operations that the top and the slices can send
function legal(kind: op_kind_t; slot: slot_t; gen: gen_t; count: count_t; page: page_t): boolean;
begin
  switch kind
  case lookup:
    return count = 0 & page = 0;
  case fill:
    return page = 0 & (fill_ref[slot].state != alloc | fill_ref[slot].fill + count <= TARGET);
  case release:
    return gen = 0 & count = 0 & page = 0;
  case allocate:
    return gen = 0 & count = 0
         & fill_ref[slot].state = free
         & (fill_ref[1 - slot].state = free | map_ref[1 - slot].page != page);
  case open_task:
    return slot = 0 & gen = (context_ref.gen + 1) % GENS & count = 0 & page = 0;
  case close_task:
    return slot = 0 & gen = context_ref.gen & count = 0 & page = 0;
  else
    return slot = 0 & gen = 0 & count = 0 & page = 0;
  endswitch;
end;

function stalled(kind: op_kind_t): boolean;
begin
  if !stage2_busy then
    return false;
  endif;
  return exists sram: sram_t do may_write(stage2.kind, sram) & reads(kind, sram) end;
end;

startstate
begin
  for i: slot_t do
    fill_ram[i].state := free;
    fill_ram[i].fill := 0;
    map_ram[i].valid := false;
    map_ram[i].page := 0;
  end;
  context_ram.open := false;
  context_ram.gen := 0;
  fill_ref := fill_ram;
  map_ref := map_ram;
  context_ref := context_ram;
  stage1_busy := false;
  undefine stage1;
  stage2_busy := false;
  undefine stage2;
  fill_written := false;
  undefine fill_last;
  map_written := false;
  undefine map_last;
  context_written := false;
  undefine context_last;
end;

rule "idle cycle"
  true
==>
begin
  if stage2_busy then
    retire();
  else
    fill_written := false;
    map_written := false;
    context_written := false;
    undefine fill_last;
    undefine map_last;
    undefine context_last;
  endif;
  stage2_busy := stage1_busy;
  stage2 := stage1;
  stage1_busy := false;
  undefine stage1;
end;

ruleset kind: op_kind_t; slot: slot_t; gen: gen_t; count: count_t; page: page_t do
  rule "issue cycle"
    legal(kind, slot, gen, count, page) & !stalled(kind)
  ==>
  var op: op_t;
  begin
    undefine op;
    op.kind := kind;
    op.slot := slot;
    op.gen := gen;
    op.count := count;
    op.page := page;

    -- the read sees every write up to the previous cycle; the stall keeps it off a port written now
    if reads(kind, fill_sram) then
      op.fill_read := fill_ram;
    endif;
    if reads(kind, map_sram) then
      op.map_read := map_ram;
    endif;
    if reads(kind, context_sram) then
      op.context_read := context_ram;
    endif;

    execute(op, fill_ref, map_ref, context_ref, op.result_expect);
    op.fill_expect := fill_ref;
    op.map_expect := map_ref;
    op.context_expect := context_ref;

    if stage2_busy then
      retire();
    else
      fill_written := false;
      map_written := false;
      context_written := false;
      undefine fill_last;
      undefine map_last;
      undefine context_last;
    endif;
    stage2_busy := stage1_busy;
    stage2 := stage1;
    stage1_busy := true;
    stage1 := op;
  end;
end;

invariant "words match the reference when the pipeline is empty"
  (stage1_busy | stage2_busy)
  | (fill_ram = fill_ref & map_ram = map_ref & context_ram = context_ref);
