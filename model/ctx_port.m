-- Context port protocol

const
  NUM_WAYS: 2;
  NUM_CONTEXTS: 3;
  NUM_QUEUES: 3;
  QUEUE_WORK: 2;
  HOLD_LIMIT: 1;
  NUM_SLOTS: 3;
  HELD_SLOTS: 2;
  NUM_PENDING: 2;
  SEQ_RANGE: 3;
  CHANNEL_DEPTH: 2;

type
  way_t: scalarset(NUM_WAYS);
  context_t: scalarset(NUM_CONTEXTS);
  queue_t: scalarset(NUM_QUEUES);
  -- a copy of a sequence number is kept as its lag behind the destination's next number
  seq_t: 0..SEQ_RANGE-1;
  work_t: 0..QUEUE_WORK;
  refs_t: 0..NUM_SLOTS;
  pending_t: 0..NUM_PENDING;
  depth_t: 0..CHANNEL_DEPTH;

  way_state_t: enum { INVALID, FILLING, VALID };

  way_rec: record
    state: way_state_t;
    tag: context_t;
    seq: seq_t;
    dirty: boolean;
    refs: refs_t;
    held: boolean;          -- a held descriptor was bound since refs was last zero
    pending: pending_t;
  end;

  queue_rec: record
    dest: context_t;
    posted: work_t;         -- released, not yet fetched
    posted_held: work_t;    -- held, not yet fetched
    buffered: work_t;       -- released, in the descriptor buffer
    buffered_held: work_t;  -- held, in the descriptor buffer
    way: way_t;             -- way of dest while anything is buffered
  end;

  tracker_state_t: enum { IDLE, SEND_WRITEBACK, SEND_FILL, WAIT_FILL };

  tracker_rec: record
    state: tracker_state_t;
    way: way_t;
    ctx: context_t;
    victim: context_t;
    victim_seq: seq_t;
  end;

  request_rec: record
    write: boolean;
    ctx: context_t;
    data: seq_t;
  end;

var
  ways: array [way_t] of way_rec;
  queues: array [queue_t] of queue_rec;
  tracker: tracker_rec;
  channel: array [0..CHANNEL_DEPTH-1] of request_rec;
  channel_count: depth_t;
  response_valid: boolean;
  response_data: seq_t;
  memory: array [context_t] of seq_t;

  -- software stops ringing and releasing, not part of the design
  software_paused: boolean;

-- Helpers

function queue_work(q: queue_t): 0..4*QUEUE_WORK;
begin
  return queues[q].posted + queues[q].posted_held + queues[q].buffered + queues[q].buffered_held;
end;

function slots_used(): 0..NUM_QUEUES*QUEUE_WORK;
var n: 0..NUM_QUEUES*QUEUE_WORK;
begin
  n := 0;
  for q: queue_t do n := n + queues[q].buffered + queues[q].buffered_held; end;
  return n;
end;

function held_slots_used(): 0..NUM_QUEUES*QUEUE_WORK;
var n: 0..NUM_QUEUES*QUEUE_WORK;
begin
  n := 0;
  for q: queue_t do n := n + queues[q].buffered_held; end;
  return n;
end;

function pending_used(): 0..NUM_WAYS*NUM_PENDING;
var n: 0..NUM_WAYS*NUM_PENDING;
begin
  n := 0;
  for w: way_t do n := n + ways[w].pending; end;
  return n;
end;

function evictable(w: way_t): boolean;
begin
  return ways[w].state = INVALID
         | (ways[w].state = VALID & ways[w].refs = 0 & ways[w].pending = 0);
end;

function evictable_count(): 0..NUM_WAYS;
var n: 0..NUM_WAYS;
begin
  n := 0;
  for w: way_t do if evictable(w) then n := n + 1; end; end;
  return n;
end;

function unpinned_count(): 0..NUM_WAYS;
var n: 0..NUM_WAYS;
begin
  n := 0;
  for w: way_t do if !ways[w].held then n := n + 1; end; end;
  return n;
end;

-- a held fetch never takes the last evictable way nor the last way without held descriptors
function held_fetch_allowed(w: way_t): boolean;
begin
  return (!evictable(w) | evictable_count() > 1)
         & (ways[w].held | unpinned_count() > 1);
