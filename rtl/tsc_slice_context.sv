// Ray context and stage C
module tsc_slice_context
  import tsc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       freeze,

  // stage I
  input  logic                       head_valid,
  input  logic [LOCAL_RAY_BITS-1:0]  read_ray,
  input  logic                       issue,
  input  logic [2:0]                 issue_opcode,
  input  logic [RAY_ID_BITS-1:0]     issue_ray_id,
  input  logic                       issue_invalid,
  input  logic [1:0]                 issue_lane,
  input  logic [OFFSET_BITS-1:0]     issue_offset_a,
  input  logic [OFFSET_BITS-1:0]     issue_offset_b,

  // stage C
  input  logic                       advance,
  input  logic                       kill,
  output logic                       c_valid,
  output logic [2:0]                 c_opcode,
  output logic [RAY_ID_BITS-1:0]     c_ray_id,
  output logic [LOCAL_RAY_BITS-1:0]  c_local_ray,
  output logic                       c_invalid,
  output logic [1:0]                 c_lane,
  output logic [OFFSET_BITS-1:0]     c_offset_a,
  output logic [OFFSET_BITS-1:0]     c_offset_b,
  output logic [OFFSET_BITS-1:0]     c_base,
  output logic [TOP_LINE_BITS-1:0]   c_top_index,
  output logic [BIT_OFFSET_BITS-1:0] c_bit_offset,
  output logic [GROUP_BITS-1:0]      c_spilled,

  // stage W, newest context of its ray
  input  logic                       w_valid,
  input  logic [LOCAL_RAY_BITS-1:0]  w_local_ray,
  input  logic [OFFSET_BITS-1:0]     w_base,
  input  logic [TOP_LINE_BITS-1:0]   w_top_index,
  input  logic [BIT_OFFSET_BITS-1:0] w_bit_offset,
  input  logic [GROUP_BITS-1:0]      w_spilled,
  input  logic [1:0]                 w_state,

  // state flop of the ray in C
  input  logic                       c_ray_busy,

  // context write, from stage W or the refill
  input  logic                       write_enable,
  input  logic [LOCAL_RAY_BITS-1:0]  write_ray,
  input  logic [63:0]                write_data,

  // rays of the ops ahead, whose lines reach this op by bypass
  input  logic                       r_valid,
  input  logic [LOCAL_RAY_BITS-1:0]  r_local_ray,
  input  logic                       e_valid,
  input  logic [LOCAL_RAY_BITS-1:0]  e_local_ray,

  // line reads
  output logic                       read_top,
  output logic [1:0]                 read_top_bank,
  output logic [6:0]                 read_top_address,
  output logic                       read_below,
  output logic [1:0]                 read_below_bank,
  output logic [6:0]                 read_below_address
);

  logic [63:0] macro_data;
  logic [63:0] held_data;
  logic [63:0] context_data;
  logic [63:0] w_data;
  logic        c_first;

  logic        last_write_valid;
  logic [63:0] last_write_data;

  logic [2:0]  below_low;
  logic        below_exists;
  logic        bypassed;
  logic        ray_busy;

  logic        r_match;
  logic        e_match;
  logic        w_match;
  logic        last_write_match;

  // Context macro, read in stage I. An op enters C only from a valid head,
  // so the read clock needs to run only while the head is valid.
  tsc_ctx_ram u_context (
    .clk               (clk),
    .test_enable       (test_enable),
    .read_clock_enable (head_valid),
    .read_enable       (1'b1),
    .read_address      (read_ray),
    .read_data         (macro_data),
    .write_enable      (write_enable),
    .write_address     (write_ray),
    .write_data        (write_data)
  );

  // stage C register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_first <= 1'b0;
    end else begin
      c_valid <= !kill & (issue | (c_valid & !advance));
      c_first <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      c_opcode <= issue_opcode;
      c_ray_id <= issue_ray_id;
      c_local_ray <= read_ray;
      c_invalid <= issue_invalid;
      c_lane <= issue_lane;
      c_offset_a <= issue_offset_a;
      c_offset_b <= issue_offset_b;
    end
  end

  // The macro has no write-through, so the write of the cycle before the read
  // edge is kept one more cycle and bypassed here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write_valid <= 1'b0;
    end else begin
      last_write_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    last_write_data <= write_data;
  end

  // Compare the rays that the stages will hold after this edge, so that the
  // bypass selects and the read skips in C wait for no compare. An issue
  // comes only in an advancing cycle, and the late issue and freeze only
  // select among compares of flops.
  always_ff @(posedge clk) begin
    if (issue) begin
      r_match <= c_local_ray == read_ray;
      e_match <= r_local_ray == read_ray;
      w_match <= e_local_ray == read_ray;
    end else if (freeze) begin
      r_match <= r_local_ray == c_local_ray;
      e_match <= e_local_ray == c_local_ray;
      w_match <= w_local_ray == c_local_ray;
    end else begin
      r_match <= 1'b1;
      e_match <= r_local_ray == c_local_ray;
      w_match <= e_local_ray == c_local_ray;
    end
    last_write_match <= issue ? (write_ray == read_ray) : (write_ray == c_local_ray);
  end

  // bypass from W and W+1
  assign w_data = {11'd0, w_spilled, w_bit_offset, w_top_index, w_base};

  always_comb begin
    context_data = c_first ? macro_data : held_data;
    if (last_write_valid && last_write_match) begin
      context_data = last_write_data;
    end
    if (w_valid && w_match) begin
      context_data = w_data;
    end
  end

  // An op held in C keeps its bypassed context, since the macro output then
  // belongs to the next op and later writes reach it only through W.
  always_ff @(posedge clk) begin
    held_data <= context_data;
  end

  assign c_base = context_data[28:0];
  assign c_top_index = context_data[38:29];
  assign c_bit_offset = context_data[44:39];
  assign c_spilled = context_data[52:45];

  // skip reads that a bypass from E or W will replace
  assign bypassed = (r_valid & r_match) | (e_valid & e_match);

  // An idle ray's context may never have been written, since no reset clears
  // the macro, so it drives no bank read. No op on an idle ray uses its lines.
  assign ray_busy = (w_valid & w_match) ? (w_state != RAY_IDLE) : c_ray_busy;

  // bank addressing of the top line and the line below
  assign below_low = c_top_index[2:0] - 3'd1;
  assign below_exists = (c_top_index != 10'd0) & (c_top_index != {c_spilled, 2'b00});

  assign read_top = c_valid & !bypassed & ray_busy & (c_bit_offset != 6'd0);
  assign read_top_bank = c_top_index[1:0] + c_local_ray[1:0];
  assign read_top_address = {c_local_ray, c_top_index[2]};
  assign read_below = c_valid & !bypassed & ray_busy & below_exists;
  assign read_below_bank = below_low[1:0] + c_local_ray[1:0];
  assign read_below_address = {c_local_ray, below_low[2]};

endmodule
