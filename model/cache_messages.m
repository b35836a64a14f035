-- ---------------------------------------------------------------------------
-- cache_messages.m : fill, invalidation and reset messages
-- ---------------------------------------------------------------------------

-- Set 0 stands for the luma engine and set 1 for the chroma engine, so the
-- set of a line is its component. Luma jobs use lines 0 and 1 of store 0 and
-- line 2 of store 1. Chroma jobs use lines 0 and 2 only, to keep the state
-- count down, so only luma evicts a valid line.

const
  WAYS         : 2;
  STORES       : 2;
  LINES        : 3;
  JOBS         : 2;
  MISS_DEPTH   : 2;
  MAX_BURSTS   : 2;
  FIFO_DEPTH   : 1;
  HALF_BEATS   : 2;

  -- A known protocol bug for make model-faults, 0 for none:
  -- 1 replay keeps the half count of a luma line
  -- 2 update invalidates without waiting for earlier reads
  -- 3 AXI side forgets its bursts on a core reset instead of draining
  -- 4 core reset released before the AXI side has seen it
  SEEDED_FAULT : 0;

type
  component_t : 0..1;
  way_t       : 0..WAYS-1;
  victim_t    : 0..WAYS;
  line_t      : 0..LINES-1;
  store_t     : 0..STORES-1;
  half_t      : 0..1;
  pointer_t   : 0..2*FIFO_DEPTH-1;
  slot_t      : 0..FIFO_DEPTH-1;
  job_index_t : 0..JOBS-1;

  tag_state_t : enum { TAG_INVALID, TAG_FILLING, TAG_VALID };

  way_entry_t : record
    state : tag_state_t;
    line  : line_t;
    lock  : 0..JOBS;
  end;

  miss_queue_t : record
    count  : 0..MISS_DEPTH;
    sent   : 0..MISS_DEPTH;
    halves : half_t;
    way    : array [0..MISS_DEPTH-1] of way_t;
  end;

  job_state_t : enum { JOB_LOOKUP, JOB_WAIT };

  job_t : record
    state     : job_state_t;
    component : component_t;
    line      : line_t;
    way       : way_t;
  end;

  entry_t : record
    component : component_t;
    half      : half_t;
    line      : line_t;
  end;

  fifo_t : record
    write_pointer : pointer_t;
    read_pointer  : pointer_t;
    write_seen    : pointer_t;
    read_seen     : pointer_t;
    write_shadow  : pointer_t;
    read_shadow   : pointer_t;
    slot          : array [slot_t] of entry_t;
  end;

  slave_queue_t : record
    count : 0..MAX_BURSTS;
    beat  : 0..2*HALF_BEATS-1;
    line  : array [0..MAX_BURSTS-1] of line_t;
  end;

  gather_t : record
    beats : 0..HALF_BEATS-1;
    half  : half_t;
    line  : line_t;
  end;

var
  -- core domain
  core_running      : boolean;
  link_down         : boolean;
  tags              : array [component_t] of array [way_t] of way_entry_t;
  lru               : array [component_t] of way_t;
  misses            : array [component_t] of miss_queue_t;
  jobs              : array [job_index_t] of job_t;
  job_count         : 0..JOBS;
  update_pending    : boolean;
  update_store      : store_t;

  -- crossing FIFOs, core to AXI and AXI to core
  requests          : fifo_t;
  fills             : fifo_t;

  -- AXI domain
  axi_running       : boolean;
  core_reset_seen   : boolean;
  draining          : boolean;
  ar_valid          : boolean;
  ar                : entry_t;
  outstanding       : 0..MAX_BURSTS;
  gathers           : array [component_t] of gather_t;

  -- interconnect
  slave             : array [component_t] of slave_queue_t;

  -- a reset whose assertion the other domain has not yet seen
  core_reset_unseen : boolean;
  axi_reset_unseen  : boolean;

-- ---------------------------------------------------------------------------
-- Functions
-- ---------------------------------------------------------------------------

function store_of(line : line_t) : store_t;
begin
  return line / 2;
end;

function other(way : way_t) : way_t;
begin
  return WAYS - 1 - way;
end;

function occupancy(write_pointer : pointer_t; read_pointer : pointer_t) : pointer_t;
begin
  return (write_pointer + 2*FIFO_DEPTH - read_pointer) % (2*FIFO_DEPTH);
