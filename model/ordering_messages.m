-- Ordering protocol of Nabarlek-SEQ as messages between lanes and partitions.

-- SIZES
const
  SHARD_COUNT: 2;
  PART_COUNT: 2;
  QUEUE_DEPTH: 2;
  LAST_TS: 2;
  END_TS: 3;                -- closing heartbeat, later than every event
  MASK_CHANGES: 2;          -- mask writes left to the environment

type
  shard_t: 0..SHARD_COUNT-1;
  part_t: 0..PART_COUNT-1;
  ts_t: 0..END_TS;
  instr_t: 0..2;
  entry_t: 0..QUEUE_DEPTH-1;
  kind_t: enum { EMPTY, EVENT, WATERMARK, MASK_ON, MASK_OFF };

var
  -- ENGINES
  closed: array [shard_t] of boolean;
  failed: array [shard_t] of boolean;
  mask_changes: 0..MASK_CHANGES;

  -- LANES
  lane: array [shard_t] of record
    masked: boolean;
    seen: boolean;
    reference: ts_t;
    held: boolean;
    held_ts: ts_t;
    held_instr: instr_t;
    drained: boolean;
    credits: array [part_t] of 0..QUEUE_DEPTH;
  end;

  -- SPINE
  -- One word in flight from each lane to each partition, which is the skew
  -- between the partition pairs.
  spine: array [shard_t] of array [part_t] of record
    kind: kind_t;
    ts: ts_t;
  end;

  -- PARTITIONS
  part: array [part_t] of record
    masked: array [shard_t] of boolean;
    unmasking: array [shard_t] of boolean;
    seen: array [shard_t] of boolean;
    watermark: array [shard_t] of ts_t;
    queue: array [shard_t] of record
      count: 0..QUEUE_DEPTH;
      entry: array [entry_t] of ts_t;
    end;
  end;

  -- APPLY
  config: 0..1;
  pending: boolean;
  latch_valid: boolean;
  latch: ts_t;

-- ORDER
function later(ts_a: ts_t; shard_a: shard_t; ts_b: ts_t; shard_b: shard_t): boolean;
begin
  return ts_a > ts_b | (ts_a = ts_b & shard_a > shard_b);
end;

-- ROUTING
-- Configuration 0 has PART_BASE (0, 1) and configuration 1 has (1, 2), so
-- instrument 1 moves between partitions and instrument 0 falls out of range.
function route_valid(instr: instr_t): boolean;
begin
  return config = 0 | instr >= 1;
end;

function route(instr: instr_t): part_t;
begin
  if config = 0 then
    if instr = 0 then return 0; else return 1; endif;
  else
    if instr = 1 then return 0; else return 1; endif;
  endif;
end;

-- SPINE
function spine_room(s: shard_t): boolean;
begin
  for p: part_t do
    if spine[s][p].kind != EMPTY then return false; endif;
  endfor;
  return true;
end;

procedure spine_push(s: shard_t; p: part_t; kind: kind_t; ts: ts_t);
begin
  assert spine[s][p].kind = EMPTY "spine word overwritten";
  spine[s][p].kind := kind;
  if kind = EVENT | kind = WATERMARK then
    spine[s][p].ts := ts;
  endif;
end;

procedure send_event(s: shard_t; dest: part_t; ts: ts_t);
begin
  assert lane[s].credits[dest] > 0 "event sent without a credit";
  lane[s].credits[dest] := lane[s].credits[dest] - 1;
  for p: part_t do
    if p = dest then
      spine_push(s, p, EVENT, ts);
    else
      spine_push(s, p, WATERMARK, ts);
    endif;
  endfor;
end;

procedure hold_event(s: shard_t; ts: ts_t; instr: instr_t);
begin
  lane[s].held := true;
  lane[s].held_ts := ts;
  lane[s].held_instr := instr;
  for p: part_t do
    spine_push(s, p, WATERMARK, ts);
  endfor;
end;

-- INGRESS
procedure accept(s: shard_t; ts: ts_t; is_event: boolean; instr: instr_t);
var dest: part_t;
begin
  if !lane[s].masked then
    lane[s].seen := true;
    lane[s].reference := ts;
  endif;

  if pending & !lane[s].drained then
    if !latch_valid | ts > latch then
      lane[s].drained := true;
    endif;
  endif;

  if !is_event | !route_valid(instr) then
    for p: part_t do
      spine_push(s, p, WATERMARK, ts);
    endfor;
  else
    dest := route(instr);
    if (pending & lane[s].drained) | lane[s].credits[dest] = 0 then
      hold_event(s, ts, instr);
    else
      send_event(s, dest, ts);
    endif;
  endif;
end;

