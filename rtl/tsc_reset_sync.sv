// Reset synchronizer
module tsc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;

  // Both edges pass two flops, so the domain enters and leaves reset on a
  // clock edge and no handshake output switches inside a neighbour's setup
  // window. These flops stay out of the scan chains.
  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
  end

  assign rst_sync_n = stage2_n;

endmodule
