-- Hogback-TSC L1 protocol

const
  -- 1 selects the first plan's scheme: every reset clears the outstanding
  -- count and only the epoch bit tells old answers from new ones
  ORIGINAL_SCHEME : 0;

  -- 0 lets a refill read go out while spill writes of its slice are open
  REFILL_WAITS_FOR_ACKS : 1;

  -- rst_n pulse lengths at the pin, in clk cycles: the longest warm and the
  -- shortest cold reset that the interface allows, and the synchronized
  -- length from which the block takes a reset as cold
  WARM_MAX_CYCLES : 30;
  COLD_MIN_CYCLES : 33;
  COLD_SYNC_CYCLES : 32;

  -- 1 lets the L1 take the request that a core reset withdraws from its port
  L1_TAKES_WITHDRAWN : 0;

  SLICES : 2;
  SLOTS : 2;
  ROB_ENTRIES : 2;
  GROUPS : 2;
  L1_ENTRIES : 6;

type
  slice_t : 0..SLICES-1;
  slot_t : 0..SLOTS-1;
  rob_t : 0..ROB_ENTRIES-1;
  group_t : 0..GROUPS-1;
  spilled_t : 0..GROUPS;
  count_t : 0..L1_ENTRIES;
  cycles_t : 0..COLD_MIN_CYCLES + 1;
  code_t : 0..31;
  l1_t : scalarset(L1_ENTRIES);

  -- tag bits 4:0 as on l1_req_tag, with bit 5 kept apart
  tag_t : record
    epoch : boolean;
    code : code_t;
  end;

  -- fresh: the data is the last written for this group by the ray's
  -- current life; current: sent since the last core reset
  request_t : record
    write : boolean;
    slice : slice_t;
    group : group_t;
    fresh : boolean;
    current : boolean;
    tag : tag_t;
  end;

  l1_entry_t : record
    valid : boolean;
    request : request_t;
    performed : boolean;
  end;

  rob_state_t : enum { ROB_FREE, ROB_WAITING, ROB_FULL };

  rob_entry_t : record
    state : rob_state_t;
    slice : slice_t;
    group : group_t;
    fresh : boolean;
  end;

  port_t : record
    valid : boolean;
    write : boolean;
    group : group_t;
    fresh : boolean;
  end;

  refill_t : enum { REFILL_NONE, REFILL_READING, REFILL_WAITING };

  slice_state_t : record
    spilled : spilled_t;
    unacked : 0..SLOTS;
    port : port_t;
    refill : refill_t;
    reads_left : 0..2;
    next_read : group_t;
    beats_left : 0..2;
    next_beat : group_t;
    beats_total : 0..2;
  end;

var
  epoch : boolean;
  outstanding : count_t;
  draining : boolean;
  slot_busy : array [slice_t] of array [slot_t] of boolean;
  rob : array [rob_t] of rob_entry_t;
  rob_head : rob_t;
  rob_count : 0..ROB_ENTRIES;
  arbiter : record valid : boolean; request : request_t; end;
  slices : array [slice_t] of slice_state_t;
  l1 : array [l1_t] of l1_entry_t;
  memory : array [slice_t] of array [group_t] of boolean;

-- tag codes
function write_code(s : slice_t; slot : slot_t) : code_t;
begin
  return 16 + s * 2 + slot;
end;

function l1_count() : count_t;
var n : count_t;
begin
  n := 0;
  for e : l1_t do
    if l1[e].valid then n := n + 1; end;
  end;
  return n;
end;

function l1_busy() : boolean;
begin
  for e : l1_t do
    if l1[e].valid then return true; end;
  end;
  return false;
end;

-- clear the block
procedure clear_block();
begin
  for s : slice_t do
    for k : slot_t do
      slot_busy[s][k] := false;
    end;
    slices[s].spilled := 0;
    slices[s].unacked := 0;
    slices[s].port.valid := false;
    undefine slices[s].port.write;
    undefine slices[s].port.group;
    undefine slices[s].port.fresh;
    slices[s].refill := REFILL_NONE;
    slices[s].reads_left := 0;
    undefine slices[s].next_read;
    slices[s].beats_left := 0;
    undefine slices[s].next_beat;
    slices[s].beats_total := 0;
  end;
  for i : rob_t do
    rob[i].state := ROB_FREE;
    undefine rob[i].slice;
    undefine rob[i].group;
    undefine rob[i].fresh;
  end;
  rob_head := 0;
  rob_count := 0;
  arbiter.valid := false;
  undefine arbiter.request;
end;

-- start a new life of every ray
procedure new_life();
begin
  for e : l1_t do
    if l1[e].valid then
      l1[e].request.current := false;
      if l1[e].request.write then
        l1[e].request.fresh := false;
      end;
    end;
  end;
  for s : slice_t do
    for g : group_t do
      memory[s][g] := false;
    end;
  end;
end;

startstate "cold start"
begin
  epoch := false;
  outstanding := 0;
  draining := false;
  clear_block();
  for e : l1_t do
    l1[e].valid := false;
    undefine l1[e].request;
    undefine l1[e].performed;
  end;
  for s : slice_t do
    for g : group_t do
      memory[s][g] := false;
    end;
  end;
