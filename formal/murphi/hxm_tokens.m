-- ===========================================================================
-- hxm_tokens.m  Ordering tokens, holds and drained tokens
-- ===========================================================================

-- Model slice 0 is slice 1 of the cluster, model slice 1 is slice 0 (position
-- W as seen from slice 1) and model slice 2 is slice 5 (position V).

-- ---- Sizes and options -----------------------------------------------------

const
  -- sizes
  SLICES          : 3;
  SEGMENTS        : 2;
  TILES           : 2;
  BEATS           : 2;
  LINK_DEPTH      : 2;
  DRAINED_DEPTH   : 3;
  ROUNDS          : TILES + 3;
  STAMPS          : 4;

  -- rules and faults under test
  CROSS_TRAFFIC   : false;
  HOLD            : true;
  CORE_RULE       : true;
  OUTPUT_RULE     : true;
  FAULT_ADDRESS   : false;
  FAULT_SEGMENT   : false;
  FAULT_DEST      : false;
  FAULT_BUDGET    : 1;
  FORCE_BUDGET    : 0;
  FORCE_STUCK     : true;
  STRICT_STEP     : false;

  FAULTS          : FAULT_ADDRESS | FAULT_SEGMENT | FAULT_DEST;

-- ---- Types -----------------------------------------------------------------

-- A destination equal to SLICES is a slice that is not a neighbour, and a
-- segment number equal to SEGMENTS is one that is not configured.
type
  slice_t          : 0..SLICES-1;
  destination_t    : 0..SLICES;
  segment_t        : 0..SEGMENTS-1;
  segment_number_t : 0..SEGMENTS;
  tile_t           : 0..TILES-1;
  round_t          : 0..ROUNDS;
  progress_t       : 0..TILES*BEATS;
  count_t          : 0..BEATS;
  stamp_t          : 0..STAMPS-1;
  fault_t          : enum { BAD_ADDRESS, WRONG_SEGMENT, WRONG_DEST };
  state_t          : enum { ACCUM, RELEASED };

  beat_t : record
    number   : segment_number_t;
    last     : boolean;
    in_range : boolean;
    tile     : tile_t;
  end;

  port_t : record
    full        : boolean;
    destination : destination_t;
    beat        : beat_t;
  end;

  link_t : record
    count : 0..LINK_DEPTH;
    slot  : array [0..LINK_DEPTH-1] of beat_t;
  end;

  -- good, foreign and tile_error are bookkeeping of the checks
  segment_record_t : record
    state      : state_t;
    received   : array [slice_t] of boolean;
    round      : round_t;
    good       : array [slice_t] of count_t;
    foreign    : boolean;
    tile_error : array [round_t] of boolean;
  end;

  queue_t : record
    count : 0..SEGMENTS;
    slot  : array [0..SEGMENTS-1] of segment_t;
    stamp : array [0..SEGMENTS-1] of stamp_t;
  end;

  drained_fifo_t : record
    count : 0..DRAINED_DEPTH;
    slot  : array [0..DRAINED_DEPTH-1] of segment_t;
  end;

-- ---- State -----------------------------------------------------------------

var
  progress      : array [slice_t] of array [slice_t] of array [segment_t] of progress_t;
  port          : array [slice_t] of port_t;
  sent          : array [slice_t] of array [slice_t] of array [segment_number_t] of boolean;
  link          : array [slice_t] of array [slice_t] of link_t;
  segment       : array [slice_t] of array [segment_t] of segment_record_t;
  queue         : array [slice_t] of queue_t;
  drained       : array [slice_t] of array [slice_t] of drained_fifo_t;
  release_stamp : array [slice_t] of stamp_t;
  drain_stamp   : array [slice_t] of stamp_t;
  err_irq       : boolean;
  faults        : 0..FAULT_BUDGET;
  forces        : 0..FORCE_BUDGET;

-- ---- Configuration ---------------------------------------------------------

-- Segment 0 of slice 1 expects self, W and V (mask 0x0B) and segment 1 of
-- slice 1 expects self and W (mask 0x03). With CROSS_TRAFFIC the second
-- segment is segment 0 of slice 0 instead, expecting self and E (mask 0x05),
-- so two core ports carry beats for two destinations.
function expected(slice : slice_t; number : segment_number_t; source : slice_t) : boolean;
begin
  if number = SEGMENTS then
    return false;
  end;
  if slice = 0 & number = 0 then
    return true;
  end;
  if !CROSS_TRAFFIC & slice = 0 & number = 1 then
    return source != 2;
  end;
  if CROSS_TRAFFIC & slice = 1 & number = 0 then
    return source != 2;
  end;
  return false;
