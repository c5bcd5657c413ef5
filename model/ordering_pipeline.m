-- Event queue and merge head of a Nabarlek-SEQ partition, one cycle per rule.

-- SIZES
const
  BUFFER_DEPTH: 2;          -- write buffer
  SRAM_DEPTH: 6;
  PREFETCH_DEPTH: 3;        -- head, next and one more
  CREDITS: 8;               -- buffer and SRAM, the prefetch being the margin
  PAUSE_SLACK: 4;
  PAUSE_WORDS: 5;           -- RTL 7
  LAST_TS: 2;
  END_TS: 3;

type
  ts_t: 0..END_TS;
  tag_t: 0..15;             -- arrival order, counted from the next pop
  entry_t: record
    ts: ts_t;
    tag: tag_t;
  end;
  input_t: enum { IDLE, EVENT, HEARTBEAT };

var
  -- QUEUE OF SHARD 0
  buffer: array [0..BUFFER_DEPTH-1] of entry_t;
  buffer_count: 0..BUFFER_DEPTH;
  sram: array [0..SRAM_DEPTH-1] of entry_t;
  sram_count: 0..SRAM_DEPTH;
  read_valid: boolean;
  read_entry: entry_t;
  prefetch: array [0..PREFETCH_DEPTH-1] of entry_t;
  prefetch_count: 0..PREFETCH_DEPTH;
  pause: boolean;
  next_tag: tag_t;

  -- LANE OF SHARD 0
  credits: 0..CREDITS;
  credit_return: boolean;   -- one credit on its way back
  slack_used: 0..PAUSE_SLACK;
  last_ts: array [0..1] of ts_t;

  -- SHARD 1 AND THE MERGE
  head1_valid: boolean;     -- shard 1 is a one-entry queue in bypass
  head1_ts: ts_t;
  watermark: array [0..1] of ts_t;

-- QUEUE HELPERS
function queue_count(): 0..15;
begin
  return buffer_count + sram_count + (read_valid ? 1 : 0) + prefetch_count;
end;

-- The merge counts a queue as empty only when its whole write path is.
function queue_empty(): boolean;
begin
  return queue_count() = 0;
end;

function spilled(): boolean;
begin
  return sram_count > 0 | read_valid;
end;

procedure put_prefetch(e: entry_t);
begin
  assert prefetch_count < PREFETCH_DEPTH "prefetch overflow";
  prefetch[prefetch_count] := e;
  prefetch_count := prefetch_count + 1;
end;

procedure put_buffer(e: entry_t);
begin
  assert buffer_count < BUFFER_DEPTH "write buffer overflow";
  buffer[buffer_count] := e;
  buffer_count := buffer_count + 1;
end;

procedure put_sram(e: entry_t);
begin
  assert sram_count < SRAM_DEPTH "SRAM overflow";
  sram[sram_count] := e;
  sram_count := sram_count + 1;
end;

function take_buffer(): entry_t;
var e: entry_t;
begin
  e := buffer[0];
  for i: 0..BUFFER_DEPTH-2 do
    buffer[i] := buffer[i + 1];
  endfor;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
  return e;
end;

function take_sram(): entry_t;
var e: entry_t;
begin
  e := sram[0];
  for i: 0..SRAM_DEPTH-2 do
    sram[i] := sram[i + 1];
  endfor;
  sram_count := sram_count - 1;
  undefine sram[sram_count];
  return e;
end;

-- ORDER CHECKS
-- Tags count from the next expected pop, so they stay small.
procedure pop_prefetch();
begin
  assert prefetch[0].tag = 0 "shard 0 popped out of arrival order";
  for i: 0..PREFETCH_DEPTH-2 do
    prefetch[i] := prefetch[i + 1];
  endfor;
  prefetch_count := prefetch_count - 1;
  undefine prefetch[prefetch_count];

  for i: 0..BUFFER_DEPTH-1 do
    if i < buffer_count then buffer[i].tag := buffer[i].tag - 1; endif;
  endfor;
  for i: 0..SRAM_DEPTH-1 do
    if i < sram_count then sram[i].tag := sram[i].tag - 1; endif;
  endfor;
  if read_valid then read_entry.tag := read_entry.tag - 1; endif;
  for i: 0..PREFETCH_DEPTH-1 do
    if i < prefetch_count then prefetch[i].tag := prefetch[i].tag - 1; endif;
  endfor;
  next_tag := next_tag - 1;
end;

function shard0_holds_at_or_before(t: ts_t): boolean;
begin
  for i: 0..BUFFER_DEPTH-1 do
    if i < buffer_count & buffer[i].ts <= t then return true; endif;
  endfor;
  for i: 0..SRAM_DEPTH-1 do
    if i < sram_count & sram[i].ts <= t then return true; endif;
  endfor;
  if read_valid & read_entry.ts <= t then return true; endif;
  for i: 0..PREFETCH_DEPTH-1 do
    if i < prefetch_count & prefetch[i].ts <= t then return true; endif;
  endfor;
  return false;
