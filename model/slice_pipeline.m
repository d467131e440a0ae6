-- Hogback-TSC slice pipeline

const
  -- each switch set to 0 removes one bypass or stall
  BYPASS_C_FROM_W : 1;
  BYPASS_C_FROM_W1 : 1;
  BYPASS_R_FROM_W : 1;
  BYPASS_E_OWN : 1;
  BYPASS_BUFFER_HIT : 1;
  STALL_BUFFER : 1;
  -- a write by W to a buffer holding another line takes the bank from stage C
  FORCED_DRAIN : 1;
  -- the spill read waits a cycle while a forced drain needs a bank
  SPILL_WAITS_FOR_DRAIN : 1;

  RAYS : 2;
  BANKS : 4;
  CAP : 2;
  GROUP : 2;
  LINES : 6;
  ENTRIES : 4;
  MAX_SPILLED : 1;
  DEPTH : 12;
  -- entries each ray may hold; ray 0 at 9 or more reaches a spill
  DEPTH_0 : 6;
  DEPTH_1 : 6;
  RESPONSES : 1;

type
  ray_t : 0..RAYS-1;
  bank_t : 0..BANKS-1;
  entry_t : 0..ENTRIES-1;
  index_t : 0..LINES-1;
  fill_t : 0..CAP;
  depth_t : 0..DEPTH;
  spilled_t : 0..MAX_SPILLED;
  kind_t : enum { PUSH1, PUSH2, POP };
  choice_t : 0..RAYS*3;

  -- a copy of a line; a copy that a newer edit has replaced is dropped
  -- (present = 0), so any use of it fails
  line_t : record
    present : boolean;
    ray : ray_t;
    index : index_t;
    fill : fill_t;
  end;

  context_t : record
    top : index_t;
    fill : fill_t;
    spilled : spilled_t;
  end;

  -- after and empty are what the stack model gives
  op_t : record
    valid : boolean;
    ray : ray_t;
    kind : kind_t;
    after : depth_t;
    empty : boolean;
  end;

  stage_t : record
    op : op_t;
    context : context_t;
    top : line_t;
    below : line_t;
  end;

  working_t : record
    valid : boolean;
    ray : ray_t;
    context : context_t;
    top : line_t;
    below : line_t;
  end;

  write_stage_t : record
    valid : boolean;
    ray : ray_t;
    pop : boolean;
    write_top : boolean;
    write_below : boolean;
  end;

  last_write_t : record
    valid : boolean;
    ray : ray_t;
    context : context_t;
  end;

  buffer_t : record
    valid : boolean;
    entry : entry_t;
    line : line_t;
  end;

  window_t : record
    valid : boolean;
    ray : ray_t;
    index : index_t;
    line : line_t;
  end;

  spill_buffer_t : record
    valid : boolean;
    ray : ray_t;
    lines : array [0..GROUP-1] of line_t;
  end;

  refill_t : enum { REFILL_NONE, REFILL_ACKS, REFILL_READ };

var
  reference : array [ray_t] of depth_t;
  contexts : array [ray_t] of context_t;
  banks : array [bank_t] of array [entry_t] of line_t;
  buffers : array [bank_t] of buffer_t;
  stage_i : op_t;
  stage_c : stage_t;
  stage_r : stage_t;
  stage_e : stage_t;
  working : working_t;
  stage_w : write_stage_t;
  stage_w1 : last_write_t;
  window_request : window_t;
  window_data : window_t;
  spill_buffer : spill_buffer_t;
  unacked : 0..2;
  l1 : array [ray_t] of array [0..GROUP-1] of line_t;
  refill : refill_t;
  responses : 0..RESPONSES;

-- line placement
function bank_of(r : ray_t; i : index_t) : bank_t;
begin
  return (i + r) % BANKS;
end;

function entry_of(r : ray_t; i : index_t) : entry_t;
begin
  return 2 * r + (i / GROUP) % 2;
end;

function lowest(c : context_t) : index_t;
begin
  return GROUP * c.spilled;
end;

procedure drop_line(var l : line_t);
begin
  l.present := false;
  undefine l.ray;
  undefine l.index;
  undefine l.fill;
end;

