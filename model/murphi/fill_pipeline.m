-- ============================================================================
-- fill_pipeline.m
-- Fill port read-modify-write of shared edge words
-- ============================================================================

-- PRB p + x covers the local words 3x to 3x+3 (upper half of 3x, lower half of
-- 3x+3). p is PRB 141, whose words 13 to 25 give the banks in bank().

const
  CHOICES     : 4;
  PRB_LIMIT   : 3;
  WORDS       : 13;
  AGE_CAP     : 7;
  GAP_SECTION : 4;
  GAP_NEW     : 5;

type
  choice_t : 0..CHOICES-1;
  word_t   : 0..WORDS-1;
  writer_t : 0..PRB_LIMIT;
  slot_t   : 1..PRB_LIMIT;
  count_t  : 0..PRB_LIMIT;
  age_t    : 0..AGE_CAP;
  bank_t   : 0..3;
  stage_t  : 0..2;
  edge_t   : 0..1;
  word_halves : record
    low  : writer_t;
    high : writer_t;
  end;
  written : record
    valid : boolean;
    value : word_halves;
  end;

var
  memory    : array [word_t] of word_halves;
  sent      : count_t;
  prb       : array [slot_t] of choice_t;
  age       : array [slot_t] of age_t;
  captured0 : array [slot_t] of word_halves;
  captured3 : array [slot_t] of word_halves;
  request   : array [word_t] of written;
  read_req  : array [slot_t] of array [edge_t] of boolean;
  history   : array [stage_t] of array [word_t] of written;
  finished  : boolean;

-- ============================================================================
-- Address map
-- ============================================================================

function bank(w : word_t) : bank_t;
begin
  switch w
    case 0, 3, 8, 12 : return 2;
    case 1, 6, 9     : return 3;
    case 2, 5, 10    : return 1;
    else               return 0;
  end;
end;

function first_word(x : choice_t) : word_t;
begin
  return 3 * x;
end;

-- ============================================================================
-- One cycle
-- ============================================================================

procedure clear_requests();
begin
  for w : word_t do
    request[w].valid := false;
    undefine request[w].value;
  end;
end;

-- Writes kept for forwarding: stage 0 was requested this cycle
procedure age_history();
begin
  history[2] := history[1];
  history[1] := history[0];
  for w : word_t do
    history[0][w] := request[w];
  end;
end;

-- The latest write to w requested in the last three cycles replaces the
-- word that the read returned.
function forwarded(w : word_t; data : word_halves) : word_halves;
var
  result : word_halves;
begin
  result := data;
  for s := 2 to 0 by -1 do
    if history[s][w].valid then
      result := history[s][w].value;
    end;
  end;
  return result;
end;

procedure add_write(w : word_t; low : writer_t; high : writer_t);
begin
  if request[w].valid then
    error "two writes to one word in a cycle";
  end;
  request[w].valid := true;
  request[w].value.low := low;
  request[w].value.high := high;
end;

procedure cycle(start : boolean; x : choice_t);
var
  used  : array [bank_t] of boolean;
  w     : word_t;
  merge : word_halves;
begin
  -- Requests made last cycle are performed at the end of this one
  for v : word_t do
    if history[0][v].valid then
      memory[v] := history[0][v].value;
    end;
  end;
  for k : slot_t do
    if k <= sent then
      if read_req[k][0] then
        captured0[k] := memory[first_word(prb[k])];
      end;
      if read_req[k][1] then
        captured3[k] := memory[first_word(prb[k]) + 3];
      end;
      read_req[k][0] := false;
      read_req[k][1] := false;
    end;
  end;

  -- Advance the PRBs in flight
  for k : slot_t do
    if k <= sent & age[k] < AGE_CAP then
      age[k] := age[k] + 1;
    end;
  end;
  if start then
    sent := sent + 1;
    prb[sent] := x;
    age[sent] := 0;
  end;

  -- Writes of this cycle
  clear_requests();
  for k : slot_t do
    if k <= sent then
      w := first_word(prb[k]);
      switch age[k]
        case 1 :
          add_write(w + 1, k, k);
        case 2 :
          add_write(w + 2, k, k);
        case 3 :
          merge := forwarded(w, captured0[k]);
          add_write(w, merge.low, k);
        case 4 :
          merge := forwarded(w + 3, captured3[k]);
          add_write(w + 3, k, merge.high);
      end;
    end;
  end;

  -- Bank use, with a read of a word written in this cycle served by
  -- forwarding instead of the bank
  for b : bank_t do
    used[b] := false;
  end;
  for v : word_t do
    if request[v].valid then
      if used[bank(v)] then
        error "two accesses to one bank in a cycle";
      end;
      used[bank(v)] := true;
    end;
  end;
  for k : slot_t do
    if k <= sent then
      w := first_word(prb[k]);
      if age[k] = 0 & request[w].valid then
        captured0[k] := request[w].value;
      elsif age[k] = 0 then
        if used[bank(w)] then
          error "two accesses to one bank in a cycle";
        end;
        used[bank(w)] := true;
        read_req[k][0] := true;
      end;
      if age[k] = 1 & request[w + 3].valid then
        captured3[k] := request[w + 3].value;
      elsif age[k] = 1 then
        if used[bank(w + 3)] then
          error "two accesses to one bank in a cycle";
        end;
        used[bank(w + 3)] := true;
        read_req[k][1] := true;
      end;
    end;
  end;

  age_history();
end;

-- ============================================================================
-- Expected contents
-- ============================================================================

function quiet() : boolean;
begin
  return forall k : slot_t do k <= sent -> age[k] >= 5 end;
end;

procedure check_memory();
var
  low  : writer_t;
  high : writer_t;
  base : word_t;
begin
  for v : word_t do
    low := 0;
    high := 0;
    for k : slot_t do
      if k <= sent then
        base := first_word(prb[k]);
        if v = base then
          high := k;
        elsif v = base + 1 | v = base + 2 then
          low := k;
          high := k;
        elsif v = base + 3 then
          low := k;
        end;
      end;
    end;
    if memory[v].low != low | memory[v].high != high then
      error "edge word ends with a wrong half";
    end;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "empty buffer"
begin
  for v : word_t do
    memory[v].low := 0;
    memory[v].high := 0;
    request[v].valid := false;
    undefine request[v].value;
    for s : stage_t do
      history[s][v].valid := false;
      undefine history[s][v].value;
    end;
  end;
  for k : slot_t do
    undefine prb[k];
    undefine age[k];
    undefine captured0[k];
    undefine captured3[k];
    for e : edge_t do
      read_req[k][e] := false;
    end;
  end;
  sent := 0;
  finished := false;
end;

-- ============================================================================
-- Rules
-- ============================================================================

rule "idle cycle"
  !finished & !(sent = PRB_LIMIT & quiet())
==>
begin
  cycle(false, 0);
end;

ruleset x : choice_t do
  rule "PRB continues the section"
    !finished & sent > 0 & sent < PRB_LIMIT
    & prb[sent] + 1 = x & age[sent] + 1 >= GAP_SECTION
  ==>
  begin
    cycle(true, x);
  end;

  rule "PRB starts a new section"
    !finished & sent < PRB_LIMIT
    & (sent = 0 | age[sent] + 1 >= GAP_NEW)
  ==>
  begin
    cycle(true, x);
  end;
end;

rule "pipeline drained"
  !finished & sent >= 2 & quiet()
==>
begin
  check_memory();
  finished := true;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Bank use and the final contents are checked inside the rules above.
liveness "every run reaches the final check"
  finished;
