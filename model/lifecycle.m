const
  SLOTS: 2;
  GENS: 2;
  DESCS: 3;
  MAX_LEN: 2;
  WALKERS: 2;
  EVENT_DEPTH: 2;
  QUEUE_DEPTH: 2;
  JOBS: 2;
  SENDS: 4;                     -- packets sent in one run

type
  slot_t: 0..SLOTS-1;
  gen_t: 0..GENS-1;
  desc_t: 0..DESCS-1;
  pos_t: 0..MAX_LEN-1;
  len_t: 1..MAX_LEN;
  walker_t: 0..WALKERS-1;
  job_t: 0..JOBS-1;

  state_t: enum { FREE, LIVE, WALK, RECLAIM };
  kind_t: enum { LOSS, ACK };
  phase_t: enum { WAIT, READ, SPLICE, RETIRE };
  job_kind_t: enum { ACK_JOB, RELEASE_JOB };

  event_r: record
    kind: kind_t;
    slot: slot_t;
    gen: gen_t;
  end;

  descriptor_r: record
    used: boolean;
    slot: slot_t;
    gen: gen_t;
    pos: pos_t;
    link: desc_t;
  end;

  slot_r: record
    state: state_t;
    gen: gen_t;                 -- packet map entry, idle while FREE
    head: desc_t;
    tail: desc_t;
    count: len_t;
  end;

  pending_r: record
    valid: boolean;
    slot: slot_t;
    gen: gen_t;
    count: len_t;
    kept_loss: boolean;
    kept_ack: boolean;
  end;

  list_r: record
    valid: boolean;
    slot: slot_t;
    gen: gen_t;
    head: desc_t;
    tail: desc_t;
    count: len_t;
  end;

  walker_r: record
    busy: boolean;
    aborting: boolean;
    outstanding: boolean;
    slot: slot_t;
    gen: gen_t;
    pos: pos_t;
    next: desc_t;
    tail: desc_t;
    count: len_t;
  end;

  frame_r: record
    slot: slot_t;
    gen: gen_t;
    pos: pos_t;
    last: boolean;
    marker: boolean;
  end;

  walker_queue_r: record
    full: boolean;
    frame: frame_r;
  end;

  release_r: record
    valid: boolean;
    slot: slot_t;
    gen: gen_t;
  end;

  job_r: record
    busy: boolean;
    kind: job_kind_t;
    phase: phase_t;
    slot: slot_t;
    gen: gen_t;
    pos: pos_t;
    next: desc_t;
  end;

  sender_r: record
    open: boolean;
    gen: gen_t;
    loss_sent: boolean;
    ack_sent: boolean;
  end;

var
  -- BLOCK
  events: array [0..EVENT_DEPTH-1] of event_r;
  event_count: 0..EVENT_DEPTH;
  slots: array [slot_t] of slot_r;
  memory: array [desc_t] of descriptor_r;
  pending: pending_r;
  staged: list_r;
  walkers: array [walker_t] of walker_r;
  walker_queues: array [walker_t] of walker_queue_r;
  requeue: array [0..QUEUE_DEPTH-1] of frame_r;
  requeue_count: 0..QUEUE_DEPTH;
  release: release_r;
  jobs: array [job_t] of job_r;

  -- SENDER AND SCOREBOARD
  sender: array [slot_t] of sender_r;
  acked: array [slot_t] of array [gen_t] of boolean;
  must_advance: array [slot_t] of array [gen_t] of boolean;
  next_out: array [slot_t] of 0..MAX_LEN;
  sends_left: 0..SENDS;

-- FUNCTIONS

function free_descs(): 0..DESCS;
var n: 0..DESCS;
begin
  n := 0;
  for d: desc_t do
    if !memory[d].used then n := n + 1; end;
  end;
  return n;
end;

function job_free(): boolean;
begin
  return exists j: job_t do !jobs[j].busy end;
end;

function list_held(s: slot_t; g: gen_t): boolean;
begin
  return (staged.valid & staged.slot = s & staged.gen = g)
       | (exists w: walker_t do walkers[w].busy & walkers[w].slot = s & walkers[w].gen = g end);