end;

function configured(slice : slice_t; number : segment_number_t) : boolean;
begin
  return exists source : slice_t do expected(slice, number, source) end;
end;

function complete(slice : slice_t; number : segment_t) : boolean;
begin
  return forall source : slice_t do
    segment[slice][number].received[source] = expected(slice, number, source)
  end;
end;

function all_done() : boolean;
begin
  return (forall c : slice_t do forall d : slice_t do forall s : segment_t do
            !expected(d, s, c) | progress[c][d][s] = TILES*BEATS end end end)
       & (forall c : slice_t do !port[c].full end)
       & (forall c : slice_t do forall d : slice_t do link[c][d].count = 0 end end)
       & (forall d : slice_t do queue[d].count = 0 end)
       & (forall d : slice_t do forall c : slice_t do drained[d][c].count = 0 end end);
end;

-- ---- Core program ----------------------------------------------------------

-- Core rule: no beat of tile t before every beat of tile t-1 has been offered
function may_offer(core : slice_t; slice : slice_t; number : segment_t) : boolean;
var
  tile : 0..TILES;
begin
  tile := progress[core][slice][number] / BEATS;
  if !CORE_RULE then
    return true;
  end;
  return forall d : slice_t do forall s : segment_t do
    !expected(d, s, core) | progress[core][d][s] >= tile*BEATS
  end end;
end;

procedure offer(core : slice_t; slice : slice_t; number : segment_t;
                fault : fault_t; wrong : segment_number_t; faulty : boolean);
var
  tile : tile_t;
begin
  tile := progress[core][slice][number] / BEATS;
  port[core].full          := true;
  port[core].destination   := slice;
  port[core].beat.number   := number;
  port[core].beat.last     := progress[core][slice][number] % BEATS = BEATS-1;
  port[core].beat.in_range := true;
  port[core].beat.tile     := tile;
  progress[core][slice][number] := progress[core][slice][number] + 1;

  if faulty then
    faults := faults + 1;
    segment[slice][number].tile_error[tile] := true;
    switch fault
      case BAD_ADDRESS:   port[core].beat.in_range := false;
      case WRONG_SEGMENT: port[core].beat.number := wrong;
                          port[core].beat.in_range := false;
      case WRONG_DEST:    port[core].destination := SLICES;
    end;
  end;
end;

ruleset core : slice_t; slice : slice_t; number : segment_t do
  rule "core offers a beat"
    !port[core].full
    & expected(slice, number, core)
    & progress[core][slice][number] < TILES*BEATS
    & may_offer(core, slice, number)
  ==>
  begin
    offer(core, slice, number, BAD_ADDRESS, number, false);
  end;
end;

ruleset core : slice_t; slice : slice_t; number : segment_t; fault : fault_t; wrong : segment_number_t do
  rule "core offers a faulty token"
    FAULTS
    & faults < FAULT_BUDGET
    & !port[core].full
    & expected(slice, number, core)
    & progress[core][slice][number] < TILES*BEATS
    & progress[core][slice][number] % BEATS = BEATS-1
    & may_offer(core, slice, number)
    & ((fault = BAD_ADDRESS & FAULT_ADDRESS & wrong = number)
     | (fault = WRONG_SEGMENT & FAULT_SEGMENT & wrong != number)
     | (fault = WRONG_DEST & FAULT_DEST & wrong = number))
  ==>
  begin
    offer(core, slice, number, fault, wrong, true);
  end;
end;

-- ---- Protocol errors -------------------------------------------------------

-- Without an injected fault every error path is a message the state does not
-- expect, so the model stops there.
procedure flag(slice : slice_t; number : segment_number_t);
begin
  if !FAULTS then
    error "protocol error without a fault";
  end;
  err_irq := true;
  if configured(slice, number) then
    segment[slice][number].tile_error[segment[slice][number].round] := true;
  end;
end;

-- ---- Source port -----------------------------------------------------------

