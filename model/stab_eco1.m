-- Cut down to run in five minutes on four threads. Left out: flow-control records (stab_pipe.m
-- covers them), lookups outside a command's wait and lookups of rows 1 and 2, overlapping ranges
-- (ranges only touch, as [1,3) is not offered), STAB_CMD READ and WRITE (only OPEN of row 0 is
-- modelled, so the rule that WRITE keeps TRIM_LOST is not checked here), init and reset, ACK lists
-- of more than one advance, and the reclaim read latency (a job's advance is in the reclaim queue as
-- the ack is taken). The write buffer holds three rows for both macros.

const
  HANDLES: 3;                   -- row h lives in macro h % 2
  MACROS: 2;
  UNITS: 3;                     -- offsets 0 to UNITS
  MAX_FC: 1;
  SIDE: 1;
  PARK: 2;
  WB_DEPTH: 3;
  RANGES: 3;                    -- [0,1), [1,2), [2,3)
  JOBS: 2;
  RECLAIM_DEPTH: 2;             -- one advance per job
  ACK_BUDGET: 5;
  FC_BUDGET: 0;
  LOOKUP_BUDGET: 0;             -- lookups come only while a command waits
  CMD_BUDGET: 1;
  CMD_BOUND: 8;                 -- acceptance to stab_rsp_valid, core cycles
  HELD_CHANNEL: false;          -- adv_ready low while parking is full
  KICK: true;
  INSERT_KICK: true;            -- a kept range kicks the parked ranges of its row
  RETRY_BLOCK: true;            -- no retry while an advance of its row is in stage R or C

type
  handle_t: 0..HANDLES-1;
  macro_t: 0..MACROS-1;
  off_t: 0..UNITS;
  fc_t: 0..MAX_FC;
  side_t: 0..SIDE-1;
  park_t: 0..PARK-1;
  wb_t: 0..WB_DEPTH-1;
  unit_t: 0..UNITS-1;
  reclaim_t: 0..RECLAIM_DEPTH-1;

  kind_t: enum { LOOKUP, ACK_ADVANCE, FC_RECORD, COMMAND };

  op_r: record
    valid: boolean;
    kind: kind_t;
    handle: handle_t;
    start: off_t;
    stop: off_t;
    value: fc_t;
    retry: boolean;
    entry: park_t;
  end;

  row_r: record
    ack: off_t;
    fc: fc_t;
    lost: boolean;              -- TRIM_LOST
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

  park_r: record
    valid: boolean;
    busy: boolean;              -- retried advance in flight
    kick: boolean;
    handle: handle_t;
    start: off_t;
    stop: off_t;
  end;

  moved_r: record
    valid: boolean;
    handle: handle_t;
    ack: off_t;
  end;

  choice_r: record
    valid: boolean;
    entry: park_t;
  end;

var
  -- STREAM TABLE
  memory: array [handle_t] of row_r;
  read_stage: array [macro_t] of op_r;
  compute_stage: array [macro_t] of read_r;
  write_stage: array [macro_t] of write_r;
  write_buffer: array [wb_t] of write_r;
  side: array [side_t] of range_r;
  park: array [park_t] of park_r;
  retry_next: choice_r;         -- entry to try next, chosen a cycle ahead
  kick_reg: moved_r;            -- A moved in stage C a cycle ago
  adv_queue: op_r;
  fc_queue: op_r;
  cmd_pending: boolean;
  cmd_issued: boolean;
  cmd_wait: 0..CMD_BOUND;
  lookup_blocked: boolean;      -- cmd_hold seen by the merge last cycle

  -- RECLAIM
  jobs_busy: 0..JOBS;
  reclaim: array [reclaim_t] of range_r;

  -- SCOREBOARD
  latest: array [handle_t] of row_r;
  acked: array [handle_t] of array [unit_t] of boolean;
  fc_max: array [handle_t] of fc_t;
  ack_left: 0..ACK_BUDGET;
  fc_left: 0..FC_BUDGET;
  lookup_left: 0..LOOKUP_BUDGET;
  cmd_left: 0..CMD_BUDGET;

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