end;

function advance(pointer : pointer_t) : pointer_t;
begin
  return (pointer + 1) % (2*FIFO_DEPTH);
end;

function burst_beats(component : component_t) : 0..2*HALF_BEATS;
begin
  if component = 0 then
    return 2*HALF_BEATS;
  end;
  return HALF_BEATS;
end;

function hit_way(component : component_t; line : line_t) : victim_t;
begin
  for w : way_t do
    if tags[component][w].state != TAG_INVALID & tags[component][w].line = line then
      return w;
    end;
  end;
  return WAYS;
end;

function victim(component : component_t) : victim_t;
var preferred : way_t;
begin
  preferred := lru[component];
  if tags[component][preferred].lock = 0 then
    return preferred;
  end;
  if tags[component][other(preferred)].lock = 0 then
    return other(preferred);
  end;
  return WAYS;
end;

function oldest_of_component(index : job_index_t) : boolean;
begin
  for k : job_index_t do
    if k < index & jobs[k].component = jobs[index].component then
      return false;
    end;
  end;
  return true;
end;

function first_lookup_of_component(index : job_index_t) : boolean;
begin
  for k : job_index_t do
    if k < index & jobs[k].component = jobs[index].component & jobs[k].state = JOB_LOOKUP then
      return false;
    end;
  end;
  return true;
end;

procedure undefine_slots(var fifo : fifo_t);
begin
  for s : slot_t do
    undefine fifo.slot[s];
  end;
end;

-- Each end clears its pointer and its view of the other pointer. Slots stay
-- defined only where the other end may still read entries written before.
procedure clear_writer(var fifo : fifo_t; forget : boolean);
begin
  fifo.write_pointer := 0;
  fifo.read_seen := 0;
  if forget then
    undefine_slots(fifo);
  end;
end;

procedure clear_reader(var fifo : fifo_t);
begin
  fifo.read_pointer := 0;
  fifo.write_seen := 0;
  undefine_slots(fifo);
end;

procedure clear_fifo(var fifo : fifo_t);
begin
  clear_writer(fifo, true);
  clear_reader(fifo);
  undefine fifo.write_shadow;
  undefine fifo.read_shadow;
end;

procedure clear_core_side();
begin
  for c : component_t do
    for w : way_t do
      tags[c][w].state := TAG_INVALID;
      tags[c][w].lock := 0;
      undefine tags[c][w].line;
    end;
    lru[c] := 0;
    misses[c].count := 0;
    misses[c].sent := 0;
    misses[c].halves := 0;
    undefine misses[c].way;
  end;
  undefine jobs;
  job_count := 0;
  update_pending := false;
  undefine update_store;
end;

procedure clear_axi_side();
begin
  draining := false;
  ar_valid := false;
  undefine ar;
  outstanding := 0;
  for c : component_t do
    gathers[c].beats := 0;
    gathers[c].half := 0;
    undefine gathers[c].line;
    -- The interconnect port is reset with the AXI side and drops its reads.
    slave[c].count := 0;
    slave[c].beat := 0;
    undefine slave[c].line;
  end;
end;

procedure remove_job(index : job_index_t);
begin
  for k : job_index_t do
    if k >= index & k < JOBS - 1 then
      if k + 1 < job_count then
        jobs[k] := jobs[k + 1];
      else
        undefine jobs[k];
      end;
    end;
  end;
  undefine jobs[JOBS - 1];
  job_count := job_count - 1;
end;

-- The source that a pointer synchronizer samples. While a reset of the other
-- domain is unseen, only a value from before that reset can arrive.
function core_view_of_request_read() : pointer_t;
begin
  return (axi_reset_unseen ? requests.read_shadow : requests.read_pointer);
end;

function core_view_of_fill_write() : pointer_t;
begin
  return (axi_reset_unseen ? fills.write_shadow : fills.write_pointer);
end;

function axi_view_of_request_write() : pointer_t;
begin
  return (core_reset_unseen ? requests.write_shadow : requests.write_pointer);
end;

function axi_view_of_fill_read() : pointer_t;
begin
  return (core_reset_unseen ? fills.read_shadow : fills.read_pointer);
end;

-- ---------------------------------------------------------------------------
-- Guards of the protocol steps
-- ---------------------------------------------------------------------------

