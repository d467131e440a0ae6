// Leading one of a line
module tsc_slice_leading_one (
  input  logic [63:0] line,
  output logic [5:0]  position
);

  logic [7:0] byte_any;
  logic [2:0] byte_high [8];
  logic [2:0] top_byte;

  // Find the highest set bit of every byte and the highest non-zero byte side
  // by side, so the depth is one encoder and one byte select.
  function automatic logic [2:0] highest(input logic [7:0] bits);
    logic [2:0] index;
    index[2] = |bits[7:4];
    index[1] = index[2] ? |bits[7:6] : |bits[3:2];
    index[0] = index[2] ? (index[1] ? bits[7] : bits[5]) : (index[1] ? bits[3] : bits[1]);
    return index;
  endfunction

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      byte_any[i] = |line[8*i +: 8];
      byte_high[i] = highest(line[8*i +: 8]);
    end
  end

  assign top_byte = highest(byte_any);
  assign position = {top_byte, byte_high[top_byte]};

endmodule
