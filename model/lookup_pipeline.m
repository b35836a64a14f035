-- ---------------------------------------------------------------------------
-- lookup_pipeline.m : cycle model of the cache lookup pipeline
-- ---------------------------------------------------------------------------

-- One engine. A lookup presents its set to the tag RAM (start), holds the
-- word read at that edge (read stage), compares in the next cycle (compare
-- stage) and, on a miss, writes the word back in a cycle of its own (write
-- stage). Every rule firing is one clock cycle.

const
  SETS          : 2;
  WAYS          : 2;
  TAGS          : 3;
  JOBS          : 2;
  JOB_LINES     : 2;
  MISS_DEPTH    : 2;
  LOCK_MAX      : JOBS * JOB_LINES;

  -- A known protocol bug for make model-faults, 0 for none:
  -- 1 start skips the set compare with older lookups
  -- 2 start compares with the read stage only
  -- 3 victim chosen by LRU alone, ignoring locks
  -- 4 a lookup leaves its own way as the LRU way
  SEEDED_FAULT  : 0;

type
  set_t        : 0..SETS-1;
  way_t        : 0..WAYS-1;
  victim_t     : 0..WAYS;
  tag_t        : 0..TAGS-1;
  job_index_t  : 0..JOBS-1;
  line_index_t : 0..JOB_LINES-1;
  line_count_t : 0..JOB_LINES;

  -- Set and tag of a line, numbered set * TAGS + tag.
  line_t       : 0..SETS*TAGS-1;
  line_or_none : 0..SETS*TAGS;

  way_tag_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  word_t : array [way_t] of way_tag_t;

  job_t : record
    count  : line_count_t;
    started : line_count_t;
    looked : line_count_t;
    line   : array [line_index_t] of line_t;
    way    : array [line_index_t] of way_t;
  end;

  stage_t : record
    valid : boolean;
    job   : job_index_t;
    index : line_index_t;
    word  : word_t;
  end;

  write_stage_t : record
    valid : boolean;
    set   : set_t;
    word  : word_t;
  end;

  miss_t : record
    set : set_t;
    way : way_t;
    tag : tag_t;
  end;

var
  -- tag RAM, one word of both ways a set
  tag_ram     : array [set_t] of word_t;

  -- flop tables, read in the compare cycle and written at its end
  lru         : array [set_t] of way_t;
  lock        : array [set_t] of array [way_t] of 0..LOCK_MAX;
  pending     : array [set_t] of array [way_t] of boolean;

  -- ghost contents of the data banks
  bank_line   : array [set_t] of array [way_t] of tag_t;

  jobs        : array [job_index_t] of job_t;
  job_count   : 0..JOBS;

  read_stage    : stage_t;
  compare_stage : stage_t;
  write_stage   : write_stage_t;

  misses      : array [0..MISS_DEPTH-1] of miss_t;
  miss_count  : 0..MISS_DEPTH;

-- ---------------------------------------------------------------------------
-- Functions
-- ---------------------------------------------------------------------------

function set_of(line : line_t) : set_t;
begin
  return line / TAGS;
end;

function tag_of(line : line_t) : tag_t;
begin
  return line % TAGS;
end;

function other(way : way_t) : way_t;
begin
  return WAYS - 1 - way;
end;

function stage_line(stage : stage_t) : line_t;
begin
  return jobs[stage.job].line[stage.index];
end;

-- The tag word of a set once the write in flight has landed.
function current_word(set : set_t) : word_t;
begin
  if write_stage.valid & write_stage.set = set then
    return write_stage.word;
  end;
  return tag_ram[set];
end;

function holds(set : set_t; way : way_t; tag : tag_t) : boolean;
var word : word_t;
begin
  word := current_word(set);
  return word[way].valid & word[way].tag = tag;
end;

function match(word : word_t; tag : tag_t) : victim_t;
begin
  for w : way_t do
    if word[w].valid & word[w].tag = tag then
      return w;
    end;
  end;
  return WAYS;
end;

function victim(set : set_t) : victim_t;
var preferred : way_t;
begin
  preferred := lru[set];
  if lock[set][preferred] = 0 | SEEDED_FAULT = 3 then
    return preferred;
  end;
  if lock[set][other(preferred)] = 0 then
    return other(preferred);
  end;
  return WAYS;
end;

-- The first job with a line not yet started.
function start_job() : 0..JOBS;
begin
  for j : job_index_t do
    if j < job_count & jobs[j].started < jobs[j].count then
      return j;
    end;
  end;
  return JOBS;
end;

-- A lookup waits while either of the two older lookups in the pipeline has
-- its set, and while a tag write holds the port.
function start_blocked(set : set_t) : boolean;
begin
  if write_stage.valid then
    return true;
  end;
  if SEEDED_FAULT = 1 then
    return false;
  end;
  if read_stage.valid & set_of(stage_line(read_stage)) = set then
    return true;
  end;
  if SEEDED_FAULT = 2 then
    return false;
  end;
  return compare_stage.valid & set_of(stage_line(compare_stage)) = set;
end;

