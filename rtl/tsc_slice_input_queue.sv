// Slice input queue
module tsc_slice_input_queue
  import tsc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [2:0]                req_opcode,
  input  logic [RAY_ID_BITS-1:0]    req_ray_id,
  input  logic [LOCAL_RAY_BITS-1:0] req_local_ray,
  input  logic                      req_invalid,
  input  logic [1:0]                req_lane,
  input  logic [OFFSET_BITS-1:0]    req_offset_a,
  input  logic [OFFSET_BITS-1:0]    req_offset_b,

  output logic                      head_valid,
  output logic [2:0]                head_opcode,
  output logic [RAY_ID_BITS-1:0]    head_ray_id,
  output logic [LOCAL_RAY_BITS-1:0] head_local_ray,
  output logic                      head_invalid,
  output logic [1:0]                head_lane,
  output logic [OFFSET_BITS-1:0]    head_offset_a,
  output logic [OFFSET_BITS-1:0]    head_offset_b,

  input  logic                      issue,
  input  logic                      commit,
  input  logic                      rewind,
  output logic                      empty
);

  localparam int ENTRIES = 8;
  localparam int ENTRY_BITS = 3 + RAY_ID_BITS + LOCAL_RAY_BITS + 1 + 2 + 2 * OFFSET_BITS;

  // An op stays here until it leaves stage E, so a flushed op can be issued again.
  logic [3:0] write_pointer;
  logic [3:0] write_carry;
  logic [3:0] read_pointer;
  logic [3:0] retire_pointer;
  logic [3:0] retire_pointer_next;
  logic [3:0] used;
  logic       ready_q;
  logic       transfer;
  logic       room_after_transfer;
  logic       room_without_transfer;
  (* keep *) logic [3:0] write_pointer_stay;
  (* keep *) logic [3:0] write_pointer_step;
  (* keep *) logic       ready_stay;
  (* keep *) logic       ready_step;

  logic [ENTRY_BITS-1:0] entry [ENTRIES];
  logic [ENTRY_BITS-1:0] incoming;
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRIES-1:0]    entry_clock;

  assign transfer = req_valid & ready_q;
  assign retire_pointer_next = retire_pointer + {3'd0, commit};

  // Work out both cases ahead of the valid pin, so it only selects between them.
  // The retire pointer of this cycle makes the count one op too high at most.
  assign used = write_pointer - retire_pointer;
  assign room_after_transfer = used <= 4'd5;
  assign room_without_transfer = used <= 4'd6;

  // The valid pin only selects between next states worked out from flops,
  // since the input stage has little more than a flop setup of the period.
  // Step the pointer by the bits that an increment toggles, worked out from
  // the flops. The next values are kept as wires because synthesis otherwise
  // folds the valid pin back into the increment and the reset.
  assign write_carry = {&write_pointer[2:0], &write_pointer[1:0], write_pointer[0], 1'b1};
  assign write_pointer_stay = rst_n ? write_pointer : 4'd0;
  assign write_pointer_step = rst_n ? write_pointer ^ write_carry : 4'd0;
  assign ready_stay = rst_n & room_without_transfer;
  assign ready_step = rst_n & room_after_transfer;

  always_ff @(posedge clk) begin
    write_pointer <= transfer ? write_pointer_step : write_pointer_stay;
    ready_q <= transfer ? ready_step : ready_stay;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      retire_pointer <= '0;
    end else begin
      retire_pointer <= retire_pointer_next;
      if (rewind) begin
        read_pointer <= retire_pointer_next;
      end else if (issue) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  assign req_ready = ready_q;

  // Load the free entry under the write pointer every cycle; only a transfer
  // moves the pointer past it, so the pins see one flop and no enable logic.
  assign incoming = {req_opcode, req_ray_id, req_local_ray, req_invalid, req_lane, req_offset_a, req_offset_b};

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    tsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_pointer[2:0] == 3'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[i])
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clock[i]) begin
      stored <= incoming;
    end

    assign entry[i] = stored;
  end

  // head of the queue, stage I
  assign head = entry[read_pointer[2:0]];
  assign head_valid = read_pointer != write_pointer;
  assign {head_opcode, head_ray_id, head_local_ray, head_invalid, head_lane, head_offset_a, head_offset_b} = head;
  assign empty = retire_pointer == write_pointer;

endmodule