function fresh_line(r : ray_t; i : index_t; f : fill_t) : line_t;
var l : line_t;
begin
  l.present := true;
  l.ray := r;
  l.index := i;
  l.fill := f;
  return l;
end;

function is_line(l : line_t; r : ray_t; i : index_t) : boolean;
begin
  return l.present & l.ray = r & l.index = i;
end;

procedure clear_op(var o : op_t);
begin
  o.valid := false;
  undefine o.ray;
  undefine o.kind;
  undefine o.after;
  undefine o.empty;
end;

procedure clear_stage(var s : stage_t);
begin
  clear_op(s.op);
  undefine s.context;
  undefine s.top;
  undefine s.below;
end;

procedure clear_window(var w : window_t);
begin
  w.valid := false;
  undefine w.ray;
  undefine w.index;
  undefine w.line;
end;

-- drop every copy of a line but the working register's
procedure supersede(r : ray_t; i : index_t);
begin
  for b : bank_t do
    for e : entry_t do
      if is_line(banks[b][e], r, i) then drop_line(banks[b][e]); end;
    end;
    if buffers[b].valid & is_line(buffers[b].line, r, i) then drop_line(buffers[b].line); end;
  end;
  if stage_r.op.valid then
    if is_line(stage_r.top, r, i) then drop_line(stage_r.top); end;
    if is_line(stage_r.below, r, i) then drop_line(stage_r.below); end;
  end;
  if stage_e.op.valid then
    if is_line(stage_e.top, r, i) then drop_line(stage_e.top); end;
    if is_line(stage_e.below, r, i) then drop_line(stage_e.below); end;
  end;
  if window_data.valid & is_line(window_data.line, r, i) then drop_line(window_data.line); end;
  if spill_buffer.valid then
    for k : 0..GROUP-1 do
      if is_line(spill_buffer.lines[k], r, i) then drop_line(spill_buffer.lines[k]); end;
    end;
  end;
  for k : 0..GROUP-1 do
    if is_line(l1[r][k], r, i) then drop_line(l1[r][k]); end;
  end;
end;

-- the line that a read of line i of ray r returns, write buffer first
function read_line(r : ray_t; i : index_t) : line_t;
var b : bank_t;
begin
  b := bank_of(r, i);
  if BYPASS_BUFFER_HIT = 1 & buffers[b].valid & buffers[b].entry = entry_of(r, i) then
    return buffers[b].line;
  end;
  return banks[b][entry_of(r, i)];
end;

-- store into a bank, checking that the place belongs to the line
procedure store(b : bank_t; e : entry_t; l : line_t);
begin
  if l.present then
    assert bank_of(l.ray, l.index) = b & entry_of(l.ray, l.index) = e "line stored in a place of another line";
  end;
  banks[b][e] := l;
end;

-- apply the window data to a copy of a ray's lines
procedure take_window(r : ray_t; c : context_t; var below : line_t);
begin
  if window_data.valid & window_data.ray = r & c.top = window_data.index + 1 then
    below := window_data.line;
  end;
end;

-- stage R merge: stage W first, then write buffers
procedure merge_r(var s : stage_t);
var r : ray_t;
begin
  r := s.op.ray;
  if BYPASS_R_FROM_W = 1 & stage_w.valid & stage_w.ray = r then
    s.context := working.context;
    s.top := working.top;
    s.below := working.below;
  else
    if BYPASS_BUFFER_HIT = 1 & !isundefined(s.context.top) then
      if buffers[bank_of(r, s.context.top)].valid & buffers[bank_of(r, s.context.top)].entry = entry_of(r, s.context.top) then
        s.top := buffers[bank_of(r, s.context.top)].line;
      end;
      if s.context.top > 0 then
        if buffers[bank_of(r, s.context.top - 1)].valid & buffers[bank_of(r, s.context.top - 1)].entry = entry_of(r, s.context.top - 1) then
          s.below := buffers[bank_of(r, s.context.top - 1)].line;
        end;
      end;
    end;
  end;
  take_window(r, s.context, s.below);
end;

-- stage C context: stage W, then W+1, then the macro
function context_c() : context_t;
var r : ray_t;
begin
  r := stage_c.op.ray;
  if BYPASS_C_FROM_W = 1 & stage_w.valid & stage_w.ray = r then
    return working.context;
  end;
  if BYPASS_C_FROM_W1 = 1 & stage_w1.valid & stage_w1.ray = r then
    return stage_w1.context;
  end;
  return stage_c.context;
