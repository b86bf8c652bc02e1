-- Reorder window of the GWD at the message level, with the link restart timed

const
  WINDOW: 5;
  REUSE: 2;
  FREE_DISTANCE: REUSE + 1;
  VERTS: 2;
  CORES: 1;
  CORE_BUFFERS: 1;
  RETURN_FIFO: 1;
  CORE_WORK: 2;
  LINK_DEPTH: 4;
  NO_SLOT: WINDOW * VERTS;
  MAX_RESETS: 1;

  -- Rules that the plan alone does not give. check_models.sh turns each off
  -- once to see the model fail without it.
  QUIET_AFTER_RESET: true;
  FORGET_AT_EMPTY_BATCH: true;

  -- Release 1.2 opens the dispatch credit counter on answer_station as well
  -- as on link_up. Releases 1.0 and 1.1 open it on link_up alone.
  COUNT_AT_ANSWER_STATION: true;

type
  batch_t: 0..WINDOW-1;
  slot_t: 0..WINDOW*VERTS-1;
  core_t: scalarset(CORES);
  serial_t: 0..2*WINDOW-1;
  count_t: 0..VERTS;
  value_t: 0..2*MAX_RESETS+1;
  pointer_t: 0..2;
  draw_t: 0..1;
  epoch_t: 0..MAX_RESETS;

  kind_t: enum {DISP, RESTART, RCREDIT, RET};
  msg_t: record
    kind: kind_t;
    slot: slot_t;
    two: boolean;
    beat: 0..1;
    value: value_t;
  end;
  link_t: record
    count: 0..LINK_DEPTH;
    msg: array [0..LINK_DEPTH-1] of msg_t;
  end;

  batch_state_t: enum {B_FREE, B_OPEN, B_CLOSED, B_RETIRED};
  batch_rec_t: record
    state: batch_state_t;
    lap: 0..1;
    draw: draw_t;
    verts: count_t;
    prims: 0..1;
    eod: boolean;
    sent: boolean;
    returned: count_t;
    done: boolean;
  end;

  prim_t: record
    ptr: array [pointer_t] of slot_t;
    expect: array [pointer_t] of value_t;
  end;

  -- Answer and credit registers of one link, from the pins to link_up and
  -- the counter. An answer carries the reset count of the restart beat that
  -- it answers, which only the checks read.
  path_t: record
    answer_pin: epoch_t;
    answer: epoch_t;
    answer_station: epoch_t;
    credit_pin: boolean;
    credit_station: boolean;
  end;

  gwd_state_t: enum {G_RESET, G_QUIET, G_RUN};
  link_state_t: enum {L_DOWN, L_WAIT, L_UP};
  core_state_t: enum {C_RESET, C_IDLE, C_UP};

  work_t: record
    slot: slot_t;
    value: value_t;
    sent0: boolean;
  end;
  core_rec_t: record
    state: core_state_t;
    buffer: msg_t;
    works: 0..CORE_WORK;
    work: array [0..CORE_WORK-1] of work_t;
    rcredits: 0..RETURN_FIFO;
    epoch: epoch_t;
    answer_out: boolean;
    pulse_out: boolean;
    pulses_due: 0..CORE_BUFFERS;
  end;

var
  gwd: gwd_state_t;
  resets: 0..MAX_RESETS;

  -- batch ring and slots
  batch: array [batch_t] of batch_rec_t;
  owner: array [slot_t] of value_t;
  ready: array [slot_t] of boolean;
  bank_lo: array [slot_t] of value_t;
  bank_hi: array [slot_t] of value_t;
  prim: array [batch_t] of prim_t;

  -- lookup and batch former
  open_batch: batch_t;
  next_serial: serial_t;
  pending: 0..2;
  pending_ptr: array [0..1] of slot_t;
  pending_expect: array [0..1] of value_t;
  draw: draw_t;
  in_draw: boolean;

  -- dispatch, retire and injection
  dispatch_head: batch_t;
  retire_head: batch_t;
  inject_batch: batch_t;
  previous_ptr: array [pointer_t] of slot_t;
  previous_lo: array [pointer_t] of value_t;
  previous_hi: array [pointer_t] of value_t;

  -- links
  link: array [core_t] of link_state_t;
  link_epoch: array [core_t] of epoch_t;
  dispatch_credits: array [core_t] of 0..CORE_BUFFERS;
  path: array [core_t] of path_t;
  to_core: array [core_t] of link_t;
  to_gwd: array [core_t] of link_t;
  core: array [core_t] of core_rec_t;

  -- what the tiler has seen
  tiler_serial: serial_t;
  tiler_draw: draw_t;
  tiler_ended: boolean;

