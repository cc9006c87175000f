-- Lookup, dispatch and completion pipeline

const
  NUM_WAYS: 2;
  NUM_CONTEXTS: 3;
  NUM_SLOTS: 2;
  NUM_ENTRIES: 3;
  NUM_BANKS: 2;

type
  way_t: 0..NUM_WAYS-1;
  context_t: scalarset(NUM_CONTEXTS);
  slot_t: 0..NUM_SLOTS-1;
  entry_t: 0..NUM_ENTRIES-1;
  bank_t: 0..NUM_BANKS-1;
  refs_t: 0..NUM_SLOTS;
  count_t: 0..NUM_ENTRIES;

  way_state_t: enum { INVALID, FILLING, VALID };

  way_rec: record
    state: way_state_t;
    refs: refs_t;
    head: entry_t;
    tail: entry_t;
    count: count_t;
  end;

  lookup_rec: record
    valid: boolean;
    ctx: context_t;
    tags: array [way_t] of context_t;  -- tag memory word read in L0
  end;

  tag_write_rec: record
    valid: boolean;
    way: way_t;
    ctx: context_t;
  end;

  slot_rec: record
    valid: boolean;
    way: way_t;
    ctx: context_t;     -- reference only
  end;

  dispatch_rec: record
    valid: boolean;
    slot: slot_t;
    way: way_t;
    index: entry_t;
  end;

  entry_rec: record
    way: way_t;
    next: entry_t;
  end;

  completion_rec: record
    valid: boolean;
    index: entry_t;
    way: way_t;
    next: entry_t;
  end;

  ghost_rec: record
    length: count_t;
    order: array [0..NUM_ENTRIES-1] of entry_t;
  end;

var
  -- context cache flops and tag memory
  ways: array [way_t] of way_rec;
  tag_memory: array [way_t] of context_t;
  filling: boolean;
  filling_way: way_t;

  -- pipeline registers
  l1: lookup_rec;
  tag_write: tag_write_rec;
  d1: dispatch_rec;
  d2: dispatch_rec;
  c0: completion_rec;
  c1: completion_rec;

  -- descriptor buffer state
  slots: array [slot_t] of slot_rec;
  older_slot: slot_t;

  -- pending table
  free: array [entry_t] of boolean;
  banks: array [entry_t] of entry_rec;

  -- reference state, not part of the design
  owner: array [way_t] of context_t;
  sent: array [way_t] of ghost_rec;

-- Helpers

function bank_of(e: entry_t): bank_t;
begin
  return e % NUM_BANKS;
end;

function slot_in_dispatch(s: slot_t): boolean;
begin
  return (d1.valid & d1.slot = s) | (d2.valid & d2.slot = s);
end;

function free_slots(): 0..NUM_SLOTS;
var n: 0..NUM_SLOTS;
begin
  n := 0;
  for s: slot_t do if !slots[s].valid then n := n + 1; end; end;
  return n;
end;

function evictable(w: way_t): boolean;
begin
  return ways[w].state = INVALID
         | (ways[w].state = VALID & ways[w].refs = 0 & ways[w].count = 0);
end;

function has_invalid_way(): boolean;
begin
  return exists w: way_t do ways[w].state = INVALID end;
end;

function eligible(s: slot_t): boolean;
begin
  return slots[s].valid & !slot_in_dispatch(s) & ways[slots[s].way].state = VALID;
end;

function slots_on(w: way_t): 0..NUM_SLOTS;
var n: 0..NUM_SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slots[s].valid then if slots[s].way = w then n := n + 1; end; end;
  end;
  return n;
end;

function idle(): boolean;
begin
  return !l1.valid & !tag_write.valid & !d1.valid & !d2.valid & !c0.valid & !c1.valid
         & !filling
         & (forall s: slot_t do !slots[s].valid end)
         & (forall w: way_t do ways[w].count = 0 end);
end;

-- entry is linked in the list of some way, by the reference order
function listed(e: entry_t): 0..NUM_WAYS*NUM_ENTRIES;
var n: 0..NUM_WAYS*NUM_ENTRIES;
begin
  n := 0;
  for w: way_t do
    for k: 0..NUM_ENTRIES-1 do
      if k < sent[w].length then if sent[w].order[k] = e then n := n + 1; end; end;
    end;
  end;
  return n;
end;

function list_matches(w: way_t): boolean;
var length: count_t;
    e: entry_t;
begin
  length := sent[w].length;
  if ways[w].count != length then return false; end;
  if length = 0 then return true; end;
  if isundefined(ways[w].head) | isundefined(ways[w].tail) then return false; end;
  if ways[w].head != sent[w].order[0] then return false; end;
  if ways[w].tail != sent[w].order[length-1] then return false; end;
  for k: 0..NUM_ENTRIES-1 do
    if k < length then
      e := sent[w].order[k];
      if free[e] then return false; end;
      if isundefined(banks[e].way) then return false; end;
      if banks[e].way != w then return false; end;
      if k + 1 < length then
        if isundefined(banks[e].next) then return false; end;
        if banks[e].next != sent[w].order[k+1] then return false; end;
      end;
    end;
  end;
  return true;
