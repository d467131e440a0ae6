// Configuration decoder
module tsc_cfg_decode
  import tsc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_local_n,

  // config op from the request crossbar
  input  logic                        op_valid,
  input  logic [1:0]                  op_target,
  input  logic [34:0]                 op_value,
  input  logic [1:0]                  op_lane,
  output logic                        busy,

  // slice status
  input  logic [NUM_SLICES-1:0]       slice_drained,
  input  logic [NUM_SLICES-1:0]       slice_idle,

  // registers
  output logic [WIDTH_TABLE_BITS-1:0] widths,
  output logic [L1_ADDR_BITS-1:0]     spill_base,
  output logic [NUM_SLICES-1:0]       enables,

  // answer to the response crossbar
  output logic                        answer_valid,
  output logic [1:0]                  answer_lane,
  output logic [39:0]                 answer_data,
  input  logic                        answer_taken,
  input  logic                        answer_done
);

  // Drained flags are registered a cycle after the queue state that they
  // describe, so the decoder wants them on for several cycles in a row.
  localparam logic [2:0] DRAINED_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_ANSWER,
    STATE_WAIT
  } state_t;

  state_t      state;
  logic [1:0]  target;
  logic [34:0] value;
  logic [2:0]  drained_count;
  logic        write_done;

  logic        all_drained;
  logic        all_idle;
  logic [4:0]  width0;
  logic [4:0]  width1;
  logic [4:0]  width2;
  logic        widths_legal;
  logic        disable_legal;
  logic        enable_any;
  logic        allowed;

  // Config target 3 reads the registers back (interface, "Configuration
  // registers"). Only the decoder uses the read target, so the constant
  // stands here rather than in the package, which the slice reads too.
  localparam logic [1:0] CFG_READ = 2'd3;
  logic        read_legal;
  logic [55:0] read_word;
  logic [7:0]  read_byte;

  assign all_drained = &slice_drained;
  assign all_idle = &slice_idle;
  assign width0 = value[4:0];
  assign width1 = value[9:5];
  assign width2 = value[14:10];
  assign widths_legal = width0 >= 5'd1 && width0 < width1 && width1 < width2 && width2 <= 5'd28;

  // refuse to disable a slice that holds a ray that is not idle
  always_comb begin
    disable_legal = 1'b1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!value[s] && !slice_idle[s]) begin
        disable_legal = 1'b0;
      end
    end
  end

  // refuse a write that leaves no slice enabled
  assign enable_any = |value[NUM_SLICES-1:0];

  // check the write against its rule
  always_comb begin
    case (target)
      CFG_WIDTHS: allowed = widths_legal & all_idle;
      CFG_SPILL_BASE: allowed = all_idle;
      CFG_ENABLES: allowed = disable_legal & enable_any;
      default: allowed = 1'b0;
    endcase
  end

  // The registers read as one word, width table lowest, and a read returns
  // the byte that value bits 2:0 select. Select 7 is refused.
  assign read_legal = target == CFG_READ && value[2:0] != 3'd7;
  assign read_word = 56'({enables, spill_base[L1_ADDR_BITS-1:5], widths});

  always_comb begin
    read_byte = 8'd0;
    if (target == CFG_READ) begin
      case (value[2:0])
        3'd0: read_byte = read_word[7:0];
        3'd1: read_byte = read_word[15:8];
        3'd2: read_byte = read_word[23:16];
        3'd3: read_byte = read_word[31:24];
        3'd4: read_byte = read_word[39:32];
        3'd5: read_byte = read_word[47:40];
        3'd6: read_byte = read_word[55:48];
        default: read_byte = 8'd0;
      endcase
    end
  end

  // sequence one config op
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      state <= STATE_IDLE;
      drained_count <= 3'd0;
      write_done <= 1'b0;
      widths <= WIDTHS_RESET;
      spill_base <= SPILL_BASE_RESET;
      enables <= '1;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (op_valid) begin
            state <= STATE_DRAIN;
            drained_count <= 3'd0;
          end
        end
        STATE_DRAIN: begin
          if (!all_drained) begin
            drained_count <= 3'd0;
          end else if (drained_count != DRAINED_CYCLES) begin
            drained_count <= drained_count + 3'd1;
          end else begin
            state <= STATE_ANSWER;
            write_done <= allowed | read_legal;
            if (allowed && target == CFG_WIDTHS) begin
              widths <= value[WIDTH_TABLE_BITS-1:0];
            end
            if (allowed && target == CFG_SPILL_BASE) begin
              spill_base <= {value[L1_ADDR_BITS-1:5], 5'd0};
            end
            if (allowed && target == CFG_ENABLES) begin
              enables <= value[NUM_SLICES-1:0];
            end
          end
        end
        STATE_ANSWER: begin
          if (answer_taken) begin
            state <= STATE_WAIT;
          end
        end
        default: begin
          if (answer_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // op fields, no reset
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && op_valid) begin
      target <= op_target;
      value <= op_value;
      answer_lane <= op_lane;
    end
  end

  assign busy = state != STATE_IDLE;
  assign answer_valid = state == STATE_ANSWER;
  assign answer_data = {STATUS_CONFIG, 9'd0, 18'd0, read_byte, target, write_done};

endmodule
