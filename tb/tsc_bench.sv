// Testbench scoreboard, drivers and traffic generator
package tsc_bench_pkg;

  import tsc_pkg::*;
  import tsc_tb_pkg::*;
  import tsc_ref_model_pkg::*;
  import tsc_l1_model_pkg::*;

  localparam int IDS = 512;
  localparam int STARTUP_CYCLES = 6;
  localparam int POP_LATENCY_LIMIT = 10;

  typedef struct {
    answer_t answer;
    longint accepted;
    logic [79:0] op;
  } expected_t;

  typedef struct {
    logic [79:0] op;
    int gap;
  } lane_item_t;

  typedef struct {
    longint cycle;
    bit spill;
    bit refill;
  } accept_record_t;

  // a config answer as it left its lane
  typedef struct {
    int lane;
    logic [79:0] op;
    answer_t answer;
    longint accepted;
  } config_record_t;

  function automatic logic [79:0] op_resume(int id, logic [28:0] base);
    return make_op(OP_RESUME, id, base, '0);
  endfunction

  function automatic logic [79:0] op_push1(int id, logic [28:0] offset);
    return make_op(OP_PUSH1, id, offset, '0);
  endfunction

  function automatic logic [79:0] op_push2(int id, logic [28:0] offset_a, logic [28:0] offset_b);
    return make_op(OP_PUSH2, id, offset_a, offset_b);
  endfunction

  function automatic logic [79:0] op_pop(int id);
    return make_op(OP_POP, id, '0, '0);
  endfunction

  function automatic logic [79:0] op_suspend(int id);
    return make_op(OP_SUSPEND, id, '0, '0);
  endfunction

  function automatic int ray_of(int slice, int local_ray);
    return local_ray * NUM_SLICES + slice;
  endfunction

  function automatic logic [34:0] enables_without(int slice);
    logic [34:0] value;
    value = '0;
    value[NUM_SLICES-1:0] = '1;
    value[slice] = 1'b0;
    return value;
  endfunction

  function automatic logic [34:0] all_enables();
    logic [34:0] value;
    value = '0;
    value[NUM_SLICES-1:0] = '1;
    return value;
  endfunction

  class tsc_bench;

    tsc_random random;
    tsc_ref_model model;
    tsc_l1_model l1;
    longint cycle;
    int errors;

    // pins sampled at the falling edge of clk
    logic [3:0] pin_op_ready;
    logic [3:0] pin_rsp_valid;
    logic [39:0] pin_rsp_data [4];
    logic pin_req_valid;
    logic [297:0] pin_req;
    logic pin_l1_rsp_ready;
    bit sync_now;
    bit sync_prev;

    // pins driven until the next falling edge
    logic [3:0] drive_op_valid;
    logic [79:0] drive_op_data [4];
    logic [3:0] drive_rsp_ready;
    logic drive_req_ready;
    logic drive_rsp_valid;
    logic [5:0] drive_rsp_tag;
    logic [255:0] drive_rsp_data;

    // lanes
    lane_item_t lane_queue [4][$];
    bit lane_busy [4];
    logic [79:0] lane_op [4];
    int rsp_ready_percent [4];

    // scoreboard
    expected_t expected [4][IDS][$];
    expected_t expected_config [4][$];
    l1_event_t expected_l1 [IDS][$];
    int expected_answers;
    int expected_events;
    bit config_waiting;
    longint config_accepted;
    config_record_t config_log [$];
    longint last_accept [4];
    int count_busy_reads;
    longint rsp_first_seen [4];

    // resets
    bit flushed;
    bit reset_cold;
    bit epoch;
    longint ready_due;
    logic [3:0] ready_seen;
    bit l1_ready_seen;
    int resets_seen;
    longint handshake_change_ps;

    // first accesses after the last release
    longint release_cycle;
    int releases;
    logic [3:0] release_lanes;
    logic [79:0] release_op [4];
    longint first_accept [4];
    int first_latency [4];
    bit release_l1_offered;
    bit release_l1_taken;
    longint first_l1_request;

    // the previous cycle's outputs, for the sender rules
    logic [3:0] last_rsp_valid;
    logic [3:0] last_rsp_taken;
    logic [39:0] last_rsp_data [4];
    logic last_req_valid;
    logic last_req_taken;
    logic [297:0] last_req;

    // counts
    longint count_accepted;
    longint count_answers;
    longint count_l1_requests;
    longint last_progress;
    longint count_accepted_lane [4];
    int op_state_seen [3][8];

    // rate and latency records
    logic [3:0] record_lanes;
    accept_record_t accept_record [4][$];
    longint answer_record [4][$];
    bit latency_on;
    int latency_exact;
    int latency_worst;
    int latency_count;

    // traffic generator
    bit gen_on;
    int gen_valid_percent;
    int gen_deep_percent;
    int gen_suspend_percent;
    int gen_wrong_percent;
    int gen_budget_min;
    int gen_budget_max;
    int gen_shallow_max;
    int gen_deep_min;
    int gen_deep_max;
    int gen_code_weight [4];
    int gen_locals;
    int gen_pool [$];
    int gen_budget [IDS];
    int gen_target [IDS];
    bit gen_pop_only;
    bit gen_lane_slices;

    // one ray's ops, answers and L1 requests are printed when it is traced
    int trace_ray;

    // L1 requests seen, for tests that wait for a phase
    bit seen_read;
    bit seen_write;

    function new(int seed, string test_name);
      random = new(longint'(seed) * 1000 + longint'(test_name.len()));
      model = new();
      l1 = new(random);
      cycle = 0;
      errors = 0;
      pin_op_ready = '0;
      pin_rsp_valid = '0;
      pin_req_valid = 0;
      pin_req = '0;
      pin_l1_rsp_ready = 0;
      sync_now = 0;
      sync_prev = 0;
      drive_op_valid = '0;
      drive_rsp_ready = '0;
      drive_req_ready = 0;
      drive_rsp_valid = 0;
      drive_rsp_tag = '0;
      drive_rsp_data = '0;
      for (int lane = 0; lane < 4; lane++) begin
        pin_rsp_data[lane] = '0;
        drive_op_data[lane] = '0;
        lane_busy[lane] = 0;
        lane_op[lane] = '0;
        rsp_ready_percent[lane] = 100;
        rsp_first_seen[lane] = -1;
        last_rsp_data[lane] = '0;
        count_accepted_lane[lane] = 0;
        last_accept[lane] = -1;
      end
      expected_answers = 0;
      expected_events = 0;
      config_waiting = 0;
      config_accepted = 0;
      count_busy_reads = 0;
      flushed = 0;
      reset_cold = 1;
      epoch = 0;
      ready_due = -1;
      ready_seen = '0;
      l1_ready_seen = 0;
      resets_seen = 0;
      handshake_change_ps = -1;
      release_cycle = -1;
      releases = 0;
      release_lanes = '0;
      release_l1_offered = 0;
      release_l1_taken = 0;
      first_l1_request = -1;
      for (int lane = 0; lane < 4; lane++) begin
        release_op[lane] = '0;
        first_accept[lane] = -1;
        first_latency[lane] = -1;
      end
      gen_pop_only = 0;
      gen_lane_slices = 0;
      last_rsp_valid = '0;
      last_rsp_taken = '0;
      last_req_valid = 0;
      last_req_taken = 0;
      last_req = '0;
      count_accepted = 0;
      count_answers = 0;
      count_l1_requests = 0;
      last_progress = 0;
      foreach (op_state_seen[i, j]) op_state_seen[i][j] = 0;
      record_lanes = '0;
      latency_on = 0;
      latency_exact = -1;
      latency_worst = 0;
      latency_count = 0;
      gen_on = 0;
      for (int id = 0; id < IDS; id++) begin
        gen_budget[id] = 0;
        gen_target[id] = 0;
      end
      traffic_defaults();
      seen_read = 0;
      seen_write = 0;
      if (!$value$plusargs("trace=%d", trace_ray)) trace_ray = -1;
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, text);
      if (errors >= 20) begin
        $display("too many errors, stopping");
        $display("BENCH FAIL");
        $fatal(1, "bench failed");
      end
    endfunction

    function int total_errors();
      return errors + model.errors + l1.errors;
    endfunction

    // settings

    function void traffic_defaults();
      gen_valid_percent = 100;
      gen_deep_percent = 5;
      gen_suspend_percent = 2;
      gen_wrong_percent = 0;
      gen_budget_min = 30;
      gen_budget_max = 300;
      gen_shallow_max = 16;
      gen_deep_min = 40;
      gen_deep_max = 120;
      gen_code_weight = '{50, 25, 15, 10};
      gen_locals = 16;
      gen_pool.delete();
    endfunction

    function void set_l1(int latency_min, int latency_max, int ready_percent, int answer_percent);
      l1.latency_min = latency_min;
      l1.latency_max = latency_max;
      l1.ready_percent = ready_percent;
      l1.answer_percent = answer_percent;
    endfunction

    function void set_rsp_ready(int percent);
      for (int lane = 0; lane < 4; lane++) rsp_ready_percent[lane] = percent;
    endfunction

    function void send(int lane, logic [79:0] op, int gap = 0);
      lane_item_t item;
      item.op = op;
      item.gap = gap;
      lane_queue[lane].push_back(item);
    endfunction

    // offsets

    // a delta that needs exactly the given code under the current width table
    function logic [28:0] delta_for_code(int code);
      logic [28:0] delta;
      int wide;
      wide = code == 3 ? 29 : model.width[code];
      forever begin
        delta = model.sign_extend(random.offset(), wide);
        if (model.code_for(delta) == code) return delta;
      end
    endfunction

    function logic [28:0] offset_with_code(int id, int code);
      return model.base[id] + delta_for_code(code);
    endfunction

    function int weighted_code();
      int pick;
      pick = random.range(0, gen_code_weight[0] + gen_code_weight[1] + gen_code_weight[2] +
                          gen_code_weight[3] - 1);
      for (int code = 0; code < 4; code++) begin
        if (pick < gen_code_weight[code]) return code;
        pick -= gen_code_weight[code];
      end
      return 3;
    endfunction

    // traffic generator: a traversal-like walk on the ray it picks
    function int pick_ray(int lane);
      int local_ray;
      if (gen_pool.size() > 0) return gen_pool[random.range(0, gen_pool.size() - 1)];
      local_ray = 4 * random.range(0, gen_locals - 1) + lane;
      if (gen_lane_slices) return ray_of((lane + 4 * random.range(0, 1)) % NUM_SLICES, local_ray);
      return ray_of(random.range(0, NUM_SLICES - 1), local_ray);
    endfunction

    function logic [79:0] traffic_op(int lane);
      int id;
      int push_percent;
      logic [2:0] opcode;
      id = pick_ray(lane);
      if (gen_pop_only) return op_pop(id);
      if (random.chance(gen_wrong_percent)) begin
        opcode = 3'(random.range(0, 7));
        if (opcode == OP_CONFIG) opcode = OP_POP;
        return make_op(opcode, id, random.offset(), random.offset());
      end
      if (id >= NUM_RAYS) return op_pop(id);
      if (model.state[id] == RAY_IDLE) begin
        gen_budget[id] = random.range(gen_budget_min, gen_budget_max);
        if (random.chance(gen_deep_percent)) gen_target[id] = random.range(gen_deep_min, gen_deep_max);
        else gen_target[id] = random.range(1, gen_shallow_max);
        return op_resume(id, random.offset());
      end
      if (model.state[id] == RAY_SUSPENDED) return op_resume(id, random.offset());
      if (random.chance(gen_suspend_percent)) return op_suspend(id);
      if (gen_budget[id] > 0) gen_budget[id]--;
      if (gen_budget[id] == 0) return op_pop(id);
      push_percent = model.depth(id) < gen_target[id] ? 65 : 35;
      if (random.chance(push_percent)) begin
        if (random.chance(40))
          return op_push2(id, offset_with_code(id, weighted_code()), offset_with_code(id, weighted_code()));
        return op_push1(id, offset_with_code(id, weighted_code()));
      end
      return op_pop(id);
    endfunction

    // queue pops that empty every stack, after resuming suspended rays
    function void queue_empty_all();
      int lane;
      lane = 0;
      for (int id = 0; id < NUM_RAYS; id++) begin
        if (model.state[id] == RAY_SUSPENDED) send(lane, op_resume(id, '0));
        if (model.state[id] != RAY_IDLE) begin
          for (int i = 0; i <= model.depth(id); i++) send(lane, op_pop(id));
          lane = (lane + 1) % 4;
        end
      end
    endfunction

    // scoreboard

    function int pending_lane_ops();
      int count;
      count = 0;
      for (int lane = 0; lane < 4; lane++) count += lane_queue[lane].size() + int'(lane_busy[lane]);
      return count;
    endfunction

    function int configs_pending();
      int count;
      count = 0;
      for (int lane = 0; lane < 4; lane++) count += expected_config[lane].size();
      return count;
    endfunction

    function bit quiet();
      return pending_lane_ops() == 0 && expected_answers == 0 && expected_events == 0 &&
             l1.outstanding.size() == 0 && !config_waiting;
    endfunction

    function void flush_for_reset();
      model.reset();
      for (int lane = 0; lane < 4; lane++) begin
        expected_config[lane].delete();
        for (int id = 0; id < IDS; id++) expected[lane][id].delete();
      end
      for (int id = 0; id < IDS; id++) expected_l1[id].delete();
      expected_answers = 0;
      expected_events = 0;
      config_waiting = 0;
      l1.core_reset(cycle);
      epoch = reset_cold ? 1'b0 : !epoch;
      resets_seen++;
      $display("cycle %0d: block in %s core reset, %0d L1 requests outstanding", cycle,
               reset_cold ? "cold" : "warm", l1.outstanding.size());
    endfunction

    function void accept_op(int lane, logic [79:0] op);
      expected_t item;
      accept_record_t record;
      int id;
      logic [1:0] state_before;
      id = int'(op[76:68]);
      if (config_waiting && config_accepted < cycle)
        fail($sformatf("lane %0d accepted %s while config accepted at cycle %0d waits for its answer",
                       lane, op_text(op), config_accepted));
      state_before = id < NUM_RAYS ? model.state[id] : RAY_IDLE;
      if (op[79:77] != OP_CONFIG && id < NUM_RAYS && state_before != 2'd3)
        op_state_seen[state_before][op[79:77]]++;
      model.apply(op);
      if (id == trace_ray && op[79:77] != OP_CONFIG)
        $display("trace cycle %0d: lane %0d accepted %s, state %0d, depth %0d, top line %0d, bit offset %0d%s",
                 cycle, lane, op_text(op), model.state[id], model.depth(id), model.top_line(id),
                 model.bit_offset[id], model.dropped ? ", dropped" : "");
      count_accepted++;
      count_accepted_lane[lane]++;
      last_accept[lane] = cycle;
      if (op[79:77] == OP_CONFIG && op[76:75] == CONFIG_READ &&
          (l1.outstanding.size() != 0 || expected_events != 0 || expected_answers != 0))
        count_busy_reads++;
      if (release_cycle >= 0 && first_accept[lane] < 0) first_accept[lane] = cycle;
      if (record_lanes[lane]) begin
        record.cycle = cycle;
        record.spill = model.spill;
        record.refill = model.refill;
        accept_record[lane].push_back(record);
      end
      if (model.has_answer) begin
        item.answer = model.answer;
        item.accepted = cycle;
        item.op = op;
        if (op[79:77] == OP_CONFIG) begin
          expected_config[lane].push_back(item);
          config_waiting = 1;
          config_accepted = cycle;
        end else begin
          expected[lane][id].push_back(item);
        end
        expected_answers++;
      end
      foreach (model.events[i]) begin
        expected_l1[model.events[i].ray].push_back(model.events[i]);
        expected_events++;
      end
    endfunction

    function void take_answer(int lane, logic [39:0] data);
      answer_t answer;
      expected_t item;
      int id;
      int latency;
      answer = data;
      id = int'(answer.ray_id);
      count_answers++;
      if ($isunknown(data)) begin
        fail($sformatf("lane %0d answer %h has unknown bits", lane, data));
        return;
      end
      if (answer.status == STATUS_CONFIG) begin
        if (expected_config[lane].size() == 0) begin
          fail($sformatf("lane %0d unexpected config answer %s", lane, answer_text(answer)));
          return;
        end
        item = expected_config[lane].pop_front();
        config_waiting = configs_pending() != 0;
        config_log.push_back('{lane, item.op, answer, item.accepted});
      end else begin
        if (expected[lane][id].size() == 0) begin
          fail($sformatf("lane %0d unexpected answer %s", lane, answer_text(answer)));
          return;
        end
        item = expected[lane][id].pop_front();
      end
      expected_answers--;
      if (id == trace_ray && answer.status != STATUS_CONFIG)
        $display("trace cycle %0d: lane %0d answer %s", cycle, lane, answer_text(answer));
      if (item.answer !== answer)
        fail($sformatf("lane %0d answer %s, expected %s for %s accepted at cycle %0d", lane,
                       answer_text(answer), answer_text(item.answer), op_text(item.op), item.accepted));
      latency = int'(rsp_first_seen[lane] - item.accepted);
      if (item.accepted == first_accept[lane] && first_latency[lane] < 0) first_latency[lane] = latency;
      if (latency_on && answer.status != STATUS_CONFIG) begin
        latency_count++;
        if (latency > latency_worst) latency_worst = latency;
        if (latency > POP_LATENCY_LIMIT || (latency_exact >= 0 && latency != latency_exact))
          fail($sformatf("lane %0d pop on ray %0d answered after %0d cycles", lane, id, latency));
      end
      if (record_lanes[lane]) answer_record[lane].push_back(cycle);
    endfunction

    function void take_l1_request(logic write, logic [34:0] address, logic [5:0] tag, logic [255:0] data);
      logic [34:0] relative;
      l1_event_t item;
      int id;
      int group;
      int found;
      count_l1_requests++;
      if (release_cycle >= 0 && first_l1_request < 0) first_l1_request = cycle;
      if ($isunknown({write, address, tag, data})) begin
        fail("L1 request has unknown bits");
        return;
      end
      l1.request(cycle, write, address, tag, data, epoch);
      relative = address - model.spill_base;
      id = int'(relative[34:13]);
      group = int'(relative[12:5]);
      if (relative[34:13] >= 22'(NUM_RAYS)) begin
        fail($sformatf("L1 %s address 0x%09h is outside the spill area at 0x%09h",
                       write ? "write" : "read", address, model.spill_base));
        return;
      end
      if (id == trace_ray)
        $display("trace cycle %0d: L1 %s of group %0d, tag 0x%02h", cycle, write ? "write" : "read", group, tag);
      if (write && tag[3:1] != 3'(id % NUM_SLICES))
        fail($sformatf("L1 write tag 0x%02h names slice %0d for ray %0d", tag, tag[3:1], id));
      if (expected_l1[id].size() == 0) begin
        fail($sformatf("unexpected L1 %s of ray %0d group %0d", write ? "write" : "read", id, group));
        return;
      end
      item = expected_l1[id][0];
      if (write) begin
        if (!item.write || item.group != group) begin
          fail($sformatf("L1 write of ray %0d group %0d, expected %s of group %0d", id, group,
                         item.write ? "write" : "read", item.group));
          return;
        end
        if (item.data !== data)
          fail($sformatf("L1 write of ray %0d group %0d data %h, expected %h", id, group, data, item.data));
        void'(expected_l1[id].pop_front());
      end else begin
        found = -1;
        for (int i = 0; i < expected_l1[id].size() && !expected_l1[id][i].write &&
                        expected_l1[id][i].refill == item.refill; i++)
          if (expected_l1[id][i].group == group) found = i;
        if (found < 0) begin
          fail($sformatf("L1 read of ray %0d group %0d, expected %s of group %0d", id, group,
                         item.write ? "write" : "read", item.group));
          return;
        end
        expected_l1[id].delete(found);
      end
      expected_events--;
    endfunction

    // one core cycle: check the sampled pins, choose the inputs, book the next edge's transfers
    function void core_step();
      logic [3:0] rsp_taken;
      bit req_taken;
      bit in_reset;
      bit any_transfer;
      lane_item_t item;
      cycle++;

      // reset view
      in_reset = !sync_now || !sync_prev;
      if (!sync_now && !flushed) begin
        flush_for_reset();
        flushed = 1;
      end
      if (sync_now) flushed = 0;
      if (cycle > STARTUP_CYCLES) begin
        if ($isunknown({pin_op_ready, pin_rsp_valid, pin_req_valid, pin_l1_rsp_ready}))
          fail("handshake output is unknown");
        if (in_reset && (pin_op_ready != 0 || pin_rsp_valid != 0 || pin_req_valid || pin_l1_rsp_ready))
          fail($sformatf("handshake output high in reset: op_ready %b rsp_valid %b l1_req_valid %b l1_rsp_ready %b",
                         pin_op_ready, pin_rsp_valid, pin_req_valid, pin_l1_rsp_ready));
        if (handshake_change_ps >= 0)
          fail($sformatf("handshake output changed at %0d ps, between clock edges", handshake_change_ps));
      end
      handshake_change_ps = -1;
      if (sync_now && !sync_prev) begin
        ready_due = cycle + 2;
        ready_seen = '0;
        l1_ready_seen = 0;
        release_cycle = cycle;
        releases++;
        first_l1_request = -1;
        for (int lane = 0; lane < 4; lane++) begin
          first_accept[lane] = -1;
          first_latency[lane] = -1;
        end
      end
      if (cycle == ready_due - 1 || cycle == ready_due) begin
        ready_seen |= pin_op_ready;
        l1_ready_seen |= pin_l1_rsp_ready;
        if (cycle == ready_due && (ready_seen != 4'hF || !l1_ready_seen))
          fail($sformatf("after release op_ready %b and l1_rsp_ready %0d by the fourth edge", ready_seen,
                         l1_ready_seen));
      end

      // sender rules on the block's outputs
      if (!in_reset && cycle > STARTUP_CYCLES) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (last_rsp_valid[lane] && !last_rsp_taken[lane] &&
              (!pin_rsp_valid[lane] || pin_rsp_data[lane] !== last_rsp_data[lane]))
            fail($sformatf("rsp%0d withdrawn or changed before it was taken", lane));
        end
        if (last_req_valid && !last_req_taken && (!pin_req_valid || pin_req !== last_req))
          fail("L1 request withdrawn or changed before it was taken");
      end

      // answers become visible
      for (int lane = 0; lane < 4; lane++) begin
        if (in_reset || cycle <= STARTUP_CYCLES) rsp_first_seen[lane] = -1;
        else if (pin_rsp_valid[lane] && rsp_first_seen[lane] < 0) rsp_first_seen[lane] = cycle;
      end
      if (pin_req_valid && pin_req[297]) seen_write = 1;
      if (pin_req_valid && !pin_req[297]) seen_read = 1;

      // op lanes
      for (int lane = 0; lane < 4; lane++) begin
        if (!lane_busy[lane] && lane_queue[lane].size() == 0 && gen_on) begin
          item.op = traffic_op(lane);
          item.gap = random.chance(gen_valid_percent) ? 0 : random.range(1, 3);
          lane_queue[lane].push_back(item);
        end
        if (!lane_busy[lane] && lane_queue[lane].size() > 0) begin
          if (lane_queue[lane][0].gap > 0) begin
            lane_queue[lane][0].gap--;
          end else begin
            lane_op[lane] = lane_queue[lane][0].op;
            void'(lane_queue[lane].pop_front());
            lane_busy[lane] = 1;
          end
        end
        drive_op_valid[lane] = lane_busy[lane];
        drive_op_data[lane] = lane_busy[lane] ? lane_op[lane] : '0;
        drive_rsp_ready[lane] = random.chance(rsp_ready_percent[lane]);
      end

      // L1 side
      l1.drive(cycle, pin_req_valid, pin_req[297]);
      drive_req_ready = l1.req_ready;
      drive_rsp_valid = l1.rsp_valid;
      drive_rsp_tag = l1.rsp_valid ? l1.rsp_tag : '0;
      drive_rsp_data = l1.rsp_valid ? l1.rsp_data : '0;

      // Nothing counts before the power-up reset has acted, since the block's
      // registers may start at any value.
      if (cycle <= STARTUP_CYCLES) begin
        drive_op_valid = '0;
        drive_rsp_ready = '0;
        drive_req_ready = 0;
        drive_rsp_valid = 0;
        for (int lane = 0; lane < 4; lane++) drive_op_data[lane] = '0;
        return;
      end

      // transfers on the next rising edge
      any_transfer = 0;
      rsp_taken = pin_rsp_valid & drive_rsp_ready;
      for (int lane = 0; lane < 4; lane++) begin
        if (rsp_taken[lane]) begin
          take_answer(lane, pin_rsp_data[lane]);
          rsp_first_seen[lane] = -1;
          any_transfer = 1;
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (drive_op_valid[lane] && pin_op_ready[lane]) begin
          accept_op(lane, lane_op[lane]);
          lane_busy[lane] = 0;
          any_transfer = 1;
        end
      end
      req_taken = pin_req_valid && drive_req_ready;
      if (req_taken) begin
        take_l1_request(pin_req[297], pin_req[296:262], pin_req[261:256], pin_req[255:0]);
        any_transfer = 1;
      end else if (pin_req_valid) begin
        l1.offer(cycle, pin_req[297], pin_req[296:262], pin_req[261:256], pin_req[255:0]);
      end
      if (drive_rsp_valid && pin_l1_rsp_ready) begin
        l1.answered(cycle);
        any_transfer = 1;
      end

      // what each port offered in the first cycle after release
      if (cycle == release_cycle + 1) begin
        release_lanes = drive_op_valid;
        for (int lane = 0; lane < 4; lane++) release_op[lane] = lane_op[lane];
        release_l1_offered = drive_rsp_valid;
        release_l1_taken = drive_rsp_valid && pin_l1_rsp_ready;
      end

      last_rsp_valid = pin_rsp_valid;
      last_rsp_taken = rsp_taken;
      for (int lane = 0; lane < 4; lane++) last_rsp_data[lane] = pin_rsp_data[lane];
      last_req_valid = pin_req_valid;
      last_req_taken = req_taken;
      last_req = pin_req;

      // progress
      if (any_transfer || (pending_lane_ops() == 0 && expected_answers == 0 && l1.outstanding.size() == 0))
        last_progress = cycle;
      if (cycle - last_progress > 4000 && !in_reset) begin
        fail($sformatf("no transfer for 4000 cycles with %0d ops queued, %0d answers and %0d L1 requests pending",
                       pending_lane_ops(), expected_answers, l1.outstanding.size()));
        last_progress = cycle;
      end
      if (cycle % 5000 == 0)
        $display("cycle %0d: %0d ops, %0d answers, %0d L1 requests, %0d spills, %0d refills, %0d errors",
                 cycle, count_accepted, count_answers, count_l1_requests, model.count_spills,
                 model.count_refills, total_errors());
    endfunction

    function void report_pending();
      int shown;
      shown = 0;
      for (int lane = 0; lane < 4; lane++) begin
        for (int i = 0; i < expected_config[lane].size(); i++)
          $display("  lane %0d waits for config answer %s", lane, answer_text(expected_config[lane][i].answer));
        for (int id = 0; id < IDS; id++) begin
          if (expected[lane][id].size() > 0 && shown < 10) begin
            $display("  lane %0d ray %0d waits for %0d answers, first %s for %s accepted at cycle %0d", lane, id,
                     expected[lane][id].size(), answer_text(expected[lane][id][0].answer),
                     op_text(expected[lane][id][0].op), expected[lane][id][0].accepted);
            shown++;
          end
        end
      end
      for (int id = 0; id < IDS; id++) begin
        if (expected_l1[id].size() > 0 && shown < 20) begin
          $display("  ray %0d waits for L1 %s of group %0d", id, expected_l1[id][0].write ? "write" : "read",
                   expected_l1[id][0].group);
          shown++;
        end
      end
      foreach (l1.outstanding[i])
        if (i < 8)
          $display("  L1 %s tag 0x%02h address 0x%09h issued at cycle %0d, due %0d",
                   l1.outstanding[i].write ? "write" : "read", l1.outstanding[i].tag,
                   l1.outstanding[i].address, l1.outstanding[i].issued, l1.outstanding[i].due);
    endfunction

    function void start_record(logic [3:0] lanes);
      for (int lane = 0; lane < 4; lane++) begin
        accept_record[lane].delete();
        answer_record[lane].delete();
      end
      record_lanes = lanes;
    endfunction

    function void stop_record();
      record_lanes = '0;
    endfunction

    // The lane's accepted ops must follow each other on every cycle, except
    // near a spill (one cycle each) or a refill (until it is written).
    function void check_accept_rate(string what, int window, int lane);
      int spill_budget;
      int spill_gaps;
      int gap;
      bit near_spill;
      bit near_refill;
      spill_budget = 0;
      spill_gaps = 0;
      for (int i = 0; i < accept_record[lane].size(); i++) begin
        if (accept_record[lane][i].spill) spill_budget++;
        gap = i == 0 ? 0 : int'(accept_record[lane][i].cycle - accept_record[lane][i-1].cycle) - 1;
        if (gap > 0) begin
          near_spill = 0;
          near_refill = 0;
          for (int j = i - 1; j >= 0 && j >= i - window; j--) begin
            if (accept_record[lane][j].spill) near_spill = 1;
            if (accept_record[lane][j].refill) near_refill = 1;
          end
          if (near_spill && !near_refill) spill_gaps += gap;
          if (!near_spill && !near_refill)
            fail($sformatf("%s: lane %0d op %0d accepted %0d cycles after the one before", what, lane, i, gap + 1));
        end
      end
      if (spill_gaps > spill_budget)
        fail($sformatf("%s: %0d idle cycles near %0d spills", what, spill_gaps, spill_budget));
      $display("%s: lane %0d, %0d ops, %0d spills, %0d idle cycles near spills", what, lane,
               accept_record[lane].size(), spill_budget, spill_gaps);
    endfunction

    function void check_answer_rate(string what, int lane);
      for (int i = 1; i < answer_record[lane].size(); i++)
        if (answer_record[lane][i] != answer_record[lane][i-1] + 1)
          fail($sformatf("%s: lane %0d answer %0d left %0d cycles after the one before", what, lane, i,
                         answer_record[lane][i] - answer_record[lane][i-1]));
    endfunction

    // ops accepted on the recorded lanes together, against the cycles they spanned,
    // leaving out the first ones that only fill the buffers on the way to the slice
    function void check_combined_rate(string what, real least, int skip);
      longint cycles [$];
      int total;
      real rate;
      for (int lane = 0; lane < 4; lane++)
        for (int i = 0; i < accept_record[lane].size(); i++) cycles.push_back(accept_record[lane][i].cycle);
      cycles.sort();
      total = cycles.size() - skip;
      if (total < 2) begin
        fail($sformatf("%s: only %0d ops recorded", what, cycles.size()));
        return;
      end
      rate = real'(total) / real'(cycles[cycles.size() - 1] - cycles[skip] + 1);
      $display("%s: %0d ops in %0d cycles after the first %0d", what, total,
               cycles[cycles.size() - 1] - cycles[skip] + 1, skip);
      if (rate < least) fail($sformatf("%s: %0.3f ops a cycle, at least %0.2f expected", what, rate, least));
    endfunction

    function void summary();
      $display("summary: %0d cycles, %0d ops, %0d answers, %0d L1 requests (%0d writes, %0d reads, %0d old answers, at most %0d outstanding), %0d spills, %0d refills, %0d drops, %0d core resets",
               cycle, count_accepted, count_answers, count_l1_requests, l1.count_writes, l1.count_reads,
               l1.count_old_answers, l1.most_outstanding, model.count_spills, model.count_refills,
               model.count_drops, resets_seen);
      if (l1.count_offers_dropped + l1.count_offers_kept > 0)
        $display("summary: %0d L1 requests withdrawn by a reset, %0d of them completed by the L1",
                 l1.count_offers_dropped + l1.count_offers_kept, l1.count_offers_kept);
    endfunction

  endclass

endpackage
