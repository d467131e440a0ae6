// Response queue
module tsc_slice_response (
  input  logic        clk,
  input  logic        rst_n,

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
  logic        waiting;
  logic [41:0] next_output;
  logic [41:0] held_output;

  // next state when the output is taken and when it is kept
  logic        valid_taken;
  logic        valid_kept;
  logic [1:0]  count_taken;
  logic [1:0]  count_kept;
  logic        read_taken;
  logic        read_kept;
  logic        write_taken;
  logic        write_kept;

  assign waiting = count != 2'd0;
  assign next_output = waiting ? slot[read_slot] : {answer_lane, answer_data};
  assign held_output = rsp_valid ? {rsp_lane, rsp_data} : next_output;

  // Work out both outcomes of the output handshake, so rsp_ready only selects
  // between them in front of the flops. An empty output takes the next answer
  // either way.
  assign valid_taken = rst_n & (waiting | answer);
  assign valid_kept = rst_n & (rsp_valid | waiting | answer);
  assign count_taken = rst_n ? count + {1'b0, answer & waiting} - {1'b0, waiting} : 2'd0;
  assign count_kept = rst_n ? (rsp_valid ? count + {1'b0, answer} : count + {1'b0, answer & waiting} - {1'b0, waiting}) : 2'd0;
  assign read_taken = rst_n & (read_slot ^ waiting);
  assign read_kept = rst_n & (read_slot ^ (waiting & !rsp_valid));
  assign write_taken = rst_n & (write_slot ^ (answer & waiting));
  assign write_kept = rst_n & (write_slot ^ (answer & (waiting | rsp_valid)));

  always_ff @(posedge clk) begin
    rsp_valid <= rsp_ready ? valid_taken : valid_kept;
    count <= rsp_ready ? count_taken : count_kept;
    read_slot <= rsp_ready ? read_taken : read_kept;
    write_slot <= rsp_ready ? write_taken : write_kept;
    {rsp_lane, rsp_data} <= rsp_ready ? next_output : held_output;
  end

  // Every answer is written into the free slot, so the slots never wait for the pin.
  always_ff @(posedge clk) begin
    if (answer) begin
      slot[write_slot] <= {answer_lane, answer_data};
    end
  end

  // Stage E stops while both slots are taken.
  assign full = count == 2'd2;
  assign busy = rsp_valid | (count != 2'd0);

endmodule
