-- Tuamotu-CT pending table, message level

const
  WAYS: 2;
  FLOWS: 2;
  BACKENDS: 2;
  GENERATIONS: 2;
  INPUT_DEPTH: 2;
  DECISION_DEPTH: 1;
  INSERT_DEPTH: 1;
  CREDITS: 1;
  CREDIT_LIMIT: 2;
  SYN_LIMIT: 2;
  TAGS: 4;

type
  way_t: 0..WAYS-1;
  flow_t: scalarset(FLOWS);
  backend_t: scalarset(BACKENDS);
  generation_t: 0..GENERATIONS-1;
  tag_t: 0..TAGS-1;
  kind_t: enum { SYN, ACK };
  result_t: enum { SYN_POINT, SYN_HIT, ACK_MATCH, ACK_MISS };

  entry_t: record
    valid: boolean;
    flow: flow_t;
    backend: backend_t;
    generation: generation_t;
    expired: boolean;
  end;

  descriptor_t: record
    kind: kind_t;
    flow: flow_t;
    tag: tag_t;
  end;

  decision_t: record
    tag: tag_t;
    flow: flow_t;
    result: result_t;
    backend: backend_t;
  end;

  insert_t: record
    flow: flow_t;
    backend: backend_t;
    generation: generation_t;
  end;

  connection_t: record
    syns: 0..SYN_LIMIT;
    acked: boolean;
    decided: boolean;
    open: 0..SYN_LIMIT+1;
  end;

var
  -- block
  table: array [way_t] of entry_t;
  input: array [0..INPUT_DEPTH-1] of descriptor_t;
  input_count: 0..INPUT_DEPTH;
  decisions: array [0..DECISION_DEPTH-1] of decision_t;
  decision_count: 0..DECISION_DEPTH;
  inserts: array [0..INSERT_DEPTH-1] of insert_t;
  insert_count: 0..INSERT_DEPTH;
  credits: 0..CREDIT_LIMIT;
  drain: array [backend_t] of boolean;
  sweep: boolean;
  swept: boolean;
  arc_backend: backend_t;
  arc_generation: generation_t;
  accepted: tag_t;

  -- outside
  connection: array [flow_t] of connection_t;
  receiver_held: 0..CREDITS;

  -- reference state for the checks
  alive: array [flow_t] of boolean;
  chosen_backend: array [flow_t] of backend_t;
  chosen_generation: array [flow_t] of generation_t;
  matches: array [0..INSERT_DEPTH-1] of insert_t;
  match_count: 0..INSERT_DEPTH;

function live(w: way_t): boolean;
begin
  return table[w].valid & !table[w].expired & !drain[table[w].backend];
end;

procedure invalidate(w: way_t);
begin
  table[w].valid := false;
  undefine table[w].flow;
  undefine table[w].backend;
  undefine table[w].generation;
  undefine table[w].expired;
end;

function returns_waiting(): 0..INPUT_DEPTH;
var n: 0..INPUT_DEPTH;
begin
  n := 0;
  for i: 0..INPUT_DEPTH-1 do
    if i < input_count then
      if input[i].kind = ACK then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

procedure push_input(k: kind_t; f: flow_t);
begin
  input[input_count].kind := k;
  input[input_count].flow := f;
  input[input_count].tag := accepted;
  input_count := input_count + 1;
  accepted := accepted + 1;
  connection[f].open := connection[f].open + 1;
end;

procedure push_decision(t: tag_t; f: flow_t; r: result_t; b: backend_t);
begin
  assert decision_count < DECISION_DEPTH "decision queue overrun";
  decisions[decision_count].tag := t;
  decisions[decision_count].flow := f;
  decisions[decision_count].result := r;
  if r != ACK_MISS then
    decisions[decision_count].backend := b;
  endif;
  decision_count := decision_count + 1;
end;

-- lookup, decision and table write, one descriptor at a time in
-- acceptance order
procedure serve();
var
  d: descriptor_t;
  hit: boolean;
  way: way_t;
  free: boolean;