function park_free(): boolean;
begin
  return exists p: park_t do !park[p].valid end;
end;

function held(h: handle_t; u: unit_t): boolean;
begin
  return (exists e: side_t do side[e].valid & side[e].handle = h & side[e].start <= u & u < side[e].stop end)
       | (exists p: park_t do park[p].valid & park[p].handle = h & park[p].start <= u & u < park[p].stop end);
end;

function ready_to_retry(p: park_t): boolean;
begin
  return park[p].valid & !park[p].busy & (side_free() | (KICK & park[p].kick));
end;

function advance_in_read(h: handle_t): boolean;
begin
  return exists m: macro_t do
    read_stage[m].valid & read_stage[m].kind = ACK_ADVANCE & read_stage[m].handle = h
  end;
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

function reclaim_count(): 0..RECLAIM_DEPTH;
var n: 0..RECLAIM_DEPTH;
begin
  n := 0;
  for q: reclaim_t do
    if reclaim[q].valid then n := n + 1; end;
  end;
  return n;
end;

function range_start(r: 0..RANGES-1): off_t;
begin
  switch r
    case 0: return 0;
    case 1: return 1;
    case 2: return 2;
    case 3: return 1;
    else return 0;
  end;
end;

function range_stop(r: 0..RANGES-1): off_t;
begin
  switch r
    case 0: return 1;
    case 1: return 2;
    case 2: return 3;
    case 3: return 3;
    else return 2;
  end;
end;

procedure clear_op(var o: op_r);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_range(var r: range_r);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_park(var p: park_r);
begin
  undefine p;
  p.valid := false;
end;

-- Drop every waiting range of a row, queued advances included when the row is opened.
procedure drop_row(h: handle_t; opened: boolean);
begin
  for e: side_t do
    if side[e].valid & side[e].handle = h then clear_range(side[e]); end;
  end;
  for p: park_t do
    if park[p].valid & park[p].handle = h then
      assert !park[p].busy "forgotten row had a retry in flight";
      clear_park(park[p]);
    end;
  end;
  if opened & adv_queue.valid & adv_queue.handle = h then
    clear_op(adv_queue);
  end;
end;

-- ACK_ADVANCE
-- Ranges of one handle are kept merged in the side table, so one fold pass reaches every range below
-- the new offset. Parked ranges are not merged, they are kicked.
procedure advance(o: op_r; var row: row_r);
var start: off_t;
var stop: off_t;
var merged: boolean;
var placed: boolean;
var kept: boolean;
var moved: boolean;
var own: boolean;
begin
  moved := false;
  kept := false;
  -- A retry whose row was forgotten while it was in flight is an advance on a TRIM_LOST row. Its
  -- entry was freed by the drop and may already hold another range, so it is not touched. The retry
  -- block keeps this from happening, and the case stays for a run with RETRY_BLOCK false.
  own := o.retry;
  if o.retry & row.lost then
    own := false;
  end;
  if own then
    assert park[o.entry].valid & park[o.entry].busy & park[o.entry].handle = o.handle
           & park[o.entry].start = o.start & park[o.entry].stop = o.stop
      "retried range lost its entry";
  end;

  if row.lost then
    if o.start <= row.ack & row.ack < o.stop then
      row.ack := o.stop;
      moved := true;
    end;

  elsif o.start <= row.ack & row.ack < o.stop then
    row.ack := o.stop;
    moved := true;
    for e: side_t do
      if side[e].valid & side[e].handle = o.handle & side[e].start <= row.ack then
        if side[e].stop > row.ack then row.ack := side[e].stop; end;
        clear_range(side[e]);
      end;
    end;
    assert !(exists e: side_t do side[e].valid & side[e].handle = o.handle & side[e].start <= row.ack end)
      "fold needs a second pass";
    if own then clear_park(park[o.entry]); end;

  elsif o.start <= row.ack then
    if own then clear_park(park[o.entry]); end;

  else
    start := o.start;
    stop := o.stop;
    merged := false;
    for e: side_t do
      if side[e].valid & side[e].handle = o.handle & side[e].start <= stop & start <= side[e].stop then
        if side[e].start < start then start := side[e].start; end;
        if side[e].stop > stop then stop := side[e].stop; end;
        clear_range(side[e]);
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
    kept := placed;

    if placed then
      if own then clear_park(park[o.entry]); end;
    elsif own then
      park[o.entry].busy := false;
    else
      for p: park_t do
        if !placed & !park[p].valid then
          park[p].valid := true;
          park[p].busy := false;
          park[p].kick := false;
          park[p].handle := o.handle;
          park[p].start := o.start;
          park[p].stop := o.stop;
          placed := true;
        end;
      end;
      if !placed then
        row.lost := true;
        drop_row(o.handle, false);
      end;
    end;
  end;

  -- Kicks
  -- A kept range may now touch a parked range of its row, so every one of them is tried again. An A
  -- move kicks a cycle later, from the registered handle and new A.
  if INSERT_KICK & kept then
    for p: park_t do
      if park[p].valid & park[p].handle = o.handle then park[p].kick := true; end;
    end;
  end;
  if moved then
    assert !kick_reg.valid "two A moves in one cycle";
    kick_reg.valid := true;
    kick_reg.handle := o.handle;
    kick_reg.ack := row.ack;
  end;