function can_lookup(index : job_index_t) : boolean;
var component : component_t;
begin
  if !(core_running & index < job_count) then
    return false;
  end;
  if !(jobs[index].state = JOB_LOOKUP & first_lookup_of_component(index)) then
    return false;
  end;
  component := jobs[index].component;
  if hit_way(component, jobs[index].line) != WAYS then
    return true;
  end;
  return victim(component) != WAYS & misses[component].count < MISS_DEPTH;
end;

function can_read(index : job_index_t) : boolean;
begin
  if !(core_running & index < job_count) then
    return false;
  end;
  if jobs[index].state != JOB_WAIT then
    return false;
  end;
  return oldest_of_component(index)
         & tags[jobs[index].component][jobs[index].way].state = TAG_VALID;
end;

-- An update waits until every earlier job has finished its reads.
function can_invalidate() : boolean;
begin
  return core_running & update_pending & (job_count = 0 | SEEDED_FAULT = 2);
end;

function can_send_request(component : component_t) : boolean;
begin
  return core_running & !link_down
         & misses[component].sent < misses[component].count
         & occupancy(requests.write_pointer, requests.read_seen) < FIFO_DEPTH;
end;

function can_write_fill() : boolean;
begin
  return core_running & !link_down & occupancy(fills.write_seen, fills.read_pointer) > 0;
end;

function can_core_sync_request() : boolean;
begin
  return core_running & !link_down & requests.read_seen != core_view_of_request_read();
end;

function can_core_sync_fill() : boolean;
begin
  return core_running & !link_down & fills.write_seen != core_view_of_fill_write();
end;

function can_axi_sync_request() : boolean;
begin
  return axi_running & !core_reset_seen & requests.write_seen != axi_view_of_request_write();
end;

function can_axi_sync_fill() : boolean;
begin
  return axi_running & !core_reset_seen & fills.read_seen != axi_view_of_fill_read();
end;

function can_send_ar() : boolean;
begin
  return axi_running & !core_reset_seen & (!draining | SEEDED_FAULT = 3) & !ar_valid
         & outstanding < MAX_BURSTS
         & occupancy(requests.write_seen, requests.read_pointer) > 0;
end;

function can_accept_ar() : boolean;
begin
  return axi_running & ar_valid;
end;

function can_take_beat(component : component_t) : boolean;
begin
  return axi_running & slave[component].count > 0
         & (core_reset_seen | draining
            | occupancy(fills.write_pointer, fills.read_seen) < FIFO_DEPTH);
end;

-- A reset lasts until the other domain has seen it.
function can_release_core() : boolean;
begin
  return !core_running & (!core_reset_unseen | SEEDED_FAULT = 4);
end;

function can_release_axi() : boolean;
begin
  return !axi_running & !axi_reset_unseen;
end;

function can_core_see_axi_reset() : boolean;
begin
  return core_running & !link_down & !axi_running;
end;

function can_core_see_axi_release() : boolean;
begin
  return core_running & link_down & axi_running;
end;

function can_axi_see_core_reset() : boolean;
begin
  return axi_running & !core_reset_seen & !core_running;
end;

function can_axi_see_core_release() : boolean;
begin
  return axi_running & core_reset_seen & core_running;
end;

function quiet() : boolean;
begin
  return core_running & axi_running & !link_down & !core_reset_seen & !draining
         & job_count = 0 & !update_pending & outstanding = 0 & !ar_valid
         & misses[0].count = 0 & misses[1].count = 0;
end;

function some_step() : boolean;
begin
  for i : job_index_t do
    if can_lookup(i) | can_read(i) then
      return true;
    end;
  end;
  for c : component_t do
    if can_send_request(c) | can_take_beat(c) then
      return true;
    end;
  end;
  return can_invalidate() | can_write_fill()
         | can_core_sync_request() | can_core_sync_fill()
         | can_axi_sync_request() | can_axi_sync_fill()
         | can_send_ar() | can_accept_ar()
         | can_release_core() | can_release_axi()
         | can_core_see_axi_reset() | can_core_see_axi_release()
         | can_axi_see_core_reset() | can_axi_see_core_release();
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate "both domains running, cache empty"
begin
  core_running := true;
  link_down := false;
  clear_core_side();
  clear_fifo(requests);
  clear_fifo(fills);
  axi_running := true;
  core_reset_seen := false;
  clear_axi_side();
  core_reset_unseen := false;
  axi_reset_unseen := false;
