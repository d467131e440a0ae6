// Hogback-TSC top-level testbench
`timescale 1ns/1ps

module tsc_tb;

  import tsc_pkg::*;
  import tsc_tb_pkg::*;
  import tsc_ref_model_pkg::*;
  import tsc_l1_model_pkg::*;
  import tsc_bench_pkg::*;

  // clocks and resets
  real period_ns = 1.111;
  real bus_period_ns = 1.25;
  longint period_ps = 1111;
  longint clock_start_ps = 0;
  longint bus_period_ps = 1250;
  longint bus_start_ps = 0;
  logic clk = 1'b0;
  logic bus_clk = 1'b0;
  logic rst_n = 1'b0;
  logic bus_rst_n = 1'b0;

  // block ports
  logic [3:0] op_valid = '0;
  logic [3:0] op_ready;
  logic [79:0] op_data [4] = '{default: '0};
  logic [3:0] rsp_valid;
  logic [3:0] rsp_ready = '0;
  logic [39:0] rsp_data [4];
  logic l1_req_valid;
  logic l1_req_ready = 1'b0;
  logic l1_req_write;
  logic [34:0] l1_req_addr;
  logic [5:0] l1_req_tag;
  logic [255:0] l1_req_data;
  logic l1_rsp_valid = 1'b0;
  logic l1_rsp_ready;
  logic [5:0] l1_rsp_tag = '0;
  logic [255:0] l1_rsp_data = '0;
  logic [287:0] bus_in = '0;
  logic [287:0] bus_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  tsc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .bus_clk(bus_clk),
    .bus_rst_n(bus_rst_n),
    .op0_valid(op_valid[0]),
    .op0_ready(op_ready[0]),
    .op0_data(op_data[0]),
    .op1_valid(op_valid[1]),
    .op1_ready(op_ready[1]),
    .op1_data(op_data[1]),
    .op2_valid(op_valid[2]),
    .op2_ready(op_ready[2]),
    .op2_data(op_data[2]),
    .op3_valid(op_valid[3]),
    .op3_ready(op_ready[3]),
    .op3_data(op_data[3]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_ready(rsp_ready[0]),
    .rsp0_data(rsp_data[0]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_ready(rsp_ready[1]),
    .rsp1_data(rsp_data[1]),
    .rsp2_valid(rsp_valid[2]),
    .rsp2_ready(rsp_ready[2]),
    .rsp2_data(rsp_data[2]),
    .rsp3_valid(rsp_valid[3]),
    .rsp3_ready(rsp_ready[3]),
    .rsp3_data(rsp_data[3]),
    .l1_req_valid(l1_req_valid),
    .l1_req_ready(l1_req_ready),
    .l1_req_write(l1_req_write),
    .l1_req_addr(l1_req_addr),
    .l1_req_tag(l1_req_tag),
    .l1_req_data(l1_req_data),
    .l1_rsp_valid(l1_rsp_valid),
    .l1_rsp_ready(l1_rsp_ready),
    .l1_rsp_tag(l1_rsp_tag),
    .l1_rsp_data(l1_rsp_data),
    .bus_in(bus_in),
    .bus_out(bus_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  string test_name = "workload";
  int seed = 1;
  tsc_bench bench;
  tsc_ref_model model;
  tsc_l1_model l1;
  tsc_random random;
  tsc_random bus_random;
  event cycle_done;
  longint bus_cycle = 0;
  longint bus_checked = 0;

  // reset synchronizer view and edge times
  logic sync_first = 1'b0;
  logic sync_now = 1'b0;
  logic sync_prev = 1'b0;
  int sync_low_cycles = 0;
  int sync_low_last = 0;

  // bus pipeline reference
  logic bus_sync_first = 1'b0;
  logic bus_sync_now = 1'b0;
  logic [287:0] bus_stage1 = '0;
  logic [287:0] bus_stage2 = '0;

  // Exact bus checking: bus_in word 0 carries its bus cycle, and bus_out
  // must follow the reference in every cycle, reset included.
  bit bus_exact = 0;
  longint bus_check_from = STARTUP_CYCLES;
  bit bus_refused [longint];
  bit bus_ran = 0;
  int bus_cleared_run = 0;
  int bus_cleared_last = 0;
  int bus_zero_run = 0;
  int bus_zero_last = 0;
  longint bus_first_tag = -1;
  longint bus_first_due = -1;
  int bus_releases = 0;
  int bus_first_checked = 0;

  // Requests to the reset probes, which a separate build binds into this
  // bench to reach inside the block. sync_hold holds synchronizer outputs
  // low over one more clock edge than the pin gives, bit NUM_SLICES for the
  // top's, as synchronizers that resolve one pin edge one cycle apart.
  // sync_model_hold does the same to the bench's own view of the top's.
  bit probes_bound = 0;
  logic [NUM_SLICES:0] sync_hold = '0;
  logic sync_model_hold = 1'b0;
  logic bus_sync_hold = 1'b0;
  bit bus_sync_stuck = 0;
  logic [NUM_SLICES-1:0] bad_ready = '0;

  // what the probes saw at the slice boundary
  bit boundary_watch = 0;
  longint top_release_cycle = -1;
  longint slice_release_cycle [NUM_SLICES];
  longint slice_first_op [NUM_SLICES];

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    clock_start_ps = period_ps - period_ps / 2;
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    int start;
    if (!$value$plusargs("seed=%d", start)) start = 1;
    bus_start_ps = 137 + 83 * longint'(start % 7);
    #(0.137 + 0.083 * real'(start % 7));
    forever begin
      bus_clk = 1'b1;
      #(bus_period_ns / 2.0);
      bus_clk = 1'b0;
      #(bus_period_ns / 2.0);
    end
  end

  always @(posedge clk) begin
    sync_prev = sync_now;
    sync_now = sync_first & !sync_model_hold;
    sync_first = rst_n;
    if (!sync_first) begin
      sync_low_cycles++;
    end else if (sync_low_cycles > 0) begin
      sync_low_last = sync_low_cycles;
      sync_low_cycles = 0;
    end
  end

  // handshake outputs may change only at a rising edge of clk
  always @(op_ready, rsp_valid, l1_req_valid, l1_rsp_ready) begin
    real now;
    longint now_ps;
    now = $realtime;
    now_ps = longint'($rtoi(now * 1000.0 + 0.5));
    if (bench != null && now_ps >= clock_start_ps && (now_ps - clock_start_ps) % period_ps != 0)
      bench.handshake_change_ps = now_ps;
  end

  // sample at the falling edge, then drive the inputs for the next rising edge
  always @(negedge clk) begin
    if (bench != null) begin
      bench.pin_op_ready = op_ready;
      bench.pin_rsp_valid = rsp_valid;
      for (int lane = 0; lane < 4; lane++) bench.pin_rsp_data[lane] = rsp_data[lane];
      bench.pin_req_valid = l1_req_valid;
      bench.pin_req = {l1_req_write, l1_req_addr, l1_req_tag, l1_req_data};
      bench.pin_l1_rsp_ready = l1_rsp_ready;
      bench.sync_now = sync_now;
      bench.sync_prev = sync_prev;
      bench.core_step();
      op_valid = bench.drive_op_valid;
      for (int lane = 0; lane < 4; lane++) op_data[lane] = bench.drive_op_data[lane];
      rsp_ready = bench.drive_rsp_ready;
      l1_req_ready = bench.drive_req_ready;
      l1_rsp_valid = bench.drive_rsp_valid;
      l1_rsp_tag = bench.drive_rsp_tag;
      l1_rsp_data = bench.drive_rsp_data;
      -> cycle_done;
    end
  end

  // bus pipeline: bus_out is bus_in of two bus_clk cycles before, and 0 from reset
  always @(posedge bus_clk) begin
    logic registers_run;
    registers_run = bus_sync_now;
    bus_sync_now = bus_sync_first;
    bus_sync_first = bus_rst_n;
    bus_stage2 = registers_run ? bus_stage1 : '0;
    bus_stage1 = registers_run ? bus_in : '0;

    // words taken while the pipeline clears, and the first one after release
    if (!registers_run) begin
      if (bus_exact) bus_refused[longint'(bus_in[31:0])] = 1;
      bus_cleared_run++;
    end else if (!bus_ran) begin
      bus_cleared_last = bus_cleared_run;
      bus_cleared_run = 0;
      bus_first_tag = longint'(bus_in[31:0]);
      bus_first_due = bus_cycle + 2;
      bus_releases++;
    end
    bus_ran = registers_run;
  end

  always @(negedge bus_clk) begin
    bus_cycle++;
    if (bus_cycle > bus_check_from && bench != null) begin
      if (bus_out !== bus_stage2 && !(bus_out === '0 && !bus_sync_now && !bus_exact))
        bench.fail($sformatf("bus_out %h, expected %h (bus cycle %0d)", bus_out, bus_stage2, bus_cycle));
      if (bus_exact && bus_out !== '0 && bus_refused.exists(longint'(bus_out[31:0])))
        bench.fail($sformatf("bus cycle %0d: bus_out carries the bus_in of bus cycle %0d, taken while the bus was in reset",
                             bus_cycle, bus_out[31:0]));
      if (bus_exact && bus_cycle == bus_first_due) begin
        if (bus_out[31:0] !== 32'(bus_first_tag))
          bench.fail($sformatf("bus cycle %0d: the first bus_in after release (bus cycle %0d) is not at bus_out, which carries %h",
                               bus_cycle, bus_first_tag, bus_out[31:0]));
        else
          bus_first_checked++;
      end
      bus_checked++;
    end
    if (bus_out === '0) begin
      bus_zero_run++;
    end else begin
      if (bus_zero_run > 0) bus_zero_last = bus_zero_run;
      bus_zero_run = 0;
    end
    if (bus_random != null)
      for (int i = 0; i < 9; i++) bus_in[32*i+:32] = bus_random.bits32();
    if (bus_exact) bus_in[31:0] = 32'(bus_cycle + 1);
  end

  // test helpers

  function automatic void fail(string text);
    bench.fail(text);
  endfunction

  function automatic void send(int lane, logic [79:0] op, int gap = 0);
    bench.send(lane, op, gap);
  endfunction

  function automatic int plusarg_int(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value)) return value;
    return fallback;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_sent();
    while (bench.pending_lane_ops() != 0) @(cycle_done);
  endtask

  // wait until every op was taken and every answer and L1 request came back
  task automatic wait_quiet(int limit = 20000);
    longint start;
    start = bench.cycle;
    while (!bench.quiet() && bench.cycle - start <= limit) @(cycle_done);
    if (!bench.quiet()) begin
      bench.fail($sformatf("not quiet after %0d cycles", limit));
      bench.report_pending();
    end
    wait_cycles(2);
  endtask

  task automatic drain();
    bench.gen_on = 0;
    l1.hold_answers = 0;
    l1.hold_requests = 0;
    l1.stall_kind = -1;
    if (l1.ready_percent < 50) l1.ready_percent = 50;
    if (l1.answer_percent < 50) l1.answer_percent = 50;
    for (int lane = 0; lane < 4; lane++)
      if (bench.rsp_ready_percent[lane] < 50) bench.rsp_ready_percent[lane] = 50;
    wait_quiet(40000);
  endtask

  // pop every stack down to empty, leaving all rays idle
  task automatic empty_all_rays();
    wait_quiet();
    bench.queue_empty_all();
    wait_quiet();
    if (!model.all_idle()) fail("rays still busy after emptying");
  endtask

  task automatic write_config(int lane, logic [1:0] target, logic [34:0] value, int expect_done = -1);
    send(lane, make_config(target, value));
    wait_quiet();
    if (expect_done >= 0 && model.answer.offset[0] != expect_done[0])
      fail($sformatf("test setup: config target %0d %s", target, model.answer.offset[0] ? "done" : "refused"));
  endtask

  task automatic set_widths(int w0, int w1, int w2);
    write_config(0, CFG_WIDTHS, width_value(w0, w1, w2), 1);
  endtask

  // read-back bytes after any core reset, as the interface lists them for
  // eight slices; select 6 holds enables 7:3
  function automatic logic [7:0] reset_byte(int select);
    logic [7:0] bytes [7] = '{8'h86, 8'h51, 8'h00, 8'h00, 8'h00, 8'he0, 8'h1f};
    if (select == 6 && NUM_SLICES < 8) return 8'((1 << (NUM_SLICES - 3)) - 1);
    if (select > 6) return 8'h00;
    return bytes[select];
  endfunction

  // one byte of the registers, field by field as the select table places them
  function automatic logic [7:0] expected_byte(int select, logic [14:0] widths, logic [34:0] spill_base,
                                               logic [7:0] enables);
    logic [4:0] w0;
    logic [4:0] w1;
    logic [4:0] w2;
    logic [7:0] present;
    w0 = widths[4:0];
    w1 = widths[9:5];
    w2 = widths[14:10];
    present = 8'((1 << NUM_SLICES) - 1);
    enables &= present;
    case (select)
      0: return {w1[2:0], w0};
      1: return {spill_base[5], w2, w1[4:3]};
      2: return spill_base[13:6];
      3: return spill_base[21:14];
      4: return spill_base[29:22];
      5: return {enables[2:0], spill_base[34:30]};
      6: return {3'b000, enables[7:3]};
      default: return 8'h00;
    endcase
  endfunction

  // the answer's offset field for a read of the select
  function automatic logic [28:0] read_answer(int select, logic [7:0] value);
    if (select == 7) return {26'd0, CONFIG_READ, 1'b0};
    return {18'd0, value, CONFIG_READ, 1'b1};
  endfunction

  function automatic logic [34:0] read_value(int select, logic [31:0] ignored = '0);
    return {ignored, 3'(select)};
  endfunction

  function automatic logic [34:0] enables_value(logic [7:0] enables);
    logic [34:0] value;
    value = '0;
    value[NUM_SLICES-1:0] = enables[NUM_SLICES-1:0];
    return value;
  endfunction

  // Check every read answer logged from the index on against the register
  // values given, and return how many there were.
  function automatic int check_read_log(int from, logic [14:0] widths, logic [34:0] spill_base,
                                        logic [7:0] enables, string what);
    config_record_t record;
    answer_t wanted;
    int select;
    int reads;
    reads = 0;
    for (int i = from; i < bench.config_log.size(); i++) begin
      record = bench.config_log[i];
      if (record.op[76:75] != CONFIG_READ) continue;
      select = int'(record.op[2:0]);
      wanted.status = STATUS_CONFIG;
      wanted.ray_id = '0;
      wanted.offset = read_answer(select, expected_byte(select, widths, spill_base, enables));
      if (record.answer !== wanted)
        fail($sformatf("%s: lane %0d read of select %0d (value 0x%09h) accepted at cycle %0d answered %s, expected %s",
                       what, record.lane, select, record.op[34:0], record.accepted, answer_text(record.answer),
                       answer_text(wanted)));
      reads++;
    end
    return reads;
  endfunction

  // Read selects 0 to 7 one at a time, on lanes from the first one up, with
  // the ignored value bits random in half of them. Return the log index of
  // the first answer.
  task automatic read_every_select(int first_lane, string what, output int from);
    from = bench.config_log.size();
    for (int select = 0; select < 8; select++) begin
      send((first_lane + select) % 4, make_config(CONFIG_READ, read_value(select, random.chance(50) ? random.bits32() : '0)));
      wait_quiet();
    end
    if (bench.config_log.size() != from + 8)
      fail($sformatf("%s: %0d of 8 reads answered", what, bench.config_log.size() - from));
  endtask

  // every byte against the register values given
  task automatic check_registers(int first_lane, logic [14:0] widths, logic [34:0] spill_base,
                                 logic [7:0] enables, string what);
    int from;
    read_every_select(first_lane, what, from);
    void'(check_read_log(from, widths, spill_base, enables, what));
  endtask

  // every read answer logged from the index on against the reset values of
  // the interface's list, returning how many there were
  function automatic int check_reset_log(int from, string what);
    config_record_t record;
    answer_t wanted;
    int select;
    int reads;
    reads = 0;
    for (int i = from; i < bench.config_log.size(); i++) begin
      record = bench.config_log[i];
      if (record.op[76:75] != CONFIG_READ) continue;
      select = int'(record.op[2:0]);
      wanted = {STATUS_CONFIG, 9'd0, read_answer(select, reset_byte(select))};
      if (record.answer !== wanted)
        fail($sformatf("%s: lane %0d read of select %0d answered %s, expected %s for the reset value 0x%02h", what,
                       record.lane, select, answer_text(record.answer), answer_text(wanted), reset_byte(select)));
      reads++;
    end
    return reads;
  endfunction

  task automatic check_reset_bytes(int first_lane, string what);
    int from;
    read_every_select(first_lane, what, from);
    void'(check_reset_log(from, what));
  endtask

  // rst_n low from phase_ps after the last rising edge of clk, for length_ps;
  // the L1 is reset with the block in a cold reset
  task automatic core_reset_pin(bit cold, longint phase_ps, longint length_ps);
    #(real'(phase_ps) / 1000.0);
    bench.reset_cold = cold;
    rst_n = 1'b0;
    if (cold) begin
      l1.in_reset = 1;
      l1.reset();
    end
    #(real'(length_ps) / 1000.0);
    rst_n = 1'b1;
    l1.in_reset = 0;
  endtask

  // rst_n low for a whole number of clk cycles, at a random phase
  task automatic core_reset_pulse(bit cold, int cycles = 0);
    longint phase_ps;
    int length;
    length = cycles > 0 ? cycles : (cold ? RESET_COLD_MIN_CYCLES : RESET_WARM_MIN_CYCLES);
    @(posedge clk);
    phase_ps = longint'(random.range(60, int'(period_ps) - 60));
    core_reset_pin(cold, phase_ps, longint'(length) * period_ps);
  endtask

  // A pulse of whole clk cycles with both pin edges 5 ps from a clock edge.
  // The simulator takes an edge placed 5 ps before a clock edge at that edge.
  // A first synchronizer flop that misses setup takes it at the next edge,
  // as the simulator does with an edge placed 5 ps after, so a late edge is
  // placed there. The four placements give every synchronized length.
  task automatic core_reset_placed(bit cold, int cycles, bit fall_late, bit rise_late);
    longint fall_ps;
    longint rise_ps;
    fall_ps = fall_late ? 5 : -5;
    rise_ps = rise_late ? 5 : -5;
    @(posedge clk);
    core_reset_pin(cold, period_ps + fall_ps, longint'(cycles) * period_ps + rise_ps - fall_ps);
  endtask

  task automatic bus_reset_pulse(int cycles = 4);
    real phase;
    @(posedge bus_clk);
    phase = real'(random.range(60, 1190)) / 1000.0;
    #(phase);
    bus_rst_n = 1'b0;
    #(bus_period_ns * real'(cycles));
    bus_rst_n = 1'b1;
  endtask

  // an entry of the given size under the width table 1, 2, 3
  function automatic logic [28:0] sized_delta(int size);
    case (size)
      3: return bench.delta_for_code(0);
      4: return bench.delta_for_code(1);
      5: return bench.delta_for_code(2);
      default: return bench.delta_for_code(3);
    endcase
  endfunction

  // sizes of 3 to 5 bits that add up to a bit offset
  function automatic int next_size(int left);
    if (left <= 5) return left;
    if (left <= 7) return 3;
    if (left == 8) return 4;
    return 5;
  endfunction

  // tests
  `include "tsc_tb_tests.svh"
  `include "tsc_tb_reset_tests.svh"
  `include "tsc_tb_readback_tests.svh"
  `include "tsc_tb_enable_guard_tests.svh"

  // watchdog
  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns)) limit_ns = 400000;
    #(real'(limit_ns));
    $display("ERROR watchdog: run still going after %0d ns", limit_ns);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    bench = new(seed, test_name);
    model = bench.model;
    l1 = bench.l1;
    random = bench.random;
    l1.capture_on_valid = $test$plusargs("l1_capture_on_valid");
    bus_random = new(longint'(seed) + 77);
    $display("test %s, seed %0d, NUM_SLICES %0d, clk period %0.3f ns", test_name, seed, NUM_SLICES, period_ns);

    // power-up cold reset of both domains
    bench.reset_cold = 1;
    l1.in_reset = 1;
    if (test_name == "reset_pair_core" || test_name == "reset_pair_bus") begin
      powerup_pair(test_name == "reset_pair_bus");
    end else begin
      #(period_ns * 40.0 + 0.3);
      bus_rst_n = 1'b1;
      #(period_ns * 2.0);
      rst_n = 1'b1;
      l1.in_reset = 0;
    end
    wait_cycles(6);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "deep": test_deep();
      "config": test_config();
      "invalid": test_invalid();
      "reset_core": test_reset_core();
      "reset_bus": test_reset_bus();
      "reset_both": test_reset_both();
      "backpressure": test_backpressure();
      "same_ray": test_same_ray();
      "review": test_review();
      "codec": test_codec();
      "readback": test_readback();
      "enable_guard": test_enable_guard();
      "reset_length": test_reset_length();
      "l1_withdraw": test_l1_withdraw();
      "reset_bus_edges": test_reset_bus_edges();
      "reset_pair_core": test_reset_pair(0);
      "reset_pair_bus": test_reset_pair(1);
      "reset_skew": test_reset_skew();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // drain and look for stray answers
    drain();
    wait_cycles(64);
    if (!bench.quiet()) begin
      fail("work left at the end");
      bench.report_pending();
    end
    bench.summary();
    $display("bus: %0d cycles checked", bus_checked);
    if (bench.total_errors() != 0) begin
      $display("%0d errors", bench.total_errors());
      $display("BENCH FAIL");
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