end;

-- OPEN
procedure open_row(h: handle_t; var row: row_r);
begin
  row.ack := 0;
  row.fc := 0;
  row.lost := false;
  drop_row(h, true);
  for u: unit_t do acked[h][u] := false; end;
  fc_max[h] := 0;
end;

-- CLOCK
-- Inputs per cycle: a lookup of row 0, in the lane of the command (HANDLES for none), an ack whose list holds one advance (0 for none,
-- else handle and range), a flow-control record on handle 2 and an OPEN of row 0.
ruleset lookup_in: 0..HANDLES; ack_in: 0..HANDLES * RANGES; fc_in: 0..MAX_FC; cmd_in: 0..1 do
  rule "clock"
    (lookup_in = HANDLES | (lookup_in = 0 & !lookup_blocked & (lookup_left > 0 | cmd_pending)))
    & (ack_in = 0 | (ack_left > 0 & jobs_busy < JOBS))
    & (fc_in = 0 | (fc_left > 0 & !fc_queue.valid))
    & (cmd_in = 0 | (cmd_left > 0 & !cmd_pending))
  ==>
  var next_read: array [macro_t] of op_r;
  var next_compute: array [macro_t] of read_r;
  var next_write: array [macro_t] of write_r;
  var row: row_r;
  var h: handle_t;
  var found: boolean;
  var in_flight: 0..3 * MACROS + WB_DEPTH;
  var rmw_in_pipe: boolean;
  var drained: boolean;
  var hold: boolean;
  var adv_ready: boolean;
  var retry_entry: park_t;
  var retry_go: boolean;
  var eligible: array [park_t] of boolean;
  var parked: array [park_t] of park_r;
  var kick_due: moved_r;
  var adv_go: boolean;
  var pick: op_r;
  var lane: macro_t;
  var lane_used: array [macro_t] of boolean;
  var reclaim_used: 0..RECLAIM_DEPTH;
  var pending: boolean;
  begin
    -- REGISTERS AS THE CYCLE STARTS
    in_flight := rmw_in_flight();
    rmw_in_pipe := exists m: macro_t do is_rmw(read_stage[m]) | is_rmw(compute_stage[m].op) end;
    hold := cmd_pending & !cmd_issued;
    pending := cmd_pending;
    adv_ready := !adv_queue.valid & !(HELD_CHANNEL & !park_free());
    reclaim_used := reclaim_count();
    retry_go := false;
    if retry_next.valid then
      retry_entry := retry_next.entry;
      retry_go := park[retry_entry].valid;
    end;
    parked := park;
    for p: park_t do
      eligible[p] := ready_to_retry(p);
      if eligible[p] & RETRY_BLOCK & advance_in_read(park[p].handle) then eligible[p] := false; end;
    end;
    kick_due := kick_reg;
    undefine kick_reg;
    kick_reg.valid := false;
    clear_op(pick);
    if retry_go then
      pick.valid := true;
      pick.kind := ACK_ADVANCE;
      pick.handle := park[retry_entry].handle;
      pick.start := park[retry_entry].start;
      pick.stop := park[retry_entry].stop;
      pick.retry := true;
      pick.entry := retry_entry;
    elsif adv_queue.valid then
      pick := adv_queue;
    end;
    if cmd_pending then
      cmd_wait := cmd_wait + 1;
    end;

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

        switch compute_stage[m].op.kind
          case FC_RECORD:
            if compute_stage[m].op.value > row.fc then row.fc := compute_stage[m].op.value; end;
          case ACK_ADVANCE:
            advance(compute_stage[m].op, row);
          case COMMAND:
            open_row(h, row);
            cmd_pending := false;
            cmd_issued := false;
            undefine cmd_wait;
          else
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

    -- ISSUE: LOOKUP, COMMAND, ONE ACK_ADVANCE (CHOSEN RETRY FIRST), FC_RECORD
    -- Advances of one handle issue two cycles apart, as the side table match is taken in stage R.
    for m: macro_t do
      clear_op(next_read[m]);
      lane_used[m] := false;
    end;
    if lookup_in < HANDLES then
      next_read[macro_of(lookup_in)].valid := true;
      next_read[macro_of(lookup_in)].kind := LOOKUP;
      next_read[macro_of(lookup_in)].handle := lookup_in;
      lane_used[macro_of(lookup_in)] := true;
      if !pending then lookup_left := lookup_left - 1; end;
    end;

    if hold then
      lane := macro_of(0);
      if !rmw_in_pipe & !lane_used[lane] & in_flight < WB_DEPTH then
        next_read[lane].valid := true;
        next_read[lane].kind := COMMAND;
        next_read[lane].handle := 0;
        lane_used[lane] := true;
        cmd_issued := true;
        in_flight := in_flight + 1;
      end;
    end;

    adv_go := false;
    if !pending & pick.valid then
      lane := macro_of(pick.handle);
      if !lane_used[lane] & in_flight < WB_DEPTH
         & !(read_stage[lane].valid & read_stage[lane].kind = ACK_ADVANCE
             & read_stage[lane].handle = pick.handle) then
        next_read[lane] := pick;
        lane_used[lane] := true;
        in_flight := in_flight + 1;
        adv_go := true;
        if pick.retry then
          if park[pick.entry].valid then
            park[pick.entry].busy := true;
            park[pick.entry].kick := false;
          end;
        else
          clear_op(adv_queue);
        end;
      end;
    end;

    -- NEXT RETRY
    -- An entry is left out while an advance of its row issues or is in stage R, so it cannot issue
    -- while one is in stage R or C. That also leaves out the entry issued in this cycle.
    undefine retry_next;
    retry_next.valid := false;
    for p: park_t do
      if eligible[p] & adv_go then
        if RETRY_BLOCK & parked[p].handle = pick.handle then eligible[p] := false; end;
        if pick.retry then
          if pick.entry = p then eligible[p] := false; end;
        end;
      end;
      if !retry_next.valid & eligible[p] then
        retry_next.valid := true;
        retry_next.entry := p;
      end;
    end;

    -- DELAYED KICK
    if kick_due.valid then
      for p: park_t do
        if park[p].valid & park[p].handle = kick_due.handle & park[p].start <= kick_due.ack then
          park[p].kick := true;
        end;
      end;
    end;

    if !pending & fc_queue.valid then
      lane := macro_of(fc_queue.handle);
      if !lane_used[lane] & in_flight < WB_DEPTH then
        next_read[lane] := fc_queue;
        lane_used[lane] := true;
        clear_op(fc_queue);
        in_flight := in_flight + 1;
      end;
    end;

    read_stage := next_read;
    compute_stage := next_compute;
    write_stage := next_write;
    lookup_blocked := hold;

    -- ADVANCE CHANNEL FROM THE RECLAIM QUEUE
    if adv_ready & reclaim[0].valid then
      adv_queue.valid := true;
      adv_queue.kind := ACK_ADVANCE;
      adv_queue.handle := reclaim[0].handle;
      adv_queue.start := reclaim[0].start;
      adv_queue.stop := reclaim[0].stop;
      adv_queue.retry := false;
      for u: unit_t do
        if u >= adv_queue.start & u < adv_queue.stop then acked[adv_queue.handle][u] := true; end;
      end;
      for q: reclaim_t do
        if q < RECLAIM_DEPTH - 1 then
          reclaim[q] := reclaim[q + 1];
        end;
      end;
      clear_range(reclaim[RECLAIM_DEPTH - 1]);
    end;

    -- RECLAIM JOBS
    -- An acked list retires only once the reclaim queue is empty, so its advances have all left.
    if jobs_busy > 0 & reclaim_used = 0 then
      jobs_busy := jobs_busy - 1;
    end;

    -- PORTS
    if ack_in > 0 then
      found := false;
      for q: reclaim_t do
        if !found & !reclaim[q].valid then
          reclaim[q].valid := true;
          reclaim[q].handle := (ack_in - 1) / RANGES;
          reclaim[q].start := range_start((ack_in - 1) % RANGES);
          reclaim[q].stop := range_stop((ack_in - 1) % RANGES);
          found := true;
        end;
      end;
      assert found "reclaim queue overflow";
      jobs_busy := jobs_busy + 1;
      ack_left := ack_left - 1;
    end;
    if fc_in > 0 then
      fc_queue.valid := true;
      fc_queue.kind := FC_RECORD;
      fc_queue.handle := 2;
      fc_queue.value := fc_in;
      fc_queue.retry := false;
      if fc_in > fc_max[2] then fc_max[2] := fc_in; end;
      fc_left := fc_left - 1;
    end;
    if cmd_in > 0 then
      cmd_pending := true;
      cmd_issued := false;
      cmd_wait := 0;
      cmd_left := cmd_left - 1;
    end;
  end;
