// Response lane arbiter and port register
module tsc_rsp_lane
  import tsc_pkg::*;
#(
  localparam int SOURCES = NUM_SLICES + 1
) (
  input  logic                       clk,
  input  logic                       rst_sync_n,
  input  logic                       rst_local_n,

  // answers at the head of their source, config decoder last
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
  logic [1:0]                  read_pointer;
  logic [1:0]                  write_pointer;
  logic                        head_valid;

  logic [SOURCES-1:0]          masked_request;
  logic [SOURCES-1:0]          pick_from;
  logic [2:0]                  credit_available;
  logic                        in_valid;
  logic [39:0]                 in_data;
  logic                        transfer;
  logic [1:0]                  read_next;
  logic [DEPTH-1:0]            valid_next;
  logic                        head_valid_next;
  logic                        head_config;
  logic [SOURCES-1:0]          granted_and_below;

  // step a pointer through 0, 1, 2
  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(DEPTH - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  // Round robin from the source after the last one granted. The granted
  // answer moves at this edge, and a credit per free entry keeps the port
  // register's state out of that decision.
  assign credit_available = 3'(credit) + 3'(credit_return);
  assign masked_request = request & pointer_mask;
  assign pick_from = (masked_request != '0) ? masked_request : request;

  always_comb begin
    grant = '0;
    if (credit_available != 3'd0) begin
      for (int i = SOURCES - 1; i >= 0; i--) begin
        if (pick_from[i]) begin
          grant = '0;
          grant[i] = 1'b1;
        end
      end
    end
  end

  assign granted_and_below = (grant - 1'b1) | grant;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      pointer_mask <= '1;
      credit <= 2'(DEPTH);
    end else begin
      credit <= 2'(credit_available - 3'(grant != '0));
      if (grant != '0) begin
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

  // Port FIFO in place, read by pointer. The free entry at the write
  // pointer takes the selected data in every cycle, so the grant reaches the
  // data only through the select. rsp_ready moves only the pointer and
  // the valid flags, so the port input reaches a few flops, not the data.
  assign transfer = head_valid & rsp_ready;
  assign read_next = transfer ? next_slot(read_pointer) : read_pointer;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      valid_next[e] = (in_valid && write_pointer == 2'(e)) || (entry_valid[e] && !(transfer && read_pointer == 2'(e)));
    end
    head_valid_next = valid_next[DEPTH-1];
    for (int e = 0; e < DEPTH - 1; e++) begin
      if (read_next == 2'(e)) begin
        head_valid_next = valid_next[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      entry_valid <= '0;
      entry_config <= '0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      head_valid <= 1'b0;
      credit_return <= 1'b0;
      config_sent <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      read_pointer <= read_next;
      head_valid <= head_valid_next;
      credit_return <= transfer;
      config_sent <= transfer & head_config;
      if (in_valid) begin
        write_pointer <= next_slot(write_pointer);
      end
      for (int e = 0; e < DEPTH; e++) begin
        if (in_valid && write_pointer == 2'(e)) begin
          entry_config[e] <= grant[SOURCES-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (write_pointer == 2'(e) && !entry_valid[e]) begin
        entry_data[e] <= in_data;
      end
    end
  end

  // read the head, the last entry unless the pointer names another
  always_comb begin
    rsp_data = entry_data[DEPTH-1];
    head_config = entry_config[DEPTH-1];
    for (int e = 0; e < DEPTH - 1; e++) begin
      if (read_pointer == 2'(e)) begin
        rsp_data = entry_data[e];
        head_config = entry_config[e];
      end
    end
  end

  assign rsp_valid = head_valid & rst_sync_n;

endmodule
