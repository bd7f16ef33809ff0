-- Tuamotu-CT lookup pipeline and walker on one pending-table set, cycle by cycle

const
  WAYS: 2;
  BACKENDS: 2;
  WALK_SETS: 2;
  PROGRESS_LIMIT: 3;

  -- Walker meeting a lookup of its set: 0 waits, 1 skips the set, 2 skips it
  -- only when every such lookup samples the drain bits at or after this cycle
  -- and otherwise waits, and holds the end of the sweep until those lookups
  -- have decided.
  SKIP_RULE: 2;

  -- 1: a decision register that waits for its write slot (the read slot of a
  -- three-cycle frame) also keeps the walker out of its set.
  GUARD_WAITING_WRITE: 0;

  FORWARD_DECISION: 1;
  FORWARD_WALKER: 1;
  CANCEL_WALKER: 1;
  RETRY: 1;

type
  way_t: 0..WAYS-1;
  flow_t: scalarset(2);
  backend_t: 0..BACKENDS-1;
  generation_t: 0..1;
  set_t: 0..WALK_SETS-1;
  slot_t: enum { READ, WRITE, WALK };
  kind_t: enum { SYN, ACK };
  action_t: enum { KEEP, FILL, ERASE };
  result_t: enum { SYN_POINT, SYN_HIT, ACK_MATCH, ACK_MISS };
  counter_t: 0..PROGRESS_LIMIT;

  -- doomed is reference state for the checks
  entry_t: record
    valid: boolean;
    flow: flow_t;
    backend: backend_t;
    expired: boolean;
    doomed: boolean;
  end;

  -- set 0 is the modelled set in bank 0; set 1 stands for every set of bank 1
  lookup_t: record
    present: boolean;
    set: set_t;
    kind: kind_t;
    flow: flow_t;
    older: 0..1;
    deferred: boolean;
    decided: boolean;
    retry: boolean;
    result: result_t;
    action: array [way_t] of action_t;
    counted: array [way_t] of boolean;
    fill: entry_t;
    generation: generation_t;
  end;

  register_t: record
    pending: boolean;
    stage5: boolean;
    set: set_t;
    action: array [way_t] of action_t;
    counted: array [way_t] of boolean;
    fill: entry_t;
  end;

var
  slot: slot_t;
  long_frame: boolean;
  table: array [way_t] of entry_t;
  early: lookup_t;
  current: lookup_t;
  decision: register_t;

  arc_backend: backend_t;
  arc_generation: generation_t;
  drain: array [backend_t] of boolean;
  sweep: boolean;
  sweep_left: 0..WALK_SETS;

  walk_set: set_t;
  walk_pending: boolean;
  walk_mask: array [way_t] of boolean;
  walk_touched: array [way_t] of boolean;
  stall: counter_t;

  -- reference state
  alive: array [flow_t] of boolean;
  chosen_backend: array [flow_t] of backend_t;

function live(e: entry_t): boolean;
begin
  if !e.valid then return false; endif;
  return !e.expired & !drain[e.backend];
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.flow;
  undefine e.backend;
  undefine e.expired;
  undefine e.doomed;
end;

procedure clear_lookup(var l: lookup_t);
begin
  undefine l;
  l.present := false;
end;

procedure clear_register();
begin
  undefine decision;
  decision.pending := false;
  decision.stage5 := false;
end;

-- memory word as a lookup reading now sees it: the walker's pending
-- invalidation, then the decision register, which was decided later
function forwarded(w: way_t): entry_t;
var e: entry_t;
begin
  e := table[w];
  if FORWARD_WALKER = 1 & walk_pending & walk_set = 0 then
    if walk_mask[w] then clear_entry(e); endif;
  endif;
  if FORWARD_DECISION = 1 & decision.pending then
    if decision.set = 0 then
      if decision.action[w] = FILL then
        e := decision.fill;
      elsif decision.action[w] = ERASE then
        clear_entry(e);
      endif;
    endif;
  endif;
  return e;
end;

-- table state once every pending write has landed
function settled(w: way_t): entry_t;
var e: entry_t;
begin
  e := table[w];
  if walk_pending & walk_set = 0 then
    if walk_mask[w] then clear_entry(e); endif;
  endif;
  if decision.pending then
    if decision.set = 0 then
      if decision.action[w] = FILL then
        e := decision.fill;
      elsif decision.action[w] = ERASE then
        clear_entry(e);
      endif;
    endif;
  endif;
  return e;
end;

