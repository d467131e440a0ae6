// Response queue
module tsc_slice_response (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        answer,
  input  logic [1:0]  answer_lane,
  input  logic [39:0] answer_data,
  output logic        full,
  output logic        busy,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [1:0]  rsp_lane,
  output logic [39:0] rsp_data
);

  logic [41:0] slot [2];
  logic        read_slot;
  logic        write_slot;
  logic [1:0]  count;
  logic        pending;
  logic [1:0]  level;
  logic        head;
  logic        waiting;
  logic        offered;
  logic [41:0] next_output;
  logic        output_load;
  logic        output_clock;
  logic        full_kept;

  // Every answer enters a slot, also one that goes straight to the output.
  // The entry that the output took at the last edge still counts in count
  // and is dropped here, so the slots never wait for the ready pin.
  assign level = count - {1'b0, pending};
  assign head = read_slot ^ pending;
  assign waiting = level != 2'd0;
  assign offered = waiting | answer;
  assign next_output = waiting ? slot[head] : {answer_lane, answer_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      read_slot <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      count <= level + {1'b0, answer};
      read_slot <= head;
      write_slot <= write_slot ^ answer;
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      slot[write_slot] <= {answer_lane, answer_data};
    end
  end

  // The ready pin only selects between next values worked out from flops,
  // and gates the clock of the output data, since the port leaves the slice
  // little more than a flop setup of the period.
  assign full_kept = rsp_valid & ((level == 2'd2) | ((level == 2'd1) & answer));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      pending <= 1'b0;
      full <= 1'b0;
    end else begin
      rsp_valid <= rsp_ready ? offered : (rsp_valid | offered);
      pending <= rsp_ready ? offered : (!rsp_valid & offered);
      full <= !rsp_ready & full_kept;
    end
  end

  // load the output register whenever it is empty or taken
  assign output_load = !rsp_valid | rsp_ready;

  tsc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    {rsp_lane, rsp_data} <= next_output;
  end

  assign busy = rsp_valid | (count != 2'd0);

endmodule