-- The engine keeps its own order, which the lane checks only while the
-- shard is seen. A masked or unseen shard may start anywhere.
function engine_may_send(s: shard_t; ts: ts_t): boolean;
begin
  if closed[s] | failed[s] | lane[s].held | !spine_room(s) then
    return false;
  endif;
  if lane[s].seen then
    return ts >= lane[s].reference;
  endif;
  return true;
end;

-- PARTITION
function queue_idle(p: part_t): boolean;
begin
  for s: shard_t do
    if part[p].queue[s].count > 0 then return false; endif;
  endfor;
  return true;
end;

function head_shard(p: part_t): shard_t;
var best: shard_t;
var found: boolean;
begin
  found := false;
  best := 0;
  for s: shard_t do
    if part[p].queue[s].count > 0 then
      if !found then
        best := s;
        found := true;
      elsif later(part[p].queue[best].entry[0], best, part[p].queue[s].entry[0], s) then
        best := s;
      endif;
    endif;
  endfor;
  return best;
end;

function releasable(p: part_t): boolean;
var s: shard_t;
var t: ts_t;
begin
  if queue_idle(p) then return false; endif;
  s := head_shard(p);
  t := part[p].queue[s].entry[0];

  for r: shard_t do
    if !part[p].masked[r] & part[p].queue[r].count = 0 then
      if !part[p].seen[r] then return false; endif;
      if !later(part[p].watermark[r], r, t, s) then return false; endif;
    endif;
  endfor;
  return true;
end;

procedure observe(p: part_t; r: shard_t; ts: ts_t);
begin
  if part[p].masked[r] then return; endif;
  if part[p].seen[r] then
    assert ts >= part[p].watermark[r] "watermark moved backwards";
  endif;
  part[p].seen[r] := true;
  part[p].watermark[r] := ts;
end;

-- A release of (t, s) in partition p is in order when nothing that shard r
-- can still deliver to p is earlier. A shard that p counts as masked is
-- exempt until p has applied its unmask.
procedure check_release_order(p: part_t; s: shard_t; t: ts_t);
begin
  for r: shard_t do
    if !part[p].masked[r] then
      for i: entry_t do
        if i < part[p].queue[r].count then
          assert !later(t, s, part[p].queue[r].entry[i], r) "release ahead of a queued event";
        endif;
      endfor;
      if spine[r][p].kind = EVENT then
        assert !later(t, s, spine[r][p].ts, r) "release ahead of an event on the spine";
      endif;
      if !lane[r].masked then
        if lane[r].seen then
          assert !later(t, s, lane[r].reference, r) "release ahead of the lane's next word";
        else
          assert !later(t, s, 0, r) "release while an unseen lane may still send anything";
        endif;
        if lane[r].held then
          assert !later(t, s, lane[r].held_ts, r) "release ahead of a held event";
        endif;
      endif;
    endif;
  endfor;
end;

-- START
startstate
begin
  for s: shard_t do
    closed[s] := false;
    failed[s] := false;
    lane[s].masked := false;
    lane[s].seen := false;
    lane[s].held := false;
    lane[s].drained := false;
    for p: part_t do
      lane[s].credits[p] := QUEUE_DEPTH;
      spine[s][p].kind := EMPTY;
    endfor;
  endfor;

  for p: part_t do
    for s: shard_t do
      part[p].masked[s] := false;
      part[p].unmasking[s] := false;
      part[p].seen[s] := false;
      part[p].queue[s].count := 0;
    endfor;
  endfor;

  mask_changes := MASK_CHANGES;
  config := 0;
  pending := false;
  latch_valid := false;
end;

-- ENGINE WORDS
ruleset s: shard_t; t: ts_t do
  rule "heartbeat"
    engine_may_send(s, t)
  ==>
  begin
    accept(s, t, false, 0);
    if t = END_TS then closed[s] := true; endif;
  end;
end;

ruleset s: shard_t; t: ts_t; i: instr_t do
  rule "event"
    t <= LAST_TS & engine_may_send(s, t)
  ==>
  begin
    accept(s, t, true, i);
  end;
end;

-- HELD EVENT
ruleset s: shard_t do
  rule "send held event"
    lane[s].held & !(pending & lane[s].drained) & spine_room(s) &
    (!route_valid(lane[s].held_instr) | lane[s].credits[route(lane[s].held_instr)] > 0)
  ==>
  begin
    if route_valid(lane[s].held_instr) then
      send_event(s, route(lane[s].held_instr), lane[s].held_ts);
    endif;
    lane[s].held := false;
    undefine lane[s].held_ts;
    undefine lane[s].held_instr;
  end;
end;

