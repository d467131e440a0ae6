// Working register and codec, stages E and W
module tsc_slice_working
  import tsc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        freeze,
  input  logic [WIDTH_TABLE_BITS-1:0] widths,
  input  logic                        enable,
  input  logic                        spill_busy,

  // from stage R
  input  logic                        r_valid,
  input  logic [2:0]                  r_opcode,
  input  logic [RAY_ID_BITS-1:0]      r_ray_id,
  input  logic [LOCAL_RAY_BITS-1:0]   r_local_ray,
  input  logic                        r_invalid,
  input  logic [1:0]                  r_lane,
  input  logic [OFFSET_BITS-1:0]      r_offset_a,
  input  logic [1:0]                  r_state,
  input  logic [OFFSET_BITS-1:0]      r_base,
  input  logic [TOP_LINE_BITS-1:0]    r_top_index,
  input  logic [BIT_OFFSET_BITS-1:0]  r_bit_offset,
  input  logic [GROUP_BITS-1:0]       r_spilled,
  input  logic [LINE_BITS-1:0]        r_top_line,
  input  logic [LINE_BITS-1:0]        r_below_line,
  input  logic [BIT_OFFSET_BITS-1:0]  r_below_offset,
  input  logic [1:0]                  r_below_status,
  input  logic [30:0]                 r_entry_a,
  input  logic [4:0]                  r_size_a,
  input  logic [30:0]                 r_entry_b,
  input  logic [4:0]                  r_size_b,

  // line below a step down
  input  logic                        live_valid,
  input  logic [LOCAL_RAY_BITS-1:0]   live_ray,
  input  logic [TOP_LINE_BITS-1:0]    live_index,
  input  logic [LINE_BITS-1:0]        live_line,
  input  logic [BIT_OFFSET_BITS-1:0]  live_offset,
  input  logic                        held_valid,
  input  logic [LOCAL_RAY_BITS-1:0]   held_ray,
  input  logic [TOP_LINE_BITS-1:0]    held_index,
  input  logic [LINE_BITS-1:0]        held_line,
  input  logic [BIT_OFFSET_BITS-1:0]  held_offset,

  // stage E
  output logic                        e_valid,
  output logic [LOCAL_RAY_BITS-1:0]   e_local_ray,
  output logic                        e_new_base_valid,
  output logic [OFFSET_BITS-1:0]      e_next_base,
  output logic                        kill,
  output logic                        commit,
  output logic                        refill_start,
  output logic                        spill_blocked,
  output logic                        answer,
  output logic [1:0]                  answer_lane,
  output logic [39:0]                 answer_data,

  // stage W
  output logic                        w_valid,
  output logic                        w_first,
  output logic [LOCAL_RAY_BITS-1:0]   w_local_ray,
  output logic [RAY_ID_BITS-1:0]      w_ray_id,
  output logic [1:0]                  w_state,
  output logic [OFFSET_BITS-1:0]      w_base,
  output logic [TOP_LINE_BITS-1:0]    w_top_index,
  output logic [BIT_OFFSET_BITS-1:0]  w_bit_offset,
  output logic [GROUP_BITS-1:0]       w_spilled,
  output logic [LINE_BITS-1:0]        w_top_line,
  output logic [LINE_BITS-1:0]        w_below_line,
  output logic [BIT_OFFSET_BITS-1:0]  w_below_offset,
  output logic [1:0]                  w_below_status,
  output logic                        w_write_top,
  output logic                        w_write_below,
  output logic                        w_window,
  output logic                        w_spill,
  output logic [GROUP_BITS-1:0]       w_spill_group,
  output logic                        w_refill,
  output logic                        w_context_change,
  output logic                        w_state_change
);

  localparam logic [1:0] BELOW_ABSENT = 2'd0;
  localparam logic [1:0] BELOW_VALID = 2'd1;
  localparam logic [1:0] BELOW_PENDING = 2'd2;

  // stage E register
  logic [2:0]                 e_opcode;
  logic [RAY_ID_BITS-1:0]     e_ray_id;
  logic                       e_invalid;
  logic [1:0]                 e_lane;
  logic [OFFSET_BITS-1:0]     e_offset_a;
  logic [1:0]                 e_state;
  logic [OFFSET_BITS-1:0]     e_base;
  logic [TOP_LINE_BITS-1:0]   e_top_index;
  logic [BIT_OFFSET_BITS-1:0] e_bit_offset;
  logic [GROUP_BITS-1:0]      e_spilled;
  logic [LINE_BITS-1:0]       e_top_line;
  logic [LINE_BITS-1:0]       e_below_line;
  logic [BIT_OFFSET_BITS-1:0] e_below_offset;
  logic [1:0]                 e_below_status;
  logic [30:0]                e_entry_a;
  logic [4:0]                 e_size_a;
  logic [30:0]                e_entry_b;
  logic [4:0]                 e_size_b;

  // working view of the ray
  logic                       loop;
  logic [1:0]                 in_state;
  logic [OFFSET_BITS-1:0]     in_base;
  logic [TOP_LINE_BITS-1:0]   in_top_index;
  logic [BIT_OFFSET_BITS-1:0] in_bit_offset;
  logic [GROUP_BITS-1:0]      in_spilled;
  logic [LINE_BITS-1:0]       in_top_line;
  logic [LINE_BITS-1:0]       in_below_line;
  logic [BIT_OFFSET_BITS-1:0] in_below_offset;
  logic [1:0]                 in_below_status;

  logic [TOP_LINE_BITS-1:0]   below_index;
  logic                       live_match;
  logic                       held_match;
  logic [LINE_BITS-1:0]       below_line;
  logic [BIT_OFFSET_BITS-1:0] below_offset;
  logic [1:0]                 below_status;

  logic is_resume;
  logic is_push1;
  logic is_push2;
  logic is_push;
  logic is_pop;
  logic is_suspend;
  logic dropped;
  logic ray_idle;
  logic ray_active;
  logic ray_suspended;

  // pop
  logic [1:0]                 pop_code;
  logic [4:0]                 pop_width;
  logic [4:0]                 pop_size;
  logic [LINE_BITS-1:0]       pop_line;
  logic [OFFSET_BITS-1:0]     pop_field;
  logic [OFFSET_BITS-1:0]     pop_kept;
  logic                       pop_sign;
  logic [OFFSET_BITS-1:0]     pop_delta;
  logic [OFFSET_BITS-1:0]     pop_offset;
  logic                       stack_empty;
  logic                       line_empties;
  logic                       step_down;
  logic                       at_lowest;
  logic [GROUP_BITS-1:0]      refill_spilled;

  // push
  logic [5:0]                 size_ab;
  logic [6:0]                 fill_a;
  logic [6:0]                 fill_ab;
  logic                       fit_a;
  logic                       fit_ab;
  logic [LINE_BITS-1:0]       entry_a;
  logic [LINE_BITS-1:0]       entry_b;
  logic [LINE_BITS-1:0]       entry_ab;
  logic [LINE_BITS-1:0]       shifted_a;
  logic [LINE_BITS-1:0]       shifted_ab;
  logic [LINE_BITS-1:0]       new_a;
  logic [LINE_BITS-1:0]       new_b;
  logic [LINE_BITS-1:0]       new_ab;
  logic                       opens;
  logic                       at_limit;
  logic [TOP_LINE_BITS-1:0]   next_index;
  logic [GROUP_BITS-1:0]      next_group;
  logic                       needs_spill;
  logic                       push_done;

  // results
  logic [1:0]                 next_state;
  logic [OFFSET_BITS-1:0]     next_base;
  logic [TOP_LINE_BITS-1:0]   next_top_index;
  logic [BIT_OFFSET_BITS-1:0] next_bit_offset;
  logic [GROUP_BITS-1:0]      next_spilled;
  logic [LINE_BITS-1:0]       next_top_line;
  logic [LINE_BITS-1:0]       next_below_line;
  logic [BIT_OFFSET_BITS-1:0] next_below_offset;
  logic [1:0]                 next_below_status;
  logic                       next_write_top;
  logic                       next_write_below;
  logic                       next_window;
  logic                       next_spill;
  logic                       next_refill;
  logic                       next_context_change;
  logic                       next_state_change;
  logic [1:0]                 answer_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else if (!freeze) begin
      e_valid <= r_valid & !kill;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      e_opcode <= r_opcode;
      e_ray_id <= r_ray_id;
      e_local_ray <= r_local_ray;
      e_invalid <= r_invalid;
      e_lane <= r_lane;
      e_offset_a <= r_offset_a;
      e_state <= r_state;
      e_base <= r_base;
      e_top_index <= r_top_index;
      e_bit_offset <= r_bit_offset;
      e_spilled <= r_spilled;
      e_top_line <= r_top_line;
      e_below_line <= r_below_line;
      e_below_offset <= r_below_offset;
      e_below_status <= r_below_status;
      e_entry_a <= r_entry_a;
      e_size_a <= r_size_a;
      e_entry_b <= r_entry_b;
      e_size_b <= r_size_b;
    end
  end

  // The op ahead on the same ray is in W: work on its result. The ray compare
  // is made a cycle early, when the op ahead is in E, to keep it off the loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop <= 1'b0;
    end else if (!freeze) begin
      loop <= e_valid & (e_local_ray == r_local_ray);
    end
  end

  assign in_state = loop ? w_state : e_state;
  assign in_base = loop ? w_base : e_base;
  assign in_top_index = loop ? w_top_index : e_top_index;
  assign in_bit_offset = loop ? w_bit_offset : e_bit_offset;
  assign in_spilled = loop ? w_spilled : e_spilled;
  assign in_top_line = loop ? w_top_line : e_top_line;
  assign in_below_line = loop ? w_below_line : e_below_line;
  assign in_below_offset = loop ? w_below_offset : e_below_offset;
  assign in_below_status = loop ? w_below_status : e_below_status;

  // fill in a line below that is still being read
  assign below_index = in_top_index - 10'd1;
  assign live_match = live_valid & (live_ray == e_local_ray) & (live_index == below_index);
  assign held_match = held_valid & (held_ray == e_local_ray) & (held_index == below_index);

  always_comb begin
    below_line = in_below_line;
    below_offset = in_below_offset;
    below_status = in_below_status;
    if (in_below_status == BELOW_PENDING && live_match) begin
      below_line = live_line;
      below_offset = live_offset;
      below_status = BELOW_VALID;
    end else if (in_below_status == BELOW_PENDING && held_match) begin
      below_line = held_line;
      below_offset = held_offset;
      below_status = BELOW_VALID;
    end
  end

  // op decode
  assign is_resume = e_opcode == OP_RESUME;
  assign is_push1 = e_opcode == OP_PUSH1;
  assign is_push2 = e_opcode == OP_PUSH2;
  assign is_push = is_push1 | is_push2;
  assign is_pop = e_opcode == OP_POP;
  assign is_suspend = e_opcode == OP_SUSPEND;
  assign dropped = e_invalid | !enable;
  assign ray_idle = in_state == RAY_IDLE;
  assign ray_active = in_state == RAY_ACTIVE;
  assign ray_suspended = in_state == RAY_SUSPENDED;

  // A resume of an idle ray sets the base that a push right behind it encodes against.
  assign e_new_base_valid = e_valid & is_resume & !dropped & ray_idle;
  assign e_next_base = next_base;

  // pop: the code in bits 1:0 gives the entry size
  assign pop_code = in_top_line[1:0];
  always_comb begin
    case (pop_code)
      2'd0: pop_width = widths[4:0];
      2'd1: pop_width = widths[9:5];
      2'd2: pop_width = widths[14:10];
      default: pop_width = 5'd29;
    endcase
  end
  assign pop_size = pop_width + 5'd2;
  assign pop_line = in_top_line >> pop_size;
  assign stack_empty = in_bit_offset == 6'd0;
  assign line_empties = in_bit_offset == {1'b0, pop_size};
  assign step_down = line_empties & (in_top_index != 10'd0);
  assign at_lowest = in_top_index == {in_spilled, 2'b00};
  assign refill_spilled = (in_spilled >= 8'd2) ? in_spilled - 8'd2 : 8'd0;

  // popped offset, outside the loop
  assign pop_field = in_top_line[30:2];
  assign pop_sign = in_top_line[{1'b0, pop_width} + 6'd1];

  always_comb begin
    for (int i = 0; i < OFFSET_BITS; i++) begin
      pop_kept[i] = (5'(i) < pop_width) ? pop_field[i] : pop_sign;
    end
  end

  assign pop_delta = pop_kept;
  assign pop_offset = in_base + pop_delta;

  // push: sizes and entries come from R, so only the shifts follow the line
  assign size_ab = {1'b0, e_size_a} + {1'b0, e_size_b};
  assign fill_a = {1'b0, in_bit_offset} + {2'b00, e_size_a};
  assign fill_ab = {1'b0, in_bit_offset} + {1'b0, size_ab};
  assign fit_a = fill_a <= 7'd63;
  assign fit_ab = fill_ab <= 7'd63;
  assign entry_a = {33'd0, e_entry_a};
  assign entry_b = {33'd0, e_entry_b};
  assign entry_ab = (entry_a << e_size_b) | entry_b;
  assign shifted_a = (in_top_line << e_size_a) | entry_a;
  assign shifted_ab = (in_top_line << size_ab) | entry_ab;
  assign new_a = (64'd1 << e_size_a) | entry_a;
  assign new_b = (64'd1 << e_size_b) | entry_b;
  assign new_ab = (64'd1 << size_ab) | entry_ab;

  assign opens = is_push1 ? !fit_a : !fit_ab;
  assign at_limit = opens & (in_top_index == 10'd1023);
  assign next_index = in_top_index + 10'd1;
  assign next_group = next_index[9:2];
  assign needs_spill = opens & (next_index[1:0] == 2'd0) & ({1'b0, in_spilled} + 9'd2 == {1'b0, next_group});
  assign push_done = e_valid & is_push & !dropped & ray_active & !at_limit;

  // A push that must spill while the spill buffer is still in use is flushed
  // and issued again once the buffer is free.
  assign spill_blocked = push_done & needs_spill & spill_busy;
  assign refill_start = e_valid & is_pop & !dropped & ray_active & !stack_empty & step_down & at_lowest & !freeze;
  assign kill = (spill_blocked & !freeze) | refill_start;
  assign commit = e_valid & !freeze & !spill_blocked;

  // op outcome
  always_comb begin
    next_state = in_state;
    next_base = in_base;
    next_top_index = in_top_index;
    next_bit_offset = in_bit_offset;
    next_spilled = in_spilled;
    next_top_line = in_top_line;
    next_below_line = below_line;
    next_below_offset = below_offset;
    next_below_status = below_status;
    next_write_top = 1'b0;
    next_write_below = 1'b0;
    next_window = 1'b0;
    next_spill = 1'b0;
    next_refill = 1'b0;
    next_context_change = 1'b0;
    next_state_change = 1'b0;
    answer_status = STATUS_ERROR;
    if (!dropped) begin
      if (is_resume && ray_idle) begin
        next_state = RAY_ACTIVE;
        next_base = e_offset_a;
        next_top_index = 10'd0;
        next_bit_offset = 6'd0;
        next_spilled = 8'd0;
        next_top_line = 64'd1;
        next_below_status = BELOW_ABSENT;
        next_context_change = 1'b1;
        next_state_change = 1'b1;
      end
      if (is_resume && ray_suspended) begin
        next_state = RAY_ACTIVE;
        next_state_change = 1'b1;
      end
      if (is_suspend && ray_active) begin
        next_state = RAY_SUSPENDED;
        next_state_change = 1'b1;
      end
      if (is_push && ray_active && !at_limit) begin
        next_context_change = 1'b1;
        next_write_top = 1'b1;
        if (!opens) begin
          next_top_line = is_push1 ? shifted_a : shifted_ab;
          next_bit_offset = is_push1 ? fill_a[5:0] : fill_ab[5:0];
        end else begin
          next_top_index = next_index;
          next_below_status = BELOW_VALID;
          if (is_push1) begin
            next_top_line = new_a;
            next_bit_offset = {1'b0, e_size_a};
            next_below_line = in_top_line;
            next_below_offset = in_bit_offset;
          end else if (fit_a) begin
            next_top_line = new_b;
            next_bit_offset = {1'b0, e_size_b};
            next_below_line = shifted_a;
            next_below_offset = fill_a[5:0];
            next_write_below = 1'b1;
          end else begin
            next_top_line = new_ab;
            next_bit_offset = size_ab;
            next_below_line = in_top_line;
            next_below_offset = in_bit_offset;
          end
          if (needs_spill) begin
            next_spill = 1'b1;
            next_spilled = next_group - 8'd1;
          end
        end
      end
      if (is_pop && ray_active && stack_empty) begin
        answer_status = STATUS_EMPTY;
        next_state = RAY_IDLE;
        next_state_change = 1'b1;
      end
      if (is_pop && ray_active && !stack_empty) begin
        answer_status = STATUS_OK;
        if (!step_down) begin
          next_top_line = pop_line;
          next_bit_offset = in_bit_offset - {1'b0, pop_size};
          next_write_top = 1'b1;
          next_context_change = 1'b1;
        end else if (at_lowest) begin
          next_top_index = below_index;
          next_spilled = refill_spilled;
          next_refill = 1'b1;
        end else begin
          next_top_index = below_index;
          next_top_line = below_line;
          next_bit_offset = below_offset;
          next_context_change = 1'b1;
          if (below_index == {in_spilled, 2'b00}) begin
            next_below_status = BELOW_ABSENT;
          end else begin
            next_below_status = BELOW_PENDING;
            next_window = 1'b1;
          end
        end
      end
    end
  end

  // answer, registered by the response queue
  assign answer = e_valid & is_pop & !freeze;
  assign answer_lane = e_lane;
  assign answer_data = {answer_status, e_ray_id, (answer_status == STATUS_OK) ? pop_offset : 29'd0};

  // stage W register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_first <= 1'b0;
    end else begin
      w_first <= !freeze;
      if (!freeze) begin
        w_valid <= e_valid & !spill_blocked;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      w_local_ray <= e_local_ray;
      w_ray_id <= e_ray_id;
      w_state <= next_state;
      w_base <= next_base;
      w_top_index <= next_top_index;
      w_bit_offset <= next_bit_offset;
      w_spilled <= next_spilled;
      w_top_line <= next_top_line;
      w_below_line <= next_below_line;
      w_below_offset <= next_below_offset;
      w_below_status <= next_below_status;
      w_write_top <= next_write_top;
      w_write_below <= next_write_below;
      w_window <= next_window;
      w_spill <= next_spill;
      w_spill_group <= next_group - 8'd2;
      w_refill <= next_refill;
      w_context_change <= next_context_change;
      w_state_change <= next_state_change;
    end
  end

endmodule