end;

function slot_queued(s: slot_t): boolean;
begin
  return exists i: 0..EVENT_DEPTH-1 do i < event_count & events[i].slot = s end;
end;

procedure clear_walker(w: walker_t);
begin
  undefine walkers[w];
  walkers[w].busy := false;
end;

procedure start_job(k: job_kind_t; p: phase_t; s: slot_t; g: gen_t);
var placed: boolean;
begin
  placed := false;
  for j: job_t do
    if !placed & !jobs[j].busy then
      jobs[j].busy := true;
      jobs[j].kind := k;
      jobs[j].phase := p;
      jobs[j].slot := s;
      jobs[j].gen := g;
      placed := true;
    end;
  end;
  assert placed "no reclaim job free";
end;

procedure stage_list(s: slot_t);
begin
  staged.valid := true;
  staged.slot := s;
  staged.gen := slots[s].gen;
  staged.head := slots[s].head;
  staged.tail := slots[s].tail;
  staged.count := slots[s].count;
  next_out[s] := 0;
end;

procedure pop_event();
begin
  for i: 0..EVENT_DEPTH-2 do
    events[i] := events[i+1];
  end;
  undefine events[EVENT_DEPTH-1];
  event_count := event_count - 1;
end;

procedure pop_requeue();
begin
  for i: 0..QUEUE_DEPTH-2 do
    requeue[i] := requeue[i+1];
  end;
  undefine requeue[QUEUE_DEPTH-1];
  requeue_count := requeue_count - 1;
end;