end;

function resident(c: context_t): boolean;
begin
  return exists w: way_t do ways[w].state != INVALID & ways[w].tag = c end;
end;

function has_free_way(): boolean;
begin
  return exists w: way_t do ways[w].state = INVALID end;
end;

-- the next fetch of a queue is held once its released descriptors are fetched
function fetch_is_held(q: queue_t): boolean;
begin
  return queues[q].posted = 0;
end;

function can_fetch(q: queue_t): boolean;
begin
  if queues[q].posted + queues[q].posted_held = 0 then return false; end;
  if slots_used() >= NUM_SLOTS then return false; end;
  if fetch_is_held(q) & held_slots_used() >= HELD_SLOTS then return false; end;
  return true;
end;

-- value that a fill of c would return after every queued request
function latest_in_memory(c: context_t): seq_t;
var value: seq_t;
begin
  value := memory[c];
  for i: 0..CHANNEL_DEPTH-1 do
    if i < channel_count then
      if channel[i].write & channel[i].ctx = c then value := channel[i].data; end;
    end;
  end;
  if tracker.state = SEND_WRITEBACK & tracker.victim = c then value := tracker.victim_seq; end;
  return value;
end;

function buffered_on(w: way_t): 0..NUM_QUEUES*QUEUE_WORK;
var n: 0..NUM_QUEUES*QUEUE_WORK;
begin
  n := 0;
  for q: queue_t do
    if queues[q].buffered + queues[q].buffered_held > 0 then
      if queues[q].way = w then n := n + queues[q].buffered + queues[q].buffered_held; end;
    end;
  end;
  return n;
end;

function latest_seq_agrees(c: context_t): boolean;
begin
  for w: way_t do
    if ways[w].state = VALID & ways[w].tag = c then return ways[w].seq = 0; end;
  end;
  return latest_in_memory(c) = 0;
end;

function released_done(): boolean;
begin
  return (forall q: queue_t do queues[q].posted = 0 & queues[q].buffered = 0 end)
         & pending_used() = 0;
end;

function all_done(): boolean;
begin
  return (forall q: queue_t do queue_work(q) = 0 end)
         & pending_used() = 0 & tracker.state = IDLE & channel_count = 0 & !response_valid;
end;

procedure push_request(write: boolean; c: context_t; data: seq_t);
begin
  assert channel_count < CHANNEL_DEPTH "context request channel overflow";
  channel[channel_count].write := write;
  channel[channel_count].ctx := c;
  if write then channel[channel_count].data := data; else undefine channel[channel_count].data; end;
  channel_count := channel_count + 1;
end;

procedure pop_request();
begin
  for i: 0..CHANNEL_DEPTH-2 do channel[i] := channel[i+1]; end;
  undefine channel[CHANNEL_DEPTH-1];
  channel_count := channel_count - 1;
end;

-- advance the destination's number, so every other copy falls one further behind
procedure age_copies(c: context_t);
begin
  memory[c] := (memory[c] + 1) % SEQ_RANGE;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < channel_count then
      if channel[i].write & channel[i].ctx = c then
        channel[i].data := (channel[i].data + 1) % SEQ_RANGE;
      end;
    end;
  end;
  if tracker.state = SEND_WRITEBACK then
    if tracker.victim = c then tracker.victim_seq := (tracker.victim_seq + 1) % SEQ_RANGE; end;
  end;
  if response_valid then
    if tracker.ctx = c then response_data := (response_data + 1) % SEQ_RANGE; end;
  end;
end;

procedure take_fetch(q: queue_t; w: way_t);
var held: boolean;
begin
  held := fetch_is_held(q);
  if held then
    queues[q].posted_held := queues[q].posted_held - 1;
    queues[q].buffered_held := queues[q].buffered_held + 1;
  else
    queues[q].posted := queues[q].posted - 1;
    queues[q].buffered := queues[q].buffered + 1;
  end;
  queues[q].way := w;
  ways[w].refs := ways[w].refs + 1;
  if held then ways[w].held := true; end;
end;

procedure release_queue(q: queue_t);
begin
  queues[q].posted := queues[q].posted + queues[q].posted_held;
  queues[q].posted_held := 0;
  queues[q].buffered := queues[q].buffered + queues[q].buffered_held;
  queues[q].buffered_held := 0;