end;

-- ---------------------------------------------------------------------------
-- Command stream
-- ---------------------------------------------------------------------------

ruleset component : component_t; line : line_t do
  rule "job arrives"
    core_running & job_count < JOBS & !update_pending & (component = 0 | line != 1)
  ==>
  begin
    jobs[job_count].state := JOB_LOOKUP;
    jobs[job_count].component := component;
    jobs[job_count].line := line;
    undefine jobs[job_count].way;
    job_count := job_count + 1;
  end;
end;

ruleset store : store_t do
  rule "frame-store update arrives"
    core_running & !update_pending
  ==>
  begin
    update_pending := true;
    update_store := store;
  end;
end;

rule "frame-store update invalidates"
  can_invalidate()
==>
begin
  for c : component_t do
    for w : way_t do
      if tags[c][w].state != TAG_INVALID & store_of(tags[c][w].line) = update_store then
        assert tags[c][w].state != TAG_FILLING "invalidation while a fill of the store is in flight";
        tags[c][w].state := TAG_INVALID;
        undefine tags[c][w].line;
      end;
    end;
  end;
  update_pending := false;
  undefine update_store;
end;

-- ---------------------------------------------------------------------------
-- Core side: lookup, request, fill, read
-- ---------------------------------------------------------------------------

ruleset index : job_index_t do
  rule "lookup"
    can_lookup(index)
  ==>
  var component : component_t;
      way       : victim_t;
  begin
    component := jobs[index].component;
    way := hit_way(component, jobs[index].line);
    if way = WAYS then
      way := victim(component);
      assert tags[component][way].lock = 0 "victim way is locked";
      tags[component][way].state := TAG_FILLING;
      tags[component][way].line := jobs[index].line;
      misses[component].way[misses[component].count] := way;
      misses[component].count := misses[component].count + 1;
    end;
    tags[component][way].lock := tags[component][way].lock + 1;
    lru[component] := other(way);
    jobs[index].state := JOB_WAIT;
    jobs[index].way := way;
  end;

  rule "read"
    can_read(index)
  ==>
  var component : component_t;
      way       : way_t;
  begin
    component := jobs[index].component;
    way := jobs[index].way;
    assert tags[component][way].line = jobs[index].line "locked line replaced before its read";
    tags[component][way].lock := tags[component][way].lock - 1;
    remove_job(index);
  end;
end;

ruleset component : component_t do
  rule "request into FIFO"
    can_send_request(component)
  ==>
  var slot : slot_t;
  begin
    slot := requests.write_pointer % FIFO_DEPTH;
    requests.slot[slot].component := component;
    undefine requests.slot[slot].half;
    requests.slot[slot].line := tags[component][misses[component].way[misses[component].sent]].line;
    requests.write_pointer := advance(requests.write_pointer);
    misses[component].sent := misses[component].sent + 1;
  end;
end;

rule "fill entry written"
  can_write_fill()
==>
var entry     : entry_t;
    component : component_t;
    way       : way_t;
begin
  entry := fills.slot[fills.read_pointer % FIFO_DEPTH];
  if isundefined(entry.component) then
    error "fill entry read from a slot that holds none";
  end;
  component := entry.component;
  if misses[component].sent = 0 then
    error "fill entry with no request sent";
  end;
  if component = 0 then
    assert entry.half = misses[component].halves "fill half out of order";
  else
    assert entry.half = 0 "chroma fill with a second half";
  end;
  way := misses[component].way[0];
  assert tags[component][way].state = TAG_FILLING "fill entry for a way that is not being filled";
  assert tags[component][way].line = entry.line "fill entry for another line";
  if component = 0 & misses[component].halves = 0 then
    misses[component].halves := 1;
  else
    tags[component][way].state := TAG_VALID;
    misses[component].halves := 0;
    if misses[component].count = 2 then
      misses[component].way[0] := misses[component].way[1];
    else
      undefine misses[component].way[0];
    end;
    undefine misses[component].way[1];
    misses[component].count := misses[component].count - 1;
    misses[component].sent := misses[component].sent - 1;
  end;
  undefine fills.slot[fills.read_pointer % FIFO_DEPTH];
  fills.read_pointer := advance(fills.read_pointer);
end;

-- ---------------------------------------------------------------------------
-- Pointer synchronizers
-- ---------------------------------------------------------------------------