begin
  d := input[0];
  for i: 0..INPUT_DEPTH-1 do
    if i + 1 < INPUT_DEPTH then input[i] := input[i+1]; endif;
  endfor;
  undefine input[INPUT_DEPTH-1];
  input_count := input_count - 1;

  hit := false;
  for w: way_t do
    if !hit & live(w) then
      if table[w].flow = d.flow then
        hit := true;
        way := w;
      endif;
    endif;
  endfor;

  -- cleaning
  for w: way_t do
    if table[w].valid & !live(w) then
      invalidate(w);
    endif;
  endfor;

  if d.kind = SYN then
    if hit then
      chosen_backend[d.flow] := table[way].backend;
      chosen_generation[d.flow] := table[way].generation;
      alive[d.flow] := true;
      push_decision(d.tag, d.flow, SYN_HIT, table[way].backend);
    else
      free := false;
      for w: way_t do
        if !free & !table[w].valid then
          free := true;
          way := w;
        endif;
      endfor;
      if !free then
        -- unreachable with two tuples in two ways
        way := 0;
        alive[table[0].flow] := false;
      endif;
      table[way].valid := true;
      table[way].flow := d.flow;
      table[way].backend := arc_backend;
      table[way].generation := arc_generation;
      table[way].expired := false;
      chosen_backend[d.flow] := arc_backend;
      chosen_generation[d.flow] := arc_generation;
      alive[d.flow] := !drain[arc_backend];
      push_decision(d.tag, d.flow, SYN_POINT, arc_backend);
    endif;
  else
    if hit then
      assert table[way].backend = chosen_backend[d.flow]
        "insert backend differs from the SYN decision";
      assert table[way].generation = chosen_generation[d.flow]
        "insert generation differs from the SYN decision";
      assert insert_count < INSERT_DEPTH "insert queue overrun";
      inserts[insert_count].flow := d.flow;
      inserts[insert_count].backend := table[way].backend;
      inserts[insert_count].generation := table[way].generation;
      insert_count := insert_count + 1;
      assert match_count < INSERT_DEPTH "more matches than insert entries";
      matches[match_count] := inserts[insert_count - 1];
      match_count := match_count + 1;
      alive[d.flow] := false;
      push_decision(d.tag, d.flow, ACK_MATCH, table[way].backend);
      invalidate(way);
    else
      assert !alive[d.flow] "SYN-ACK missed a live entry";
      push_decision(d.tag, d.flow, ACK_MISS, arc_backend);
    endif;
  endif;
end;

-- traffic

ruleset f: flow_t do
  rule "SYN or retransmit"
    input_count < INPUT_DEPTH & connection[f].syns < SYN_LIMIT
  ==>
  begin
    connection[f].syns := connection[f].syns + 1;
    push_input(SYN, f);
  end;

  rule "SYN-ACK"
    input_count < INPUT_DEPTH & connection[f].decided & !connection[f].acked
    & returns_waiting() + insert_count < INSERT_DEPTH
  ==>
  begin
    connection[f].acked := true;
    push_input(ACK, f);
  end;

end;

rule "lookup"
  input_count > 0 & decision_count < DECISION_DEPTH
==>
begin
  serve();
end;

rule "decision taken"
  decision_count > 0
==>
var d: decision_t;
begin
  d := decisions[0];
  for i: 0..DECISION_DEPTH-1 do
    if i + 1 < DECISION_DEPTH then decisions[i] := decisions[i+1]; endif;
  endfor;
  undefine decisions[DECISION_DEPTH-1];
  decision_count := decision_count - 1;

  -- tags count from the oldest descriptor not yet decided
  assert d.tag = 0 "decision out of acceptance order";
  accepted := accepted - 1;
  for i: 0..INPUT_DEPTH-1 do
    if i < input_count then input[i].tag := input[i].tag - 1; endif;
  endfor;
  for i: 0..DECISION_DEPTH-1 do
    if i < decision_count then decisions[i].tag := decisions[i].tag - 1; endif;
  endfor;
  assert connection[d.flow].open > 0 "decision for no open descriptor";
  connection[d.flow].open := connection[d.flow].open - 1;
  if d.result = SYN_POINT | d.result = SYN_HIT then
    connection[d.flow].decided := true;
  endif;
