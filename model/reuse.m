-- Reuse lookup pipeline L0 to L3, one rule firing per gpu_clk cycle

const
  LANES: 3;
  WAYS: 2;
  REUSE: 2;
  VERTEX_LIMIT: 4;
  PRIM_LIMIT: 3;
  SERIAL_BITS: 4;
  SERIALS: 1 << SERIAL_BITS;
  WRAP_MARGIN: 12;
  SWEEP_CYCLES: 2;

  -- Rules that the plan alone does not give, or gives in a form that fails.
  -- check_models.sh turns each off once to see the model fail without it.
  REREAD_HELD_GROUP: true;
  REPEAT_LIVE_CHECK: true;
  LIVE_AT_LANE: true;
  BYPASS_BY_WAY: true;

type
  set_t: scalarset(2);
  tag_t: scalarset(2);
  index_t: record
    set: set_t;
    tag: tag_t;
  end;
  lane_t: 0..LANES-1;
  way_t: 0..WAYS-1;
  serial_t: 0..SERIALS-1;
  wrap_t: 0..1;

  -- tag entry; wrap is a model-only copy of the wrap count, so that
  -- distances can be checked without the modulo
  entry_t: record
    index: index_t;
    serial: serial_t;
    wrap: wrap_t;
  end;
  table_t: array [set_t] of array [way_t] of entry_t;

  allocs_t: record
    count: 0..LANES;
    entry: array [lane_t] of entry_t;
  end;

  group_t: record
    valid: boolean;
    lanes: 0..LANES;
    last: boolean;
    index: array [lane_t] of index_t;
    sampled: boolean;
    snap: table_t;
  end;

var
  tags: table_t;
  shadow: table_t;
  l0: group_t;
  l1: group_t;
  l2: group_t;
  l2_decided: boolean;
  l2_pending: allocs_t;
  lane_entry: array [lane_t] of entry_t;
  group_serial: serial_t;
  l3: allocs_t;
  written: allocs_t;

  -- batch former
  serial: serial_t;
  wrap: wrap_t;
  verts: 0..VERTEX_LIMIT;
  prims: 0..PRIM_LIMIT;
  fresh: boolean;
  in_draw: boolean;
  strip: boolean;
  position: 0..2;

  -- wrap drain and sweep
  draining: boolean;
  sweep: 0..SWEEP_CYCLES;

-- distances

function absolute(s: serial_t; w: wrap_t): 0..2*SERIALS-1;
begin
  return w * SERIALS + s;
end;

function live(e: entry_t; s: serial_t): boolean;
begin
  return (s + SERIALS - e.serial) % SERIALS < REUSE;
end;

function truly_live(e: entry_t; s: serial_t; w: wrap_t): boolean;
var now: 0..2*SERIALS-1;
var past: 0..2*SERIALS-1;
begin
  now := absolute(s, w);
  past := absolute(e.serial, e.wrap);
  return (now + 2 * SERIALS - past) % (2 * SERIALS) < REUSE;
end;

-- newest matching entry of a table copy, by serial
procedure match_table(t: table_t; x: index_t; var found: boolean; var e: entry_t);
begin
  for w: way_t do
    if !isundefined(t[x.set][w].index.set) then
      if t[x.set][w].index = x then
        if !found then
          e := t[x.set][w];
          found := true;
        elsif absolute(t[x.set][w].serial, t[x.set][w].wrap) > absolute(e.serial, e.wrap) then
          e := t[x.set][w];
        endif;
      endif;
    endif;
  endfor;
end;

procedure match_allocs(a: allocs_t; x: index_t; var found: boolean; var e: entry_t);
begin
  for i: lane_t do
    if i < a.count & !isundefined(a.entry[i].index.set) then
      if a.entry[i].index = x then
        e := a.entry[i];
        found := true;
      endif;
    endif;
  endfor;
end;

-- The serial only grows between sweeps, so an entry that is no longer live
-- never becomes live again and acts exactly like an empty way. The model
-- empties such entries at the end of each cycle to keep the state space small.
procedure prune_entry(var e: entry_t);
begin
  if !isundefined(e.index.set) then
    if !truly_live(e, serial, wrap) then
      undefine e;
    endif;
  endif;
end;

procedure prune();
begin
  for s: set_t do
    for w: way_t do
      prune_entry(tags[s][w]);
      prune_entry(shadow[s][w]);
      if l1.valid & l1.sampled then
        prune_entry(l1.snap[s][w]);
      endif;
      if l2.valid & !l2_decided then
        prune_entry(l2.snap[s][w]);
      endif;
    endfor;
  endfor;
  for i: lane_t do
    if i < l3.count then
      prune_entry(l3.entry[i]);
    endif;
    if i < written.count then
      prune_entry(written.entry[i]);
    endif;
  endfor;
