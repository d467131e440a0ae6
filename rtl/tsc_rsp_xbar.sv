// Response crossbar
module tsc_rsp_xbar
  import tsc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_sync_n,
  input  logic                              rst_lanes_n,
  input  logic [NUM_SLICES-1:0]             rst_buffer_n,

  // slice answers
  input  logic [NUM_SLICES-1:0]             slice_rsp_valid,
  output logic [NUM_SLICES-1:0]             slice_rsp_ready,
  input  logic [NUM_SLICES-1:0][1:0]        slice_rsp_lane,
  input  logic [NUM_SLICES-1:0][39:0]       slice_rsp_data,

  // config answer
  input  logic                              cfg_answer_valid,
  input  logic [1:0]                        cfg_answer_lane,
  input  logic [39:0]                       cfg_answer_data,
  output logic                              cfg_answer_taken,
  output logic                              cfg_answer_done,

  // response lanes
  output logic [NUM_LANES-1:0]              rsp_valid,
  input  logic [NUM_LANES-1:0]              rsp_ready,
  output logic [NUM_LANES-1:0][39:0]        rsp_data
);

  localparam int SOURCES = NUM_SLICES + 1;

  logic [NUM_SLICES-1:0]                  head_valid;
  logic [NUM_SLICES-1:0][1:0]             head_lane;
  logic [NUM_SLICES-1:0][39:0]            head_data;
  logic [NUM_SLICES-1:0]                  pop;
  logic [NUM_LANES-1:0][SOURCES-1:0]      request;
  logic [NUM_LANES-1:0][SOURCES-1:0]      grant;
  logic [SOURCES-1:0][39:0]               source_data;
  logic [NUM_LANES-1:0]                   config_sent;

  // receive buffers
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_buffer
    tsc_rsp_buffer u_buffer (
      .clk         (clk),
      .rst_sync_n  (rst_sync_n),
      .rst_local_n (rst_buffer_n[s]),
      .in_valid    (slice_rsp_valid[s]),
      .in_ready    (slice_rsp_ready[s]),
      .in_lane     (slice_rsp_lane[s]),
      .in_data     (slice_rsp_data[s]),
      .pop         (pop[s]),
      .head_valid  (head_valid[s]),
      .head_lane   (head_lane[s]),
      .head_data   (head_data[s])
    );
  end

  // pop every buffer whose head is granted to a lane
  always_comb begin
    pop = '0;
    cfg_answer_taken = 1'b0;
    for (int l = 0; l < NUM_LANES; l++) begin
      pop = pop | grant[l][NUM_SLICES-1:0];
      cfg_answer_taken = cfg_answer_taken | grant[l][NUM_SLICES];
    end
  end

  // Request with the buffer heads, which are registers beside the
  // arbiters, so no slice output reaches a grant in the cycle it arrives.
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        request[l][s] = head_valid[s] && head_lane[s] == 2'(l);
      end
      request[l][NUM_SLICES] = cfg_answer_valid && cfg_answer_lane == 2'(l);
    end
  end

  assign source_data = {cfg_answer_data, head_data};

  // lane arbiters and port registers
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    tsc_rsp_lane u_lane (
      .clk         (clk),
      .rst_sync_n  (rst_sync_n),
      .rst_local_n (rst_lanes_n),
      .request     (request[l]),
      .source_data (source_data),
      .grant       (grant[l]),
      .rsp_valid   (rsp_valid[l]),
      .rsp_ready   (rsp_ready[l]),
      .rsp_data    (rsp_data[l]),
      .config_sent (config_sent[l])
    );
  end

  assign cfg_answer_done = |config_sent;

endmodule