-- SHARD MASK
ruleset s: shard_t do
  rule "mask shard"
    !lane[s].masked & mask_changes > 0 & spine_room(s)
  ==>
  begin
    mask_changes := mask_changes - 1;
    lane[s].masked := true;
    lane[s].seen := false;
    undefine lane[s].reference;
    if pending then lane[s].drained := true; endif;
    for p: part_t do
      spine_push(s, p, MASK_ON, 0);
    endfor;
  end;

  rule "unmask shard"
    lane[s].masked & !failed[s] & mask_changes > 0 & spine_room(s)
  ==>
  begin
    mask_changes := mask_changes - 1;
    lane[s].masked := false;
    closed[s] := false;

    -- An event held since before the unmask is the first word after it.
    -- It loads the reference, or a later word could be earlier still.
    if lane[s].held then
      lane[s].seen := true;
      lane[s].reference := lane[s].held_ts;
    endif;
    for p: part_t do
      spine_push(s, p, MASK_OFF, 0);
    endfor;
  end;

  rule "shard fails"
    lane[s].masked & !failed[s]
  ==>
  begin
    failed[s] := true;
  end;
end;

-- SPINE DELIVERY
ruleset s: shard_t; p: part_t do
  rule "deliver spine word"
    spine[s][p].kind != EMPTY
  ==>
  begin
    switch spine[s][p].kind
    case WATERMARK:
      observe(p, s, spine[s][p].ts);
    case EVENT:
      assert part[p].queue[s].count < QUEUE_DEPTH "queue overflow";
      part[p].queue[s].entry[part[p].queue[s].count] := spine[s][p].ts;
      part[p].queue[s].count := part[p].queue[s].count + 1;
      observe(p, s, spine[s][p].ts);
    case MASK_ON:
      assert !part[p].masked[s] | part[p].unmasking[s] "mask set twice";
      part[p].masked[s] := true;
      part[p].unmasking[s] := false;
      part[p].seen[s] := false;
      undefine part[p].watermark[s];
    case MASK_OFF:
      assert part[p].masked[s] & !part[p].unmasking[s] "mask cleared twice";
      if part[p].queue[s].count = 0 then
        part[p].masked[s] := false;
      else
        part[p].unmasking[s] := true;
      endif;
    else
      error "unexpected spine word";
    endswitch;
    spine[s][p].kind := EMPTY;
    undefine spine[s][p].ts;
  end;
end;

-- RELEASE
-- The credit goes straight back to the lane, since the credit loop latency
-- belongs to the pipeline model.
ruleset p: part_t do
  rule "release"
    releasable(p)
  ==>
  var s: shard_t;
  var t: ts_t;
  begin
    s := head_shard(p);
    t := part[p].queue[s].entry[0];
    check_release_order(p, s, t);

    for i: entry_t do
      if i + 1 < part[p].queue[s].count then
        part[p].queue[s].entry[i] := part[p].queue[s].entry[i + 1];
      endif;
    endfor;
    part[p].queue[s].count := part[p].queue[s].count - 1;
    undefine part[p].queue[s].entry[part[p].queue[s].count];

    if part[p].unmasking[s] & part[p].queue[s].count = 0 then
      part[p].unmasking[s] := false;
      part[p].masked[s] := false;
    endif;

    assert lane[s].credits[p] < QUEUE_DEPTH "credit beyond the queue depth";
    lane[s].credits[p] := lane[s].credits[p] + 1;
  end;
end;

-- APPLY
rule "apply request"
  !pending & forall s: shard_t do !closed[s] endforall
==>
begin
  pending := true;
  for s: shard_t do
    lane[s].drained := lane[s].masked;
    if lane[s].seen & !lane[s].masked then
      if !latch_valid then
        latch := lane[s].reference;
        latch_valid := true;
      elsif lane[s].reference > latch then
        latch := lane[s].reference;
      endif;
    endif;
  endfor;
end;

rule "apply switch"
  pending &
  forall s: shard_t do lane[s].drained endforall &
  forall p: part_t do queue_idle(p) endforall &
  forall s: shard_t do forall p: part_t do spine[s][p].kind != EVENT endforall endforall
==>
begin
  config := 1 - config;
  pending := false;
  latch_valid := false;
  undefine latch;
  for s: shard_t do
    lane[s].drained := false;
  endfor;
end;

-- PROPERTIES
invariant "credits conserved"
  forall s: shard_t do
    forall p: part_t do
      lane[s].credits[p] + part[p].queue[s].count +
      (spine[s][p].kind = EVENT ? 1 : 0) = QUEUE_DEPTH
    endforall
  endforall;

liveness "every queued event is released"
  forall s: shard_t do
    !lane[s].held &
    forall p: part_t do
      part[p].queue[s].count = 0 & spine[s][p].kind != EVENT
    endforall
  endforall;

liveness "an apply completes"
  !pending;

cover "apply held by skew between shards"
  pending & latch_valid &
  exists p: part_t do
    part[p].queue[1].count > 0 & part[p].queue[1].entry[0] = latch &
    lane[0].seen & lane[0].reference < latch
  endexists;
