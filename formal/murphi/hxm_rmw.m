-- ===========================================================================
-- hxm_rmw.m  Read-modify-write pipeline, cycle by cycle
-- ===========================================================================

-- ---- Sizes and options -----------------------------------------------------

-- Sums are kept modulo 2 and each accumulate adds 0 or 1. A lost, doubled
-- or stale contribution then shows in at least one run of the choices.
const
  -- sizes
  ENTRIES         : 4;
  BANKS           : 2;
  VALUES          : 2;
  STAGES          : 6;
  MAX_STALLS      : 3;
  MAX_DRAIN_WAIT  : 5;
  DRAIN_PATIENCE  : 2;
  DRAIN_SPACING   : 2;
  WARMUP          : 6;
  PROGRESS        : true;

  -- traffic and rules under test
  PATTERN         : 0;
  DATA            : true;
  UNIT_AMOUNT     : false;
  DRAINS          : true;
  BUFFERS         : true;
  FORWARD         : true;
  BYPASS_STAGE    : 2;
  FLAG_STAGE      : 1;
  DRAIN_FORWARD   : true;
  DRAIN_GUARD     : true;
  DRAIN_PORT      : true;
  DRAIN_URGENT    : true;

  -- patterns (banks 0 0 1 1 0 0, entries 0 0 1 1 2 2)
  ANY             : 0;
  BANK_PAIRS      : 2;
  ENTRY_PAIRS     : 3;

-- ---- Types -----------------------------------------------------------------

type
  entry_t : 0..ENTRIES-1;
  bank_t  : 0..BANKS-1;
  value_t : 0..VALUES-1;
  stage_t : 1..STAGES-1;

  op_t : record
    valid  : boolean;
    entry  : entry_t;
    amount : value_t;
    expect : value_t;
    first  : boolean;
    read   : boolean;
    data   : value_t;
  end;

  drain_t : record
    valid  : boolean;
    entry  : entry_t;
    empty  : boolean;
    read   : boolean;
    expect : value_t;
    data   : value_t;
  end;

  buffer_t : record
    full  : boolean;
    entry : entry_t;
    data  : value_t;
  end;

-- ---- State -----------------------------------------------------------------

var
  -- accumulate lane, drain lane and banks
  stage           : array [stage_t] of op_t;
  waiting         : drain_t;
  drain           : array [2..3] of drain_t;
  empty           : array [entry_t] of boolean;
  memory          : array [entry_t] of value_t;
  buffer          : array [bank_t] of buffer_t;
  spacing         : 0..DRAIN_SPACING;

  -- checks
  sum             : array [entry_t] of value_t;
  stalls          : 0..MAX_STALLS;
  drain_wait      : 0..MAX_DRAIN_WAIT;

  -- pattern generator
  started         : boolean;
  age             : 0..WARMUP;
  previous_entry  : entry_t;
  position        : 0..1;

-- ---- Helpers ---------------------------------------------------------------

function bank_of(entry : entry_t) : bank_t;
begin
  return entry % BANKS;
end;

function same(a : op_t; b : op_t) : boolean;
begin
  return a.valid & b.valid & a.entry = b.entry;
end;

function forwarded(entry : entry_t) : boolean;
begin
  return (stage[2].valid & stage[2].entry = entry)
       | (stage[3].valid & stage[3].entry = entry);
end;

-- Flag of the operation in S1. A late flag (FLAG_STAGE 3) is cleared only
-- when the operation reaches S3, so S1 sees it two cycles out of date.
function first_beat() : boolean;
begin
  return empty[stage[1].entry];
end;

function reads() : boolean;
begin
  return stage[1].valid
       & !first_beat()
       & !(FORWARD & forwarded(stage[1].entry));
end;

function writes() : boolean;
begin
  return stage[4].valid & !same(stage[3], stage[4]);
end;

function drain_reads() : boolean;
begin
  return waiting.valid & !(DRAIN_FORWARD & forwarded(waiting.entry));
end;

function drain_urgent() : boolean;
begin
  return DRAIN_URGENT & waiting.valid & drain_wait >= DRAIN_PATIENCE;
end;

-- S1 holds when its read would leave the S4 write of the same bank nowhere
-- to go. It also holds for a drain that has waited too long, when that
-- drain needs the same bank or has the same entry.
function stalled() : boolean;
var
  bank : bank_t;
begin
  if !stage[1].valid then
    return false;
  end;
  if drain_urgent() & waiting.entry = stage[1].entry then
    return true;
  end;
  if !reads() then
    return false;
  end;
  bank := bank_of(stage[1].entry);
  if drain_urgent() & drain_reads() & bank_of(waiting.entry) = bank then
    return true;
  end;
  if !writes() | bank != bank_of(stage[4].entry) then
    return false;
  end;
  if !BUFFERS then
    return true;
  end;
  return buffer[bank].full;
end;

-- A drain takes a bank port that the accumulate in S1 leaves free, and
-- never issues beside an accumulate of its own entry.
function drain_issues() : boolean;
var
  bank : bank_t;