end;

-- START

procedure start();
begin
  for h: handle_t do
    memory[h].ack := 0;
    memory[h].fc := 0;
    memory[h].lost := false;
    latest[h] := memory[h];
    fc_max[h] := 0;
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
  for e: side_t do clear_range(side[e]); end;
  for p: park_t do clear_park(park[p]); end;
  undefine retry_next;
  retry_next.valid := false;
  undefine kick_reg;
  kick_reg.valid := false;
  jobs_busy := 0;
  for q: reclaim_t do clear_range(reclaim[q]); end;
  clear_op(adv_queue);
  clear_op(fc_queue);
  cmd_pending := false;
  cmd_issued := false;
  undefine cmd_wait;
  lookup_blocked := false;
  ack_left := ACK_BUDGET;
  fc_left := FC_BUDGET;
  lookup_left := LOOKUP_BUDGET;
  cmd_left := CMD_BUDGET;
end;

startstate
begin
  start();
end;

-- PROPERTIES

function upstream_idle(): boolean;
begin
  return reclaim_count() = 0 & jobs_busy = 0;
end;

function quiet(): boolean;
begin
  return upstream_idle() & !adv_queue.valid & !fc_queue.valid & !cmd_pending & rmw_in_flight() = 0
       & (forall m: macro_t do !read_stage[m].valid & !compute_stage[m].op.valid end)
       & (forall p: park_t do !ready_to_retry(p) end)
       & !retry_next.valid & !kick_reg.valid;
