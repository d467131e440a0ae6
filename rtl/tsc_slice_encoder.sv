// Push entry encoder
module tsc_slice_encoder
  import tsc_pkg::*;
(
  input  logic [OFFSET_BITS-1:0]      delta,
  input  logic [WIDTH_TABLE_BITS-1:0] widths,
  output logic [30:0]                 entry,
  output logic [4:0]                  size
);

  logic [OFFSET_BITS-1:0] upper [3];
  logic [OFFSET_BITS-1:0] lower [3];
  logic [2:0]             fits;
  logic [1:0]             code;
  logic [4:0]             width;
  logic [OFFSET_BITS-1:0] kept;

  // Mark, for each code, the sign bit and the bits above it; the delta fits
  // when these are all equal.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < OFFSET_BITS; i++) begin
        upper[c][i] = 6'(i + 1) >= {1'b0, widths[5*c +: 5]};
        lower[c][i] = 6'(i) < {1'b0, widths[5*c +: 5]};
      end
      fits[c] = ((delta & upper[c]) == '0) | ((delta & upper[c]) == upper[c]);
    end
  end

  // smallest code that holds the delta
  always_comb begin
    if (fits[0]) begin
      code = 2'd0;
    end else if (fits[1]) begin
      code = 2'd1;
    end else if (fits[2]) begin
      code = 2'd2;
    end else begin
      code = 2'd3;
    end
  end

  always_comb begin
    case (code)
      2'd0: begin
        width = widths[4:0];
        kept = delta & lower[0];
      end
      2'd1: begin
        width = widths[9:5];
        kept = delta & lower[1];
      end
      2'd2: begin
        width = widths[14:10];
        kept = delta & lower[2];
      end
      default: begin
        width = 5'd29;
        kept = delta;
      end
    endcase
  end

  assign entry = {kept, code};
  assign size = width + 5'd2;

endmodule
