// Hogback-TSC slice testbench
`timescale 1ns/1ps

module tsc_slice_tb;

  import tsc_pkg::*;
  import tsc_tb_pkg::*;
  import tsc_ref_model_pkg::*;

  // rsp_valid rises at the fourth rising edge after the req transfer, so it is
  // first sampled at the fifth
  localparam int ANSWER_RISE = 4;
  localparam int ANSWER_LATENCY = ANSWER_RISE + 1;
  localparam int DRAIN_LIMIT = 6000;
  localparam int QUIET_LIMIT = 40;
  localparam longint FAR = 64'sd1 << 40;

  typedef struct {
    logic [2:0] opcode;
    int local_ray;
    logic [8:0] ray_id;
    bit invalid;
    logic [1:0] lane;
    logic [28:0] offset_a;
    logic [28:0] offset_b;
    int gap;
    bit exact;
    bit mark;
    int reset_delay;
  } slice_op_t;

  typedef struct {
    answer_t answer;
    logic [1:0] lane;
    longint taken;
    bit exact;
    bit mark;
  } expected_answer_t;

  typedef struct {
    int ray;
    int group;
    longint due;
  } beat_t;

  // clock and reset
  real period_ns = 1.111;
  longint period_ps = 1111;
  longint low_ps = 556;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // slice ports
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [2:0] req_opcode = '0;
  logic [RAY_ID_BITS-1:0] req_ray_id = '0;
  logic [LOCAL_RAY_BITS-1:0] req_local_ray = '0;
  logic req_invalid = 1'b0;
  logic [1:0] req_lane = '0;
  logic [OFFSET_BITS-1:0] req_offset_a = '0;
  logic [OFFSET_BITS-1:0] req_offset_b = '0;
  logic rsp_valid;
  logic rsp_ready = 1'b0;
  logic [1:0] rsp_lane;
  logic [39:0] rsp_data;
  logic spill_valid;
  logic spill_ready = 1'b0;
  logic spill_write;
  logic [RAY_ID_BITS-1:0] spill_ray_id;
  logic [GROUP_BITS-1:0] spill_group;
  logic [BEAT_BITS-1:0] spill_data;
  logic refill_valid = 1'b0;
  logic [BEAT_BITS-1:0] refill_data = '0;
  logic ack_valid = 1'b0;
  logic [WIDTH_TABLE_BITS-1:0] cfg_widths = WIDTHS_RESET;
  logic cfg_enable = 1'b1;
  logic all_idle;
  logic quiet;

  tsc_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_opcode(req_opcode),
    .req_ray_id(req_ray_id),
    .req_local_ray(req_local_ray),
    .req_invalid(req_invalid),
    .req_lane(req_lane),
    .req_offset_a(req_offset_a),
    .req_offset_b(req_offset_b),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_lane(rsp_lane),
    .rsp_data(rsp_data),
    .spill_valid(spill_valid),
    .spill_ready(spill_ready),
    .spill_write(spill_write),
    .spill_ray_id(spill_ray_id),
    .spill_group(spill_group),
    .spill_data(spill_data),
    .refill_valid(refill_valid),
    .refill_data(refill_data),
    .ack_valid(ack_valid),
    .cfg_widths(cfg_widths),
    .cfg_enable(cfg_enable),
    .all_idle(all_idle),
    .quiet(quiet)
  );

  // bench state
  string test_name = "random";
  int seed = 1;
  int slice_index = 5;
  tsc_ref_model model;
  tsc_random random;
  event cycle_done;
  longint cycle = 0;
  int errors = 0;

  // reset sequencing, in cycles numbered at the falling edge
  int reset_request = 0;
  int reset_left = 40;
  longint reset_at_cycle = -1;
  int reset_at_length = 4;
  longint fall_cycle = 0;
  longint rise_cycle = FAR;
  bit ready_after_release = 0;
  longint first_taken_after_release = -1;
  int count_resets = 0;

  // op source
  slice_op_t send_queue [$];
  bit presenting = 0;
  slice_op_t presented;
  int gap_count = 0;
  bit generate_on = 0;
  bit walk_on = 0;
  longint mark_cycle = -1;
  int mark_latency = -1;
  longint answer_cycles [$];

  // scoreboards
  expected_answer_t answers [$];
  longint head_first_seen = -1;
  l1_event_t l1_expected [$];
  longint ack_due [$];
  beat_t beats [$];
  logic [255:0] l1_memory [int];
  int unacked = 0;
  int most_unacked = 0;
  longint last_req_cycle = -100;
  longint last_beat_due = 0;

  // port policies
  int rsp_ready_percent = 100;
  int spill_ready_percent = 100;
  int rsp_block = 0;
  int spill_block = 0;
  int ack_min = 2;
  int ack_max = 8;
  int beat_min = 2;
  int beat_max = 8;
  bit hold_acks = 0;
  bit exact_mode = 0;

  // previous cycle, for the handshake rules
  bit prev_rsp_stall = 0;
  logic [41:0] prev_rsp = '0;
  bit prev_spill_stall = 0;
  logic [273:0] prev_spill = '0;

  // directed-test view of each local ray
  logic [28:0] ray_base [64];
  int ray_depth [64];

  // traversal walk of each ray: ops left before it empties, and its depth target
  int walk_budget [64];
  int walk_target [64];

  // generator settings
  int pool_first = 0;
  int pool_size = 6;
  int push_bias = 60;
  int max_top_line = 40;

  // counts
  int count_ops = 0;
  int count_answers = 0;
  int count_spills = 0;
  int count_reads = 0;
  int count_beats = 0;
  int count_acks = 0;
  int count_exact = 0;
  int worst_latency = 0;
  int count_handshake_checks = 0;

  // reports

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $fatal(1, "bench failed");
    end
  endfunction

  function automatic void report_pending();
    $display("  pending: %0d to send, presenting %0d, %0d answers, %0d L1 requests, %0d unacknowledged, %0d beats",
             send_queue.size(), presenting, answers.size(), l1_expected.size(), unacked, beats.size());
    if (answers.size() > 0)
      $display("  next answer %s, taken in cycle %0d", answer_text(answers[0].answer), answers[0].taken);
    if (l1_expected.size() > 0)
      $display("  next L1 request %s ray %0d group %0d", l1_expected[0].write ? "write" : "read",
               l1_expected[0].ray, l1_expected[0].group);
  endfunction

  // ports and policies, evaluated at each falling edge

  // handshakes fall at the edge at which the synchronizer output falls and
  // stay 0 in the first cycle after it rises
  function automatic bit in_handshake_reset();
    return cycle >= fall_cycle + 2 && cycle <= rise_cycle + 2;
  endfunction

  function automatic bit in_state_reset();
    return cycle >= fall_cycle + 3 && cycle <= rise_cycle + 1;
  endfunction

  function automatic int memory_key(int ray, int group);
    return ray * 256 + group;
  endfunction

  function automatic void clear_for_reset();
    answers.delete();
    head_first_seen = -1;
    l1_expected.delete();
    ack_due.delete();
    beats.delete();
    unacked = 0;
    last_beat_due = 0;
    model.reset();
  endfunction

  function automatic void start_reset(int length);
    rst_n = 1'b0;
    fall_cycle = cycle;
    rise_cycle = FAR;
    reset_left = length;
    ready_after_release = 0;
    first_taken_after_release = -1;
    count_resets++;
  endfunction

  function automatic void check_known();
    if ($isunknown({req_ready, rsp_valid, spill_valid, quiet, all_idle}))
      fail($sformatf("unknown control output: req_ready %b rsp_valid %b spill_valid %b quiet %b all_idle %b",
                     req_ready, rsp_valid, spill_valid, quiet, all_idle));
    if (rsp_valid === 1'b1 && $isunknown({rsp_lane, rsp_data}))
      fail("unknown answer while rsp_valid");
    if (spill_valid === 1'b1 && $isunknown({spill_write, spill_ray_id, spill_group, spill_data}))
      fail("unknown L1 request while spill_valid");
  endfunction

  function automatic void check_quiet();
    string reason;
    reason = "";
    if (answers.size() > 0) reason = "an answer is pending";
    else if (cycle - last_req_cycle >= 1 && cycle - last_req_cycle <= 4)
      reason = $sformatf("an op was taken in cycle %0d", last_req_cycle);
    else if (unacked > 0) reason = "a spill write is unacknowledged";
    else if (l1_expected.size() > 0) reason = "a spill or refill request is still due";
    else if (beats.size() > 0) reason = "a refill beat is due";
    else if (spill_valid === 1'b1) reason = "spill_valid is 1";
    if (reason != "" && quiet !== 1'b0) fail({"quiet is 1 while ", reason});
  endfunction

  function automatic void take_answer();
    expected_answer_t head;
    if (answers.size() == 0) begin
      fail($sformatf("answer %s on lane %0d with none expected", answer_text(answer_t'(rsp_data)), rsp_lane));
      return;
    end
    head = answers.pop_front();
    head_first_seen = -1;
    count_answers++;
    answer_cycles.push_back(cycle);
    if (rsp_data !== 40'(head.answer) || rsp_lane !== head.lane)
      fail($sformatf("answer %s lane %0d, expected %s lane %0d (op taken in cycle %0d)",
                     answer_text(answer_t'(rsp_data)), rsp_lane, answer_text(head.answer), head.lane, head.taken));
  endfunction

  function automatic void expect_answer(answer_t answer, logic [1:0] lane, bit exact, bit mark);
    expected_answer_t item;
    item.answer = answer;
    item.lane = lane;
    item.taken = cycle;
    item.exact = exact;
    item.mark = mark;
    answers.push_back(item);
  endfunction

  function automatic void take_op(slice_op_t op);
    logic [79:0] word;
    answer_t answer;
    last_req_cycle = cycle;
    count_ops++;
    if (op.mark) begin
      mark_cycle = cycle;
      if (op.reset_delay > 0) reset_at_cycle = cycle + op.reset_delay;
    end
    if (rise_cycle != FAR && first_taken_after_release < 0) first_taken_after_release = cycle;
    if (op.opcode == OP_CONFIG) return;
    if (op.invalid) begin
      if (op.opcode == OP_POP) begin
        answer.status = STATUS_ERROR;
        answer.ray_id = op.ray_id;
        answer.offset = '0;
        expect_answer(answer, op.lane, op.exact, op.mark);
      end
      return;
    end
    word = make_op(op.opcode, int'(op.ray_id), op.offset_a, op.offset_b);
    model.apply(word);
    if (model.has_answer) expect_answer(model.answer, op.lane, op.exact, op.mark);
    foreach (model.events[i]) l1_expected.push_back(model.events[i]);
  endfunction

  function automatic void schedule_ack();
    longint due;
    int position;
    due = cycle + random.range(ack_min, ack_max);
    position = ack_due.size();
    while (position > 0 && ack_due[position-1] > due) position--;
    ack_due.insert(position, due);
  endfunction

  function automatic void take_l1_request();
    l1_event_t item;
    beat_t beat;
    int match;
    int key;
    key = memory_key(int'(spill_ray_id), int'(spill_group));
    if (spill_write) begin
      count_spills++;
      unacked++;
      if (unacked > most_unacked) most_unacked = unacked;
      if (unacked > 2) fail($sformatf("%0d spill writes outstanding", unacked));
      if (l1_expected.size() == 0 || !l1_expected[0].write) begin
        fail($sformatf("unexpected spill write ray %0d group %0d", spill_ray_id, spill_group));
      end else begin
        item = l1_expected.pop_front();
        if (int'(spill_ray_id) != item.ray || int'(spill_group) != item.group)
          fail($sformatf("spill write ray %0d group %0d, expected ray %0d group %0d", spill_ray_id,
                         spill_group, item.ray, item.group));
        else if (spill_data !== item.data)
          fail($sformatf("spill data of ray %0d group %0d is %h, expected %h", spill_ray_id, spill_group,
                         spill_data, item.data));
      end
      l1_memory[key] = spill_data;
      schedule_ack();
    end else begin
      count_reads++;
      match = -1;
      for (int i = 0; i < 2 && i < l1_expected.size(); i++)
        if (match < 0 && !l1_expected[i].write && l1_expected[i].refill == l1_expected[0].refill &&
            l1_expected[i].ray == int'(spill_ray_id) && l1_expected[i].group == int'(spill_group))
          match = i;
      if (match < 0) begin
        fail($sformatf("unexpected refill read ray %0d group %0d", spill_ray_id, spill_group));
        report_pending();
      end else begin
        item = l1_expected[match];
        l1_expected.delete(match);
        if (!l1_memory.exists(key)) fail($sformatf("refill read of ray %0d group %0d never written", spill_ray_id, spill_group));
        else if (l1_memory[key] !== item.data) fail("refill read of a group that the model holds otherwise");
      end
      beat.ray = int'(spill_ray_id);
      beat.group = int'(spill_group);
      beat.due = cycle + random.range(beat_min, beat_max);
      if (beat.due <= last_beat_due) beat.due = last_beat_due + 1;
      last_beat_due = beat.due;
      beats.push_back(beat);
    end
  endfunction

  function automatic void drive_idle_op();
    req_valid = 1'b0;
    req_opcode = 3'(random.range(0, 7));
    req_ray_id = 9'(random.bits32());
    req_local_ray = 6'(random.bits32());
    req_invalid = random.chance(50);
    req_lane = 2'(random.bits32());
    req_offset_a = random.offset();
    req_offset_b = random.offset();
  endfunction

  function automatic void step();
    bit req_go;
    bit rsp_go;
    bit spill_go;
    bit l1_open;
    int latency;
    int key;
    cycle++;

    // reset pin, at the falling edge
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) rise_cycle = cycle;
      if (reset_left == 0) rst_n = 1'b1;
    end else if (reset_at_cycle == cycle) begin
      start_reset(reset_at_length);
      reset_at_cycle = -1;
    end else if (reset_request > 0) begin
      start_reset(reset_request);
      reset_request = 0;
    end

    // outputs in this cycle
    if (cycle >= 2) begin
      if (cycle >= 3) check_known();
      if (in_handshake_reset()) begin
        count_handshake_checks++;
        if (req_ready !== 1'b0 || rsp_valid !== 1'b0 || spill_valid !== 1'b0)
          fail($sformatf("handshake in reset: req_ready %b rsp_valid %b spill_valid %b", req_ready, rsp_valid,
                         spill_valid));
      end
      if (in_state_reset() && (quiet !== 1'b0 || all_idle !== 1'b1))
        fail($sformatf("quiet %b all_idle %b in reset", quiet, all_idle));
      if (cycle == rise_cycle + 3 || cycle == rise_cycle + 4)
        if (req_ready === 1'b1) ready_after_release = 1;
      if (cycle == rise_cycle + 4 && !ready_after_release)
        fail("req_ready did not rise at the third or fourth edge after rst_n rose");
      if (!in_handshake_reset() && cycle > rise_cycle + 3) begin
        if (prev_rsp_stall && (rsp_valid !== 1'b1 || {rsp_lane, rsp_data} !== prev_rsp))
          fail("answer withdrawn or changed while rsp_ready was 0");
        if (prev_spill_stall &&
            (spill_valid !== 1'b1 || {spill_write, spill_ray_id, spill_group, spill_data} !== prev_spill))
          fail("L1 request withdrawn or changed while spill_ready was 0");
        check_quiet();
      end
      if (spill_valid === 1'b1 && spill_write === 1'b0) begin
        if (spill_data !== '0) fail("spill_data is not 0 on a refill read");
        if (unacked != 0) fail($sformatf("refill read presented with %0d spill writes unacknowledged", unacked));
      end
      if (spill_valid === 1'b1 && spill_write === 1'b1 && unacked >= 2)
        fail("a third spill write presented while two are unacknowledged");
      if (rsp_valid === 1'b1 && !in_handshake_reset() && answers.size() > 0 && head_first_seen < 0) begin
        head_first_seen = cycle;
        latency = int'(cycle - answers[0].taken);
        if (latency > worst_latency) worst_latency = latency;
        if (answers[0].mark) mark_latency = latency;
        if (latency < ANSWER_LATENCY)
          fail($sformatf("answer after %0d cycles, under %0d", latency, ANSWER_LATENCY));
        if (answers[0].exact) begin
          count_exact++;
          if (latency != ANSWER_LATENCY)
            fail($sformatf("answer after %0d cycles in a run without stalls, expected %0d (op taken in cycle %0d)",
                           latency, ANSWER_LATENCY, answers[0].taken));
        end
      end
    end

    // config pins return to their reset values with the rest of the block
    if (cycle == fall_cycle + 2) begin
      cfg_widths = WIDTHS_RESET;
      cfg_enable = 1'b1;
    end

    // op lane; the first op is held from the third cycle on
    if (!presenting && cycle >= 2) begin
      if (send_queue.size() == 0 && walk_on) walk_op();
      if (send_queue.size() == 0 && generate_on) generate_op();
      if (send_queue.size() > 0) begin
        if (gap_count >= send_queue[0].gap) begin
          presenting = 1;
          presented = send_queue[0];
          gap_count = 0;
        end else begin
          gap_count++;
        end
      end
    end
    if (presenting) begin
      req_valid = 1'b1;
      req_opcode = presented.opcode;
      req_ray_id = presented.ray_id;
      req_local_ray = 6'(presented.local_ray);
      req_invalid = presented.invalid;
      req_lane = presented.lane;
      req_offset_a = presented.offset_a;
      req_offset_b = presented.offset_b;
      if (presented.exact && req_ready !== 1'b1 && !in_handshake_reset())
        fail("op refused in a run without stalls");
      if (presented.mark && presented.reset_delay == 0 && req_ready === 1'b1 && reset_left == 0)
        start_reset(reset_at_length);
    end else begin
      drive_idle_op();
    end

    // answer and L1 request readies
    if (rsp_block > 0) begin
      rsp_ready = 1'b0;
      rsp_block--;
    end else begin
      rsp_ready = random.chance(rsp_ready_percent);
    end
    if (spill_block > 0) begin
      spill_ready = 1'b0;
      spill_block--;
    end else begin
      spill_ready = random.chance(spill_ready_percent);
    end

    // Hold both readies at 0 until the power-up reset reaches the synchronizer
    // output, because a netlist that starts from random values can offer a
    // transfer in the first cycle.
    if (cycle < 2) begin
      rsp_ready = 1'b0;
      spill_ready = 1'b0;
    end

    // acknowledgements and refill beats
    l1_open = !in_handshake_reset();
    ack_valid = 1'b0;
    refill_valid = 1'b0;
    refill_data = random.beat();
    if (l1_open && !hold_acks && ack_due.size() > 0 && ack_due[0] <= cycle) begin
      ack_valid = 1'b1;
      void'(ack_due.pop_front());
    end
    if (l1_open && beats.size() > 0 && beats[0].due <= cycle) begin
      refill_valid = 1'b1;
      key = memory_key(beats[0].ray, beats[0].group);
      if (l1_memory.exists(key)) refill_data = l1_memory[key];
    end

    // transfers at the next rising edge
    req_go = presenting && req_ready === 1'b1;
    rsp_go = rsp_valid === 1'b1 && rsp_ready;
    spill_go = spill_valid === 1'b1 && spill_ready;
    if (ack_valid) begin
      count_acks++;
      if (unacked > 0) unacked--;
    end
    if (refill_valid) begin
      count_beats++;
      void'(beats.pop_front());
    end
    if (rsp_go) take_answer();
    if (spill_go) take_l1_request();
    if (req_go) begin
      take_op(presented);
      presenting = 0;
      void'(send_queue.pop_front());
    end
    prev_rsp_stall = rsp_valid === 1'b1 && !rsp_ready;
    prev_rsp = {rsp_lane, rsp_data};
    prev_spill_stall = spill_valid === 1'b1 && !spill_ready;
    prev_spill = {spill_write, spill_ray_id, spill_group, spill_data};

    // the domain enters reset at the next rising edge: whatever is in flight is lost
    if (cycle == fall_cycle + 1) clear_for_reset();
  endfunction

  // clock

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    low_ps = period_ps - period_ps / 2;
    forever begin
      #(real'(low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  always @(negedge clk) begin
    if (model != null) begin
      step();
      -> cycle_done;
    end
  end

  // outputs change only at a rising edge of clk, never from the reset pin
  realtime last_rise = 0.0;

  always @(posedge clk) last_rise = $realtime;

  always @(req_ready, rsp_valid, spill_valid, quiet, all_idle) begin
    realtime offset;
    offset = $realtime - last_rise;
    if (cycle >= 3 && (offset > 0.0005 || offset < -0.0005))
      fail($sformatf("a handshake or status output changed %0.3f ns after the rising edge", offset));
  end

  // op helpers

  function automatic logic [8:0] id_of(int local_ray);
    return 9'(local_ray * NUM_SLICES + slice_index);
  endfunction

  function automatic void send(logic [2:0] opcode, int local_ray, logic [28:0] offset_a = '0,
                               logic [28:0] offset_b = '0, int gap = 0);
    slice_op_t op;
    op.opcode = opcode;
    op.local_ray = local_ray;
    op.ray_id = id_of(local_ray);
    op.invalid = 1'b0;
    op.lane = 2'(random.range(0, 3));
    op.offset_a = offset_a;
    op.offset_b = offset_b;
    op.gap = gap;
    op.exact = exact_mode;
    op.mark = 0;
    op.reset_delay = -1;
    send_queue.push_back(op);
  endfunction

  function automatic void send_raw(logic [2:0] opcode, logic [8:0] ray_id, int local_ray, bit invalid,
                                   logic [28:0] offset_a, logic [28:0] offset_b, int gap = 0);
    slice_op_t op;
    op.opcode = opcode;
    op.local_ray = local_ray;
    op.ray_id = ray_id;
    op.invalid = invalid;
    op.lane = 2'(random.range(0, 3));
    op.offset_a = offset_a;
    op.offset_b = offset_b;
    op.gap = gap;
    op.exact = exact_mode;
    op.mark = 0;
    op.reset_delay = -1;
    send_queue.push_back(op);
  endfunction

  // mark the last op sent: a reset falls that many cycles after its transfer
  function automatic void mark_last(int reset_delay);
    send_queue[send_queue.size()-1].mark = 1;
    send_queue[send_queue.size()-1].reset_delay = reset_delay;
  endfunction

  // a delta whose smallest code is the one given, under the current widths
  function automatic logic [28:0] delta_for_code(int code);
    int width;
    int narrower;
    longint top;
    longint low;
    longint value;
    width = code >= 3 ? 29 : model.width[code];
    narrower = code == 0 ? 0 : model.width[code-1];
    top = longint'(1) << (width - 1);
    low = code == 0 ? 0 : longint'(1) << (narrower - 1);
    if (random.chance(25)) begin
      case (random.range(0, 3))
        0: value = top - 1;
        1: value = -top;
        2: value = code == 0 ? 0 : low;
        default: value = code == 0 ? -1 : -low - 1;
      endcase
    end else if (code == 0) begin
      value = longint'(random.range(0, int'(2 * top - 1))) - top;
    end else if (random.chance(50)) begin
      value = low + longint'(random.range(0, int'(top - low - 1)));
    end else begin
      value = -low - 1 - longint'(random.range(0, int'(top - low - 1)));
    end
    return 29'(value);
  endfunction

  function automatic int code_size(int code);
    return (code >= 3 ? 29 : model.width[code]) + 2;
  endfunction

  function automatic logic [28:0] entry(int local_ray, int code);
    return ray_base[local_ray] + delta_for_code(code);
  endfunction

  // a fresh stack; in a timed run the idle cycles let the last ray's write buffers drain
  function automatic void start_ray(int local_ray, int gap = 0);
    ray_base[local_ray] = random.offset();
    ray_depth[local_ray] = 0;
    send(OP_RESUME, local_ray, ray_base[local_ray], random.offset(), exact_mode ? 4 : gap);
  endfunction

  function automatic void push1(int local_ray, int code, int gap = 0);
    send(OP_PUSH1, local_ray, entry(local_ray, code), random.offset(), gap);
    ray_depth[local_ray]++;
  endfunction

  function automatic void push2(int local_ray, int code_a, int code_b, int gap = 0);
    send(OP_PUSH2, local_ray, entry(local_ray, code_a), entry(local_ray, code_b), gap);
    ray_depth[local_ray] += 2;
  endfunction

  function automatic void pop(int local_ray, int gap = 0);
    send(OP_POP, local_ray, random.offset(), random.offset(), gap);
    if (ray_depth[local_ray] > 0) ray_depth[local_ray]--;
  endfunction

  // pop every entry, then once more for EMPTY
  function automatic void pop_all(int local_ray);
    int count;
    count = ray_depth[local_ray] + 1;
    repeat (count) pop(local_ray);
    ray_depth[local_ray] = 0;
  endfunction

  function automatic int random_code();
    int pick;
    pick = random.range(0, 99);
    if (pick < 35) return 0;
    if (pick < 60) return 1;
    if (pick < 80) return 2;
    return 3;
  endfunction

  // entries of 3 to 5 bits under the width table 1, 2, 3 that add up to a bit count
  function automatic void fill_small(int local_ray, int bits);
    int left;
    int size;
    left = bits;
    while (left > 0) begin
      if (left <= 5) size = left;
      else if (left <= 7) size = 3;
      else if (left == 8) size = 4;
      else size = 5;
      push1(local_ray, size - 3);
      left -= size;
    end
  endfunction

  // a new line under the width table 1, 2, 3, with its sentinel at a position of
  // 34 to 63: a full-width entry whose two top bits are given, then small entries
  function automatic void build_line(int local_ray, int position, int top_bits);
    logic [28:0] delta;
    delta = {2'(top_bits), 27'(random.bits32())};
    if (delta[28:27] == 2'b00) delta[26] = 1'b1;
    if (delta[28:27] == 2'b11) delta[26] = 1'b0;
    send(OP_PUSH1, local_ray, ray_base[local_ray] + delta, random.offset());
    ray_depth[local_ray]++;
    fill_small(local_ray, position - 31);
  endfunction

  // random traffic, chosen when the op is presented so that the model is current
  function automatic void generate_op();
    int local_ray;
    int id;
    int pick;
    int gap;
    logic [1:0] state;
    local_ray = pool_first + random.range(0, pool_size - 1);
    id = int'(id_of(local_ray));
    state = model.state[id];
    pick = random.range(0, 999);
    gap = random.chance(75) ? 0 : random.range(1, 3);
    if (pick < 15) begin
      send_raw(3'(random.range(0, 4)), 9'(random.range(448, 511)), random.chance(50) ? local_ray : random.range(0, 63),
               1'b1, random.offset(), random.offset(), gap);
      return;
    end
    if (pick < 22) begin
      send_raw(3'(random.range(6, 7)), id_of(local_ray), local_ray, random.chance(20), random.offset(),
               random.offset(), gap);
      return;
    end
    if (pick < 28) begin
      send_raw(OP_CONFIG, 9'(random.bits32()), local_ray, 1'b0, random.offset(), random.offset(), gap);
      return;
    end
    ray_base[local_ray] = model.base[id];
    case (state)
      RAY_IDLE: begin
        if (pick < 900) send(OP_RESUME, local_ray, random.offset(), random.offset(), gap);
        else send(3'(random.range(1, 4)), local_ray, random.offset(), random.offset(), gap);
      end
      RAY_SUSPENDED: begin
        if (pick < 600) send(OP_RESUME, local_ray, random.offset(), random.offset(), gap);
        else send(3'(random.range(1, 4)), local_ray, entry(local_ray, random_code()), random.offset(), gap);
      end
      default: begin
        pick = random.range(0, 999);
        if (pick < 15) send(OP_SUSPEND, local_ray, random.offset(), random.offset(), gap);
        else if (pick < 20) send(OP_RESUME, local_ray, random.offset(), random.offset(), gap);
        else if (model.top_line(id) < max_top_line && pick < 20 + push_bias * 10) begin
          if (random.chance(40))
            send(OP_PUSH2, local_ray, entry(local_ray, random_code()), entry(local_ray, random_code()), gap);
          else
            send(OP_PUSH1, local_ray, entry(local_ray, random_code()), random.offset(), gap);
        end else begin
          send(OP_POP, local_ray, random.offset(), random.offset(), gap);
        end
      end
    endcase
  endfunction

  function automatic int walk_code();
    int pick;
    pick = random.range(0, 99);
    if (pick < 50) return 0;
    if (pick < 75) return 1;
    if (pick < 90) return 2;
    return 3;
  endfunction

  // traversal traffic: each ray is resumed with a budget of ops and a depth
  // target, pushes towards the target, and pops to empty once the budget is spent
  function automatic void walk_op();
    int local_ray;
    int id;
    int push_percent;
    local_ray = random.range(0, 63);
    id = int'(id_of(local_ray));
    ray_base[local_ray] = model.base[id];
    if (model.state[id] == RAY_IDLE) begin
      walk_budget[local_ray] = random.range(30, 300);
      walk_target[local_ray] = random.chance(5) ? random.range(40, 120) : random.range(1, 16);
      send(OP_RESUME, local_ray, random.offset(), random.offset());
      return;
    end
    if (model.state[id] == RAY_SUSPENDED) begin
      send(OP_RESUME, local_ray, random.offset(), random.offset());
      return;
    end
    if (random.chance(2)) begin
      send(OP_SUSPEND, local_ray, random.offset(), random.offset());
      return;
    end
    if (walk_budget[local_ray] > 0) walk_budget[local_ray]--;
    push_percent = model.depth(id) < walk_target[local_ray] ? 65 : 35;
    if (walk_budget[local_ray] == 0 || !random.chance(push_percent)) pop(local_ray);
    else if (random.chance(40)) push2(local_ray, walk_code(), walk_code());
    else push1(local_ray, walk_code());
  endfunction

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  function automatic bit settled();
    return send_queue.size() == 0 && !presenting && answers.size() == 0 && l1_expected.size() == 0 &&
           unacked == 0 && beats.size() == 0 && reset_left == 0 && reset_request == 0 && reset_at_cycle < 0 &&
           cycle > rise_cycle + 4;
  endfunction

  task automatic finish_fail();
    $display("BENCH FAIL");
    $fatal(1, "bench failed");
  endtask

  // wait until every op is answered and every L1 request is settled, then for quiet
  task automatic drain();
    longint start;
    int quiet_run;
    generate_on = 0;
    walk_on = 0;
    hold_acks = 0;
    if (rsp_ready_percent < 50) rsp_ready_percent = 50;
    if (spill_ready_percent < 50) spill_ready_percent = 50;
    start = cycle;
    while (!settled()) begin
      if (cycle - start > DRAIN_LIMIT) begin
        fail($sformatf("not settled after %0d cycles", DRAIN_LIMIT));
        report_pending();
        finish_fail();
      end
      @(cycle_done);
    end
    start = cycle;
    quiet_run = 0;
    while (quiet_run < 4) begin
      @(cycle_done);
      quiet_run = quiet === 1'b1 ? quiet_run + 1 : 0;
      if (cycle - start > QUIET_LIMIT) begin
        fail($sformatf("quiet still 0 %0d cycles after the last op settled", QUIET_LIMIT));
        finish_fail();
      end
    end
    if (all_idle !== model.slice_idle(slice_index))
      fail($sformatf("all_idle %b, but the rays are %0s", all_idle, model.slice_idle(slice_index) ? "idle" : "not idle"));
  endtask

  task automatic wait_sent();
    while (send_queue.size() != 0 || presenting) @(cycle_done);
  endtask

  task automatic set_widths(int w0, int w1, int w2);
    drain();
    if (!model.slice_idle(slice_index)) fail("test setup: widths changed with rays active");
    cfg_widths = {5'(w2), 5'(w1), 5'(w0)};
    model.width[0] = w0;
    model.width[1] = w1;
    model.width[2] = w2;
    wait_cycles(2);
  endtask

  task automatic set_enable(bit enable);
    drain();
    cfg_enable = enable;
    model.enables[slice_index] = enable;
    wait_cycles(2);
  endtask

  task automatic reset_pulse(int length);
    reset_request = length;
    while (reset_request != 0 || reset_left != 0) @(cycle_done);
  endtask

  // pop every ray down to empty, so that all are idle
  task automatic empty_all_rays();
    int id;
    drain();
    for (int local_ray = 0; local_ray < 64; local_ray++) begin
      id = int'(id_of(local_ray));
      if (model.state[id] == RAY_SUSPENDED) send(OP_RESUME, local_ray, random.offset());
      if (model.state[id] != RAY_IDLE) begin
        ray_depth[local_ray] = model.depth(id);
        pop_all(local_ray);
      end
    end
    drain();
    if (!model.slice_idle(slice_index)) fail("rays still active after emptying");
  endtask

  // tests
  // check that the op waiting at release was taken in the third or fourth cycle after it
  task automatic check_release_take(bit waiting);
    while (cycle < rise_cycle + 5) @(cycle_done);
    if (waiting && first_taken_after_release != rise_cycle + 3 && first_taken_after_release != rise_cycle + 4)
      fail($sformatf("op held through reset taken in cycle %0d, released in %0d", first_taken_after_release,
                     rise_cycle));
  endtask

  task automatic wait_reset_done(int count_before);
    while (count_resets == count_before || reset_left != 0 || reset_at_cycle >= 0) @(cycle_done);
  endtask

  // a deep stack on one ray, then every entry popped again
  task automatic sanity_ray(int local_ray, int entries);
    start_ray(local_ray);
    repeat (entries) push1(local_ray, 3);
    push2(local_ray, random_code(), random_code());
    pop_all(local_ray);
    drain();
  endtask

  task automatic test_workload();
    int length;
    longint start_cycle;
    int start_ops;
    int start_answers;
    real rate;

    if (!$value$plusargs("cycles=%d", length)) length = 20000;
    rsp_ready_percent = 92;
    spill_ready_percent = 90;
    ack_min = 6;
    ack_max = 30;
    beat_min = 6;
    beat_max = 30;
    foreach (walk_budget[r]) begin
      walk_budget[r] = 0;
      walk_target[r] = 0;
    end
    $display("workload: %0d cycles of traversal traffic on all 64 rays", length);
    walk_on = 1;
    wait_cycles(500);
    start_cycle = cycle;
    start_ops = count_ops;
    start_answers = count_answers;
    wait_cycles(length);
    rate = real'(count_ops - start_ops) / real'(cycle - start_cycle);
    $display("workload: %0d ops and %0d answers in %0d cycles, %0d spill writes and %0d refill reads in all",
             count_ops - start_ops, count_answers - start_answers, cycle - start_cycle, count_spills, count_reads);
    $display("FIGURE ops_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", cycle - start_cycle);

    // Hold the slice to its share of the top's 3.0 ops a cycle over NUM_SLICES slices.
    if (rate < 3.0 / real'(NUM_SLICES))
      fail($sformatf("workload throughput %0.3f ops a cycle is under %0.3f", rate, 3.0 / real'(NUM_SLICES)));
    drain();
    empty_all_rays();
  endtask

  task automatic test_reset();
    int lengths [6] = '{4, 5, 6, 9, 32, 37};
    int resets_before;
    bit waiting;

    $display("reset: resets of several lengths in mid-traffic, an op held through each");
    foreach (lengths[i]) begin
      rsp_ready_percent = 80;
      spill_ready_percent = 80;
      ack_min = 2;
      ack_max = 20;
      for (int r = 0; r < 4; r++) begin
        start_ray(r);
        repeat (10) push1(r, random_code());
        push2(r, 3, 3);
      end
      for (int k = 0; k < 40; k++) begin
        if (random.chance(50)) pop(random.range(0, 3));
        else push1(random.range(0, 3), random_code());
      end
      wait_cycles(random.range(4, 30));
      waiting = send_queue.size() > 0;
      reset_pulse(lengths[i]);
      waiting = waiting && send_queue.size() + presenting > 0;
      check_release_take(waiting);
      drain();
      sanity_ray(i % 4, 20);
    end

    $display("reset: a 4-cycle reset in every cycle of a spill");
    rsp_ready_percent = 100;
    spill_ready_percent = 100;
    for (int delay = 0; delay <= 30; delay++) begin
      ack_min = 6;
      ack_max = 6;
      start_ray(3);
      repeat (16) push1(3, 3);
      drain();
      push1(3, 3);
      mark_last(delay);
      push1(3, 0);
      pop(3);
      push1(3, 1);
      pop(3);
      pop(3);
      pop(3);
      spill_block = 8 + delay % 3;
      reset_at_length = 4;
      resets_before = count_resets;
      wait_reset_done(resets_before);
      check_release_take(send_queue.size() + presenting > 0);
      drain();
      sanity_ray(3, 18);
    end

    $display("reset: a 4-cycle reset in every cycle of a two-group refill");
    for (int delay = 0; delay <= 44; delay++) begin
      ack_min = 20;
      ack_max = 20;
      beat_min = 4;
      beat_max = 4 + delay % 3;
      start_ray(4);
      repeat (26) push1(4, 3);
      repeat (9) pop(4);
      pop(4);
      mark_last(delay);
      repeat (3) pop(4);
      push1(4, 0);
      pop(4);
      pop(4);
      reset_at_length = 4;
      resets_before = count_resets;
      wait_reset_done(resets_before);
      check_release_take(send_queue.size() + presenting > 0);
      drain();
      ack_min = 2;
      ack_max = 6;
      sanity_ray(4, 26);
    end

    $display("reset: a 4-cycle reset in every cycle of a one-group refill behind a spill of another ray");
    for (int delay = 0; delay <= 30; delay += 2) begin
      ack_min = 12;
      ack_max = 12;
      beat_min = 3;
      beat_max = 3;
      start_ray(6);
      repeat (18) push1(6, 3);
      start_ray(7);
      repeat (17) push1(7, 3);
      drain();
      push1(7, 3);
      repeat (2) pop(6);
      mark_last(delay);
      repeat (3) pop(6);
      reset_at_length = 4;
      resets_before = count_resets;
      wait_reset_done(resets_before);
      check_release_take(send_queue.size() + presenting > 0);
      drain();
      ack_min = 2;
      ack_max = 6;
      sanity_ray(6, 18);
    end
    $display("reset: %0d resets, %0d cycles checked in reset", count_resets, count_handshake_checks);
  endtask

  task automatic test_throughput();
    longint block_end;
    int late;
    int spills;

    rsp_ready_percent = 100;
    spill_ready_percent = 100;
    exact_mode = 1;
    $display("throughput: push runs and pop runs on one ray, one op and one answer a cycle");
    for (int r = 0; r < 4; r++) begin
      start_ray(r);
      repeat (12) push1(r, random_code());
      pop_all(r);
      start_ray(r + 4);
      repeat (8) push2(r + 4, 3, 3);
      pop_all(r + 4);
      start_ray(r + 8);
      repeat (8) push2(r + 8, random_code(), random_code());
      pop_all(r + 8);
    end
    drain();

    $display("throughput: alternating pushes and pops on one ray");
    for (int r = 16; r < 20; r++) begin
      start_ray(r);
      repeat (3) push1(r, random_code());
      repeat (40) begin
        push1(r, random_code());
        pop(r);
      end
      push2(r, 3, 3);
      repeat (20) begin
        push2(r, random_code(), random_code());
        pop(r);
        pop(r);
      end
      pop_all(r);
    end
    drain();

    $display("throughput: runs on one ray with idle cycles between ops");
    for (int r = 26; r < 30; r++) begin
      start_ray(r);
      repeat (16) push1(r, 3, random.range(0, 3));
      repeat (16) pop(r, random.range(0, 3));
      repeat (12) push1(r, random_code(), random.range(0, 2));
      repeat (30) begin
        if (ray_depth[r] < 14 && random.chance(50)) push1(r, random_code(), random.range(0, 3));
        else pop(r, random.range(0, 3));
      end
      pop_all(r);
    end
    drain();

    $display("throughput: pushes and pops across a line boundary");
    for (int r = 20; r < 24; r++) begin
      start_ray(r);
      repeat (2) push1(r, 3);
      repeat (30) begin
        push1(r, 3);
        pop(r);
      end
      repeat (2) push1(r, 3);
      repeat (20) begin
        pop(r);
        pop(r);
        push1(r, 3);
        push1(r, 3);
      end
      repeat (20) begin
        pop(r);
        pop(r);
        push2(r, 3, 3);
      end
      pop_all(r);
    end
    drain();
    exact_mode = 0;

    $display("throughput: answers after a hold of rsp_ready");
    start_ray(24);
    repeat (14) push1(24, random_code());
    drain();
    answer_cycles.delete();
    pop_all(24);
    wait_cycles(6);
    rsp_block = 12;
    block_end = cycle + 12;
    drain();
    late = 0;
    for (int i = 1; i < answer_cycles.size(); i++)
      if (answer_cycles[i] > block_end + 2 && answer_cycles[i] != answer_cycles[i-1] + 1) begin
        late++;
        $display("  answer in cycle %0d after one in %0d, rsp_ready back in cycle %0d", answer_cycles[i],
                 answer_cycles[i-1], block_end);
      end
    if (late != 0) fail($sformatf("%0d gaps between answers with rsp_ready held at 1", late));
    foreach (answer_cycles[i])
      if (answer_cycles[i] > block_end) begin
        $display("throughput: first answer %0d cycles after rsp_ready returned", answer_cycles[i] - block_end);
        break;
      end

    $display("throughput: a push run through three spills, then a pop");
    ack_min = 2;
    ack_max = 4;
    start_ray(25);
    drain();
    spills = count_spills;
    repeat (40) push1(25, 3);
    pop(25);
    mark_last(-1);
    drain();
    spills = count_spills - spills;
    $display("throughput: %0d spills, the pop answered after %0d cycles", spills, mark_latency);
    if (spills != 3) fail($sformatf("%0d spills, expected 3", spills));
    if (mark_latency > ANSWER_LATENCY + 2 * spills)
      fail($sformatf("pop after a push run answered after %0d cycles, over %0d", mark_latency,
                     ANSWER_LATENCY + 2 * spills));
    ray_depth[25] = 39;
    pop_all(25);
    drain();
  endtask

  // deltas at both ends of every code under the current widths, the
  // smallest of the next code, and alternating bits within each width
  function automatic void edge_deltas(ref logic [28:0] deltas [$]);
    logic [28:0] half;
    int width;
    deltas.delete();
    for (int code = 0; code < 4; code++) begin
      width = code == 3 ? 29 : model.width[code];
      half = 29'd1 << (width - 1);
      deltas.push_back(half - 29'd1);
      deltas.push_back(-half);
      deltas.push_back(half);
      deltas.push_back(-half - 29'd1);
      deltas.push_back(model.sign_extend(29'h0AAA_AAAA, width));
      deltas.push_back(model.sign_extend(29'h1555_5555, width));
    end
    deltas.push_back('0);
    deltas.push_back('1);
  endfunction

  // every edge delta pushed alone and in both places of a push2, on two rays
  task automatic codec_table(int w0, int w1, int w2, int round);
    logic [28:0] deltas [$];
    int local_ray;
    int partner;
    set_widths(w0, w1, w2);
    edge_deltas(deltas);
    for (int r = 0; r < 2; r++) begin
      local_ray = (2 * round + 37 * r) % 64;
      start_ray(local_ray);
      foreach (deltas[i]) begin
        partner = (i + 1 + 3 * r) % deltas.size();
        send(OP_PUSH1, local_ray, ray_base[local_ray] + deltas[i], random.offset());
        send(OP_PUSH2, local_ray, ray_base[local_ray] + deltas[i], ray_base[local_ray] + deltas[partner]);
        send(OP_PUSH2, local_ray, ray_base[local_ray] + deltas[partner], ray_base[local_ray] + deltas[i]);
        ray_depth[local_ray] += 5;
        if (i % 5 == 4) pop(local_ray);
      end
      pop_all(local_ray);
    end
  endtask

  task automatic test_codec();
    int q;
    int size;
    int local_ray;
    int widths [4][3] = '{'{6, 12, 20}, '{26, 27, 28}, '{1, 14, 28}, '{4, 9, 17}};
    int depth;

    rsp_ready_percent = 100;
    spill_ready_percent = 100;
    set_widths(1, 2, 3);
    exact_mode = 1;
    $display("codec: a pop into the line below at every sentinel position");
    for (int p = 33; p <= 63; p++) begin
      local_ray = p - 33;
      start_ray(local_ray);
      fill_small(local_ray, p);
      push1(local_ray, 3);
      q = 96 - p;
      if (q < 34) q = 34;
      fill_small(local_ray, q - 31);
      push1(local_ray, 3);
      pop(local_ray);
      size = 3 + p % 3;
      push1(local_ray, size - 3);
      pop(local_ray);
      push1(local_ray, random.range(0, 2));
      pop_all(local_ray);
    end
    drain();

    $display("codec: the leading one of the line below at every position, with each pair of bits under it");
    for (int p = 34; p <= 63; p++) begin
      for (int variant = 0; variant < 4; variant++) begin
        local_ray = (4 * p + variant) % 64;
        start_ray(local_ray);
        build_line(local_ray, p, variant);
        build_line(local_ray, 97 - p > 63 ? 63 : 97 - p, 3 - variant);
        build_line(local_ray, 34 + (p + 7 * variant) % 30, variant ^ 1);
        pop(local_ray);
        repeat (2) begin
          push1(local_ray, 3);
          pop(local_ray);
        end
        pop_all(local_ray);
      end
    end
    drain();

    $display("codec: push2 at every bit offset of the top line");
    for (int offset = 0; offset <= 63; offset++) begin
      if (offset == 1 || offset == 2) continue;
      for (int variant = 0; variant < 4; variant++) begin
        local_ray = (offset * 4 + variant) % 64;
        start_ray(local_ray);
        fill_small(local_ray, offset);
        case (variant)
          0: push2(local_ray, 3, 3);
          1: push2(local_ray, 0, 3);
          2: push2(local_ray, 3, 0);
          default: push2(local_ray, 2, 2);
        endcase
        push1(local_ray, random.range(0, 3));
        pop_all(local_ray);
      end
      if (offset % 16 == 15) drain();
    end
    drain();

    $display("codec: every code at its edges under several width tables");
    foreach (widths[t]) begin
      exact_mode = 0;
      set_widths(widths[t][0], widths[t][1], widths[t][2]);
      exact_mode = 1;
      for (int r = 0; r < 8; r++) begin
        local_ray = 8 * t + r;
        start_ray(local_ray);
        depth = 0;
        repeat (60) begin
          if (depth >= 12 || (depth > 0 && random.chance(40))) begin
            pop(local_ray);
            depth--;
          end else if (random.chance(50)) begin
            push2(local_ray, random.range(0, 3), random.range(0, 3));
            depth += 2;
          end else begin
            push1(local_ray, random.range(0, 3));
            depth++;
          end
        end
        pop_all(local_ray);
      end
      drain();
    end
    exact_mode = 0;

    $display("codec: edge deltas under width tables of every width");
    for (int w0 = 1; w0 <= 26; w0++) begin
      codec_table(w0, w0 + 1, w0 + 2, 2 * w0);
      if (w0 <= 25) codec_table(w0, (w0 + 29) / 2, 28, 2 * w0 + 1);
    end
    set_widths(6, 12, 20);
  endtask

  task automatic test_spill();
    int resets_before;

    $display("spill: a deep stack of mixed entries under backpressure");
    rsp_ready_percent = 90;
    spill_ready_percent = 70;
    ack_min = 3;
    ack_max = 40;
    beat_min = 3;
    beat_max = 20;
    for (int r = 0; r < 2; r++) begin
      start_ray(r);
      repeat (90) begin
        if (random.chance(40)) push2(r, random_code(), random_code());
        else push1(r, random_code());
      end
      repeat (30) pop(r);
      repeat (20) push1(r, random_code());
      pop_all(r);
    end
    drain();

    $display("spill: a refill of one group");
    for (int extra = 0; extra < 3; extra++) begin
      start_ray(2 + extra);
      repeat (24 + extra) push1(2 + extra, 3);
      pop_all(2 + extra);
      drain();
    end

    $display("spill: at most two spill writes outstanding");
    for (int r = 8; r < 11; r++) begin
      start_ray(r);
      repeat (16) push1(r, 3);
    end
    drain();
    hold_acks = 1;
    spill_ready_percent = 100;
    for (int r = 8; r < 11; r++) begin
      push1(r, 3);
      push1(r, 0);
    end
    start_ray(11);
    repeat (4) push1(11, 1);
    pop(11);
    wait_cycles(80);
    if (unacked != 2) fail($sformatf("%0d spill writes outstanding with every ack held, expected 2", unacked));
    hold_acks = 0;
    for (int r = 8; r < 12; r++) begin
      ray_depth[r] = r == 11 ? 3 : 18;
      pop_all(r);
    end
    drain();

    $display("spill: a refill read waits for the acknowledgement of another ray's spill");
    start_ray(12);
    repeat (18) push1(12, 3);
    start_ray(13);
    repeat (16) push1(13, 3);
    drain();
    hold_acks = 1;
    push1(13, 3);
    repeat (12) pop(12);
    wait_cycles(60);
    resets_before = count_reads;
    hold_acks = 0;
    ray_depth[12] = 6;
    pop_all(12);
    ray_depth[13] = 17;
    pop_all(13);
    drain();

    $display("spill: spill_ready held at 0 through a push run");
    start_ray(14);
    repeat (20) push1(14, 3);
    drain();
    spill_block = 90;
    repeat (40) push1(14, 3);
    start_ray(15);
    repeat (6) push1(15, random_code());
    pop(15);
    pop(15);
    drain();
    ray_depth[15] = 4;
    pop_all(15);
    pop_all(14);
    drain();

    $display("spill: slow refill beats and reads under backpressure");
    beat_min = 20;
    beat_max = 60;
    spill_ready_percent = 50;
    for (int r = 16; r < 20; r++) begin
      start_ray(r);
      repeat (36) push1(r, random_code() | 2);
    end
    for (int r = 16; r < 20; r++) pop_all(r);
    drain();
    beat_min = 2;
    beat_max = 8;
  endtask

  task automatic test_limit();
    $display("limit: a stack of 1,024 lines");
    rsp_ready_percent = 100;
    spill_ready_percent = 100;
    ack_min = 2;
    ack_max = 5;
    beat_min = 2;
    beat_max = 4;
    start_ray(33);
    repeat (1024) push2(33, 3, 3);
    drain();
    $display("limit: pushes beyond line 1023");
    push1(33, 3);
    push1(33, 0);
    push2(33, 0, 0);
    pop(33);
    push2(33, 3, 3);
    push2(33, 0, 3);
    push1(33, 0);
    push1(33, 0);
    push1(33, 3);
    drain();
    $display("limit: %0d pushes dropped at the limit", model.count_limit_drops);
    if (model.count_limit_drops != 6) fail($sformatf("test setup: %0d pushes dropped at the limit, expected 6", model.count_limit_drops));
    ray_depth[33] = model.depth(int'(id_of(33)));
    $display("limit: popping %0d entries", ray_depth[33]);
    pop_all(33);
    drain();
  endtask

  task automatic test_config();
    int id;
    logic [28:0] first_base;

    rsp_ready_percent = 100;
    spill_ready_percent = 100;
    $display("config: every op in every ray state");
    start_ray(1);
    push1(1, 0);
    send(OP_PUSH1, 2, random.offset());
    send(OP_PUSH2, 2, random.offset(), random.offset());
    send(OP_SUSPEND, 2);
    pop(2);
    first_base = ray_base[1];
    send(OP_RESUME, 1, random.offset());
    push1(1, 1);
    send(OP_SUSPEND, 1);
    send(OP_PUSH1, 1, random.offset());
    send(OP_PUSH2, 1, random.offset(), random.offset());
    send(OP_POP, 1);
    send(OP_SUSPEND, 1);
    send(OP_RESUME, 1, random.offset());
    ray_depth[1] = 2;
    pop_all(1);
    pop(1);
    send(OP_SUSPEND, 1);
    send(OP_PUSH1, 1, random.offset());
    pop(1);
    drain();

    $display("config: a suspended ray with groups in the L1");
    start_ray(3);
    repeat (30) push1(3, 3);
    send(OP_SUSPEND, 3);
    repeat (3) pop(3);
    send(OP_PUSH1, 3, random.offset());
    drain();
    send(OP_RESUME, 3, random.offset());
    ray_depth[3] = 30;
    pop_all(3);
    drain();

    $display("config: a disabled slice drops every op");
    start_ray(4);
    repeat (20) push1(4, random_code());
    start_ray(5);
    repeat (4) push1(5, random_code());
    send(OP_SUSPEND, 5);
    drain();
    set_enable(0);
    for (int k = 0; k < 40; k++) begin
      send(3'(random.range(0, 7)), 4 + random.range(0, 2), random.offset(), random.offset());
      if (random.chance(30)) send_raw(3'(random.range(0, 4)), 9'(random.range(448, 511)), 4, 1'b1, random.offset(),
                                      random.offset());
    end
    drain();
    set_enable(1);
    send(OP_RESUME, 5, random.offset());
    ray_depth[4] = 20;
    ray_depth[5] = 4;
    pop_all(4);
    pop_all(5);
    drain();
    set_enable(0);
    send(OP_RESUME, 6, random.offset());
    pop(6);
    drain();
    set_enable(1);
    pop(6);
    drain();

    $display("config: invalid ray IDs, also on the local ray of an active ray");
    start_ray(7);
    repeat (10) push1(7, random_code());
    for (int k = 0; k < 40; k++) begin
      send_raw(3'(random.range(0, 4)), 9'(random.range(448, 511)), random.chance(60) ? 7 : random.range(0, 63), 1'b1,
               random.offset(), random.offset());
      if (random.chance(20)) send_raw(OP_POP, id_of(8), 8, 1'b1, random.offset(), random.offset());
    end
    send_raw(OP_RESUME, id_of(8), 8, 1'b1, random.offset(), random.offset());
    pop_all(7);
    pop(8);
    drain();

    $display("config: reserved and config opcodes reaching the slice");
    start_ray(9);
    repeat (6) push1(9, random_code());
    for (int k = 0; k < 40; k++)
      send_raw(3'(random.range(5, 7)), random.chance(50) ? id_of(9) : 9'(random.bits32()),
               random.chance(50) ? 9 : random.range(0, 63), random.chance(20), random.offset(), random.offset());
    pop_all(9);
    send_raw(OP_CONFIG, 9'h000, 10, 1'b0, random.offset(), random.offset());
    pop(10);
    drain();

    $display("config: width tables changed while quiet");
    for (int t = 0; t < 6; t++) begin
      int w0;
      int w1;
      int w2;
      w0 = random.range(1, 26);
      w1 = random.range(w0 + 1, 27);
      w2 = random.range(w1 + 1, 28);
      set_widths(w0, w1, w2);
      for (int r = 0; r < 6; r++) begin
        start_ray(20 + r);
        repeat (30) begin
          if (random.chance(35)) push2(20 + r, random.range(0, 3), random.range(0, 3));
          else push1(20 + r, random.range(0, 3));
        end
        repeat (5) pop(20 + r);
      end
      for (int r = 0; r < 6; r++) pop_all(20 + r);
      drain();
    end
    set_widths(6, 12, 20);
  endtask

  task automatic test_backpressure();
    $display("backpressure: answers held on two rays sharing banks");
    rsp_ready_percent = 100;
    spill_ready_percent = 100;
    for (int r = 0; r < 4; r++) begin
      start_ray(r);
      repeat (14) push1(r, random_code());
    end
    drain();
    for (int k = 0; k < 120; k++) begin
      pop(k % 4);
      if (k % 3 == 0) push1((k + 1) % 4, random_code());
      if (k % 25 == 0) begin
        wait_sent();
        rsp_block = random.range(3, 20);
      end
    end
    drain();
    for (int r = 0; r < 4; r++) pop_all(r);
    drain();

    $display("backpressure: random traffic with ready at 30 to 60 percent");
    for (int round = 0; round < 6; round++) begin
      rsp_ready_percent = 30 + 10 * (round % 4);
      spill_ready_percent = 30 + 10 * ((round + 2) % 4);
      ack_min = 3;
      ack_max = 60;
      beat_min = 3;
      beat_max = 30;
      pool_first = 8 * round;
      pool_size = 4 + round;
      push_bias = round % 2 == 0 ? 75 : 45;
      generate_on = 1;
      repeat (900) begin
        @(cycle_done);
        if (random.chance(2)) rsp_block = random.range(2, 30);
        if (random.chance(1)) spill_block = random.range(2, 40);
      end
      drain();
    end
    empty_all_rays();
  endtask

  task automatic test_random();
    int w0;
    int w1;
    int w2;

    for (int round = 0; round < 8; round++) begin
      rsp_ready_percent = random.chance(40) ? 100 : random.range(40, 95);
      spill_ready_percent = random.chance(40) ? 100 : random.range(30, 95);
      ack_min = random.range(2, 10);
      ack_max = ack_min + random.range(0, 50);
      beat_min = random.range(2, 10);
      beat_max = beat_min + random.range(0, 30);
      pool_first = random.range(0, 56);
      pool_size = random.range(2, 8);
      push_bias = random.range(40, 80);
      max_top_line = random.range(10, 60);
      $display("random: round %0d, rays %0d to %0d, readies %0d and %0d percent", round, pool_first,
               pool_first + pool_size - 1, rsp_ready_percent, spill_ready_percent);
      generate_on = 1;
      for (int k = 0; k < 1500; k++) begin
        @(cycle_done);
        if (k % 300 == 299) push_bias = 100 - push_bias;
        if (random.chance(1)) rsp_block = random.range(2, 20);
        if (k == 700 && round % 3 == 1) reset_request = random.chance(50) ? 4 : random.range(4, 40);
      end
      drain();
      if (round % 4 == 2) begin
        empty_all_rays();
        w0 = random.range(1, 20);
        w1 = random.range(w0 + 1, 24);
        w2 = random.range(w1 + 1, 28);
        set_widths(w0, w1, w2);
      end
      if (round % 4 == 3) begin
        set_enable(0);
        generate_on = 1;
        wait_cycles(200);
        drain();
        set_enable(1);
      end
    end
    empty_all_rays();
  endtask

  // watchdog
  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns)) limit_ns = 300000;
    #(real'(limit_ns));
    $display("ERROR watchdog: run still going after %0d ns", limit_ns);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(longint'(seed) * 7919 + 13);
    slice_index = test_name == "random" ? seed % NUM_SLICES : 5;
    model = new();
    for (int r = 0; r < 64; r++) begin
      ray_base[r] = '0;
      ray_depth[r] = 0;
    end
    $display("slice test %s, seed %0d, slice %0d, clk period %0.3f ns", test_name, seed, slice_index, period_ns);

    // power-up reset of 40 cycles, with a pop on an idle ray held through it
    send(OP_POP, 9);
    wait (rise_cycle != FAR);
    drain();
    if (first_taken_after_release != rise_cycle + 3 && first_taken_after_release != rise_cycle + 4)
      fail($sformatf("op held through reset taken in cycle %0d, released in %0d", first_taken_after_release, rise_cycle));
    $display("reset: op held through the power-up reset taken %0d cycles after release",
             first_taken_after_release - rise_cycle);

    case (test_name)
      "workload": test_workload();
      "reset": test_reset();
      "throughput": test_throughput();
      "codec": test_codec();
      "spill": test_spill();
      "limit": test_limit();
      "config": test_config();
      "backpressure": test_backpressure();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    wait_cycles(32);
    if (!settled()) begin
      fail("work left at the end");
      report_pending();
    end
    $display("summary: %0d cycles, %0d ops, %0d answers (%0d timed exactly, worst %0d cycles), %0d spill writes, %0d acks, %0d refill reads, %0d beats, %0d resets, at most %0d writes outstanding",
             cycle, count_ops, count_answers, count_exact, worst_latency, count_spills, count_acks, count_reads,
             count_beats, count_resets, most_unacked);
    $display("model: %0d ops, %0d pops, %0d spills, %0d refills, %0d dropped at the line limit",
             model.count_ops, model.count_pops, model.count_spills, model.count_refills, model.count_limit_drops);
    if (errors != 0 || model.errors != 0) begin
      $display("%0d errors, %0d in the model", errors, model.errors);
      finish_fail();
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
