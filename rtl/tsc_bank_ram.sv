// Line bank, 128 x 64, single port
module tsc_bank_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic bank_clock;

  // The macro draws its clock pin's energy on every edge, enabled or not, so
  // its clock stops in the cycles that it is not enabled. It acts only on
  // enabled edges and holds nothing that resets, so the gate takes the
  // enable alone, in reset too.
  tsc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (bank_clock)
  );

  fakeram7_128x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (bank_clock),
    .ce_in   (enable)
  );

endmodule
