// Reset probes of the top-level testbench
`timescale 1ns/1ps

// The sign-off bench never reaches inside the block, so the forces and
// watches that do stand in this module, which only the reset build binds in.
module tsc_tb_probes;

  import tsc_pkg::*;

  initial tsc_tb.probes_bound = 1;

  // start state of a few registers
  initial begin
    #0.001;
    $display("start state: synchronizers top %b, slice 0 %b, bus %b, L1 count %0d, epoch %b, bus_out word 0 %h",
             tsc_tb.dut.u_core_reset.stage2_n, tsc_tb.dut.g_slice[0].u_slice.u_reset_sync.stage2_n,
             tsc_tb.dut.u_bus_reset.stage2_n, tsc_tb.dut.u_l1_arb.outstanding, tsc_tb.dut.u_l1_arb.epoch,
             tsc_tb.bus_out[31:0]);
  end

  // synchronizer holds
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_sync_hold
    always @(tsc_tb.sync_hold[s]) begin
      if (tsc_tb.sync_hold[s]) force tsc_tb.dut.g_slice[s].u_slice.rst_sync_n = 1'b0;
      else release tsc_tb.dut.g_slice[s].u_slice.rst_sync_n;
    end
  end

  always @(tsc_tb.sync_hold[NUM_SLICES]) begin
    if (tsc_tb.sync_hold[NUM_SLICES]) force tsc_tb.dut.rst_sync_n = 1'b0;
    else release tsc_tb.dut.rst_sync_n;
  end

  // Deliberate faults for the must-fail runs: the bus pipeline's reset held
  // low one more cycle or held high so that it never clears, and a slice's
  // req_ready raised while the slice is in reset.
  always @(tsc_tb.bus_sync_hold, tsc_tb.bus_sync_stuck) begin
    if (tsc_tb.bus_sync_stuck) force tsc_tb.dut.bus_rst_sync_n = 1'b1;
    else if (tsc_tb.bus_sync_hold) force tsc_tb.dut.bus_rst_sync_n = 1'b0;
    else release tsc_tb.dut.bus_rst_sync_n;
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_bad_ready
    always @(tsc_tb.bad_ready[s]) begin
      if (tsc_tb.bad_ready[s]) force tsc_tb.dut.g_slice[s].u_slice.req_ready = 1'b1;
      else release tsc_tb.dut.g_slice[s].u_slice.req_ready;
    end
  end

  // Each side of the slice boundary offers no handshake while it is in
  // reset, and the top sends no refill beat or acknowledgement to a slice
  // in reset, since a slice takes them without a handshake.
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_boundary
    logic slice_sync_last = 1'b0;
    initial begin
      tsc_tb.slice_release_cycle[s] = -1;
      tsc_tb.slice_first_op[s] = -1;
    end
    always @(negedge tsc_tb.clk) begin
      real now;
      longint now_cycle;
      logic top_sync;
      logic slice_sync;
      now = $realtime;
      now_cycle = longint'($rtoi(now * 1000.0 + 0.5)) / tsc_tb.period_ps;
      top_sync = tsc_tb.dut.rst_sync_n;
      slice_sync = tsc_tb.dut.g_slice[s].u_slice.rst_sync_n;
      if (tsc_tb.boundary_watch && tsc_tb.bench != null) begin
        if (top_sync !== 1'b1 && {tsc_tb.dut.req_valid[s], tsc_tb.dut.slice_rsp_ready[s], tsc_tb.dut.spill_ready[s],
                                  tsc_tb.dut.ack_valid[s], tsc_tb.dut.refill_valid[s]} !== '0)
          tsc_tb.bench.fail($sformatf("slice %0d boundary: top in reset offers req_valid %b rsp_ready %b spill_ready %b ack %b refill %b",
                                      s, tsc_tb.dut.req_valid[s], tsc_tb.dut.slice_rsp_ready[s], tsc_tb.dut.spill_ready[s],
                                      tsc_tb.dut.ack_valid[s], tsc_tb.dut.refill_valid[s]));
        if (slice_sync !== 1'b1 && {tsc_tb.dut.req_ready[s], tsc_tb.dut.slice_rsp_valid[s], tsc_tb.dut.spill_valid[s]} !== '0)
          tsc_tb.bench.fail($sformatf("slice %0d boundary: slice in reset offers req_ready %b rsp_valid %b spill_valid %b",
                                      s, tsc_tb.dut.req_ready[s], tsc_tb.dut.slice_rsp_valid[s], tsc_tb.dut.spill_valid[s]));
        if (slice_sync !== 1'b1 && {tsc_tb.dut.ack_valid[s], tsc_tb.dut.refill_valid[s]} !== '0)
          tsc_tb.bench.fail($sformatf("slice %0d boundary: ack %b refill %b sent to the slice in reset", s,
                                      tsc_tb.dut.ack_valid[s], tsc_tb.dut.refill_valid[s]));
      end
      if (slice_sync === 1'b1 && slice_sync_last !== 1'b1) begin
        tsc_tb.slice_release_cycle[s] = now_cycle;
        tsc_tb.slice_first_op[s] = -1;
      end
      if (slice_sync === 1'b1 && tsc_tb.slice_first_op[s] < 0 && tsc_tb.dut.req_valid[s] && tsc_tb.dut.req_ready[s])
        tsc_tb.slice_first_op[s] = now_cycle;
      slice_sync_last = slice_sync;
    end
  end

  // the cycle in which the top leaves reset
  logic top_sync_last = 1'b0;

  always @(negedge tsc_tb.clk) begin
    real now;
    now = $realtime;
    if (tsc_tb.dut.rst_sync_n === 1'b1 && top_sync_last !== 1'b1)
      tsc_tb.top_release_cycle = longint'($rtoi(now * 1000.0 + 0.5)) / tsc_tb.period_ps;
    top_sync_last = tsc_tb.dut.rst_sync_n;
  end

endmodule

bind tsc_tb tsc_tb_probes probes ();
