// L2 return bus pipeline
module tsc_bus_pipe
  import tsc_pkg::*;
(
  input  logic                bus_clk,
  input  logic                bus_rst_sync_n,
  input  logic [BUS_BITS-1:0] bus_in,
  output logic [BUS_BITS-1:0] bus_out
);

  // The first stage stands a quarter of the width from the west edge and
  // the second a quarter from the east edge.
  logic [BUS_BITS-1:0] west_stage;
  logic [BUS_BITS-1:0] east_stage;

  always_ff @(posedge bus_clk) begin
    if (!bus_rst_sync_n) begin
      west_stage <= '0;
      east_stage <= '0;
    end else begin
      west_stage <= bus_in;
      east_stage <= west_stage;
    end
  end

  assign bus_out = east_stage;

endmodule
