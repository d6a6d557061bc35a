-- Combining buffer, eviction queue, flush and drain

const
  ENTRIES: 2;
  GROUPS: 3;
  SRAMS: 2;
  QUEUE_DEPTH: 3;
  COUNT_MAX: 3;
  ROWS_MAX: 10;
  FLUSH_RULE: true;
  IN_FLIGHT_WAIT: true;
  DONE_CHECK: true;

type
  entry_t: 0..ENTRIES-1;
  group_t: 0..GROUPS-1;
  sram_t: 0..SRAMS-1;
  count_t: 0..COUNT_MAX;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  rows_t: 0..ROWS_MAX;
  choice_t: 0..GROUPS+1;
  phase_t: enum { RUN, FLUSH, DRAIN };

  buffer_entry_t: record
    valid: boolean;
    code: group_t;
    partial: count_t;
  end;

  stage1_t: record
    full: boolean;
    code: group_t;
  end;

  stage2_t: record
    full: boolean;
    entry: entry_t;
    fresh: boolean;
    victim: boolean;
    victim_code: group_t;
  end;

  stage3_t: record
    full: boolean;
    entry: entry_t;
    partial: count_t;
  end;

  forward_t: record
    valid: boolean;
    entry: entry_t;
    value: count_t;
  end;

  eviction_t: record
    code: group_t;
    partial: count_t;
  end;

  select_t: record
    full: boolean;
    code: group_t;
    partial: count_t;
    data: count_t;
  end;

  sum_t: record
    full: boolean;
    code: group_t;
    sum: count_t;
  end;

  drain_word_t: record
    full: boolean;
    code: group_t;
  end;

  drain_read_t: record
    full: boolean;
    code: group_t;
    data: count_t;
  end;

var
  buffer: array [entry_t] of buffer_entry_t;
  lru: entry_t;
  stage1: stage1_t;
  stage2: stage2_t;
  stage3: stage3_t;
  forward: forward_t;
  queue: array [queue_index_t] of eviction_t;
  queue_count: queue_count_t;
  select: select_t;
  adder: sum_t;
  write: sum_t;
  acc: array [group_t] of count_t;
  drain_word: drain_word_t;
  drain_read: drain_read_t;
  phase: phase_t;
  rows: rows_t;
  expected: array [group_t] of count_t;
  drained: array [group_t] of boolean;

-- Group placement
-- Groups 0 and 2 share SRAM 0, so their reads and writes meet on one port.
function sram_of(code: group_t): sram_t;
begin
  return code % SRAMS;
end;

function saturate(a: count_t; b: count_t): count_t;
begin
  if a + b > COUNT_MAX then
    return COUNT_MAX;
  else
    return a + b;
  endif;
end;

-- Eviction or write of a code between read and landed write
function in_flight(code: group_t): boolean;
begin
  return (select.full & select.code = code) |
         (adder.full & adder.code = code) |
         (write.full & write.code = code);
end;

function queued(code: group_t): boolean;
begin
  return exists i: queue_index_t do i < queue_count & queue[i].code = code end;
end;

function buffered(code: group_t): boolean;
begin
  return exists e: entry_t do buffer[e].valid & buffer[e].code = code end;
end;

procedure push_eviction(code: group_t; partial: count_t);
begin
  assert queue_count < QUEUE_DEPTH "eviction queue overflow";
  queue[queue_count].code := code;
  queue[queue_count].partial := partial;
  queue_count := queue_count + 1;
end;

procedure pop_eviction();
begin
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i+1];
    endif;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure clear_entry(var slot: buffer_entry_t);
begin
  undefine slot;
  slot.valid := false;
end;

startstate
begin
  for e: entry_t do
    clear_entry(buffer[e]);
  end;
  lru := 0;
  undefine stage1;
  stage1.full := false;
  undefine stage2;
  stage2.full := false;
  undefine stage3;
  stage3.full := false;
  undefine forward;
  forward.valid := false;
  undefine queue;
  queue_count := 0;
  undefine select;
  select.full := false;
  undefine adder;
  adder.full := false;
  undefine write;
  write.full := false;
  for g: group_t do
    acc[g] := 0;
    expected[g] := 0;
    drained[g] := false;
  end;
  undefine drain_word;
  drain_word.full := false;
  undefine drain_read;
  drain_read.full := false;
  phase := RUN;
  rows := 0;