end;

-- the first allocation of a cycle goes to way 0, the second to way 1
procedure write_ways(var t: table_t; a: allocs_t);
begin
  for k: way_t do
    if k < a.count then
      -- A pruned entry is skipped. The way it would overwrite holds an
      -- older entry, which is pruned already.
      if !isundefined(a.entry[k].index.set) then
        t[a.entry[k].index.set][k] := a.entry[k];
      endif;
    endif;
  endfor;
end;

procedure clear_group(var g: group_t);
begin
  undefine g;
  g.valid := false;
end;

procedure clear_allocs(var a: allocs_t);
begin
  undefine a;
  a.count := 0;
end;

-- batch former

procedure advance_serial(steps: 1..REUSE);
begin
  if serial + steps >= SERIALS then
    error "serial wrapped before its sweep";
  endif;
  serial := serial + steps;
end;

procedure close_batch();
begin
  advance_serial(1);
  verts := 0;
  prims := 0;
  fresh := true;
end;

-- One lane through L2. Every lane is decided in the first L2 cycle of its
-- group, so a second cycle only carries the allocations past the second.
procedure lookup_lane(l: lane_t);
var x: index_t;
var found: boolean;
var repeat: boolean;
var hit: boolean;
var e: entry_t;
var reference: serial_t;
var view: table_t;
var kept: entry_t;
begin
  x := l2.index[l];
  found := false;
  repeat := false;
  undefine e;
  if LIVE_AT_LANE then
    reference := serial;
  else
    reference := group_serial;
  endif;

  -- newest first: earlier lanes of the group, the allocations of the last
  -- two compare cycles, then the macro data
  for i: lane_t do
    if i < l then
      if l2.index[i] = x then
        e := lane_entry[i];
        found := true;
        repeat := true;
      endif;
    endif;
  endfor;
  if !found & BYPASS_BY_WAY then
    view := l2.snap;
    write_ways(view, written);
    write_ways(view, l3);
    match_table(view, x, found, e);
  elsif !found then
    match_allocs(l3, x, found, e);
    if !found then
      match_allocs(written, x, found, e);
    endif;
    if !found then
      match_table(l2.snap, x, found, e);
    endif;
  endif;

  hit := false;
  if found then
    if repeat & !REPEAT_LIVE_CHECK then
      hit := true;
    else
      hit := live(e, reference);
    endif;
  endif;

  if hit then
    assert e.index = x "hit on a slot of another index";
    assert truly_live(e, serial, wrap) "hit on a slot beyond the reuse distance";
    if !repeat then
      undefine kept;
      found := false;
      match_table(shadow, x, found, kept);
      assert found & kept = e "hit on an entry that a newer allocation has replaced";
    endif;
  else
    -- A miss while a live slot of the index exists is lost reuse, which the
    -- plan's bypass is meant to rule out, so it counts as an error.
    undefine e;
    found := false;
    match_table(shadow, x, found, e);
    if found then
      assert !truly_live(e, serial, wrap) "index allocated twice within the reuse distance";
    endif;
    undefine e;
    e.index := x;
    e.serial := serial;
    e.wrap := wrap;
    l2_pending.entry[l2_pending.count] := e;
    l2_pending.count := l2_pending.count + 1;
    verts := verts + 1;
  endif;
  lane_entry[l] := e;

  -- primitive count from topology and position
  if position = 2 then
    prims := prims + 1;
    if !strip then
      position := 0;
    endif;
  else
    position := position + 1;
  endif;

  fresh := false;
  assert verts <= VERTEX_LIMIT & prims <= PRIM_LIMIT "batch past its limit";
  if verts = VERTEX_LIMIT | prims = PRIM_LIMIT then
    close_batch();
  endif;
end;

procedure end_of_draw(lanes: 0..LANES);
begin
  -- A batch that the draw's last lane closed at a limit carries the end
  -- itself. Otherwise the open batch closes, even with nothing in it.
  if !(fresh & lanes > 0) then
    advance_serial(1);
  endif;
  advance_serial(REUSE - 1);
  verts := 0;
  prims := 0;
  fresh := true;
  in_draw := false;
  position := 0;
end;

-- one clock cycle