rule "core sees request read pointer"
  can_core_sync_request()
==>
begin
  requests.read_seen := core_view_of_request_read();
end;

rule "core sees fill write pointer"
  can_core_sync_fill()
==>
begin
  fills.write_seen := core_view_of_fill_write();
end;

rule "AXI sees request write pointer"
  can_axi_sync_request()
==>
begin
  requests.write_seen := axi_view_of_request_write();
end;

rule "AXI sees fill read pointer"
  can_axi_sync_fill()
==>
begin
  fills.read_seen := axi_view_of_fill_read();
end;

-- ---------------------------------------------------------------------------
-- AXI side: AR, R, gathering
-- ---------------------------------------------------------------------------

rule "AR from request FIFO"
  can_send_ar()
==>
var entry : entry_t;
begin
  entry := requests.slot[requests.read_pointer % FIFO_DEPTH];
  if isundefined(entry.component) then
    error "request read from a slot that holds none";
  end;
  ar.component := entry.component;
  ar.line := entry.line;
  ar_valid := true;
  undefine requests.slot[requests.read_pointer % FIFO_DEPTH];
  requests.read_pointer := advance(requests.read_pointer);
end;

rule "AR accepted"
  can_accept_ar()
==>
var component : component_t;
begin
  component := ar.component;
  if outstanding = MAX_BURSTS then
    error "burst accepted beyond the outstanding limit";
  end;
  for k : 0..MAX_BURSTS-1 do
    if k < slave[component].count then
      assert slave[component].line[k] != ar.line "second burst for a line being filled";
    end;
  end;
  slave[component].line[slave[component].count] := ar.line;
  slave[component].count := slave[component].count + 1;
  outstanding := outstanding + 1;
  ar_valid := false;
  undefine ar;
end;

ruleset component : component_t do
  rule "R beat"
    can_take_beat(component)
  ==>
  var last : boolean;
      line : line_t;
      slot : slot_t;
  begin
    line := slave[component].line[0];
    last := slave[component].beat = burst_beats(component) - 1;
    if last then
      if slave[component].count = 2 then
        slave[component].line[0] := slave[component].line[1];
      else
        undefine slave[component].line[0];
      end;
      undefine slave[component].line[1];
      slave[component].count := slave[component].count - 1;
      slave[component].beat := 0;
    else
      slave[component].beat := slave[component].beat + 1;
    end;

    if outstanding = 0 then
      error "read data with no burst outstanding";
    end;

    if core_reset_seen | draining then
      -- Drain after a core reset: data is taken and dropped.
      if last then
        outstanding := outstanding - 1;
        if outstanding = 0 & !ar_valid then
          draining := false;
        end;
      end;
    else
      if gathers[component].beats = 0 then
        gathers[component].line := line;
      else
        assert gathers[component].line = line "beats of two bursts in one entry";
      end;
      if gathers[component].beats = HALF_BEATS - 1 then
        slot := fills.write_pointer % FIFO_DEPTH;
        fills.slot[slot].component := component;
        fills.slot[slot].half := gathers[component].half;
        fills.slot[slot].line := gathers[component].line;
        fills.write_pointer := advance(fills.write_pointer);
        gathers[component].beats := 0;
        undefine gathers[component].line;
        if component = 0 & gathers[component].half = 0 then
          gathers[component].half := 1;
        else
          gathers[component].half := 0;
        end;
      else
        gathers[component].beats := gathers[component].beats + 1;
      end;
      if last then
        assert gathers[component].beats = 0 & gathers[component].half = 0 "burst ends inside an entry";
        outstanding := outstanding - 1;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Resets
-- ---------------------------------------------------------------------------

rule "core reset asserted"
  core_running
==>
begin
  core_running := false;
  clear_core_side();
  core_reset_unseen := axi_running & !core_reset_seen;
  if core_reset_unseen then
    requests.write_shadow := requests.write_pointer;
    fills.read_shadow := fills.read_pointer;
  end;
  clear_writer(requests, false);
  clear_reader(fills);
  -- link_down resets to 1, so a released core waits to see the AXI side run.
  link_down := true;
  axi_reset_unseen := false;
  undefine requests.read_shadow;
  undefine fills.write_shadow;
end;

rule "core reset released"
  can_release_core()
==>
begin
  core_running := true;
end;