end;

-- The response follows stage C by one cycle, so a command still pending after CMD_BOUND - 2 cycles
-- answers late.
invariant "command answered within its bound"
  cmd_pending -> cmd_wait <= CMD_BOUND - 2;

invariant "acknowledged offset never passes a gap"
  forall h: handle_t do latest[h].ack <= prefix(h) end;

invariant "side table holds only acknowledged ranges above the offset"
  forall e: side_t do
    side[e].valid ->
      (side[e].start > latest[side[e].handle].ack
       & forall u: unit_t do (u >= side[e].start & u < side[e].stop) -> acked[side[e].handle][u] end)
  end;

invariant "parking holds only acknowledged ranges"
  forall p: park_t do
    park[p].valid ->
      forall u: unit_t do (u >= park[p].start & u < park[p].stop) -> acked[park[p].handle][u] end
  end;

invariant "no range of a TRIM_LOST row is held"
  (forall e: side_t do side[e].valid -> !latest[side[e].handle].lost end)
  & (forall p: park_t do park[p].valid -> !latest[park[p].handle].lost end);

function apart(p: park_t; h: handle_t): boolean;
begin
  return park[p].start > latest[h].ack
       & forall e: side_t do
           !(side[e].valid & side[e].handle = h & side[e].start <= park[p].stop & park[p].start <= side[e].stop)
         end;
