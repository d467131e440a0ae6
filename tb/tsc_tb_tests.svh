// Test sequences of the top-level testbench

  // push entries of one code until the top line reaches the line and bit offset
  task automatic push_until(int lane, int id, int code, int line, int position);
    while (!(model.top_line(id) == line && model.bit_offset[id] == position)) begin
      if (model.top_line(id) > line) begin
        fail($sformatf("test setup overshot line %0d on ray %0d", line, id));
        return;
      end
      send(lane, op_push1(id, bench.offset_with_code(id, code)));
      wait_quiet();
    end
  endtask

  // few rays per lane and wide entries, so that stacks spill and refill often
  task automatic deep_traffic();
    bench.traffic_defaults();
    bench.gen_locals = 1;
    bench.gen_deep_percent = 70;
    bench.gen_deep_min = 17;
    bench.gen_deep_max = 50;
    bench.gen_budget_min = 20;
    bench.gen_budget_max = 90;
    bench.gen_code_weight = '{10, 10, 20, 60};
  endtask

  // sustained traversal traffic on all four lanes
  task automatic test_workload();
    longint start_cycle;
    longint start_ops;
    longint cycles;
    int length;
    real rate;
    length = plusarg_int("cycles", 20000);
    bench.traffic_defaults();
    bench.gen_deep_percent = 3;
    bench.set_l1(6, 30, 90, 90);
    bench.set_rsp_ready(92);
    $display("workload: %0d cycles of traffic on four lanes", length);
    bench.gen_on = 1;
    wait_cycles(500);
    start_cycle = bench.cycle;
    start_ops = bench.count_accepted;
    wait_cycles(length);
    cycles = bench.cycle - start_cycle;
    rate = real'(bench.count_accepted - start_ops) / real'(cycles);
    bench.gen_on = 0;
    $display("workload: %0d ops in %0d cycles, lanes %0d %0d %0d %0d", bench.count_accepted - start_ops, cycles,
             bench.count_accepted_lane[0], bench.count_accepted_lane[1], bench.count_accepted_lane[2], bench.count_accepted_lane[3]);
    $display("FIGURE ops_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", cycles);
    if (rate < 3.0) fail($sformatf("workload throughput %0.3f ops a cycle is under 3.0", rate));
  endtask

  // one pop alone in an idle block, answered after exactly the specified 9 cycles
  task automatic measure_pop(int lane, int id);
    wait_quiet();
    bench.latency_on = 1;
    bench.latency_exact = 9;
    send(lane, op_pop(id));
    wait_quiet();
    bench.latency_on = 0;
    bench.latency_exact = -1;
  endtask

  task automatic test_latency();
    int id;
    int ids [4];
    bench.set_l1(4, 12, 100, 100);
    bench.set_rsp_ready(100);
    $display("latency: single pops in every stack position");
    for (int lane = 0; lane < 4; lane++) begin
      begin
        id = ray_of((2 * lane) % NUM_SLICES, 8 + lane);
        measure_pop(lane, id);
        send(lane, op_resume(id, random.offset()));
        measure_pop(lane, id);
        send(lane, op_resume(id, random.offset()));
        for (int i = 0; i < 3; i++) send(lane, op_push1(id, bench.offset_with_code(id, 0)));
        measure_pop(lane, id);
        send(lane, op_suspend(id));
        measure_pop(lane, id);
        send(lane, op_resume(id, '0));
        wait_quiet();
        // full-width entries: one left in line 1, line 4 and line 8, then the refill point
        push_until(lane, id, 3, 1, 31);
        measure_pop(lane, id);
        push_until(lane, id, 3, 4, 31);
        measure_pop(lane, id);
        push_until(lane, id, 3, 8, 31);
        measure_pop(lane, id);
        measure_pop(lane, id);
        while (!(model.top_line(id) == 4 && model.bit_offset[id] == 31)) begin
          send(lane, op_pop(id));
          wait_quiet();
        end
        send(lane, op_pop(id));
        wait_quiet();
        measure_pop(lane, id);
        while (model.state[id] != RAY_IDLE) measure_pop(lane, id);
      end
    end

    // pops over full-width entries at one op a cycle
    id = ray_of(3 % NUM_SLICES, 21);
    send(0, op_resume(id, random.offset()));
    for (int i = 0; i < 16; i++) send(0, op_push1(id, bench.offset_with_code(id, 3)));
    wait_quiet();
    if (model.top_line(id) != 7) fail("test setup: full-width stack is not eight lines");
    bench.start_record(4'b0001);
    bench.latency_on = 1;
    for (int i = 0; i < 17; i++) send(0, op_pop(id));
    wait_quiet();
    bench.latency_on = 0;
    bench.stop_record();
    bench.check_accept_rate("full-width pops", 0, 0);
    bench.check_answer_rate("full-width pops", 0);

    // four lanes on four slices, each at one op and one answer a cycle
    $display("latency: four lanes on four slices at full rate");
    for (int k = 0; k < 4; k++) begin
      ids[k] = ray_of(k, 30 + k);
      send(k, op_resume(ids[k], random.offset()));
    end
    wait_quiet();
    bench.start_record(4'b1111);
    for (int i = 0; i < 50; i++)
      for (int k = 0; k < 4; k++) send(k, op_push1(ids[k], bench.offset_with_code(ids[k], 0)));
    wait_quiet();
    bench.stop_record();
    for (int k = 0; k < 4; k++) bench.check_accept_rate("four streams of pushes", 0, k);
    bench.start_record(4'b1111);
    for (int i = 0; i < 51; i++)
      for (int k = 0; k < 4; k++) send(k, op_pop(ids[k]));
    wait_quiet();
    bench.stop_record();
    for (int k = 0; k < 4; k++) begin
      bench.check_accept_rate("four streams of pops", 0, k);
      bench.check_answer_rate("four streams of pops", k);
    end

    // one ray fed from two and then four lanes keeps its slice busy on every cycle
    $display("latency: one ray from two and four lanes");
    set_widths(1, 2, 3);
    id = ray_of(5 % NUM_SLICES, 40);
    send(0, op_resume(id, 29'h0555_5555));
    wait_quiet();
    bench.start_record(4'b0011);
    for (int i = 0; i < 84; i++)
      for (int k = 0; k < 2; k++) send(k, op_push1(id, 29'h0555_5555 - 29'(k)));
    wait_quiet();
    bench.stop_record();
    bench.check_combined_rate("one ray pushed from two lanes", 0.99, 12);
    if (model.top_line(id) != 7 || model.bit_offset[id] != 63) fail("test setup: stack is not eight full lines");
    bench.start_record(4'b1111);
    for (int i = 0; i < 42; i++)
      for (int k = 0; k < 4; k++) send(k, op_pop(id));
    wait_quiet();
    bench.stop_record();
    bench.check_combined_rate("one ray popped from four lanes", 0.99, 12);
    send(0, op_pop(id));
    wait_quiet();
    set_widths(6, 12, 20);

    // a disabled slice answers at once too
    write_config(1, CFG_ENABLES, enables_without(NUM_SLICES - 1), 1);
    measure_pop(1, ray_of(NUM_SLICES - 1, 5));
    write_config(1, CFG_ENABLES, all_enables(), 1);
    if (NUM_RAYS < IDS) measure_pop(2, NUM_RAYS + 3);

    $display("latency: %0d pops measured, worst %0d cycles", bench.latency_count, bench.latency_worst);
    $display("FIGURE pop_latency_cycles %0d", bench.latency_worst);
  endtask

  // stacks at the line limit, a long same-ray stream, and random deep traffic
  task automatic test_deep();
    int ids [2];
    int id;
    int count;
    int length;
    length = plusarg_int("cycles", 6000);

    $display("deep: two stacks filled to line 1023");
    bench.set_l1(4, 24, 90, 90);
    bench.set_rsp_ready(100);
    ids[0] = ray_of(1 % NUM_SLICES, 40);
    ids[1] = ray_of(5 % NUM_SLICES, 63);
    for (int k = 0; k < 2; k++) send(k, op_resume(ids[k], random.offset()));
    wait_quiet();
    for (int i = 0; i < 2047; i++)
      for (int k = 0; k < 2; k++) send(k, op_push1(ids[k], bench.offset_with_code(ids[k], 3)));
    wait_quiet(60000);
    for (int k = 0; k < 2; k++) begin
      if (model.top_line(ids[k]) != 1023 || model.bit_offset[ids[k]] != 31)
        fail($sformatf("test setup: ray %0d at line %0d bit %0d", ids[k], model.top_line(ids[k]),
                       model.bit_offset[ids[k]]));
      send(k, op_push2(ids[k], bench.offset_with_code(ids[k], 3), bench.offset_with_code(ids[k], 3)));
      send(k, op_push1(ids[k], bench.offset_with_code(ids[k], 3)));
      send(k, op_push1(ids[k], bench.offset_with_code(ids[k], 0)));
      send(k, op_push2(ids[k], bench.offset_with_code(ids[k], 0), bench.offset_with_code(ids[k], 0)));
    end
    wait_quiet();
    if (model.count_limit_drops != 6) fail($sformatf("test setup: %0d pushes dropped at the limit", model.count_limit_drops));
    for (int i = 0; i < 2050; i++)
      for (int k = 0; k < 2; k++) send(k, op_pop(ids[k]));
    wait_quiet(60000);

    $display("deep: 1000 pushes then 1000 pops on one ray");
    bench.set_l1(4, 12, 100, 100);
    id = ray_of(2 % NUM_SLICES, 30);
    send(2, op_resume(id, random.offset()));
    wait_quiet();
    bench.start_record(4'b0100);
    for (int i = 0; i < 1000; i++) send(2, op_push1(id, bench.offset_with_code(id, 0)));
    wait_quiet();
    bench.stop_record();
    bench.check_accept_rate("1000 pushes", 24, 2);
    bench.start_record(4'b0100);
    for (int i = 0; i < 1001; i++) send(2, op_pop(id));
    wait_quiet();
    bench.stop_record();
    bench.check_accept_rate("1000 pops", 24, 2);

    $display("deep: spill and refill of one group back and forth");
    bench.set_l1(20, 60, 80, 80);
    for (int k = 0; k < 4; k++) begin
      id = ray_of((3 * k) % NUM_SLICES, 50 + k);
      send(k, op_resume(id, random.offset()));
    end
    wait_quiet();
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 4; k++) begin
        id = ray_of((3 * k) % NUM_SLICES, 50 + k);
        count = 17 - model.depth(id);
        for (int i = 0; i < count; i++) send(k, op_push1(id, bench.offset_with_code(id, 3)));
        for (int i = 0; i < 9; i++) send(k, op_pop(id));
      end
      wait_quiet();
    end
    empty_all_rays();

    $display("deep: every slice spills and refills at once, L1 answers held");
    bench.set_l1(10, 80, 100, 100);
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      id = ray_of(slice, 60);
      send(slice % 4, op_resume(id, random.offset()));
      for (int i = 0; i < 40; i++) send(slice % 4, op_push1(id, bench.offset_with_code(id, 3)));
    end
    wait_cycles(30);
    l1.hold_answers = 1;
    wait_cycles(200);
    $display("deep: %0d L1 requests held", l1.outstanding.size());
    if (l1.outstanding.size() < 2 * NUM_SLICES) fail("test setup: spill writes of every slice were not held");
    l1.hold_answers = 0;
    wait_quiet();
    l1.hold_answers = 1;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      id = ray_of(slice, 60);
      for (int i = 0; i < 26; i++) send(slice % 4, op_pop(id));
    end
    wait_cycles(200);
    $display("deep: %0d L1 requests held", l1.outstanding.size());
    if (l1.outstanding.size() != 8) fail("test setup: the refill reorder queue was not filled");
    l1.hold_answers = 0;
    wait_quiet();
    empty_all_rays();

    $display("deep: random deep traffic, L1 answering out of order");
    bench.traffic_defaults();
    bench.gen_locals = 2;
    bench.gen_deep_percent = 60;
    bench.gen_deep_min = 40;
    bench.gen_deep_max = 200;
    bench.gen_budget_min = 100;
    bench.gen_budget_max = 500;
    bench.gen_code_weight = '{25, 25, 20, 30};
    bench.set_l1(5, 80, 70, 80);
    bench.set_rsp_ready(85);
    bench.gen_on = 1;
    wait_cycles(length);
    bench.gen_on = 0;
    drain();
    empty_all_rays();
  endtask

  // writes of every register with all rays idle, each read back whole
  task automatic config_read_after_writes(output logic [14:0] widths, output logic [34:0] spill_base,
                                          output logic [7:0] enables);
    int tables [4][3] = '{'{1, 2, 3}, '{9, 22, 27}, '{1, 27, 28}, '{13, 14, 28}};
    logic [34:0] spill_values [8] = '{35'h5_5555_555F, 35'h2_AAAA_AAA0, 35'h7_FFFF_FFFF, 35'h0_0000_001F,
                                      35'h0_0000_0020, 35'h4_0000_0000, 35'h1_2345_6789, 35'h6_DCBA_9876};
    logic [7:0] enable_values [7] = '{8'h55, 8'hAA, 8'h01, 8'h80, 8'h00, 8'hFF, 8'h00};
    int from;
    bit done;
    widths = width_value(6, 12, 20);
    spill_base = '0;
    enables = '1;
    enable_values[6] = 8'(enables_without(NUM_SLICES - 1));
    foreach (tables[i]) begin
      widths = width_value(tables[i][0], tables[i][1], tables[i][2]);
      write_config(i % 4, CFG_WIDTHS, widths, 1);
      check_registers(i, widths, spill_base, enables,
                      $sformatf("after width table %0d %0d %0d", tables[i][0], tables[i][1], tables[i][2]));
    end
    foreach (spill_values[i]) begin
      spill_base = spill_values[i];
      write_config(i % 4, CFG_SPILL_BASE, spill_base, 1);
      check_registers(i + 1, widths, spill_base, enables, $sformatf("after spill base 0x%09h", spill_base));
    end
    // a write that leaves no slice enabled is refused
    foreach (enable_values[i]) begin
      done = enables_value(enable_values[i]) != '0;
      write_config(i % 4, CFG_ENABLES, enables_value(enable_values[i]), done);
      if (done) enables = enable_values[i];
      check_registers(i + 2, widths, spill_base, enables,
                      $sformatf("after slice enables 0x%02h %s", enable_values[i], done ? "done" : "refused"));
    end

    // every ignored value bit set
    from = bench.config_log.size();
    for (int select = 0; select < 8; select++) send(3 - select % 4, make_config(CONFIG_READ, read_value(select, '1)));
    wait_quiet();
    if (check_read_log(from, widths, spill_base, enables, "reads with value bits 34:3 set") != 8)
      fail("reads with value bits 34:3 set were not all answered");
  endtask

  // configuration writes against rays in every state
  task automatic test_config();
    int rays [4];
    int id;
    int lane;
    int length;
    int from;
    logic [1:0] target;
    logic [34:0] value;
    logic [14:0] old_widths;
    logic [34:0] old_spill;
    logic [7:0] old_enables;
    length = plusarg_int("cycles", 3000);
    bench.set_l1(4, 30, 90, 90);
    bench.set_rsp_ready(100);

    $display("config: every byte read back on every lane after the power-up reset");
    for (int select = 0; select < 7; select++)
      if (expected_byte(select, width_value(6, 12, 20), '0, '1) !== reset_byte(select))
        fail($sformatf("bench: the select table gives 0x%02h for select %0d of the reset values",
                       expected_byte(select, width_value(6, 12, 20), '0, '1), select));
    for (int k = 0; k < 4; k++) check_reset_bytes(k, $sformatf("after the power-up reset, lane %0d first", k));

    $display("config: every byte read back after writes");
    config_read_after_writes(old_widths, old_spill, old_enables);

    $display("config: refusals with active, suspended and spilled rays");
    for (int k = 0; k < 4; k++) begin
      rays[k] = ray_of(k % NUM_SLICES, 3 + 2 * k);
      send(k, op_resume(rays[k], random.offset()));
    end
    for (int i = 0; i < 20; i++) begin
      send(0, op_push1(rays[0], bench.offset_with_code(rays[0], 3)));
      send(2, op_push1(rays[2], bench.offset_with_code(rays[2], 3)));
    end
    for (int i = 0; i < 3; i++) begin
      send(1, op_push1(rays[1], bench.offset_with_code(rays[1], 0)));
      send(3, op_push1(rays[3], bench.offset_with_code(rays[3], 1)));
    end
    send(2, op_suspend(rays[2]));
    send(3, op_suspend(rays[3]));
    wait_quiet();
    write_config(1, CFG_WIDTHS, width_value(4, 9, 18), 0);
    write_config(2, CFG_SPILL_BASE, 35'h1_0000_0000, 0);
    for (int k = 0; k < 4; k++) write_config(k, CFG_ENABLES, enables_without(k % NUM_SLICES), 0);
    check_registers(0, old_widths, old_spill, old_enables, "after writes refused with active rays");
    send(0, op_suspend(rays[0]));
    send(1, op_suspend(rays[1]));
    wait_quiet();
    write_config(3, CFG_WIDTHS, width_value(4, 9, 18), 0);
    write_config(0, CFG_SPILL_BASE, 35'h1_0000_0000, 0);
    write_config(1, CFG_ENABLES, enables_without(0), 0);
    check_registers(1, old_widths, old_spill, old_enables, "after writes refused with suspended rays");

    $display("config: a disabled slice drops every op");
    id = ray_of(4 % NUM_SLICES, 2);
    write_config(2, CFG_ENABLES, enables_without(4 % NUM_SLICES), 1);
    send(0, op_resume(id, random.offset()));
    send(0, op_push1(id, random.offset()));
    send(0, op_push2(id, random.offset(), random.offset()));
    send(0, op_pop(id));
    send(0, op_suspend(id));
    send(0, op_pop(id));
    wait_quiet();
    write_config(2, CFG_ENABLES, all_enables(), 1);
    old_enables = '1;
    send(0, op_pop(id));
    from = bench.config_log.size();
    write_config(3, CONFIG_READ, 35'h5_5555_5555, 1);
    write_config(0, CONFIG_READ, 35'h7_FFFF_FFFF, 0);
    if (check_read_log(from, old_widths, old_spill, old_enables, "reads with alternating and with all value bits set") != 2)
      fail("reads with alternating and with all value bits set were not answered");
    for (int k = 0; k < 4; k++) send(k, op_resume(rays[k], '0));
    empty_all_rays();

    $display("config: width tables out of range");
    write_config(0, CFG_WIDTHS, width_value(0, 5, 9), 0);
    write_config(1, CFG_WIDTHS, width_value(5, 5, 9), 0);
    write_config(2, CFG_WIDTHS, width_value(3, 9, 9), 0);
    write_config(3, CFG_WIDTHS, width_value(3, 9, 29), 0);
    write_config(0, CFG_WIDTHS, width_value(3, 9, 31), 0);
    write_config(1, CFG_WIDTHS, width_value(9, 5, 20), 0);
    write_config(2, CFG_WIDTHS, width_value(3, 2, 20), 0);
    check_registers(2, old_widths, old_spill, old_enables, "after width tables out of range");
    write_config(3, CFG_WIDTHS, width_value(1, 27, 28), 1);

    $display("config: traffic under a new width table");
    deep_traffic();
    bench.gen_locals = 2;
    bench.gen_code_weight = '{30, 30, 20, 20};
    set_widths(3, 9, 17);
    bench.gen_on = 1;
    wait_cycles(length);
    bench.gen_on = 0;
    drain();
    empty_all_rays();

    $display("config: traffic under a spill base that wraps the address space");
    write_config(1, CFG_SPILL_BASE, 35'h7_FFF0_001F, 1);
    set_widths(2, 5, 11);
    bench.gen_on = 1;
    wait_cycles(length);
    bench.gen_on = 0;
    drain();
    empty_all_rays();
    write_config(2, CFG_SPILL_BASE, 35'h0_0040_0000, 1);
    write_config(3, CFG_WIDTHS, width_value(6, 12, 20), 1);

    $display("config: config and stack ops in one cycle");
    id = ray_of(5 % NUM_SLICES, 1);
    wait_quiet();
    send(0, op_resume(id, random.offset()));
    send(1, make_config(CFG_WIDTHS, width_value(5, 11, 19)));
    wait_quiet();
    send(2, op_pop(id));
    send(3, make_config(CFG_WIDTHS, width_value(5, 11, 19)));
    wait_quiet();
    send(0, make_config(CFG_WIDTHS, width_value(6, 12, 20)));
    send(1, op_resume(id, random.offset()));
    send(1, op_push1(id, bench.offset_with_code(id, 1)));
    wait_quiet();
    send(2, op_pop(id));
    send(2, op_pop(id));
    send(3, make_config(CFG_SPILL_BASE, 35'h0_0000_0000));
    wait_quiet();

    $display("config: configs at every distance behind a resume and behind an emptying pop");
    for (int distance = 0; distance <= 8; distance++) begin
      id = ray_of(2 % NUM_SLICES, 50 + distance);
      send(0, op_resume(id, random.offset()));
      send(1, make_config(CFG_ENABLES, enables_without(2 % NUM_SLICES)), distance);
      wait_quiet();
      send(2, op_pop(id));
      send(3, make_config(CFG_WIDTHS, width_value(6, 12, 20)), distance);
      wait_quiet();
      send(0, op_resume(id, random.offset()));
      send(0, op_suspend(id));
      send(1, make_config(CFG_SPILL_BASE, '0), distance);
      wait_quiet();
      send(3, op_resume(id, '0));
      send(3, op_pop(id));
      send(2, make_config(CFG_ENABLES, enables_without(2 % NUM_SLICES)), distance);
      wait_quiet();
      write_config(0, CFG_ENABLES, all_enables(), 1);
    end

    $display("config: a config held behind a stalled answer lane");
    id = ray_of(6 % NUM_SLICES, 9);
    send(0, op_resume(id, random.offset()));
    send(0, op_push1(id, random.offset()));
    wait_quiet();
    bench.rsp_ready_percent[2] = 0;
    send(2, make_config(CFG_ENABLES, all_enables()));
    for (int k = 0; k < 4; k++) send(k, op_push1(id, random.offset()));
    wait_cycles(40);
    bench.rsp_ready_percent[2] = 100;
    wait_quiet();
    empty_all_rays();

    $display("config: configs in random traffic");
    bench.traffic_defaults();
    bench.gen_on = 1;
    for (int i = 0; i < length / 200; i++) begin
      wait_cycles(random.range(100, 300));
      lane = random.range(0, 3);
      target = 2'(random.range(0, 3));
      case (target)
        CFG_WIDTHS: value = width_value(random.range(1, 8), random.range(9, 16), random.range(17, 28));
        CFG_SPILL_BASE: value = {random.offset(), 6'(random.range(0, 63))};
        CFG_ENABLES: value = random.chance(50) ? all_enables() : enables_without(random.range(0, NUM_SLICES - 1));
        default: value = 35'(random.offset());
      endcase
      if (random.chance(30)) bench.rsp_ready_percent[lane] = 20;
      send(lane, make_config(target, value));
      wait_cycles(30);
      bench.rsp_ready_percent[lane] = 100;
    end
    bench.gen_on = 0;
    drain();
    write_config(0, CFG_ENABLES, all_enables(), 1);
    empty_all_rays();

    $display("config: resume and at once disable its slice");
    id = ray_of(6 % NUM_SLICES, 4);
    send(0, op_resume(id, random.offset()));
    send(0, make_config(CFG_ENABLES, enables_without(6 % NUM_SLICES)));
    wait_quiet();
    if (model.answer.offset[0]) fail("test setup: disable after resume was done");
    send(0, op_push1(id, bench.offset_with_code(id, 2)));
    send(0, op_pop(id));
    send(0, op_pop(id));
    wait_quiet();
    id = ray_of(7 % NUM_SLICES, 4);
    send(0, op_resume(id, random.offset()));
    send(1, make_config(CFG_ENABLES, enables_without(7 % NUM_SLICES)));
    wait_quiet();
    send(0, op_push2(id, bench.offset_with_code(id, 0), bench.offset_with_code(id, 3)));
    for (int i = 0; i < 3; i++) send(0, op_pop(id));
    wait_quiet();
    write_config(0, CFG_ENABLES, all_enables(), 1);
    empty_all_rays();
  endtask

  // every op in every state, invalid IDs and disabled slices
  task automatic test_invalid();
    int id;
    int alias_id;
    int length;
    logic [28:0] kept;
    length = plusarg_int("cycles", 4000);
    bench.set_l1(4, 30, 90, 90);
    bench.set_rsp_ready(90);

    $display("invalid: random ops in every ray state");
    bench.traffic_defaults();
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      bench.gen_pool.push_back(ray_of(slice, 10 + slice));
      bench.gen_pool.push_back(ray_of(slice, 60 - slice));
    end
    if (NUM_RAYS < IDS) begin
      bench.gen_pool.push_back(NUM_RAYS);
      bench.gen_pool.push_back(IDS - 1);
    end
    bench.gen_wrong_percent = 50;
    bench.gen_suspend_percent = 10;
    bench.gen_budget_min = 5;
    bench.gen_budget_max = 40;
    bench.gen_on = 1;
    wait_cycles(length);
    bench.gen_on = 0;
    drain();
    foreach (bench.op_state_seen[state, opcode]) begin
      if (opcode != OP_CONFIG && bench.op_state_seen[state][opcode] == 0)
        fail($sformatf("op %s never met a ray in state %0d", op_name(3'(opcode)), state));
    end
    empty_all_rays();

    $display("invalid: a resume of an active ray keeps its base");
    id = ray_of(2 % NUM_SLICES, 33);
    send(1, op_resume(id, 29'h0123_4567));
    send(1, op_push1(id, 29'h0123_4570));
    send(1, op_resume(id, 29'h1ABC_DEF0));
    send(1, op_push1(id, 29'h0123_4560));
    send(1, op_suspend(id));
    send(1, op_suspend(id));
    send(1, op_push1(id, 29'h0000_0001));
    send(1, op_pop(id));
    send(1, op_resume(id, 29'h1ABC_DEF0));
    send(1, op_resume(id, 29'h1ABC_DEF0));
    for (int i = 0; i < 4; i++) send(1, op_pop(id));
    send(1, op_suspend(id));
    send(1, op_push2(id, 29'h1, 29'h2));
    wait_quiet();

    if (NUM_RAYS < IDS) begin
      $display("invalid: IDs from %0d up must not alias valid rays", NUM_RAYS);
      for (int k = 0; k < IDS - NUM_RAYS; k += 7) begin
        alias_id = k;
        id = NUM_RAYS + k;
        send(k % 4, op_resume(alias_id, random.offset()));
        send(k % 4, op_push1(alias_id, bench.offset_with_code(alias_id, 1)));
        send(k % 4, op_push1(alias_id, bench.offset_with_code(alias_id, 3)));
        send(k % 4, op_resume(id, random.offset()));
        send(k % 4, op_push1(id, random.offset()));
        send(k % 4, op_push2(id, random.offset(), random.offset()));
        send(k % 4, op_pop(id));
        send(k % 4, op_suspend(id));
        send(k % 4, make_op(3'd6, id, random.offset(), random.offset()));
        send(k % 4, make_op(3'd7, id, random.offset(), random.offset()));
        send(k % 4, op_pop(id));
        send(k % 4, op_push1(alias_id, bench.offset_with_code(alias_id, 0)));
        for (int i = 0; i < 4; i++) send(k % 4, op_pop(alias_id));
        send(k % 4, op_pop(id));
      end
      wait_quiet();
    end else begin
      $display("invalid: the highest IDs are valid at %0d slices", NUM_SLICES);
      for (int k = 0; k < 16; k++) begin
        id = IDS - 1 - k;
        send(k % 4, op_resume(id, random.offset()));
        send(k % 4, op_push2(id, bench.offset_with_code(id, k % 4), bench.offset_with_code(id, 3 - k % 4)));
        for (int i = 0; i < 3; i++) send(k % 4, op_pop(id));
      end
      wait_quiet();
    end

    $display("invalid: reserved opcodes on rays in every state");
    id = ray_of(1 % NUM_SLICES, 12);
    for (int state = 0; state < 3; state++) begin
      if (state >= 1) send(2, op_resume(id, 29'h0AAA_0000));
      if (state >= 1) send(2, op_push1(id, 29'h0AAA_0011));
      if (state == 2) send(2, op_suspend(id));
      send(2, make_op(3'd6, id, random.offset(), random.offset()));
      send(2, make_op(3'd7, id, random.offset(), random.offset()));
      if (state == 2) send(2, op_resume(id, '0));
      for (int i = 0; i < 3; i++) send(2, op_pop(id));
    end
    wait_quiet();

    $display("invalid: ops to a disabled slice");
    id = ray_of(3 % NUM_SLICES, 7);
    write_config(3, CFG_ENABLES, enables_without(3 % NUM_SLICES), 1);
    for (int opcode = 0; opcode < 8; opcode++) begin
      if (opcode != OP_CONFIG) begin
        send(opcode % 4, make_op(3'(opcode), id, random.offset(), random.offset()));
        send(opcode % 4, op_pop(id));
      end
    end
    wait_quiet();
    write_config(3, CFG_ENABLES, all_enables(), 1);
    send(0, op_pop(id));
    send(0, op_resume(id, 29'h1000));
    send(0, op_push1(id, 29'h0FFF));
    send(0, op_pop(id));
    send(0, op_pop(id));
    wait_quiet();
  endtask

  // warm core resets at every cycle of an L1 transfer
  task automatic test_reset_core();
    int iterations;
    int offset;
    bit want_write;
    longint start;
    iterations = plusarg_int("iterations", 32);
    deep_traffic();
    bench.set_l1(6, 6, 100, 100);
    bench.set_rsp_ready(90);
    bench.gen_on = 1;
    for (int i = 0; i < iterations; i++) begin
      wait_cycles(random.range(60, 200));
      want_write = i % 2 == 0;
      offset = (i / 2) % 16;
      l1.stall_kind = want_write;
      l1.stall_left = 2;
      bench.seen_read = 0;
      bench.seen_write = 0;
      start = bench.cycle;
      while (!(want_write ? bench.seen_write : bench.seen_read) && bench.cycle - start < 3000) @(cycle_done);
      if (!(want_write ? bench.seen_write : bench.seen_read))
        fail($sformatf("test setup: no L1 %s request within 3000 cycles", want_write ? "write" : "read"));
      wait_cycles(offset);
      $display("reset_core: warm reset %0d cycles after an L1 %s request appeared", offset,
               want_write ? "write" : "read");
      if (i % 3 == 2) l1.hold_answers = 1;
      core_reset_pulse(0);
      wait_cycles(random.range(40, 160));
      l1.hold_answers = 0;
      l1.stall_kind = -1;
      l1.latency_max = 6 + 4 * (i % 4);
    end
    bench.gen_on = 0;
    drain();
  endtask

  // bus resets while the core runs on
  task automatic test_reset_bus();
    int resets_before;
    deep_traffic();
    bench.gen_locals = 4;
    bench.set_l1(4, 30, 90, 90);
    bench.set_rsp_ready(90);
    resets_before = bench.resets_seen;
    bench.gen_on = 1;
    for (int i = 0; i < plusarg_int("iterations", 16); i++) begin
      wait_cycles(random.range(20, 200));
      $display("reset_bus: bus reset %0d", i);
      bus_reset_pulse(4);
    end
    wait_cycles(200);
    bench.gen_on = 0;
    drain();
    if (bench.resets_seen != resets_before) fail("the core saw a reset during bus resets");
  endtask

  // cold resets, and both domains reset together
  task automatic test_reset_both();
    int iterations;
    real skew;
    iterations = plusarg_int("iterations", 9);
    deep_traffic();
    bench.set_l1(6, 40, 90, 80);
    bench.set_rsp_ready(90);
    bench.gen_on = 1;
    for (int i = 0; i < iterations; i++) begin
      wait_cycles(random.range(100, 400));
      skew = real'(random.range(0, 2000)) / 1000.0;
      case (i % 3)
        0: begin
          $display("reset_both: cold core reset");
          core_reset_pulse(1);
        end
        1: begin
          $display("reset_both: warm core reset and bus reset together");
          fork
            core_reset_pulse(0);
            begin
              #(skew);
              bus_reset_pulse(4);
            end
          join
        end
        default: begin
          $display("reset_both: cold core reset and bus reset together");
          fork
            core_reset_pulse(1);
            begin
              #(skew);
              bus_reset_pulse(4);
            end
          join
        end
      endcase
    end
    wait_cycles(300);
    bench.gen_on = 0;
    drain();
  endtask

  // response lanes and the L1 request port held back
  task automatic test_backpressure();
    deep_traffic();
    bench.gen_locals = 2;
    bench.gen_deep_percent = 40;
    bench.set_l1(4, 40, 90, 90);
    bench.set_rsp_ready(80);
    bench.gen_on = 1;
    for (int lane = 0; lane < 4; lane++) begin
      $display("backpressure: response lane %0d held", lane);
      bench.rsp_ready_percent[lane] = 0;
      wait_cycles(300);
      bench.rsp_ready_percent[lane] = 80;
      wait_cycles(100);
    end
    $display("backpressure: all response lanes at 25%%");
    bench.set_rsp_ready(25);
    wait_cycles(800);
    bench.set_rsp_ready(90);
    $display("backpressure: L1 request port held");
    l1.hold_requests = 1;
    wait_cycles(400);
    l1.hold_requests = 0;
    $display("backpressure: L1 request port at 15%% and slow answers");
    l1.ready_percent = 15;
    l1.answer_percent = 20;
    wait_cycles(1000);
    $display("backpressure: everything at once");
    bench.set_rsp_ready(30);
    l1.ready_percent = 30;
    l1.answer_percent = 30;
    wait_cycles(1000);
    bench.gen_on = 0;
    drain();
  endtask

  // same ray at short distances, push2 at every bit offset, one ray on four lanes
  task automatic test_same_ray();
    int rays [4];
    int id;
    int filler;
    int lane;
    int sizes [5][2];
    int left;
    int size;
    int full_lines;
    int entries;
    logic [28:0] base;
    bench.set_l1(4, 30, 90, 90);
    bench.set_rsp_ready(100);

    $display("same_ray: one ray at distances 1 to 5 with rays of its slice between");
    for (int k = 0; k < 4; k++) begin
      rays[k] = ray_of(0, 1 + 8 * k);
      send(0, op_resume(rays[k], random.offset()));
      for (int i = 0; i < 3; i++) send(0, op_push1(rays[k], bench.offset_with_code(rays[k], k)));
    end
    wait_quiet();
    for (int round = 0; round < 8; round++) begin
      for (int distance = 1; distance <= 5; distance++) begin
        for (int pattern = 0; pattern < 6; pattern++) begin
          id = rays[0];
          case (pattern)
            0: send(0, op_push1(id, bench.offset_with_code(id, round % 4)));
            1: send(0, op_push2(id, bench.offset_with_code(id, 3), bench.offset_with_code(id, round % 4)));
            2: send(0, op_pop(id));
            3: send(0, op_push1(id, bench.offset_with_code(id, 3)));
            4: send(0, op_push2(id, bench.offset_with_code(id, 3), bench.offset_with_code(id, 3)));
            default: send(0, op_pop(id));
          endcase
          for (int i = 1; i < distance; i++) begin
            filler = rays[1 + random.range(0, 2)];
            if (random.chance(60)) send(0, op_push1(filler, bench.offset_with_code(filler, random.range(0, 3))));
            else send(0, op_pop(filler));
          end
          case (pattern)
            0, 1: send(0, op_pop(id));
            2: send(0, op_push1(id, bench.offset_with_code(id, 2)));
            3: send(0, op_push1(id, bench.offset_with_code(id, 3)));
            default: send(0, op_pop(id));
          endcase
        end
      end
      // idle cycles in place of other rays
      for (int distance = 1; distance <= 5; distance++) begin
        send(0, op_push1(rays[0], bench.offset_with_code(rays[0], 3)));
        send(0, op_pop(rays[0]), distance - 1);
        send(0, op_push2(rays[0], bench.offset_with_code(rays[0], 1), bench.offset_with_code(rays[0], 3)), distance - 1);
        send(0, op_pop(rays[0]), distance - 1);
      end
      wait_quiet();
      for (int k = 0; k < 4; k++) begin
        if (model.state[rays[k]] == RAY_IDLE) begin
          send(0, op_resume(rays[k], random.offset()));
          for (int i = 0; i < 2 + round; i++) send(0, op_push1(rays[k], bench.offset_with_code(rays[k], 3)));
        end
      end
      wait_quiet();
    end

    $display("same_ray: dense random ops on four rays of one slice");
    for (int i = 0; i < plusarg_int("dense", 3000); i++) begin
      id = rays[random.range(0, 3)];
      if (model.state[id] == RAY_IDLE) begin
        send(0, op_resume(id, random.offset()));
      end else if (random.chance(model.depth(id) < 30 ? 60 : 40)) begin
        if (random.chance(40)) send(0, op_push2(id, bench.offset_with_code(id, random.range(0, 3)),
                                                bench.offset_with_code(id, random.range(0, 3))));
        else send(0, op_push1(id, bench.offset_with_code(id, random.range(0, 3))));
      end else begin
        send(0, op_pop(id));
      end
      if (bench.lane_queue[0].size() > 64) wait_sent();
    end
    wait_quiet();
    empty_all_rays();

    $display("same_ray: push2 at every bit offset of the top line");
    set_widths(1, 2, 3);
    sizes = '{'{3, 3}, '{3, 31}, '{31, 3}, '{31, 31}, '{5, 4}};
    lane = 0;
    for (int position = 0; position <= 63; position++) begin
      for (int pair = 0; pair < 5 && position != 1 && position != 2; pair++) begin
        id = ray_of(random.range(0, NUM_SLICES - 1), 4 * random.range(0, 15) + lane);
        base = random.offset();
        send(lane, op_resume(id, base));
        // full lines first, so that the push2 meets lines in every bank and group
        full_lines = position == 0 ? 0 : random.range(0, 9);
        entries = 2 * full_lines + 2;
        for (int i = 0; i < 2 * full_lines; i++) send(lane, op_push1(id, base + sized_delta(31)));
        left = position;
        while (left > 0) begin
          size = next_size(left);
          send(lane, op_push1(id, base + sized_delta(size)));
          left -= size;
          entries++;
        end
        send(lane, op_push2(id, base + sized_delta(sizes[pair][0]), base + sized_delta(sizes[pair][1])));
        for (int i = 0; i <= entries; i++) send(lane, op_pop(id));
        lane = (lane + 1) % 4;
        if (bench.lane_queue[0].size() > 200) wait_sent();
      end
    end
    wait_quiet();
    set_widths(6, 12, 20);

    $display("same_ray: one ray on four lanes under contention");
    bench.traffic_defaults();
    bench.gen_pool.push_back(ray_of(0, 5));
    bench.gen_pool.push_back(ray_of(0, 5));
    bench.gen_pool.push_back(ray_of(0, 5));
    bench.gen_pool.push_back(ray_of(0, 9));
    bench.gen_pool.push_back(ray_of(1 % NUM_SLICES, 5));
    bench.gen_deep_percent = 50;
    bench.gen_suspend_percent = 3;
    bench.set_rsp_ready(70);
    bench.set_l1(4, 30, 80, 80);
    bench.gen_on = 1;
    wait_cycles(plusarg_int("contention", 3000));
    bench.gen_on = 0;
    drain();
    empty_all_rays();
  endtask

  // the extra review cases
  task automatic test_review();
    int id;
    int ids [4];
    longint start;
    int count;
    bench.set_l1(4, 20, 100, 100);
    bench.set_rsp_ready(100);

    $display("review: warm reset with spill writes outstanding, answered late");
    id = ray_of(2 % NUM_SLICES, 17);
    send(0, op_resume(id, random.offset()));
    wait_quiet();
    l1.hold_answers = 1;
    for (int i = 0; i < 40; i++) send(0, op_push1(id, bench.offset_with_code(id, 3)));
    start = bench.cycle;
    while (l1.outstanding.size() < 2 && bench.cycle - start < 500) @(cycle_done);
    if (l1.outstanding.size() < 2) fail("test setup: spill writes did not go out");
    wait_cycles(5);
    core_reset_pulse(0);
    bench.lane_queue[0].delete();
    // new stacks on the same ray and others, pushing past the spill point while the old writes wait
    count = int'(bench.count_accepted);
    send(0, op_resume(id, random.offset()));
    for (int i = 0; i < 40; i++) send(0, op_push1(id, bench.offset_with_code(id, 3)));
    for (int k = 1; k < 4; k++) begin
      ids[k] = ray_of((2 + k) % NUM_SLICES, 17);
      send(k, op_resume(ids[k], random.offset()));
      for (int i = 0; i < 24; i++) send(k, op_push1(ids[k], bench.offset_with_code(ids[k], 3)));
    end
    wait_cycles(200);
    if (l1.old_count() == 0) fail("test setup: old requests were answered early");
    if (bench.count_accepted - count < 60)
      fail($sformatf("only %0d ops accepted while old L1 requests were outstanding", bench.count_accepted - count));
    l1.hold_answers = 0;
    wait_quiet();
    for (int i = 0; i < 41; i++) send(0, op_pop(id));
    for (int k = 1; k < 4; k++)
      for (int i = 0; i < 25; i++) send(k, op_pop(ids[k]));
    wait_quiet();

    $display("review: two warm resets in a row with a refill read outstanding");
    for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
      id = ray_of(5 % NUM_SLICES, 30 + repeat_count);
      send(1, op_resume(id, random.offset()));
      for (int i = 0; i < 20; i++) send(1, op_push1(id, bench.offset_with_code(id, 3)));
      wait_quiet();
      l1.hold_answers = 1;
      for (int i = 0; i < 13; i++) send(1, op_pop(id));
      start = bench.cycle;
      count = 0;
      while (bench.cycle - start < 300 && count == 0) begin
        @(cycle_done);
        foreach (l1.outstanding[i]) if (!l1.outstanding[i].write) count++;
      end
      if (count == 0) fail("test setup: no refill read went out");
      wait_cycles(2 + repeat_count);
      core_reset_pulse(0);
      wait_cycles(3 + 5 * repeat_count);
      core_reset_pulse(0);
      send(1, op_resume(id, random.offset()));
      for (int i = 0; i < 24; i++) send(1, op_push1(id, bench.offset_with_code(id, 3)));
      for (int i = 0; i < 12; i++) send(1, op_pop(id));
      wait_cycles(150);
      if (l1.old_count() == 0) fail("test setup: the old read was answered early");
      l1.hold_answers = 0;
      wait_quiet();
      for (int i = 0; i < 13; i++) send(1, op_pop(id));
      wait_quiet();
    end

    $display("review: handshakes in reset and an op in the first cycle after release");
    for (int k = 0; k < 4; k++) begin
      ids[k] = ray_of(k % NUM_SLICES, 44);
      send(k, op_resume(ids[k], random.offset()));
      for (int i = 0; i < 16; i++) send(k, op_push1(ids[k], bench.offset_with_code(ids[k], 3)));
    end
    wait_quiet();
    for (int round = 0; round < 4; round++) begin
      bench.set_rsp_ready(0);
      l1.ready_percent = 0;
      for (int k = 0; k < 4; k++) begin
        send(k, op_pop(ids[k]));
        send(k, op_pop(ids[k]));
        for (int i = 0; i < 3; i++) send(k, op_push1(ids[k], bench.offset_with_code(ids[k], 3)));
      end
      wait_cycles(12 + round);
      if (rsp_valid == 0) fail("test setup: no answer waiting at reset");
      fork
        core_reset_pulse(round == 3);
        begin
          // queue the next ops while the block is in reset, so that they wait at the ports
          while (!bench.flushed) @(cycle_done);
          for (int k = 0; k < 4; k++) begin
            bench.lane_queue[k].delete();
            send(k, op_resume(ids[k], random.offset()));
            send(k, op_push1(ids[k], bench.offset_with_code(ids[k], 0)));
            send(k, op_pop(ids[k]));
            send(k, op_push2(ids[k], bench.offset_with_code(ids[k], 3), bench.offset_with_code(ids[k], 3)));
            for (int i = 0; i < 14; i++) send(k, op_push1(ids[k], bench.offset_with_code(ids[k], 3)));
          end
        end
      join
      bench.set_rsp_ready(100);
      l1.ready_percent = 100;
      wait_quiet();
      if (model.state[ids[0]] != RAY_ACTIVE) fail("the op in the first cycle after release was lost");
    end
    empty_all_rays();

    $display("review: a long run of pops answers once a cycle");
    set_widths(1, 2, 3);
    id = ray_of(4 % NUM_SLICES, 50);
    send(3, op_resume(id, 29'h0777_7777));
    wait_quiet();
    count = model.count_spills;
    for (int i = 0; i < 168; i++) send(3, op_push1(id, i % 2 == 0 ? 29'h0777_7777 : 29'h0777_7776));
    wait_quiet();
    if (model.top_line(id) != 7 || model.bit_offset[id] != 63 || model.count_spills != count)
      fail("test setup: pop run stack is not eight full lines");
    bench.start_record(4'b1000);
    count = model.count_refills;
    for (int i = 0; i < 169; i++) send(3, op_pop(id));
    wait_quiet();
    bench.stop_record();
    if (model.count_refills != count) fail("test setup: pop run refilled");
    bench.check_accept_rate("pop run", 0, 3);
    bench.check_answer_rate("pop run", 3);
    if (bench.answer_record[3].size() != 169) fail($sformatf("pop run gave %0d answers", bench.answer_record[3].size()));
    set_widths(6, 12, 20);

    $display("review: resume followed at once by disabling its slice");
    for (int k = 0; k < 3; k++) begin
      id = ray_of((1 + k) % NUM_SLICES, 20 + k);
      send(k, op_resume(id, random.offset()));
      send(k, make_config(CFG_ENABLES, enables_without((1 + k) % NUM_SLICES)));
      send(k, op_push1(id, bench.offset_with_code(id, k)));
      send(k, op_pop(id));
      send(k, op_pop(id));
      wait_quiet();
      if (model.enables != '1) fail("test setup: slice was disabled");
    end
    id = ray_of(5 % NUM_SLICES, 26);
    send(0, op_resume(id, random.offset()));
    send(1, make_config(CFG_ENABLES, enables_without(5 % NUM_SLICES)));
    wait_quiet();
    send(2, op_push1(id, bench.offset_with_code(id, 1)));
    send(2, op_pop(id));
    send(2, op_pop(id));
    wait_quiet();
    if (model.enables != '1) fail("test setup: slice was disabled");

    $display("review: core resets at the stated lengths with every synchronizer outcome");
    test_reset_length();

    $display("review: warm resets that withdraw a waiting L1 request");
    test_l1_withdraw();
  endtask

  // deltas at the edges of every code of the current width table
  function automatic void edge_deltas(ref logic [28:0] deltas [$]);
    logic [28:0] half;
    deltas.delete();
    for (int code = 0; code < 3; code++) begin
      half = 29'd1 << (model.width[code] - 1);
      deltas.push_back(half - 29'd1);
      deltas.push_back(-half);
      deltas.push_back(half);
      deltas.push_back(-half - 29'd1);
      deltas.push_back(model.sign_extend(29'h0AAA_AAAA, model.width[code]));
      deltas.push_back(model.sign_extend(29'h1555_5555, model.width[code]));
      deltas.push_back(model.sign_extend(29'h1FFF_FFFE, model.width[code]) & ~(half >> 1));
      deltas.push_back(bench.delta_for_code(code));
    end
    deltas.push_back(29'h0FFF_FFFF);
    deltas.push_back(29'h1000_0000);
    deltas.push_back(29'h1FFF_FFFF);
    deltas.push_back('0);
    deltas.push_back(bench.delta_for_code(3));
  endfunction

  // one ray a slice pushes every edge delta alone and in both places of a push2
  task automatic codec_table(int w0, int w1, int w2, int round);
    logic [28:0] deltas [$];
    logic [28:0] base;
    int id;
    int lane;
    int partner;
    set_widths(w0, w1, w2);
    edge_deltas(deltas);
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      id = ray_of(slice, (round + 5 * slice) % RAYS_PER_SLICE);
      lane = (slice + round) % 4;
      base = random.offset();
      send(lane, op_resume(id, base));
      foreach (deltas[i]) begin
        partner = (i + 1 + slice) % deltas.size();
        send(lane, op_push1(id, base + deltas[i]));
        send(lane, op_push2(id, base + deltas[i], base + deltas[partner]));
        send(lane, op_push2(id, base + deltas[partner], base + deltas[i]));
        if (i % 5 == 4) send(lane, op_pop(id));
      end
      for (int i = 0; i <= 5 * deltas.size(); i++) send(lane, op_pop(id));
    end
    wait_quiet();
    if (!model.all_idle()) fail($sformatf("test setup: rays busy after width table %0d %0d %0d", w0, w1, w2));
  endtask

  // choose the entry that opens a new line above a line at the position, so
  // that the new line can be brought to the fill with entries of 3 to 5 bits
  function automatic int opener_size(int position, int fill);
    int options [4] = '{31, 5, 4, 3};
    int rest;
    foreach (options[i]) begin
      rest = fill - options[i];
      if (position + options[i] > 63 && (rest == 0 || rest >= 3)) return options[i];
    end
    return -1;
  endfunction

  // queue pushes that close the top line at the position and fill the next to the fill
  task automatic push_line(int lane, int id, logic [28:0] base, ref int position, input int fill,
                           input bit first, ref int entries);
    int rest;
    int size;
    int next;
    rest = fill;
    if (!first) begin
      size = opener_size(position, fill);
      if (size < 0) begin
        fail($sformatf("test setup: no entry opens a line of %0d bits above %0d", fill, position));
        return;
      end
      send(lane, op_push1(id, base + sized_delta(size)));
      entries++;
      rest -= size;
    end
    while (rest > 0) begin
      do size = random.range(3, 5); while (!(rest - size == 0 || rest - size >= 3));
      // two entries that both fit the line go as one push2
      next = random.range(3, 5);
      if (rest - size - next == 0 || rest - size - next >= 3) begin
        if (random.chance(40)) begin
          send(lane, op_push2(id, base + sized_delta(size), base + sized_delta(next)));
          entries += 2;
          rest -= size + next;
          continue;
        end
      end
      send(lane, op_push1(id, base + sized_delta(size)));
      entries++;
      rest -= size;
    end
    position = fill;
  endtask

  // lines below the top at every fill from 33 to 63, popped back to back and with gaps
  task automatic codec_leading_one();
    int fills [31][6];
    int ids [31];
    int lane;
    int slice;
    int position;
    int entries [31];
    int count;
    logic [28:0] base;
    set_widths(1, 2, 3);
    for (int pass = 0; pass < 3; pass++) begin
      for (int fill = 33; fill <= 63; fill++) begin
        lane = fill % 4;
        slice = (lane + 4 * ((fill / 4) % 2)) % NUM_SLICES;
        ids[fill - 33] = ray_of(slice, (fill + 7 * pass) % RAYS_PER_SLICE);
        base = random.offset();
        fills[fill - 33] = '{62, fill, 63, fill, 62, 3 + random.range(0, 2)};
        if (pass == 2) fills[fill - 33] = '{fill, 61, fill, 60, fill, 40 + random.range(0, 23)};
        send(lane, op_resume(ids[fill - 33], base));
        count = 0;
        position = 0;
        for (int i = 0; i < 6; i++) push_line(lane, ids[fill - 33], base, position, fills[fill - 33][i], i == 0, count);
        entries[fill - 33] = count;
      end
      wait_quiet();

      // check the lines against the fills they were built to
      for (int k = 0; k < 31; k++)
        for (int i = 0; i < 6; i++)
          if (model.top_line(ids[k]) != 5 || model.leading_one(model.lines[ids[k]][i]) != fills[k][i])
            fail($sformatf("test setup: ray %0d line %0d does not hold %0d bits", ids[k], i, fills[k][i]));

      for (int k = 0; k < 31; k++)
        for (int i = 0; i <= entries[k]; i++) send((k + 33) % 4, op_pop(ids[k]), pass == 1 ? random.range(0, 3) : 0);
      wait_quiet();
    end
    if (!model.all_idle()) fail("test setup: rays busy after the leading-one sweep");
  endtask

  // a resume followed closely by pushes and pops on the same ray
  task automatic codec_resume_bypass();
    int id;
    int lane;
    int slice;
    logic [28:0] base;
    logic [28:0] other;
    for (int variant = 0; variant < 5; variant++) begin
      for (int first = 0; first <= 3; first++) begin
        for (int second = 0; second <= 3; second++) begin
          slice = (4 * first + second + variant) % NUM_SLICES;
          lane = (first + second + variant) % 4;
          id = ray_of(slice, 16 + 4 * variant + first);
          base = random.offset();
          other = base + bench.delta_for_code(3);
          case (variant)
            0: begin
              send(lane, op_resume(id, base));
              send(lane, op_push2(id, base + bench.delta_for_code(first), base + bench.delta_for_code(second)), first);
              send(lane, op_push1(id, base + bench.delta_for_code(3 - first)), second);
            end
            1: begin
              send(lane, op_resume(id, base));
              send(lane, op_push2(id, base + bench.delta_for_code(second), other), first);
              send(lane, op_pop(id), second);
              send(lane, op_push1(id, base + bench.delta_for_code(first)));
            end
            2: begin
              // a suspended stack resumed and pushed at once
              send(lane, op_resume(id, base));
              send(lane, op_push1(id, other));
              send(lane, op_push1(id, base + bench.delta_for_code(1)));
              send(lane, op_suspend(id));
              send(lane, op_resume(id, random.offset()), first);
              send(lane, op_push2(id, base + bench.delta_for_code(0), other), first);
              send(lane, op_push1(id, base + bench.delta_for_code(2)), second);
              send(lane, op_pop(id), second);
            end
            3: begin
              // a pop that empties the ray, then a new stack at once
              send(lane, op_resume(id, base));
              send(lane, op_push1(id, other));
              send(lane, op_pop(id));
              send(lane, op_pop(id));
              send(lane, op_resume(id, other), first);
              send(lane, op_push2(id, other + bench.delta_for_code(1), other + bench.delta_for_code(first)), second);
              send(lane, op_push1(id, other + bench.delta_for_code(second)));
            end
            default: begin
              // other rays of the slice in place of the idle cycles
              send(lane, op_resume(id, base));
              for (int i = 0; i < first; i++) send(lane, op_pop(ray_of(slice, 60 + i)));
              send(lane, op_push2(id, base + bench.delta_for_code(first), other));
              for (int i = 0; i < second; i++) send(lane, op_push1(ray_of(slice, 60 + i), random.offset()));
              send(lane, op_push1(id, base + bench.delta_for_code(second)));
              send(lane, op_pop(id));
            end
          endcase
          for (int i = 0; i < 5; i++) send(lane, op_pop(id));
        end
      end
      wait_quiet();
    end
    if (!model.all_idle()) fail("test setup: rays busy after the resume cases");
  endtask

  // warm resets with ops in flight on the rays that are used at once after release
  task automatic codec_reset_in_flight();
    int ids [4];
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 4; k++) begin
        ids[k] = ray_of((k + 2 * round) % NUM_SLICES, 3 + round);
        send(k, op_resume(ids[k], random.offset()));
        for (int i = 0; i < 12; i++) begin
          send(k, op_push2(ids[k], random.offset(), random.offset()));
          send(k, op_pop(ids[k]));
        end
      end
      wait_cycles(6 + 3 * round);
      fork
        core_reset_pulse(0);
        begin
          while (!bench.flushed) @(cycle_done);
          for (int k = 0; k < 4; k++) begin
            bench.lane_queue[k].delete();
            if (round % 2 == 0) send(k, op_pop(ids[k]));
            send(k, op_resume(ids[k], random.offset()));
            send(k, op_push2(ids[k], random.offset(), random.offset()), round % 3);
            send(k, op_pop(ids[k]));
            send(k, op_push1(ids[k], random.offset()));
            for (int i = 0; i < 4; i++) send(k, op_pop(ids[k]));
          end
        end
      join
      wait_quiet();
    end
  endtask

  // codec edges, leading ones of lines below, resume bypasses, configs behind held ops
  task automatic test_codec();
    bench.set_l1(4, 16, 100, 100);
    bench.set_rsp_ready(100);

    $display("codec: edge deltas under width tables of every first width");
    for (int w0 = 1; w0 <= 26; w0++) begin
      codec_table(w0, w0 + 1, w0 + 2, 2 * w0);
      if (w0 <= 25) codec_table(w0, (w0 + 29) / 2, 28, 2 * w0 + 1);
    end
    set_widths(6, 12, 20);

    $display("codec: lines below the top at every fill");
    codec_leading_one();

    $display("codec: resume followed by pushes and pops at distances 0 to 3");
    codec_resume_bypass();
    set_widths(6, 12, 20);
    codec_resume_bypass();

    $display("codec: warm resets with ops in flight");
    codec_reset_in_flight();
    empty_all_rays();

    config_behind_held_ops();
  endtask

  // config ops right behind ops that wait inside one slice
  task automatic config_behind_held_ops();
    int slice;
    int held;
    int waiting;
    int id;
    int lane;
    logic [28:0] base;
    bench.set_l1(4, 16, 100, 100);
    bench.set_rsp_ready(100);

    $display("codec: configs behind ops held by a full answer path");
    for (int pops = 4; pops <= 12; pops += 4) begin
      for (int gap = 0; gap <= 2; gap += 2) begin
        for (int distance = 0; distance <= 3; distance++) begin
          for (int hold = 8; hold <= 24; hold += 16) begin
            slice = (pops + gap + distance) % NUM_SLICES;
            held = ray_of(slice, 40);
            waiting = ray_of(slice, 41);
            bench.rsp_ready_percent[0] = 0;
            for (int i = 0; i < pops; i++) send(0, op_pop(held));
            send(1, op_resume(waiting, random.offset()), gap);
            send(2, make_config(CFG_WIDTHS, width_value(6, 12, 20)), gap + distance);
            wait_cycles(hold);
            bench.rsp_ready_percent[0] = 100;
            wait_quiet();
            send(3, op_suspend(waiting));
            send(3, make_config(CFG_SPILL_BASE, 35'h0_0000_0000), distance);
            wait_quiet();
            bench.rsp_ready_percent[0] = 0;
            for (int i = 0; i < pops; i++) send(0, op_pop(held));
            send(1, op_resume(waiting, '0), gap);
            send(1, op_pop(waiting));
            send(2, make_config(CFG_ENABLES, enables_without(slice)), gap + distance);
            wait_cycles(hold);
            bench.rsp_ready_percent[0] = 100;
            wait_quiet();
            write_config(3, CFG_ENABLES, all_enables(), 1);
          end
        end
      end
    end

    $display("codec: configs behind ops flushed by a refill");
    for (int latency = 4; latency <= 24; latency += 10) begin
      for (int variant = 0; variant < 4; variant++) begin
        for (int distance = 0; distance <= 2; distance++) begin
          slice = (variant + distance + latency) % NUM_SLICES;
          lane = (variant + distance) % 4;
          id = ray_of(slice, 50);
          waiting = ray_of(slice, 51);
          base = random.offset();
          bench.set_l1(latency, latency, 100, 100);
          send(lane, op_resume(id, base));
          for (int i = 0; i < 40; i++) send(lane, op_push1(id, base + bench.delta_for_code(3)));
          wait_quiet();
          // pop down to the lowest resident line, then the pop that refills
          while (!(model.top_line(id) == 4 * model.spilled[id] && model.bit_offset[id] == 31)) begin
            send(lane, op_pop(id));
            wait_quiet();
          end
          send(lane, op_pop(id));
          case (variant)
            0: send(lane, op_resume(waiting, random.offset()));
            1: begin
              send(lane, op_pop(id));
              send(lane, op_resume(waiting, random.offset()));
            end
            2: for (int i = 0; i <= model.depth(id) - 1; i++) send(lane, op_pop(id));
            default: send((lane + 1) % 4, op_resume(waiting, random.offset()));
          endcase
          send((lane + 2) % 4, make_config(CFG_WIDTHS, width_value(6, 12, 20)), distance);
          wait_quiet();
          bench.set_l1(4, 16, 100, 100);
          empty_all_rays();
        end
      end
    end
  endtask

  // spill writes of two slices held unanswered in the L1, two a slice
  task automatic hold_spill_writes(int round);
    int id;
    longint start;
    l1.hold_answers = 1;
    for (int k = 0; k < 2; k++) begin
      id = ray_of((3 * round + k) % NUM_SLICES, 10 + round % 50);
      send(k, op_resume(id, random.offset()));
      for (int i = 0; i < 40; i++) send(k, op_push1(id, bench.offset_with_code(id, 3)));
    end
    start = bench.cycle;
    while (l1.outstanding.size() < 4 && bench.cycle - start < 1000) @(cycle_done);
    if (l1.outstanding.size() < 4) fail("test setup: spill writes did not go out");
  endtask

  // new stacks pushed past their spill point while the block is in reset
  task automatic push_after_reset(int round);
    int id;
    while (!bench.flushed) @(cycle_done);
    for (int k = 0; k < 4; k++) begin
      bench.lane_queue[k].delete();
      id = ray_of((3 * round + k + 4) % NUM_SLICES, 11 + round % 50);
      send(k, op_resume(id, random.offset()));
      for (int i = 0; i < 24; i++) send(k, op_push1(id, bench.offset_with_code(id, 3)));
    end
  endtask

  // The drain must end once the L1 has answered every old request, which
  // shows that the count closed: a spill that waits then goes out.
  task automatic expect_drain_end(string what, longint requests_before);
    longint start;
    start = bench.cycle;
    while (l1.old_count() > 0 && bench.cycle - start < 3000) @(cycle_done);
    if (l1.old_count() > 0) begin
      fail($sformatf("%s: %0d old L1 requests unanswered after 3000 cycles", what, l1.old_count()));
      return;
    end
    start = bench.cycle;
    while (bench.count_l1_requests == requests_before && bench.cycle - start < 200) @(cycle_done);
    if (bench.count_l1_requests == requests_before)
      fail($sformatf("%s: no L1 request within 200 cycles of the last old answer, so the drain did not end",
                     what));
  endtask

  // a warm reset at a random phase with answers outstanding, then the drain
  task automatic warm_reset_drains(int round);
    longint requests;
    hold_spill_writes(round + 7);
    fork
      core_reset_pulse(0);
      push_after_reset(round + 7);
    join
    requests = bench.count_l1_requests;
    wait_cycles(100);
    l1.hold_answers = 0;
    expect_drain_end("next warm reset", requests);
    wait_quiet();
    empty_all_rays();
  endtask

  // rst_n pulses at the stated lengths with every synchronized outcome of their edges
  task automatic test_reset_length();
    int lengths [3];
    string names [3] = '{"shortest warm", "longest warm", "shortest cold"};
    string timing [2] = '{"on time", "late"};
    string side [2] = '{"outside", "inside"};
    int round;
    bit cold;
    bit fall_late;
    bit rise_late;
    bit stated;
    longint requests;
    string what;
    lengths[0] = plusarg_int("warm_min", RESET_WARM_MIN_CYCLES);
    lengths[1] = plusarg_int("warm_max", RESET_WARM_MAX_CYCLES);
    lengths[2] = plusarg_int("cold_min", RESET_COLD_MIN_CYCLES);
    bench.set_l1(4, 20, 100, 100);
    bench.set_rsp_ready(100);
    round = 0;
    for (int kind = 0; kind < 3; kind++) begin
      cold = kind == 2;
      stated = cold ? lengths[kind] >= RESET_COLD_MIN_CYCLES
                    : lengths[kind] >= RESET_WARM_MIN_CYCLES && lengths[kind] <= RESET_WARM_MAX_CYCLES;
      for (int placement = 0; placement < 4; placement++) begin
        fall_late = placement[0];
        rise_late = placement[1];
        what = $sformatf("%s pulse of %0d cycles, fall %s, rise %s", names[kind], lengths[kind],
                         timing[fall_late], timing[rise_late]);
        hold_spill_writes(round);
        fork
          core_reset_placed(cold, lengths[kind], fall_late, rise_late);
          push_after_reset(round);
        join
        requests = bench.count_l1_requests;
        wait_cycles(2);
        $display("reset_length: %s: %0d synchronized cycles, %s the stated lengths, %0d L1 requests outstanding",
                 what, sync_low_last, side[stated], l1.old_count());
        wait_cycles(100);
        l1.hold_answers = 0;
        expect_drain_end(what, requests);
        wait_quiet();
        empty_all_rays();
        warm_reset_drains(round);
        round++;
      end
    end
  endtask

  // warm resets that withdraw a request waiting on l1_req_ready = 0
  task automatic test_l1_withdraw();
    string kinds [2] = '{"read", "write"};
    int id;
    int offered_kind;
    longint start;
    longint requests;
    bench.set_l1(4, 20, 100, 100);
    bench.set_rsp_ready(100);
    for (int round = 0; round < 6; round++) begin
      offered_kind = round % 2;
      id = ray_of((3 * round + 2) % NUM_SLICES, 30 + round);

      // a stack whose groups are in the L1, for the read case
      if (offered_kind == 0) begin
        send(2, op_resume(id, random.offset()));
        for (int i = 0; i < 40; i++) send(2, op_push1(id, bench.offset_with_code(id, 3)));
        wait_quiet();
      end

      // answers held on two other slices, then the request port held
      hold_spill_writes(round);
      wait_cycles(20);
      l1.hold_requests = 1;
      if (offered_kind == 0) begin
        for (int i = 0; i < 17; i++) send(2, op_pop(id));
      end else begin
        send(2, op_resume(id, random.offset()));
        for (int i = 0; i < 40; i++) send(2, op_push1(id, bench.offset_with_code(id, 3)));
      end
      start = bench.cycle;
      while (!(l1.offered_valid && l1.offered.write == offered_kind) && bench.cycle - start < 1000)
        @(cycle_done);
      if (!(l1.offered_valid && l1.offered.write == offered_kind)) begin
        fail($sformatf("test setup: no L1 %s waited on l1_req_ready", kinds[offered_kind]));
        l1.hold_requests = 0;
        l1.hold_answers = 0;
        wait_quiet();
        empty_all_rays();
        continue;
      end
      wait_cycles(3 + round);
      $display("l1_withdraw: warm reset while an L1 %s waits on l1_req_ready, %0d requests outstanding",
               kinds[offered_kind], l1.outstanding.size());
      fork
        core_reset_pulse(0, round < 3 ? RESET_WARM_MIN_CYCLES : RESET_WARM_MAX_CYCLES);
        push_after_reset(round);
      join
      requests = bench.count_l1_requests;
      l1.hold_requests = 0;
      wait_cycles(100);
      l1.hold_answers = 0;
      expect_drain_end($sformatf("warm reset with a waiting %s", kinds[offered_kind]), requests);
      wait_quiet();
      empty_all_rays();
    end
    warm_reset_drains(6);
  endtask