begin
  if !waiting.valid | spacing != 0 then
    return false;
  end;
  if DRAIN_GUARD & stage[1].valid & stage[1].entry = waiting.entry & !stalled() then
    return false;
  end;
  if !DRAIN_PORT | !drain_reads() then
    return true;
  end;
  bank := bank_of(waiting.entry);
  if reads() & !stalled() & bank_of(stage[1].entry) = bank then
    return false;
  end;
  if writes() & bank_of(stage[4].entry) = bank & (!BUFFERS | buffer[bank].full) then
    return false;
  end;
  return true;
end;

function stored(entry : entry_t) : value_t;
begin
  if buffer[bank_of(entry)].full & buffer[bank_of(entry)].entry = entry then
    return buffer[bank_of(entry)].data;
  end;
  return memory[entry];
end;

-- ---- Traffic patterns ------------------------------------------------------

function allowed(present : boolean; entry : entry_t) : boolean;
begin
  if PATTERN = ANY | !started then
    return true;
  end;
  if !present then
    return stalled();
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

procedure follow(entry : entry_t);
begin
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
-- and S0 is only the cycle in which it waits while S1 holds. A drain waits in
-- its own S0 register until it issues.

ruleset present : boolean; entry : entry_t; amount : 0..1;
        offer : boolean; target : entry_t do
  rule "cycle"
    (present | (entry = 0 & amount = 0))
    & (offer | target = 0)
    & (DATA | amount = 0)
    & (!DATA | !UNIT_AMOUNT | amount = 1 | !present)
    & (DRAINS & (PATTERN = ANY | !started) | !offer)
    & (!offer | !waiting.valid)
    & allowed(present, entry)
    & (!present | !stalled())
  ==>
  var
    hold    : boolean;
    read    : boolean;
    write   : boolean;
    issue   : boolean;
    dread   : boolean;
    first   : boolean;
    operand : value_t;
    result  : value_t;
    dvalue  : value_t;
    macro   : array [bank_t] of value_t;
    used    : array [bank_t] of boolean;
    old     : array [bank_t] of buffer_t;
    next    : array [stage_t] of op_t;
    fresh   : op_t;
  begin
    hold  := stalled();
    read  := reads() & !hold;
    write := writes();
    issue := drain_issues();
    dread := issue & drain_reads();
    first := stage[1].valid & first_beat();
    old   := buffer;
    undefine macro;
    for b : bank_t do
      used[b] := false;
    end;

    -- S3 operand select and add
    if stage[3].valid then
      if stage[3].first then
        operand := 0;
      elsif FORWARD & same(stage[3], stage[4]) then
        operand := stage[4].data;
      elsif FORWARD & same(stage[3], stage[5]) then
        operand := stage[5].data;
      else
        assert stage[3].read "S3 has neither a read nor a forward";
        if isundefined(stage[3].data) then
          error "data: accumulate read an entry never written";
        end;
        operand := stage[3].data;
      end;
      result := (operand + stage[3].amount) % VALUES;
      assert result = stage[3].expect "data: accumulate result differs from the sum";
    end;

    -- Drain output at S3
    if drain[3].valid then
      if drain[3].empty then
        dvalue := 0;
      elsif DRAIN_FORWARD & stage[4].valid & stage[4].entry = drain[3].entry then
        dvalue := stage[4].data;
      elsif DRAIN_FORWARD & stage[5].valid & stage[5].entry = drain[3].entry then
        dvalue := stage[5].data;
      else
        assert drain[3].read "drain has neither a read nor a forward";
        if isundefined(drain[3].data) then
          error "data: drain read an entry never written";
        end;
        dvalue := drain[3].data;
      end;
      assert dvalue = drain[3].expect "data: drain output differs from the sum";
    end;

    -- Bank reads
    if read then
      used[bank_of(stage[1].entry)] := true;
      if !isundefined(memory[stage[1].entry]) then
        macro[bank_of(stage[1].entry)] := memory[stage[1].entry];
      end;
    end;
    if dread then
      assert !used[bank_of(waiting.entry)] "port: two reads of one bank";
      used[bank_of(waiting.entry)] := true;
      if !empty[waiting.entry] & !isundefined(memory[waiting.entry]) then
        macro[bank_of(waiting.entry)] := memory[waiting.entry];
      end;
    end;

    -- Write buffers
    for b : bank_t do
      if used[b] then
        if BYPASS_STAGE = 1 & buffer[b].full
           & ((read & bank_of(stage[1].entry) = b & buffer[b].entry = stage[1].entry)
            | (dread & bank_of(waiting.entry) = b & buffer[b].entry = waiting.entry)) then
          macro[b] := buffer[b].data;
        end;
        if write & bank_of(stage[4].entry) = b then
          assert BUFFERS "port: write meets a read without a buffer";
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

    -- Drain lane registers
    clear drain[3];
    drain[3] := drain[2];
    if BYPASS_STAGE = 2 & drain[2].valid & drain[2].read & !drain[2].empty then
      if old[bank_of(drain[2].entry)].full & old[bank_of(drain[2].entry)].entry = drain[2].entry then
        drain[3].data := old[bank_of(drain[2].entry)].data;
      end;
    end;
    if issue then
      drain[2] := waiting;
      drain[2].empty := empty[waiting.entry];
      drain[2].read  := dread;
      drain[2].expect := sum[waiting.entry];
      sum[waiting.entry] := 0;
      if dread & !empty[waiting.entry] & !isundefined(macro[bank_of(waiting.entry)]) then
        drain[2].data := macro[bank_of(waiting.entry)];
      else
        undefine drain[2].data;
      end;
    else
      undefine drain[2];
      drain[2].valid := false;
    end;

    -- Stage registers
    next[5] := stage[4];
    next[4] := stage[3];
    if stage[3].valid then
      next[4].data := result;
      undefine next[4].amount;
      undefine next[4].expect;
      undefine next[4].first;
      undefine next[4].read;
    end;
    next[3] := stage[2];
    if BYPASS_STAGE = 2 & stage[2].valid & stage[2].read then
      if old[bank_of(stage[2].entry)].full & old[bank_of(stage[2].entry)].entry = stage[2].entry then
        next[3].data := old[bank_of(stage[2].entry)].data;
      end;
    end;

    -- Flags at S1, the accumulate ahead of a drain in the same cycle
    if !hold & stage[1].valid & FLAG_STAGE = 1 then
      empty[stage[1].entry] := false;
    end;
    if FLAG_STAGE = 3 & stage[3].valid then
      empty[stage[3].entry] := false;
    end;
    if issue then
      empty[waiting.entry] := true;
    end;

    if hold then
      next[2].valid := false;
      next[1] := stage[1];
      if !PROGRESS then
        stalls := 0;
      elsif stalls < MAX_STALLS then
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
        sum[stage[1].entry] := (sum[stage[1].entry] + stage[1].amount) % VALUES;
        next[2].expect := sum[stage[1].entry];
        next[2].first := first;
        next[2].read  := read;
        if read & !isundefined(macro[bank_of(stage[1].entry)]) then
          next[2].data := macro[bank_of(stage[1].entry)];
        else
          undefine next[2].data;
        end;
      end;
      stalls := 0;

      clear fresh;
      fresh.valid := false;
      if present then
        fresh.valid  := true;
        fresh.entry  := entry;
        fresh.read   := false;
        undefine fresh.first;
        undefine fresh.data;
        fresh.amount := amount;
        undefine fresh.expect;
        if started then
          follow(entry);
        end;
      end;
      next[1] := fresh;
    end;

    -- Drain wait, spacing and offer
    if issue then
      spacing := DRAIN_SPACING - 1;
      drain_wait := 0;
      undefine waiting;
      waiting.valid := false;
    else
      if spacing > 0 then
        spacing := spacing - 1;
      end;
      if waiting.valid then
        if !PROGRESS & drain_wait >= DRAIN_PATIENCE then
          drain_wait := DRAIN_PATIENCE;
        elsif drain_wait < MAX_DRAIN_WAIT then
          drain_wait := drain_wait + 1;
        else
          error "progress: drain waited too long";
        end;
      end;
    end;
    if offer then
      waiting.valid  := true;
      waiting.entry  := target;
      undefine waiting.empty;
      undefine waiting.read;
      undefine waiting.data;
      undefine waiting.expect;
    end;

    -- Idle fields
    for s : stage_t do
      if !next[s].valid then
        undefine next[s];
        next[s].valid := false;
      end;
    end;
    if !drain[3].valid then
      undefine drain[3];
      drain[3].valid := false;
    end;
    stage := next;
  end;
end;

-- ---- Start -----------------------------------------------------------------

-- Memory starts unknown and every flag set, so no zeroing after reset is
-- assumed.
startstate
begin
  for s : stage_t do
    undefine stage[s];
    stage[s].valid := false;
  end;
  undefine waiting;
  waiting.valid := false;
  for d : 2..3 do
    undefine drain[d];
    drain[d].valid := false;
  end;
  for e : entry_t do
    undefine memory[e];
    empty[e] := true;
    sum[e]   := 0;
  end;
  for b : bank_t do
    undefine buffer[b];
    buffer[b].full := false;
  end;
  spacing    := 0;
  stalls     := 0;
  drain_wait := 0;
  started    := false;
  age        := 0;
  undefine previous_entry;
  position := 0;
end;

-- ---- Properties ------------------------------------------------------------

invariant "data: stored value equals the sum since the last drain"
  forall e : entry_t do
    (exists s : 2..4 do stage[s].valid & stage[s].entry = e end)
    | (empty[e] & sum[e] = 0)
    | (!empty[e] & stored(e) = sum[e])
  end;

invariant "one buffered write per bank"
  forall b : bank_t do
    !buffer[b].full | bank_of(buffer[b].entry) = b
  end;
