// Spill and refill controller
module tsc_slice_spill
  import tsc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  // spill of a group, read in the first cycle of W
  input  logic                        spill_start,
  input  logic [LOCAL_RAY_BITS-1:0]   start_ray,
  input  logic [RAY_ID_BITS-1:0]      start_ray_id,
  input  logic [GROUP_BITS-1:0]       start_group,
  input  logic [3:0]                  spill_hit,
  input  logic [BEAT_BITS-1:0]        buffer_lines,
  input  logic [BEAT_BITS-1:0]        bank_data,
  output logic                        spill_busy,

  // refill after a pop empties the lowest resident line
  input  logic                        refill_start,
  input  logic                        refill_capture,
  input  logic [OFFSET_BITS-1:0]      capture_base,
  input  logic [TOP_LINE_BITS-1:0]    capture_top_index,
  input  logic [GROUP_BITS-1:0]       capture_spilled,
  input  logic                        pipeline_busy,
  input  logic                        buffers_empty,
  output logic                        refill_active,
  output logic                        refill_write,
  output logic [6:0]                  refill_address,
  output logic [BEAT_BITS-1:0]        refill_lines,
  output logic                        context_write,
  output logic [LOCAL_RAY_BITS-1:0]   context_ray,
  output logic [63:0]                 context_data,
  output logic                        busy,

  // L1 arbiter port
  output logic                        request_valid,
  input  logic                        spill_ready,
  output logic                        spill_write,
  output logic [RAY_ID_BITS-1:0]      spill_ray_id,
  output logic [GROUP_BITS-1:0]       spill_group,
  output logic [BEAT_BITS-1:0]        spill_data,
  input  logic                        refill_valid,
  input  logic [BEAT_BITS-1:0]        refill_data,
  input  logic                        acknowledge
);

  // spill
  logic [1:0]                spill_rotation;
  logic [RAY_ID_BITS-1:0]    spill_id;
  logic [GROUP_BITS-1:0]     spill_number;
  logic [3:0]                in_flight;
  logic                      capturing;
  logic                      data_ready;
  logic [3:0]                quarter_enable;
  logic [3:0]                quarter_clock;
  logic [LINE_BITS-1:0]      quarter_next [4];
  logic [1:0]                outstanding;
  logic [1:0]                outstanding_next;
  logic                      sent;
  logic                      send_write;
  logic                      send_read;
  logic                      send_second;
  logic                      write_sent;
  logic                      clear_data;

  // refill
  logic                      refill_waiting;
  logic                      second_read;
  logic                      two_groups;
  logic                      beat_arrived;
  logic                      beat_clock;
  logic [BEAT_BITS-1:0]      beat;
  logic                      beat_count;
  logic [LOCAL_RAY_BITS-1:0] refill_ray;
  logic [RAY_ID_BITS-1:0]    refill_id;
  logic [OFFSET_BITS-1:0]    refill_base;
  logic [TOP_LINE_BITS-1:0]  refill_top_index;
  logic [GROUP_BITS-1:0]     refill_spilled;
  logic [GROUP_BITS-1:0]     first_group;
  logic                      beat_parity;
  logic [BIT_OFFSET_BITS-1:0] top_offset;

  // Count a write one cycle after it leaves, so spill_ready only reaches a flop;
  // the decisions below add the write still being counted.
  assign sent = request_valid & spill_ready;
  assign outstanding_next = outstanding + {1'b0, write_sent} - {1'b0, acknowledge};

  // capture of the group: buffer hits at once, bank reads one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 4'd0;
      capturing <= 1'b0;
    end else begin
      in_flight <= spill_start ? ~spill_hit : 4'd0;
      capturing <= spill_start;
    end
  end

  always_ff @(posedge clk) begin
    if (spill_start) begin
      spill_rotation <= start_ray[1:0];
      spill_id <= start_ray_id;
      spill_number <= start_group;
    end
  end

  // Quarter j of the beat is line 4g + j, which sits in bank (j + ray) mod 4.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [1:0] start_bank;
      logic [1:0] read_bank;
      start_bank = 2'(j) + start_ray[1:0];
      read_bank = 2'(j) + spill_rotation;
      quarter_enable[j] = clear_data | (spill_start & spill_hit[start_bank]) | in_flight[read_bank];
      if (clear_data) begin
        quarter_next[j] = '0;
      end else if (spill_start) begin
        quarter_next[j] = buffer_lines[64*start_bank +: 64];
      end else begin
        quarter_next[j] = bank_data[64*read_bank +: 64];
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_quarter
    tsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (quarter_enable[j]),
      .test_enable (test_enable),
      .gated_clk   (quarter_clock[j])
    );

    logic [LINE_BITS-1:0] stored;

    always_ff @(posedge quarter_clock[j]) begin
      stored <= quarter_next[j];
    end

    assign spill_data[64*j +: 64] = stored;
  end

  // Writes go first, at most two unacknowledged; a refill read waits until
  // every write of the slice is acknowledged and every buffer has drained.
  assign send_write = data_ready & !request_valid & (outstanding_next != 2'd2);
  assign send_read = refill_waiting & !capturing & !data_ready & !request_valid & (outstanding == 2'd0) & !write_sent & buffers_empty & !pipeline_busy;
  assign send_second = second_read & !request_valid;
  assign clear_data = send_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_ready <= 1'b0;
      request_valid <= 1'b0;
      write_sent <= 1'b0;
      outstanding <= 2'd0;
      second_read <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      write_sent <= sent & spill_write;
      if (capturing) begin
        data_ready <= 1'b1;
      end else if (send_write) begin
        data_ready <= 1'b0;
      end
      request_valid <= send_write | send_read | send_second | (request_valid & !spill_ready);
      if (send_read) begin
        second_read <= two_groups;
      end else if (send_second) begin
        second_read <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_write) begin
      spill_write <= 1'b1;
      spill_ray_id <= spill_id;
      spill_group <= spill_number;
    end else if (send_read) begin
      spill_write <= 1'b0;
      spill_ray_id <= refill_id;
      spill_group <= first_group;
    end else if (send_second) begin
      spill_group <= first_group - 8'd1;
    end
  end

  assign spill_busy = capturing | data_ready | (request_valid & spill_write);

  // refill bookkeeping, taken from W when the pop leaves E
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_active <= 1'b0;
      refill_waiting <= 1'b0;
      beat_count <= 1'b0;
    end else begin
      if (refill_start) begin
        refill_active <= 1'b1;
      end else if (refill_write && (beat_count || !two_groups)) begin
        refill_active <= 1'b0;
      end
      if (refill_capture) begin
        refill_waiting <= 1'b1;
      end else if (send_read) begin
        refill_waiting <= 1'b0;
      end
      if (refill_capture) begin
        beat_count <= 1'b0;
      end else if (refill_write) begin
        beat_count <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill_capture) begin
      refill_ray <= start_ray;
      refill_id <= start_ray_id;
      refill_base <= capture_base;
      refill_top_index <= capture_top_index;
      refill_spilled <= capture_spilled;
    end
  end

  // the first group read is the one holding the new top line
  assign first_group = refill_top_index[9:2];
  assign two_groups = first_group != 8'd0;

  // refill beats, registered at the pins and written to all banks next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_arrived <= 1'b0;
    end else begin
      beat_arrived <= refill_valid;
    end
  end

  tsc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (refill_valid),
    .test_enable (test_enable),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat <= refill_data;
  end

  assign refill_write = beat_arrived;
  assign beat_parity = first_group[0] ^ beat_count;
  assign refill_address = {refill_ray, beat_parity};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] line;
      line = 2'(k) - refill_ray[1:0];
      refill_lines[64*k +: 64] = beat[64*line +: 64];
    end
  end

  // The first beat holds the new top line, whose sentinel gives the bit offset.
  tsc_slice_leading_one u_top_offset (
    .line     (beat[255:192]),
    .position (top_offset)
  );

  assign context_write = beat_arrived & !beat_count;
  assign context_ray = refill_ray;
  assign context_data = {11'd0, refill_spilled, top_offset, refill_top_index, refill_base};

  assign busy = spill_busy | request_valid | write_sent | (outstanding != 2'd0) | refill_active;

endmodule
