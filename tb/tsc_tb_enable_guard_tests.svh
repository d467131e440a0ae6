// Slice-enable guard runs of the top-level testbench

  // One config op alone, its answer held to CONFIG with the target and the
  // done bit given. The reference model must reach the same verdict.
  task automatic guard_config(int lane, logic [1:0] target, logic [34:0] value, bit done, string what);
    config_record_t record;
    answer_t wanted;
    int from;
    from = bench.config_log.size();
    send(lane, make_config(target, value));
    wait_quiet();
    if (bench.config_log.size() != from + 1) begin
      fail($sformatf("enable_guard: %s: %0d answers to one config op", what, bench.config_log.size() - from));
      return;
    end
    record = bench.config_log[from];
    wanted.status = STATUS_CONFIG;
    wanted.ray_id = '0;
    wanted.offset = {26'd0, target, done};
    $display("enable_guard: %s: target %0d value 0x%09h on lane %0d answered %s", what, target, value, lane,
             answer_text(record.answer));
    if (record.lane != lane || record.answer !== wanted)
      fail($sformatf("enable_guard: %s: answered %s on lane %0d, expected %s", what, answer_text(record.answer),
                     record.lane, answer_text(wanted)));
    if (model.answer.offset[0] != done)
      fail($sformatf("enable_guard: %s: the reference model has the write %s", what,
                     model.answer.offset[0] ? "done" : "refused"));
  endtask

  // ops on a ray of the one enabled slice, and a pop on a ray of another
  task automatic guard_one_slice_traffic(int slice);
    int id;
    int other;
    id = ray_of(slice, 5);
    other = ray_of((slice + 1) % NUM_SLICES, 5);
    send(slice % 4, op_resume(id, random.offset()));
    for (int i = 0; i < 3; i++) send(slice % 4, op_push1(id, bench.offset_with_code(id, i)));
    for (int i = 0; i < 4; i++) send(slice % 4, op_pop(id));
    send((slice + 1) % 4, op_resume(other, random.offset()));
    send((slice + 1) % 4, op_pop(other));
    wait_quiet();
    if (!model.all_idle()) fail($sformatf("enable_guard: a ray is busy after the traffic on slice %0d", slice));
  endtask

  // slice-enable writes that would leave no slice enabled, and the writes
  // and reads beside them that the new condition must leave alone
  task automatic test_enable_guard();
    logic [14:0] widths;
    logic [34:0] spill_base;
    logic [7:0] enables;
    logic [34:0] above;
    logic [34:0] spill_values [4] = '{35'h0_0000_0000, 35'h0_0000_0200, 35'h0_0010_0000, 35'h7_FFFF_FF00};
    int from;
    bench.set_l1(4, 16, 100, 100);
    bench.set_rsp_ready(100);
    widths = width_value(6, 12, 20);
    spill_base = '0;
    enables = '1;
    above = ~all_enables();
    if (!model.all_idle()) fail("enable_guard: test setup: a ray is busy at the start");

    $display("enable_guard: writes of 0 with every slice idle");
    for (int lane = 0; lane < 4; lane++) guard_config(lane, CFG_ENABLES, '0, 0, "no slice enabled");
    check_registers(0, widths, spill_base, enables, "enable_guard: after the writes of 0");

    $display("enable_guard: writes with value bits set only above the slices");
    guard_config(1, CFG_ENABLES, 35'h100, 0, "bit 8 alone");
    guard_config(2, CFG_ENABLES, above, 0, "every bit above the slices");
    check_registers(1, widths, spill_base, enables, "enable_guard: after the writes above the slices");

    $display("enable_guard: writes that leave one slice enabled");
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      guard_config(slice % 4, CFG_ENABLES, (35'd1 << slice) | (slice % 2 == 1 ? above : '0), 1,
                   $sformatf("slice %0d alone", slice));
      enables = 8'(1 << slice);
      check_registers((slice + 1) % 4, widths, spill_base, enables,
                      $sformatf("enable_guard: with slice %0d alone enabled", slice));
      guard_one_slice_traffic(slice);
    end
    guard_config(3, CFG_ENABLES, '0, 0, "no slice enabled, from one");
    guard_config(0, CFG_ENABLES, 35'h100, 0, "bit 8 alone, from one");
    check_registers(2, widths, spill_base, enables, "enable_guard: after the refused writes from one slice");
    guard_config(1, CFG_ENABLES, all_enables(), 1, "every slice enabled again");
    enables = '1;
    check_registers(3, widths, spill_base, enables, "enable_guard: after every slice is enabled again");

    $display("enable_guard: spill base writes with value bits 7:0 at 0");
    foreach (spill_values[i]) begin
      guard_config(i % 4, CFG_SPILL_BASE, spill_values[i], 1, $sformatf("spill base 0x%09h", spill_values[i]));
      spill_base = {spill_values[i][34:5], 5'd0};
      check_registers((i + 2) % 4, widths, spill_base, enables,
                      $sformatf("enable_guard: after spill base 0x%09h", spill_values[i]));
    end

    $display("enable_guard: reads of select 0 with value bits 7:0 at 0");
    from = bench.config_log.size();
    send(0, make_config(CONFIG_READ, read_value(0)));
    wait_quiet();
    send(1, make_config(CONFIG_READ, read_value(0, 32'h0000_0020)));
    wait_quiet();
    send(2, make_config(CONFIG_READ, read_value(0, 32'hFFFF_FFE0)));
    wait_quiet();
    if (check_read_log(from, widths, spill_base, enables, "enable_guard: reads with value bits 7:0 at 0") != 3)
      fail("enable_guard: reads with value bits 7:0 at 0 were not all answered");

    $display("enable_guard: refused writes and reads accepted in one cycle");
    from = bench.config_log.size();
    send(0, make_config(CFG_ENABLES, '0));
    send(1, make_config(CONFIG_READ, read_value(6)));
    send(2, make_config(CFG_ENABLES, 35'h100));
    send(3, make_config(CONFIG_READ, read_value(5)));
    wait_quiet();
    for (int lane = 1; lane < 4; lane++)
      if (bench.last_accept[lane] != bench.last_accept[0])
        fail("enable_guard: test setup: the four configs were not accepted together");
    if (bench.config_log.size() != from + 4) fail("enable_guard: four configs in one cycle were not all answered");
    for (int i = from; i < bench.config_log.size(); i++)
      if (bench.config_log[i].op[76:75] == CFG_ENABLES &&
          bench.config_log[i].answer !== {STATUS_CONFIG, 9'd0, 26'd0, CFG_ENABLES, 1'b0})
        fail($sformatf("enable_guard: lane %0d write of no enable in one cycle answered %s", bench.config_log[i].lane,
                       answer_text(bench.config_log[i].answer)));
    void'(check_read_log(from, widths, spill_base, enables, "enable_guard: reads beside refused writes"));

    // leave the registers at their reset values
    guard_config(0, CFG_SPILL_BASE, '0, 1, "spill base back to 0");
    check_reset_bytes(1, "enable_guard: at the end");
    empty_all_rays();
  endtask