-- links

procedure push(var l: link_t; m: msg_t);
begin
  if l.count = LINK_DEPTH then
    error "link model too shallow";
  endif;
  l.msg[l.count] := m;
  l.count := l.count + 1;
end;

procedure pop(var l: link_t);
begin
  for i: 0..LINK_DEPTH-2 do
    if i + 1 < l.count then
      l.msg[i] := l.msg[i + 1];
    endif;
  endfor;
  undefine l.msg[l.count - 1];
  l.count := l.count - 1;
end;

procedure send(var l: link_t; k: kind_t);
var m: msg_t;
begin
  undefine m;
  m.kind := k;
  push(l, m);
end;

function holds(l: link_t; k: kind_t): boolean;
begin
  for i: 0..LINK_DEPTH-1 do
    if i < l.count then
      if l.msg[i].kind = k then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function count_of(l: link_t; k: kind_t): 0..LINK_DEPTH;
var n: 0..LINK_DEPTH;
begin
  n := 0;
  for i: 0..LINK_DEPTH-1 do
    if i < l.count then
      if l.msg[i].kind = k then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure send_restart(c: core_t);
var m: msg_t;
begin
  undefine m;
  m.kind := RESTART;
  m.value := resets;
  push(to_core[c], m);
end;

-- answer and credit paths

function answer_in_flight(c: core_t): boolean;
begin
  return core[c].answer_out
    | !isundefined(path[c].answer_pin)
    | !isundefined(path[c].answer)
    | !isundefined(path[c].answer_station);
end;

function path_busy(c: core_t): boolean;
begin
  return answer_in_flight(c) | core[c].pulse_out | path[c].credit_pin | path[c].credit_station;
end;

-- the GWD has sent its restart beat and waits for the answer
function taking_answer(c: core_t): boolean;
begin
  return gwd = G_RUN & link[c] = L_WAIT;
end;

function counting(c: core_t): boolean;
begin
  if link[c] = L_UP then
    return true;
  endif;
  return COUNT_AT_ANSWER_STATION & !isundefined(path[c].answer_station) & taking_answer(c);
end;

procedure load_answer(var register: epoch_t; source: epoch_t);
begin
  if isundefined(source) then
    undefine register;
  else
    register := source;
  endif;
end;

procedure count_credit(c: core_t);
begin
  if dispatch_credits[c] = CORE_BUFFERS then
    error "dispatch credit beyond the core's buffers";
  endif;
  dispatch_credits[c] := dispatch_credits[c] + 1;
end;

-- Once link_up is set, every pulse is counted until the next reset whatever
-- its timing, so the model then counts a pulse as the core frees its buffer
-- and times only the pulses sent before.
procedure grant(c: core_t);
begin
  if link[c] = L_UP then
    count_credit(c);
  else
    core[c].pulse_out := true;
  endif;
end;

procedure clear_path(c: core_t);
begin
  undefine path[c];
  path[c].credit_pin := false;
  path[c].credit_station := false;
end;

-- Once the link is up in the reset that the core answered, every credit is
-- in exactly one place: at the GWD, in a beat on its way, in the core's
-- buffer, owed by the core or in a pulse on its way.
function credits_add_up(c: core_t): boolean;
var total: 0..CORE_BUFFERS * 4 + LINK_DEPTH + 4;
begin
  if link[c] != L_UP | core[c].state != C_UP then
    return true;
  endif;
  if link_epoch[c] != resets | core[c].epoch != resets then
    return true;
  endif;
  total := dispatch_credits[c] + count_of(to_core[c], DISP) + core[c].pulses_due;
  if !isundefined(core[c].buffer.kind) then
    total := total + 1;
  endif;
  if core[c].pulse_out then
    total := total + 1;
  endif;
  if path[c].credit_pin then
    total := total + 1;
  endif;
  if path[c].credit_station then
    total := total + 1;
  endif;
  return total = CORE_BUFFERS;
