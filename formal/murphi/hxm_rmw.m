-- ===========================================================================
-- hxm_rmw.m  Read-modify-write pipeline, cycle by cycle
-- ===========================================================================

-- ---- Sizes and options -----------------------------------------------------

-- Sums are kept modulo 2 and each accumulate adds 0 or 1. A lost, doubled
-- or stale contribution then shows in at least one run of the choices.
const
  -- sizes
  ENTRIES       : 4;
  BANKS         : 2;
  VALUES        : 2;
  STAGES        : 6;
  MAX_STALLS    : 3;
  WARMUP        : 6;

  -- traffic and rules under test
  PATTERN       : 0;
  DATA          : true;
  BUFFERS       : true;
  FORWARD       : true;
  BYPASS_STAGE  : 2;

  -- patterns (D A D A, banks 0 0 1 1 0 0, entries 0 0 1 1 2 2)
  ANY           : 0;
  DRAIN_ACCUM   : 1;
  BANK_PAIRS    : 2;
  ENTRY_PAIRS   : 3;

-- ---- Types -----------------------------------------------------------------

type
  entry_t : 0..ENTRIES-1;
  bank_t  : 0..BANKS-1;
  value_t : 0..VALUES-1;
  stage_t : 1..STAGES-1;
  kind_t  : enum { ACCUMULATE, DRAIN };

  op_t : record
    valid  : boolean;
    kind   : kind_t;
    entry  : entry_t;
    amount : value_t;
    expect : value_t;
    read   : boolean;
    data   : value_t;
  end;

  buffer_t : record
    full  : boolean;
    entry : entry_t;
    data  : value_t;
  end;

-- ---- State -----------------------------------------------------------------

var
  -- pipeline and banks
  stage           : array [stage_t] of op_t;
  memory          : array [entry_t] of value_t;
  buffer          : array [bank_t] of buffer_t;

  -- checks
  sum             : array [entry_t] of value_t;
  stalls          : 0..MAX_STALLS;

  -- pattern generator
  started         : boolean;
  age             : 0..WARMUP;
  previous_kind   : kind_t;
  previous_entry  : entry_t;
  position        : 0..1;
  last_drain      : entry_t;
  last_accumulate : entry_t;

-- ---- Helpers ---------------------------------------------------------------

function bank_of(entry : entry_t) : bank_t;
begin
  return entry % BANKS;
end;

function same(a : op_t; b : op_t) : boolean;
begin
  return a.valid & b.valid & a.entry = b.entry;
end;

function reads() : boolean;
begin
  return stage[1].valid
       & !(FORWARD & (same(stage[1], stage[2]) | same(stage[1], stage[3])));
end;

function writes() : boolean;
begin
  return stage[4].valid & !same(stage[3], stage[4]);
end;

-- S1 holds when its read would leave the S4 write of the same bank nowhere
-- to go. Without buffers every such meeting stalls.
function stalled() : boolean;
var
  bank : bank_t;
begin
  if !(reads() & writes()) then
    return false;
  end;
  bank := bank_of(stage[1].entry);
  if bank != bank_of(stage[4].entry) then
    return false;
  end;
  if !BUFFERS then
    return true;
  end;
  return buffer[bank].full;
end;

function stored(entry : entry_t) : value_t;
begin
  if buffer[bank_of(entry)].full & buffer[bank_of(entry)].entry = entry then
    return buffer[bank_of(entry)].data;
  end;
  return memory[entry];
end;

-- ---- Traffic patterns ------------------------------------------------------

-- Drains walk entries 0 and 1 of a released segment while accumulates go to
-- the other entries, both in alternating banks.
function allowed(present : boolean; kind : kind_t; entry : entry_t) : boolean;
begin
  if PATTERN = ANY | !started then
    return true;
  end;
  if !present then
    return stalled();
  end;

  if PATTERN = DRAIN_ACCUM then
    if !isundefined(previous_kind) & kind = previous_kind then
      return false;
    end;
    if kind = DRAIN then
      return entry < 2 & (isundefined(last_drain) | entry != last_drain);
    end;
    return entry >= 2
         & (isundefined(last_accumulate) | bank_of(entry) != bank_of(last_accumulate));
  end;

  if kind != ACCUMULATE then
    return false;
  end;
  if isundefined(previous_entry) then
    return true;
  end;
  if PATTERN = BANK_PAIRS then
    if position = 1 then
      return bank_of(entry) = bank_of(previous_entry) & entry != previous_entry;
    end;
    return bank_of(entry) != bank_of(previous_entry);
  end;
  if position = 1 then
    return entry = previous_entry;
  end;
  return bank_of(entry) != bank_of(previous_entry);
end;

procedure follow(kind : kind_t; entry : entry_t);
begin
  if kind = DRAIN then
    last_drain := entry;
  else
    last_accumulate := entry;
  end;
  previous_kind  := kind;
  previous_entry := entry;
  position := 1 - position;
  if age < WARMUP then
    age := age + 1;
  end;
end;

-- Any traffic comes first, so a pattern starts from every reachable state
rule "pattern begins"
  PATTERN != ANY & !started
==>
begin
  started := true;
end;

-- ---- Clock -----------------------------------------------------------------

-- S0 has no logic that reads an operation, so an operation enters S1 directly
-- and S0 is only the cycle in which it waits while S1 holds.