end;

-- the other valid slot, if any, is older than a newly taken one
procedure take_order(s: slot_t);
begin
  older_slot := s;
  for other: slot_t do
    if other != s & slots[other].valid then older_slot := other; end;
  end;
end;

procedure copy_entry(var target: entry_t; source: entry_t);
begin
  if isundefined(source) then undefine target; else target := source; end;
end;

procedure copy_way(var target: way_t; source: way_t);
begin
  if isundefined(source) then undefine target; else target := source; end;
end;

-- Start

ruleset t0: context_t; t1: context_t do
  startstate
  begin
    -- tag memory powers up with any contents
    tag_memory[0] := t0;
    tag_memory[1] := t1;
    for w: way_t do
      ways[w].state := INVALID;
      ways[w].refs := 0;
      undefine ways[w].head;
      undefine ways[w].tail;
      ways[w].count := 0;
      undefine owner[w];
      sent[w].length := 0;
      undefine sent[w].order;
    end;
    filling := false;
    undefine filling_way;
    l1.valid := false;
    undefine l1.ctx;
    undefine l1.tags;
    tag_write.valid := false;
    undefine tag_write.way;
    undefine tag_write.ctx;
    d1.valid := false;
    undefine d1.slot;
    undefine d1.way;
    undefine d1.index;
    d2 := d1;
    c0.valid := false;
    undefine c0.index;
    undefine c0.way;
    undefine c0.next;
    c1 := c0;
    for s: slot_t do
      slots[s].valid := false;
      undefine slots[s].way;
      undefine slots[s].ctx;
    end;
    older_slot := 0;
    for e: entry_t do
      free[e] := true;
      undefine banks[e];
    end;
  end;
end;

-- One clock cycle
--
-- A cycle takes its inputs as parameters: a completion naming a pending index (NUM_ENTRIES for
-- none), a fill response, and the way that replacement would pick on a miss. Every stage works
-- from the register values at the start of the cycle. The lookup request enters L0 in the rule.