function compare_stalls() : boolean;
var line : line_t;
begin
  if !compare_stage.valid then
    return false;
  end;
  line := stage_line(compare_stage);
  if match(compare_stage.word, tag_of(line)) != WAYS then
    return false;
  end;
  return victim(set_of(line)) = WAYS | miss_count = MISS_DEPTH;
end;

function job_can_read() : boolean;
var line : line_t;
begin
  if job_count = 0 then
    return false;
  end;
  if jobs[0].looked < jobs[0].count then
    return false;
  end;
  for k : line_index_t do
    if k < jobs[0].count then
      line := jobs[0].line[k];
      if pending[set_of(line)][jobs[0].way[k]] then
        return false;
      end;
    end;
  end;
  return true;
end;

function start_possible() : boolean;
var job : 0..JOBS;
begin
  job := start_job();
  if job = JOBS then
    return false;
  end;
  if read_stage.valid & compare_stalls() then
    return false;
  end;
  return !start_blocked(set_of(jobs[job].line[jobs[job].started]));
end;

function quiet() : boolean;
begin
  return job_count = 0 & !read_stage.valid & !compare_stage.valid & !write_stage.valid
         & miss_count = 0;
end;

-- Something moves in this cycle whatever the fill does, or a fill is due.
function progress_possible() : boolean;
begin
  return job_can_read() | miss_count > 0 | write_stage.valid
         | (compare_stage.valid & !compare_stalls())
         | (read_stage.valid & !compare_stage.valid)
         | start_possible();
end;

procedure retire_job();
begin
  for j : job_index_t do
    if j < JOBS - 1 then
      if j + 1 < job_count then
        jobs[j] := jobs[j + 1];
      else
        undefine jobs[j];
      end;
    end;
  end;
  undefine jobs[JOBS - 1];
  job_count := job_count - 1;
end;

procedure empty_stage(var stage : stage_t);
begin
  stage.valid := false;
  undefine stage.job;
  undefine stage.index;
  undefine stage.word;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate "cache empty"
begin
  for s : set_t do
    for w : way_t do
      tag_ram[s][w].valid := false;
      undefine tag_ram[s][w].tag;
      lock[s][w] := 0;
      pending[s][w] := false;
      undefine bank_line[s][w];
    end;
    lru[s] := 0;
  end;
  undefine jobs;
  job_count := 0;
  empty_stage(read_stage);
  empty_stage(compare_stage);
  write_stage.valid := false;
  undefine write_stage.set;
  undefine write_stage.word;
  undefine misses;
  miss_count := 0;
end;

-- ---------------------------------------------------------------------------
-- One clock cycle
-- ---------------------------------------------------------------------------

