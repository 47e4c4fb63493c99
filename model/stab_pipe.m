const
  HANDLES: 3;                   -- row h lives in macro h % 2
  MACROS: 2;
  UNITS: 3;                     -- offsets 0 to UNITS
  MAX_FC: 2;
  SIDE: 1;
  RETRY: 1;
  WB_DEPTH: 2;
  ADV_BUDGET: 3;
  FC_BUDGET: 1;
  LOOKUP_BUDGET: 2;
  RANGES: 5;

type
  handle_t: 0..HANDLES-1;
  macro_t: 0..MACROS-1;
  off_t: 0..UNITS;
  fc_t: 0..MAX_FC;
  side_t: 0..SIDE-1;
  wb_t: 0..WB_DEPTH-1;
  unit_t: 0..UNITS-1;

  kind_t: enum { LOOKUP, ACK_ADVANCE, FC_RECORD };

  op_r: record
    valid: boolean;
    kind: kind_t;
    handle: handle_t;
    start: off_t;
    stop: off_t;
    value: fc_t;
  end;

  row_r: record
    ack: off_t;
    fc: fc_t;
  end;

  read_r: record
    op: op_r;
    data: row_r;
  end;

  write_r: record
    valid: boolean;
    handle: handle_t;
    row: row_r;
  end;

  range_r: record
    valid: boolean;
    handle: handle_t;
    start: off_t;
    stop: off_t;
  end;

var
  -- STREAM TABLE
  memory: array [handle_t] of row_r;
  read_stage: array [macro_t] of op_r;
  compute_stage: array [macro_t] of read_r;
  write_stage: array [macro_t] of write_r;
  write_buffer: array [wb_t] of write_r;
  side: array [side_t] of range_r;
  retry: op_r;
  adv_queue: op_r;
  fc_queue: op_r;

  -- SCOREBOARD
  latest: array [handle_t] of row_r;
  acked: array [handle_t] of array [unit_t] of boolean;
  fc_max: array [handle_t] of fc_t;
  forgot: array [handle_t] of boolean;
  adv_left: 0..ADV_BUDGET;
  fc_left: 0..FC_BUDGET;
  lookup_left: 0..LOOKUP_BUDGET;

-- FUNCTIONS

function macro_of(h: handle_t): macro_t;
begin
  return h % MACROS;
end;

function prefix(h: handle_t): off_t;
var p: off_t;
var gap: boolean;
begin
  p := 0;
  gap := false;
  for u: unit_t do
    if !gap & acked[h][u] then
      p := u + 1;
    else
      gap := true;
    end;
  end;
  return p;
end;

function side_free(): boolean;
begin
  return exists e: side_t do !side[e].valid end;
end;

function is_rmw(o: op_r): boolean;
begin
  return o.valid & o.kind != LOOKUP;
end;

function rmw_in_flight(): 0..3 * MACROS + WB_DEPTH;
var n: 0..3 * MACROS + WB_DEPTH;
begin
  n := 0;
  for m: macro_t do
    if is_rmw(read_stage[m]) then n := n + 1; end;
    if is_rmw(compute_stage[m].op) then n := n + 1; end;
    if write_stage[m].valid then n := n + 1; end;
  end;
  for b: wb_t do
    if write_buffer[b].valid then n := n + 1; end;
  end;
  return n;
end;

function range_start(r: 0..RANGES-1): off_t;
begin
  switch r
    case 0: return 0;
    case 1: return 1;
    case 2: return 2;
    case 3: return 0;
    else return 1;
  end;
end;

function range_stop(r: 0..RANGES-1): off_t;
begin
  switch r
    case 0: return 1;
    case 1: return 2;
    case 2: return 3;
    case 3: return 2;
    else return 3;
  end;
end;

procedure clear_op(var o: op_r);
begin
  undefine o;
  o.valid := false;
end;