end;

-- tiler checks

procedure tiler_word(b: batch_t; draw_end: boolean);
var serial: serial_t;
begin
  serial := batch[b].lap * WINDOW + b;
  if !isundefined(tiler_serial) then
    assert (serial + 2 * WINDOW - tiler_serial) % (2 * WINDOW) < WINDOW "word out of API order";
  endif;
  if batch[b].draw != tiler_draw then
    assert tiler_ended "a draw reached the tiler without draw_end";
  else
    assert !tiler_ended "a word followed draw_end in the same draw";
  endif;
  tiler_serial := serial;
  tiler_draw := batch[b].draw;
  tiler_ended := draw_end;
end;

-- batch ring

function slot_batch(s: slot_t): batch_t;
begin
  return s / VERTS;
end;

function hit_slot(): 0..WINDOW*VERTS;
var newest: batch_t;
var b: batch_t;
var s: 0..WINDOW*VERTS;
begin
  if isundefined(open_batch) then
    newest := next_serial % WINDOW;
  else
    newest := open_batch;
  endif;
  b := (newest + WINDOW - (REUSE - 1)) % WINDOW;
  s := NO_SLOT;
  if batch[b].state != B_FREE then
    if batch[b].draw = draw then
      for v: 0..VERTS-1 do
        if !isundefined(owner[b * VERTS + v]) then
          s := b * VERTS + v;
        endif;
      endfor;
    endif;
  endif;
  return s;
end;

-- After a reset, lookups start once every link is up. Before that they touch
-- nothing that a link message reads, and interleaving the two only
-- multiplies the states.
function can_open(): boolean;
begin
  return (forall c: core_t do link[c] = L_UP endforall)
    & (!isundefined(open_batch) | batch[next_serial % WINDOW].state = B_FREE);
end;

procedure free_batch(b: batch_t);
begin
  for x: batch_t do
    if batch[x].state = B_CLOSED & batch[x].prims = 1 & !batch[x].done then
      for i: pointer_t do
        assert slot_batch(prim[x].ptr[i]) != b "batch freed while a primitive points into it";
      endfor;
    endif;
  endfor;
  for v: 0..VERTS-1 do
    assert isundefined(owner[b * VERTS + v]) | !isundefined(bank_hi[b * VERTS + v])
      "batch freed with a vertex outstanding";
    undefine owner[b * VERTS + v];
    undefine bank_lo[b * VERTS + v];
    undefine bank_hi[b * VERTS + v];
  endfor;
  undefine batch[b];
  undefine prim[b];
  batch[b].state := B_FREE;
end;

procedure open_if_needed();
var b: batch_t;
begin
  if isundefined(open_batch) then
    b := next_serial % WINDOW;
    assert batch[b].state = B_FREE "opening a batch that is not free";
    batch[b].state := B_OPEN;
    batch[b].lap := next_serial / WINDOW;
    batch[b].draw := draw;
    batch[b].verts := 0;
    batch[b].prims := 0;
    batch[b].eod := false;
    batch[b].sent := false;
    batch[b].returned := 0;
    batch[b].done := false;
    for v: 0..VERTS-1 do
      ready[b * VERTS + v] := false;
    endfor;
    open_batch := b;
    next_serial := (next_serial + 1) % (2 * WINDOW);
  endif;
end;

procedure close_open(end_of_draw: boolean);
begin
  batch[open_batch].state := B_CLOSED;
  batch[open_batch].eod := end_of_draw;
  undefine open_batch;
end;

