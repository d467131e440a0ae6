// Response lane arbiter and port register
module tsc_rsp_lane
  import tsc_pkg::*;
#(
  localparam int SOURCES = NUM_SLICES + 1
) (
  input  logic                       clk,
  input  logic                       rst_sync_n,

  // answers that head their source after this edge, config decoder last
  input  logic [SOURCES-1:0]         request,
  input  logic [SOURCES-1:0][39:0]   source_data,
  output logic [SOURCES-1:0]         grant,

  // response port
  output logic                       rsp_valid,
  input  logic                       rsp_ready,
  output logic [39:0]                rsp_data,
  output logic                       config_sent
);

  localparam int DEPTH = 3;

  logic [SOURCES-1:0]          pointer_mask;
  logic [1:0]                  credit;
  logic                        credit_return;
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0][39:0]      entry_data;
  logic [DEPTH-1:0]            entry_config;

  logic [SOURCES-1:0]          masked_request;
  logic [SOURCES-1:0]          pick_from;
  logic [SOURCES-1:0]          grant_next;
  logic [2:0]                  credit_available;
  logic                        in_valid;
  logic [39:0]                 in_data;
  logic                        transfer;
  logic [1:0]                  count_after_pop;
  logic [SOURCES-1:0]          granted_and_below;
  logic [DEPTH:0]              shifted_valid;
  logic [DEPTH:0]              shifted_config;
  logic [DEPTH:0][39:0]        shifted_data;

  // Round robin from the source after the last one granted. The grant is
  // registered a cycle ahead of the move, and a credit per free entry keeps
  // the port register's state out of that decision.
  assign credit_available = 3'(credit) + 3'(credit_return);
  assign masked_request = request & pointer_mask;
  assign pick_from = (masked_request != '0) ? masked_request : request;

  always_comb begin
    grant_next = '0;
    if (credit_available != 3'd0) begin
      for (int i = SOURCES - 1; i >= 0; i--) begin
        if (pick_from[i]) begin
          grant_next = '0;
          grant_next[i] = 1'b1;
        end
      end
    end
  end

  assign granted_and_below = (grant_next - 1'b1) | grant_next;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      grant <= '0;
      pointer_mask <= '1;
      credit <= 2'(DEPTH);
    end else begin
      grant <= grant_next;
      credit <= 2'(credit_available - 3'(grant_next != '0));
      if (grant_next != '0) begin
        pointer_mask <= ~granted_and_below;
      end
    end
  end

  // move the granted answer
  always_comb begin
    in_valid = grant != '0;
    in_data = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (grant[i]) begin
        in_data = in_data | source_data[i];
      end
    end
  end

  // port FIFO, head drives the pins
  assign rsp_valid = entry_valid[0] & rst_sync_n;
  assign rsp_data = entry_data[0];
  assign transfer = entry_valid[0] & rsp_ready;
  assign count_after_pop = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(entry_valid[2]) - 2'(transfer);
  assign shifted_valid = {1'b0, entry_valid};
  assign shifted_config = {1'b0, entry_config};
  assign shifted_data = {40'd0, entry_data};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      entry_valid <= '0;
      entry_config <= '0;
      credit_return <= 1'b0;
      config_sent <= 1'b0;
    end else begin
      credit_return <= transfer;
      config_sent <= transfer & entry_config[0];
      for (int e = 0; e < DEPTH; e++) begin
        if (in_valid && count_after_pop == 2'(e)) begin
          entry_valid[e] <= 1'b1;
          entry_config[e] <= grant[SOURCES-1];
        end else if (transfer) begin
          entry_valid[e] <= shifted_valid[e+1];
          entry_config[e] <= shifted_config[e+1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (in_valid && count_after_pop == 2'(e)) begin
        entry_data[e] <= in_data;
      end else if (transfer) begin
        entry_data[e] <= shifted_data[e+1];
      end
    end
  end

endmodule
