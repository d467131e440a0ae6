// Request crossbar
module tsc_op_xbar
  import tsc_pkg::*;
#(
  localparam int OP_WORD_BITS = 3 + RAY_ID_BITS + 2 * OFFSET_BITS
) (
  input  logic                                      clk,
  input  logic                                      rst_sync_n,
  input  logic                                      rst_lanes_n,
  input  logic [NUM_SLICES-1:0]                     rst_queue_n,

  // op lanes
  input  logic [NUM_LANES-1:0]                      op_valid,
  output logic [NUM_LANES-1:0]                      op_ready,
  input  logic [NUM_LANES-1:0][79:0]                op_data,

  // slice requests
  output logic [NUM_SLICES-1:0]                     req_valid,
  input  logic [NUM_SLICES-1:0]                     req_ready,
  output logic [NUM_SLICES-1:0][2:0]                req_opcode,
  output logic [NUM_SLICES-1:0][RAY_ID_BITS-1:0]    req_ray_id,
  output logic [NUM_SLICES-1:0][LOCAL_RAY_BITS-1:0] req_local_ray,
  output logic [NUM_SLICES-1:0]                     req_invalid,
  output logic [NUM_SLICES-1:0][1:0]                req_lane,
  output logic [NUM_SLICES-1:0][OFFSET_BITS-1:0]    req_offset_a,
  output logic [NUM_SLICES-1:0][OFFSET_BITS-1:0]    req_offset_b,

  // slice status
  input  logic [NUM_SLICES-1:0]                     slice_quiet,
  input  logic [NUM_SLICES-1:0]                     slice_all_idle,
  output logic [NUM_SLICES-1:0]                     slice_drained,
  output logic [NUM_SLICES-1:0]                     slice_idle,

  // config ops
  output logic                                      cfg_valid,
  output logic [1:0]                                cfg_target,
  output logic [34:0]                               cfg_value,
  output logic [1:0]                                cfg_lane,
  input  logic                                      cfg_busy,
  input  logic                                      cfg_done
);

  localparam int QUEUE_DEPTH = 4;

  // where a lane register's next op comes from
  localparam logic [1:0] FROM_NONE = 2'd0;
  localparam logic [1:0] FROM_HEAD = 2'd1;
  localparam logic [1:0] FROM_SKID = 2'd2;
  localparam logic [1:0] FROM_INPUT = 2'd3;

  // lane registers, place 0 the head and place 1 the skid slot
  logic [NUM_LANES-1:0][1:0]                      slot_valid;
  logic [NUM_LANES-1:0][1:0][OP_WORD_BITS-1:0]    slot_word;
  logic [NUM_LANES-1:0][1:0][NUM_SLICES-1:0]      slot_slice;
  logic [NUM_LANES-1:0][1:0]                      slot_config;

  // Age relations between ops of different lanes, [a][p][b][q] for the op
  // in place q of lane b seen from the op in place p of lane a. They are set
  // when an op is taken and move with the ops.
  logic [NUM_LANES-1:0][1:0][NUM_LANES-1:0][1:0]  older;

  logic [NUM_LANES-1:0]                           ready_q;
  logic [2:0]                                     config_pending;
  logic [NUM_LANES-1:0]                           config_taken;
  logic [NUM_SLICES-1:0][2:0]                     credit;
  logic [NUM_SLICES-1:0]                          credit_one;
  logic [NUM_SLICES-1:0]                          credit_two;

  logic [NUM_LANES-1:0]                           accept;
  logic [NUM_LANES-1:0][OP_WORD_BITS-1:0]         in_word;
  logic [NUM_LANES-1:0][NUM_SLICES-1:0]           in_slice;
  logic [NUM_LANES-1:0]                           in_config;
  logic [NUM_LANES-1:0][1:0][1:0]                 source;
  logic [NUM_LANES-1:0][1:0][NUM_SLICES-1:0]      next_slice;
  logic [NUM_LANES-1:0][1:0]                      next_config;
  logic [NUM_LANES-1:0][1:0][1:0][1:0]           source_if;
  logic [NUM_LANES-1:0][1:0][NUM_LANES-1:0][1:0]  older_next;
  logic [NUM_LANES-1:0][NUM_LANES-1:0][1:0]       blocks;
  logic [NUM_LANES-1:0]                           dispatch_op;
  logic [NUM_LANES-1:0]                           dispatch_config;
  logic [NUM_LANES-1:0]                           dispatch_second;
  logic [NUM_LANES-1:0]                           pop;
  logic [NUM_LANES-1:0]                           config_taken_now;
  logic [2:0]                                     configs_accepted;
  logic [2:0]                                     config_pending_next;
  logic [NUM_SLICES-1:0][1:0]                     write_valid;
  logic [NUM_SLICES-1:0][1:0][NUM_LANES-1:0]      write_select;
  logic [NUM_SLICES-1:0]                          credit_return;
  logic [NUM_LANES-1:0][OP_WORD_BITS-1:0]         head_word;

  // decode the ops at the lane inputs
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      in_word[l] = {op_data[l][79:68], op_data[l][57:0]};
      in_slice[l] = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        in_slice[l][s] = 32'(op_data[l][76:68]) % NUM_SLICES == s;
      end
      in_config[l] = op_data[l][79:77] == OP_CONFIG;
      accept[l] = op_valid[l] & ready_q[l];
    end
  end

  // Compare each head with the older ops of the other lanes, from the lane
  // registers only, so no op input reaches the dispatch.
  always_comb begin
    for (int a = 0; a < NUM_LANES; a++) begin
      for (int b = 0; b < NUM_LANES; b++) begin
        for (int q = 0; q < 2; q++) begin
          blocks[a][b][q] = older[a][0][b][q] & ((|(slot_slice[a][0] & slot_slice[b][q])) | slot_config[b][q]);
        end
      end
    end
  end

  // Dispatch a head when no older op of its slice waits in a skid slot,
  // no older config waits anywhere, and the queue has room for it behind
  // the older heads of its slice that go in the same cycle.
  always_comb begin
    for (int a = 0; a < NUM_LANES; a++) begin
      logic hard_block;
      logic any_older;
      logic [1:0] older_heads;
      logic room_one;
      logic room_two;
      hard_block = 1'b0;
      any_older = 1'b0;
      older_heads = 2'd0;
      for (int b = 0; b < NUM_LANES; b++) begin
        if (b != a) begin
          hard_block = hard_block | blocks[a][b][1] | (blocks[a][b][0] & slot_config[b][0]);
          any_older = any_older | older[a][0][b][0] | older[a][0][b][1];
          if (blocks[a][b][0] && !slot_config[b][0]) begin
            older_heads = (older_heads == 2'd0) ? 2'd1 : 2'd2;
          end
        end
      end
      room_one = |(slot_slice[a][0] & credit_one);
      room_two = |(slot_slice[a][0] & credit_two);
      dispatch_config[a] = slot_valid[a][0] & slot_config[a][0] & !any_older & !cfg_busy;
      dispatch_op[a] = slot_valid[a][0] & !slot_config[a][0] & !cfg_busy & !hard_block &
                       ((older_heads == 2'd0 && room_one) || (older_heads == 2'd1 && room_two));
      dispatch_second[a] = older_heads == 2'd1;
    end
  end

  assign pop = dispatch_op | dispatch_config;

  // gather the writes of each slice queue, oldest as write 0
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int a = 0; a < NUM_LANES; a++) begin
        write_select[s][0][a] = dispatch_op[a] & slot_slice[a][0][s] & !dispatch_second[a];
        write_select[s][1][a] = dispatch_op[a] & slot_slice[a][0][s] & dispatch_second[a];
      end
      write_valid[s][0] = |write_select[s][0];
      write_valid[s][1] = |write_select[s][1];
    end
  end

  // count free queue entries per slice
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      logic [2:0] credit_next;
      credit_next = credit[s] - 3'(write_valid[s][0]) - 3'(write_valid[s][1]) + 3'(credit_return[s]);
      if (!rst_lanes_n) begin
        credit[s] <= 3'(QUEUE_DEPTH);
        credit_one[s] <= 1'b1;
        credit_two[s] <= 1'b1;
      end else begin
        credit[s] <= credit_next;
        credit_one[s] <= credit_next >= 3'd1;
        credit_two[s] <= credit_next >= 3'd2;
      end
    end
  end

  // send a config op to the decoder
  always_comb begin
    cfg_valid = |dispatch_config;
    cfg_target = 2'd0;
    cfg_value = '0;
    cfg_lane = 2'd0;
    for (int a = 0; a < NUM_LANES; a++) begin
      if (dispatch_config[a]) begin
        cfg_target = slot_word[a][0][2*OFFSET_BITS+RAY_ID_BITS-1 -: 2];
        cfg_value = slot_word[a][0][34:0];
        cfg_lane = 2'(a);
      end
    end
  end

  // Close every lane from the edge that takes a config until its answer
  // has left, so nothing accepted later can pass it. The count adds the
  // configs taken at the last edge, so only a flag of the lane inputs
  // reaches the ready registers.
  assign config_taken_now = accept & in_config;

  always_comb begin
    configs_accepted = 3'd0;
    for (int l = 0; l < NUM_LANES; l++) begin
      configs_accepted = configs_accepted + 3'(config_taken[l]);
    end
    config_pending_next = config_pending + configs_accepted - 3'(cfg_done);
  end

  // Choose where each lane register's next op comes from, for a lane that
  // takes an op at this edge and for one that does not, so the handshake
  // only picks between them.
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int v = 0; v < 2; v++) begin
        if (pop[l] && slot_valid[l][1]) begin
          source_if[l][v][0] = FROM_SKID;
        end else if (v == 1 && (pop[l] || !slot_valid[l][0])) begin
          source_if[l][v][0] = FROM_INPUT;
        end else if (slot_valid[l][0] && !pop[l]) begin
          source_if[l][v][0] = FROM_HEAD;
        end else begin
          source_if[l][v][0] = FROM_NONE;
        end
        if (v == 1 && slot_valid[l][0] && !pop[l]) begin
          source_if[l][v][1] = FROM_INPUT;
        end else if (slot_valid[l][1] && !pop[l]) begin
          source_if[l][v][1] = FROM_SKID;
        end else begin
          source_if[l][v][1] = FROM_NONE;
        end
      end
      source[l] = source_if[l][accept[l]];
      for (int p = 0; p < 2; p++) begin
        case (source[l][p])
          FROM_HEAD: begin
            next_slice[l][p] = slot_slice[l][0];
            next_config[l][p] = slot_config[l][0];
          end
          FROM_SKID: begin
            next_slice[l][p] = slot_slice[l][1];
            next_config[l][p] = slot_config[l][1];
          end
          FROM_INPUT: begin
            next_slice[l][p] = in_slice[l];
            next_config[l][p] = in_config[l];
          end
          default: begin
            next_slice[l][p] = '0;
            next_config[l][p] = 1'b0;
          end
        endcase
      end
    end
  end

  // Carry the age relations with the ops, or set them for ops taken now.
  // Each is formed for the four cases of the two lanes' handshakes, which
  // pick one at the last mux.
  always_comb begin
    for (int a = 0; a < NUM_LANES; a++) begin
      for (int p = 0; p < 2; p++) begin
        for (int b = 0; b < NUM_LANES; b++) begin
          for (int q = 0; q < 2; q++) begin
            logic [1:0][1:0] relation;
            for (int va = 0; va < 2; va++) begin
              for (int vb = 0; vb < 2; vb++) begin
                logic [1:0] source_a;
                logic [1:0] source_b;
                source_a = source_if[a][va][p];
                source_b = source_if[b][vb][q];
                relation[va][vb] = 1'b0;
                if (a != b && source_a != FROM_NONE && source_b != FROM_NONE) begin
                  if (source_a == FROM_INPUT) begin
                    relation[va][vb] = source_b != FROM_INPUT || b < a;
                  end else if (source_b != FROM_INPUT) begin
                    relation[va][vb] = older[a][source_a == FROM_SKID][b][source_b == FROM_SKID];
                  end
                end
              end
            end
            older_next[a][p][b][q] = relation[accept[a]][accept[b]];
          end
        end
      end
    end
  end

  // advance the lane registers
  always_ff @(posedge clk) begin
    if (!rst_lanes_n) begin
      slot_valid <= '0;
      slot_slice <= '0;
      slot_config <= '0;
      older <= '0;
      config_pending <= 3'd0;
      config_taken <= '0;
    end else begin
      config_pending <= config_pending_next;
      config_taken <= config_taken_now;
      older <= older_next;
      for (int l = 0; l < NUM_LANES; l++) begin
        for (int p = 0; p < 2; p++) begin
          slot_valid[l][p] <= source[l][p] != FROM_NONE;
          slot_slice[l][p] <= next_slice[l][p];
          slot_config[l][p] <= next_config[l][p];
        end
      end
    end
  end

  // The ready registers follow the synchronizer output, one cycle ahead of
  // the lane state, so the lanes open on the edge that the interface gives.
  // The lane state still holds its reset values in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_q <= '0;
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        ready_q[l] <= source[l][1] == FROM_NONE && config_pending_next == 3'd0 && config_taken_now == '0;
      end
    end
  end

  // lane data, no reset
  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      if (source[l][0] == FROM_SKID) begin
        slot_word[l][0] <= slot_word[l][1];
      end else if (source[l][0] == FROM_INPUT) begin
        slot_word[l][0] <= in_word[l];
      end
      if (source[l][1] == FROM_INPUT) begin
        slot_word[l][1] <= in_word[l];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      head_word[l] = slot_word[l][0];
    end
  end

  assign op_ready = ready_q & {NUM_LANES{rst_sync_n}};

  // request queues
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_queue
    tsc_op_queue u_queue (
      .clk            (clk),
      .rst_sync_n     (rst_sync_n),
      .rst_local_n    (rst_queue_n[s]),
      .write_valid    (write_valid[s]),
      .write_select   (write_select[s]),
      .lane_word      (head_word),
      .credit_return  (credit_return[s]),
      .req_valid      (req_valid[s]),
      .req_ready      (req_ready[s]),
      .req_opcode     (req_opcode[s]),
      .req_ray_id     (req_ray_id[s]),
      .req_local_ray  (req_local_ray[s]),
      .req_invalid    (req_invalid[s]),
      .req_lane       (req_lane[s]),
      .req_offset_a   (req_offset_a[s]),
      .req_offset_b   (req_offset_b[s]),
      .slice_quiet    (slice_quiet[s]),
      .slice_all_idle (slice_all_idle[s]),
      .drained        (slice_drained[s]),
      .idle           (slice_idle[s])
    );
  end

endmodule