ruleset present : boolean; kind : kind_t; entry : entry_t; amount : 0..1 do
  rule "cycle"
    (present | (kind = ACCUMULATE & entry = 0 & amount = 0))
    & (kind = ACCUMULATE | amount = 0)
    & (DATA | amount = 0)
    & allowed(present, kind, entry)
    & (!present | !stalled())
  ==>
  var
    hold    : boolean;
    read    : boolean;
    write   : boolean;
    operand : value_t;
    result  : value_t;
    macro   : value_t;
    old     : array [bank_t] of buffer_t;
    next    : array [stage_t] of op_t;
    fresh   : op_t;
  begin
    hold  := stalled();
    read  := reads() & !hold;
    write := writes();
    old   := buffer;
    undefine macro;

    -- S3 operand select and add
    if stage[3].valid then
      if FORWARD & same(stage[3], stage[4]) then
        operand := stage[4].data;
      elsif FORWARD & same(stage[3], stage[5]) then
        operand := stage[5].data;
      else
        assert stage[3].read "S3 has neither a read nor a forward";
        operand := stage[3].data;
      end;
      if stage[3].kind = ACCUMULATE then
        result := (operand + stage[3].amount) % VALUES;
        assert result = stage[3].expect "data: accumulate result differs from the sum";
      else
        result := 0;
        assert operand = stage[3].expect "data: drain output differs from the sum";
      end;
    end;

    -- Banks and write buffers
    for b : bank_t do
      if read & bank_of(stage[1].entry) = b then
        macro := memory[stage[1].entry];
        if BYPASS_STAGE = 1 & buffer[b].full & buffer[b].entry = stage[1].entry then
          macro := buffer[b].data;
        end;
        if write & bank_of(stage[4].entry) = b then
          assert BUFFERS "write meets a read without a buffer";
          assert !buffer[b].full "write lost: buffer full";
          buffer[b].full  := true;
          buffer[b].entry := stage[4].entry;
          buffer[b].data  := stage[4].data;
        end;
      else
        if buffer[b].full then
          memory[buffer[b].entry] := buffer[b].data;
          buffer[b].full := false;
          undefine buffer[b].entry;
          undefine buffer[b].data;
          if write & bank_of(stage[4].entry) = b then
            buffer[b].full  := true;
            buffer[b].entry := stage[4].entry;
            buffer[b].data  := stage[4].data;
          end;
        elsif write & bank_of(stage[4].entry) = b then
          memory[stage[4].entry] := stage[4].data;
        end;
      end;
    end;

    -- Stage registers
    next[5] := stage[4];
    next[4] := stage[3];
    if stage[3].valid then
      next[4].data := result;
      undefine next[4].kind;
      undefine next[4].amount;
      undefine next[4].expect;
      undefine next[4].read;
    end;
    next[3] := stage[2];
    if BYPASS_STAGE = 2 & stage[2].valid & stage[2].read then
      if old[bank_of(stage[2].entry)].full & old[bank_of(stage[2].entry)].entry = stage[2].entry then
        next[3].data := old[bank_of(stage[2].entry)].data;
      end;
    end;

    if hold then
      next[2].valid := false;
      next[1] := stage[1];
      if stalls < MAX_STALLS then
        stalls := stalls + 1;
      else
        error "progress: S1 stalled too long";
      end;
      if started & age >= WARMUP then
        error "pattern: stall in steady traffic";
      end;
    else
      next[2] := stage[1];
      if stage[1].valid then
        next[2].read := read;
        if read then
          next[2].data := macro;
        else
          undefine next[2].data;
        end;
      end;
      stalls := 0;

      clear fresh;
      fresh.valid := false;
      if present then
        fresh.valid := true;
        fresh.kind  := kind;
        fresh.entry := entry;
        fresh.read  := false;
        undefine fresh.data;
        if kind = ACCUMULATE then
          fresh.amount := amount;
          sum[entry] := (sum[entry] + amount) % VALUES;
          fresh.expect := sum[entry];
        else
          undefine fresh.amount;
          fresh.expect := sum[entry];
          sum[entry] := 0;
        end;
        if started then
          follow(kind, entry);
        end;
      end;
      next[1] := fresh;
    end;

    -- Idle fields
    for s : stage_t do
      if !next[s].valid then
        undefine next[s];
        next[s].valid := false;
      end;
    end;
    stage := next;
  end;
end;

-- ---- Start -----------------------------------------------------------------

startstate
begin
  for s : stage_t do
    undefine stage[s];
    stage[s].valid := false;
  end;
  for e : entry_t do
    memory[e] := 0;
    sum[e]    := 0;
  end;
  for b : bank_t do
    undefine buffer[b];
    buffer[b].full := false;
  end;
  stalls  := 0;
  started := false;
  age     := 0;
  undefine previous_kind;
  undefine previous_entry;
  undefine last_drain;
  undefine last_accumulate;
  position := 0;
end;

-- ---- Properties ------------------------------------------------------------

invariant "data: stored value equals the sum since the last drain"
  forall e : entry_t do
    (exists s : 1..4 do stage[s].valid & stage[s].entry = e end)
    | stored(e) = sum[e]
  end;

invariant "one buffered write per bank"
  forall b : bank_t do
    !buffer[b].full | bank_of(buffer[b].entry) = b
  end;
