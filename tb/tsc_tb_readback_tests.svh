// Read-back runs of the top-level testbench

  function automatic logic [14:0] random_widths();
    return 15'(width_value(random.range(1, 9), random.range(10, 19), random.range(20, 28)));
  endfunction

  function automatic logic [34:0] random_spill_base();
    return {random.offset(), 6'(random.range(0, 63))};
  endfunction

  // write all three registers with every ray idle, then read them back
  task automatic set_registers(logic [14:0] widths, logic [34:0] spill_base, logic [7:0] enables, string what);
    write_config(random.range(0, 3), CFG_WIDTHS, widths, 1);
    write_config(random.range(0, 3), CFG_SPILL_BASE, spill_base, 1);
    write_config(random.range(0, 3), CFG_ENABLES, enables_value(enables), 1);
    check_registers(random.range(0, 3), widths, spill_base, enables, what);
  endtask

  // the last logged answer to an op of the target
  function automatic config_record_t last_record(logic [1:0] target);
    config_record_t none;
    none.lane = -1;
    none.answer = '0;
    for (int i = bench.config_log.size() - 1; i >= 0; i--)
      if (bench.config_log[i].op[76:75] == target) return bench.config_log[i];
    return none;
  endfunction

  // warm resets of the shortest and longest length and the shortest cold one,
  // with stacks in flight, each followed by reads of every byte
  task automatic readback_resets();
    string names [3] = '{"shortest warm", "longest warm", "shortest cold"};
    int lengths [3];
    int ids [4];
    int from;
    int reads;
    logic [7:0] enables;
    lengths = '{RESET_WARM_MIN_CYCLES, RESET_WARM_MAX_CYCLES, RESET_COLD_MIN_CYCLES};
    for (int kind = 0; kind < 3; kind++) begin
      for (int variant = 0; variant < 2; variant++) begin
        // registers away from their reset values, and stacks that spill
        enables = 8'(random.range(0, 255)) | 8'h0F;
        set_registers(random_widths(), random_spill_base(), enables,
                      $sformatf("before the %s reset", names[kind]));
        for (int k = 0; k < 4; k++) begin
          ids[k] = ray_of(k, 20 + 2 * kind + variant);
          send(k, op_resume(ids[k], random.offset()));
          for (int i = 0; i < 24; i++) send(k, op_push1(ids[k], bench.offset_with_code(ids[k], 3)));
          send(k, op_pop(ids[k]));
        end
        wait_cycles(12 + 30 * variant);
        send(3, make_config(CONFIG_READ, read_value(variant == 0 ? 2 : 6)));
        wait_cycles(variant);
        from = -1;
        $display("readback: %s core reset of %0d cycles", names[kind], lengths[kind]);
        fork
          core_reset_pulse(kind == 2, lengths[kind]);
          begin
            // reads queued in reset, so that they wait at the ports for release
            if (variant == 1) begin
              while (!bench.flushed) @(cycle_done);
              for (int k = 0; k < 4; k++) bench.lane_queue[k].delete();
              from = bench.config_log.size();
              for (int select = 0; select < 8; select++)
                send(select % 4, make_config(CONFIG_READ, read_value(select, random.bits32())));
            end
          end
        join
        wait_quiet();
        if (variant == 1) begin
          reads = check_reset_log(from, $sformatf("reads queued in the %s reset", names[kind]));
          if (reads < 8) fail($sformatf("%0d of the 8 reads queued in reset were answered", reads));
          if (bench.first_accept[0] < 0 || bench.first_accept[0] > bench.ready_due)
            fail($sformatf("the read waiting on lane 0 was taken at cycle %0d, release at cycle %0d",
                           bench.first_accept[0], bench.release_cycle));
        end
        check_reset_bytes(kind + variant, $sformatf("after the %s reset", names[kind]));
        empty_all_rays();
      end
    end
  endtask

  // One read and one write of the target accepted together on the two lanes,
  // the read on the lower lane first or second, the write done or refused.
  // The read's select names a byte that the write changes.
  task automatic readback_pair(int low, int high, logic [1:0] target, bit read_first, bit refuse,
                               ref logic [14:0] widths, ref logic [34:0] spill_base, ref logic [7:0] enables);
    logic [14:0] new_widths;
    logic [34:0] new_spill;
    logic [7:0] new_enables;
    logic [34:0] value;
    logic [7:0] old_byte;
    logic [7:0] new_byte;
    logic [79:0] read_op;
    logic [79:0] write_op;
    config_record_t record;
    answer_t wanted;
    int select;
    int busy;
    int w0;
    string what;
    busy = ray_of(0, 45);
    if (refuse && target != CFG_WIDTHS && !enables[0]) begin
      enables[0] = 1'b1;
      write_config(0, CFG_ENABLES, enables_value(enables), 1);
    end

    // a write that changes the chosen byte
    do begin
      new_widths = widths;
      new_spill = spill_base;
      new_enables = enables;
      case (target)
        CFG_WIDTHS: begin
          if (refuse) begin
            w0 = random.range(1, 27);
            new_widths = 15'(width_value(w0, random.chance(50) ? w0 : random.range(1, w0), random.range(w0 + 1, 31)));
          end else begin
            new_widths = random_widths();
          end
          value = 35'(new_widths);
          select = random.range(0, 1);
        end
        CFG_SPILL_BASE: begin
          new_spill = random_spill_base();
          value = new_spill;
          select = random.range(1, 5);
        end
        default: begin
          new_enables = 8'(random.range(0, 255));
          if (refuse) new_enables[0] = 1'b0;
          else if (enables_value(new_enables) == '0) new_enables[random.range(0, NUM_SLICES - 1)] = 1'b1;
          value = enables_value(new_enables);
          select = random.range(5, 6);
        end
      endcase
      old_byte = expected_byte(select, widths, spill_base, enables);
      new_byte = expected_byte(select, new_widths, new_spill, new_enables);
    end while (old_byte == new_byte);

    // a busy ray refuses a spill base write and disabling slice 0
    if (refuse && target != CFG_WIDTHS) begin
      send(0, op_resume(busy, random.offset()));
      send(0, op_push1(busy, random.offset()));
      wait_quiet();
    end

    read_op = make_config(CONFIG_READ, read_value(select, random.bits32()));
    write_op = make_config(target, value);
    send(low, read_first ? read_op : write_op);
    send(high, read_first ? write_op : read_op);
    wait_quiet();
    what = $sformatf("lanes %0d and %0d, %s first, %s write of target %0d", low, high,
                     read_first ? "read" : "write", refuse ? "refused" : "done", target);
    if (bench.last_accept[low] != bench.last_accept[high])
      fail($sformatf("test setup: %s accepted at cycles %0d and %0d", what, bench.last_accept[low],
                     bench.last_accept[high]));

    // the read sees the write only when it is done and on the lower lane
    record = last_record(CONFIG_READ);
    wanted.status = STATUS_CONFIG;
    wanted.ray_id = '0;
    wanted.offset = read_answer(select, read_first || refuse ? old_byte : new_byte);
    if (record.lane != (read_first ? low : high) || record.answer !== wanted)
      fail($sformatf("%s: read of select %0d answered %s on lane %0d, expected %s", what, select,
                     answer_text(record.answer), record.lane, answer_text(wanted)));
    record = last_record(target);
    wanted.offset = {26'd0, target, !refuse};
    if (record.lane != (read_first ? high : low) || record.answer !== wanted)
      fail($sformatf("%s: write answered %s on lane %0d, expected %s", what, answer_text(record.answer),
                     record.lane, answer_text(wanted)));
    if (!refuse) begin
      widths = new_widths;
      spill_base = new_spill;
      enables = new_enables;
    end
    if (refuse && target != CFG_WIDTHS) begin
      send(1, op_pop(busy));
      send(1, op_pop(busy));
      wait_quiet();
    end
  endtask

  // reads and writes accepted together on two and on four lanes
  task automatic readback_pairs();
    int pairs [5][2] = '{'{0, 1}, '{1, 2}, '{2, 3}, '{0, 3}, '{1, 3}};
    logic [14:0] widths;
    logic [34:0] spill_base;
    logic [7:0] enables;
    logic [14:0] first_widths;
    logic [14:0] second_widths;
    logic [34:0] first_spill;
    logic [34:0] second_spill;
    logic [7:0] wanted [4];
    config_record_t record;
    int id;
    int from;
    int select;
    widths = random_widths();
    spill_base = random_spill_base();
    enables = '1;
    set_registers(widths, spill_base, enables, "before the read and write pairs");
    foreach (pairs[p])
      for (int target = 0; target < 3; target++)
        for (int order = 0; order < 2; order++)
          for (int refuse = 0; refuse < 2; refuse++)
            readback_pair(pairs[p][0], pairs[p][1], 2'(target), order == 0, refuse == 1, widths, spill_base,
                          enables);
    check_registers(0, widths, spill_base, enables, "after the read and write pairs");

    $display("readback: reads and writes on four lanes in one cycle");
    for (int round = 0; round < 4; round++) begin
      first_widths = random_widths();
      second_widths = random_widths();
      first_spill = random_spill_base();
      second_spill = random_spill_base();
      select = round % 2 == 0 ? random.range(0, 1) : random.range(1, 5);
      from = bench.config_log.size();
      if (round % 2 == 0) begin
        // read, write, read, write of the width table
        send(0, make_config(CONFIG_READ, read_value(select, random.bits32())));
        send(1, make_config(CFG_WIDTHS, first_widths));
        send(2, make_config(CONFIG_READ, read_value(select, random.bits32())));
        send(3, make_config(CFG_WIDTHS, second_widths));
        wanted[0] = expected_byte(select, widths, spill_base, enables);
        wanted[2] = expected_byte(select, first_widths, spill_base, enables);
        widths = second_widths;
      end else begin
        // write, read, write, read of the spill base
        send(0, make_config(CFG_SPILL_BASE, first_spill));
        send(1, make_config(CONFIG_READ, read_value(select, random.bits32())));
        send(2, make_config(CFG_SPILL_BASE, second_spill));
        send(3, make_config(CONFIG_READ, read_value(select, random.bits32())));
        wanted[1] = expected_byte(select, widths, first_spill, enables);
        wanted[3] = expected_byte(select, widths, second_spill, enables);
        spill_base = second_spill;
      end
      wait_quiet();
      if (bench.config_log.size() != from + 4) fail("four configs in one cycle were not all answered");
      for (int lane = 1; lane < 4; lane++)
        if (bench.last_accept[lane] != bench.last_accept[0]) fail("test setup: four configs not accepted together");
      for (int i = from; i < bench.config_log.size(); i++) begin
        record = bench.config_log[i];
        if (record.op[76:75] == CONFIG_READ &&
            record.answer !== {STATUS_CONFIG, 9'd0, read_answer(select, wanted[record.lane])})
          fail($sformatf("four lanes: lane %0d read of select %0d answered %s, expected byte 0x%02h", record.lane,
                         select, answer_text(record.answer), wanted[record.lane]));
        if (record.op[76:75] != CONFIG_READ && record.answer !== {STATUS_CONFIG, 9'd0, 26'd0, record.op[76:75], 1'b1})
          fail($sformatf("four lanes: lane %0d write answered %s", record.lane, answer_text(record.answer)));
      end
    end
    check_registers(1, widths, spill_base, enables, "after writes on four lanes");

    $display("readback: a read and a pop accepted together");
    id = ray_of(2, 46);
    send(2, op_resume(id, random.offset()));
    for (int i = 0; i < 8; i++) send(2, op_push1(id, bench.offset_with_code(id, random.range(0, 3))));
    wait_quiet();
    from = bench.config_log.size();
    for (int low = 0; low < 3; low++) begin
      send(low, op_pop(id));
      send(low + 1, make_config(CONFIG_READ, read_value(low)));
      wait_quiet();
      send(low, make_config(CONFIG_READ, read_value(low + 3)));
      send(low + 1, op_pop(id));
      wait_quiet();
    end
    if (check_read_log(from, widths, spill_base, enables, "reads beside pops") != 6)
      fail("reads beside pops were not all answered");
    empty_all_rays();
  endtask

  // reads right behind a pop that refills, on its lane and on another
  task automatic readback_behind_refill();
    logic [14:0] widths;
    logic [34:0] spill_base;
    logic [7:0] enables;
    logic [28:0] base;
    int id;
    int lane;
    int from;
    int reads;
    widths = width_value(6, 12, 20);
    spill_base = random_spill_base();
    enables = '1;
    set_registers(widths, spill_base, enables, "before the reads behind refills");
    from = bench.config_log.size();
    for (int latency = 4; latency <= 24; latency += 20) begin
      for (int distance = 0; distance <= 2; distance++) begin
        for (int other = 0; other < 2; other++) begin
          lane = (distance + other + latency) % 4;
          id = ray_of((lane + 4 * other) % NUM_SLICES, 52 + distance);
          base = random.offset();
          bench.set_l1(latency, latency, 100, 100);
          send(lane, op_resume(id, base));
          for (int i = 0; i < 40; i++) send(lane, op_push1(id, base + bench.delta_for_code(3)));
          wait_quiet();
          while (!(model.top_line(id) == 4 * model.spilled[id] && model.bit_offset[id] == 31)) begin
            send(lane, op_pop(id));
            wait_quiet();
          end
          send(lane, op_pop(id));
          send(lane, op_pop(id));
          send((lane + other) % 4, make_config(CONFIG_READ, read_value(random.range(0, 7), random.bits32())),
               distance);
          send(lane, op_pop(id));
          wait_quiet();
          if (model.count_refills == 0) fail("test setup: no refill behind the read");
          bench.set_l1(4, 16, 100, 100);
          empty_all_rays();
        end
      end
    end
    reads = check_read_log(from, widths, spill_base, enables, "reads behind refills");
    if (reads != 12) fail($sformatf("%0d of the 12 reads behind refills were answered", reads));
  endtask

  // Send reads at random among the traffic, one in four with a second read
  // on another lane, and return how many were sent.
  task automatic reads_in_traffic(int count, int gap_min, int gap_max, output int sent);
    int lane;
    sent = 0;
    for (int i = 0; i < count; i++) begin
      wait_cycles(random.range(gap_min, gap_max));
      lane = random.range(0, 3);
      send(lane, make_config(CONFIG_READ, read_value(random.range(0, 7), random.bits32())));
      sent++;
      if (random.chance(25)) begin
        send((lane + random.range(1, 3)) % 4, make_config(CONFIG_READ, read_value(random.range(0, 7), random.bits32())));
        sent++;
      end
    end
  endtask

  // reads among traffic that pushes and spills, then among pops that refill
  task automatic readback_traffic();
    logic [14:0] widths;
    logic [34:0] spill_base;
    logic [7:0] enables;
    int from;
    int reads;
    int sent;
    int popped;
    int busy_before;
    int spills_before;
    int refills_before;
    int refills_pushing;
    widths = width_value(3, 9, 17);
    spill_base = random_spill_base();
    enables = 8'(enables_without(NUM_SLICES - 1));
    set_registers(widths, spill_base, enables, "before the reads in traffic");
    from = bench.config_log.size();
    busy_before = bench.count_busy_reads;
    spills_before = model.count_spills;
    refills_before = model.count_refills;
    deep_traffic();
    bench.gen_locals = 2;
    bench.set_l1(5, 60, 80, 80);
    bench.set_rsp_ready(85);
    bench.gen_on = 1;
    reads_in_traffic(plusarg_int("reads", 25), 40, 120, sent);
    refills_pushing = model.count_refills;

    // pops only, so that the deep stacks unwind through their refills
    bench.gen_pop_only = 1;
    reads_in_traffic(plusarg_int("reads", 25) / 2, 20, 60, popped);
    sent += popped;
    bench.gen_on = 0;
    bench.gen_pop_only = 0;
    drain();
    reads = check_read_log(from, widths, spill_base, enables, "reads in traffic");
    $display("readback: %0d reads in traffic, %0d of them with work in flight, %0d spills, %0d refills while pushing and %0d while popping",
             reads, bench.count_busy_reads - busy_before, model.count_spills - spills_before,
             refills_pushing - refills_before, model.count_refills - refills_pushing);
    if (reads != sent) fail($sformatf("%0d of %0d reads in traffic were answered", reads, sent));
    if (bench.count_busy_reads - busy_before < sent / 2) fail("test setup: too few reads met work in flight");
    if (model.count_spills == spills_before || model.count_refills == refills_pushing)
      fail("test setup: no spill or no refill among the reads");
    bench.set_rsp_ready(100);
    empty_all_rays();
    check_registers(2, widths, spill_base, enables, "after the reads in traffic");
  endtask

  // register read-back around resets, beside writes, behind refills and in traffic
  task automatic test_readback();
    bench.set_l1(4, 16, 100, 100);
    bench.set_rsp_ready(100);

    $display("readback: every byte after warm and cold core resets");
    readback_resets();

    $display("readback: a read and a write accepted together on two lanes");
    readback_pairs();

    $display("readback: reads behind pops that refill");
    readback_behind_refill();

    $display("readback: reads in traffic with spills and refills");
    readback_traffic();
  endtask
