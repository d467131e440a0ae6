// Refill reorder queue
module tsc_refill_rob
  import tsc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_sync_n,
  input  logic                        rst_local_n,
  input  logic                        test_enable,

  // allocation in request order
  input  logic                        alloc,
  input  logic [2:0]                  alloc_slice,
  output logic [2:0]                  tail,
  output logic [3:0]                  count,

  // L1 read answers in any order
  input  logic                        fill,
  input  logic [2:0]                  fill_entry,
  input  logic [BEAT_BITS-1:0]        fill_data,

  // refill broadcast
  output logic [NUM_SLICES-1:0]       refill_valid,
  output logic [BEAT_BITS-1:0]        refill_data
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0]                 entry_filled;
  logic [ENTRIES-1:0][2:0]            entry_slice;
  logic [ENTRIES-1:0][BEAT_BITS-1:0]  entry_data;
  logic [2:0]                         head;
  logic [NUM_SLICES-1:0]              refill_valid_q;

  logic                               deliver;

  assign deliver = entry_filled[head];

  // entry data on gated clocks, written once per read answer
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                 gated_clk;
    logic [BEAT_BITS-1:0] data;

    tsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill && fill_entry == 3'(e)),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= fill_data;
    end

    assign entry_data[e] = data;
  end

  // allocate at the tail, deliver from the head once filled
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      entry_filled <= '0;
      entry_slice <= '0;
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
      refill_valid_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (fill && fill_entry == 3'(e)) begin
          entry_filled[e] <= 1'b1;
        end else if (deliver && head == 3'(e)) begin
          entry_filled[e] <= 1'b0;
        end
        if (alloc && tail == 3'(e)) begin
          entry_slice[e] <= alloc_slice;
        end
      end
      if (alloc) begin
        tail <= tail + 3'd1;
      end
      if (deliver) begin
        head <= head + 3'd1;
      end
      count <= count + 4'(alloc) - 4'(deliver);
      for (int s = 0; s < NUM_SLICES; s++) begin
        refill_valid_q[s] <= deliver && entry_slice[head] == 3'(s);
      end
    end
  end

  // refill data register, no reset
  always_ff @(posedge clk) begin
    if (deliver) begin
      refill_data <= entry_data[head];
    end
  end

  assign refill_valid = refill_valid_q & {NUM_SLICES{rst_sync_n}};

endmodule
