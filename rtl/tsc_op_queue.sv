// Slice request queue
module tsc_op_queue
  import tsc_pkg::*;
#(
  localparam int OP_WORD_BITS = 3 + RAY_ID_BITS + 2 * OFFSET_BITS
) (
  input  logic                                      clk,
  input  logic                                      rst_sync_n,
  input  logic                                      rst_local_n,

  // writes from the lane dispatcher, write 0 older than write 1
  input  logic [1:0]                                write_valid,
  input  logic [1:0][NUM_LANES-1:0]                 write_select,
  input  logic [NUM_LANES-1:0][OP_WORD_BITS-1:0]    lane_word,
  output logic                                      credit_return,

  // slice boundary
  output logic                                      req_valid,
  input  logic                                      req_ready,
  output logic [2:0]                                req_opcode,
  output logic [RAY_ID_BITS-1:0]                    req_ray_id,
  output logic [LOCAL_RAY_BITS-1:0]                 req_local_ray,
  output logic                                      req_invalid,
  output logic [1:0]                                req_lane,
  output logic [OFFSET_BITS-1:0]                    req_offset_a,
  output logic [OFFSET_BITS-1:0]                    req_offset_b,

  // slice status for the config drain
  input  logic                                      slice_quiet,
  input  logic                                      slice_all_idle,
  output logic                                      drained,
  output logic                                      idle
);

  localparam int ENTRY_BITS = 2 + OP_WORD_BITS;
  localparam int BODY_DEPTH = 3;
  localparam int RAY_ID_LIMIT = RAYS_PER_SLICE * NUM_SLICES;

  logic                                  head_valid;
  logic [ENTRY_BITS-1:0]                 head_entry;
  logic [BODY_DEPTH-1:0][ENTRY_BITS-1:0] body_entry;
  logic [1:0]                            body_read;
  logic [1:0]                            body_write;
  logic [1:0]                            body_count;
  logic [1:0]                            since_transfer;
  logic                                  quiet_sample;

  logic [1:0][ENTRY_BITS-1:0] write_entry;
  logic                       transfer;
  logic                       head_free;
  logic                       head_from_body;
  logic                       head_from_write;
  logic                       append_first;
  logic [1:0]                 append_count;
  logic [1:0]                 body_write_second;
  logic [ENTRY_BITS-1:0]      body_head;

  // step a body pointer through 0, 1, 2
  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // select the written ops
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      write_entry[w] = '0;
      for (int l = 0; l < NUM_LANES; l++) begin
        if (write_select[w][l]) begin
          write_entry[w] = write_entry[w] | {2'(l), lane_word[l]};
        end
      end
    end
  end

  // place ops in head or body, oldest first
  assign transfer = head_valid & req_ready;
  assign head_free = !head_valid | transfer;
  assign head_from_body = head_free & (body_count != 2'd0);
  assign head_from_write = head_free & (body_count == 2'd0) & write_valid[0];
  assign append_first = write_valid[0] & !head_from_write;
  assign append_count = 2'(append_first) + 2'(write_valid[1]);
  assign body_write_second = next_slot(body_write);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      head_valid <= 1'b0;
      body_read <= 2'd0;
      body_write <= 2'd0;
      body_count <= 2'd0;
    end else begin
      if (head_from_body) begin
        head_valid <= 1'b1;
      end else if (head_from_write) begin
        head_valid <= 1'b1;
      end else if (transfer) begin
        head_valid <= 1'b0;
      end
      if (head_from_body) begin
        body_read <= next_slot(body_read);
      end
      if (append_count == 2'd1) begin
        body_write <= body_write_second;
      end else if (append_count == 2'd2) begin
        body_write <= next_slot(body_write_second);
      end
      body_count <= body_count - 2'(head_from_body) + append_count;
    end
  end

  // oldest body entry
  always_comb begin
    case (body_read)
      2'd0: body_head = body_entry[0];
      2'd1: body_head = body_entry[1];
      default: body_head = body_entry[2];
    endcase
  end

  // queue data, no reset
  always_ff @(posedge clk) begin
    if (head_from_body) begin
      head_entry <= body_head;
    end else if (head_from_write) begin
      head_entry <= write_entry[0];
    end
    for (int slot = 0; slot < BODY_DEPTH; slot++) begin
      if (append_count != 2'd0 && body_write == 2'(slot)) begin
        body_entry[slot] <= append_first ? write_entry[0] : write_entry[1];
      end else if (append_first && write_valid[1] && body_write_second == 2'(slot)) begin
        body_entry[slot] <= write_entry[1];
      end
    end
  end

  // drive the slice boundary
  assign req_valid = head_valid & rst_sync_n;
  assign req_lane = head_entry[ENTRY_BITS-1 -: 2];
  assign req_opcode = head_entry[OP_WORD_BITS-1 -: 3];
  assign req_ray_id = head_entry[2*OFFSET_BITS +: RAY_ID_BITS];
  assign req_offset_b = head_entry[OFFSET_BITS +: OFFSET_BITS];
  assign req_offset_a = head_entry[0 +: OFFSET_BITS];
  assign req_local_ray = LOCAL_RAY_BITS'(req_ray_id / RAY_ID_BITS'(NUM_SLICES));
  assign req_invalid = 32'(req_ray_id) >= RAY_ID_LIMIT;

  // return a credit for every op taken by the slice
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= transfer;
    end
  end

  // track quiet at least two cycles after the last transfer
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      since_transfer <= 2'd3;
      quiet_sample <= 1'b0;
      drained <= 1'b0;
      idle <= 1'b0;
    end else begin
      if (transfer) begin
        since_transfer <= 2'd0;
      end else if (since_transfer != 2'd3) begin
        since_transfer <= since_transfer + 2'd1;
      end
      quiet_sample <= slice_quiet;
      idle <= slice_all_idle;
      drained <= !head_valid && body_count == 2'd0 && write_valid == 2'b00 && since_transfer == 2'd3 && quiet_sample;
    end
  end

endmodule