end;

rule "insert sent"
  insert_count > 0 & credits > 0
==>
var n: insert_t;
begin
  n := inserts[0];
  for i: 0..INSERT_DEPTH-1 do
    if i + 1 < INSERT_DEPTH then inserts[i] := inserts[i+1]; endif;
  endfor;
  undefine inserts[INSERT_DEPTH-1];
  insert_count := insert_count - 1;
  credits := credits - 1;

  assert receiver_held < CREDITS "insert without a free receiver entry";
  receiver_held := receiver_held + 1;
  assert match_count > 0 "insert without an ACK_MATCH decision";
  assert n.flow = matches[0].flow & n.backend = matches[0].backend
    & n.generation = matches[0].generation "insert out of decision order";
  for i: 0..INSERT_DEPTH-1 do
    if i + 1 < INSERT_DEPTH then matches[i] := matches[i+1]; endif;
  endfor;
  undefine matches[INSERT_DEPTH-1];
  match_count := match_count - 1;
end;

rule "credit returned"
  receiver_held > 0
==>
begin
  receiver_held := receiver_held - 1;
  assert credits < CREDITS "credit count overflow";
  credits := credits + 1;
end;

-- ageing, drains and the walker

ruleset w: way_t do
  rule "expiry"
    table[w].valid & !table[w].expired
  ==>
  begin
    table[w].expired := true;
    if alive[table[w].flow] then
      alive[table[w].flow] := false;
    endif;
  end;
end;

ruleset b: backend_t do
  rule "drain event"
    true
  ==>
  begin
    drain[b] := true;
    sweep := true;
    swept := false;
    for w: way_t do
      if table[w].valid then
        if table[w].backend = b then
          alive[table[w].flow] := false;
        endif;
      endif;
    endfor;
  end;
end;

rule "walker visit"
  true
==>
begin
  for w: way_t do
    if table[w].valid & !live(w) then
      invalidate(w);
    endif;
  endfor;
  if sweep then
    swept := true;
  endif;
end;

rule "sweep ends"
  sweep & swept
==>
begin
  for b: backend_t do
    drain[b] := false;
  endfor;
  sweep := false;
  swept := false;
end;

-- arc commit with a new successor
ruleset p: backend_t do
  rule "arc commit"
    true
  ==>
  begin
    arc_backend := p;
    arc_generation := (arc_generation + 1) % GENERATIONS;
  end;
end;

ruleset start_backend: backend_t do
startstate
begin
  for w: way_t do
    table[w].valid := false;
    undefine table[w].flow;
    undefine table[w].backend;
    undefine table[w].generation;
    undefine table[w].expired;
  endfor;
  input_count := 0;
  undefine input;
  decision_count := 0;
  undefine decisions;
  insert_count := 0;
  undefine inserts;
  credits := CREDITS;
  for b: backend_t do
    drain[b] := false;
  endfor;
  sweep := false;
  swept := false;
  for f: flow_t do
    connection[f].syns := 0;
    connection[f].acked := false;
    connection[f].decided := false;
    connection[f].open := 0;
    alive[f] := false;
    undefine chosen_backend[f];
    undefine chosen_generation[f];
  endfor;
  arc_backend := start_backend;
  arc_generation := 0;
  accepted := 0;
  receiver_held := 0;
  match_count := 0;
  undefine matches;
end;
end;

-- ownership
invariant "at most one valid entry per tuple"
  forall v: way_t do forall w: way_t do
    (v < w & table[v].valid & table[w].valid) -> table[v].flow != table[w].flow
  endforall endforall;

invariant "credits are conserved"
  credits + receiver_held = CREDITS;

invariant "every accepted return has an insert entry"
  returns_waiting() + insert_count <= INSERT_DEPTH;

invariant "decisions in flight fit the tag space"
  accepted = input_count + decision_count;

liveness "the block can always drain"
  input_count = 0 & decision_count = 0 & insert_count = 0
  & receiver_held = 0;