procedure clock(completion: 0..NUM_ENTRIES; fill: boolean; victim: way_t; same_next: boolean);
  var
    -- start of cycle
    start_ways: array [way_t] of way_rec;
    start_free: array [entry_t] of boolean;
    start_tag_write: tag_write_rec;
    start_sent: array [way_t] of ghost_rec;

    -- decisions in this cycle
    d2_fires: boolean;
    d2_links: boolean;
    d2_way: way_t;
    d2_index: entry_t;
    d2_tail: entry_t;
    d1_fires: boolean;
    new_index: entry_t;
    found: boolean;
    c0_moves: boolean;
    c1_retires: boolean;
    c1_way: way_t;
    c1_next: entry_t;
    hit: boolean;
    hit_way: way_t;
    tags: array [way_t] of context_t;
    pick_found: boolean;
    pick: slot_t;
    free_slot: slot_t;
    slot_found: boolean;
    refs_up: array [way_t] of 0..1;
    refs_down: array [way_t] of 0..1;
    banks_busy: array [bank_t] of boolean;
    victim_ok: boolean;
    last: count_t;
  begin
    start_ways := ways;
    start_free := free;
    start_tag_write := tag_write;
    start_sent := sent;
    for w: way_t do refs_up[w] := 0; refs_down[w] := 0; end;
    for b: bank_t do banks_busy[b] := false; end;

    -- D2: stamp beat 0, write the new entry and link the old tail
    d2_fires := d2.valid;
    d2_links := false;
    if d2_fires then
      d2_way := d2.way;
      d2_index := d2.index;
      banks[d2_index].way := d2_way;
      undefine banks[d2_index].next;
      banks_busy[bank_of(d2_index)] := true;
      if start_ways[d2_way].count > 0 then
        d2_links := true;
        d2_tail := start_ways[d2_way].tail;
        assert bank_of(d2_tail) != bank_of(d2_index) "two writes to one pending bank";
        banks[d2_tail].next := d2_index;
        banks_busy[bank_of(d2_tail)] := true;
      end;
      refs_down[d2_way] := 1;
      slots[d2.slot].valid := false;
      undefine slots[d2.slot].way;
      undefine slots[d2.slot].ctx;
      last := sent[d2_way].length;
      assert last < NUM_ENTRIES "more descriptors sent than pending entries";
      sent[d2_way].order[last] := d2_index;
      sent[d2_way].length := last + 1;
      d2.valid := false;
      undefine d2.slot;
      undefine d2.way;
      undefine d2.index;
    end;

    -- D1: allocate a pending index outside the tail's bank, read the buffer and the context
    d1_fires := false;
    if d1.valid then
      found := false;
      for e: entry_t do
        if !found & start_free[e] then
          if start_ways[d1.way].count = 0 then
            found := true; new_index := e;
          elsif bank_of(e) != bank_of(start_ways[d1.way].tail) then
            found := true; new_index := e;
          end;
        end;
      end;
      cover "allocation waits for an entry outside the tail's bank" !found;
      if found then
        d1_fires := true;
        free[new_index] := false;
        d2.valid := true;
        d2.slot := d1.slot;
        d2.way := d1.way;
        d2.index := new_index;
        d1.valid := false;
        undefine d1.slot;
        undefine d1.way;
        undefine d1.index;
      end;
    end;

    -- D0: pick the oldest eligible slot, one descriptor every two cycles
    if !d1.valid & !d1_fires then
      pick_found := false;
      if eligible(older_slot) then
        pick_found := true; pick := older_slot;
      else
        for s: slot_t do
          if !pick_found & eligible(s) then pick_found := true; pick := s; end;
        end;
      end;
      if pick_found then
        d1.valid := true;
        d1.slot := pick;
        d1.way := slots[pick].way;
      end;
    end;

    -- C1: retire the head of the named entry's list
    c1_retires := false;
    if c1.valid then
      if !start_free[c1.index] then
        if !isundefined(c1.way) then
          c1_way := c1.way;
          if start_ways[c1_way].count > 0 then
            if start_ways[c1_way].head = c1.index then
              c1_retires := true;
            end;
          end;
        end;
      end;
      if c1_retires then
        -- the link write of this cycle carries the next pointer that the read could not see
        if d2_links & d2_tail = c1.index then
          cover "link write passed to the retiring tail" true;
          c1_next := d2_index;
        else
          copy_entry(c1_next, c1.next);
        end;
        assert start_sent[c1_way].length > 0 & start_sent[c1_way].order[0] = c1.index
          "completion retired an entry that is not the oldest";
        for k: 0..NUM_ENTRIES-2 do
          if k + 1 < sent[c1_way].length then
            sent[c1_way].order[k] := sent[c1_way].order[k+1];
          end;
        end;
        sent[c1_way].length := sent[c1_way].length - 1;
        undefine sent[c1_way].order[sent[c1_way].length];
        free[c1.index] := true;
        undefine banks[c1.index];
      else
        cover "completion ignored" true;
        for w: way_t do
          assert !(start_sent[w].length > 0 & start_sent[w].order[0] = c1.index)
            "completion of the oldest descriptor was ignored";
        end;
      end;
      c1.valid := false;
      undefine c1.index;
      undefine c1.way;
      undefine c1.next;
    end;

    -- head, tail and count of the lists, dispatch and completion together
    if c1_retires then
      copy_entry(ways[c1_way].head, c1_next);
      ways[c1_way].count := ways[c1_way].count - 1;
      if ways[c1_way].count = 0 & !(d2_fires & d2_way = c1_way) then
        undefine ways[c1_way].head;
        undefine ways[c1_way].tail;
      end;
    end;
    cover "dispatch and retire on one list in one cycle" c1_retires & d2_fires & c1_way = d2_way;
    if d2_fires then
      if start_ways[d2_way].count = 0 then ways[d2_way].head := d2_index; end;
      ways[d2_way].tail := d2_index;
      ways[d2_way].count := ways[d2_way].count + 1;
    end;

    -- C0: read the entry unless a dispatch writes its bank, and take the link write by bypass
    c0_moves := false;
    if c0.valid then
      cover "completion read waits for a dispatch write"
        banks_busy[bank_of(c0.index)] & !(d2_links & d2_tail = c0.index);
      if d2_links & d2_tail = c0.index then
        cover "link write passed to a completion read" true;
        c0_moves := true;
        c1.valid := true;
        c1.index := c0.index;
        c1.way := d2_way;
        c1.next := d2_index;
      elsif !banks_busy[bank_of(c0.index)] then
        c0_moves := true;
        c1.valid := true;
        c1.index := c0.index;
        copy_way(c1.way, banks[c0.index].way);
        copy_entry(c1.next, banks[c0.index].next);
      end;
      if c0_moves then
        c0.valid := false;
        undefine c0.index;
      end;
    end;

    -- completion port
    if completion < NUM_ENTRIES & !c0.valid then
      c0.valid := true;
      c0.index := completion;
    end;

    -- fill response, held off while the dispatcher reads the context memory
    if fill & filling & !d1_fires then
      ways[filling_way].state := VALID;
      filling := false;
      undefine filling_way;
    end;

    -- L2: tag memory write of the previous cycle's miss
    if start_tag_write.valid then
      tag_memory[start_tag_write.way] := start_tag_write.ctx;
      tag_write.valid := false;
      undefine tag_write.way;
      undefine tag_write.ctx;
    end;

    -- L1: compare, then count a hit or pick a victim
    victim_ok := false;
    if l1.valid then
      tags := l1.tags;

      -- compare against the tag written in this cycle, which the L0 read missed
      if start_tag_write.valid then tags[start_tag_write.way] := start_tag_write.ctx; end;

      hit := false;
      for w: way_t do
        if !hit & start_ways[w].state != INVALID & tags[w] = l1.ctx then
          hit := true; hit_way := w;
        end;
      end;
      slot_found := false;
      for s: slot_t do
        if !slot_found & !slots[s].valid then
          slot_found := true; free_slot := s;
        end;
      end;
      cover "hit on a way whose tag is being written" hit & start_tag_write.valid & hit_way = start_tag_write.way;
      cover "hit followed at once by a lookup of the same context" hit & same_next;
      if hit then
        assert slot_found "lookup without a reserved slot";
        refs_up[hit_way] := 1;
        slots[free_slot].valid := true;
        slots[free_slot].way := hit_way;
        slots[free_slot].ctx := l1.ctx;
        take_order(free_slot);
      else
        victim_ok := start_ways[victim].state = INVALID
                     | (start_ways[victim].state = VALID & start_ways[victim].refs = 0
                        & start_ways[victim].count = 0
                        & !exists w: way_t do start_ways[w].state = INVALID end);
      end;
      cover "miss without a victim" !hit & !victim_ok;
      if !hit & !filling & victim_ok then
        assert start_ways[victim].refs = 0 & slots_on(victim) = 0 & start_sent[victim].length = 0
          "context evicted with work outstanding";
        assert slot_found "lookup without a reserved slot";
        ways[victim].state := FILLING;
        filling := true;
        filling_way := victim;
        owner[victim] := l1.ctx;
        tag_write.valid := true;
        tag_write.way := victim;
        tag_write.ctx := l1.ctx;
        refs_up[victim] := 1;
        slots[free_slot].valid := true;
        slots[free_slot].way := victim;
        slots[free_slot].ctx := l1.ctx;
        take_order(free_slot);
      end;
      l1.valid := false;
      undefine l1.ctx;
      undefine l1.tags;
    end;

    -- reference counts, hit and dispatch in one cycle
    for w: way_t do
      cover "hit and dispatch on one reference count in one cycle" refs_up[w] = 1 & refs_down[w] = 1;
      assert ways[w].refs + refs_up[w] >= refs_down[w] "reference count underflow";
      ways[w].refs := ways[w].refs + refs_up[w] - refs_down[w];
    end;