end;

-- slice side
ruleset s : slice_t do

  rule "spill"
    slices[s].refill = REFILL_NONE
    & slices[s].spilled < GROUPS
    & !slices[s].port.valid
    & slices[s].unacked < SLOTS
  ==>
  var g : group_t;
  begin
    g := slices[s].spilled;
    memory[s][g] := false;
    for e : l1_t do
      if l1[e].valid & l1[e].request.write & l1[e].request.slice = s & l1[e].request.group = g then
        l1[e].request.fresh := false;
      end;
    end;
    if arbiter.valid & arbiter.request.write & arbiter.request.slice = s & arbiter.request.group = g then
      arbiter.request.fresh := false;
    end;
    slices[s].port.valid := true;
    slices[s].port.write := true;
    slices[s].port.group := g;
    slices[s].port.fresh := true;
    slices[s].spilled := g + 1;
    slices[s].unacked := slices[s].unacked + 1;
  end;

  rule "pop needs refill"
    slices[s].refill = REFILL_NONE
    & slices[s].spilled > 0
  ==>
  var n : 0..2;
  begin
    if slices[s].spilled >= 2 then n := 2; else n := 1; end;
    slices[s].refill := REFILL_READING;
    slices[s].reads_left := n;
    slices[s].next_read := slices[s].spilled - 1;
    slices[s].beats_left := n;
    slices[s].beats_total := n;
    slices[s].next_beat := slices[s].spilled - 1;
  end;

  rule "refill read"
    slices[s].refill = REFILL_READING
    & slices[s].reads_left > 0
    & !slices[s].port.valid
    & (slices[s].unacked = 0 | REFILL_WAITS_FOR_ACKS = 0)
  ==>
  begin
    slices[s].port.valid := true;
    slices[s].port.write := false;
    slices[s].port.group := slices[s].next_read;
    undefine slices[s].port.fresh;
    slices[s].reads_left := slices[s].reads_left - 1;
    if slices[s].reads_left = 0 then
      slices[s].refill := REFILL_WAITING;
      undefine slices[s].next_read;
    else
      slices[s].next_read := slices[s].next_read - 1;
    end;
  end;

  -- arbiter takes the request and allocates its tag
  rule "arbiter takes"
    slices[s].port.valid
    & !arbiter.valid
    & (ORIGINAL_SCHEME = 1 | !draining)
    & (slices[s].port.write
       ? exists k : slot_t do !slot_busy[s][k] end
       : rob_count < ROB_ENTRIES)
  ==>
  var slot : slot_t;
  var entry : rob_t;
  begin
    arbiter.valid := true;
    arbiter.request.write := slices[s].port.write;
    arbiter.request.slice := s;
    arbiter.request.group := slices[s].port.group;
    arbiter.request.current := true;
    arbiter.request.tag.epoch := epoch;
    if slices[s].port.write then
      arbiter.request.fresh := slices[s].port.fresh;
      if !slot_busy[s][0] then slot := 0; else slot := 1; end;
      slot_busy[s][slot] := true;
      arbiter.request.tag.code := write_code(s, slot);
    else
      undefine arbiter.request.fresh;
      entry := (rob_head + rob_count) % ROB_ENTRIES;
      rob[entry].state := ROB_WAITING;
      rob[entry].slice := s;
      rob[entry].group := slices[s].port.group;
      rob_count := rob_count + 1;
      arbiter.request.tag.code := entry;
    end;
    slices[s].port.valid := false;
    undefine slices[s].port.write;
    undefine slices[s].port.group;
    undefine slices[s].port.fresh;
  end;

end;

-- L1 takes the request
ruleset e : l1_t do
  rule "l1 accepts"
    arbiter.valid & !l1[e].valid
  ==>
  begin
    l1[e].valid := true;
    l1[e].request := arbiter.request;
    l1[e].performed := false;
    arbiter.valid := false;
    undefine arbiter.request;
    if ORIGINAL_SCHEME = 0 then
      outstanding := outstanding + 1;
    end;
  end;
end;

-- L1 writes its memory
ruleset e : l1_t do
  rule "l1 performs write"
    l1[e].valid & l1[e].request.write & !l1[e].performed
  ==>
  begin
    memory[l1[e].request.slice][l1[e].request.group] := l1[e].request.fresh;
    l1[e].performed := true;
  end;
end;