end;

-- stage W writes a buffer that holds another line
function forced_drain() : boolean;
var b : bank_t;
begin
  if !stage_w.valid then return false; end;
  for k : 0..1 do
    if (k = 0 & stage_w.write_top) | (k = 1 & stage_w.write_below) then
      b := bank_of(stage_w.ray, working.context.top - k);
      if buffers[b].valid & buffers[b].entry != entry_of(stage_w.ray, working.context.top - k) then
        return true;
      end;
    end;
  end;
  return false;
end;

startstate "reset"
begin
  for r : ray_t do
    reference[r] := 0;
    contexts[r].top := 0;
    contexts[r].fill := 0;
    contexts[r].spilled := 0;
    for k : 0..GROUP-1 do
      drop_line(l1[r][k]);
    end;
  end;
  for b : bank_t do
    for e : entry_t do
      drop_line(banks[b][e]);
    end;
    buffers[b].valid := false;
    undefine buffers[b].entry;
    undefine buffers[b].line;
  end;
  for r : ray_t do
    banks[bank_of(r, 0)][entry_of(r, 0)] := fresh_line(r, 0, 0);
  end;
  clear_op(stage_i);
  clear_stage(stage_c);
  clear_stage(stage_r);
  clear_stage(stage_e);
  working.valid := false;
  undefine working.ray;
  undefine working.context;
  undefine working.top;
  undefine working.below;
  stage_w.valid := false;
  undefine stage_w.ray;
  undefine stage_w.pop;
  undefine stage_w.write_top;
  undefine stage_w.write_below;
  stage_w1.valid := false;
  undefine stage_w1.ray;
  undefine stage_w1.context;
  clear_window(window_request);
  clear_window(window_data);
  spill_buffer.valid := false;
  undefine spill_buffer.ray;
  undefine spill_buffer.lines;
  unacked := 0;
  refill := REFILL_NONE;
  responses := 0;
end;

-- one clock cycle; choice 0 sends no op, others send one op
ruleset choice : choice_t; take : boolean; ack : boolean; beat : boolean; drain : boolean do
rule "cycle"
  (take -> spill_buffer.valid)
  & (ack -> unacked > 0)
  & (beat -> refill = REFILL_READ & !(stage_w.valid & stage_w.pop & responses = RESPONSES))
  & (drain -> responses > 0)
  & (choice != 0 ->
       ((choice - 1) % 3 = 2
        | reference[(choice - 1) / 3] + (choice - 1) % 3 + 1 <= ((choice - 1) / 3 = 0 ? DEPTH_0 : DEPTH_1)))
==>
var
  r : ray_t;
  c : context_t;
  top : line_t;
  below : line_t;
  kind : kind_t;
  write_top : boolean;
  write_below : boolean;
  need_spill : boolean;
  need_refill : boolean;
  window_next : window_t;
  dead : boolean;
  dead_index : index_t;
  edit_count : 0..2;
  edits : array [0..1] of index_t;
  bank_used : array [bank_t] of boolean;
  all_banks : boolean;
  w_go : boolean;
  e_go : boolean;
  e_free : boolean;
  r_go : boolean;
  r_free : boolean;
  c_go : boolean;
  c_free : boolean;
  i_go : boolean;
  c_context : context_t;
  read_top : boolean;
  read_below : boolean;
  stall : boolean;
  b : bank_t;
  wb : bank_t;
  spill_lines : array [0..GROUP-1] of line_t;
  n : 0..2;
  write_lines : array [0..1] of line_t;
  write_flags : array [0..1] of boolean;
  sending : op_t;
  next_c : stage_t;
  next_r : stage_t;
  next_e : stage_t;
  next_working : working_t;
  next_w : write_stage_t;
  next_w1 : last_write_t;
  next_i : op_t;
  next_buffers : array [bank_t] of buffer_t;
  read_window : window_t;
