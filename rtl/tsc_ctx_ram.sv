// Ray context, 64 x 64, one read and one write port
module tsc_ctx_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_clock_enable,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clock;
  logic write_clock;

  // Each port's clock stops while the port has nothing to do, since the
  // macro draws its clock pins' energy on every edge. A read data word is
  // used only after an edge with the read clock enabled, and holds
  // otherwise. The macro holds nothing that resets, so neither gate opens
  // for the reset.
  tsc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  tsc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
