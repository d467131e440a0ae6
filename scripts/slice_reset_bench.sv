// Slice control outputs after reset, four-state
`timescale 1ns/1ps

module slice_reset_bench;

  localparam logic [2:0] OP_RESUME = 3'd0;
  localparam logic [2:0] OP_PUSH1 = 3'd1;
  localparam logic [2:0] OP_POP = 3'd3;
  localparam int RAY_ID = 40;
  localparam int LANE = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic [2:0] req_opcode = '0;
  logic [8:0] req_ray_id = '0;
  logic [5:0] req_local_ray = '0;
  logic req_invalid = 1'b0;
  logic [1:0] req_lane = '0;
  logic [28:0] req_offset_a = '0;
  logic [28:0] req_offset_b = '0;
  logic rsp_ready = 1'b1;
  logic spill_ready = 1'b0;
  logic refill_valid = 1'b0;
  logic [255:0] refill_data = '0;
  logic ack_valid = 1'b0;
  logic [14:0] cfg_widths = {5'd20, 5'd12, 5'd6};
  logic cfg_enable = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire req_ready;
  wire rsp_valid;
  wire [1:0] rsp_lane;
  wire [39:0] rsp_data;
  wire spill_valid;
  wire spill_write;
  wire [8:0] spill_ray_id;
  wire [7:0] spill_group;
  wire [255:0] spill_data;
  wire all_idle;
  wire quiet;
  wire [7:0] scan_out;

  tsc_slice dut (.*);

  always #0.5 clk = ~clk;

  // flag any unknown control output, once checking has begun
  logic checking = 1'b0;
  int unknown_cycles = 0;
  always @(negedge clk) begin
    if (checking && $isunknown({req_ready, rsp_valid, spill_valid, all_idle, quiet})) begin
      unknown_cycles++;
      if (unknown_cycles <= 5) begin
        $error("reset: unknown control output at %0t: req_ready %b rsp_valid %b spill_valid %b all_idle %b quiet %b",
               $time, req_ready, rsp_valid, spill_valid, all_idle, quiet);
      end
    end
  end

  task automatic send(input logic [2:0] opcode, input logic [28:0] offset);
    int waited;
    @(negedge clk);
    req_valid = 1'b1;
    req_opcode = opcode;
    req_ray_id = 9'(RAY_ID);
    req_local_ray = 6'(RAY_ID / 8);
    req_lane = 2'(LANE);
    req_offset_a = offset;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (req_ready !== 1'b1 && waited < 50);
    if (req_ready !== 1'b1) $error("reset: op %0d not accepted in 50 cycles", opcode);
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic expect_answer(input logic [1:0] status, input logic [28:0] offset);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (rsp_valid !== 1'b1 && waited < 50);
    if (rsp_valid !== 1'b1) begin
      $error("reset: no answer in 50 cycles");
    end else if (rsp_data !== {status, 9'(RAY_ID), offset} || rsp_lane !== 2'(LANE)) begin
      $error("reset: answer %h on lane %b, wanted %h on lane %0d", rsp_data, rsp_lane, {status, 9'(RAY_ID), offset}, LANE);
    end else begin
      $display("reset: answer %h on lane %0d", rsp_data, LANE);
    end
  endtask

  initial begin
    $display("reset: cold reset of tsc_slice");
    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (36) @(posedge clk);
    if (req_ready !== 1'b0 || rsp_valid !== 1'b0 || spill_valid !== 1'b0 || quiet !== 1'b0 || all_idle !== 1'b1) begin
      $error("reset: in reset req_ready %b rsp_valid %b spill_valid %b quiet %b all_idle %b, wanted 0 0 0 0 1",
             req_ready, rsp_valid, spill_valid, quiet, all_idle);
    end
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    if (all_idle !== 1'b1 || quiet !== 1'b1) $error("reset: after release all_idle %b quiet %b, wanted 1 1", all_idle, quiet);

    $display("reset: resume, push and two pops on ray %0d", RAY_ID);
    send(OP_RESUME, 29'h0123456);
    send(OP_PUSH1, 29'h0123460);
    send(OP_POP, '0);
    expect_answer(2'd0, 29'h0123460);
    send(OP_POP, '0);
    expect_answer(2'd1, '0);
    repeat (20) @(posedge clk);
    if (all_idle !== 1'b1 || quiet !== 1'b1) $error("reset: after the ops all_idle %b quiet %b, wanted 1 1", all_idle, quiet);

    if (unknown_cycles == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $error("reset: %0d cycles with an unknown control output", unknown_cycles);
    end
    $finish;
  end

endmodule