end;

-- START
startstate
begin
  buffer_count := 0;
  sram_count := 0;
  read_valid := false;
  prefetch_count := 0;
  pause := false;
  next_tag := 0;
  credits := CREDITS;
  credit_return := false;
  slack_used := 0;
  head1_valid := false;
  for s: 0..1 do
    last_ts[s] := 0;
    watermark[s] := 0;
  endfor;
end;

-- CYCLE
ruleset input0: input_t; ts0: ts_t; input1: input_t; ts1: ts_t do
  rule "cycle"
    (input0 = IDLE -> ts0 = 0) &
    (input0 = EVENT -> ts0 <= LAST_TS & credits > 0 & (!pause | slack_used < PAUSE_SLACK)) &
    (input0 != IDLE -> ts0 >= last_ts[0]) &
    (input1 = IDLE -> ts1 = 0) &
    (input1 = EVENT -> ts1 <= LAST_TS & !head1_valid) &
    (input1 != IDLE -> ts1 >= last_ts[1])
  ==>
  var release0: boolean;
  var release1: boolean;
  var arriving: boolean;
  var arrival: entry_t;
  var bypass_buffer: boolean;
  var force_write: boolean;
  var do_read: boolean;
  var do_write: boolean;
  begin
    -- MERGE
    -- One release per cycle from the registered heads and watermarks. A
    -- queue that holds a word but has no head yet blocks the other shard.
    release0 := false;
    release1 := false;
    if prefetch_count > 0 & (!head1_valid | prefetch[0].ts <= head1_ts) then
      release0 := head1_valid | watermark[1] >= prefetch[0].ts;
    elsif head1_valid then
      if prefetch_count > 0 then
        release1 := true;
      elsif queue_empty() then
        release1 := watermark[0] > head1_ts;
      endif;
    endif;

    if release0 then
      assert !head1_valid | head1_ts >= prefetch[0].ts "shard 0 released ahead of shard 1";
      assert last_ts[1] >= prefetch[0].ts "shard 0 released ahead of shard 1's next word";
      pop_prefetch();
    endif;
    if release1 then
      assert !shard0_holds_at_or_before(head1_ts) "shard 1 released ahead of shard 0";
      assert last_ts[0] > head1_ts "shard 1 released ahead of shard 0's next word";
      head1_valid := false;
      undefine head1_ts;
    endif;

    -- CREDIT RETURN
    if credit_return then
      assert credits < CREDITS "credit beyond the queue capacity";
      credits := credits + 1;
    endif;
    credit_return := release0;

    -- READ LANDING
    if read_valid then
      put_prefetch(read_entry);
      read_valid := false;
      undefine read_entry;
    endif;

    -- ARRIVAL
    arriving := input0 = EVENT;
    if arriving then
      arrival.ts := ts0;
      arrival.tag := next_tag;
      next_tag := next_tag + 1;
      credits := credits - 1;
      if pause then slack_used := slack_used + 1; endif;
    endif;

    -- SRAM PORT
    -- The read goes first. The write takes the port only when the buffer is
    -- full, a word arrives for it and its head cannot go to the prefetch.
    bypass_buffer := sram_count = 0 & buffer_count > 0 & prefetch_count < PREFETCH_DEPTH;
    force_write := arriving & buffer_count = BUFFER_DEPTH & !bypass_buffer;
    do_read := !force_write & sram_count > 0 & prefetch_count < PREFETCH_DEPTH;
    do_write := force_write |
                (!do_read & buffer_count > 0 & !bypass_buffer & sram_count < SRAM_DEPTH);

    if do_read then
      read_valid := true;
      read_entry := take_sram();
    endif;
    if do_write then
      put_sram(take_buffer());
    endif;
    if bypass_buffer then
      put_prefetch(take_buffer());
    endif;

    if arriving then
      if sram_count = 0 & !read_valid & buffer_count = 0 & prefetch_count < PREFETCH_DEPTH then
        put_prefetch(arrival);
      else
        put_buffer(arrival);
      endif;
    endif;

    -- PAUSE
    -- Decided on the occupancy after this cycle
    pause := queue_count() >= PAUSE_WORDS;
    if !pause then slack_used := 0; endif;

    -- WATERMARKS
    -- Written in the cycle in which the queue takes the word.
    if input0 != IDLE then
      last_ts[0] := ts0;
      watermark[0] := ts0;
    endif;
    if input1 != IDLE then
      last_ts[1] := ts1;
      watermark[1] := ts1;
    endif;
    if input1 = EVENT then
      head1_valid := true;
      head1_ts := ts1;
    endif;
  end;
end;

-- PROPERTIES
invariant "credits cover the queue"
  credits + queue_count() + (credit_return ? 1 : 0) = CREDITS;

liveness "every queued event is released"
  queue_empty() & !head1_valid;

liveness "a spilled queue returns to bypass"
  !spilled() & buffer_count = 0 & !pause;