-- arrival: a new job of one or two lines (second line SETS*TAGS for none)
-- fill: the oldest outstanding fill lands at the end of this cycle
ruleset arrival : 0..1; first : line_t; second : line_or_none; fill : boolean do
  rule "cycle"
    (arrival = 1 ? job_count < JOBS : (first = 0 & second = SETS*TAGS))
    & (fill -> miss_count > 0)
  ==>
  var reading      : boolean;
      compare_done : boolean;
      read_next    : stage_t;
      compare_next : stage_t;
      write_next   : write_stage_t;
      line         : line_t;
      set          : set_t;
      tag          : tag_t;
      way          : victim_t;
      word         : word_t;
      job          : 0..JOBS;
      lock_next    : array [set_t] of array [way_t] of 0..LOCK_MAX;
      pending_next : array [set_t] of array [way_t] of boolean;
  begin
    lock_next := lock;
    pending_next := pending;
    read_next := read_stage;
    compare_next := compare_stage;
    write_next.valid := false;
    undefine write_next.set;
    undefine write_next.word;

    -- Bank reads of the oldest job
    reading := job_can_read();
    if reading then
      for k : line_index_t do
        if k < jobs[0].count then
          line := jobs[0].line[k];
          set := set_of(line);
          way := jobs[0].way[k];
          assert holds(set, way, tag_of(line)) "locked line replaced before its read";
          assert !isundefined(bank_line[set][way]) "read of a way whose fill never landed";
          assert bank_line[set][way] = tag_of(line) "read returns another line's data";
          lock_next[set][way] := lock_next[set][way] - 1;
        end;
      end;
    end;

    -- Fill of the oldest miss
    if fill then
      set := misses[0].set;
      way := misses[0].way;
      assert pending[set][way] "fill for a way with no fill pending";
      assert holds(set, way, misses[0].tag) "fill lands in a way that holds another line";
      bank_line[set][way] := misses[0].tag;
      pending_next[set][way] := false;
      misses[0] := misses[1];
      undefine misses[1];
      miss_count := miss_count - 1;
    end;

    -- Tag write
    if write_stage.valid then
      tag_ram[write_stage.set] := write_stage.word;
    end;

    -- Compare
    compare_done := false;
    if compare_stage.valid & !compare_stalls() then
      line := stage_line(compare_stage);
      set := set_of(line);
      tag := tag_of(line);
      way := match(compare_stage.word, tag);
      if way = WAYS then
        way := victim(set);
        assert lock[set][way] = 0 & !pending[set][way] "victim way is locked";
        for w : way_t do
          assert !holds(set, w, tag) "second miss on a line already in the set";
        end;
        for k : 0..MISS_DEPTH-1 do
          if k < miss_count then
            assert !(misses[k].set = set & misses[k].tag = tag)
              "second request for a line being filled";
          end;
        end;
        word := compare_stage.word;
        word[way].valid := true;
        word[way].tag := tag;
        write_next.valid := true;
        write_next.set := set;
        write_next.word := word;
        pending_next[set][way] := true;
        undefine bank_line[set][way];
        misses[miss_count].set := set;
        misses[miss_count].way := way;
        misses[miss_count].tag := tag;
        miss_count := miss_count + 1;
      end;
      lock_next[set][way] := lock_next[set][way] + 1;
      if SEEDED_FAULT = 4 then
        lru[set] := way;
      else
        lru[set] := other(way);
      end;
      jobs[compare_stage.job].way[compare_stage.index] := way;
      jobs[compare_stage.job].looked := jobs[compare_stage.job].looked + 1;
      compare_done := true;
      empty_stage(compare_next);
    end;

    -- Read stage into compare
    if read_stage.valid & (!compare_stage.valid | compare_done) then
      compare_next := read_stage;
      empty_stage(read_next);
    end;

    -- Start a lookup, read at the end of this cycle
    job := start_job();
    if job != JOBS & !read_next.valid then
      line := jobs[job].line[jobs[job].started];
      if !start_blocked(set_of(line)) then
        read_next.valid := true;
        read_next.job := job;
        read_next.index := jobs[job].started;
        read_next.word := tag_ram[set_of(line)];
        jobs[job].started := jobs[job].started + 1;
      end;
    end;

    lock := lock_next;
    pending := pending_next;
    read_stage := read_next;
    compare_stage := compare_next;
    write_stage := write_next;

    -- Retire the job that read, so stage job numbers move down
    if reading then
      retire_job();
      if read_stage.valid then
        read_stage.job := read_stage.job - 1;
      end;
      if compare_stage.valid then
        compare_stage.job := compare_stage.job - 1;
      end;
    end;

    -- New job from the mapper
    if arrival = 1 & job_count < JOBS then
      jobs[job_count].count := (second = SETS*TAGS ? 1 : 2);
      jobs[job_count].started := 0;
      jobs[job_count].looked := 0;
      jobs[job_count].line[0] := first;
      if second != SETS*TAGS then
        jobs[job_count].line[1] := second;
      else
        undefine jobs[job_count].line[1];
      end;
      undefine jobs[job_count].way;
      job_count := job_count + 1;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "a locked way keeps the line of its lookup"
  forall j : job_index_t do
    forall k : line_index_t do
      (j < job_count & k < jobs[j].looked) ->
        (holds(set_of(jobs[j].line[k]), jobs[j].way[k], tag_of(jobs[j].line[k]))
         & lock[set_of(jobs[j].line[k])][jobs[j].way[k]] > 0)
    end
  end;

invariant "a way being filled is locked"
  forall s : set_t do
    forall w : way_t do
      pending[s][w] -> lock[s][w] > 0
    end
  end;

invariant "a line sits in one way only"
  forall s : set_t do
    forall t : tag_t do
      !(holds(s, 0, t) & holds(s, 1, t))
    end
  end;

-- A stalled cycle changes nothing, and every other cycle moves a lookup,
-- a read or a fill forward, so this is enough for every job to finish.
-- The second choice of the victim rule, the other way when the LRU way is
-- locked, would decide a miss only in this state.
invariant "no compare finds the LRU way locked and the other way free"
  compare_stage.valid ->
    !(lock[set_of(stage_line(compare_stage))][lru[set_of(stage_line(compare_stage))]] > 0
      & lock[set_of(stage_line(compare_stage))][other(lru[set_of(stage_line(compare_stage))])] = 0);

invariant "every job finishes"
  quiet() | progress_possible();

-- ---------------------------------------------------------------------------
-- Reached cases
-- ---------------------------------------------------------------------------

cover "compare waits with both ways locked"
  compare_stalls() & victim(set_of(stage_line(compare_stage))) = WAYS;

cover "start waits on an older lookup of its set"
  start_job() != JOBS & !write_stage.valid & !(read_stage.valid & compare_stalls())
  & start_blocked(set_of(jobs[start_job()].line[jobs[start_job()].started]));

cover "lookup hits a line whose fill is pending"
  compare_stage.valid
  & match(compare_stage.word, tag_of(stage_line(compare_stage))) != WAYS
  & pending[set_of(stage_line(compare_stage))][match(compare_stage.word, tag_of(stage_line(compare_stage)))];

cover "miss evicts a valid line"
  compare_stage.valid & !compare_stalls()
  & match(compare_stage.word, tag_of(stage_line(compare_stage))) = WAYS
  & compare_stage.word[victim(set_of(stage_line(compare_stage)))].valid;