end;

-- Start

startstate
begin
  for w: way_t do
    ways[w].state := INVALID;
    undefine ways[w].tag;
    undefine ways[w].seq;
    undefine ways[w].dirty;
    ways[w].refs := 0;
    ways[w].held := false;
    ways[w].pending := 0;
  end;
  for q: queue_t do
    undefine queues[q].dest;
    queues[q].posted := 0;
    queues[q].posted_held := 0;
    queues[q].buffered := 0;
    queues[q].buffered_held := 0;
    undefine queues[q].way;
  end;
  tracker.state := IDLE;
  undefine tracker.way;
  undefine tracker.ctx;
  undefine tracker.victim;
  undefine tracker.victim_seq;
  undefine channel;
  channel_count := 0;
  response_valid := false;
  undefine response_data;
  for c: context_t do
    memory[c] := 0;
  end;
  software_paused := false;
end;

-- Software

ruleset q: queue_t do
  rule "doorbell"
    !software_paused & !isundefined(queues[q].dest) & queue_work(q) < QUEUE_WORK
  ==>
  begin
    release_queue(q);
    queues[q].posted := queues[q].posted + 1;
  end;

  rule "hold doorbell"
    !software_paused & !isundefined(queues[q].dest) & queue_work(q) < QUEUE_WORK
  ==>
  begin
    -- keep the release index within the hold limit of the producer index
    if queues[q].posted_held + queues[q].buffered_held >= HOLD_LIMIT then
      if queues[q].buffered_held > 0 then
        queues[q].buffered_held := queues[q].buffered_held - 1;
        queues[q].buffered := queues[q].buffered + 1;
      else
        queues[q].posted_held := queues[q].posted_held - 1;
        queues[q].posted := queues[q].posted + 1;
      end;
    end;
    queues[q].posted_held := queues[q].posted_held + 1;
  end;

  rule "release"
    !software_paused & queues[q].posted_held + queues[q].buffered_held > 0
  ==>
  begin
    release_queue(q);
  end;

  ruleset c: context_t do
    rule "write queue"
      !software_paused & queue_work(q) = 0 & (isundefined(queues[q].dest) | queues[q].dest != c)
    ==>
    begin
      queues[q].dest := c;
    end;
  end;
end;

-- held fetches that the rules turn away
ruleset q: queue_t; w: way_t do
  rule "held fetch passed over"
    can_fetch(q) & fetch_is_held(q)
    & ways[w].state != INVALID & ways[w].tag = queues[q].dest & !held_fetch_allowed(w)
  ==>
  begin
    cover "held hit turned away from the last evictable way" !(!evictable(w) | evictable_count() > 1);
    cover "held hit turned away from the last way without held descriptors"
      !(ways[w].held | unpinned_count() > 1);
  end;
end;

rule "software pauses"
  !software_paused
==>
begin
  software_paused := true;
end;

rule "software resumes"
  software_paused & released_done()
==>
begin
  software_paused := false;
end;

-- Lookup

ruleset q: queue_t; w: way_t do
  rule "lookup hit"
    can_fetch(q)
    & ways[w].state != INVALID & ways[w].tag = queues[q].dest
    & (!fetch_is_held(q) | held_fetch_allowed(w))
  ==>
  begin
    take_fetch(q, w);
  end;

  rule "lookup miss"
    can_fetch(q) & !resident(queues[q].dest) & tracker.state = IDLE
    & evictable(w) & (ways[w].state = INVALID | !has_free_way())
    & (!fetch_is_held(q) | held_fetch_allowed(w))
  ==>
  begin
    tracker.way := w;
    tracker.ctx := queues[q].dest;
    cover "held miss" fetch_is_held(q);
    if ways[w].state = VALID & ways[w].dirty then
      tracker.state := SEND_WRITEBACK;
      tracker.victim := ways[w].tag;
      tracker.victim_seq := ways[w].seq;
    else
      tracker.state := SEND_FILL;
    end;
    ways[w].state := FILLING;
    ways[w].tag := queues[q].dest;
    undefine ways[w].seq;
    undefine ways[w].dirty;
    take_fetch(q, w);
  end;