ruleset core : slice_t do
  rule "port sends a beat"
    port[core].full
    & (port[core].destination = SLICES
     | ((!HOLD | !sent[core][port[core].destination][port[core].beat.number])
        & link[core][port[core].destination].count < LINK_DEPTH))
  ==>
  var
    slice : slice_t;
  begin
    if port[core].destination = SLICES then
      if !FAULTS then
        error "destination is not a neighbour";
      end;
      err_irq := true;
    else
      slice := port[core].destination;
      link[core][slice].slot[link[core][slice].count] := port[core].beat;
      link[core][slice].count := link[core][slice].count + 1;
      if port[core].beat.last then
        sent[core][slice][port[core].beat.number] := true;
      end;
    end;
    port[core].full := false;
    undefine port[core].destination;
    undefine port[core].beat;
  end;
end;

-- ---- Release and drain -----------------------------------------------------

procedure release(slice : slice_t; number : segment_t);
var
  exact : boolean;
begin
  alias entry : segment[slice][number] do
    exact := !entry.foreign
           & forall source : slice_t do
               (expected(slice, number, source) & entry.good[source] = BEATS)
             | (!expected(slice, number, source) & entry.good[source] = 0)
             end;

    if !FAULTS then
      assert exact "data: released tile differs from its contributions";
    end;
    if STRICT_STEP then
      assert exact | entry.tile_error[entry.round] "step: tile without an error released out of step";
    end;
    assert exact | err_irq "data: tile wrong before any error";
    assert entry.round < ROUNDS "model limit: rounds";

    entry.round := entry.round + 1;
    entry.state := RELEASED;
    entry.foreign := false;
    for source : slice_t do
      entry.received[source] := false;
      entry.good[source] := 0;
    end;
  end;

  alias line : queue[slice] do
    assert line.count < SEGMENTS "model limit: release queue";
    line.slot[line.count]  := number;
    line.stamp[line.count] := release_stamp[slice];
    line.count := line.count + 1;
  end;
  release_stamp[slice] := (release_stamp[slice] + 1) % STAMPS;
end;

ruleset slice : slice_t do
  rule "drain ends"
    queue[slice].count > 0
    & (OUTPUT_RULE | !port[slice].full)
  ==>
  var
    number : segment_t;
  begin
    alias line : queue[slice] do
      number := line.slot[0];
      assert line.stamp[0] = drain_stamp[slice] "order: drain out of release order";
      for i : 0..SEGMENTS-2 do
        if i + 1 < line.count then
          line.slot[i]  := line.slot[i+1];
          line.stamp[i] := line.stamp[i+1];
        end;
      end;
      line.count := line.count - 1;
      undefine line.slot[line.count];
      undefine line.stamp[line.count];
    end;
    drain_stamp[slice] := (drain_stamp[slice] + 1) % STAMPS;

    segment[slice][number].state := ACCUM;
    for c : slice_t do
      alias fifo : drained[slice][c] do
        assert fifo.count < DRAINED_DEPTH "model limit: drained tokens";
        fifo.slot[fifo.count] := number;
        fifo.count := fifo.count + 1;
      end;
    end;

    if complete(slice, number) then
      release(slice, number);
    end;
  end;
end;

-- Traffic has stopped when every port is idle or held and nothing is in flight
function stuck() : boolean;
begin
  return (forall c : slice_t do forall d : slice_t do link[c][d].count = 0 end end)
       & (forall d : slice_t do queue[d].count = 0 end)
       & (forall d : slice_t do forall c : slice_t do drained[d][c].count = 0 end end)
       & (exists c : slice_t do port[c].full end)
       & (forall c : slice_t do
            (port[c].full & port[c].destination != SLICES
             & sent[c][port[c].destination][port[c].beat.number])
            | (!port[c].full
               & forall d : slice_t do forall s : segment_t do
                   !expected(d, s, c) | progress[c][d][s] = TILES*BEATS | !may_offer(c, d, s)
                 end end)
          end);
end;

ruleset slice : slice_t; number : segment_t do
  rule "force release"
    err_irq
    & forces < FORCE_BUDGET
    & (!FORCE_STUCK | stuck())
    & configured(slice, number)
    & segment[slice][number].state = ACCUM
  ==>
  begin
    forces := forces + 1;
    segment[slice][number].tile_error[segment[slice][number].round] := true;
    release(slice, number);
  end;
end;