end;

-- One clock cycle
-- In the run phase a choice below GROUPS is a row of that group, GROUPS is no
-- word and GROUPS+1 is the flush request. In the drain phase a choice below
-- GROUPS is the rebuilt key word of a group that had rows.
ruleset choice: choice_t do
rule "clock"
  phase = RUN |
  (phase = FLUSH & choice = GROUPS) |
  (phase = DRAIN & choice = GROUPS) |
  (phase = DRAIN & choice < GROUPS & expected[choice] > 0 & !drained[choice] & !drain_word.full &
   !(drain_read.full & drain_read.code = choice))
==>
var
  write_busy: array [sram_t] of boolean;
  read_busy: array [sram_t] of boolean;
  next_select: select_t;
  next_stage3: stage3_t;
  next_stage2: stage2_t;
  next_forward: forward_t;
  stage3_input: count_t;
  result: count_t;
  hit: boolean;
  entry: entry_t;
  victim_entry: 0..ENTRIES;
  complete: boolean;
  start_phase: phase_t;
begin
  start_phase := phase;

  -- Mark this cycle's writes
  for s: sram_t do
    write_busy[s] := false;
    read_busy[s] := false;
  end;
  if write.full then
    write_busy[sram_of(write.code)] := true;
  endif;
  if drain_read.full then
    assert !write_busy[sram_of(drain_read.code)] "two writes on one SRAM port";
    write_busy[sram_of(drain_read.code)] := true;
  endif;

  -- Issue the eviction read
  -- The read waits while its SRAM is written and, with the in-flight check,
  -- while an older eviction of the same group has not landed.
  undefine next_select;
  next_select.full := false;
  if queue_count > 0 then
    if !write_busy[sram_of(queue[0].code)] & !(IN_FLIGHT_WAIT & in_flight(queue[0].code)) then
      assert !in_flight(queue[0].code) "accumulator read before the previous partial landed";
      next_select.full := true;
      next_select.code := queue[0].code;
      next_select.partial := queue[0].partial;
      next_select.data := acc[queue[0].code];
      read_busy[sram_of(queue[0].code)] := true;
      pop_eviction();
    endif;
  endif;

  -- Return the drain result and clear the accumulator
  if drain_read.full then
    assert drain_read.data = expected[drain_read.code] "drain returns a wrong count";
    acc[drain_read.code] := 0;
    drained[drain_read.code] := true;
    undefine drain_read;
    drain_read.full := false;
  endif;

  -- Land the eviction write
  if write.full then
    acc[write.code] := write.sum;
  endif;

  -- Issue the drain read
  if drain_word.full then
    if !write_busy[sram_of(drain_word.code)] & !read_busy[sram_of(drain_word.code)] & !in_flight(drain_word.code) then
      assert !queued(drain_word.code) & !buffered(drain_word.code) "accumulator read before its flushed partial landed";
      drain_read.full := true;
      drain_read.code := drain_word.code;
      drain_read.data := acc[drain_word.code];
      undefine drain_word;
      drain_word.full := false;
    endif;
  endif;

  -- Shift the eviction pipeline
  write := adder;
  if select.full then
    adder.full := true;
    adder.code := select.code;
    adder.sum := saturate(select.data, select.partial);
  else
    undefine adder;
    adder.full := false;
  endif;
  select := next_select;

  -- Stage 3 add and write back
  undefine next_forward;
  next_forward.valid := false;
  if stage3.full then
    if forward.valid & forward.entry = stage3.entry then
      stage3_input := forward.value;
    else
      stage3_input := stage3.partial;
    endif;
    result := saturate(stage3_input, 1);
    next_forward.valid := true;
    next_forward.entry := stage3.entry;
    next_forward.value := result;
  endif;

  -- Stage 2 partial select and victim handoff
  undefine next_stage3;
  next_stage3.full := false;
  if stage2.full then
    if stage2.victim then
      push_eviction(stage2.victim_code, buffer[stage2.entry].partial);
    endif;
    next_stage3.full := true;
    next_stage3.entry := stage2.entry;
    -- An entry allocated one row earlier has no partial yet, and stage 3
    -- must take the value from the forward register instead.
    if stage2.fresh then
      next_stage3.partial := 0;
    elsif isundefined(buffer[stage2.entry].partial) then
      undefine next_stage3.partial;
    else
      next_stage3.partial := buffer[stage2.entry].partial;
    endif;
  endif;

  if stage3.full then
    buffer[stage3.entry].partial := result;
  endif;

  -- Stage 1 compare and allocate
  undefine next_stage2;
  next_stage2.full := false;
  if stage1.full then
    hit := false;
    for e: entry_t do
      if buffer[e].valid & buffer[e].code = stage1.code then
        hit := true;
        entry := e;
      endif;
    end;
    next_stage2.full := true;
    next_stage2.fresh := !hit;
    next_stage2.victim := false;
    if !hit then
      entry := lru;
      if buffer[entry].valid then
        next_stage2.victim := true;
        next_stage2.victim_code := buffer[entry].code;
      endif;
      buffer[entry].valid := true;
      buffer[entry].code := stage1.code;
    endif;
    next_stage2.entry := entry;
    lru := 1 - entry;
    undefine stage1;
    stage1.full := false;
  endif;

  stage3 := next_stage3;
  stage2 := next_stage2;
  forward := next_forward;

  -- Flush the buffer once the update pipeline is empty
  if phase = FLUSH & !stage1.full & !stage2.full & !stage3.full then
    victim_entry := ENTRIES;
    for e: entry_t do
      if victim_entry = ENTRIES & buffer[e].valid then
        victim_entry := e;
      endif;
    end;
    if victim_entry < ENTRIES then
      if queue_count < QUEUE_DEPTH then
        push_eviction(buffer[victim_entry].code, buffer[victim_entry].partial);
        clear_entry(buffer[victim_entry]);
      endif;
    else
      if FLUSH_RULE then
        complete := queue_count = 0 & !select.full & !adder.full & !write.full;
      else
        complete := true;
      endif;
      if complete then
        -- Check every accumulator at done
        if DONE_CHECK then
          for g: group_t do
            assert acc[g] = expected[g] "accumulator differs from its row count at flush done";
          end;
        endif;
        phase := DRAIN;
      endif;
    endif;
  endif;

  -- End the query after the last drain result
  if phase = DRAIN & !drain_word.full & !drain_read.full &
     (forall g: group_t do expected[g] = 0 | drained[g] end) then
    for g: group_t do
      assert acc[g] = 0 "accumulator not left empty by the drain";
      expected[g] := 0;
      drained[g] := false;
    end;
    rows := 0;
    phase := RUN;
  endif;

  -- Take the next input word
  if start_phase = RUN & choice < GROUPS & rows < ROWS_MAX then
    stage1.full := true;
    stage1.code := choice;
    expected[choice] := saturate(expected[choice], 1);
    rows := rows + 1;
  elsif start_phase = RUN & choice = GROUPS + 1 then
    phase := FLUSH;
  elsif start_phase = DRAIN & phase = DRAIN & choice < GROUPS then
    drain_word.full := true;
    drain_word.code := choice;
  endif;
end;
end;

-- Properties

invariant "group in at most one buffer entry"
  forall e1: entry_t do
    forall e2: entry_t do
      e1 = e2 | !buffer[e1].valid | !buffer[e2].valid | buffer[e1].code != buffer[e2].code
    end
  end;

liveness "query ends"
  phase = RUN & rows = 0;

-- Cases that must be reached

cover "victim is the next row's group"
  stage2.full & stage2.victim & stage1.full & stage1.code = stage2.victim_code;

cover "rows a, x, a back to back"
  stage3.full & stage2.full & stage2.fresh & stage1.full &
  buffer[stage3.entry].valid & buffer[stage3.entry].code = stage1.code;

cover "eviction waits for an older one of its group"
  queue_count > 0 & in_flight(queue[0].code);

cover "flush done reached with evictions queued"
  phase = FLUSH & queue_count > 0 & (forall e: entry_t do !buffer[e].valid end);
