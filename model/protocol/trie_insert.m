-- Trie insertion pipeline

const
  LEVELS: 2;
  BUCKETS: 2;
  WAYS: 2;
  KEYS: 5;
  OUT_DEPTH: 3;
  BYPASS: true;

type
  level_t: 1..LEVELS;
  bucket_t: 0..BUCKETS-1;
  way_t: 0..WAYS-1;
  node_t: 0..BUCKETS*WAYS-1;
  chunk_t: 0..2;
  key_t: 0..KEYS-1;
  choice_t: 0..KEYS;
  pick_t: 0..2*WAYS;
  tag_t: 0..3;
  count_t: 0..OUT_DEPTH;

  entry_t: record
    valid: boolean;
    parent: node_t;
    chunk: chunk_t;
  end;

  bucket_data_t: array [way_t] of entry_t;
  trie_t: array [level_t] of array [bucket_t] of bucket_data_t;

  slot_t: record
    full: boolean;
    key: key_t;
    tag: tag_t;
    parent: node_t;
    fresh: boolean;
    spilled: boolean;
    spill_level: level_t;
    data: bucket_data_t;
  end;

  head_t: record
    full: boolean;
    key: key_t;
    tag: tag_t;
  end;

  bypass_t: record
    valid: boolean;
    pending: boolean;
    bucket: bucket_t;
    way: way_t;
    entry: entry_t;
  end;

  result_t: record
    spilled: boolean;
    level: level_t;
    node: node_t;
  end;

var
  mem: trie_t;
  ref: trie_t;
  stage: array [level_t] of slot_t;
  head: head_t;
  bypass: array [level_t] of bypass_t;
  out_count: count_t;
  issue_tag: tag_t;
  expect_tag: tag_t;

-- Keys and hashes
-- Key 0 to 2 share chunk 1, keys 3 and 4 differ in chunk 1 only. Every level 1
-- chunk hashes to bucket 0 and every level 2 child goes to the bucket named
-- by its parent's way, so a third distinct chunk spills at either level.

function chunk_of(key: key_t; level: level_t): chunk_t;
begin
  if level = 1 then
    if key <= 2 then
      return 0;
    elsif key = 3 then
      return 1;
    else
      return 2;
    endif;
  else
    if key = 1 then
      return 1;
    elsif key = 2 then
      return 2;
    else
      return 0;
    endif;
  endif;
end;

function bucket_of(level: level_t; parent: node_t): bucket_t;
begin
  if level = 1 then
    return 0;
  else
    return parent % WAYS;
  endif;
end;

-- Pick a matching way, else the lowest free way, else spill
-- Ways below WAYS match, WAYS to 2*WAYS-1 are a free way plus WAYS, and
-- 2*WAYS means the bucket is full.
function pick_way(data: bucket_data_t; parent: node_t; chunk: chunk_t; fresh: boolean): pick_t;
var
  pick: pick_t;
begin
  pick := 2*WAYS;
  if !fresh then
    for way: way_t do
      if pick = 2*WAYS & data[way].valid then
        if data[way].parent = parent & data[way].chunk = chunk then
          pick := way;
        endif;
      endif;
    end;
  endif;
  if pick = 2*WAYS then
    for way: way_t do
      if pick = 2*WAYS & !data[way].valid then
        pick := way + WAYS;
      endif;
    end;
  endif;
  return pick;
end;

-- Walk the reference trie one row at a time
procedure reference_insert(key: key_t; var result: result_t);
var
  parent: node_t;
  fresh: boolean;
  bucket: bucket_t;
  chunk: chunk_t;
  pick: pick_t;