-- ---- Destination scoreboard ------------------------------------------------

-- Checks in the order of stage S1: segment, address, state, token

procedure merge(source : slice_t; slice : slice_t; beat : beat_t);
var
  keep_data  : boolean;
  keep_token : boolean;
begin
  if !configured(slice, beat.number) then
    flag(slice, beat.number);
  else
    alias entry : segment[slice][beat.number] do
      keep_data  := true;
      keep_token := beat.last;

      if !beat.in_range then
        flag(slice, beat.number);
        keep_data := false;
      end;
      if entry.state = RELEASED then
        flag(slice, beat.number);
        keep_data := false;
      end;
      if beat.last & (!expected(slice, beat.number, source) | entry.received[source]) then
        flag(slice, beat.number);
        keep_data  := false;
        keep_token := false;
      end;

      if keep_data then
        if beat.tile = entry.round then
          entry.good[source] := entry.good[source] + 1;
        else
          if !FAULTS then
            error "ownership: beat accumulated into another tile";
          end;
          entry.foreign := true;
        end;
      end;
      if keep_token then
        entry.received[source] := true;
      end;

      if entry.state = ACCUM & complete(slice, beat.number) then
        release(slice, beat.number);
      end;
    end;
  end;
end;

ruleset source : slice_t; slice : slice_t do
  rule "merge takes a beat"
    link[source][slice].count > 0
  ==>
  var
    beat : beat_t;
  begin
    alias fifo : link[source][slice] do
      beat := fifo.slot[0];
      for i : 0..LINK_DEPTH-2 do
        if i + 1 < fifo.count then
          fifo.slot[i] := fifo.slot[i+1];
        end;
      end;
      fifo.count := fifo.count - 1;
      undefine fifo.slot[fifo.count];
    end;
    merge(source, slice, beat);
  end;
end;

-- ---- Drained tokens --------------------------------------------------------

ruleset slice : slice_t; core : slice_t do
  rule "drained token arrives"
    drained[slice][core].count > 0
  ==>
  var
    number : segment_t;
  begin
    alias fifo : drained[slice][core] do
      number := fifo.slot[0];
      for i : 0..DRAINED_DEPTH-2 do
        if i + 1 < fifo.count then
          fifo.slot[i] := fifo.slot[i+1];
        end;
      end;
      fifo.count := fifo.count - 1;
      undefine fifo.slot[fifo.count];
    end;
    if !FAULTS & expected(slice, number, core) then
      assert sent[core][slice][number] "drained token for a token never sent";
    end;
    sent[core][slice][number] := false;
  end;
end;

-- ---- End of program --------------------------------------------------------

-- A finished run idles here, so a state with no rule enabled is a deadlock.
-- Every other rule uses up a beat, a token or a queue entry, so the state
-- graph has no other cycle and every run ends here or in a deadlock.
rule "traffic finished"
  all_done()
==>
begin
end;

-- ---- Start -----------------------------------------------------------------

startstate
begin
  for c : slice_t do
    for d : slice_t do
      for s : segment_t do
        progress[c][d][s] := 0;
      end;
      for n : segment_number_t do
        sent[c][d][n] := false;
      end;
      link[c][d].count := 0;
      undefine link[c][d].slot;
      drained[c][d].count := 0;
      undefine drained[c][d].slot;
    end;
    port[c].full := false;
    undefine port[c].destination;
    undefine port[c].beat;
    for s : segment_t do
      segment[c][s].state   := ACCUM;
      segment[c][s].round   := 0;
      segment[c][s].foreign := false;
      for source : slice_t do
        segment[c][s].received[source] := false;
        segment[c][s].good[source]     := 0;
      end;
      for r : round_t do
        segment[c][s].tile_error[r] := false;
      end;
    end;
    queue[c].count := 0;
    undefine queue[c].slot;
    undefine queue[c].stamp;
    release_stamp[c] := 0;
    drain_stamp[c]   := 0;
  end;
  err_irq := false;
  faults  := 0;
  forces  := 0;
end;

-- ---- Properties ------------------------------------------------------------

invariant "every tile released once"
  FAULTS | !all_done()
  | forall d : slice_t do forall s : segment_t do
      !configured(d, s)
      | (segment[d][s].round = TILES
         & forall c : slice_t do !segment[d][s].received[c] end)
    end end;
