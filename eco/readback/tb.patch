diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -13,9 +13,11 @@
   macros/fakeram7_128x64.sv macros/fakeregfile_64x64.sv
 BENCH_SOURCES := tb/cells/ICGx1_ASAP7_75t_L.sv tb/tsc_tb_pkg.sv tb/tsc_ref_model.sv \
   tb/tsc_l1_model.sv tb/tsc_bench.sv tb/tsc_tb.sv
-BENCH_INCLUDES := tb/tsc_tb_tests.svh tb/tsc_tb_reset_tests.svh
+BENCH_INCLUDES := tb/tsc_tb_tests.svh tb/tsc_tb_reset_tests.svh tb/tsc_tb_readback_tests.svh
 BENCH_DEFINE := +define+TSC_NUM_SLICES=$(BENCH_SLICES)
 
+# The sign-off bench list holds the first twelve runs; make adds the
+# configuration read-back.
 BENCH_RUNS := \
   test=workload \
   test=latency \
@@ -28,7 +30,8 @@
   test=backpressure \
   test=same_ray \
   test=review \
-  test=codec
+  test=codec \
+  test=readback
 
 # Reset runs beyond the sign-off list: bus resets with their pin edges on
 # either side of a bus_clk edge, and core and bus resets of the shortest
diff -ruN a/tb/tsc_bench.sv b/tb/tsc_bench.sv
--- a/tb/tsc_bench.sv
+++ b/tb/tsc_bench.sv
@@ -27,6 +27,14 @@
     bit refill;
   } accept_record_t;
 
+  // a config answer as it left its lane
+  typedef struct {
+    int lane;
+    logic [79:0] op;
+    answer_t answer;
+    longint accepted;
+  } config_record_t;
+
   function automatic logic [79:0] op_resume(int id, logic [28:0] base);
     return make_op(OP_RESUME, id, base, '0);
   endfunction
@@ -107,6 +115,9 @@
     int expected_events;
     bit config_waiting;
     longint config_accepted;
+    config_record_t config_log [$];
+    longint last_accept [4];
+    int count_busy_reads;
     longint rsp_first_seen [4];
 
     // resets
@@ -209,11 +220,13 @@
         rsp_first_seen[lane] = -1;
         last_rsp_data[lane] = '0;
         count_accepted_lane[lane] = 0;
+        last_accept[lane] = -1;
       end
       expected_answers = 0;
       expected_events = 0;
       config_waiting = 0;
       config_accepted = 0;
+      count_busy_reads = 0;
       flushed = 0;
       reset_cold = 1;
       epoch = 0;
@@ -400,6 +413,13 @@
       return count;
     endfunction
 
+    function int configs_pending();
+      int count;
+      count = 0;
+      for (int lane = 0; lane < 4; lane++) count += expected_config[lane].size();
+      return count;
+    endfunction
+
     function bit quiet();
       return pending_lane_ops() == 0 && expected_answers == 0 && expected_events == 0 &&
              l1.outstanding.size() == 0 && !config_waiting;
@@ -441,6 +461,10 @@
                  model.bit_offset[id], model.dropped ? ", dropped" : "");
       count_accepted++;
       count_accepted_lane[lane]++;
+      last_accept[lane] = cycle;
+      if (op[79:77] == OP_CONFIG && op[76:75] == CONFIG_READ &&
+          (l1.outstanding.size() != 0 || expected_events != 0 || expected_answers != 0))
+        count_busy_reads++;
       if (release_cycle >= 0 && first_accept[lane] < 0) first_accept[lane] = cycle;
       if (record_lanes[lane]) begin
         record.cycle = cycle;
@@ -485,7 +509,8 @@
           return;
         end
         item = expected_config[lane].pop_front();
