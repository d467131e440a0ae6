// Reset runs of the top-level testbench

  // Times are in ps, and clk edge n ends bench cycle n.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'($rtoi(now * 1000.0 + 0.5));
  endfunction

  function automatic longint clk_edge_ps(longint index);
    return clock_start_ps + (index - 1) * period_ps;
  endfunction

  // the bus_clk edge that follows a time, and the distance to the nearest one
  function automatic longint next_bus_edge(longint time_ps);
    return (time_ps - bus_start_ps) / bus_period_ps + 2;
  endfunction

  function automatic longint bus_distance(longint time_ps);
    longint offset_ps;
    offset_ps = (time_ps - bus_start_ps) % bus_period_ps;
    return offset_ps < bus_period_ps - offset_ps ? offset_ps : bus_period_ps - offset_ps;
  endfunction

  function automatic longint clock_gcd(longint a, longint b);
    while (b != 0) begin
      longint rest;
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  task automatic wait_until_ps(longint time_ps);
    longint current_ps;
    current_ps = now_ps();
    if (time_ps > current_ps) #(real'(time_ps - current_ps) / 1000.0);
  endtask

  // pin pulses at absolute times, with the L1 reset with the block in a cold reset
  task automatic core_pin_at(longint fall_ps, longint rise_ps, bit cold);
    wait_until_ps(fall_ps);
    bench.reset_cold = cold;
    rst_n = 1'b0;
    if (cold) begin
      l1.in_reset = 1;
      l1.reset();
    end
    wait_until_ps(rise_ps);
    rst_n = 1'b1;
    l1.in_reset = 0;
  endtask

  task automatic bus_pin_at(longint fall_ps, longint rise_ps);
    wait_until_ps(fall_ps);
    bus_rst_n = 1'b0;
    wait_until_ps(rise_ps);
    bus_rst_n = 1'b1;
  endtask

  // Hold the chosen synchronizer outputs low over the clk edge at which they
  // would rise, and release them just after the next one. Every register
  // behind them is cleared at that edge, so no port output moves when the
  // hold ends.
  task automatic hold_release(logic [NUM_SLICES:0] late, bit model, longint rise_edge);
    wait_until_ps(clk_edge_ps(rise_edge) - 2);
    sync_hold = late;
    sync_model_hold = model;
    wait_until_ps(clk_edge_ps(rise_edge + 1) - 2);
    sync_model_hold = 1'b0;
    wait_until_ps(clk_edge_ps(rise_edge + 1) + 1);
    sync_hold = '0;
  endtask

  // the bus pipeline's reset held one more bus_clk edge after each release
  task automatic hold_bus_release();
    @(posedge bus_rst_n);
    @(posedge bus_clk);
    #0.001;
    bus_sync_hold = 1'b1;
    @(posedge bus_clk);
    @(posedge bus_clk);
    #0.001;
    bus_sync_hold = 1'b0;
  endtask

  // A bus_rst_n pulse of whole bus_clk cycles with each edge 5 ps before or
  // after a bus_clk edge. An edge placed after a clock edge is taken one edge
  // later, as by a first synchronizer flop that misses setup.
  task automatic bus_reset_placed(int cycles, bit fall_late, bit rise_late);
    longint edge_ps;
    @(posedge bus_clk);
    edge_ps = now_ps() + bus_period_ps;
    bus_pin_at(edge_ps + (fall_late ? 5 : -5), edge_ps + longint'(cycles) * bus_period_ps + (rise_late ? 5 : -5));
  endtask

  // bus resets of the shortest length, each pin edge on either side of a bus_clk edge
  task automatic test_reset_bus_edges();
    string side [2] = '{"before", "after"};
    int rounds;
    int resets_before;
    int first_before;
    int releases_before;
    int expected;
    bit fall_late;
    bit rise_late;
    rounds = plusarg_int("iterations", 4);
    bus_check_from = bus_cycle + 2;
    bus_exact = 1;
    if ($test$plusargs("bad_bus_reset")) begin
      need_probes("bad_bus_reset");
      bus_sync_stuck = 1;
    end
    if ($test$plusargs("bad_bus_release")) need_probes("bad_bus_release");
    deep_traffic();
    bench.gen_locals = 4;
    bench.set_l1(4, 30, 90, 90);
    bench.set_rsp_ready(90);
    resets_before = bench.resets_seen;
    bench.gen_on = 1;
    for (int round = 0; round < rounds; round++) begin
      for (int placement = 0; placement < 4; placement++) begin
        fall_late = placement[0];
        rise_late = placement[1];
        wait_cycles(random.range(20, 120));
        first_before = bus_first_checked;
        releases_before = bus_releases;
        fork
          bus_reset_placed(RESET_BUS_MIN_CYCLES, fall_late, rise_late);
          if ($test$plusargs("bad_bus_release")) hold_bus_release();
        join
        repeat (6) @(negedge bus_clk);
        expected = RESET_BUS_MIN_CYCLES - int'(fall_late) + int'(rise_late);
        $display("reset_bus_edges: %0d-cycle pulse, fall %s and rise %s a bus_clk edge: %0d cycles in reset, bus_out 0 for %0d cycles, first bus_in after release at bus_out in bus cycle %0d",
                 RESET_BUS_MIN_CYCLES, side[fall_late], side[rise_late], bus_cleared_last, bus_zero_last,
                 bus_first_due);
        if (bus_releases != releases_before + 1 || bus_cleared_last != expected)
          fail($sformatf("test setup: the pulse gave %0d synchronized cycles, %0d expected", bus_cleared_last,
                         expected));
        if (bus_zero_last != expected + 1)
          fail($sformatf("bus_out was 0 for %0d bus cycles through %0d cycles of reset, %0d expected", bus_zero_last,
                         expected, expected + 1));
        if (bus_first_checked != first_before + 1)
          fail("the first bus_in after release did not reach bus_out two cycles later");
      end
    end
    wait_cycles(100);
    bench.gen_on = 0;
    drain();
    if (bench.resets_seen != resets_before) fail("the core saw a reset during bus resets");
    $display("reset_bus_edges: %0d bus resets, %0d first accesses after release checked", rounds * 4,
             bus_first_checked);
  endtask

  // The bus pin rises one bus_clk cycle after the core pin, or one clk cycle
  // before it. A pin edge on the same picosecond as a bus_clk edge is a race
  // in the simulator, so it is moved 3 ps earlier.
  function automatic longint bus_rise_for(longint core_rise_ps, bit bus_first);
    longint rise_ps;
    rise_ps = bus_first ? core_rise_ps - period_ps : core_rise_ps + bus_period_ps;
    if (bus_distance(rise_ps) <= 1) rise_ps -= 3;
    return rise_ps;
  endfunction

  // an op waiting on every lane for the first cycle after release
  task automatic queue_first_ops();
    for (int lane = 0; lane < 4; lane++) send(lane, op_pop(ray_of(lane % NUM_SLICES, lane)));
  endtask

  // stacks that each spill one group soon after release, one slice a lane
  task automatic queue_spilling_stacks(int first_slice, int local_ray);
    int id;
    for (int lane = 0; lane < 4; lane++) begin
      id = ray_of((first_slice + lane) % NUM_SLICES, local_ray + lane);
      send(lane, op_resume(id, random.offset()));
      for (int i = 0; i < 20; i++) send(lane, op_push1(id, bench.offset_with_code(id, 3)));
    end
  endtask

  // A cold reset of the shortest length from the start state, with the bus
  // reset of the shortest length ending one cycle before or after it.
  task automatic powerup_pair(bit bus_first);
    longint core_rise_ps;
    longint bus_rise_ps;
    bus_rst_n = 1'b1;
    bus_exact = 1;
    bus_check_from = 64'h7fff_ffff_ffff;
    #0.002;
    if ($test$plusargs("random_start") && ($isunknown(bus_out) || bus_out == '0))
      fail($sformatf("a random start state was asked for, but bus_out starts at %h", bus_out));
    core_rise_ps = clk_edge_ps(RESET_COLD_MIN_CYCLES + 1) - 5;
    bus_rise_ps = bus_rise_for(core_rise_ps, bus_first);
    bus_check_from = next_bus_edge(bus_rise_ps - longint'(RESET_BUS_MIN_CYCLES) * bus_period_ps) + 1;
    $display("power-up: rst_n low for %0d clk cycles, bus_rst_n low for %0d bus_clk cycles, %s", RESET_COLD_MIN_CYCLES,
             RESET_BUS_MIN_CYCLES, bus_first ? "bus first, core one clk cycle later" : "core first, bus one bus_clk cycle later");
    queue_first_ops();
    queue_spilling_stacks(0, 20);
    fork
      core_pin_at(0, core_rise_ps, 1);
      bus_pin_at(bus_rise_ps - longint'(RESET_BUS_MIN_CYCLES) * bus_period_ps, bus_rise_ps);
    join
  endtask

  // counts of the first accesses checked after each release
  int releases_checked = 0;
  int release_lanes_checked = 0;
  int release_answers_checked = 0;
  int release_l1_checked = 0;
  int release_bus_checked = 0;
  int release_latency_worst = 0;

  // every port's first cycle after the last core release
  task automatic check_release(string what, bit expect_l1_answer);
    longint released;
    bit pop;
    int answers;
    while (bench.releases == releases_checked || bench.cycle < bench.release_cycle + 14) @(cycle_done);
    releases_checked = bench.releases;
    released = bench.release_cycle;
    answers = 0;
    for (int lane = 0; lane < 4; lane++) begin
      pop = bench.release_op[lane][79:77] == OP_POP;
      if (!bench.release_lanes[lane]) begin
        fail($sformatf("test setup: %s: lane %0d had no op waiting at release", what, lane));
      end else if (bench.first_accept[lane] != released + 1) begin
        fail($sformatf("%s: the op waiting on lane %0d was accepted in cycle %0d, but the first cycle after release is %0d",
                       what, lane, bench.first_accept[lane], released + 1));
      end else begin
        release_lanes_checked++;
        if (pop && bench.first_latency[lane] < 0) begin
          fail($sformatf("%s: the pop taken on lane %0d in the first cycle after release was not answered", what, lane));
        end else if (pop && bench.first_latency[lane] > POP_LATENCY_LIMIT) begin
          fail($sformatf("%s: the pop taken on lane %0d in the first cycle after release was answered after %0d cycles",
                         what, lane, bench.first_latency[lane]));
        end else if (pop) begin
          answers++;
          release_answers_checked++;
          if (bench.first_latency[lane] > release_latency_worst) release_latency_worst = bench.first_latency[lane];
        end
      end
    end
    if (answers == 0) fail($sformatf("test setup: %s: no pop waited at release", what));
    if (expect_l1_answer && !bench.release_l1_offered)
      fail($sformatf("test setup: %s: no L1 answer waited at release", what));
    if (bench.release_l1_offered && !bench.release_l1_taken)
      fail($sformatf("%s: an L1 answer waited at release, but l1_rsp_ready was 0 in the first cycle after it (cycle %0d)",
                     what, released + 1));
    if (bench.release_l1_taken) release_l1_checked++;
  endtask

  // A run that asks for a fault or a hold that only the reset probes give
  // fails in a build without them.
  task automatic need_probes(string what);
    if (!probes_bound) fail($sformatf("%s needs the reset probes, which this build leaves out", what));
  endtask

  // core and bus resets of the shortest lengths released one cycle apart, over every clock alignment
  task automatic test_reset_pair(bit bus_first);
    string placement [4] = '{"4", "3", "5", "4 (both edges late)"};
    int alignments;
    int iterations;
    int stride;
    int hits;
    longint target;
    longint rise_edge;
    longint fall_edge;
    longint core_fall_ps;
    longint core_rise_ps;
    longint bus_rise_ps;
    longint alignment_ps;
    bit fall_late;
    bit rise_late;
    bit hit [];
    alignments = int'(bus_period_ps / clock_gcd(period_ps, bus_period_ps));
    iterations = plusarg_int("iterations", alignments);
    stride = 61;
    hit = new[bus_period_ps];
    hits = 0;
    bench.traffic_defaults();
    bench.gen_lane_slices = 1;
    bench.gen_locals = 4;
    bench.set_l1(2, 6, 100, 100);
    bench.set_rsp_ready(100);
    if ($test$plusargs("bad_late_release")) need_probes("bad_late_release");

    // the power-up release
    check_release("power-up", 0);
    l1.hold_answers = 1;
    bench.gen_on = 1;

    // Release k of the warm resets is taken at a clk edge whose index is
    // (first + stride * k) modulo the alignment count, so the releases step
    // through every alignment of clk to bus_clk.
    target = bench.cycle + 60;
    for (int k = 0; k < iterations; k++) begin
      fall_late = k % 2 == 1;
      rise_late = (k / 2) % 2 == 1;
      rise_edge = bench.cycle + 40;
      while (rise_edge % alignments != target % alignments) rise_edge++;
      target += stride;
      alignment_ps = (clk_edge_ps(rise_edge) - bus_start_ps) % bus_period_ps;
      if (!hit[alignment_ps]) hits++;
      hit[alignment_ps] = 1;
      fall_edge = rise_edge - (rise_late ? 5 : 4);
      core_fall_ps = clk_edge_ps(fall_edge) + (fall_late ? 5 : -5);
      core_rise_ps = rise_late ? clk_edge_ps(rise_edge - 1) + 5 : clk_edge_ps(rise_edge) - 5;
      bus_rise_ps = bus_rise_for(core_rise_ps, bus_first);
      if (k % 125 == 0)
        $display("reset_pair: release %0d of %0d at clk edge %0d, %0d ps after a bus_clk edge, %s synchronized cycles",
                 k, iterations, rise_edge, alignment_ps, placement[k % 4]);
      fork
        core_pin_at(core_fall_ps, core_rise_ps, 0);
        bus_pin_at(bus_rise_ps - longint'(RESET_BUS_MIN_CYCLES) * bus_period_ps, bus_rise_ps);
        begin
          // pops wait on the lanes through reset, and held writes wait in the L1
          while (bench.cycle < fall_edge - 5) @(cycle_done);
          bench.gen_pop_only = 1;
          while (!bench.flushed) @(cycle_done);
          l1.hold_answers = 0;
          bench.gen_pop_only = 0;
          queue_spilling_stacks(k % NUM_SLICES, 20 + 4 * (k % 8));
        end
        if ($test$plusargs("bad_late_release")) hold_release(1 << NUM_SLICES, 0, rise_edge + 1);
      join
      check_release($sformatf("release %0d", k), 1);
      while (l1.old_count() > 0) @(cycle_done);
      l1.hold_answers = 1;
    end
    l1.hold_answers = 0;
    wait_cycles(100);
    bench.gen_on = 0;
    drain();
    release_bus_checked = bus_first_checked;
    $display("reset_pair: %0d releases at %0d of the %0d alignments of clk to bus_clk", iterations + 1, hits, alignments);
    $display("reset_pair: first cycle after release: %0d lanes took an op, %0d of those pops answered within %0d cycles, %0d L1 answers taken, %0d bus words forwarded",
             release_lanes_checked, release_answers_checked, release_latency_worst, release_l1_checked, release_bus_checked);
    if (hits < alignments) fail($sformatf("releases hit %0d of the %0d alignments", hits, alignments));
    if (release_bus_checked != iterations + 1)
      fail($sformatf("%0d bus releases were checked, %0d expected", release_bus_checked, iterations + 1));
  endtask

  // Synchronizers of the top and the slices released one cycle apart. Each
  // round holds one group one edge late: one slice, all but one slice with
  // the top, the top, or all slices.
  task automatic test_reset_skew();
    int rounds;
    int variants;
    int variant;
    int skewed;
    int skew;
    longint fall_edge;
    longint rise_edge;
    logic [NUM_SLICES:0] late;
    logic [NUM_SLICES:0] held;
    string what;
    variants = 2 * NUM_SLICES + 2;
    rounds = plusarg_int("iterations", variants);
    deep_traffic();
    bench.set_l1(4, 30, 90, 90);
    bench.set_rsp_ready(90);
    need_probes("reset_skew");
    boundary_watch = 1;
    releases_checked = bench.releases;
    bench.gen_on = 1;
    for (int round = 0; round < rounds; round++) begin
      variant = round % variants;
      skewed = variant < 2 * NUM_SLICES ? variant / 2 : round % NUM_SLICES;
      late = '0;
      case (variant)
        2 * NUM_SLICES: begin
          late[NUM_SLICES] = 1'b1;
          what = "top one cycle late";
        end
        2 * NUM_SLICES + 1: begin
          late[NUM_SLICES-1:0] = '1;
          what = "top one cycle early";
        end
        default: begin
          if (variant % 2 == 0) begin
            late[skewed] = 1'b1;
            what = $sformatf("slice %0d one cycle late", skewed);
          end else begin
            late = '1;
            late[skewed] = 1'b0;
            what = $sformatf("slice %0d one cycle early", skewed);
          end
        end
      endcase
      held = $test$plusargs("bad_no_skew") ? '0 : late;
      wait_cycles(random.range(100, 250));

      // pops for the slice wait on every lane when reset ends
      bench.gen_pool.delete();
      for (int local_ray = 0; local_ray < 16; local_ray++) bench.gen_pool.push_back(ray_of(skewed, local_ray));
      bench.gen_pop_only = 1;
      wait_cycles(4);
      fall_edge = bench.cycle + 2;
      rise_edge = fall_edge + RESET_WARM_MIN_CYCLES;
      $display("reset_skew: round %0d, warm reset with the %s", round, what);
      fork
        core_pin_at(clk_edge_ps(fall_edge) - 5, clk_edge_ps(rise_edge) - 5, 0);
        hold_release(held, held[NUM_SLICES], rise_edge + 1);
        begin
          while (!bench.flushed) @(cycle_done);
          bench.gen_pop_only = 0;
          bench.gen_pool.delete();
          queue_spilling_stacks(skewed, 40);
        end
        if ($test$plusargs("bad_boundary") && variant % 2 == 0 && variant < 2 * NUM_SLICES) begin
          wait_until_ps(clk_edge_ps(rise_edge + 1) + 2);
          bad_ready[skewed] = 1'b1;
          wait_until_ps(clk_edge_ps(rise_edge + 1) + 700);
          bad_ready[skewed] = 1'b0;
        end
      join
      while (bench.releases == releases_checked || bench.cycle < bench.release_cycle + 3) @(cycle_done);
      releases_checked = bench.releases;

      // every lane takes its op in the first cycle after the top's release
      for (int lane = 0; lane < 4; lane++)
        if (bench.release_lanes[lane] && bench.first_accept[lane] != bench.release_cycle + 1)
          fail($sformatf("%s: the op waiting on lane %0d was accepted in cycle %0d, but the top's first cycle after release is %0d",
                         what, lane, bench.first_accept[lane], bench.release_cycle + 1));
      if (top_release_cycle != bench.release_cycle)
        fail($sformatf("test setup: the top left reset in cycle %0d, the bench's view in cycle %0d", top_release_cycle,
                       bench.release_cycle));

      // the hold gave the intended skew
      for (int s = 0; s < NUM_SLICES; s++) begin
        skew = int'(late[s]) - int'(late[NUM_SLICES]);
        if (slice_release_cycle[s] != top_release_cycle + skew)
          fail($sformatf("%s: slice %0d left reset in cycle %0d, the top in cycle %0d, %0d cycles apart expected", what,
                         s, slice_release_cycle[s], top_release_cycle, skew));
      end
      wait_cycles(10);
      $display("reset_skew: top left reset in cycle %0d, slice %0d in cycle %0d and took its first op in cycle %0d",
               top_release_cycle, skewed, slice_release_cycle[skewed], slice_first_op[skewed]);

      // traffic, then every op and answer accounted for
      wait_cycles(150);
      bench.gen_on = 0;
      wait_quiet(3000);
      bench.gen_on = 1;
    end
    bench.gen_on = 0;
    drain();
    boundary_watch = 0;
  endtask