-- S3 and S4 of a lookup of set 0
procedure plan(var l: lookup_t);
var
  view: array [way_t] of entry_t;
  hit: boolean;
  free: boolean;
  way: way_t;
begin
  for w: way_t do
    view[w] := forwarded(w);
    l.action[w] := KEEP;
    l.counted[w] := false;
  endfor;
  undefine l.fill;
  l.generation := arc_generation;

  hit := false;
  for w: way_t do
    if !hit & live(view[w]) then
      if view[w].flow = l.flow then
        hit := true;
        way := w;
      endif;
    endif;
  endfor;

  if l.kind = SYN then
    if hit then
      l.result := SYN_HIT;
      l.fill := view[way];
    else
      l.result := SYN_POINT;
      free := false;
      for w: way_t do
        if !free & !live(view[w]) then
          free := true;
          way := w;
        endif;
      endfor;
      if !free then
        way := 0;
      endif;
      l.action[way] := FILL;
      l.counted[way] := view[way].valid;
      l.fill.valid := true;
      l.fill.flow := l.flow;
      l.fill.backend := arc_backend;
      l.fill.expired := false;
      l.fill.doomed := false;
    endif;
  else
    if hit then
      l.result := ACK_MATCH;
      l.fill := view[way];
      l.action[way] := ERASE;
      l.counted[way] := true;
    else
      l.result := ACK_MISS;
    endif;
  endif;

  -- cleaning
  for w: way_t do
    if l.action[w] = KEEP & view[w].valid & !live(view[w]) then
      l.action[w] := ERASE;
      l.counted[w] := true;
    endif;
  endfor;
  l.decided := true;
end;

-- S4 result leaves for the decision register
procedure decide();
var f: flow_t;
begin
  assert current.older = 0 "decision out of acceptance order";
  if early.present then early.older := 0; endif;

  if current.set = 0 then
    f := current.flow;
    assert current.generation = arc_generation
      "decision uses an arc word that a commit has replaced";
    switch current.result
    case SYN_POINT:
      chosen_backend[f] := current.fill.backend;
      alive[f] := !drain[current.fill.backend];
    case SYN_HIT:
      if alive[f] then
        assert current.fill.backend = chosen_backend[f]
          "retransmit sees a different entry";
      endif;
      chosen_backend[f] := current.fill.backend;
    case ACK_MATCH:
      assert current.fill.backend = chosen_backend[f]
        "insert differs from the SYN decision";
      alive[f] := false;
    case ACK_MISS:
      assert !alive[f] "SYN-ACK missed the entry of its SYN";
    endswitch;
  endif;

  decision.pending := true;
  decision.set := current.set;
  decision.action := current.action;
  decision.counted := current.counted;
  decision.fill := current.fill;
  clear_lookup(current);
end;

-- write slot of the decision register
procedure write_decision();
var
  removed: boolean;
  counted: boolean;
begin
  if decision.set = 0 then
    for w: way_t do
      if decision.action[w] != KEEP then
        if CANCEL_WALKER = 1 & walk_pending & walk_set = 0 then
          walk_mask[w] := false;
        endif;
        counted := decision.counted[w];
        removed := table[w].valid;
        assert !removed | counted "entry removed without being counted";
        assert removed | !counted "removal counted for no entry";
        if walk_pending & walk_set = 0 then
          walk_touched[w] := true;
        endif;
        if decision.action[w] = FILL then
          table[w] := decision.fill;
        else
          clear_entry(table[w]);
        endif;
      endif;
    endfor;
  endif;
  clear_register();
end;

-- a lookup of set s that samples the drain bits in this cycle or later
function later(s: set_t): boolean;
begin
  if early.present then
    if early.set = s then return true; endif;
  endif;
  if current.present then
    if current.set = s & current.retry then return true; endif;
  endif;
  return false;
end;

-- a lookup of set s that sampled them in an earlier cycle
function sampled(s: set_t): boolean;
begin
  if current.present then
    if current.set = s & !current.retry then return true; endif;
  endif;
  if decision.pending & (decision.stage5 | GUARD_WAITING_WRITE = 1) then
    if decision.set = s then return true; endif;
  endif;
  return false;
end;

procedure defer(s: set_t);
begin
  if early.present then
    if early.set = s then early.deferred := true; endif;
  endif;
  if current.present then
    if current.set = s & current.retry then current.deferred := true; endif;
  endif;
end;

-- returns true when the walker made progress
function walker(busy0: boolean; busy1: boolean): boolean;
var
  busy: boolean;
  any: boolean;