-- Draws are strips, vertex limit VERTS and primitive limit 1. A strip
-- reaches furthest back, because each of its lookups can end a primitive and
-- so close a batch. A list reaches no further. A fan reaches no further than a
-- strip, because its centre is looked up again in every group and no
-- primitive ends on lane 0.
procedure add_vertex(s: slot_t);
var b: batch_t;
begin
  b := open_batch;
  if pending = 2 then
    prim[b].ptr[0] := pending_ptr[0];
    prim[b].expect[0] := pending_expect[0];
    prim[b].ptr[1] := pending_ptr[1];
    prim[b].expect[1] := pending_expect[1];
    prim[b].ptr[2] := s;
    prim[b].expect[2] := owner[s];
    batch[b].prims := 1;
    pending_ptr[0] := pending_ptr[1];
    pending_expect[0] := pending_expect[1];
    pending_ptr[1] := s;
    pending_expect[1] := owner[s];
  else
    pending_ptr[pending] := s;
    pending_expect[pending] := owner[s];
    pending := pending + 1;
  endif;
  if batch[b].prims = 1 | batch[b].verts = VERTS then
    close_open(false);
  endif;
end;

procedure allocate();
var s: slot_t;
begin
  s := open_batch * VERTS + batch[open_batch].verts;
  assert isundefined(owner[s]) "allocation into a slot that has an owner";
  owner[s] := resets * 2 + batch[open_batch].lap;
  batch[open_batch].verts := batch[open_batch].verts + 1;
  add_vertex(s);
end;

-- A beat is written in the cycle it is taken, so the return FIFO is the
-- link itself and the beat's credit goes back at once.
procedure write_beat(c: core_t; m: msg_t);
var b: batch_t;
begin
  if isundefined(owner[m.slot]) then
    error "return written into a free slot";
  endif;
  if owner[m.slot] != m.value then
    error "stale return written into a reopened slot";
  endif;
  b := slot_batch(m.slot);
  if m.beat = 0 then
    assert isundefined(bank_lo[m.slot]) "second beat 0 for one vertex";
    bank_lo[m.slot] := m.value;
  else
    assert !isundefined(bank_lo[m.slot]) & isundefined(bank_hi[m.slot]) "beat 1 out of turn";
    bank_hi[m.slot] := m.value;
    ready[m.slot] := true;
    assert batch[b].sent "return for a batch not yet sent";
    batch[b].returned := batch[b].returned + 1;
  endif;
  send(to_core[c], RCREDIT);
end;

-- reset

procedure reset_gwd();
begin
  for b: batch_t do
    undefine batch[b];
    batch[b].state := B_FREE;
  endfor;
  undefine owner;
  undefine bank_lo;
  undefine bank_hi;
  undefine prim;
  for s: slot_t do
    ready[s] := false;
  endfor;
  undefine open_batch;
  next_serial := 0;
  pending := 0;
  undefine pending_ptr;
  undefine pending_expect;
  draw := 0;
  in_draw := false;
  dispatch_head := 0;
  retire_head := 0;
  inject_batch := 0;
  undefine previous_ptr;
  undefine previous_lo;
  undefine previous_hi;
  for c: core_t do
    link[c] := L_DOWN;
    undefine link_epoch[c];
    dispatch_credits[c] := 0;
    clear_path(c);
  endfor;
  undefine tiler_serial;
  tiler_draw := 1;
  tiler_ended := true;
end;

procedure reset_core(c: core_t);
begin
  undefine core[c];
  core[c].state := C_RESET;
  core[c].works := 0;
  core[c].rcredits := 0;
  core[c].answer_out := false;
  core[c].pulse_out := false;
  core[c].pulses_due := 0;
end;

startstate
begin
  resets := 0;
  gwd := G_RESET;
  reset_gwd();
  for c: core_t do
    reset_core(c);
    undefine to_core[c].msg;
    to_core[c].count := 0;
    undefine to_gwd[c].msg;
    to_gwd[c].count := 0;
  endfor;
end;

-- GWD reset, with any cores reset while it lasts

rule "gwd reset"
  resets < MAX_RESETS
==>
begin
  resets := resets + 1;
  gwd := G_RESET;
  reset_gwd();
end;

ruleset c: core_t do
  rule "core reset"
    gwd = G_RESET & core[c].state != C_RESET
  ==>
  begin
    reset_core(c);
  end;
end;

rule "gwd leaves reset"
  gwd = G_RESET
