-- Ordering protocol of Nabarlek-SEQ as messages between lanes and partitions.

-- SIZES
const
  SHARD_COUNT: 2;
  PART_COUNT: 2;
  QUEUE_DEPTH: 2;
  LAST_TS: 1;
  END_TS: 2;                -- closing heartbeat, later than every event
  MASK_CHANGES: 2;          -- mask writes left to the environment

type
  shard_t: 0..SHARD_COUNT-1;
  part_t: 0..PART_COUNT-1;
  ts_t: 0..END_TS;
  instr_t: 0..1;
  entry_t: 0..QUEUE_DEPTH-1;
  kind_t: enum { EVENT, WATERMARK, MASK_ON, MASK_OFF };

var
  mask_changes: 0..MASK_CHANGES;
  draining: boolean;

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
-- Configuration 0 has PART_BASE (0, 1) and configuration 1 has (0, 2), so
-- instrument 1 moves from partition 1 to partition 0 and back.
function route(instr: instr_t): part_t;
begin
  if config = 0 & instr = 1 then return 1; endif;
  return 0;
end;

-- ARRIVAL AT A PARTITION
-- Words that follow an unmask are tracked even while the partition still
-- counts the shard as masked, because the lane may send nothing more.
procedure observe(p: part_t; r: shard_t; ts: ts_t);
begin
  if part[p].masked[r] & !part[p].unmasking[r] then return; endif;
  if part[p].seen[r] then
    assert ts >= part[p].watermark[r] "watermark moved backwards";
  endif;
  part[p].seen[r] := true;
  part[p].watermark[r] := ts;
end;

procedure arrive(s: shard_t; p: part_t; kind: kind_t; ts: ts_t);
begin
  switch kind
  case WATERMARK:
    observe(p, s, ts);
  case EVENT:
    assert part[p].queue[s].count < QUEUE_DEPTH "queue overflow";
    part[p].queue[s].entry[part[p].queue[s].count] := ts;
    part[p].queue[s].count := part[p].queue[s].count + 1;
    observe(p, s, ts);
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
end;

-- SPINE
-- A lane word reaches both partitions in the step in which it is sent.
procedure spine_push(s: shard_t; p: part_t; kind: kind_t; ts: ts_t);
begin
  arrive(s, p, kind, ts);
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

  if !is_event then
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
-- shard is seen. A masked or unseen shard may start anywhere. A seen shard
-- at END_TS has closed its stream.
function engine_may_send(s: shard_t; ts: ts_t): boolean;
begin
  if lane[s].held then
    return false;
  endif;
  if draining then
    return ts = END_TS & !lane[s].masked & !(lane[s].seen & lane[s].reference = END_TS);
  endif;
  if lane[s].seen then
    return ts >= lane[s].reference & lane[s].reference < END_TS;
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

  -- A masked shard's head goes as soon as it is the smallest, since its
  -- events are no longer ordered and an unmasked lane held by an apply may
  -- never pass it.
  if part[p].masked[s] then return true; endif;

  for r: shard_t do
    if !part[p].masked[r] & part[p].queue[r].count = 0 then
      if !part[p].seen[r] then return false; endif;
      if !later(part[p].watermark[r], r, t, s) then return false; endif;
    endif;
  endfor;
  return true;
end;

-- A release of (t, s) in partition p is in order when nothing that shard r
-- can still deliver to p is earlier. A shard that p counts as masked is
-- exempt, both as s and as r, until p has applied its unmask.
procedure check_release_order(p: part_t; s: shard_t; t: ts_t);
begin
  if part[p].masked[s] then return; endif;

  for r: shard_t do
    if !part[p].masked[r] then
      for i: entry_t do
        if i < part[p].queue[r].count then
          assert !later(t, s, part[p].queue[r].entry[i], r) "release ahead of a queued event";
        endif;
      endfor;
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
    lane[s].masked := false;
    lane[s].seen := false;
    lane[s].held := false;
    lane[s].drained := false;
    for p: part_t do
      lane[s].credits[p] := QUEUE_DEPTH;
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
  draining := false;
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
    lane[s].held & !(pending & lane[s].drained) &
    lane[s].credits[route(lane[s].held_instr)] > 0
  ==>
  begin
    send_event(s, route(lane[s].held_instr), lane[s].held_ts);
    lane[s].held := false;
    undefine lane[s].held_ts;
    undefine lane[s].held_instr;
  end;
end;

-- The held timestamp goes out as a watermark in every cycle until the event
-- leaves. Only a beat that changes a partition is modelled.
ruleset s: shard_t do
  rule "watermark beat"
    lane[s].held & !lane[s].masked &
    exists p: part_t do
      (!part[p].masked[s] | part[p].unmasking[s]) &
      (!part[p].seen[s] | part[p].watermark[s] != lane[s].held_ts)
    endexists
  ==>
  begin
    for p: part_t do
      spine_push(s, p, WATERMARK, lane[s].held_ts);
    endfor;
  end;
end;

-- SHARD MASK
ruleset s: shard_t do
  rule "mask shard"
    !lane[s].masked & mask_changes > 0 & !draining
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
    lane[s].masked & mask_changes > 0 & !draining
  ==>
  begin
    mask_changes := mask_changes - 1;
    lane[s].masked := false;

    -- An event held since before the unmask is the first word after it.
    -- It loads the reference, or a later word could be earlier still.
    if lane[s].held then
      lane[s].seen := true;
      lane[s].reference := lane[s].held_ts;
    endif;

    -- A lane unmasked during an apply drains again like any live lane, or
    -- it would hold the partitions with a watermark at or below T_latch.
    if pending then
      lane[s].drained := lane[s].held & (!latch_valid | lane[s].held_ts > latch);
    endif;
    for p: part_t do
      spine_push(s, p, MASK_OFF, 0);
    endfor;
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
  !pending & !draining &
  forall s: shard_t do !(lane[s].seen & lane[s].reference = END_TS) endforall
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
  forall p: part_t do queue_idle(p) endforall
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

-- DRAIN
-- From any state the engines may stop sending events, close their streams and
-- leave the mask alone. Every run of that kind must end with every event
-- released and no apply pending, which the stuttering deadlock check of the
-- verifier enforces. The drain then ends and traffic may resume.
function quiescent(): boolean;
begin
  if pending then return false; endif;
  for s: shard_t do
    if lane[s].held then return false; endif;
  endfor;
  for p: part_t do
    if !queue_idle(p) then return false; endif;
  endfor;
  return true;
end;

rule "start drain"
  !draining
==>
begin
  draining := true;
end;

rule "end drain"
  draining & quiescent()
==>
begin
  draining := false;
end;

-- PROPERTIES
invariant "credits conserved"
  forall s: shard_t do
    forall p: part_t do
      lane[s].credits[p] + part[p].queue[s].count = QUEUE_DEPTH
    endforall
  endforall;

cover "apply held by skew between shards"
  pending & latch_valid &
  exists p: part_t do
    part[p].queue[1].count > 0 & part[p].queue[1].entry[0] = latch &
    lane[0].seen & lane[0].reference < latch
  endexists;
