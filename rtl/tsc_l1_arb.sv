// L1 arbiter
module tsc_l1_arb
  import tsc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_sync_n,
  input  logic                                 rst_local_n,

  // slice spill ports
  input  logic [NUM_SLICES-1:0]                spill_valid,
  output logic [NUM_SLICES-1:0]                spill_ready,
  input  logic [NUM_SLICES-1:0]                spill_write,
  input  logic [NUM_SLICES-1:0][RAY_ID_BITS-1:0] spill_ray_id,
  input  logic [NUM_SLICES-1:0][GROUP_BITS-1:0] spill_group,
  input  logic [NUM_SLICES-1:0][BEAT_BITS-1:0] spill_data,
  output logic [NUM_SLICES-1:0]                ack_valid,

  input  logic [L1_ADDR_BITS-1:0]              spill_base,

  // refill reorder queue
  output logic                                 rob_alloc,
  output logic [2:0]                           rob_alloc_slice,
  input  logic [2:0]                           rob_tail,
  input  logic [3:0]                           rob_count,
  output logic                                 rob_fill,
  output logic [2:0]                           rob_fill_entry,
  output logic [BEAT_BITS-1:0]                 rob_fill_data,

  // L1 port
  output logic                                 l1_req_valid,
  input  logic                                 l1_req_ready,
  output logic                                 l1_req_write,
  output logic [L1_ADDR_BITS-1:0]              l1_req_addr,
  output logic [L1_TAG_BITS-1:0]               l1_req_tag,
  output logic [BEAT_BITS-1:0]                 l1_req_data,
  input  logic                                 l1_rsp_valid,
  output logic                                 l1_rsp_ready,
  input  logic [L1_TAG_BITS-1:0]               l1_rsp_tag,
  input  logic [BEAT_BITS-1:0]                 l1_rsp_data
);

  localparam int SLICE_BITS = 3;
  localparam int ROB_ENTRIES = 8;
  localparam int MERGE_DEPTH = 2;
  localparam int REQUEST_BITS = 1 + BEAT_BITS;
  localparam int LOCATION_BITS = RAY_ID_BITS + GROUP_BITS;
  localparam int HIGH_BITS = L1_ADDR_BITS - 5 - RAY_ID_BITS - GROUP_BITS;
  localparam int PORT_BITS = 1 + L1_ADDR_BITS + L1_TAG_BITS + BEAT_BITS;

  // Slices of the west half of the spine: column c holds slice c in the
  // south row and slice NUM_SLICES - 1 - c in the north row.
  function automatic logic [NUM_SLICES-1:0] west_slices();
    logic [NUM_SLICES-1:0] west;
    for (int s = 0; s < NUM_SLICES; s++) begin
      int column;
      column = (s < (NUM_SLICES + 1) / 2) ? s : NUM_SLICES - 1 - s;
      west[s] = column < (NUM_SLICES + 2) / 4;
    end
    return west;
  endfunction

  localparam logic [NUM_SLICES-1:0] WEST = west_slices();

  // reset tracking, kept through a warm reset
  logic [COLD_RESET_CYCLES-2:0] reset_cycles;
  logic                         epoch;
  logic [4:0]                   outstanding;
  logic                         stale;
  logic                         request_fire_q;
  logic                         answer_fire_q;

  // registered view of the slice requests, one cycle old
  logic [NUM_SLICES-1:0]        view_valid;
  logic [NUM_SLICES-1:0]        view_write;
  logic [NUM_SLICES-1:0][LOCATION_BITS-1:0] view_location;

  // grants, write slots, and the tag and address that travel beside the request
  logic [NUM_SLICES-1:0]        grant;
  logic [NUM_SLICES-1:0]        grant_last;
  logic                         granted;
  logic                         grant_write;
  logic [SLICE_BITS-1:0]        grant_index;
  logic                         passing;
  logic [L1_TAG_BITS-1:0]       passing_tag;
  logic [L1_ADDR_BITS-1:0]      passing_address;
  logic [NUM_SLICES-1:0]        pointer_mask;
  logic [NUM_SLICES-1:0][1:0]   slot_busy;

  // chain stage of each half, merge FIFO at the centre, port registers at the pins
  logic [1:0]                   half_valid;
  logic [1:0][REQUEST_BITS-1:0] half_request;
  logic [L1_ADDR_BITS-1:0]      local_base;
  logic [HIGH_BITS-1:0]         base_high_next;
  logic [MERGE_DEPTH-1:0]       merge_valid;
  logic [MERGE_DEPTH-1:0][PORT_BITS-1:0] merge_entry;
  logic                         port_head_valid;
  logic [PORT_BITS-1:0]         port_head;
  logic                         port_skid_valid;
  logic [PORT_BITS-1:0]         port_skid;
  logic                         port_ready;

  // answer register at the pins
  logic                         rsp_ready_q;
  logic                         answer_valid;
  logic                         answer_drop;
  logic [L1_TAG_BITS-2:0]       answer_tag;
  logic [BEAT_BITS-1:0]         answer_data;
  logic [NUM_SLICES-1:0]        ack_q;

  logic                         cold_clear;
  logic                         first_reset_cycle;
  logic                         request_fire;
  logic                         answer_fire;
  logic [4:0]                   outstanding_next;
  logic [NUM_SLICES-1:0]        transfer_slice;
  logic [1:0]                   half_take;
  logic [1:0][REQUEST_BITS-1:0] half_next;
  logic                         allocate_slot;
  logic [L1_TAG_BITS-1:0]       allocate_tag;
  logic [LOCATION_BITS-1:0]     pick_location;
  logic [LOCATION_BITS-1:0]     grant_location;
  logic [L1_ADDR_BITS-1:0]      allocate_address;
  logic [NUM_SLICES-1:0]        pointer_next;
  logic                         arrive;
  logic [PORT_BITS-1:0]         arrive_entry;
  logic                         merge_move;
  logic [2:0]                   merge_kept;
  logic [2:0]                   merge_reserved;
  logic [MERGE_DEPTH:0]         shifted_valid;
  logic [MERGE_DEPTH:0][PORT_BITS-1:0] shifted_entry;
  logic                         rob_room;
  logic [NUM_SLICES-1:0]        eligible;
  logic [NUM_SLICES-1:0]        masked_eligible;
  logic [NUM_SLICES-1:0]        pick_from;
  logic [NUM_SLICES-1:0]        pick;
  logic                         pick_write;
  logic [SLICE_BITS-1:0]        pick_index;
  logic                         grant_allowed;
  logic [NUM_SLICES-1:0]        grant_next;
  logic                         grant_write_next;
  logic [SLICE_BITS-1:0]        grant_index_next;
  logic                         head_valid_taken;
  logic                         head_valid_kept;
  logic                         skid_valid_taken;
  logic                         skid_valid_kept;
  logic [PORT_BITS-1:0]         head_taken;
  logic [PORT_BITS-1:0]         head_kept;
  logic                         port_skid_valid_next;
  logic                         answer_write;
  logic                         answer_read;

  // Count reset cycles with a shift register, which fills with ones from
  // any start state, so a cold reset is seen even at power-up.
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      reset_cycles <= '0;
    end else begin
      reset_cycles <= {reset_cycles[COLD_RESET_CYCLES-3:0], 1'b1};
    end
  end

  assign cold_clear = !rst_sync_n & (&reset_cycles);
  assign first_reset_cycle = !rst_sync_n & !reset_cycles[0];

  // change the epoch once per reset, clear it on a cold one
  always_ff @(posedge clk) begin
    if (cold_clear) begin
      epoch <= 1'b0;
    end else if (first_reset_cycle) begin
      epoch <= !epoch;
    end
  end

  // Count outstanding L1 requests through a warm reset, from registered
  // copies of the port transfers, so no port input reaches the count. The
  // count lags the ports by a cycle, which only delays the end of the drain:
  // nothing is sent while it runs, so no answer can come in that cycle.
  assign request_fire = l1_req_valid & l1_req_ready;
  assign answer_fire = l1_rsp_valid & l1_rsp_ready;

  always_ff @(posedge clk) begin
    request_fire_q <= request_fire;
    answer_fire_q <= answer_fire;
  end

  assign outstanding_next = outstanding + 5'(request_fire_q) - 5'(answer_fire_q);

  always_ff @(posedge clk) begin
    if (cold_clear) begin
      outstanding <= 5'd0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // after any reset, send nothing and drop answers until the count is 0
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stale <= 1'b1;
    end else begin
      stale <= stale & (outstanding_next != 5'd0);
    end
  end

  // Take the requests into a register beside the arbiter. The arbiter works
  // on this view, one cycle old, so a slice granted in either of the last two
  // cycles is left out, because its valid may since have fallen or named a
  // new request.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      view_valid <= '0;
      view_write <= '0;
    end else begin
      view_valid <= spill_valid;
      view_write <= spill_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      view_location[s] <= {spill_ray_id[s], spill_group[s]};
    end
  end

  // Grant one slice a cycle, a cycle ahead of the transfer. A request that
  // was valid in the view and was not granted since is still presented, so
  // every grant is taken and its write slot or reorder entry is reserved with it.
  assign merge_move = merge_valid[0] & port_ready;
  assign merge_reserved = merge_kept + 3'(passing) + 3'(granted);
  assign rob_room = (rob_count + 4'(granted & !grant_write)) < 4'(ROB_ENTRIES);

  // Pick among the slices whose own conditions hold, then let the shared
  // ones (merge room, reorder room, the drain after reset) stop the pick, so
  // they meet the pick at its last gate.
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      eligible[s] = view_valid[s] & !grant[s] & !grant_last[s] & (!view_write[s] | (slot_busy[s] != 2'b11));
    end
  end

  assign masked_eligible = eligible & pointer_mask;
  assign pick_from = (masked_eligible != '0) ? masked_eligible : eligible;

  always_comb begin
    pick = '0;
    pick_write = 1'b0;
    pick_index = '0;
    for (int s = NUM_SLICES - 1; s >= 0; s--) begin
      if (pick_from[s]) begin
        pick = '0;
        pick[s] = 1'b1;
        pick_write = view_write[s];
        pick_index = SLICE_BITS'(s);
      end
    end
  end

  assign grant_allowed = !stale && merge_reserved < 3'(MERGE_DEPTH) && (pick_write || rob_room);
  assign grant_next = grant_allowed ? pick : '0;
  assign grant_write_next = pick_write;
  assign grant_index_next = pick_index;

  assign pointer_next = ~((pick - 1'b1) | pick);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      grant <= '0;
      grant_last <= '0;
      granted <= 1'b0;
      passing <= 1'b0;
      pointer_mask <= '1;
    end else begin
      grant <= grant_next;
      grant_last <= grant;
      granted <= grant_next != '0;
      passing <= granted;
      if (grant_allowed && pick != '0) begin
        pointer_mask <= pointer_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_write <= grant_write_next;
    grant_index <= grant_index_next;
  end

  assign spill_ready = grant & {NUM_SLICES{rst_sync_n}};

  // allocate the tag in the transfer cycle, zero slot unless it is busy
  assign allocate_slot = slot_busy[grant_index][0];
  assign rob_alloc = granted & !grant_write;
  assign rob_alloc_slice = grant_index;

  always_comb begin
    if (grant_write) begin
      allocate_tag = {epoch, 1'b1, grant_index, allocate_slot};
    end else begin
      allocate_tag = {epoch, 1'b0, 1'b0, rob_tail};
    end
  end

  // Take the picked request's ray ID and group from the view, and add the
  // spill base to them in the transfer cycle. The group and the ray ID are
  // added to their parts of the base side by side, and the carries pick the
  // upper parts, whose increments are registered. The base and its increment
  // settle here two cycles after a write, long before the next L1 request,
  // since a base write needs every ray idle.
  always_ff @(posedge clk) begin
    local_base <= spill_base;
    base_high_next <= local_base[L1_ADDR_BITS-1 -: HIGH_BITS] + HIGH_BITS'(1);
  end

  always_comb begin
    pick_location = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (pick[s]) begin
        pick_location = pick_location | view_location[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_location <= pick_location;
  end

  always_comb begin
    logic [RAY_ID_BITS-1:0] ray_id;
    logic [GROUP_BITS-1:0]  group;
    logic [GROUP_BITS:0]    group_sum;
    logic [RAY_ID_BITS:0]   ray_sum;
    logic [RAY_ID_BITS:0]   ray_sum_carry;
    logic [RAY_ID_BITS:0]   ray_part;
    logic [HIGH_BITS-1:0]   high;
    {ray_id, group} = grant_location;
    group_sum = {1'b0, local_base[5 +: GROUP_BITS]} + {1'b0, group};
    ray_sum = {1'b0, local_base[5 + GROUP_BITS +: RAY_ID_BITS]} + {1'b0, ray_id};
    ray_sum_carry = ray_sum + (RAY_ID_BITS + 1)'(1);
    ray_part = group_sum[GROUP_BITS] ? ray_sum_carry : ray_sum;
    high = ray_part[RAY_ID_BITS] ? base_high_next : local_base[L1_ADDR_BITS-1 -: HIGH_BITS];
    allocate_address = {high, ray_part[RAY_ID_BITS-1:0], group_sum[GROUP_BITS-1:0], local_base[4:0]};
  end

  always_ff @(posedge clk) begin
    passing_tag <= allocate_tag;
    passing_address <= allocate_address;
  end

  // Move the transfer into the chain stage of its half, which stands at the
  // quarter point of the spine, so no wire of the merge spans more than a
  // quarter of the die. Read data is zero.
  assign transfer_slice = grant & spill_valid;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_take[h] = 1'b0;
      half_next[h] = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (transfer_slice[s] && WEST[s] == (h == 0)) begin
          half_take[h] = 1'b1;
          half_next[h] = half_next[h] | {spill_write[s],
                                         spill_data[s] & {BEAT_BITS{spill_write[s]}}};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      half_valid <= 2'b00;
    end else begin
      half_valid <= half_take;
    end
  end

  // Load zero when the half takes nothing, so the merge ORs the halves.
  always_ff @(posedge clk) begin
    half_request <= half_next;
  end

  // join the request with its address and tag at the spine centre
  always_comb begin
    logic                 write;
    logic [BEAT_BITS-1:0] data;
    {write, data} = half_request[0] | half_request[1];
    arrive_entry = {write, passing_address, passing_tag, data};
  end

  assign arrive = half_valid != 2'b00;

  // hold write slots from the transfer to the acknowledgement
  assign answer_write = answer_valid & !answer_drop & answer_tag[4];
  assign answer_read = answer_valid & !answer_drop & !answer_tag[4];

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      slot_busy <= '0;
      ack_q <= '0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        ack_q[s] <= answer_write && answer_tag[3:1] == SLICE_BITS'(s);
        for (int slot = 0; slot < 2; slot++) begin
          if (grant[s] && grant_write && allocate_slot == 1'(slot)) begin
            slot_busy[s][slot] <= 1'b1;
          end else if (answer_write && answer_tag[3:1] == SLICE_BITS'(s) && answer_tag[0] == 1'(slot)) begin
            slot_busy[s][slot] <= 1'b0;
          end
        end
      end
    end
  end

  assign ack_valid = ack_q & {NUM_SLICES{rst_sync_n}};

  // merge FIFO, oldest in entry 0
  always_comb begin
    merge_kept = 3'd0;
    for (int e = 0; e < MERGE_DEPTH; e++) begin
      merge_kept = merge_kept + 3'(merge_valid[e]);
    end
    merge_kept = merge_kept - 3'(merge_move);
  end

  assign shifted_valid = {1'b0, merge_valid};
  assign shifted_entry = {{PORT_BITS{1'b0}}, merge_entry};

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      merge_valid <= '0;
    end else begin
      for (int e = 0; e < MERGE_DEPTH; e++) begin
        if (arrive && merge_kept == 3'(e)) begin
          merge_valid[e] <= 1'b1;
        end else if (merge_move) begin
          merge_valid[e] <= shifted_valid[e+1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MERGE_DEPTH; e++) begin
      if (arrive && merge_kept == 3'(e)) begin
        merge_entry[e] <= arrive_entry;
      end else if (merge_move) begin
        merge_entry[e] <= shifted_entry[e+1];
      end
    end
  end

  // Port skid register, head drives the pins. Both next states are formed
  // from registers, and l1_req_ready picks one at the last mux.
  always_comb begin
    head_valid_taken = (port_head_valid & port_skid_valid) | merge_move;
    skid_valid_taken = port_skid_valid & (merge_move | !port_head_valid);
    head_valid_kept = port_head_valid | merge_move;
    skid_valid_kept = port_skid_valid | (merge_move & port_head_valid);
    if (port_head_valid && port_skid_valid) begin
      head_taken = port_skid;
    end else if (merge_move) begin
      head_taken = merge_entry[0];
    end else begin
      head_taken = port_head;
    end
    if (merge_move && !port_head_valid) begin
      head_kept = merge_entry[0];
    end else begin
      head_kept = port_head;
    end
  end

  assign port_skid_valid_next = l1_req_ready ? skid_valid_taken : skid_valid_kept;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      port_head_valid <= 1'b0;
      port_skid_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_head_valid <= l1_req_ready ? head_valid_taken : head_valid_kept;
      port_skid_valid <= port_skid_valid_next;
      port_ready <= !port_skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    port_head <= l1_req_ready ? head_taken : head_kept;
    if (merge_move && port_head_valid) begin
      port_skid <= merge_entry[0];
    end
  end

  assign l1_req_valid = port_head_valid & rst_sync_n;
  assign {l1_req_write, l1_req_addr, l1_req_tag, l1_req_data} = port_head;

  // Take every answer. One that belongs to a request from before the last
  // reset is marked here, while the count of old requests is still above 0.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rsp_ready_q <= 1'b0;
    end else begin
      rsp_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      answer_valid <= 1'b0;
      answer_drop <= 1'b0;
    end else begin
      answer_valid <= answer_fire;
      answer_drop <= stale | (l1_rsp_tag[L1_TAG_BITS-1] != epoch);
    end
  end

  // Capture tag and data in every cycle, so the port valid reaches only
  // answer_valid, which qualifies them.
  always_ff @(posedge clk) begin
    answer_tag <= l1_rsp_tag[L1_TAG_BITS-2:0];
    answer_data <= l1_rsp_data;
  end

  assign l1_rsp_ready = rsp_ready_q & rst_sync_n;

  // fill the reorder entry named by a read tag
  assign rob_fill = answer_read;
  assign rob_fill_entry = answer_tag[2:0];
  assign rob_fill_data = answer_data;

endmodule