==>
begin
  if QUIET_AFTER_RESET then
    gwd := G_QUIET;
  else
    gwd := G_RUN;
  endif;
end;

-- The first restart beat waits for the end of the tag sweep. The sweep is
-- longer than a core's answer time plus both link latencies, so by then every
-- answer to a restart beat from before the reset has arrived and been dropped.
rule "quiet period ends"
  gwd = G_QUIET
  & forall c: core_t do
      !holds(to_core[c], RESTART) & !answer_in_flight(c)
    endforall
==>
begin
  gwd := G_RUN;
end;

-- link restart and the GWD's side of both links

ruleset c: core_t do

  rule "send restart beat"
    gwd = G_RUN & link[c] = L_DOWN
  ==>
  begin
    send_restart(c);
    link[c] := L_WAIT;
  end;

  -- The repeat timer is far longer than a core's answer time, so it only
  -- runs out when the last beat reached a core in reset.
  rule "repeat restart beat"
    gwd = G_RUN & link[c] = L_WAIT
    & !holds(to_core[c], RESTART) & !answer_in_flight(c)
  ==>
  begin
    send_restart(c);
  end;

  rule "gwd takes a return beat"
    to_gwd[c].count > 0
  ==>
  var m: msg_t;
  begin
    m := to_gwd[c].msg[0];
    pop(to_gwd[c]);
    if gwd = G_RUN & link[c] = L_UP then
      if m.kind = RET then
        write_beat(c, m);
      else
        error "unexpected message at the gwd";
      endif;
    endif;
  end;

  -- One clock edge on the answer and credit paths of link c. The answer
  -- passes the return pin register, answer and answer_station before it
  -- sets link_up, and a pulse passes credit_pin and credit_station before
  -- the counter. Nothing else in the model is timed, so each link keeps its
  -- own clock, and an edge waits while the answer is driven behind return
  -- beats that the core sent before it.
  rule "clock edge on the link"
    path_busy(c) & !(core[c].answer_out & to_gwd[c].count > 0)
  ==>
  begin
    if path[c].credit_station & counting(c) then
      count_credit(c);
    endif;
    if !isundefined(path[c].answer_station) & taking_answer(c) then
      link[c] := L_UP;
      link_epoch[c] := path[c].answer_station;
      for i: 1..RETURN_FIFO do
        send(to_core[c], RCREDIT);
      endfor;
    endif;

    -- The pin registers are held at 0 in reset. A pulse driven while no
    -- answer is on its way is dropped at the pin. Any later answer is driven
    -- at least a cycle after it, so neither rule would count it, and carrying
    -- it on only multiplies the states.
    if gwd != G_RESET then
      path[c].credit_station := path[c].credit_pin;
      path[c].credit_pin := core[c].pulse_out & (answer_in_flight(c) | link[c] = L_UP);
      load_answer(path[c].answer_station, path[c].answer);
      load_answer(path[c].answer, path[c].answer_pin);
      undefine path[c].answer_pin;
      if core[c].answer_out then
        path[c].answer_pin := core[c].epoch;
      endif;
    endif;
    core[c].pulse_out := false;
    core[c].answer_out := false;
  end;

end;

-- lookup and batch cuts

rule "first allocation of a draw"
  gwd = G_RUN & !in_draw & can_open()
==>
begin
  in_draw := true;
  open_if_needed();
  allocate();
end;

rule "allocation"
  gwd = G_RUN & in_draw & can_open()
==>
begin
  open_if_needed();
  allocate();
end;

-- A hit takes the newest slot of the batch REUSE - 1 behind the open one.
-- Nearer hits reach less far back, and which slot of that batch is taken
-- matters to nothing in this model.
rule "hit"
  gwd = G_RUN & in_draw & can_open() & hit_slot() != NO_SLOT
==>
begin
  open_if_needed();
  add_vertex(hit_slot());
end;

rule "end of draw"
  gwd = G_RUN & can_open()
==>
begin
  open_if_needed();
  close_open(true);
  in_draw := false;
  draw := 1 - draw;
  pending := 0;
  undefine pending_ptr;
  undefine pending_expect;
end;

-- dispatch