-- ACK_ADVANCE
-- Ranges of one handle are kept merged, so one fold pass reaches every range below the new offset.
procedure advance(o: op_r; var row: row_r);
var start: off_t;
var stop: off_t;
var merged: boolean;
var placed: boolean;
begin
  if o.start <= row.ack & row.ack < o.stop then
    row.ack := o.stop;
    for e: side_t do
      if side[e].valid & side[e].handle = o.handle & side[e].start <= row.ack then
        if side[e].stop > row.ack then row.ack := side[e].stop; end;
        undefine side[e];
        side[e].valid := false;
      end;
    end;
    assert !(exists e: side_t do side[e].valid & side[e].handle = o.handle & side[e].start <= row.ack end)
      "fold needs a second pass";
  elsif o.start > row.ack then
    start := o.start;
    stop := o.stop;
    merged := false;
    for e: side_t do
      if side[e].valid & side[e].handle = o.handle & side[e].start <= stop & start <= side[e].stop then
        if side[e].start < start then start := side[e].start; end;
        if side[e].stop > stop then stop := side[e].stop; end;
        undefine side[e];
        side[e].valid := false;
        merged := true;
      end;
    end;
    placed := false;
    for e: side_t do
      if !placed & !side[e].valid then
        side[e].valid := true;
        side[e].handle := o.handle;
        side[e].start := start;
        side[e].stop := stop;
        placed := true;
      end;
    end;
    assert placed | !merged "merged range lost its entry";
    if !placed then
      if !retry.valid then
        retry := o;
      else
        forgot[o.handle] := true;
      end;
    end;
  end;
end;

-- CLOCK
-- Inputs per cycle: a lookup (HANDLES for none), an advance (range r of handle 0 or 1, or none)
-- and a flow-control record on handle 2 (value, 0 for none).
ruleset lookup_in: 0..HANDLES; adv_handle: 0..2; adv_range: 0..RANGES-1; fc_in: 0..MAX_FC do
  rule "clock"
    (lookup_in = HANDLES | lookup_left > 0)
    & ((adv_handle = 2 & adv_range = 0) | (adv_handle < 2 & adv_left > 0 & !adv_queue.valid))
    & (fc_in = 0 | (fc_left > 0 & !fc_queue.valid))
  ==>
  var next_read: array [macro_t] of op_r;
  var next_compute: array [macro_t] of read_r;
  var next_write: array [macro_t] of write_r;
  var row: row_r;
  var h: handle_t;
  var found: boolean;
  var issued_advance: boolean;
  var in_flight: 0..3 * MACROS + WB_DEPTH;
  var drained: boolean;
  begin
    in_flight := rmw_in_flight();

    -- COMPUTE, WITH FORWARDING FROM WRITE STAGE AND WRITE BUFFER
    for m: macro_t do
      undefine next_write[m];
      next_write[m].valid := false;
      if compute_stage[m].op.valid then
        h := compute_stage[m].op.handle;
        found := false;
        if write_stage[m].valid & write_stage[m].handle = h then
          row := write_stage[m].row;
          found := true;
        end;
        for b: wb_t do
          if !found & write_buffer[b].valid & write_buffer[b].handle = h then
            row := write_buffer[b].row;
            found := true;
          end;
        end;
        if !found then
          row := compute_stage[m].data;
        end;
        assert row = latest[h] "operation computed on a stale row";

        if compute_stage[m].op.kind = FC_RECORD then
          if compute_stage[m].op.value > row.fc then row.fc := compute_stage[m].op.value; end;
        elsif compute_stage[m].op.kind = ACK_ADVANCE then
          advance(compute_stage[m].op, row);
        end;

        if compute_stage[m].op.kind != LOOKUP then
          latest[h] := row;
          next_write[m].valid := true;
          next_write[m].handle := h;
          next_write[m].row := row;
        end;
      end;
    end;

    -- WRITE BUFFER DRAINS ON A FREE MACRO CYCLE
    for m: macro_t do
      if !read_stage[m].valid then
        drained := false;
        for b: wb_t do
          if !drained & write_buffer[b].valid & macro_of(write_buffer[b].handle) = m then
            memory[write_buffer[b].handle] := write_buffer[b].row;
            undefine write_buffer[b];
            write_buffer[b].valid := false;
            drained := true;
          end;
        end;
      end;
    end;

    -- WRITE STAGE INTO THE BUFFER, ONE ENTRY PER ROW
    for m: macro_t do
      if write_stage[m].valid then
        found := false;
        for b: wb_t do
          if !found & write_buffer[b].valid & write_buffer[b].handle = write_stage[m].handle then
            write_buffer[b].row := write_stage[m].row;
            found := true;
          end;
        end;
        for b: wb_t do
          if !found & !write_buffer[b].valid then
            write_buffer[b] := write_stage[m];
            found := true;
          end;
        end;
        assert found "write buffer overflow";
      end;
    end;

    -- MACRO READ
    for m: macro_t do
      undefine next_compute[m];
      next_compute[m].op.valid := false;
      if read_stage[m].valid then
        next_compute[m].op := read_stage[m];
        next_compute[m].data := memory[read_stage[m].handle];
      end;
    end;

    -- ISSUE: LOOKUP FIRST, THEN RETRY, ACK_ADVANCE AND FC_RECORD, ONE ACK_ADVANCE A CYCLE
    issued_advance := false;
    for m: macro_t do
      clear_op(next_read[m]);
      if lookup_in < HANDLES & macro_of(lookup_in) = m then
        next_read[m].valid := true;
        next_read[m].kind := LOOKUP;
        next_read[m].handle := lookup_in;
        lookup_left := lookup_left - 1;
      elsif in_flight < WB_DEPTH then
        if retry.valid & !issued_advance & side_free() & macro_of(retry.handle) = m then
          next_read[m] := retry;
          clear_op(retry);
          issued_advance := true;
          in_flight := in_flight + 1;
        elsif adv_queue.valid & !issued_advance & macro_of(adv_queue.handle) = m then
          next_read[m] := adv_queue;
          clear_op(adv_queue);
          issued_advance := true;
          in_flight := in_flight + 1;
        elsif fc_queue.valid & macro_of(fc_queue.handle) = m then
          next_read[m] := fc_queue;
          clear_op(fc_queue);
          in_flight := in_flight + 1;
        end;
      end;
    end;

    read_stage := next_read;
    compute_stage := next_compute;
    write_stage := next_write;

    -- PORTS, READY WHEN THE QUEUE IS EMPTY
    if adv_handle < 2 then
      adv_queue.valid := true;
      adv_queue.kind := ACK_ADVANCE;
      adv_queue.handle := adv_handle;
      adv_queue.start := range_start(adv_range);
      adv_queue.stop := range_stop(adv_range);
      for u: unit_t do
        if u >= adv_queue.start & u < adv_queue.stop then acked[adv_handle][u] := true; end;
      end;
      adv_left := adv_left - 1;
    end;
    if fc_in > 0 then
      fc_queue.valid := true;
      fc_queue.kind := FC_RECORD;
      fc_queue.handle := 2;
      fc_queue.value := fc_in;
      if fc_in > fc_max[2] then fc_max[2] := fc_in; end;
      fc_left := fc_left - 1;
    end;
  end;