procedure clock(offer: boolean; content: group_t; topology: boolean);
var l2_done: boolean;
var next_allocs: allocs_t;
var taken: 0..LANES;
begin
  -- L2: decide every lane in the first cycle, then send out two allocations
  l2_done := true;
  clear_allocs(next_allocs);
  if l2.valid then
    if !l2_decided then
      l2.lanes := content.lanes;
      l2.last := content.last;
      l2.index := content.index;
      if !in_draw then
        in_draw := true;
        strip := topology;
        position := 0;
      endif;
      group_serial := serial;
      for l: lane_t do
        if l < l2.lanes then
          lookup_lane(l);
        endif;
      endfor;
      undefine lane_entry;
      undefine group_serial;
      if l2.last then
        end_of_draw(l2.lanes);
      endif;
      l2_decided := true;
      undefine l2.index;
      undefine l2.snap;
      undefine l2.lanes;
      undefine l2.last;
    endif;
    taken := 0;
    for i: lane_t do
      if i < l2_pending.count & taken < WAYS then
        next_allocs.entry[next_allocs.count] := l2_pending.entry[i];
        next_allocs.count := next_allocs.count + 1;
        taken := taken + 1;
      endif;
    endfor;
    for i: lane_t do
      if i + taken < l2_pending.count then
        l2_pending.entry[i] := l2_pending.entry[i + taken];
      elsif i < l2_pending.count then
        undefine l2_pending.entry[i];
      endif;
    endfor;
    l2_pending.count := l2_pending.count - taken;
    l2_done := l2_pending.count = 0;
    write_ways(shadow, next_allocs);
  endif;

  -- L1 samples the macros at the edge, before the L3 write of that edge. A
  -- group held in L1 samples again in its last L1 cycle.
  if l1.valid & !REREAD_HELD_GROUP & !l1.sampled then
    l1.snap := tags;
    l1.sampled := true;
  endif;

  if l2_done then
    l2 := l1;
    if l1.valid & REREAD_HELD_GROUP then
      l2.snap := tags;
    endif;
    l2_decided := false;
    clear_allocs(l2_pending);
    l1 := l0;
    clear_group(l0);
    if offer & !draining & sweep = 0 then
      l0.valid := true;
      l0.sampled := false;
    endif;
  endif;

  write_ways(tags, l3);
  written := l3;
  l3 := next_allocs;

  -- serial wrap: drain, sweep, restart the serial
  if sweep > 0 then
    sweep := sweep - 1;
    if sweep = 0 then
      undefine tags;
      undefine shadow;
      serial := 0;
      wrap := 1 - wrap;
    endif;
  elsif draining then
    if !l0.valid & !l1.valid & !l2.valid & l3.count = 0 & written.count = 0 then
      draining := false;
      sweep := SWEEP_CYCLES;
    endif;
  elsif serial >= SERIALS - WRAP_MARGIN then
    draining := true;
  endif;

  prune();
end;

startstate
begin
  undefine tags;
  undefine shadow;
  clear_group(l0);
  clear_group(l1);
  clear_group(l2);
  l2_decided := false;
  clear_allocs(l2_pending);
  undefine lane_entry;
  undefine group_serial;
  clear_allocs(l3);
  clear_allocs(written);
  serial := 0;
  wrap := 0;
  verts := 0;
  prims := 0;
  fresh := true;
  in_draw := false;
  undefine strip;
  position := 0;
  draining := false;
  sweep := 0;
end;

-- Inputs. Nothing reads a group's indices before L2, so the model picks
-- them when the group reaches L2: a full group, with or without idx_last,
-- or an empty group with idx_last. The topology counts when that group
-- starts a draw. Each cycle may also offer a new group to L0.

ruleset offer: boolean do

  rule "cycle"
    !(l2.valid & !l2_decided)
  ==>
  var g: group_t;
  begin
    clear_group(g);
    clock(offer, g, false);
  end;

  ruleset s0: set_t; t0: tag_t; s1: set_t; t1: tag_t; s2: set_t; t2: tag_t;
          last: boolean; topology: boolean do
    rule "cycle deciding a full group"
      l2.valid & !l2_decided & (!topology | !in_draw)
    ==>
    var g: group_t;
    begin
      clear_group(g);
      g.lanes := LANES;
      g.last := last;
      g.index[0].set := s0;
      g.index[0].tag := t0;
      g.index[1].set := s1;
      g.index[1].tag := t1;
      g.index[2].set := s2;
      g.index[2].tag := t2;
      clock(offer, g, topology);
    end;
  end;

  ruleset topology: boolean do
    rule "cycle deciding an empty group with idx_last"
      l2.valid & !l2_decided & (!topology | !in_draw)
    ==>
    var g: group_t;
    begin
      clear_group(g);
      g.lanes := 0;
      g.last := true;
      clock(offer, g, topology);
    end;
  end;

end;