rule "skip batch with no new vertex"
  gwd = G_RUN & batch[dispatch_head].state = B_CLOSED & !batch[dispatch_head].sent
  & batch[dispatch_head].verts = 0
==>
begin
  batch[dispatch_head].sent := true;
  dispatch_head := (dispatch_head + 1) % WINDOW;
end;

-- Any core with a credit may take the batch, which covers the least-loaded
-- choice.
ruleset c: core_t do
  rule "dispatch beat"
    gwd = G_RUN & batch[dispatch_head].state = B_CLOSED & !batch[dispatch_head].sent
    & batch[dispatch_head].verts > 0
    & link[c] = L_UP & dispatch_credits[c] > 0
  ==>
  var m: msg_t;
  begin
    undefine m;
    m.kind := DISP;
    m.slot := dispatch_head * VERTS;
    m.two := batch[dispatch_head].verts = 2;
    m.value := owner[dispatch_head * VERTS];
    push(to_core[c], m);
    dispatch_credits[c] := dispatch_credits[c] - 1;
    batch[dispatch_head].sent := true;
    dispatch_head := (dispatch_head + 1) % WINDOW;
  end;
end;

-- retire and free

rule "retire"
  gwd = G_RUN & batch[retire_head].state = B_CLOSED & batch[retire_head].sent
  & batch[retire_head].returned = batch[retire_head].verts & batch[retire_head].done
==>
var older: batch_t;
begin
  batch[retire_head].state := B_RETIRED;
  older := (retire_head + WINDOW - FREE_DISTANCE) % WINDOW;
  if batch[older].state = B_RETIRED then
    free_batch(older);
  endif;
  retire_head := (retire_head + 1) % WINDOW;
end;

-- injection

rule "pass batch with no primitive"
  gwd = G_RUN & batch[inject_batch].state = B_CLOSED & !batch[inject_batch].done
  & batch[inject_batch].prims = 0
==>
begin
  if batch[inject_batch].eod then
    tiler_word(inject_batch, true);
  endif;
  batch[inject_batch].done := true;
  if FORGET_AT_EMPTY_BATCH then
    undefine previous_ptr;
    undefine previous_lo;
    undefine previous_hi;
  endif;
  inject_batch := (inject_batch + 1) % WINDOW;
end;

-- Every vertex is read at release. Reading it earlier, as soon as its ready
-- bit is seen, gives the same data, because freeing a batch that an
-- unreleased primitive points into is already an error.
rule "release primitive"
  gwd = G_RUN & batch[inject_batch].state = B_CLOSED & !batch[inject_batch].done
  & batch[inject_batch].prims = 1
  & forall i: pointer_t do ready[prim[inject_batch].ptr[i]] endforall
==>
var s: slot_t;
var lo: array [pointer_t] of value_t;
var hi: array [pointer_t] of value_t;
var reused: boolean;
begin
  for i: pointer_t do
    s := prim[inject_batch].ptr[i];
    reused := false;
    for j: pointer_t do
      if !reused & !isundefined(previous_ptr[j]) then
        if previous_ptr[j] = s then
          lo[i] := previous_lo[j];
          hi[i] := previous_hi[j];
          reused := true;
        endif;
      endif;
    endfor;
    if !reused then
      if isundefined(bank_lo[s]) | isundefined(bank_hi[s]) then
        error "slot read before both beats were written";
      endif;
      lo[i] := bank_lo[s];
      hi[i] := bank_hi[s];
    endif;
    assert lo[i] = prim[inject_batch].expect[i] & hi[i] = prim[inject_batch].expect[i]
      "tiler got the wrong vertex for a pointer";
  endfor;
  tiler_word(inject_batch, batch[inject_batch].eod);
  for i: pointer_t do
    previous_ptr[i] := prim[inject_batch].ptr[i];
    previous_lo[i] := lo[i];
    previous_hi[i] := hi[i];
  endfor;
  batch[inject_batch].done := true;
  inject_batch := (inject_batch + 1) % WINDOW;
end;

-- cores

