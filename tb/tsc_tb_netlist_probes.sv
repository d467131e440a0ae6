// Reset probes on the final netlists
`timescale 1ns/1ps

// The same probes as the reset build's, with the names that the netlists
// keep. Every flop there has only an inverted output, and its register
// holds the RTL value, so a synchronizer's output is the complement of its
// second flop's QN pin, and a force on that pin acts on every load of the
// output.
module tsc_tb_netlist_probes;

  import tsc_pkg::*;

  initial tsc_tb.probes_bound = 1;

  // start state of a few registers
  initial begin
    #0.001;
    $display("start state: synchronizers top %b, slice 0 %b, bus %b, L1 count %0d, epoch %b, bus_out word 0 %h",
             !tsc_tb.dut.\u_core_reset.stage2_n$_DFF_P_ .QN,
             !tsc_tb.dut.\g_slice[0].u_slice .\u_reset_sync.stage2_n$_DFF_P_ .QN,
             !tsc_tb.dut.\u_bus_reset.stage2_n$_DFF_P_ .QN,
             {!tsc_tb.dut.\u_l1_arb.outstanding[4]$_DFF_P_ .QN, !tsc_tb.dut.\u_l1_arb.outstanding[3]$_DFF_P_ .QN,
              !tsc_tb.dut.\u_l1_arb.outstanding[2]$_DFF_P_ .QN, !tsc_tb.dut.\u_l1_arb.outstanding[1]$_DFF_P_ .QN,
              !tsc_tb.dut.\u_l1_arb.outstanding[0]$_DFF_P_ .QN},
             !tsc_tb.dut.\u_l1_arb.epoch$_DFFE_PP_ .QN, tsc_tb.bus_out[31:0]);
  end

  // top synchronizer hold
  always @(tsc_tb.sync_hold[NUM_SLICES]) begin
    if (tsc_tb.sync_hold[NUM_SLICES]) force tsc_tb.dut.\u_core_reset.stage2_n$_DFF_P_ .QN = 1'b1;
    else release tsc_tb.dut.\u_core_reset.stage2_n$_DFF_P_ .QN;
  end

  // Deliberate faults for the must-fail runs: the bus pipeline's reset held
  // low one more cycle or held high so that it never clears.
  always @(tsc_tb.bus_sync_hold, tsc_tb.bus_sync_stuck) begin
    if (tsc_tb.bus_sync_stuck) force tsc_tb.dut.\u_bus_reset.stage2_n$_DFF_P_ .QN = 1'b0;
    else if (tsc_tb.bus_sync_hold) force tsc_tb.dut.\u_bus_reset.stage2_n$_DFF_P_ .QN = 1'b1;
    else release tsc_tb.dut.\u_bus_reset.stage2_n$_DFF_P_ .QN;
  end

  // the cycle in which the top leaves reset
  logic top_sync_last = 1'b0;

  always @(negedge tsc_tb.clk) begin
    real now;
    logic top_sync;
    now = $realtime;
    top_sync = !tsc_tb.dut.\u_core_reset.stage2_n$_DFF_P_ .QN;
    if (top_sync === 1'b1 && top_sync_last !== 1'b1)
      tsc_tb.top_release_cycle = longint'($rtoi(now * 1000.0 + 0.5)) / tsc_tb.period_ps;
    top_sync_last = top_sync;
  end

endmodule

// The probes of one slice, bound into its instance. The slice's ports come
// in by name, and its synchronizer and req_ready are reached upwards from
// here.
module tsc_tb_netlist_slice_probe #(
  parameter int SLICE = 0
) (
  input logic req_valid,
  input logic req_ready,
  input logic rsp_valid,
  input logic rsp_ready,
  input logic spill_valid,
  input logic spill_ready,
  input logic ack_valid,
  input logic refill_valid
);

  // synchronizer hold
  always @(tsc_tb.sync_hold[SLICE]) begin
    if (tsc_tb.sync_hold[SLICE]) force \u_reset_sync.stage2_n$_DFF_P_ .QN = 1'b1;
    else release \u_reset_sync.stage2_n$_DFF_P_ .QN;
  end

  // a req_ready raised in reset, for the must-fail runs
  always @(tsc_tb.bad_ready[SLICE]) begin
    if (tsc_tb.bad_ready[SLICE]) force tsc_slice.req_ready = 1'b1;
    else release tsc_slice.req_ready;
  end

  // Each side of the slice boundary offers no handshake while it is in
  // reset, and the top sends no refill beat or acknowledgement to a slice
  // in reset, since a slice takes them without a handshake.
  logic slice_sync_last = 1'b0;

  initial begin
    tsc_tb.slice_release_cycle[SLICE] = -1;
    tsc_tb.slice_first_op[SLICE] = -1;
  end

  always @(negedge tsc_tb.clk) begin
    real now;
    longint now_cycle;
    logic top_sync;
    logic slice_sync;
    now = $realtime;
    now_cycle = longint'($rtoi(now * 1000.0 + 0.5)) / tsc_tb.period_ps;
    top_sync = !tsc_tb.dut.\u_core_reset.stage2_n$_DFF_P_ .QN;
    slice_sync = !\u_reset_sync.stage2_n$_DFF_P_ .QN;
    if (tsc_tb.boundary_watch && tsc_tb.bench != null) begin
      if (top_sync !== 1'b1 && {req_valid, rsp_ready, spill_ready, ack_valid, refill_valid} !== '0)
        tsc_tb.bench.fail($sformatf("slice %0d boundary: top in reset offers req_valid %b rsp_ready %b spill_ready %b ack %b refill %b",
                                    SLICE, req_valid, rsp_ready, spill_ready, ack_valid, refill_valid));
      if (slice_sync !== 1'b1 && {req_ready, rsp_valid, spill_valid} !== '0)
        tsc_tb.bench.fail($sformatf("slice %0d boundary: slice in reset offers req_ready %b rsp_valid %b spill_valid %b",
                                    SLICE, req_ready, rsp_valid, spill_valid));
      if (slice_sync !== 1'b1 && {ack_valid, refill_valid} !== '0)
        tsc_tb.bench.fail($sformatf("slice %0d boundary: ack %b refill %b sent to the slice in reset", SLICE,
                                    ack_valid, refill_valid));
    end
    if (slice_sync === 1'b1 && slice_sync_last !== 1'b1) begin
      tsc_tb.slice_release_cycle[SLICE] = now_cycle;
      tsc_tb.slice_first_op[SLICE] = -1;
    end
    if (slice_sync === 1'b1 && tsc_tb.slice_first_op[SLICE] < 0 && req_valid && req_ready)
      tsc_tb.slice_first_op[SLICE] = now_cycle;
    slice_sync_last = slice_sync;
  end

endmodule

bind tsc_tb tsc_tb_netlist_probes probes ();

// An escaped instance name takes no index, so each slice has its own line.
bind tsc_tb.dut.\g_slice[0].u_slice  tsc_tb_netlist_slice_probe #(.SLICE(0)) probe (.*);
bind tsc_tb.dut.\g_slice[1].u_slice  tsc_tb_netlist_slice_probe #(.SLICE(1)) probe (.*);
bind tsc_tb.dut.\g_slice[2].u_slice  tsc_tb_netlist_slice_probe #(.SLICE(2)) probe (.*);
bind tsc_tb.dut.\g_slice[3].u_slice  tsc_tb_netlist_slice_probe #(.SLICE(3)) probe (.*);
bind tsc_tb.dut.\g_slice[4].u_slice  tsc_tb_netlist_slice_probe #(.SLICE(4)) probe (.*);
bind tsc_tb.dut.\g_slice[5].u_slice  tsc_tb_netlist_slice_probe #(.SLICE(5)) probe (.*);
bind tsc_tb.dut.\g_slice[6].u_slice  tsc_tb_netlist_slice_probe #(.SLICE(6)) probe (.*);
bind tsc_tb.dut.\g_slice[7].u_slice  tsc_tb_netlist_slice_probe #(.SLICE(7)) probe (.*);
