// Top control outputs after reset, four-state
`timescale 1ns/1ps

module top_reset_bench;

  localparam logic [2:0] OP_RESUME = 3'd0;
  localparam logic [2:0] OP_PUSH1 = 3'd1;
  localparam logic [2:0] OP_POP = 3'd3;
  localparam int RAY_ID = 3;

  logic clk = 1'b0;
  logic bus_clk = 1'b0;
  logic rst_n = 1'b0;
  logic bus_rst_n = 1'b0;
  logic op0_valid = 1'b0;
  logic op1_valid = 1'b0;
  logic op2_valid = 1'b0;
  logic op3_valid = 1'b0;
  logic [79:0] op0_data = '0;
  logic [79:0] op1_data = '0;
  logic [79:0] op2_data = '0;
  logic [79:0] op3_data = '0;
  logic rsp0_ready = 1'b1;
  logic rsp1_ready = 1'b1;
  logic rsp2_ready = 1'b1;
  logic rsp3_ready = 1'b1;
  logic l1_req_ready = 1'b1;
  logic l1_rsp_valid = 1'b0;
  logic [5:0] l1_rsp_tag = '0;
  logic [255:0] l1_rsp_data = '0;
  logic [287:0] bus_in = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [89:0] scan_in = '0;
  wire op0_ready;
  wire op1_ready;
  wire op2_ready;
  wire op3_ready;
  wire rsp0_valid;
  wire rsp1_valid;
  wire rsp2_valid;
  wire rsp3_valid;
  wire [39:0] rsp0_data;
  wire [39:0] rsp1_data;
  wire [39:0] rsp2_data;
  wire [39:0] rsp3_data;
  wire l1_req_valid;
  wire l1_req_write;
  wire [34:0] l1_req_addr;
  wire [5:0] l1_req_tag;
  wire [255:0] l1_req_data;
  wire l1_rsp_ready;
  wire [287:0] bus_out;
  wire [89:0] scan_out;

  tsc_top dut (.*);

  always #0.5 clk = ~clk;
  always #0.625 bus_clk = ~bus_clk;

  wire [9:0] control = {op0_ready, op1_ready, op2_ready, op3_ready, rsp0_valid, rsp1_valid, rsp2_valid, rsp3_valid,
                        l1_req_valid, l1_rsp_ready};

  // flag any unknown control output, and an unknown bus once it is out of reset
  logic checking = 1'b0;
  logic bus_checking = 1'b0;
  int unknown_cycles = 0;
  always @(negedge clk) begin
    if (checking && $isunknown(control)) begin
      unknown_cycles++;
      if (unknown_cycles <= 5) $error("reset: unknown control output at %0t: %b", $time, control);
    end
  end
  always @(negedge bus_clk) begin
    if (bus_checking && $isunknown(bus_out)) begin
      unknown_cycles++;
      if (unknown_cycles <= 5) $error("reset: unknown bus_out at %0t", $time);
    end
  end

  task automatic send(input logic [2:0] opcode, input logic [28:0] offset);
    int waited;
    @(negedge clk);
    op0_valid = 1'b1;
    op0_data = {opcode, 9'(RAY_ID), 10'd0, 29'd0, offset};
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (op0_ready !== 1'b1 && waited < 50);
    if (op0_ready !== 1'b1) $error("reset: op %0d not accepted in 50 cycles", opcode);
    @(negedge clk);
    op0_valid = 1'b0;
  endtask

  task automatic expect_answer(input logic [1:0] status, input logic [28:0] offset);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (rsp0_valid !== 1'b1 && waited < 50);
    if (rsp0_valid !== 1'b1) begin
      $error("reset: no answer on lane 0 in 50 cycles");
    end else if (rsp0_data !== {status, 9'(RAY_ID), offset}) begin
      $error("reset: answer %h, wanted %h", rsp0_data, {status, 9'(RAY_ID), offset});
    end else begin
      $display("reset: answer %h on lane 0", rsp0_data);
    end
  endtask

  initial begin
    $display("reset: cold core reset and bus reset of tsc_top");
    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (36) @(posedge clk);
    if (control !== 10'b0) $error("reset: control outputs %b in reset, wanted all 0", control);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge bus_clk);
    bus_rst_n = 1'b1;
    repeat (4) @(posedge bus_clk);
    bus_checking = 1'b1;
    repeat (20) @(posedge clk);

    $display("reset: resume, push and two pops on ray %0d", RAY_ID);
    send(OP_RESUME, 29'h0000100);
    send(OP_PUSH1, 29'h0000222);
    send(OP_POP, '0);
    expect_answer(2'd0, 29'h0000222);
    send(OP_POP, '0);
    expect_answer(2'd1, '0);
    repeat (20) @(posedge clk);

    if (unknown_cycles == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $error("reset: %0d cycles with an unknown output", unknown_cycles);
    end
    $finish;
  end

endmodule