ruleset c: core_t do

  rule "core leaves reset"
    core[c].state = C_RESET
  ==>
  begin
    core[c].state := C_IDLE;
  end;

  -- A restart is answered at once, and the core owes its buffers as credit
  -- pulses from the next cycle on. The core takes no other message in the
  -- cycle of its answer.
  rule "core takes a message"
    to_core[c].count > 0 & !core[c].answer_out
  ==>
  var m: msg_t;
  begin
    m := to_core[c].msg[0];
    pop(to_core[c]);
    if core[c].state = C_RESET then
      -- dropped
    elsif m.kind = RESTART then
      undefine core[c].buffer;
      undefine core[c].work;
      core[c].works := 0;
      core[c].rcredits := 0;
      core[c].state := C_UP;
      core[c].epoch := m.value;
      core[c].answer_out := true;
      core[c].pulses_due := CORE_BUFFERS;
    elsif core[c].state = C_IDLE then
      -- no link yet, dropped
    else
      switch m.kind
        case DISP:
          if !isundefined(core[c].buffer.kind) then
            error "dispatch beat without a dispatch credit";
          endif;
          core[c].buffer := m;
        case RCREDIT:
          if core[c].rcredits = RETURN_FIFO then
            error "return credit beyond the gwd's buffers";
          endif;
          core[c].rcredits := core[c].rcredits + 1;
        else
          error "unexpected message at the core";
      endswitch;
    endif;
  end;

  rule "core accepts dispatch beat"
    core[c].state = C_UP
    & !isundefined(core[c].buffer.kind)
    & core[c].works + (core[c].buffer.two ? 2 : 1) <= CORE_WORK
  ==>
  begin
    if core[c].buffer.two then
      core[c].work[0].slot := core[c].buffer.slot;
      core[c].work[0].value := core[c].buffer.value;
      core[c].work[0].sent0 := false;
      core[c].work[1].slot := core[c].buffer.slot + 1;
      core[c].work[1].value := core[c].buffer.value;
      core[c].work[1].sent0 := false;
      core[c].works := 2;
    elsif core[c].works = 1 & core[c].work[0].slot > core[c].buffer.slot then
      core[c].work[1] := core[c].work[0];
      core[c].work[0].slot := core[c].buffer.slot;
      core[c].work[0].value := core[c].buffer.value;
      core[c].work[0].sent0 := false;
      core[c].works := 2;
    else
      core[c].work[core[c].works].slot := core[c].buffer.slot;
      core[c].work[core[c].works].value := core[c].buffer.value;
      core[c].work[core[c].works].sent0 := false;
      core[c].works := core[c].works + 1;
    endif;
    undefine core[c].buffer;
    if link[c] = L_UP then
      count_credit(c);
    else
      core[c].pulses_due := core[c].pulses_due + 1;
    endif;
  end;

  -- Any cycle after the answer may carry a pulse. A pulse driven before the
  -- core takes a restart beat stays on the wire in that cycle.
  rule "core drives a credit pulse"
    core[c].state = C_UP & core[c].pulses_due > 0 & !core[c].pulse_out & !core[c].answer_out
  ==>
  begin
    core[c].pulses_due := core[c].pulses_due - 1;
    grant(c);
  end;

  ruleset w: 0..CORE_WORK-1 do
    rule "core returns a beat"
      core[c].state = C_UP & w < core[c].works & core[c].rcredits > 0
    ==>
    var m: msg_t;
    begin
      undefine m;
      m.kind := RET;
      m.slot := core[c].work[w].slot;
      m.value := core[c].work[w].value;
      m.beat := core[c].work[w].sent0 ? 1 : 0;
      push(to_gwd[c], m);
      core[c].rcredits := core[c].rcredits - 1;
      if core[c].work[w].sent0 then
        for k: 0..CORE_WORK-2 do
          if k >= w & k + 1 < core[c].works then
            core[c].work[k] := core[c].work[k + 1];
          endif;
        endfor;
        undefine core[c].work[core[c].works - 1];
        core[c].works := core[c].works - 1;
      else
        core[c].work[w].sent0 := true;
      endif;
    end;
  end;

end;

invariant "dispatch credits do not add up to the core's buffers"
  forall c: core_t do
    credits_add_up(c)
  endforall;