begin
  parent := 0;
  fresh := false;
  result.spilled := false;
  undefine result.level;
  for level: level_t do
    if !result.spilled then
      chunk := chunk_of(key, level);
      bucket := bucket_of(level, parent);
      pick := pick_way(ref[level][bucket], parent, chunk, fresh);
      if pick < WAYS then
        parent := bucket*WAYS + pick;
      elsif pick < 2*WAYS then
        ref[level][bucket][pick-WAYS].valid := true;
        ref[level][bucket][pick-WAYS].parent := parent;
        ref[level][bucket][pick-WAYS].chunk := chunk;
        parent := bucket*WAYS + pick - WAYS;
        fresh := true;
      else
        result.spilled := true;
        result.level := level;
      endif;
    endif;
  end;
  if result.spilled then
    undefine result.node;
  else
    result.node := parent;
  endif;
end;

procedure clear_entry(var entry: entry_t);
begin
  entry.valid := false;
  undefine entry.parent;
  undefine entry.chunk;
end;

procedure clear_slot(var slot: slot_t);
begin
  undefine slot;
  slot.full := false;
end;

startstate
begin
  for level: level_t do
    for bucket: bucket_t do
      for way: way_t do
        clear_entry(mem[level][bucket][way]);
        clear_entry(ref[level][bucket][way]);
      end;
    end;
    clear_slot(stage[level]);
    undefine bypass[level];
    bypass[level].valid := false;
    bypass[level].pending := false;
  end;
  undefine head;
  head.full := false;
  out_count := 0;
  issue_tag := 0;
  expect_tag := 0;
end;

-- One clock cycle
-- The choice is the key that the input FIFO offers (KEYS for none) and pop is
-- the output FIFO reader.
ruleset choice: choice_t do
ruleset pop: boolean do
rule "clock"
  true
==>
var
  freeze: 0..LEVELS;
  in_flight: 0..LEVELS;
  level: level_t;
  row: slot_t;
  chunk: chunk_t;
  bucket: bucket_t;
  view: bucket_data_t;
  pick: pick_t;
  node: node_t;
  got: result_t;
  want: result_t;
begin
  -- Find the deepest level written this cycle
  freeze := 0;
  in_flight := 0;
  for l: level_t do
    if bypass[l].pending then
      freeze := l;
    endif;
    if stage[l].full then
      in_flight := in_flight + 1;
    endif;
  end;

  -- Land the writes
  for l: level_t do
    if bypass[l].pending then
      assert !mem[l][bypass[l].bucket][bypass[l].way].valid "insert overwrites a valid entry";
      for b: bucket_t do
        for w: way_t do
          if mem[l][b][w].valid then
            assert !(mem[l][b][w].parent = bypass[l].entry.parent & mem[l][b][w].chunk = bypass[l].entry.chunk) "key inserted twice";
          endif;
        end;
      end;
      mem[l][bypass[l].bucket][bypass[l].way] := bypass[l].entry;
      bypass[l].pending := false;
    endif;
  end;

  -- Pop the output FIFO
  if pop & out_count > 0 then
    out_count := out_count - 1;
  endif;

  -- Advance the levels, deepest first
  -- A level at or above a write holds its row for the cycle, so a row that
  -- moves down never reads a port that is being written.
  for s: level_t do
    level := LEVELS + 1 - s;
    if stage[level].full & level > freeze then
      row := stage[level];

      -- Compare at this level
      if !row.spilled then
        chunk := chunk_of(row.key, level);
        bucket := bucket_of(level, row.parent);
        view := row.data;
        if BYPASS & bypass[level].valid then
          if bypass[level].bucket = bucket then
            view[bypass[level].way] := bypass[level].entry;
          endif;
        endif;
        pick := pick_way(view, row.parent, chunk, row.fresh);
        if pick < WAYS then
          node := bucket*WAYS + pick;
        elsif pick < 2*WAYS then
          node := bucket*WAYS + pick - WAYS;
          bypass[level].valid := true;
          bypass[level].pending := true;
          bypass[level].bucket := bucket;
          bypass[level].way := pick - WAYS;
          bypass[level].entry.valid := true;
          bypass[level].entry.parent := row.parent;
          bypass[level].entry.chunk := chunk;
          row.fresh := true;
        else
          row.spilled := true;
          row.spill_level := level;
          undefine row.fresh;
        endif;
      endif;

      if level < LEVELS then
        -- Read the next level
        if row.spilled then
          undefine row.parent;
          undefine row.data;
        else
          row.parent := node;
          row.data := mem[level+1][bucket_of(level+1, node)];
        endif;
        stage[level+1] := row;
      else
        -- Check the row against the sequential trie
        assert row.tag = expect_tag "rows leave out of order";
        expect_tag := (expect_tag + 1) % 4;
        got.spilled := row.spilled;
        if row.spilled then
          got.level := row.spill_level;
          undefine got.node;
        else
          undefine got.level;
          got.node := node;
        endif;
        reference_insert(row.key, want);
        assert got.spilled = want.spilled "spill differs from the sequential trie";
        if got.spilled then
          assert got.level = want.level "spill level differs from the sequential trie";
        else
          assert got.node = want.node "node differs from the sequential trie";
        endif;
        assert out_count < OUT_DEPTH "output FIFO overflow";
        out_count := out_count + 1;
      endif;
      clear_slot(stage[level]);
    endif;
  end;

  -- Issue the head row when the output FIFO can take every row in flight
  if head.full & freeze = 0 & out_count + in_flight < OUT_DEPTH then
    stage[1].full := true;
    stage[1].key := head.key;
    stage[1].tag := head.tag;
    stage[1].parent := 0;
    stage[1].fresh := false;
    stage[1].spilled := false;
    stage[1].data := mem[1][bucket_of(1, 0)];
    undefine head;
    head.full := false;
  endif;

  -- Load the next input row
  if !head.full & choice < KEYS then
    head.full := true;
    head.key := choice;
    head.tag := issue_tag;
    issue_tag := (issue_tag + 1) % 4;
  endif;