begin
  -- stage W
  w_go := stage_w.valid & !(stage_w.pop & responses = RESPONSES);

  -- stage E: inputs, own register first
  need_spill := false;
  need_refill := false;
  dead := false;
  edit_count := 0;
  write_top := false;
  write_below := false;
  clear_window(window_next);
  if stage_e.op.valid then
    r := stage_e.op.ray;
    kind := stage_e.op.kind;
    if BYPASS_E_OWN = 1 & working.valid & working.ray = r then
      c := working.context;
      top := working.top;
      below := working.below;
    else
      c := stage_e.context;
      top := stage_e.top;
      below := stage_e.below;
    end;
    take_window(r, c, below);

    if kind = POP & c.top = 0 & c.fill = 0 then
      assert stage_e.op.empty "pop answered EMPTY on a stack that holds entries";
    else
      assert is_line(top, r, c.top) "top line is stale or of another ray";
      assert top.fill = c.fill "top line disagrees with the bit offset";
      if kind = POP then
        assert !stage_e.op.empty "pop of an empty stack returned an entry";
        assert c.top * CAP + c.fill - 1 = stage_e.op.after "pop returned the wrong entry";
        c.fill := c.fill - 1;
        top.fill := c.fill;
        if c.fill > 0 | c.top = 0 then
          write_top := true;
          edits[0] := c.top;
          edit_count := 1;
        else
          dead := true;
          dead_index := c.top;
          if c.top - 1 >= lowest(c) then
            assert is_line(below, r, c.top - 1) "line below is stale or missing at a step down";
            top := below;
            c.top := c.top - 1;
            c.fill := top.fill;
            drop_line(below);
            if c.top > lowest(c) then
              window_next.valid := true;
              window_next.ray := r;
              window_next.index := c.top - 1;
            end;
          else
            need_refill := true;
            if beat then
              c.spilled := c.spilled - 1;
              c.top := c.top - 1;
              top := l1[r][GROUP - 1];
              below := l1[r][GROUP - 2];
              assert is_line(top, r, c.top) "refill returned a stale line";
              assert is_line(below, r, c.top - 1) "refill returned a stale line";
              c.fill := top.fill;
            end;
          end;
        end;
      else
        if kind = PUSH1 then n := 1; else n := 2; end;
        for k : 1..2 do
          if k <= n then
            if c.fill < CAP then
              c.fill := c.fill + 1;
              top.fill := c.fill;
              write_top := true;
            else
              if (c.top + 1) % GROUP = 0 & (c.top + 1) / GROUP >= 2 & c.spilled + 2 <= (c.top + 1) / GROUP then
                need_spill := true;
              end;
              if write_top then
                edits[edit_count] := c.top;
                edit_count := edit_count + 1;
              end;
              write_below := write_top;
              below := top;
              c.top := c.top + 1;
              c.fill := 1;
              top := fresh_line(r, c.top, 1);
              write_top := true;
            end;
          end;
        end;
        edits[edit_count] := c.top;
        edit_count := edit_count + 1;
      end;
    end;
  end;

  -- stalls 3 and 4 hold E, stall 5 holds W
  e_go := stage_e.op.valid & (w_go | !stage_w.valid);
  if need_spill & spill_buffer.valid then e_go := false; end;
  if FORCED_DRAIN = 1 & SPILL_WAITS_FOR_DRAIN = 1 & need_spill & w_go & forced_drain() then e_go := false; end;
  if need_refill & !beat then e_go := false; end;
  e_free := !stage_e.op.valid | e_go;
  r_go := stage_r.op.valid & e_free;
  r_free := !stage_r.op.valid | r_go;

  -- bank ports taken ahead of stage C
  all_banks := (e_go & need_spill) | beat;
  for k : bank_t do
    bank_used[k] := all_banks;
  end;
  if window_request.valid then
    bank_used[bank_of(window_request.ray, window_request.index)] := true;
  end;

  -- stage C reads unless a bypass will replace the lines (stalls 1 and 2)
  c_go := false;
  read_top := false;
  read_below := false;
  if stage_c.op.valid then
    c_context := context_c();
    r := stage_c.op.ray;
    if !((stage_r.op.valid & stage_r.op.ray = r) | (stage_e.op.valid & stage_e.op.ray = r)) then
      read_top := true;
      read_below := c_context.top > lowest(c_context);
    end;
    stall := false;
    for k : 0..1 do
      if (k = 0 & read_top) | (k = 1 & read_below) then
        b := bank_of(r, c_context.top - k);
        if bank_used[b] then stall := true; end;
        if STALL_BUFFER = 1 & buffers[b].valid & buffers[b].entry != entry_of(r, c_context.top - k) then
          stall := true;
        end;
        if FORCED_DRAIN = 1 & w_go & buffers[b].valid then
          if (stage_w.write_top & bank_of(stage_w.ray, working.context.top) = b
              & buffers[b].entry != entry_of(stage_w.ray, working.context.top))
           | (stage_w.write_below & bank_of(stage_w.ray, working.context.top - 1) = b
              & buffers[b].entry != entry_of(stage_w.ray, working.context.top - 1)) then
            stall := true;
          end;
        end;
      end;
    end;
    c_go := r_free & !stall;
    if c_go then
      if read_top then bank_used[bank_of(r, c_context.top)] := true; end;
      if read_below then bank_used[bank_of(r, c_context.top - 1)] := true; end;
    end;
  end;
  c_free := !stage_c.op.valid | c_go;
  i_go := stage_i.valid & c_free;

  -- stage I to C, reading the context before this cycle's write
  if i_go then
    next_c.op := stage_i;
    next_c.context := contexts[stage_i.ray];
    undefine next_c.top;
    undefine next_c.below;
  elsif c_go | !stage_c.op.valid then
    clear_stage(next_c);
  else
    next_c := stage_c;
    next_c.context := c_context;
  end;

  -- stage C to R, bank data as read now
  if c_go then
    next_r.op := stage_c.op;
    next_r.context := c_context;
    if read_top then
      next_r.top := banks[bank_of(r, c_context.top)][entry_of(r, c_context.top)];
    else
      drop_line(next_r.top);
    end;
    if read_below then
      next_r.below := banks[bank_of(r, c_context.top - 1)][entry_of(r, c_context.top - 1)];
    else
      drop_line(next_r.below);
    end;
  elsif r_go | !stage_r.op.valid then
    clear_stage(next_r);
  else
    next_r := stage_r;
    merge_r(next_r);
  end;

  -- stage R to E
  if r_go then
    next_e := stage_r;
    merge_r(next_e);
  elsif e_go | !stage_e.op.valid then
    clear_stage(next_e);
  else
    next_e := stage_e;
    take_window(next_e.op.ray, next_e.context, next_e.below);
  end;

  -- spill read of the group two below, from every bank
  if e_go & need_spill then
    for k : 0..GROUP-1 do
      spill_lines[k] := read_line(stage_e.op.ray, k);
      assert is_line(spill_lines[k], stage_e.op.ray, k) "spill read a stale line";
    end;
  end;

  -- window read
  read_window := window_request;
  if window_request.valid then
    read_window.line := read_line(window_request.ray, window_request.index);
  end;

  -- stage W: context write, W+1, write buffers, answer
  next_buffers := buffers;
  if w_go then
    r := stage_w.ray;
    next_w1.valid := true;
    next_w1.ray := r;
    next_w1.context := working.context;
  else
    next_w1.valid := false;
    undefine next_w1.ray;
    undefine next_w1.context;
  end;

  -- write buffers drain on a cycle their bank is free
  for k : bank_t do
    if buffers[k].valid & !bank_used[k] then
      store(k, buffers[k].entry, buffers[k].line);
      next_buffers[k].valid := false;
      undefine next_buffers[k].entry;
      undefine next_buffers[k].line;
    end;
  end;

  if w_go then
    write_flags[0] := stage_w.write_top;
    write_lines[0] := working.top;
    write_flags[1] := stage_w.write_below;
    write_lines[1] := working.below;
    for k : 0..1 do
      if write_flags[k] then
        assert write_lines[k].present & write_lines[k].ray = r "stage W writes a line it does not hold";
        assert write_lines[k].index = working.context.top - k "stage W writes a line to another place";
        wb := bank_of(r, working.context.top - k);
        if next_buffers[wb].valid & next_buffers[wb].entry != entry_of(r, working.context.top - k) then
          if FORCED_DRAIN = 1 & !all_banks & !(window_request.valid & bank_of(window_request.ray, window_request.index) = wb) then
            store(wb, next_buffers[wb].entry, next_buffers[wb].line);
          else
            error "write buffer overwritten before it drained";
          end;
        end;
        next_buffers[wb].valid := true;
        next_buffers[wb].entry := entry_of(r, working.context.top - k);
        next_buffers[wb].line := write_lines[k];
      end;
    end;
    contexts[r] := working.context;
    if stage_w.pop then
      responses := responses + 1;
    end;
  end;
  if drain then
    responses := responses - 1;
  end;

  -- refill beat writes its lines past the write buffers
  if beat then
    for k : 0..GROUP-1 do
      store(bank_of(stage_e.op.ray, k), entry_of(stage_e.op.ray, k), l1[stage_e.op.ray][k]);
    end;
  end;

  -- stage E result
  next_working := working;
  if e_go then
    r := stage_e.op.ray;
    if need_spill then
      spill_buffer.valid := true;
      spill_buffer.ray := r;
      for k : 0..GROUP-1 do
        spill_buffer.lines[k] := spill_lines[k];
      end;
      c.spilled := c.spilled + 1;
    end;
    if need_refill then
      refill := REFILL_NONE;
      for k : 0..GROUP-1 do
        drop_line(l1[r][k]);
      end;
    end;
    next_w.valid := true;
    next_w.ray := r;
    next_w.pop := kind = POP;
    next_w.write_top := write_top;
    next_w.write_below := write_below;
    next_working.valid := true;
    next_working.ray := r;
    next_working.context := c;
    next_working.top := top;
    next_working.below := below;
  elsif w_go | !stage_w.valid then
    next_w.valid := false;
    undefine next_w.ray;
    undefine next_w.pop;
    undefine next_w.write_top;
    undefine next_w.write_below;
  else
    next_w := stage_w;
  end;
  if !e_go & need_refill & refill = REFILL_NONE then
    refill := REFILL_ACKS;
  end;
  if next_working.valid & !e_go then
    take_window(next_working.ray, next_working.context, next_working.below);
  end;

  -- commit
  buffers := next_buffers;
  stage_c := next_c;
  stage_r := next_r;
  stage_e := next_e;
  working := next_working;
  stage_w := next_w;
  stage_w1 := next_w1;
  window_data := read_window;
  if e_go & window_next.valid then
    window_request := window_next;
  else
    clear_window(window_request);
  end;

  -- the edit drops every older copy of the lines it changed
  if e_go then
    for k : 0..1 do
      if k < edit_count then supersede(r, edits[k]); end;
    end;
    if dead then supersede(r, dead_index); end;
  end;

  -- a new op
  if i_go | !stage_i.valid then
    if choice != 0 then
      sending.valid := true;
      sending.ray := (choice - 1) / 3;
      if (choice - 1) % 3 = 0 then
        sending.kind := PUSH1;
      elsif (choice - 1) % 3 = 1 then
        sending.kind := PUSH2;
      else
        sending.kind := POP;
      end;
      if sending.kind = POP then
        sending.empty := reference[sending.ray] = 0;
        if reference[sending.ray] > 0 then
          reference[sending.ray] := reference[sending.ray] - 1;
        end;
      elsif sending.kind = PUSH1 then
        sending.empty := false;
        reference[sending.ray] := reference[sending.ray] + 1;
      else
        sending.empty := false;
        reference[sending.ray] := reference[sending.ray] + 2;
      end;
      sending.after := reference[sending.ray];
      stage_i := sending;
    else
      clear_op(stage_i);
    end;
  end;

  -- L1 side
  if take then
    for k : 0..GROUP-1 do
      l1[spill_buffer.ray][k] := spill_buffer.lines[k];
    end;
    spill_buffer.valid := false;
    undefine spill_buffer.ray;
    undefine spill_buffer.lines;
    unacked := unacked + 1;
  end;
  if ack then
    unacked := unacked - 1;
  end;
  if refill = REFILL_ACKS & !spill_buffer.valid & unacked = 0 then
    refill := REFILL_READ;
  end;
end;
end;

invariant "each ray owns its bank entries"
  forall b : bank_t do
    forall e : entry_t do
      banks[b][e].present -> (banks[b][e].ray = e / 2)
    end
  end;