-- KILL
-- Applied in one step at the ack's acceptance. A transfer that fired before it counts as before the ack.
procedure kill(s: slot_t; g: gen_t);
var hit: boolean;
var kept: 0..QUEUE_DEPTH;
var kept_events: 0..EVENT_DEPTH;
begin
  hit := false;

  kept_events := 0;
  for i: 0..EVENT_DEPTH-1 do
    if i < event_count then
      if !(events[i].kind = LOSS & events[i].slot = s & events[i].gen = g) then
        events[kept_events] := events[i];
        kept_events := kept_events + 1;
      end;
    end;
  end;
  for i: 0..EVENT_DEPTH-1 do
    if i >= kept_events then undefine events[i]; end;
  end;
  event_count := kept_events;

  -- A kept loss of an unrecorded packet is dropped too, or the record would stage a walk after the kill.
  if pending.valid & pending.slot = s & pending.gen = g then
    pending.kept_loss := false;
  end;

  if staged.valid & staged.slot = s & staged.gen = g then
    undefine staged;
    staged.valid := false;
    hit := true;
  end;

  for w: walker_t do
    if walkers[w].busy & walkers[w].slot = s & walkers[w].gen = g then
      hit := true;
      if walkers[w].outstanding then
        walkers[w].aborting := true;
      else
        clear_walker(w);
      end;
    end;
    if walker_queues[w].full & walker_queues[w].frame.slot = s & walker_queues[w].frame.gen = g then
      undefine walker_queues[w];
      walker_queues[w].full := false;
      hit := true;
    end;
  end;

  kept := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < requeue_count then
      if requeue[i].slot = s & requeue[i].gen = g then
        hit := true;
      else
        requeue[kept] := requeue[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i >= kept then undefine requeue[i]; end;
  end;
  requeue_count := kept;

  if release.valid & release.slot = s & release.gen = g then
    undefine release;
    release.valid := false;
  end;

  if hit then
    must_advance[s][g] := true;
  end;
end;

-- SENDER

ruleset s: slot_t; c: len_t do
  rule "send packet"
    !pending.valid & sends_left > 0
    & (!sender[s].open | sender[s].loss_sent | sender[s].ack_sent)
    & !slot_queued(s)
  ==>
  var g: gen_t;
  begin
    if sender[s].open then
      g := (sender[s].gen + 1) % GENS;
    else
      g := 0;
    end;
    pending.valid := true;
    pending.slot := s;
    pending.gen := g;
    pending.count := c;
    pending.kept_loss := false;
    pending.kept_ack := false;
    sender[s].open := true;
    sender[s].gen := g;
    sender[s].loss_sent := false;
    sender[s].ack_sent := false;
    acked[s][g] := false;
    must_advance[s][g] := false;
    sends_left := sends_left - 1;
  end;
end;

ruleset s: slot_t do
  rule "loss accepted"
    sender[s].open & !sender[s].loss_sent & event_count < EVENT_DEPTH
  ==>
  begin
    events[event_count].kind := LOSS;
    events[event_count].slot := s;
    events[event_count].gen := sender[s].gen;
    event_count := event_count + 1;
    sender[s].loss_sent := true;
  end;

  rule "ack accepted"
    sender[s].open & !sender[s].ack_sent & event_count < EVENT_DEPTH
  ==>
  var g: gen_t;
  begin
    g := sender[s].gen;
    kill(s, g);
    events[event_count].kind := ACK;
    events[event_count].slot := s;
    events[event_count].gen := g;
    event_count := event_count + 1;
    sender[s].ack_sent := true;
    acked[s][g] := true;
  end;
end;

-- DECISION STAGE

rule "decide record"
  pending.valid
  & slots[pending.slot].state = FREE
  & free_descs() >= pending.count
  & (!pending.kept_loss | pending.kept_ack | !staged.valid)
  & (!pending.kept_ack | job_free())
==>
var s: slot_t;
var previous: desc_t;
var placed: 0..MAX_LEN;
begin
  s := pending.slot;
  slots[s].gen := pending.gen;
  slots[s].count := pending.count;
  placed := 0;
  for d: desc_t do
    if !memory[d].used & placed < pending.count then
      memory[d].used := true;
      memory[d].slot := s;
      memory[d].gen := pending.gen;
      memory[d].pos := placed;
      memory[d].link := d;
      if placed = 0 then
        slots[s].head := d;
      else
        memory[previous].link := d;
      end;
      slots[s].tail := d;
      previous := d;
      placed := placed + 1;
    end;
  end;

  if pending.kept_ack then
    slots[s].state := RECLAIM;
    start_job(ACK_JOB, WAIT, s, pending.gen);
  elsif pending.kept_loss then
    slots[s].state := WALK;
    stage_list(s);
  else
    slots[s].state := LIVE;
  end;
  undefine pending;
  pending.valid := false;
end;

function event_blocked(e: event_r): boolean;
begin
  if slots[e.slot].state = FREE | slots[e.slot].gen != e.gen then
    return false;
  elsif e.kind = LOSS then
    return slots[e.slot].state = LIVE & staged.valid;
  else
    return (slots[e.slot].state = LIVE | slots[e.slot].state = WALK) & !job_free();
  end;
end;

rule "decide loss or ack"
  event_count > 0 & !event_blocked(events[0])
==>
var e: event_r;
var matched: boolean;
begin
  e := events[0];
  matched := slots[e.slot].state != FREE & slots[e.slot].gen = e.gen;
  if matched then
    if e.kind = LOSS & slots[e.slot].state = LIVE then
      slots[e.slot].state := WALK;
      stage_list(e.slot);
    elsif e.kind = ACK & (slots[e.slot].state = LIVE | slots[e.slot].state = WALK) then
      slots[e.slot].state := RECLAIM;
      start_job(ACK_JOB, WAIT, e.slot, e.gen);
    end;
    pop_event();
  elsif pending.valid & pending.slot = e.slot & pending.gen = e.gen then
    if e.kind = LOSS & !pending.kept_loss & !pending.kept_ack then
      pending.kept_loss := true;
    elsif e.kind = ACK & !pending.kept_ack then
      pending.kept_ack := true;
    end;
    pop_event();
  else
    pop_event();
  end;
end;

rule "decide release"
  release.valid & job_free()
==>
var s: slot_t;
begin
  s := release.slot;
  if slots[s].state = WALK & slots[s].gen = release.gen then
    slots[s].state := RECLAIM;
    start_job(RELEASE_JOB, SPLICE, s, release.gen);
  else
    error "release finds a slot that is not walking";
  end;
  undefine release;
  release.valid := false;
end;

ruleset j: job_t do
  rule "decide retire"
    jobs[j].busy & jobs[j].phase = RETIRE
  ==>
  var s: slot_t;
  begin
    s := jobs[j].slot;
    if slots[s].state = RECLAIM & slots[s].gen = jobs[j].gen then
      undefine slots[s];
      slots[s].state := FREE;
    else
      error "retire finds a slot that is not in reclaim";
    end;
    undefine jobs[j];
    jobs[j].busy := false;
  end;
end;

-- WALKERS

ruleset w: walker_t do
  rule "dispatch"
    !walkers[w].busy & staged.valid
  ==>
  begin
    walkers[w].busy := true;
    walkers[w].aborting := false;
    walkers[w].outstanding := false;
    walkers[w].slot := staged.slot;
    walkers[w].gen := staged.gen;
    walkers[w].pos := 0;
    walkers[w].next := staged.head;
    walkers[w].tail := staged.tail;
    walkers[w].count := staged.count;
    undefine staged;
    staged.valid := false;
  end;

  -- One queue entry per walker, so a read is issued only into an empty queue.
  rule "walker read"
    walkers[w].busy & !walkers[w].aborting & !walkers[w].outstanding & !walker_queues[w].full
  ==>
  begin
    walkers[w].outstanding := true;
  end;

  rule "walker return"
    walkers[w].busy & walkers[w].outstanding
  ==>
  var d: desc_t;
  begin
    d := walkers[w].next;
    if walkers[w].aborting then
      clear_walker(w);
    else
      if !memory[d].used | memory[d].slot != walkers[w].slot | memory[d].gen != walkers[w].gen
         | memory[d].pos != walkers[w].pos then
        error "walker read a descriptor that its list does not own";
      end;
      walker_queues[w].full := true;
      walker_queues[w].frame.slot := walkers[w].slot;
      walker_queues[w].frame.gen := walkers[w].gen;
      walker_queues[w].frame.pos := walkers[w].pos;
      walker_queues[w].frame.last := walkers[w].pos = walkers[w].count - 1;
      walker_queues[w].frame.marker := false;
      if walkers[w].pos = walkers[w].count - 1 then
        assert d = walkers[w].tail "walk ended away from the tail";
        clear_walker(w);
      else
        walkers[w].pos := walkers[w].pos + 1;
        walkers[w].next := memory[d].link;
        walkers[w].outstanding := false;
      end;
    end;
  end;

  -- MERGE AND DEDUP
  rule "merge pass"
    walker_queues[w].full & requeue_count < QUEUE_DEPTH
  ==>
  begin
    requeue[requeue_count] := walker_queues[w].frame;
    requeue_count := requeue_count + 1;
    undefine walker_queues[w];
    walker_queues[w].full := false;
  end;

  -- A dropped last frame leaves a marker so that the release keeps list order.
  rule "merge drop"
    walker_queues[w].full & (!walker_queues[w].frame.last | requeue_count < QUEUE_DEPTH)
  ==>
  begin
    if walker_queues[w].frame.last then
      requeue[requeue_count] := walker_queues[w].frame;
      requeue[requeue_count].marker := true;
      requeue_count := requeue_count + 1;
    end;
    undefine walker_queues[w];
    walker_queues[w].full := false;
  end;
end;

-- REQUEUE PORT

rule "requeue transfer"
  requeue_count > 0 & !requeue[0].marker & (!requeue[0].last | !release.valid)
==>
var f: frame_r;
begin
  f := requeue[0];
  assert !acked[f.slot][f.gen] "frame requeued after its ack";
  assert slots[f.slot].state = WALK & slots[f.slot].gen = f.gen "frame requeued outside its walk";
  assert f.pos >= next_out[f.slot] "frames of a list out of order";
  next_out[f.slot] := f.pos + 1;
  if f.last then
    release.valid := true;
    release.slot := f.slot;
    release.gen := f.gen;
  end;
  pop_requeue();
end;

rule "requeue marker"
  requeue_count > 0 & requeue[0].marker & !release.valid
==>
begin
  release.valid := true;
  release.slot := requeue[0].slot;
  release.gen := requeue[0].gen;
  pop_requeue();
end;

-- RECLAIM

ruleset j: job_t do
  rule "reclaim start"
    jobs[j].busy & jobs[j].phase = WAIT & !list_held(jobs[j].slot, jobs[j].gen)
  ==>
  begin
    jobs[j].phase := READ;
    jobs[j].pos := 0;
    jobs[j].next := slots[jobs[j].slot].head;
  end;

  rule "reclaim read"
    jobs[j].busy & jobs[j].phase = READ
  ==>
  var d: desc_t;
  begin
    d := jobs[j].next;
    if !memory[d].used | memory[d].slot != jobs[j].slot | memory[d].gen != jobs[j].gen then
      error "reclaim read a descriptor that its list does not own";
    end;
    if jobs[j].pos = slots[jobs[j].slot].count - 1 then
      jobs[j].phase := SPLICE;
      undefine jobs[j].pos;
      undefine jobs[j].next;
    else
      jobs[j].pos := jobs[j].pos + 1;
      jobs[j].next := memory[d].link;
    end;
  end;

  rule "reclaim splice"
    jobs[j].busy & jobs[j].phase = SPLICE
  ==>
  var d: desc_t;
  var s: slot_t;
  var g: gen_t;
  begin
    s := jobs[j].slot;
    g := jobs[j].gen;
    assert !list_held(s, g) "list spliced while a walker holds it";
    if jobs[j].kind = RELEASE_JOB then
      assert !must_advance[s][g] "ack killed frames but no offset was advanced";
    end;
    d := slots[s].head;
    for i: pos_t do
      if i < slots[s].count then
        if !memory[d].used | memory[d].slot != s | memory[d].gen != g then
          error "descriptor freed twice";
        end;
        memory[d].used := false;
        d := memory[d].link;
      end;
    end;
    for k: desc_t do
      if !memory[k].used then
        undefine memory[k];
        memory[k].used := false;
      end;
    end;
    jobs[j].phase := RETIRE;
  end;
end;

-- START

startstate
begin
  undefine events;
  event_count := 0;
  sends_left := SENDS;
  for s: slot_t do
    undefine slots[s];
    slots[s].state := FREE;
    sender[s].open := false;
    undefine sender[s].gen;
    sender[s].loss_sent := false;
    sender[s].ack_sent := false;
    next_out[s] := 0;
    for g: gen_t do
      acked[s][g] := false;
      must_advance[s][g] := false;
    end;
  end;
  for d: desc_t do
    undefine memory[d];
    memory[d].used := false;
  end;
  undefine pending;
  pending.valid := false;
  undefine staged;
  staged.valid := false;
  for w: walker_t do
    clear_walker(w);
    undefine walker_queues[w];
    walker_queues[w].full := false;
  end;
  undefine requeue;
  requeue_count := 0;
  undefine release;
  release.valid := false;
  for j: job_t do
    undefine jobs[j];
    jobs[j].busy := false;
  end;
end;

-- PROPERTIES

invariant "every descriptor free or on a recorded list"
  forall d: desc_t do
    memory[d].used ->
      (slots[memory[d].slot].state != FREE & slots[memory[d].slot].gen = memory[d].gen)
  end;

invariant "a walker holds only a walking or reclaiming slot"
  forall w: walker_t do
    walkers[w].busy ->
      (slots[walkers[w].slot].state = WALK | slots[walkers[w].slot].state = RECLAIM)
  end;

invariant "one reclaim job per slot"
  forall j: job_t do forall k: job_t do
    (j != k & jobs[j].busy & jobs[k].busy) -> jobs[j].slot != jobs[k].slot
  end end;

-- With the sends used up, the run must end drained. Any other state without a move is a deadlock.
rule "drained"
  sends_left = 0 & event_count = 0 & !pending.valid & requeue_count = 0 & !release.valid
  & (forall s: slot_t do slots[s].state = FREE end)
==>
begin
end;
