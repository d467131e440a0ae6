// Hogback-TSC top
module tsc_top
  import tsc_pkg::*;
(
  // core clock and reset
  input  logic                         clk,
  input  logic                         rst_n,

  // op lanes
  input  logic                         op0_valid,
  output logic                         op0_ready,
  input  logic [79:0]                  op0_data,
  input  logic                         op1_valid,
  output logic                         op1_ready,
  input  logic [79:0]                  op1_data,
  input  logic                         op2_valid,
  output logic                         op2_ready,
  input  logic [79:0]                  op2_data,
  input  logic                         op3_valid,
  output logic                         op3_ready,
  input  logic [79:0]                  op3_data,

  // response lanes
  output logic                         rsp0_valid,
  input  logic                         rsp0_ready,
  output logic [39:0]                  rsp0_data,
  output logic                         rsp1_valid,
  input  logic                         rsp1_ready,
  output logic [39:0]                  rsp1_data,
  output logic                         rsp2_valid,
  input  logic                         rsp2_ready,
  output logic [39:0]                  rsp2_data,
  output logic                         rsp3_valid,
  input  logic                         rsp3_ready,
  output logic [39:0]                  rsp3_data,

  // L1 request
  output logic                         l1_req_valid,
  input  logic                         l1_req_ready,
  output logic                         l1_req_write,
  output logic [L1_ADDR_BITS-1:0]      l1_req_addr,
  output logic [L1_TAG_BITS-1:0]       l1_req_tag,
  output logic [BEAT_BITS-1:0]         l1_req_data,

  // L1 answer
  input  logic                         l1_rsp_valid,
  output logic                         l1_rsp_ready,
  input  logic [L1_TAG_BITS-1:0]       l1_rsp_tag,
  input  logic [BEAT_BITS-1:0]         l1_rsp_data,

  // L2 return bus
  input  logic                         bus_clk,
  input  logic                         bus_rst_n,
  input  logic [BUS_BITS-1:0]          bus_in,
  output logic [BUS_BITS-1:0]          bus_out,

  // test
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  localparam int SLICE_CHAIN_BITS = NUM_SLICES * SLICE_SCAN_CHAINS;

  logic rst_sync_n;
  logic rst_lanes_n;
  logic rst_response_n;
  logic rst_l1_n;
  logic [NUM_SLICES-1:0] rst_slice_path_n;
  logic bus_rst_sync_n;
  logic test_enable;

  logic [NUM_LANES-1:0]                      op_valid;
  logic [NUM_LANES-1:0]                      op_ready;
  logic [NUM_LANES-1:0][79:0]                op_data;
  logic [NUM_LANES-1:0]                      rsp_valid;
  logic [NUM_LANES-1:0]                      rsp_ready;
  logic [NUM_LANES-1:0][39:0]                rsp_data;

  logic [NUM_SLICES-1:0]                     req_valid;
  logic [NUM_SLICES-1:0]                     req_ready;
  logic [NUM_SLICES-1:0][2:0]                req_opcode;
  logic [NUM_SLICES-1:0][RAY_ID_BITS-1:0]    req_ray_id;
  logic [NUM_SLICES-1:0][LOCAL_RAY_BITS-1:0] req_local_ray;
  logic [NUM_SLICES-1:0]                     req_invalid;
  logic [NUM_SLICES-1:0][1:0]                req_lane;
  logic [NUM_SLICES-1:0][OFFSET_BITS-1:0]    req_offset_a;
  logic [NUM_SLICES-1:0][OFFSET_BITS-1:0]    req_offset_b;
  logic [NUM_SLICES-1:0]                     slice_rsp_valid;
  logic [NUM_SLICES-1:0]                     slice_rsp_ready;
  logic [NUM_SLICES-1:0][1:0]                slice_rsp_lane;
  logic [NUM_SLICES-1:0][39:0]               slice_rsp_data;
  logic [NUM_SLICES-1:0]                     spill_valid;
  logic [NUM_SLICES-1:0]                     spill_ready;
  logic [NUM_SLICES-1:0]                     spill_write;
  logic [NUM_SLICES-1:0][RAY_ID_BITS-1:0]    spill_ray_id;
  logic [NUM_SLICES-1:0][GROUP_BITS-1:0]     spill_group;
  logic [NUM_SLICES-1:0][BEAT_BITS-1:0]      spill_data;
  logic [NUM_SLICES-1:0]                     refill_valid;
  logic [BEAT_BITS-1:0]                      refill_data;
  logic [NUM_SLICES-1:0]                     ack_valid;
  logic [NUM_SLICES-1:0]                     slice_all_idle;
  logic [NUM_SLICES-1:0]                     slice_quiet;
  logic [NUM_SLICES-1:0]                     slice_drained;
  logic [NUM_SLICES-1:0]                     slice_idle;

  logic                                      cfg_op_valid;
  logic [1:0]                                cfg_op_target;
  logic [34:0]                               cfg_op_value;
  logic [1:0]                                cfg_op_lane;
  logic                                      cfg_busy;
  logic [WIDTH_TABLE_BITS-1:0]               cfg_widths;
  logic [L1_ADDR_BITS-1:0]                   cfg_spill_base;
  logic [NUM_SLICES-1:0]                     cfg_enables;
  logic                                      cfg_answer_valid;
  logic [1:0]                                cfg_answer_lane;
  logic [39:0]                               cfg_answer_data;
  logic                                      cfg_answer_taken;
  logic                                      cfg_answer_done;

  logic                                      rob_alloc;
  logic [2:0]                                rob_alloc_slice;
  logic [2:0]                                rob_tail;
  logic [3:0]                                rob_count;
  logic                                      rob_fill;
  logic [2:0]                                rob_fill_entry;
  logic [BEAT_BITS-1:0]                      rob_fill_data;

  // gather the lane ports
  assign op_valid[0] = op0_valid;
  assign op_data[0] = op0_data;
  assign rsp_ready[0] = rsp0_ready;
  assign op_valid[1] = op1_valid;
  assign op_data[1] = op1_data;
  assign rsp_ready[1] = rsp1_ready;
  assign op_valid[2] = op2_valid;
  assign op_data[2] = op2_data;
  assign rsp_ready[2] = rsp2_ready;
  assign op_valid[3] = op3_valid;
  assign op_data[3] = op3_data;
  assign rsp_ready[3] = rsp3_ready;

  assign op0_ready = op_ready[0];
  assign rsp0_valid = rsp_valid[0];
  assign rsp0_data = rsp_data[0];
  assign op1_ready = op_ready[1];
  assign rsp1_valid = rsp_valid[1];
  assign rsp1_data = rsp_data[1];
  assign op2_ready = op_ready[2];
  assign rsp2_valid = rsp_valid[2];
  assign rsp2_data = rsp_data[2];
  assign op3_ready = op_ready[3];
  assign rsp3_valid = rsp_valid[3];
  assign rsp3_data = rsp_data[3];

  // reset synchronizers
  tsc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  tsc_reset_sync u_bus_reset (
    .clk        (bus_clk),
    .rst_n      (bus_rst_n),
    .rst_sync_n (bus_rst_sync_n)
  );

  // Copy the synchronized reset once per region, so no reset net spans the
  // die. The copies clear the registers one cycle after the synchronizer
  // output. The handshake outputs, the ready registers behind them and the L1
  // count follow the synchronizer output itself, so no port transfers in
  // reset and the ports open on the edges that the interface gives.
  always_ff @(posedge clk) begin
    rst_lanes_n <= rst_sync_n;
    rst_response_n <= rst_sync_n;
    rst_l1_n <= rst_sync_n;
    rst_slice_path_n <= {NUM_SLICES{rst_sync_n}};
  end

  assign test_enable = scan_en | test_mode;

  // request crossbar
  tsc_op_xbar u_op_xbar (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .rst_lanes_n    (rst_lanes_n),
    .rst_queue_n    (rst_slice_path_n),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_data        (op_data),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_opcode     (req_opcode),
    .req_ray_id     (req_ray_id),
    .req_local_ray  (req_local_ray),
    .req_invalid    (req_invalid),
    .req_lane       (req_lane),
    .req_offset_a   (req_offset_a),
    .req_offset_b   (req_offset_b),
    .slice_quiet    (slice_quiet),
    .slice_all_idle (slice_all_idle),
    .slice_drained  (slice_drained),
    .slice_idle     (slice_idle),
    .cfg_valid      (cfg_op_valid),
    .cfg_target     (cfg_op_target),
    .cfg_value      (cfg_op_value),
    .cfg_lane       (cfg_op_lane),
    .cfg_busy       (cfg_busy),
    .cfg_done       (cfg_answer_done)
  );

  // config decoder
  tsc_cfg_decode u_cfg_decode (
    .clk           (clk),
    .rst_local_n   (rst_response_n),
    .op_valid      (cfg_op_valid),
    .op_target     (cfg_op_target),
    .op_value      (cfg_op_value),
    .op_lane       (cfg_op_lane),
    .busy          (cfg_busy),
    .slice_drained (slice_drained),
    .slice_idle    (slice_idle),
    .widths        (cfg_widths),
    .spill_base    (cfg_spill_base),
    .enables       (cfg_enables),
    .answer_valid  (cfg_answer_valid),
    .answer_lane   (cfg_answer_lane),
    .answer_data   (cfg_answer_data),
    .answer_taken  (cfg_answer_taken),
    .answer_done   (cfg_answer_done)
  );

  // response crossbar
  tsc_rsp_xbar u_rsp_xbar (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .rst_lanes_n      (rst_response_n),
    .rst_buffer_n     (rst_slice_path_n),
    .slice_rsp_valid  (slice_rsp_valid),
    .slice_rsp_ready  (slice_rsp_ready),
    .slice_rsp_lane   (slice_rsp_lane),
    .slice_rsp_data   (slice_rsp_data),
    .cfg_answer_valid (cfg_answer_valid),
    .cfg_answer_lane  (cfg_answer_lane),
    .cfg_answer_data  (cfg_answer_data),
    .cfg_answer_taken (cfg_answer_taken),
    .cfg_answer_done  (cfg_answer_done),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_data         (rsp_data)
  );

  // L1 arbiter
  tsc_l1_arb u_l1_arb (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .rst_local_n     (rst_l1_n),
    .spill_valid     (spill_valid),
    .spill_ready     (spill_ready),
    .spill_write     (spill_write),
    .spill_ray_id    (spill_ray_id),
    .spill_group     (spill_group),
    .spill_data      (spill_data),
    .ack_valid       (ack_valid),
    .spill_base      (cfg_spill_base),
    .rob_alloc       (rob_alloc),
    .rob_alloc_slice (rob_alloc_slice),
    .rob_tail        (rob_tail),
    .rob_count       (rob_count),
    .rob_fill        (rob_fill),
    .rob_fill_entry  (rob_fill_entry),
    .rob_fill_data   (rob_fill_data),
    .l1_req_valid    (l1_req_valid),
    .l1_req_ready    (l1_req_ready),
    .l1_req_write    (l1_req_write),
    .l1_req_addr     (l1_req_addr),
    .l1_req_tag      (l1_req_tag),
    .l1_req_data     (l1_req_data),
    .l1_rsp_valid    (l1_rsp_valid),
    .l1_rsp_ready    (l1_rsp_ready),
    .l1_rsp_tag      (l1_rsp_tag),
    .l1_rsp_data     (l1_rsp_data)
  );

  // refill reorder queue
  tsc_refill_rob u_refill_rob (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .rst_local_n  (rst_l1_n),
    .test_enable  (test_enable),
    .alloc        (rob_alloc),
    .alloc_slice  (rob_alloc_slice),
    .tail         (rob_tail),
    .count        (rob_count),
    .fill         (rob_fill),
    .fill_entry   (rob_fill_entry),
    .fill_data    (rob_fill_data),
    .refill_valid (refill_valid),
    .refill_data  (refill_data)
  );

  // bus pipeline
  tsc_bus_pipe u_bus_pipe (
    .bus_clk        (bus_clk),
    .bus_rst_sync_n (bus_rst_sync_n),
    .bus_in         (bus_in),
    .bus_out        (bus_out)
  );

  // slices
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    tsc_slice u_slice (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in[SLICE_SCAN_CHAINS*s +: SLICE_SCAN_CHAINS]),
      .scan_out      (scan_out[SLICE_SCAN_CHAINS*s +: SLICE_SCAN_CHAINS]),
      .req_valid     (req_valid[s]),
      .req_ready     (req_ready[s]),
      .req_opcode    (req_opcode[s]),
      .req_ray_id    (req_ray_id[s]),
      .req_local_ray (req_local_ray[s]),
      .req_invalid   (req_invalid[s]),
      .req_lane      (req_lane[s]),
      .req_offset_a  (req_offset_a[s]),
      .req_offset_b  (req_offset_b[s]),
      .rsp_valid     (slice_rsp_valid[s]),
      .rsp_ready     (slice_rsp_ready[s]),
      .rsp_lane      (slice_rsp_lane[s]),
      .rsp_data      (slice_rsp_data[s]),
      .spill_valid   (spill_valid[s]),
      .spill_ready   (spill_ready[s]),
      .spill_write   (spill_write[s]),
      .spill_ray_id  (spill_ray_id[s]),
      .spill_group   (spill_group[s]),
      .spill_data    (spill_data[s]),
      .refill_valid  (refill_valid[s]),
      .refill_data   (refill_data),
      .ack_valid     (ack_valid[s]),
      .cfg_widths    (cfg_widths),
      .cfg_enable    (cfg_enables[s]),
      .all_idle      (slice_all_idle[s]),
      .quiet         (slice_quiet[s])
    );
  end

  // The top's own chains are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1:SLICE_CHAIN_BITS] = '0;

endmodule