-- L1 answers, in any order
ruleset e : l1_t do
  rule "l1 answers"
    l1[e].valid & (!l1[e].request.write | l1[e].performed)
  ==>
  var r : request_t;
  var drop : boolean;
  var s : slice_t;
  var slot : slot_t;
  var entry : rob_t;
  begin
    r := l1[e].request;
    l1[e].valid := false;
    undefine l1[e].request;
    undefine l1[e].performed;

    if ORIGINAL_SCHEME = 1 then
      drop := r.tag.epoch != epoch;
    else
      drop := draining;
      if !draining then
        assert r.tag.epoch = epoch "answer of an old epoch outside the drain";
        outstanding := outstanding - 1;
      else
        assert !r.current "answer to a new request dropped in the drain";
        outstanding := outstanding - 1;
        if outstanding = 0 then draining := false; end;
      end;
    end;

    if !drop then
      if r.tag.code >= 16 then
        assert r.write "write tag on a read answer";
        s := (r.tag.code - 16) / 2;
        slot := (r.tag.code - 16) % 2;
        assert slot_busy[s][slot] "acknowledgement matches no open write";
        assert r.current "acknowledgement of an earlier life taken";
        slot_busy[s][slot] := false;
        assert slices[s].unacked > 0 "acknowledgement with no write open";
        slices[s].unacked := slices[s].unacked - 1;
      else
        assert !r.write "read tag on a write acknowledgement";
        entry := r.tag.code;
        assert rob[entry].state = ROB_WAITING "read answer matches no open read";
        assert r.current "read answer of an earlier life taken";
        rob[entry].state := ROB_FULL;
        rob[entry].fresh := r.slice = rob[entry].slice & r.group = rob[entry].group & memory[r.slice][r.group];
      end;
    end;
  end;
end;

-- reorder queue returns beats in request order
rule "beat to slice"
  rob_count > 0 & rob[rob_head].state = ROB_FULL
==>
var s : slice_t;
begin
  s := rob[rob_head].slice;
  assert slices[s].refill = REFILL_WAITING | (slices[s].refill = REFILL_READING & slices[s].beats_left > slices[s].reads_left) "beat to a slice that reads nothing";
  assert slices[s].beats_left > 0 "beat beyond the reads of the slice";
  assert rob[rob_head].group = slices[s].next_beat "beat out of request order";
  assert rob[rob_head].fresh "refill data is not the last written";
  slices[s].beats_left := slices[s].beats_left - 1;
  if slices[s].beats_left = 0 then
    slices[s].spilled := slices[s].spilled - slices[s].beats_total;
    slices[s].refill := REFILL_NONE;
    slices[s].beats_total := 0;
    undefine slices[s].next_beat;
  else
    slices[s].next_beat := slices[s].next_beat - 1;
  end;
  rob[rob_head].state := ROB_FREE;
  undefine rob[rob_head].slice;
  undefine rob[rob_head].group;
  undefine rob[rob_head].fresh;
  rob_head := (rob_head + 1) % ROB_ENTRIES;
  rob_count := rob_count - 1;
end;

-- An L1 that takes the request withdrawn from its port, uncounted
procedure take_withdrawn();
begin
  if L1_TAKES_WITHDRAWN = 1 & arbiter.valid then
    for e : l1_t do
      if !l1[e].valid & arbiter.valid then
        l1[e].valid := true;
        l1[e].request := arbiter.request;
        l1[e].performed := false;
        arbiter.valid := false;
      end;
    end;
  end;
end;

-- Core resets. A pulse of the longest warm or the shortest cold length
-- reaches the block's synchronizer a cycle shorter, as long, or a cycle
-- longer, and the block takes it as cold from COLD_SYNC_CYCLES on. The L1
-- is reset with the block in a cold pulse and keeps its requests in a warm
-- one. Shorter warm and longer cold pulses synchronize to fewer and more
-- cycles, so these two lengths bound every legal one.
ruleset cold_pulse : boolean; slip : 0..2 do
  rule "core reset"
    true
  ==>
  var pin : cycles_t;
  var synchronized : cycles_t;
  begin
    if cold_pulse then
      pin := COLD_MIN_CYCLES;
    else
      pin := WARM_MAX_CYCLES;
    end;
    synchronized := pin + slip - 1;
    if cold_pulse then
      for e : l1_t do
        l1[e].valid := false;
        undefine l1[e].request;
        undefine l1[e].performed;
      end;
    else
      take_withdrawn();
    end;
    if synchronized >= COLD_SYNC_CYCLES then
      epoch := false;
      outstanding := 0;
      draining := false;
    else
      epoch := !epoch;
      if ORIGINAL_SCHEME = 1 then
        outstanding := 0;
      else
        draining := outstanding > 0;
      end;
    end;
    clear_block();
    new_life();
  end;
end;

-- checks
invariant "tags of open requests are distinct"
  forall a : l1_t do
    forall b : l1_t do
      (a != b & l1[a].valid & l1[b].valid) -> l1[a].request.tag != l1[b].request.tag
    end
  end;

invariant "outstanding count matches the L1"
  ORIGINAL_SCHEME = 1 | outstanding = l1_count();

invariant "no new request while draining"
  ORIGINAL_SCHEME = 1 | !draining | forall e : l1_t do l1[e].valid -> !l1[e].request.current end;

liveness "block and L1 drain"
  !draining
  & !arbiter.valid
  & rob_count = 0
  & !l1_busy()
  & forall s : slice_t do
      !slices[s].port.valid & slices[s].refill = REFILL_NONE & slices[s].unacked = 0
    end;