-        config_waiting = 0;
+        config_waiting = configs_pending() != 0;
+        config_log.push_back('{lane, item.op, answer, item.accepted});
       end else begin
         if (expected[lane][id].size() == 0) begin
           fail($sformatf("lane %0d unexpected answer %s", lane, answer_text(answer)));
diff -ruN a/tb/tsc_ref_model.sv b/tb/tsc_ref_model.sv
--- a/tb/tsc_ref_model.sv
+++ b/tb/tsc_ref_model.sv
@@ -259,10 +259,31 @@
 
     // configuration
 
+    // The registers as one word: width table in bits 14:0, spill base bits
+    // 34:5 in bits 44:15, slice enables from bit 45 up. Bits above the last
+    // slice's enable read 0.
+    function logic [55:0] config_word();
+      logic [55:0] word;
+      word = '0;
+      word[4:0] = 5'(width[0]);
+      word[9:5] = 5'(width[1]);
+      word[14:10] = 5'(width[2]);
+      word[44:15] = spill_base[34:5];
+      word[45+:NUM_SLICES] = enables;
+      return word;
+    endfunction
+
+    function logic [7:0] config_byte(int select);
+      logic [55:0] word;
+      word = config_word();
+      return word[8*select+:8];
+    endfunction
+
     function void apply_config(logic [79:0] op);
       logic [1:0] target;
       logic [34:0] value;
       logic [NUM_SLICES-1:0] new_enables;
+      logic [7:0] read_byte;
       int w0;
       int w1;
       int w2;
@@ -270,6 +291,7 @@
       target = op[76:75];
       value = op[34:0];
       done = 0;
+      read_byte = '0;
       case (target)
         CFG_WIDTHS: begin
           w0 = int'(value[4:0]);
@@ -295,14 +317,20 @@
             if (!new_enables[slice] && !slice_idle(slice)) done = 0;
           if (done) enables = new_enables;
         end
-        default: done = 0;
+        default: begin
+          // select 7 is refused, and value bits 34:3 are ignored
+          if (value[2:0] != 3'd7) begin
+            read_byte = config_byte(int'(value[2:0]));
+            done = 1;
+          end
+        end
       endcase
       if (done) count_configs_done++;
       else count_configs_refused++;
       has_answer = 1;
       answer.status = STATUS_CONFIG;
       answer.ray_id = '0;
-      answer.offset = {26'd0, target, done};
+      answer.offset = {18'd0, read_byte, target, done};
     endfunction
 
     // take one accepted op, in acceptance order
diff -ruN a/tb/tsc_tb.sv b/tb/tsc_tb.sv
--- a/tb/tsc_tb.sv
+++ b/tb/tsc_tb.sv
@@ -340,6 +340,129 @@
     write_config(0, CFG_WIDTHS, width_value(w0, w1, w2), 1);
   endtask
 
+  // read-back bytes after any core reset, as the interface lists them for
+  // eight slices; select 6 holds enables 7:3
+  function automatic logic [7:0] reset_byte(int select);
+    logic [7:0] bytes [7] = '{8'h86, 8'h51, 8'h00, 8'h00, 8'h00, 8'he0, 8'h1f};
+    if (select == 6 && NUM_SLICES < 8) return 8'((1 << (NUM_SLICES - 3)) - 1);
+    if (select > 6) return 8'h00;
+    return bytes[select];
+  endfunction
+
+  // one byte of the registers, field by field as the select table places them
+  function automatic logic [7:0] expected_byte(int select, logic [14:0] widths, logic [34:0] spill_base,
+                                               logic [7:0] enables);
+    logic [4:0] w0;
+    logic [4:0] w1;
+    logic [4:0] w2;
+    logic [7:0] present;
+    w0 = widths[4:0];
+    w1 = widths[9:5];
+    w2 = widths[14:10];
+    present = 8'((1 << NUM_SLICES) - 1);
+    enables &= present;
+    case (select)
+      0: return {w1[2:0], w0};
+      1: return {spill_base[5], w2, w1[4:3]};
+      2: return spill_base[13:6];
+      3: return spill_base[21:14];
+      4: return spill_base[29:22];
+      5: return {enables[2:0], spill_base[34:30]};
+      6: return {3'b000, enables[7:3]};
+      default: return 8'h00;
+    endcase
+  endfunction
+
+  // the answer's offset field for a read of the select
+  function automatic logic [28:0] read_answer(int select, logic [7:0] value);
+    if (select == 7) return {26'd0, CONFIG_READ, 1'b0};
+    return {18'd0, value, CONFIG_READ, 1'b1};
+  endfunction
+
+  function automatic logic [34:0] read_value(int select, logic [31:0] ignored = '0);
+    return {ignored, 3'(select)};
+  endfunction
+
+  function automatic logic [34:0] enables_value(logic [7:0] enables);
+    logic [34:0] value;
+    value = '0;
+    value[NUM_SLICES-1:0] = enables[NUM_SLICES-1:0];
+    return value;
+  endfunction
+
+  // Check every read answer logged from the index on against the register
+  // values given, and return how many there were.
+  function automatic int check_read_log(int from, logic [14:0] widths, logic [34:0] spill_base,
+                                        logic [7:0] enables, string what);
+    config_record_t record;
+    answer_t wanted;
+    int select;
+    int reads;
+    reads = 0;
+    for (int i = from; i < bench.config_log.size(); i++) begin
+      record = bench.config_log[i];
+      if (record.op[76:75] != CONFIG_READ) continue;
+      select = int'(record.op[2:0]);
+      wanted.status = STATUS_CONFIG;
+      wanted.ray_id = '0;
+      wanted.offset = read_answer(select, expected_byte(select, widths, spill_base, enables));
+      if (record.answer !== wanted)
+        fail($sformatf("%s: lane %0d read of select %0d (value 0x%09h) accepted at cycle %0d answered %s, expected %s",
+                       what, record.lane, select, record.op[34:0], record.accepted, answer_text(record.answer),
+                       answer_text(wanted)));
+      reads++;
+    end
+    return reads;
+  endfunction
+
+  // Read selects 0 to 7 one at a time, on lanes from the first one up, with
+  // the ignored value bits random in half of them. Return the log index of
+  // the first answer.
+  task automatic read_every_select(int first_lane, string what, output int from);
+    from = bench.config_log.size();
+    for (int select = 0; select < 8; select++) begin
+      send((first_lane + select) % 4, make_config(CONFIG_READ, read_value(select, random.chance(50) ? random.bits32() : '0)));
+      wait_quiet();
+    end
+    if (bench.config_log.size() != from + 8)
+      fail($sformatf("%s: %0d of 8 reads answered", what, bench.config_log.size() - from));
+  endtask
+
+  // every byte against the register values given
+  task automatic check_registers(int first_lane, logic [14:0] widths, logic [34:0] spill_base,
+                                 logic [7:0] enables, string what);
+    int from;
+    read_every_select(first_lane, what, from);
+    void'(check_read_log(from, widths, spill_base, enables, what));
+  endtask
+
+  // every read answer logged from the index on against the reset values of
+  // the interface's list, returning how many there were
+  function automatic int check_reset_log(int from, string what);
+    config_record_t record;
+    answer_t wanted;
+    int select;
+    int reads;
+    reads = 0;
+    for (int i = from; i < bench.config_log.size(); i++) begin
+      record = bench.config_log[i];
+      if (record.op[76:75] != CONFIG_READ) continue;
+      select = int'(record.op[2:0]);
+      wanted = {STATUS_CONFIG, 9'd0, read_answer(select, reset_byte(select))};
+      if (record.answer !== wanted)
+        fail($sformatf("%s: lane %0d read of select %0d answered %s, expected %s for the reset value 0x%02h", what,
+                       record.lane, select, answer_text(record.answer), answer_text(wanted), reset_byte(select)));
+      reads++;
+    end
+    return reads;
+  endfunction
+
+  task automatic check_reset_bytes(int first_lane, string what);
+    int from;
+    read_every_select(first_lane, what, from);
+    void'(check_reset_log(from, what));
+  endtask
+
   // rst_n low from phase_ps after the last rising edge of clk, for length_ps;
   // the L1 is reset with the block in a cold reset
   task automatic core_reset_pin(bit cold, longint phase_ps, longint length_ps);
@@ -410,6 +533,7 @@
   // tests
   `include "tsc_tb_tests.svh"
   `include "tsc_tb_reset_tests.svh"
+  `include "tsc_tb_readback_tests.svh"
 
   // watchdog
   initial begin
@@ -460,6 +584,7 @@
       "same_ray": test_same_ray();
       "review": test_review();
       "codec": test_codec();
+      "readback": test_readback();
       "reset_length": test_reset_length();
       "l1_withdraw": test_l1_withdraw();
       "reset_bus_edges": test_reset_bus_edges();
diff -ruN a/tb/tsc_tb_pkg.sv b/tb/tsc_tb_pkg.sv
--- a/tb/tsc_tb_pkg.sv
+++ b/tb/tsc_tb_pkg.sv
@@ -13,6 +13,9 @@
   // bus reset length at the bus_rst_n pin, in bus_clk cycles
   localparam int RESET_BUS_MIN_CYCLES = 4;
 
+  // config target of the register read-back
+  localparam logic [1:0] CONFIG_READ = 2'd3;
+
   // answer as it leaves a response lane
   typedef struct packed {
     logic [1:0] status;
diff -ruN a/tb/tsc_tb_readback_tests.svh b/tb/tsc_tb_readback_tests.svh
--- /dev/null
+++ b/tb/tsc_tb_readback_tests.svh
@@ -0,0 +1,399 @@
+// Read-back runs of the top-level testbench
+
+  function automatic logic [14:0] random_widths();
+    return 15'(width_value(random.range(1, 9), random.range(10, 19), random.range(20, 28)));
+  endfunction
+
+  function automatic logic [34:0] random_spill_base();
+    return {random.offset(), 6'(random.range(0, 63))};
+  endfunction
+
+  // write all three registers with every ray idle, then read them back
+  task automatic set_registers(logic [14:0] widths, logic [34:0] spill_base, logic [7:0] enables, string what);
+    write_config(random.range(0, 3), CFG_WIDTHS, widths, 1);
+    write_config(random.range(0, 3), CFG_SPILL_BASE, spill_base, 1);
+    write_config(random.range(0, 3), CFG_ENABLES, enables_value(enables), 1);
+    check_registers(random.range(0, 3), widths, spill_base, enables, what);
+  endtask
+
+  // the last logged answer to an op of the target
+  function automatic config_record_t last_record(logic [1:0] target);
+    config_record_t none;
+    none.lane = -1;
+    none.answer = '0;
+    for (int i = bench.config_log.size() - 1; i >= 0; i--)
+      if (bench.config_log[i].op[76:75] == target) return bench.config_log[i];
+    return none;
+  endfunction
+
+  // warm resets of the shortest and longest length and the shortest cold one,
+  // with stacks in flight, each followed by reads of every byte
+  task automatic readback_resets();
+    string names [3] = '{"shortest warm", "longest warm", "shortest cold"};
+    int lengths [3];
+    int ids [4];
+    int from;
+    int reads;
+    logic [7:0] enables;
+    lengths = '{RESET_WARM_MIN_CYCLES, RESET_WARM_MAX_CYCLES, RESET_COLD_MIN_CYCLES};
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int variant = 0; variant < 2; variant++) begin
+        // registers away from their reset values, and stacks that spill
+        enables = 8'(random.range(0, 255)) | 8'h0F;
+        set_registers(random_widths(), random_spill_base(), enables,
+                      $sformatf("before the %s reset", names[kind]));
+        for (int k = 0; k < 4; k++) begin
+          ids[k] = ray_of(k, 20 + 2 * kind + variant);
+          send(k, op_resume(ids[k], random.offset()));
+          for (int i = 0; i < 24; i++) send(k, op_push1(ids[k], bench.offset_with_code(ids[k], 3)));
+          send(k, op_pop(ids[k]));
+        end
+        wait_cycles(12 + 30 * variant);
+        send(3, make_config(CONFIG_READ, read_value(variant == 0 ? 2 : 6)));
+        wait_cycles(variant);
+        from = -1;
+        $display("readback: %s core reset of %0d cycles", names[kind], lengths[kind]);
+        fork
+          core_reset_pulse(kind == 2, lengths[kind]);
+          begin
+            // reads queued in reset, so that they wait at the ports for release
+            if (variant == 1) begin
+              while (!bench.flushed) @(cycle_done);
+              for (int k = 0; k < 4; k++) bench.lane_queue[k].delete();
+              from = bench.config_log.size();
+              for (int select = 0; select < 8; select++)
+                send(select % 4, make_config(CONFIG_READ, read_value(select, random.bits32())));
+            end
+          end
+        join
+        wait_quiet();
+        if (variant == 1) begin
+          reads = check_reset_log(from, $sformatf("reads queued in the %s reset", names[kind]));
+          if (reads < 8) fail($sformatf("%0d of the 8 reads queued in reset were answered", reads));
+          if (bench.first_accept[0] < 0 || bench.first_accept[0] > bench.ready_due)
+            fail($sformatf("the read waiting on lane 0 was taken at cycle %0d, release at cycle %0d",
+                           bench.first_accept[0], bench.release_cycle));
+        end
+        check_reset_bytes(kind + variant, $sformatf("after the %s reset", names[kind]));
+        empty_all_rays();
+      end
+    end
+  endtask
+
+  // One read and one write of the target accepted together on the two lanes,
+  // the read on the lower lane first or second, the write done or refused.
+  // The read's select names a byte that the write changes.
+  task automatic readback_pair(int low, int high, logic [1:0] target, bit read_first, bit refuse,
+                               ref logic [14:0] widths, ref logic [34:0] spill_base, ref logic [7:0] enables);
+    logic [14:0] new_widths;
+    logic [34:0] new_spill;
+    logic [7:0] new_enables;
+    logic [34:0] value;
+    logic [7:0] old_byte;
+    logic [7:0] new_byte;
+    logic [79:0] read_op;
+    logic [79:0] write_op;
+    config_record_t record;
+    answer_t wanted;
+    int select;
+    int busy;
+    int w0;
+    string what;
+    busy = ray_of(0, 45);
+    if (refuse && target != CFG_WIDTHS && !enables[0]) begin
+      enables[0] = 1'b1;
+      write_config(0, CFG_ENABLES, enables_value(enables), 1);
+    end
+
+    // a write that changes the chosen byte
+    do begin
+      new_widths = widths;
+      new_spill = spill_base;
+      new_enables = enables;
+      case (target)
+        CFG_WIDTHS: begin
+          if (refuse) begin
+            w0 = random.range(1, 27);
+            new_widths = 15'(width_value(w0, random.chance(50) ? w0 : random.range(1, w0), random.range(w0 + 1, 31)));
+          end else begin
+            new_widths = random_widths();
+          end
+          value = 35'(new_widths);
+          select = random.range(0, 1);
+        end
+        CFG_SPILL_BASE: begin
+          new_spill = random_spill_base();
+          value = new_spill;
+          select = random.range(1, 5);
+        end
+        default: begin
+          new_enables = 8'(random.range(0, 255));
+          if (refuse) new_enables[0] = 1'b0;
+          value = enables_value(new_enables);
+          select = random.range(5, 6);
+        end
+      endcase
+      old_byte = expected_byte(select, widths, spill_base, enables);
+      new_byte = expected_byte(select, new_widths, new_spill, new_enables);
+    end while (old_byte == new_byte);
+
+    // a busy ray refuses a spill base write and disabling slice 0
+    if (refuse && target != CFG_WIDTHS) begin
+      send(0, op_resume(busy, random.offset()));
+      send(0, op_push1(busy, random.offset()));
+      wait_quiet();
+    end
+
+    read_op = make_config(CONFIG_READ, read_value(select, random.bits32()));
+    write_op = make_config(target, value);
+    send(low, read_first ? read_op : write_op);
+    send(high, read_first ? write_op : read_op);
+    wait_quiet();
+    what = $sformatf("lanes %0d and %0d, %s first, %s write of target %0d", low, high,
+                     read_first ? "read" : "write", refuse ? "refused" : "done", target);
+    if (bench.last_accept[low] != bench.last_accept[high])
+      fail($sformatf("test setup: %s accepted at cycles %0d and %0d", what, bench.last_accept[low],
+                     bench.last_accept[high]));
+
+    // the read sees the write only when it is done and on the lower lane
+    record = last_record(CONFIG_READ);
+    wanted.status = STATUS_CONFIG;
+    wanted.ray_id = '0;
+    wanted.offset = read_answer(select, read_first || refuse ? old_byte : new_byte);
+    if (record.lane != (read_first ? low : high) || record.answer !== wanted)
+      fail($sformatf("%s: read of select %0d answered %s on lane %0d, expected %s", what, select,
+                     answer_text(record.answer), record.lane, answer_text(wanted)));
+    record = last_record(target);
+    wanted.offset = {26'd0, target, !refuse};
+    if (record.lane != (read_first ? high : low) || record.answer !== wanted)
+      fail($sformatf("%s: write answered %s on lane %0d, expected %s", what, answer_text(record.answer),
+                     record.lane, answer_text(wanted)));
+    if (!refuse) begin
+      widths = new_widths;
+      spill_base = new_spill;
+      enables = new_enables;
+    end
+    if (refuse && target != CFG_WIDTHS) begin
+      send(1, op_pop(busy));
+      send(1, op_pop(busy));
+      wait_quiet();
+    end
+  endtask
+
+  // reads and writes accepted together on two and on four lanes
+  task automatic readback_pairs();
+    int pairs [5][2] = '{'{0, 1}, '{1, 2}, '{2, 3}, '{0, 3}, '{1, 3}};
+    logic [14:0] widths;
+    logic [34:0] spill_base;
+    logic [7:0] enables;
+    logic [14:0] first_widths;
+    logic [14:0] second_widths;
+    logic [34:0] first_spill;
+    logic [34:0] second_spill;
+    logic [7:0] wanted [4];
+    config_record_t record;
+    int id;
+    int from;
+    int select;
+    widths = random_widths();
+    spill_base = random_spill_base();
+    enables = '1;
+    set_registers(widths, spill_base, enables, "before the read and write pairs");
+    foreach (pairs[p])
+      for (int target = 0; target < 3; target++)
+        for (int order = 0; order < 2; order++)
+          for (int refuse = 0; refuse < 2; refuse++)
+            readback_pair(pairs[p][0], pairs[p][1], 2'(target), order == 0, refuse == 1, widths, spill_base,
+                          enables);
+    check_registers(0, widths, spill_base, enables, "after the read and write pairs");
+
+    $display("readback: reads and writes on four lanes in one cycle");
+    for (int round = 0; round < 4; round++) begin
+      first_widths = random_widths();
+      second_widths = random_widths();
+      first_spill = random_spill_base();
+      second_spill = random_spill_base();
+      select = round % 2 == 0 ? random.range(0, 1) : random.range(1, 5);
+      from = bench.config_log.size();
+      if (round % 2 == 0) begin
+        // read, write, read, write of the width table
+        send(0, make_config(CONFIG_READ, read_value(select, random.bits32())));
+        send(1, make_config(CFG_WIDTHS, first_widths));
+        send(2, make_config(CONFIG_READ, read_value(select, random.bits32())));
+        send(3, make_config(CFG_WIDTHS, second_widths));
+        wanted[0] = expected_byte(select, widths, spill_base, enables);
+        wanted[2] = expected_byte(select, first_widths, spill_base, enables);
+        widths = second_widths;
+      end else begin
+        // write, read, write, read of the spill base
+        send(0, make_config(CFG_SPILL_BASE, first_spill));
+        send(1, make_config(CONFIG_READ, read_value(select, random.bits32())));
+        send(2, make_config(CFG_SPILL_BASE, second_spill));
+        send(3, make_config(CONFIG_READ, read_value(select, random.bits32())));
+        wanted[1] = expected_byte(select, widths, first_spill, enables);
+        wanted[3] = expected_byte(select, widths, second_spill, enables);
+        spill_base = second_spill;
+      end
+      wait_quiet();
+      if (bench.config_log.size() != from + 4) fail("four configs in one cycle were not all answered");
+      for (int lane = 1; lane < 4; lane++)
+        if (bench.last_accept[lane] != bench.last_accept[0]) fail("test setup: four configs not accepted together");
+      for (int i = from; i < bench.config_log.size(); i++) begin
+        record = bench.config_log[i];
+        if (record.op[76:75] == CONFIG_READ &&
+            record.answer !== {STATUS_CONFIG, 9'd0, read_answer(select, wanted[record.lane])})
+          fail($sformatf("four lanes: lane %0d read of select %0d answered %s, expected byte 0x%02h", record.lane,
+                         select, answer_text(record.answer), wanted[record.lane]));
+        if (record.op[76:75] != CONFIG_READ && record.answer !== {STATUS_CONFIG, 9'd0, 26'd0, record.op[76:75], 1'b1})
+          fail($sformatf("four lanes: lane %0d write answered %s", record.lane, answer_text(record.answer)));
+      end
+    end
+    check_registers(1, widths, spill_base, enables, "after writes on four lanes");
+
+    $display("readback: a read and a pop accepted together");
+    id = ray_of(2, 46);
+    send(2, op_resume(id, random.offset()));
+    for (int i = 0; i < 8; i++) send(2, op_push1(id, bench.offset_with_code(id, random.range(0, 3))));
+    wait_quiet();
+    from = bench.config_log.size();
+    for (int low = 0; low < 3; low++) begin
+      send(low, op_pop(id));
+      send(low + 1, make_config(CONFIG_READ, read_value(low)));
+      wait_quiet();
+      send(low, make_config(CONFIG_READ, read_value(low + 3)));
+      send(low + 1, op_pop(id));
+      wait_quiet();
+    end
+    if (check_read_log(from, widths, spill_base, enables, "reads beside pops") != 6)
+      fail("reads beside pops were not all answered");
+    empty_all_rays();
+  endtask
+
+  // reads right behind a pop that refills, on its lane and on another
+  task automatic readback_behind_refill();
+    logic [14:0] widths;
+    logic [34:0] spill_base;
+    logic [7:0] enables;
+    logic [28:0] base;
+    int id;
+    int lane;
+    int from;
+    int reads;
+    widths = width_value(6, 12, 20);
+    spill_base = random_spill_base();
+    enables = '1;
+    set_registers(widths, spill_base, enables, "before the reads behind refills");
+    from = bench.config_log.size();
+    for (int latency = 4; latency <= 24; latency += 20) begin
+      for (int distance = 0; distance <= 2; distance++) begin
+        for (int other = 0; other < 2; other++) begin
+          lane = (distance + other + latency) % 4;
+          id = ray_of((lane + 4 * other) % NUM_SLICES, 52 + distance);
+          base = random.offset();
+          bench.set_l1(latency, latency, 100, 100);
+          send(lane, op_resume(id, base));
+          for (int i = 0; i < 40; i++) send(lane, op_push1(id, base + bench.delta_for_code(3)));
+          wait_quiet();
+          while (!(model.top_line(id) == 4 * model.spilled[id] && model.bit_offset[id] == 31)) begin
+            send(lane, op_pop(id));
+            wait_quiet();
+          end
+          send(lane, op_pop(id));
+          send(lane, op_pop(id));
+          send((lane + other) % 4, make_config(CONFIG_READ, read_value(random.range(0, 7), random.bits32())),
+               distance);
+          send(lane, op_pop(id));
+          wait_quiet();
+          if (model.count_refills == 0) fail("test setup: no refill behind the read");
+          bench.set_l1(4, 16, 100, 100);
+          empty_all_rays();
+        end
+      end
+    end
+    reads = check_read_log(from, widths, spill_base, enables, "reads behind refills");
+    if (reads != 12) fail($sformatf("%0d of the 12 reads behind refills were answered", reads));
+  endtask
+
+  // Send reads at random among the traffic, one in four with a second read
+  // on another lane, and return how many were sent.
+  task automatic reads_in_traffic(int count, int gap_min, int gap_max, output int sent);
+    int lane;
+    sent = 0;
+    for (int i = 0; i < count; i++) begin
+      wait_cycles(random.range(gap_min, gap_max));
+      lane = random.range(0, 3);
+      send(lane, make_config(CONFIG_READ, read_value(random.range(0, 7), random.bits32())));
+      sent++;
+      if (random.chance(25)) begin
+        send((lane + random.range(1, 3)) % 4, make_config(CONFIG_READ, read_value(random.range(0, 7), random.bits32())));
+        sent++;
+      end
+    end
+  endtask
+
+  // reads among traffic that pushes and spills, then among pops that refill
+  task automatic readback_traffic();
+    logic [14:0] widths;
+    logic [34:0] spill_base;
+    logic [7:0] enables;
+    int from;
+    int reads;
+    int sent;
+    int popped;
+    int busy_before;
+    int spills_before;
+    int refills_before;
+    int refills_pushing;
+    widths = width_value(3, 9, 17);
+    spill_base = random_spill_base();
+    enables = 8'(enables_without(NUM_SLICES - 1));
+    set_registers(widths, spill_base, enables, "before the reads in traffic");
+    from = bench.config_log.size();
+    busy_before = bench.count_busy_reads;
+    spills_before = model.count_spills;
+    refills_before = model.count_refills;
+    deep_traffic();
+    bench.gen_locals = 2;
+    bench.set_l1(5, 60, 80, 80);
+    bench.set_rsp_ready(85);
+    bench.gen_on = 1;
+    reads_in_traffic(plusarg_int("reads", 25), 40, 120, sent);
+    refills_pushing = model.count_refills;
+
+    // pops only, so that the deep stacks unwind through their refills
+    bench.gen_pop_only = 1;
+    reads_in_traffic(plusarg_int("reads", 25) / 2, 20, 60, popped);
+    sent += popped;
+    bench.gen_on = 0;
+    bench.gen_pop_only = 0;
+    drain();
+    reads = check_read_log(from, widths, spill_base, enables, "reads in traffic");
+    $display("readback: %0d reads in traffic, %0d of them with work in flight, %0d spills, %0d refills while pushing and %0d while popping",
+             reads, bench.count_busy_reads - busy_before, model.count_spills - spills_before,
+             refills_pushing - refills_before, model.count_refills - refills_pushing);
+    if (reads != sent) fail($sformatf("%0d of %0d reads in traffic were answered", reads, sent));
+    if (bench.count_busy_reads - busy_before < sent / 2) fail("test setup: too few reads met work in flight");
+    if (model.count_spills == spills_before || model.count_refills == refills_pushing)
+      fail("test setup: no spill or no refill among the reads");
+    bench.set_rsp_ready(100);
+    empty_all_rays();
+    check_registers(2, widths, spill_base, enables, "after the reads in traffic");
+  endtask
+
+  // register read-back around resets, beside writes, behind refills and in traffic
+  task automatic test_readback();
+    bench.set_l1(4, 16, 100, 100);
+    bench.set_rsp_ready(100);
+
+    $display("readback: every byte after warm and cold core resets");
+    readback_resets();
+
+    $display("readback: a read and a write accepted together on two lanes");
+    readback_pairs();
+
+    $display("readback: reads behind pops that refill");
+    readback_behind_refill();
+
+    $display("readback: reads in traffic with spills and refills");
+    readback_traffic();
+  endtask
diff -ruN a/tb/tsc_tb_tests.svh b/tb/tsc_tb_tests.svh
--- a/tb/tsc_tb_tests.svh
+++ b/tb/tsc_tb_tests.svh
@@ -283,18 +283,69 @@
     empty_all_rays();
   endtask
 
+  // writes of every register with all rays idle, each read back whole
+  task automatic config_read_after_writes(output logic [14:0] widths, output logic [34:0] spill_base,
+                                          output logic [7:0] enables);
+    int tables [4][3] = '{'{1, 2, 3}, '{9, 22, 27}, '{1, 27, 28}, '{13, 14, 28}};
+    logic [34:0] spill_values [8] = '{35'h5_5555_555F, 35'h2_AAAA_AAA0, 35'h7_FFFF_FFFF, 35'h0_0000_001F,
+                                      35'h0_0000_0020, 35'h4_0000_0000, 35'h1_2345_6789, 35'h6_DCBA_9876};
+    logic [7:0] enable_values [7] = '{8'h55, 8'hAA, 8'h01, 8'h80, 8'h00, 8'hFF, 8'h00};
+    int from;
+    widths = width_value(6, 12, 20);
+    spill_base = '0;
+    enables = '1;
+    enable_values[6] = 8'(enables_without(NUM_SLICES - 1));
+    foreach (tables[i]) begin
+      widths = width_value(tables[i][0], tables[i][1], tables[i][2]);
+      write_config(i % 4, CFG_WIDTHS, widths, 1);
+      check_registers(i, widths, spill_base, enables,
+                      $sformatf("after width table %0d %0d %0d", tables[i][0], tables[i][1], tables[i][2]));
+    end
+    foreach (spill_values[i]) begin
+      spill_base = spill_values[i];
+      write_config(i % 4, CFG_SPILL_BASE, spill_base, 1);
+      check_registers(i + 1, widths, spill_base, enables, $sformatf("after spill base 0x%09h", spill_base));
+    end
+    foreach (enable_values[i]) begin
+      enables = enable_values[i];
+      write_config(i % 4, CFG_ENABLES, enables_value(enables), 1);
+      check_registers(i + 2, widths, spill_base, enables, $sformatf("after slice enables 0x%02h", enables));
+    end
+
+    // every ignored value bit set
+    from = bench.config_log.size();
+    for (int select = 0; select < 8; select++) send(3 - select % 4, make_config(CONFIG_READ, read_value(select, '1)));
+    wait_quiet();
+    if (check_read_log(from, widths, spill_base, enables, "reads with value bits 34:3 set") != 8)
+      fail("reads with value bits 34:3 set were not all answered");
+  endtask
+
   // configuration writes against rays in every state
   task automatic test_config();
     int rays [4];
     int id;
     int lane;
     int length;
+    int from;
     logic [1:0] target;
     logic [34:0] value;
+    logic [14:0] old_widths;
+    logic [34:0] old_spill;
+    logic [7:0] old_enables;
     length = plusarg_int("cycles", 3000);
     bench.set_l1(4, 30, 90, 90);
     bench.set_rsp_ready(100);
 
+    $display("config: every byte read back on every lane after the power-up reset");
+    for (int select = 0; select < 7; select++)
+      if (expected_byte(select, width_value(6, 12, 20), '0, '1) !== reset_byte(select))
+        fail($sformatf("bench: the select table gives 0x%02h for select %0d of the reset values",
+                       expected_byte(select, width_value(6, 12, 20), '0, '1), select));
+    for (int k = 0; k < 4; k++) check_reset_bytes(k, $sformatf("after the power-up reset, lane %0d first", k));
+
+    $display("config: every byte read back after writes");
+    config_read_after_writes(old_widths, old_spill, old_enables);
+
     $display("config: refusals with active, suspended and spilled rays");
     for (int k = 0; k < 4; k++) begin
       rays[k] = ray_of(k % NUM_SLICES, 3 + 2 * k);
@@ -314,12 +365,14 @@
     write_config(1, CFG_WIDTHS, width_value(4, 9, 18), 0);
     write_config(2, CFG_SPILL_BASE, 35'h1_0000_0000, 0);
     for (int k = 0; k < 4; k++) write_config(k, CFG_ENABLES, enables_without(k % NUM_SLICES), 0);
+    check_registers(0, old_widths, old_spill, old_enables, "after writes refused with active rays");
     send(0, op_suspend(rays[0]));
     send(1, op_suspend(rays[1]));
     wait_quiet();
     write_config(3, CFG_WIDTHS, width_value(4, 9, 18), 0);
     write_config(0, CFG_SPILL_BASE, 35'h1_0000_0000, 0);
     write_config(1, CFG_ENABLES, enables_without(0), 0);
+    check_registers(1, old_widths, old_spill, old_enables, "after writes refused with suspended rays");
 
     $display("config: a disabled slice drops every op");
     id = ray_of(4 % NUM_SLICES, 2);
@@ -332,8 +385,13 @@
     send(0, op_pop(id));
     wait_quiet();
     write_config(2, CFG_ENABLES, all_enables(), 1);
+    old_enables = '1;
     send(0, op_pop(id));
-    write_config(3, 2'd3, 35'h5_5555_5555, 0);
+    from = bench.config_log.size();
+    write_config(3, CONFIG_READ, 35'h5_5555_5555, 1);
+    write_config(0, CONFIG_READ, 35'h7_FFFF_FFFF, 0);
+    if (check_read_log(from, old_widths, old_spill, old_enables, "reads with alternating and with all value bits set") != 2)
+      fail("reads with alternating and with all value bits set were not answered");
     for (int k = 0; k < 4; k++) send(k, op_resume(rays[k], '0));
     empty_all_rays();
 
@@ -345,6 +403,7 @@
     write_config(0, CFG_WIDTHS, width_value(3, 9, 31), 0);
     write_config(1, CFG_WIDTHS, width_value(9, 5, 20), 0);
     write_config(2, CFG_WIDTHS, width_value(3, 2, 20), 0);
+    check_registers(2, old_widths, old_spill, old_enables, "after width tables out of range");
     write_config(3, CFG_WIDTHS, width_value(1, 27, 28), 1);
 
     $display("config: traffic under a new width table");