end;

-- a new lookup needs the tag memory port and a slot beyond the one that L1 holds
function lookup_accepted(): boolean;
begin
  return !tag_write.valid & free_slots() > (l1.valid ? 1 : 0);
end;

-- the victim input matters only on a miss, the fill input only while a fill is out
function inputs_distinct(fill: boolean; victim: way_t): boolean;
begin
  return (!fill | filling) & (victim = 0 | l1.valid);
end;

ruleset completion: 0..NUM_ENTRIES; fill: boolean; victim: way_t do
  rule "cycle"
    inputs_distinct(fill, victim)
  ==>
  begin
    clock(completion, fill, victim, false);
  end;

  ruleset ctx: context_t do
    rule "cycle with lookup"
      inputs_distinct(fill, victim) & lookup_accepted()
    ==>
    var same_next: boolean;
    begin
      same_next := l1.valid & !isundefined(l1.ctx);
      if same_next then same_next := l1.ctx = ctx; end;
      clock(completion, fill, victim, same_next);

      -- L0: read the tag memory
      l1.valid := true;
      l1.ctx := ctx;
      l1.tags := tag_memory;
    end;
  end;
end;

-- Properties

invariant "a context lives in at most one way"
  forall a: way_t do forall b: way_t do
    (a != b & ways[a].state != INVALID & ways[b].state != INVALID) -> owner[a] != owner[b]
  end end;

invariant "buffered descriptors point at their own context"
  forall s: slot_t do
    slots[s].valid -> (ways[slots[s].way].state != INVALID & owner[slots[s].way] = slots[s].ctx)
  end;

invariant "reference count counts buffered descriptors"
  forall w: way_t do ways[w].refs = slots_on(w) end;

invariant "pending lists follow dispatch order"
  forall w: way_t do list_matches(w) end;

invariant "every pending entry is free, allocated or listed exactly once"
  forall e: entry_t do
    (free[e] ? 1 : 0) + ((d2.valid & d2.index = e) ? 1 : 0) + listed(e) = 1
  end;

invariant "pending lists keep their way resident"
  forall w: way_t do ways[w].count > 0 -> ways[w].state = VALID end;

liveness "all work drains"
  idle();