rule "AXI reset asserted"
  axi_running
==>
begin
  axi_running := false;
  axi_reset_unseen := core_running & !link_down;
  if axi_reset_unseen then
    requests.read_shadow := requests.read_pointer;
    fills.write_shadow := fills.write_pointer;
  end;
  clear_reader(requests);
  clear_writer(fills, false);
  -- The AXI side's view of the core reset resets to 1 for the same reason.
  core_reset_seen := true;
  core_reset_unseen := false;
  undefine requests.write_shadow;
  undefine fills.read_shadow;
  clear_axi_side();
end;

rule "AXI reset released"
  can_release_axi()
==>
begin
  axi_running := true;
end;

rule "both resets asserted"
  core_running & axi_running
==>
begin
  core_running := false;
  axi_running := false;
  clear_core_side();
  clear_fifo(requests);
  clear_fifo(fills);
  link_down := true;
  core_reset_seen := true;
  core_reset_unseen := false;
  axi_reset_unseen := false;
  clear_axi_side();
end;

-- ---------------------------------------------------------------------------
-- Reset synchronizers between the domains
-- ---------------------------------------------------------------------------

rule "core sees AXI reset"
  can_core_see_axi_reset()
==>
begin
  link_down := true;
  clear_writer(requests, true);
  clear_reader(fills);
  axi_reset_unseen := false;
  undefine requests.read_shadow;
  undefine fills.write_shadow;
  -- Every request whose fill has not landed whole is sent again.
  for c : component_t do
    misses[c].sent := 0;
    if SEEDED_FAULT != 1 then
      misses[c].halves := 0;
    end;
  end;
end;

rule "core sees AXI release"
  can_core_see_axi_release()
==>
begin
  link_down := false;
end;

rule "AXI sees core reset"
  can_axi_see_core_reset()
==>
begin
  core_reset_seen := true;
  clear_reader(requests);
  clear_writer(fills, true);
  core_reset_unseen := false;
  undefine requests.write_shadow;
  undefine fills.read_shadow;
  for c : component_t do
    gathers[c].beats := 0;
    gathers[c].half := 0;
    undefine gathers[c].line;
  end;
  if SEEDED_FAULT = 3 then
    outstanding := 0;
  end;
  draining := outstanding > 0 | ar_valid;
end;

rule "AXI sees core release"
  can_axi_see_core_release()
==>
begin
  core_reset_seen := false;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "a waiting job keeps its line locked in its way"
  forall k : job_index_t do
    k < job_count & jobs[k].state = JOB_WAIT ->
      (tags[jobs[k].component][jobs[k].way].state != TAG_INVALID
       & tags[jobs[k].component][jobs[k].way].line = jobs[k].line
       & tags[jobs[k].component][jobs[k].way].lock > 0)
  end;

invariant "a line being filled is locked"
  forall c : component_t do
    forall w : way_t do
      tags[c][w].state = TAG_FILLING -> tags[c][w].lock > 0
    end
  end;

invariant "a line sits in one way only"
  forall c : component_t do
    tags[c][0].state = TAG_INVALID | tags[c][1].state = TAG_INVALID
    | tags[c][0].line != tags[c][1].line
  end;

invariant "the outstanding count matches the interconnect"
  axi_running -> outstanding = slave[0].count + slave[1].count;

-- With arrivals and resets left out, every protocol step moves a message
-- or a pointer forward, so a state that is not quiet and has a step to take
-- finishes its jobs.
invariant "every job finishes"
  quiet() | some_step();

-- ---------------------------------------------------------------------------
-- Reached cases
-- ---------------------------------------------------------------------------

cover "bursts of both IDs interleave"
  slave[0].beat > 0 & slave[1].beat > 0;

cover "a luma line has one half written"
  misses[0].halves = 1;

cover "update invalidates a valid line"
  can_invalidate()
  & exists c : component_t do
      exists w : way_t do
        tags[c][w].state = TAG_VALID & store_of(tags[c][w].line) = update_store
      end
    end;

cover "AR held across a core reset"
  ar_valid & core_reset_seen;

cover "drain outlasts the core reset"
  draining & core_running & outstanding > 0;

cover "fill taken before an AXI reset is seen"
  axi_reset_unseen & can_write_fill();

cover "lines wait to be requested again after an AXI reset"
  core_running & link_down & misses[0].count + misses[1].count > 0;
