// Slice answer receive buffer
module tsc_rsp_buffer (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        rst_local_n,

  // slice boundary
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [1:0]  in_lane,
  input  logic [39:0] in_data,

  // to the lane arbiters
  input  logic        pop,
  output logic        head_valid,
  output logic [1:0]  head_lane,
  output logic [39:0] head_data
);

  logic        ready_q;
  logic        skid_valid;
  logic [1:0]  skid_lane;
  logic [39:0] skid_data;
  logic        transfer;
  logic        load_head;
  logic        load_skid;

  assign in_ready = ready_q & rst_sync_n;
  assign transfer = in_valid & ready_q;

  // head from the skid slot or the boundary, else fill the skid slot
  assign load_head = transfer & (pop ? !skid_valid : !head_valid);
  assign load_skid = transfer & !load_head;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
      head_lane <= 2'd0;
      skid_lane <= 2'd0;
    end else begin
      if (pop && skid_valid) begin
        head_valid <= 1'b1;
        head_lane <= skid_lane;
      end else if (load_head) begin
        head_valid <= 1'b1;
        head_lane <= in_lane;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
      if (load_skid) begin
        skid_valid <= 1'b1;
        skid_lane <= in_lane;
      end else if (pop) begin
        skid_valid <= 1'b0;
      end
      ready_q <= !(load_skid || (skid_valid && !pop));
    end
  end

  // answer data, no reset
  always_ff @(posedge clk) begin
    if (pop && skid_valid) begin
      head_data <= skid_data;
    end else if (load_head) begin
      head_data <= in_data;
    end
    if (load_skid) begin
      skid_data <= in_data;
    end
  end

endmodule