end;
end;
end;

-- Properties

invariant "no key twice in a level"
  forall l: level_t do
    forall b1: bucket_t do
      forall w1: way_t do
        forall b2: bucket_t do
          forall w2: way_t do
            (b1 = b2 & w1 = w2) | !mem[l][b1][w1].valid | !mem[l][b2][w2].valid |
            !(mem[l][b1][w1].parent = mem[l][b2][w2].parent & mem[l][b1][w1].chunk = mem[l][b2][w2].chunk)
          end
        end
      end
    end
  end;

invariant "trie equals the sequential trie when idle"
  (exists l: level_t do stage[l].full | bypass[l].pending end) |
  (forall l: level_t do
    forall b: bucket_t do
      forall w: way_t do
        mem[l][b][w].valid = ref[l][b][w].valid &
        (!mem[l][b][w].valid |
          (mem[l][b][w].parent = ref[l][b][w].parent & mem[l][b][w].chunk = ref[l][b][w].chunk))
      end
    end
  end);

liveness "pipeline drains"
  !head.full & out_count = 0 & (forall l: level_t do !stage[l].full & !bypass[l].pending end);

-- Cases that must be reached

cover "key twice in a row, second read before the insert landed"
  bypass[1].pending & stage[1].full & stage[2].full &
  stage[1].key = stage[2].key & !stage[1].data[bypass[1].way].valid;

cover "two new keys in one bucket back to back"
  bypass[1].pending & stage[1].full & stage[2].full &
  chunk_of(stage[1].key, 1) != chunk_of(stage[2].key, 1) & !stage[1].data[bypass[1].way].valid;

cover "third key spills at level 1"
  exists l: level_t do stage[l].full & stage[l].spilled & stage[l].spill_level = 1 end;

cover "third key finds its level 2 bucket full"
  stage[2].full & !stage[2].spilled &
  pick_way(stage[2].data, stage[2].parent, chunk_of(stage[2].key, 2), stage[2].fresh) = 2*WAYS;