end;

-- Fill and writeback

rule "send writeback"
  tracker.state = SEND_WRITEBACK & channel_count < CHANNEL_DEPTH
==>
begin
  push_request(true, tracker.victim, tracker.victim_seq);
  undefine tracker.victim;
  undefine tracker.victim_seq;
  tracker.state := SEND_FILL;
end;

rule "send fill"
  tracker.state = SEND_FILL & channel_count < CHANNEL_DEPTH
==>
begin
  cover "fill behind a writeback"
    channel_count > 0 & channel[0].write & channel[0].ctx != tracker.ctx;
  push_request(false, tracker.ctx, 0);
  tracker.state := WAIT_FILL;
end;

rule "memory serves request"
  channel_count > 0 & !(!channel[0].write & response_valid)
==>
begin
  if channel[0].write then
    memory[channel[0].ctx] := channel[0].data;
  else
    response_valid := true;
    response_data := memory[channel[0].ctx];
  end;
  pop_request();
end;

rule "fill response"
  response_valid
==>
var w: way_t;
begin
  if tracker.state != WAIT_FILL then
    error "fill response while no fill is in flight";
  end;
  w := tracker.way;
  if ways[w].state != FILLING then
    error "fill response for a way that is not filling";
  end;
  ways[w].state := VALID;
  ways[w].seq := response_data;
  ways[w].dirty := false;
  response_valid := false;
  undefine response_data;
  tracker.state := IDLE;
  undefine tracker.way;
  undefine tracker.ctx;
end;

-- Dispatch and completion

ruleset q: queue_t do
  rule "dispatch"
    queues[q].buffered > 0 & ways[queues[q].way].state = VALID & pending_used() < NUM_PENDING
  ==>
  var w: way_t;
      c: context_t;
  begin
    w := queues[q].way;
    c := queues[q].dest;
    assert ways[w].tag = c "dispatch from a way that holds another context";
    assert ways[w].seq = 0 "sequence number out of order";
    assert ways[w].refs > 0 "reference count underflow";
    age_copies(c);
    ways[w].dirty := true;
    ways[w].refs := ways[w].refs - 1;
    if ways[w].refs = 0 then ways[w].held := false; end;
    ways[w].pending := ways[w].pending + 1;
    queues[q].buffered := queues[q].buffered - 1;
    if queues[q].buffered + queues[q].buffered_held = 0 then undefine queues[q].way; end;
  end;
end;

ruleset w: way_t do
  rule "completion"
    ways[w].pending > 0
  ==>
  begin
    ways[w].pending := ways[w].pending - 1;
  end;
end;

-- Properties

invariant "a context lives in at most one way"
  forall a: way_t do forall b: way_t do
    (a != b & ways[a].state != INVALID & ways[b].state != INVALID) -> ways[a].tag != ways[b].tag
  end end;

invariant "buffered descriptors point at their own context"
  forall q: queue_t do
    queues[q].buffered + queues[q].buffered_held > 0
    -> (ways[queues[q].way].state != INVALID & ways[queues[q].way].tag = queues[q].dest)
  end;

invariant "reference count counts buffered descriptors"
  forall w: way_t do ways[w].refs = buffered_on(w) end;

invariant "held descriptors sit on pinned ways"
  forall q: queue_t do
    queues[q].buffered_held > 0 -> ways[queues[q].way].held
  end;

invariant "one way of the set stays free of held descriptors"
  unpinned_count() > 0;

invariant "pending descriptors keep their way resident"
  forall w: way_t do ways[w].pending > 0 -> ways[w].state = VALID end;

invariant "only the fill tracker's way is filling"
  forall w: way_t do
    ways[w].state = FILLING -> (tracker.state != IDLE & tracker.way = w)
  end;

invariant "latest sequence number is in the cache or behind the port"
  forall c: context_t do latest_seq_agrees(c) end;

invariant "clean ways match memory"
  forall w: way_t do
    (ways[w].state = VALID & !ways[w].dirty) -> latest_in_memory(ways[w].tag) = ways[w].seq
  end;

liveness "released work finishes while software holds"
  !software_paused | released_done();

liveness "posted work finishes"
  all_done();
