// Hogback-TSC slice
module tsc_slice
  import tsc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  input  logic                        req_valid,
  output logic                        req_ready,
  input  logic [2:0]                  req_opcode,
  input  logic [RAY_ID_BITS-1:0]      req_ray_id,
  input  logic [LOCAL_RAY_BITS-1:0]   req_local_ray,
  input  logic                        req_invalid,
  input  logic [1:0]                  req_lane,
  input  logic [OFFSET_BITS-1:0]      req_offset_a,
  input  logic [OFFSET_BITS-1:0]      req_offset_b,

  output logic                        rsp_valid,
  input  logic                        rsp_ready,
  output logic [1:0]                  rsp_lane,
  output logic [39:0]                 rsp_data,

  output logic                        spill_valid,
  input  logic                        spill_ready,
  output logic                        spill_write,
  output logic [RAY_ID_BITS-1:0]      spill_ray_id,
  output logic [GROUP_BITS-1:0]       spill_group,
  output logic [BEAT_BITS-1:0]        spill_data,
  input  logic                        refill_valid,
  input  logic [BEAT_BITS-1:0]        refill_data,
  input  logic                        ack_valid,

  input  logic [WIDTH_TABLE_BITS-1:0] cfg_widths,
  input  logic                        cfg_enable,
  output logic                        all_idle,
  output logic                        quiet
);

  logic rst_sync_n;
  logic test_enable;

  logic [WIDTH_TABLE_BITS-1:0] widths;
  logic enable;
  logic acknowledge;

  // input queue and stage I
  logic                      queue_ready;
  logic                      head_valid;
  logic [2:0]                head_opcode;
  logic [RAY_ID_BITS-1:0]    head_ray_id;
  logic [LOCAL_RAY_BITS-1:0] head_local_ray;
  logic                      head_invalid;
  logic [1:0]                head_lane;
  logic [OFFSET_BITS-1:0]    head_offset_a;
  logic [OFFSET_BITS-1:0]    head_offset_b;
  logic                      queue_empty;

  // pipeline control
  logic freeze;
  logic issue;
  logic c_advance;
  logic kill;
  logic commit;
  logic refill_start;
  logic spill_blocked;
  logic spill_wait;
  logic spill_busy;
  logic spill_pending;
  logic read_conflict;
  logic freeze_conflict;
  logic response_full;
  logic response_busy;
  logic controller_busy;
  logic refill_active;
  logic last_w_valid;

  // stage C
  logic                       c_valid;
  logic [2:0]                 c_opcode;
  logic [RAY_ID_BITS-1:0]     c_ray_id;
  logic [LOCAL_RAY_BITS-1:0]  c_local_ray;
  logic                       c_invalid;
  logic [1:0]                 c_lane;
  logic [OFFSET_BITS-1:0]     c_offset_a;
  logic [OFFSET_BITS-1:0]     c_offset_b;
  logic [OFFSET_BITS-1:0]     c_base;
  logic [TOP_LINE_BITS-1:0]   c_top_index;
  logic [BIT_OFFSET_BITS-1:0] c_bit_offset;
  logic [GROUP_BITS-1:0]      c_spilled;
  logic                       read_top;
  logic [1:0]                 read_top_bank;
  logic [6:0]                 read_top_address;
  logic                       read_below;
  logic [1:0]                 read_below_bank;
  logic [6:0]                 read_below_address;

  // context writes
  logic                      context_write;
  logic [LOCAL_RAY_BITS-1:0] context_write_ray;
  logic [63:0]               context_write_data;
  logic                      refill_context_write;
  logic [LOCAL_RAY_BITS-1:0] refill_context_ray;
  logic [63:0]               refill_context_data;

  // stage R
  logic                       r_valid;
  logic [2:0]                 r_opcode;
  logic [RAY_ID_BITS-1:0]     r_ray_id;
  logic [LOCAL_RAY_BITS-1:0]  r_local_ray;
  logic                       r_invalid;
  logic [1:0]                 r_lane;
  logic [OFFSET_BITS-1:0]     r_offset_a;
  logic [1:0]                 r_state;
  logic [OFFSET_BITS-1:0]     r_base;
  logic [TOP_LINE_BITS-1:0]   r_top_index;
  logic [BIT_OFFSET_BITS-1:0] r_bit_offset;
  logic [GROUP_BITS-1:0]      r_spilled;
  logic [LINE_BITS-1:0]       r_top_line;
  logic [LINE_BITS-1:0]       r_below_line;
  logic [BIT_OFFSET_BITS-1:0] r_below_offset;
  logic [1:0]                 r_below_status;
  logic [30:0]                r_entry_a;
  logic [4:0]                 r_size_a;
  logic [30:0]                r_entry_b;
  logic [4:0]                 r_size_b;
  logic [LOCAL_RAY_BITS-1:0]  state_ray;
  logic [1:0]                 flop_state;
  logic                       c_ray_busy;

  // stage E
  logic                       e_valid;
  logic [LOCAL_RAY_BITS-1:0]  e_local_ray;
  logic                       e_new_base_valid;
  logic [OFFSET_BITS-1:0]     e_next_base;
  logic                       answer;
  logic [1:0]                 answer_lane;
  logic [39:0]                answer_data;

  // stage W
  logic                       w_valid;
  logic                       w_first;
  logic [LOCAL_RAY_BITS-1:0]  w_local_ray;
  logic [RAY_ID_BITS-1:0]     w_ray_id;
  logic [1:0]                 w_state;
  logic [OFFSET_BITS-1:0]     w_base;
  logic [TOP_LINE_BITS-1:0]   w_top_index;
  logic [BIT_OFFSET_BITS-1:0] w_bit_offset;
  logic [GROUP_BITS-1:0]      w_spilled;
  logic [LINE_BITS-1:0]       w_top_line;
  logic [LINE_BITS-1:0]       w_below_line;
  logic [BIT_OFFSET_BITS-1:0] w_below_offset;
  logic [1:0]                 w_below_status;
  logic                       w_write_top;
  logic                       w_write_below;
  logic                       w_window;
  logic                       w_spill;
  logic [GROUP_BITS-1:0]      w_spill_group;
  logic                       w_refill;
  logic                       w_context_change;
  logic                       w_state_change;

  // banks
  logic [BEAT_BITS-1:0]        bank_data;
  logic [3:0]                  buffer_valid;
  logic [4*LOCAL_RAY_BITS-1:0] buffer_rays;
  logic [4*TOP_LINE_BITS-1:0]  buffer_indexes;
  logic [BEAT_BITS-1:0]        buffer_lines;
  logic                        buffers_empty;
  logic [3:0]                  spill_hit;
  logic                        refill_write;
  logic [6:0]                  refill_address;
  logic [BEAT_BITS-1:0]        refill_lines;
  logic                        live_valid;
  logic [LOCAL_RAY_BITS-1:0]   live_ray;
  logic [TOP_LINE_BITS-1:0]    live_index;
  logic [LINE_BITS-1:0]        live_line;
  logic [BIT_OFFSET_BITS-1:0]  live_offset;
  logic                        held_valid;
  logic [LOCAL_RAY_BITS-1:0]   held_ray;
  logic [TOP_LINE_BITS-1:0]    held_index;
  logic [LINE_BITS-1:0]        held_line;
  logic [BIT_OFFSET_BITS-1:0]  held_offset;

  // outputs before the reset gate
  logic ready_q;
  logic idle_inside;
  logic response_valid;
  logic request_valid;

  // reset and test
  tsc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  assign test_enable = scan_en | test_mode;
  assign scan_out = '0;

  // register the configuration and the acknowledgements at the pins
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      widths <= WIDTHS_RESET;
      enable <= 1'b1;
      acknowledge <= 1'b0;
    end else begin
      widths <= cfg_widths;
      enable <= cfg_enable;
      acknowledge <= ack_valid;
    end
  end

  // Stall 5 freezes every stage while the response queue is full, and a push
  // whose drain would overwrite its own spill group waits one cycle.
  assign freeze = response_full | freeze_conflict;
  assign c_advance = c_valid & !freeze & !read_conflict;
  assign issue = head_valid & !refill_active & !spill_wait & !freeze & (!c_valid | c_advance);
  assign spill_pending = spill_busy | (w_valid & w_spill);

  // A push flushed for a busy spill buffer is issued again once it is free.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      spill_wait <= 1'b0;
      last_w_valid <= 1'b0;
    end else begin
      if (spill_blocked && !freeze) begin
        spill_wait <= 1'b1;
      end else if (!spill_pending) begin
        spill_wait <= 1'b0;
      end
      last_w_valid <= w_valid & !freeze;
    end
  end

  tsc_slice_input_queue u_input_queue (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .test_enable    (test_enable),
    .req_valid      (req_valid),
    .req_ready      (queue_ready),
    .req_opcode     (req_opcode),
    .req_ray_id     (req_ray_id),
    .req_local_ray  (req_local_ray),
    .req_invalid    (req_invalid),
    .req_lane       (req_lane),
    .req_offset_a   (req_offset_a),
    .req_offset_b   (req_offset_b),
    .head_valid     (head_valid),
    .head_opcode    (head_opcode),
    .head_ray_id    (head_ray_id),
    .head_local_ray (head_local_ray),
    .head_invalid   (head_invalid),
    .head_lane      (head_lane),
    .head_offset_a  (head_offset_a),
    .head_offset_b  (head_offset_b),
    .issue          (issue),
    .commit         (commit),
    .rewind         (kill),
    .empty          (queue_empty)
  );

  assign ready_q = queue_ready;

  // context writes, a refill first
  assign context_write = refill_context_write | (w_valid & !freeze & w_context_change);
  assign context_write_ray = refill_context_write ? refill_context_ray : w_local_ray;
  assign context_write_data = refill_context_write ? refill_context_data : {11'd0, w_spilled, w_bit_offset, w_top_index, w_base};

  tsc_slice_context u_context (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .test_enable        (test_enable),
    .head_valid         (head_valid),
    .freeze             (freeze),
    .read_ray           (head_local_ray),
    .issue              (issue),
    .issue_opcode       (head_opcode),
    .issue_ray_id       (head_ray_id),
    .issue_invalid      (head_invalid),
    .issue_lane         (head_lane),
    .issue_offset_a     (head_offset_a),
    .issue_offset_b     (head_offset_b),
    .advance            (c_advance),
    .kill               (kill),
    .c_valid            (c_valid),
    .c_opcode           (c_opcode),
    .c_ray_id           (c_ray_id),
    .c_local_ray        (c_local_ray),
    .c_invalid          (c_invalid),
    .c_lane             (c_lane),
    .c_offset_a         (c_offset_a),
    .c_offset_b         (c_offset_b),
    .c_base             (c_base),
    .c_top_index        (c_top_index),
    .c_bit_offset       (c_bit_offset),
    .c_spilled          (c_spilled),
    .w_valid            (w_valid),
    .w_local_ray        (w_local_ray),
    .w_base             (w_base),
    .w_top_index        (w_top_index),
    .w_bit_offset       (w_bit_offset),
    .w_spilled          (w_spilled),
    .w_state            (w_state),
    .c_ray_busy         (c_ray_busy),
    .write_enable       (context_write),
    .write_ray          (context_write_ray),
    .write_data         (context_write_data),
    .r_valid            (r_valid),
    .r_local_ray        (r_local_ray),
    .e_valid            (e_valid),
    .e_local_ray        (e_local_ray),
    .read_top           (read_top),
    .read_top_bank      (read_top_bank),
    .read_top_address   (read_top_address),
    .read_below         (read_below),
    .read_below_bank    (read_below_bank),
    .read_below_address (read_below_address)
  );

  tsc_slice_line_banks u_line_banks (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .test_enable        (test_enable),
    .freeze             (freeze),
    .read_top           (read_top),
    .read_top_bank      (read_top_bank),
    .read_top_address   (read_top_address),
    .read_below         (read_below),
    .read_below_bank    (read_below_bank),
    .read_below_address (read_below_address),
    .read_go            (c_advance),
    .read_conflict      (read_conflict),
    .w_valid            (w_valid),
    .w_first            (w_first),
    .w_local_ray        (w_local_ray),
    .w_top_index        (w_top_index),
    .w_write_top        (w_write_top),
    .w_top_line         (w_top_line),
    .w_write_below      (w_write_below),
    .w_below_line       (w_below_line),
    .w_window           (w_window),
    .w_spill            (w_spill),
    .w_spill_group      (w_spill_group),
    .freeze_conflict    (freeze_conflict),
    .spill_hit          (spill_hit),
    .refill_write       (refill_write),
    .refill_address     (refill_address),
    .refill_lines       (refill_lines),
    .bank_data          (bank_data),
    .buffer_valid       (buffer_valid),
    .buffer_rays        (buffer_rays),
    .buffer_indexes     (buffer_indexes),
    .buffer_lines       (buffer_lines),
    .buffers_empty      (buffers_empty),
    .live_valid         (live_valid),
    .live_ray           (live_ray),
    .live_index         (live_index),
    .live_line          (live_line),
    .live_offset        (live_offset),
    .held_valid         (held_valid),
    .held_ray           (held_ray),
    .held_index         (held_index),
    .held_line          (held_line),
    .held_offset        (held_offset)
  );

  tsc_slice_ray_state u_ray_state (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .read_ray     (state_ray),
    .read_state   (flop_state),
    .c_ray        (c_local_ray),
    .c_busy       (c_ray_busy),
    .write_enable (w_valid & !freeze & w_state_change),
    .write_ray    (w_local_ray),
    .write_state  (w_state),
    .all_idle     (all_idle)
  );

  tsc_slice_read_stage u_read_stage (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .test_enable      (test_enable),
    .freeze           (freeze),
    .kill             (kill),
    .widths           (widths),
    .c_advance        (c_advance),
    .c_opcode         (c_opcode),
    .c_ray_id         (c_ray_id),
    .c_local_ray      (c_local_ray),
    .c_invalid        (c_invalid),
    .c_lane           (c_lane),
    .c_offset_a       (c_offset_a),
    .c_offset_b       (c_offset_b),
    .c_base           (c_base),
    .c_top_index      (c_top_index),
    .c_bit_offset     (c_bit_offset),
    .c_spilled        (c_spilled),
    .bank_data        (bank_data),
    .buffer_valid     (buffer_valid),
    .buffer_rays      (buffer_rays),
    .buffer_indexes   (buffer_indexes),
    .buffer_lines     (buffer_lines),
    .state_ray        (state_ray),
    .flop_state       (flop_state),
    .w_state          (w_state),
    .w_base           (w_base),
    .w_top_index      (w_top_index),
    .w_bit_offset     (w_bit_offset),
    .w_spilled        (w_spilled),
    .w_top_line       (w_top_line),
    .w_below_line     (w_below_line),
    .w_below_offset   (w_below_offset),
    .w_below_status   (w_below_status),
    .e_valid          (e_valid),
    .e_new_base_valid (e_new_base_valid),
    .e_local_ray      (e_local_ray),
    .e_next_base      (e_next_base),
    .r_valid          (r_valid),
    .r_opcode         (r_opcode),
    .r_ray_id         (r_ray_id),
    .r_local_ray      (r_local_ray),
    .r_invalid        (r_invalid),
    .r_lane           (r_lane),
    .r_offset_a       (r_offset_a),
    .out_state        (r_state),
    .out_base         (r_base),
    .out_top_index    (r_top_index),
    .out_bit_offset   (r_bit_offset),
    .out_spilled      (r_spilled),
    .out_top_line     (r_top_line),
    .out_below_line   (r_below_line),
    .out_below_offset (r_below_offset),
    .out_below_status (r_below_status),
    .out_entry_a      (r_entry_a),
    .out_size_a       (r_size_a),
    .out_entry_b      (r_entry_b),
    .out_size_b       (r_size_b)
  );

  tsc_slice_working u_working (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .freeze           (freeze),
    .widths           (widths),
    .enable           (enable),
    .spill_busy       (spill_pending),
    .r_valid          (r_valid),
    .r_opcode         (r_opcode),
    .r_ray_id         (r_ray_id),
    .r_local_ray      (r_local_ray),
    .r_invalid        (r_invalid),
    .r_lane           (r_lane),
    .r_offset_a       (r_offset_a),
    .r_state          (r_state),
    .r_base           (r_base),
    .r_top_index      (r_top_index),
    .r_bit_offset     (r_bit_offset),
    .r_spilled        (r_spilled),
    .r_top_line       (r_top_line),
    .r_below_line     (r_below_line),
    .r_below_offset   (r_below_offset),
    .r_below_status   (r_below_status),
    .r_entry_a        (r_entry_a),
    .r_size_a         (r_size_a),
    .r_entry_b        (r_entry_b),
    .r_size_b         (r_size_b),
    .live_valid       (live_valid),
    .live_ray         (live_ray),
    .live_index       (live_index),
    .live_line        (live_line),
    .live_offset      (live_offset),
    .held_valid       (held_valid),
    .held_ray         (held_ray),
    .held_index       (held_index),
    .held_line        (held_line),
    .held_offset      (held_offset),
    .e_valid          (e_valid),
    .e_local_ray      (e_local_ray),
    .e_new_base_valid (e_new_base_valid),
    .e_next_base      (e_next_base),
    .kill             (kill),
    .commit           (commit),
    .refill_start     (refill_start),
    .spill_blocked    (spill_blocked),
    .answer           (answer),
    .answer_lane      (answer_lane),
    .answer_data      (answer_data),
    .w_valid          (w_valid),
    .w_first          (w_first),
    .w_local_ray      (w_local_ray),
    .w_ray_id         (w_ray_id),
    .w_state          (w_state),
    .w_base           (w_base),
    .w_top_index      (w_top_index),
    .w_bit_offset     (w_bit_offset),
    .w_spilled        (w_spilled),
    .w_top_line       (w_top_line),
    .w_below_line     (w_below_line),
    .w_below_offset   (w_below_offset),
    .w_below_status   (w_below_status),
    .w_write_top      (w_write_top),
    .w_write_below    (w_write_below),
    .w_window         (w_window),
    .w_spill          (w_spill),
    .w_spill_group    (w_spill_group),
    .w_refill         (w_refill),
    .w_context_change (w_context_change),
    .w_state_change   (w_state_change)
  );

  tsc_slice_spill u_spill (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .test_enable       (test_enable),
    .spill_start       (w_valid & w_first & w_spill),
    .start_ray         (w_local_ray),
    .start_ray_id      (w_ray_id),
    .start_group       (w_spill_group),
    .spill_hit         (spill_hit),
    .buffer_lines      (buffer_lines),
    .bank_data         (bank_data),
    .spill_busy        (spill_busy),
    .refill_start      (refill_start),
    .refill_capture    (w_valid & w_first & w_refill),
    .capture_base      (w_base),
    .capture_top_index (w_top_index),
    .capture_spilled   (w_spilled),
    .pipeline_busy     (w_valid),
    .buffers_empty     (buffers_empty),
    .refill_active     (refill_active),
    .refill_write      (refill_write),
    .refill_address    (refill_address),
    .refill_lines      (refill_lines),
    .context_write     (refill_context_write),
    .context_ray       (refill_context_ray),
    .context_data      (refill_context_data),
    .busy              (controller_busy),
    .request_valid     (request_valid),
    .spill_ready       (spill_ready),
    .spill_write       (spill_write),
    .spill_ray_id      (spill_ray_id),
    .spill_group       (spill_group),
    .spill_data        (spill_data),
    .refill_valid      (refill_valid),
    .refill_data       (refill_data),
    .acknowledge       (acknowledge)
  );

  tsc_slice_response u_response (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_enable (test_enable),
    .answer      (answer),
    .answer_lane (answer_lane),
    .answer_data (answer_data),
    .full        (response_full),
    .busy        (response_busy),
    .rsp_valid   (response_valid),
    .rsp_ready   (rsp_ready),
    .rsp_lane    (rsp_lane),
    .rsp_data    (rsp_data)
  );

  // No handshake is offered while the slice is in reset.
  assign req_ready = ready_q & rst_sync_n;
  assign rsp_valid = response_valid & rst_sync_n;
  assign spill_valid = request_valid & rst_sync_n;

  // registered quiet flag, with the valid pin on the last select
  assign idle_inside = !(!queue_empty | c_valid | r_valid | e_valid | w_valid | last_w_valid | response_busy | controller_busy | spill_wait);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      quiet <= 1'b0;
    end else begin
      quiet <= req_valid ? (idle_inside & !ready_q) : idle_inside;
    end
  end

endmodule
