// Stage R
module tsc_slice_read_stage
  import tsc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        freeze,
  input  logic                        kill,
  input  logic [WIDTH_TABLE_BITS-1:0] widths,

  // from stage C
  input  logic                        c_advance,
  input  logic [2:0]                  c_opcode,
  input  logic [RAY_ID_BITS-1:0]      c_ray_id,
  input  logic [LOCAL_RAY_BITS-1:0]   c_local_ray,
  input  logic                        c_invalid,
  input  logic [1:0]                  c_lane,
  input  logic [OFFSET_BITS-1:0]      c_offset_a,
  input  logic [OFFSET_BITS-1:0]      c_offset_b,
  input  logic [OFFSET_BITS-1:0]      c_base,
  input  logic [TOP_LINE_BITS-1:0]    c_top_index,
  input  logic [BIT_OFFSET_BITS-1:0]  c_bit_offset,
  input  logic [GROUP_BITS-1:0]       c_spilled,

  // banks and write buffers
  input  logic [BEAT_BITS-1:0]        bank_data,
  input  logic [3:0]                  buffer_valid,
  input  logic [4*LOCAL_RAY_BITS-1:0] buffer_rays,
  input  logic [4*TOP_LINE_BITS-1:0]  buffer_indexes,
  input  logic [BEAT_BITS-1:0]        buffer_lines,

  // ray state flops
  output logic [LOCAL_RAY_BITS-1:0]   state_ray,
  input  logic [1:0]                  flop_state,

  // stage W, when it holds the same ray
  input  logic [1:0]                  w_state,
  input  logic [OFFSET_BITS-1:0]      w_base,
  input  logic [TOP_LINE_BITS-1:0]    w_top_index,
  input  logic [BIT_OFFSET_BITS-1:0]  w_bit_offset,
  input  logic [GROUP_BITS-1:0]       w_spilled,
  input  logic [LINE_BITS-1:0]        w_top_line,
  input  logic [LINE_BITS-1:0]        w_below_line,
  input  logic [BIT_OFFSET_BITS-1:0]  w_below_offset,
  input  logic [1:0]                  w_below_status,

  // stage E, a resume that sets the base of the same ray
  input  logic                        e_valid,
  input  logic                        e_new_base_valid,
  input  logic [LOCAL_RAY_BITS-1:0]   e_local_ray,
  input  logic [OFFSET_BITS-1:0]      e_next_base,

  // to stage E
  output logic                        r_valid,
  output logic [2:0]                  r_opcode,
  output logic [RAY_ID_BITS-1:0]      r_ray_id,
  output logic [LOCAL_RAY_BITS-1:0]   r_local_ray,
  output logic                        r_invalid,
  output logic [1:0]                  r_lane,
  output logic [OFFSET_BITS-1:0]      r_offset_a,
  output logic [1:0]                  out_state,
  output logic [OFFSET_BITS-1:0]      out_base,
  output logic [TOP_LINE_BITS-1:0]    out_top_index,
  output logic [BIT_OFFSET_BITS-1:0]  out_bit_offset,
  output logic [GROUP_BITS-1:0]       out_spilled,
  output logic [LINE_BITS-1:0]        out_top_line,
  output logic [LINE_BITS-1:0]        out_below_line,
  output logic [BIT_OFFSET_BITS-1:0]  out_below_offset,
  output logic [1:0]                  out_below_status,
  output logic [30:0]                 out_entry_a,
  output logic [4:0]                  out_size_a,
  output logic [30:0]                 out_entry_b,
  output logic [4:0]                  out_size_b
);

  localparam logic [1:0] BELOW_ABSENT = 2'd0;
  localparam logic [1:0] BELOW_VALID = 2'd1;

  logic [OFFSET_BITS-1:0]     r_base;
  logic [TOP_LINE_BITS-1:0]   r_top_index;
  logic [BIT_OFFSET_BITS-1:0] r_bit_offset;
  logic [GROUP_BITS-1:0]      r_spilled;

  logic                       same_ray;
  logic                       ray_ahead;
  logic [TOP_LINE_BITS-1:0]   below_index;
  logic [1:0]                 top_bank;
  logic [1:0]                 below_bank;
  logic                       top_hit;
  logic                       below_hit;
  logic                       below_exists;
  logic [LINE_BITS-1:0]       read_top_line;
  logic [LINE_BITS-1:0]       read_below_line;
  logic [BIT_OFFSET_BITS-1:0] read_below_offset;
  logic                       new_base;
  logic                       c_same_ray;
  logic [OFFSET_BITS-1:0]     c_push_base;
  logic [OFFSET_BITS-1:0]     delta_a;
  logic [OFFSET_BITS-1:0]     delta_b;
  logic [OFFSET_BITS-1:0]     delta_a_base;
  logic [OFFSET_BITS-1:0]     delta_b_base;
  logic [OFFSET_BITS-1:0]     delta_a_resume;
  logic [OFFSET_BITS-1:0]     delta_b_resume;

  logic [LINE_BITS-1:0]       merged_top;
  logic [LINE_BITS-1:0]       merged_below;
  logic [BIT_OFFSET_BITS-1:0] merged_below_offset;
  logic [1:0]                 merged_below_status;

  logic                       hold_valid;
  logic                       hold_clock;
  logic [LINE_BITS-1:0]       hold_top;
  logic [LINE_BITS-1:0]       hold_below;
  logic [BIT_OFFSET_BITS-1:0] hold_below_offset;
  logic [1:0]                 hold_below_status;

  // stage R register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else if (!freeze) begin
      r_valid <= c_advance & !kill;
    end
  end

  // Fields load on every unfrozen cycle, since a bubble leaves them unused,
  // which keeps the late C stall off their enables.
  always_ff @(posedge clk) begin
    if (!freeze) begin
      r_opcode <= c_opcode;
      r_ray_id <= c_ray_id;
      r_local_ray <= c_local_ray;
      r_invalid <= c_invalid;
      r_lane <= c_lane;
      r_offset_a <= c_offset_a;
      r_base <= c_base;
      r_top_index <= c_top_index;
      r_bit_offset <= c_bit_offset;
      r_spilled <= c_spilled;
    end
  end

  assign state_ray = r_local_ray;

  // Compare with the op in E while this op is in C: that op is in W now. A
  // flush clears both, so the compare needs no later correction.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      same_ray <= 1'b0;
    end else if (!freeze) begin
      same_ray <= e_valid & (e_local_ray == c_local_ray);
    end
  end

  // Likewise the op in E was in R while this op was in C.
  always_ff @(posedge clk) begin
    if (!freeze) begin
      ray_ahead <= r_local_ray == c_local_ray;
    end
  end

  // context, from W on a ray match
  assign out_state = same_ray ? w_state : flop_state;
  assign out_base = same_ray ? w_base : r_base;
  assign out_top_index = same_ray ? w_top_index : r_top_index;
  assign out_bit_offset = same_ray ? w_bit_offset : r_bit_offset;
  assign out_spilled = same_ray ? w_spilled : r_spilled;

  // lines, from a write buffer ahead of the bank
  assign below_index = r_top_index - 10'd1;
  assign top_bank = r_top_index[1:0] + r_local_ray[1:0];
  assign below_bank = below_index[1:0] + r_local_ray[1:0];
  assign top_hit = buffer_valid[top_bank] & (buffer_rays[LOCAL_RAY_BITS*top_bank +: LOCAL_RAY_BITS] == r_local_ray) & (buffer_indexes[TOP_LINE_BITS*top_bank +: TOP_LINE_BITS] == r_top_index);
  assign below_hit = buffer_valid[below_bank] & (buffer_rays[LOCAL_RAY_BITS*below_bank +: LOCAL_RAY_BITS] == r_local_ray) & (buffer_indexes[TOP_LINE_BITS*below_bank +: TOP_LINE_BITS] == below_index);
  assign below_exists = (r_top_index != 10'd0) & (r_top_index != {r_spilled, 2'b00});

  // An empty stack is line 0 with its sentinel alone, never read from a bank.
  always_comb begin
    if (r_bit_offset == 6'd0) begin
      read_top_line = 64'd1;
    end else if (top_hit) begin
      read_top_line = buffer_lines[64*top_bank +: 64];
    end else begin
      read_top_line = bank_data[64*top_bank +: 64];
    end
  end

  assign read_below_line = below_hit ? buffer_lines[64*below_bank +: 64] : bank_data[64*below_bank +: 64];

  tsc_slice_leading_one u_below_offset (
    .line     (read_below_line),
    .position (read_below_offset)
  );

  always_comb begin
    if (same_ray) begin
      merged_top = w_top_line;
      merged_below = w_below_line;
      merged_below_offset = w_below_offset;
      merged_below_status = w_below_status;
    end else begin
      merged_top = read_top_line;
      merged_below = read_below_line;
      merged_below_offset = read_below_offset;
      merged_below_status = below_exists ? BELOW_VALID : BELOW_ABSENT;
    end
  end

  // A freeze can move the bank outputs under a waiting op, so its lines are
  // kept from the first frozen cycle on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= freeze & r_valid;
    end
  end

  tsc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (freeze & r_valid & !hold_valid),
    .test_enable (test_enable),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_top <= merged_top;
    hold_below <= merged_below;
    hold_below_offset <= merged_below_offset;
    hold_below_status <= merged_below_status;
  end

  assign out_top_line = hold_valid ? hold_top : merged_top;
  assign out_below_line = hold_valid ? hold_below : merged_below;
  assign out_below_offset = hold_valid ? hold_below_offset : merged_below_offset;
  assign out_below_status = hold_valid ? hold_below_status : merged_below_status;

  // Push entries use the base that the op will see in E. Subtract from every
  // candidate base and select late, since the select waits for the ray compares.
  // The differences are taken in C: from the base that the op ahead leaves
  // in W, or from its own context, and from the offset of a resume just
  // ahead, which applies only if that resume finds its ray idle in E.
  assign c_same_ray = e_valid & (e_local_ray == c_local_ray);
  assign c_push_base = c_same_ray ? e_next_base : c_base;

  always_ff @(posedge clk) begin
    if (!freeze) begin
      delta_a_base <= c_offset_a - c_push_base;
      delta_b_base <= c_offset_b - c_push_base;
      delta_a_resume <= c_offset_a - r_offset_a;
      delta_b_resume <= c_offset_b - r_offset_a;
    end
  end

  assign new_base = e_new_base_valid & ray_ahead;
  assign delta_a = new_base ? delta_a_resume : delta_a_base;
  assign delta_b = new_base ? delta_b_resume : delta_b_base;

  tsc_slice_encoder u_encode_a (
    .delta  (delta_a),
    .widths (widths),
    .entry  (out_entry_a),
    .size   (out_size_a)
  );

  tsc_slice_encoder u_encode_b (
    .delta  (delta_b),
    .widths (widths),
    .entry  (out_entry_b),
    .size   (out_size_b)
  );

endmodule