end;

-- A row that has not lost trimming ends at its contiguous acknowledged end, and every acknowledged
-- unit above that is still held for it. Its parked ranges lie above A and touch none of its side
-- ranges, as they would otherwise have been kicked and merged.
invariant "written back and complete when quiet"
  quiet() ->
    forall h: handle_t do
      memory[h] = latest[h]
      & latest[h].fc = fc_max[h]
      & (!latest[h].lost ->
           (latest[h].ack = prefix(h)
            & (forall u: unit_t do (acked[h][u] & u >= latest[h].ack) -> held(h, u) end)
            & forall p: park_t do (park[p].valid & park[p].handle = h) -> apart(p, h) end))
    end;

function retry_meets_lost_row(): boolean;
begin
  return exists m: macro_t do
    (read_stage[m].valid & read_stage[m].kind = ACK_ADVANCE & read_stage[m].retry
     & latest[read_stage[m].handle].lost)
    | (compute_stage[m].op.valid & compute_stage[m].op.kind = ACK_ADVANCE & compute_stage[m].op.retry
       & latest[compute_stage[m].op.handle].lost)
  end;
end;

-- A retry waits while an advance of its row is in stage R or C, so no row is forgotten under it.
invariant "no retry in flight meets its forgotten row"
  !retry_meets_lost_row();

-- COVERAGE

cover "a row loses trimming"
  exists h: handle_t do latest[h].lost end;

cover "a kicked range folds"
  exists p: park_t do park[p].valid & park[p].kick & park[p].start <= latest[park[p].handle].ack end;

function closes_gap(h: handle_t; start: off_t; stop: off_t): boolean;
begin
  return start <= latest[h].ack & latest[h].ack < stop & exists u: unit_t do u >= stop & held(h, u) end;
end;

-- Every job holds its list, one still waiting to leave, side table and parking are full, and the
-- advance that closes a held range's gap waits upstream or in the advance queue.
cover "every reclaim job waits behind a full store"
  jobs_busy = JOBS & reclaim_count() > 0
  & !side_free() & !park_free()
  & ((exists q: reclaim_t do reclaim[q].valid & closes_gap(reclaim[q].handle, reclaim[q].start, reclaim[q].stop) end)
     | (adv_queue.valid & closes_gap(adv_queue.handle, adv_queue.start, adv_queue.stop)));

cover "a ready range waits behind an advance of its row"
  exists p: park_t do ready_to_retry(p) & advance_in_read(park[p].handle) end;

cover "a kept range kicks a parked range above A"
  exists p: park_t do
    park[p].valid & !park[p].busy & park[p].kick & park[p].start > latest[park[p].handle].ack
  end;

cover "an A move waits a cycle to kick"
  kick_reg.valid
  & exists p: park_t do
      park[p].valid & park[p].handle = kick_reg.handle & park[p].start <= kick_reg.ack & !park[p].kick
    end;

cover "a chosen retry finds the side table full"
  retry_next.valid & park[retry_next.entry].valid & !park[retry_next.entry].kick & !side_free();

cover "a command waits under lookups"
  cmd_pending & cmd_wait >= 3;

-- A run that has used its inputs and drained starts again. A run that stops short of draining
-- repeats one state for good, which the checker reports as a deadlock.
rule "restart"
  quiet() & ack_left = 0 & fc_left = 0 & lookup_left = 0 & cmd_left = 0
==>
begin
  start();
end;
