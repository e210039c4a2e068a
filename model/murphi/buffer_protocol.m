-- ============================================================================
-- buffer_protocol.m
-- Ownership protocol of one channel's three symbol buffers
-- ============================================================================

-- Tags are kept relative to the air symbol A, so tag 1 is A+1. A tag that A
-- has passed is clamped to -1.

const
  BUFFERS : 3;

type
  buffer_t  : 0..BUFFERS-1;
  tag_t     : -1..3;
  symbol_t  : -2..2;
  state_t   : enum { FREE, FILL, TRANSFORM, READY, OUTPUT };

var
  -- Buffer table
  state       : array [buffer_t] of state_t;
  tag         : array [buffer_t] of tag_t;
  generation  : array [buffer_t] of boolean;
  stale       : array [buffer_t] of boolean;

  -- Symbol timer
  cut_passed  : boolean;
  aligned     : boolean;
  misplaced   : boolean;

  -- Fill port: the open section and one accepted write
  open        : boolean;
  open_dead   : boolean;
  open_buffer : buffer_t;
  open_gen    : boolean;
  pending     : boolean;
  pend_buffer : buffer_t;
  pend_gen    : boolean;

  -- Engine
  busy        : boolean;
  eng_buffer  : buffer_t;

  -- Output and lane
  writing     : boolean;
  out_buffer  : buffer_t;
  next_symbol : symbol_t;
  last_aired  : symbol_t;
  flushing    : boolean;

-- ============================================================================
-- Buffer table
-- ============================================================================

function holder(t : tag_t) : buffer_t;
begin
  for b : buffer_t do
    if state[b] != FREE & tag[b] = t then
      return b;
    end;
  end;
  return 0;
end;

function held(t : tag_t) : boolean;
begin
  return exists b : buffer_t do state[b] != FREE & tag[b] = t end;
end;

function has_free() : boolean;
begin
  return exists b : buffer_t do state[b] = FREE end;
end;

function first_free() : buffer_t;
begin
  for b : buffer_t do
    if state[b] = FREE then
      return b;
    end;
  end;
  return 0;
end;

procedure free_buffer(b : buffer_t);
begin
  state[b] := FREE;
  undefine tag[b];
  stale[b] := false;
end;

-- Entering FILL clears the buffer, so the fill port kills a section or a
-- write that is still aimed at it.
procedure enter_fill(b : buffer_t; t : tag_t);
begin
  state[b] := FILL;
  tag[b] := t;
  generation[b] := !generation[b];
  stale[b] := false;
  if open & open_buffer = b then
    open_dead := true;
  end;
  if pending & pend_buffer = b then
    pending := false;
    undefine pend_buffer;
    undefine pend_gen;
  end;
end;

procedure cut_buffer(b : buffer_t);
begin
  state[b] := TRANSFORM;
  if open & open_buffer = b then
    open_dead := true;
  end;
end;

-- Rule 1, applied after every event
procedure settle();
begin
  if !cut_passed & !held(1) & has_free() then
    enter_fill(first_free(), 1);
  end;
end;

-- ============================================================================
-- Air symbol advance
-- ============================================================================

procedure shift_tags();
begin
  for b : buffer_t do
    if state[b] != FREE then
      if tag[b] > -1 then
        tag[b] := tag[b] - 1;
      end;
    end;
  end;
  if next_symbol > -2 then
    next_symbol := next_symbol - 1;
  end;
  if last_aired > -2 then
    last_aired := last_aired - 1;
  end;
end;

procedure advance(replaced : boolean);
begin
  shift_tags();
  cut_passed := false;

  -- Buffers that A has reached
  for b : buffer_t do
    if state[b] = FILL & tag[b] <= 0 then
      cut_buffer(b);
      stale[b] := true;
    elsif state[b] = TRANSFORM & tag[b] <= 0 then
      stale[b] := true;
    end;
  end;

  -- Written symbol that A has passed
  if writing & next_symbol < 0 then
    free_buffer(out_buffer);
    writing := false;
    undefine out_buffer;
    next_symbol := 0;
  end;

  -- Symbol started by a replaced strobe
  if replaced then
    if writing then
      free_buffer(out_buffer);
      writing := false;
      undefine out_buffer;
    end;
    flushing := true;
  end;

  -- Late symbols
  while !writing & next_symbol <= 0 do
    for b : buffer_t do
      if state[b] = READY & tag[b] = next_symbol then
        free_buffer(b);
      end;
    end;
    next_symbol := next_symbol + 1;
  end;

  for b : buffer_t do
    if state[b] = READY & tag[b] < 0 then
      free_buffer(b);
    end;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "loaded"
begin
  for b : buffer_t do
    state[b] := FREE;
    undefine tag[b];
    generation[b] := false;
    stale[b] := false;
  end;
  cut_passed := false;
  aligned := false;
  misplaced := false;
  open := false;
  open_dead := false;
  undefine open_buffer;
  undefine open_gen;
  pending := false;
  undefine pend_buffer;
  undefine pend_gen;
  busy := false;
  undefine eng_buffer;
  writing := false;
  undefine out_buffer;
  next_symbol := 1;
  last_aired := -2;
  flushing := false;
  settle();
end;

-- ============================================================================
-- Section headers and PRB beats
-- ============================================================================

ruleset t : tag_t do
  rule "section header"
    !open
  ==>
  begin
    if (t = 1 | t = 2) & held(t) then
      if state[holder(t)] = FILL then
        open := true;
        open_dead := false;
        open_buffer := holder(t);
        open_gen := generation[holder(t)];
      end;
    elsif t = 2 & has_free() then
      enter_fill(first_free(), 2);
      open := true;
      open_dead := false;
      open_buffer := holder(2);
      open_gen := generation[holder(2)];
    end;
    settle();
  end;