end;

-- START

procedure start();
begin
  for h: handle_t do
    memory[h].ack := 0;
    memory[h].fc := 0;
    latest[h] := memory[h];
    fc_max[h] := 0;
    forgot[h] := false;
    for u: unit_t do acked[h][u] := false; end;
  end;
  for m: macro_t do
    clear_op(read_stage[m]);
    undefine compute_stage[m];
    compute_stage[m].op.valid := false;
    undefine write_stage[m];
    write_stage[m].valid := false;
  end;
  for b: wb_t do
    undefine write_buffer[b];
    write_buffer[b].valid := false;
  end;
  for e: side_t do
    undefine side[e];
    side[e].valid := false;
  end;
  clear_op(retry);
  clear_op(adv_queue);
  clear_op(fc_queue);
  adv_left := ADV_BUDGET;
  fc_left := FC_BUDGET;
  lookup_left := LOOKUP_BUDGET;
end;

startstate
begin
  start();
end;

-- PROPERTIES

function quiet(): boolean;
begin
  return !adv_queue.valid & !fc_queue.valid & rmw_in_flight() = 0
       & (forall m: macro_t do !read_stage[m].valid & !compute_stage[m].op.valid end);
end;

invariant "acknowledged offset never passes a gap"
  forall h: handle_t do latest[h].ack <= prefix(h) end;

invariant "side table holds only acknowledged ranges above the offset"
  forall e: side_t do
    side[e].valid ->
      (side[e].start > latest[side[e].handle].ack
       & forall u: unit_t do (u >= side[e].start & u < side[e].stop) -> acked[side[e].handle][u] end)
  end;

invariant "written back and complete when quiet"
  quiet() ->
    forall h: handle_t do
      memory[h] = latest[h]
      & latest[h].fc = fc_max[h]
      & ((!forgot[h] & !(retry.valid & retry.handle = h)) -> latest[h].ack = prefix(h))
    end;

-- A run that has used its inputs and drained starts again. A run that stops short of draining
-- repeats one state for good, which the checker reports as a deadlock.
rule "restart"
  quiet() & adv_left = 0 & fc_left = 0 & lookup_left = 0
==>
begin
  start();
end;
