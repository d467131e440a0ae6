// L1 arbiter
module tsc_l1_arb
  import tsc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_sync_n,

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
  localparam int MERGE_BITS = 1 + RAY_ID_BITS + GROUP_BITS + L1_TAG_BITS + BEAT_BITS;
  localparam int PORT_BITS = 1 + L1_ADDR_BITS + L1_TAG_BITS + BEAT_BITS;

  // reset tracking, kept through a warm reset
  logic [COLD_RESET_CYCLES-2:0] reset_cycles;
  logic                         epoch;
  logic [4:0]                   outstanding;
  logic                         stale;

  // grants and write slots
  logic [NUM_SLICES-1:0]        grant;
  logic [NUM_SLICES-1:0]        pointer_mask;
  logic [NUM_SLICES-1:0][1:0]   slot_busy;

  // merge FIFO at the spine centre, and port registers at the pins
  logic [1:0]                   merge_valid;
  logic [1:0][MERGE_BITS-1:0]   merge_entry;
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
  logic                         transfer;
  logic                         transfer_write;
  logic [SLICE_BITS-1:0]        transfer_index;
  logic                         transfer_slot;
  logic [MERGE_BITS-1:0]        transfer_entry;
  logic                         merge_move;
  logic [1:0]                   merge_count;
  logic [1:0]                   merge_count_next;
  logic                         rob_room;
  logic [NUM_SLICES-1:0]        eligible;
  logic [NUM_SLICES-1:0]        masked_eligible;
  logic [NUM_SLICES-1:0]        pick_from;
  logic [NUM_SLICES-1:0]        grant_next;
  logic [NUM_SLICES-1:0]        granted_and_below;
  logic [PORT_BITS-1:0]         port_in;
  logic                         port_pop;
  logic                         port_load_head;
  logic                         port_load_skid;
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

  // count outstanding L1 requests through a warm reset
  assign request_fire = l1_req_valid & l1_req_ready;
  assign answer_fire = l1_rsp_valid & l1_rsp_ready;
  assign outstanding_next = outstanding + 5'(request_fire) - 5'(answer_fire);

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

  // take the granted slice's request
  always_comb begin
    transfer_slice = grant & spill_valid;
    transfer = transfer_slice != '0;
    transfer_write = 1'b0;
    transfer_index = '0;
    transfer_slot = 1'b0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (transfer_slice[s]) begin
        transfer_write = spill_write[s];
        transfer_index = SLICE_BITS'(s);
        transfer_slot = slot_busy[s][0];
      end
    end
  end

  // select the request data, zero for a read
  always_comb begin
    logic [RAY_ID_BITS-1:0] ray_id;
    logic [GROUP_BITS-1:0]  group;
    logic [BEAT_BITS-1:0]   data;
    logic [L1_TAG_BITS-1:0] tag;
    ray_id = '0;
    group = '0;
    data = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (transfer_slice[s]) begin
        ray_id = ray_id | spill_ray_id[s];
        group = group | spill_group[s];
      end
      if (transfer_slice[s] && spill_write[s]) begin
        data = data | spill_data[s];
      end
    end
    if (transfer_write) begin
      tag = {epoch, 1'b1, transfer_index, transfer_slot};
    end else begin
      tag = {epoch, 1'b0, 1'b0, rob_tail};
    end
    transfer_entry = {transfer_write, ray_id, group, tag, data};
  end

  assign rob_alloc = transfer & !transfer_write;
  assign rob_alloc_slice = transfer_index;

  // Grant one slice a cycle, a cycle ahead of the transfer. A slice is not
  // granted twice in a row, so the valid seen now is the one granted, and
  // its write slot or reorder entry is known to be free.
  assign merge_move = merge_valid[0] & port_ready;
  assign merge_count = 2'(merge_valid[0]) + 2'(merge_valid[1]);
  assign merge_count_next = merge_count + 2'(transfer) - 2'(merge_move);
  assign rob_room = (rob_count + 4'(transfer & !transfer_write)) < 4'(ROB_ENTRIES);

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (spill_write[s]) begin
        eligible[s] = spill_valid[s] & !grant[s] & (slot_busy[s] != 2'b11);
      end else begin
        eligible[s] = spill_valid[s] & !grant[s] & rob_room;
      end
    end
  end

  assign masked_eligible = eligible & pointer_mask;
  assign pick_from = (masked_eligible != '0) ? masked_eligible : eligible;

  always_comb begin
    grant_next = '0;
    if (!stale && merge_count_next <= 2'd1) begin
      for (int s = NUM_SLICES - 1; s >= 0; s--) begin
        if (pick_from[s]) begin
          grant_next = '0;
          grant_next[s] = 1'b1;
        end
      end
    end
  end

  assign granted_and_below = (grant_next - 1'b1) | grant_next;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      grant <= '0;
      pointer_mask <= '1;
    end else begin
      grant <= grant_next;
      if (grant_next != '0) begin
        pointer_mask <= ~granted_and_below;
      end
    end
  end

  assign spill_ready = grant & {NUM_SLICES{rst_sync_n}};

  // hold write slots from the transfer to the acknowledgement
  assign answer_write = answer_valid & !answer_drop & answer_tag[4];
  assign answer_read = answer_valid & !answer_drop & !answer_tag[4];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slot_busy <= '0;
      ack_q <= '0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        ack_q[s] <= answer_write && answer_tag[3:1] == SLICE_BITS'(s);
        for (int slot = 0; slot < 2; slot++) begin
          if (transfer_slice[s] && transfer_write && transfer_slot == 1'(slot)) begin
            slot_busy[s][slot] <= 1'b1;
          end else if (answer_write && answer_tag[3:1] == SLICE_BITS'(s) && answer_tag[0] == 1'(slot)) begin
            slot_busy[s][slot] <= 1'b0;
          end
        end
      end
    end
  end

  assign ack_valid = ack_q & {NUM_SLICES{rst_sync_n}};

  // merge FIFO
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      merge_valid <= 2'b00;
    end else begin
      if (merge_move) begin
        merge_valid[0] <= merge_valid[1] | transfer;
        merge_valid[1] <= merge_valid[1] & transfer;
      end else begin
        merge_valid[0] <= merge_valid[0] | transfer;
        merge_valid[1] <= merge_valid[1] | (merge_valid[0] & transfer);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_move) begin
      merge_entry[0] <= merge_valid[1] ? merge_entry[1] : transfer_entry;
      merge_entry[1] <= transfer_entry;
    end else begin
      if (!merge_valid[0]) begin
        merge_entry[0] <= transfer_entry;
      end
      if (!merge_valid[1]) begin
        merge_entry[1] <= transfer_entry;
      end
    end
  end

  // add the spill base on the way to the port
  always_comb begin
    logic                   write;
    logic [RAY_ID_BITS-1:0] ray_id;
    logic [GROUP_BITS-1:0]  group;
    logic [L1_TAG_BITS-1:0] tag;
    logic [BEAT_BITS-1:0]   data;
    logic [L1_ADDR_BITS-1:0] address;
    {write, ray_id, group, tag, data} = merge_entry[0];
    address = spill_base + L1_ADDR_BITS'({ray_id, group, 5'd0});
    port_in = {write, address, tag, data};
  end

  // port skid register, head drives the pins
  assign port_pop = port_head_valid & l1_req_ready;
  assign port_load_head = merge_move & (port_pop ? !port_skid_valid : !port_head_valid);
  assign port_load_skid = merge_move & !port_load_head;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      port_head_valid <= 1'b0;
      port_skid_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      if (port_pop && port_skid_valid) begin
        port_head_valid <= 1'b1;
      end else if (port_load_head) begin
        port_head_valid <= 1'b1;
      end else if (port_pop) begin
        port_head_valid <= 1'b0;
      end
      if (port_load_skid) begin
        port_skid_valid <= 1'b1;
      end else if (port_pop) begin
        port_skid_valid <= 1'b0;
      end
      port_ready <= !(port_load_skid || (port_skid_valid && !port_pop));
    end
  end

  always_ff @(posedge clk) begin
    if (port_pop && port_skid_valid) begin
      port_head <= port_skid;
    end else if (port_load_head) begin
      port_head <= port_in;
    end
    if (port_load_skid) begin
      port_skid <= port_in;
    end
  end

  assign l1_req_valid = port_head_valid & rst_sync_n;
  assign {l1_req_write, l1_req_addr, l1_req_tag, l1_req_data} = port_head;

  // Take every answer. One that belongs to a request from before the last
  // reset is marked here, while the count of old requests is still above 0.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rsp_ready_q <= 1'b0;
      answer_valid <= 1'b0;
      answer_drop <= 1'b0;
    end else begin
      rsp_ready_q <= 1'b1;
      answer_valid <= answer_fire;
      answer_drop <= stale | (l1_rsp_tag[L1_TAG_BITS-1] != epoch);
    end
  end

  always_ff @(posedge clk) begin
    if (answer_fire) begin
      answer_tag <= l1_rsp_tag[L1_TAG_BITS-2:0];
      answer_data <= l1_rsp_data;
    end
  end

  assign l1_rsp_ready = rsp_ready_q & rst_sync_n;

  // fill the reorder entry named by a read tag
  assign rob_fill = answer_read;
  assign rob_fill_entry = answer_tag[2:0];
  assign rob_fill_data = answer_data;

endmodule