end;

-- A section for A+3 arrives as tag 3 and is always dropped, because no
-- buffer can hold it.

rule "prb beat"
  open & !open_dead & !pending
==>
begin
  pending := true;
  pend_buffer := open_buffer;
  pend_gen := open_gen;
end;

rule "section end"
  open
==>
begin
  open := false;
  open_dead := false;
  undefine open_buffer;
  undefine open_gen;
end;

-- A write accepted before the cut lands during the drain, while the buffer
-- is in TRANSFORM and the engine waits. One that lands in a FREE buffer is
-- lost harmlessly, because entering FILL clears the written map.
rule "write performed"
  pending
==>
begin
  if state[pend_buffer] = READY | state[pend_buffer] = OUTPUT then
    error "write into a buffer owned by the output";
  end;
  if state[pend_buffer] = FILL | state[pend_buffer] = TRANSFORM then
    if generation[pend_buffer] != pend_gen then
      error "write of an earlier symbol into a refilled buffer";
    end;
  end;
  pending := false;
  undefine pend_buffer;
  undefine pend_gen;
end;

-- ============================================================================
-- Cut and transform
-- ============================================================================

rule "cut of A+1"
  !cut_passed
==>
begin
  cut_passed := true;
  if held(1) then
    if state[holder(1)] = FILL then
      cut_buffer(holder(1));
    end;
  end;
end;

-- The engine starts FILL_DRAIN cycles after the cut, by which time every
-- write accepted before the cut has been performed.
ruleset b : buffer_t do
  rule "transform start"
    state[b] = TRANSFORM & !busy & !(pending & pend_buffer = b)
  ==>
  begin
    busy := true;
    eng_buffer := b;
  end;
end;

rule "transform done"
  busy
==>
begin
  if state[eng_buffer] != TRANSFORM then
    error "transform done for a buffer not in TRANSFORM";
  end;
  if stale[eng_buffer] then
    free_buffer(eng_buffer);
  else
    state[eng_buffer] := READY;
  end;
  busy := false;
  undefine eng_buffer;
  settle();
end;

-- ============================================================================
-- Output
-- ============================================================================

rule "first sample written"
  !writing & !flushing & next_symbol >= 1 & held(next_symbol)
==>
begin
  if state[holder(next_symbol)] = READY then
    if next_symbol <= last_aired then
      error "symbol put on air out of tag order";
    end;
    state[holder(next_symbol)] := OUTPUT;
    writing := true;
    out_buffer := holder(next_symbol);
    last_aired := next_symbol;
  end;
end;

rule "last sample written"
  writing
==>
begin
  if state[out_buffer] != OUTPUT then
    error "read-out done for a buffer not in OUTPUT";
  end;
  free_buffer(out_buffer);
  writing := false;
  undefine out_buffer;
  next_symbol := next_symbol + 1;
  settle();
end;

rule "flush acknowledged"
  flushing
==>
begin
  flushing := false;
end;

-- ============================================================================
-- Strobes and loads
-- ============================================================================

-- An aligned strobe or a replacement comes near position P, after the cut and
-- after the transform of A+1, which takes less than the cut lead.
rule "strobe on time"
  aligned & cut_passed & !exists b : buffer_t do state[b] = TRANSFORM & !stale[b] end
==>
begin
  misplaced := false;
  advance(false);
  settle();
end;

rule "strobe missing, timer replaces it"
  aligned & cut_passed & !exists b : buffer_t do state[b] = TRANSFORM & !stale[b] end
==>
begin
  misplaced := false;
  advance(true);
  settle();
end;

rule "strobe misplaced"
  aligned
==>
begin
  if misplaced then
    aligned := false;
  end;
  misplaced := true;
end;

-- An unaligned timer takes the next strobe wherever it falls and never
-- replaces one.
rule "strobe while unaligned"
  !aligned
==>
begin
  aligned := true;
  misplaced := false;
  advance(false);
  settle();
end;

rule "load of A"
  true
==>
begin
  for b : buffer_t do
    if state[b] = TRANSFORM then
      stale[b] := true;
      tag[b] := -1;
    elsif state[b] != FREE then
      free_buffer(b);
    end;
  end;
  if writing then
    writing := false;
    undefine out_buffer;
  end;
  next_symbol := 1;
  last_aired := -2;
  flushing := true;
  cut_passed := false;
  aligned := false;
  misplaced := false;
  settle();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one owner per buffer"
  ((busy & writing) -> eng_buffer != out_buffer)
  & ((busy & pending) -> eng_buffer != pend_buffer)
  & ((writing & pending) -> out_buffer != pend_buffer);

invariant "owners match the buffer table"
  (busy -> state[eng_buffer] = TRANSFORM)
  & (writing -> state[out_buffer] = OUTPUT);

invariant "FILL only for A+1 and A+2"
  forall b : buffer_t do state[b] = FILL -> (tag[b] = 1 | tag[b] = 2) end;

invariant "one buffer per tag"
  forall b : buffer_t do forall c : buffer_t do
    (b != c & state[b] != FREE & state[c] != FREE & !stale[b] & !stale[c])
      -> tag[b] != tag[c]
  end end;

liveness "a buffer can accept A+1"
  exists b : buffer_t do state[b] = FILL & tag[b] = 1 & !cut_passed end;