begin
  if walk_set = 0 then busy := busy0; else busy := busy1; endif;
  if slot != WALK & busy then return false; endif;

  if walk_pending then
    if walk_set = 0 then
      for w: way_t do
        if walk_mask[w] then
          assert table[w].valid & !walk_touched[w]
            "walker write clobbers a lookup write";
          clear_entry(table[w]);
          walk_mask[w] := false;
        endif;
      endfor;
      undefine walk_touched;
    endif;
    walk_pending := false;
    walk_set := (walk_set + 1) % WALK_SETS;
    return true;
  endif;

  if later(walk_set) | sampled(walk_set) then
    if SKIP_RULE = 0 then return false; endif;
    if SKIP_RULE = 2 & !later(walk_set) then return false; endif;
    if SKIP_RULE = 2 then defer(walk_set); endif;
    if sweep_left > 0 then sweep_left := sweep_left - 1; endif;
    walk_set := (walk_set + 1) % WALK_SETS;
    return true;
  endif;

  if sweep_left > 0 then sweep_left := sweep_left - 1; endif;
  if walk_set = 0 then
    any := false;
    for w: way_t do
      walk_mask[w] := table[w].valid & !live(table[w]);
      walk_touched[w] := false;
      any := any | walk_mask[w];
    endfor;
    if any then
      walk_pending := true;
    else
      undefine walk_touched;
      walk_set := (walk_set + 1) % WALK_SETS;
    endif;
  else
    walk_pending := true;
  endif;
  return true;
end;

procedure end_sweep();
var e: entry_t;
begin
  for w: way_t do
    e := settled(w);
    if current.present then
      if current.decided & !current.retry & current.set = 0 then
        if current.action[w] = FILL then
          e := current.fill;
        elsif current.action[w] = ERASE then
          clear_entry(e);
        endif;
      endif;
    endif;
    if e.valid then
      assert !e.doomed "drained entry survives its sweep";
    endif;
    if table[w].valid then table[w].doomed := false; endif;
  endfor;
  if decision.pending then
    if decision.set = 0 then
      for w: way_t do
        if decision.action[w] = FILL then decision.fill.doomed := false; endif;
      endfor;
    endif;
  endif;
  if current.present then
    if current.decided & !current.retry & current.set = 0 then
      for w: way_t do
        if current.action[w] = FILL then current.fill.doomed := false; endif;
      endfor;
    endif;
  endif;
  for b: backend_t do drain[b] := false; endfor;
  sweep := false;
end;

procedure drain_event(b: backend_t);
begin
  drain[b] := true;
  sweep := true;
  sweep_left := WALK_SETS;
  for f: flow_t do
    if !isundefined(chosen_backend[f]) then
      if chosen_backend[f] = b then alive[f] := false; endif;
    endif;
  endfor;
  for w: way_t do
    if table[w].valid then
      if table[w].backend = b then table[w].doomed := true; endif;
    endif;
  endfor;
  if decision.pending then
    if decision.set = 0 then
      for w: way_t do
        if decision.action[w] = FILL then
          if decision.fill.backend = b then decision.fill.doomed := true; endif;
        endif;
      endfor;
    endif;
  endif;
  if current.present then
    if current.decided & !current.retry & current.set = 0 then
      for w: way_t do
        if current.action[w] = FILL then
          if current.fill.backend = b then current.fill.doomed := true; endif;
        endif;
      endfor;
    endif;
  endif;
end;

-- Software commits arc words without a backend before it drains that
-- backend, and names no drained backend in a commit.
function names(b: backend_t): boolean;
begin
  if arc_backend = b then return true; endif;
  if decision.pending then
    if decision.set = 0 then
      for w: way_t do
        if decision.action[w] = FILL then
          if decision.fill.backend = b then return true; endif;
        endif;
      endfor;
    endif;
  endif;
  if current.present then
    if current.decided & current.set = 0 then
      for w: way_t do
        if current.action[w] = FILL then
          if current.fill.backend = b then return true; endif;
        endif;
      endfor;
    endif;
  endif;
  return false;
end;

function arrival_cycle(): boolean;
begin
  return !early.present & (slot = WALK | (slot = WRITE & !sweep));
end;

-- arrival: 0 none, 1 a lookup of bank 1, 2 SYN, 3 SYN-ACK
-- event: 0 none, 1 and 2 drain of backend 0 or 1, 3 and 4 expiry of way 0
-- or 1, 5 and 6 arc commit with backend 0 or 1
ruleset arrival: 0..3; flow: flow_t; event: 0..6 do
  rule "clock"
    (arrival = 0 | arrival_cycle())
    & (event < 3 | event > 4 | (table[event-3].valid & !table[event-3].expired))
    & (event < 5 | slot = WRITE)
    & (event = 0 | event > 2 | !names(event - 1))
    & (event < 5 | !drain[event - 5])
  ==>
  var
    busy0: boolean;
    busy1: boolean;
    progress: boolean;
    loaded: boolean;
    new: lookup_t;
  begin
    busy0 := false;
    busy1 := false;
    loaded := false;

    -- descriptor reaches S2
    if arrival != 0 then
      undefine new;
      new.present := true;
      new.deferred := false;
      new.decided := false;
      new.retry := false;
      if current.present then new.older := 1; else new.older := 0; endif;
      if arrival = 1 then
        new.set := 1;
      else
        new.set := 0;
        if arrival = 2 then new.kind := SYN; else new.kind := ACK; endif;
        new.flow := flow;
      endif;
      early := new;
    endif;

    -- memory slot of the pipeline
    switch slot
    case READ:
      if !current.present & early.present then
        current := early;
        clear_lookup(early);
      endif;
      if current.present then
        current.retry := false;
        if current.set = 0 then
          busy0 := true;
          plan(current);
        else
          busy1 := true;
          current.decided := true;
          current.generation := arc_generation;
        endif;
      endif;
    case WRITE:
      long_frame := sweep;
      if decision.pending then
        if decision.set = 0 then busy0 := true; else busy1 := true; endif;
        write_decision();
      endif;
    case WALK:
    endswitch;

    progress := walker(busy0, busy1);

    -- arc commit, written in this write slot
    if event >= 5 then
      arc_backend := event - 5;
      arc_generation := (arc_generation + 1) % 2;
      progress := true;
    endif;

    -- S4: retry or decide
    if slot = WRITE & current.present then
      if RETRY = 1 & event >= 5 then
        current.retry := true;
        current.decided := false;
        for w: way_t do
          current.action[w] := KEEP;
          current.counted[w] := false;
        endfor;
        undefine current.fill;
        undefine current.result;
      else
        decide();
        loaded := true;
      endif;
    endif;
    if decision.pending then decision.stage5 := loaded; endif;

    -- end of sweep
    if sweep & sweep_left = 0 & !walk_pending then
      if !((early.present & early.deferred) | (current.present & current.deferred)) then
        end_sweep();
      endif;
    endif;

    -- events at the clock edge
    switch event
    case 1, 2:
      drain_event(event - 1);
      progress := true;
    case 3, 4:
      if table[event-3].valid then
        table[event-3].expired := true;
        alive[table[event-3].flow] := false;
      endif;
    endswitch;

    -- bounded progress of a sweep
    if !sweep | progress then
      stall := 0;
    else
      assert stall < PROGRESS_LIMIT "sweep makes no progress";
      stall := stall + 1;
    endif;

    switch slot
    case READ: slot := WRITE;
    case WRITE: if long_frame then slot := WALK; else slot := READ; endif;
    case WALK: slot := READ;
    endswitch;
  end;
end;

startstate
begin
  slot := READ;
  long_frame := false;
  for w: way_t do
    clear_entry(table[w]);
  endfor;
  clear_lookup(early);
  clear_lookup(current);
  clear_register();
  arc_backend := 0;
  arc_generation := 0;
  for b: backend_t do drain[b] := false; endfor;
  sweep := false;
  sweep_left := 0;
  walk_set := 0;
  walk_pending := false;
  for w: way_t do
    walk_mask[w] := false;
    undefine walk_touched[w];
  endfor;
  stall := 0;
  for f: flow_t do
    alive[f] := false;
    undefine chosen_backend[f];
  endfor;
end;

function same_tuple(v: way_t; w: way_t; live_only: boolean): boolean;
var a: entry_t; b: entry_t;
begin
  a := settled(v);
  b := settled(w);
  if !a.valid | !b.valid then return false; endif;
  if live_only & !(live(a) & live(b)) then return false; endif;
  return a.flow = b.flow;
end;

invariant "at most one live entry per tuple"
  forall v: way_t do forall w: way_t do
    v < w -> !same_tuple(v, w, true)
  endforall endforall;

invariant "at most one valid entry per tuple"
  forall v: way_t do forall w: way_t do
    v < w -> !same_tuple(v, w, false)
  endforall endforall;
