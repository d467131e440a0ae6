// L1 memory model
package tsc_l1_model_pkg;

  import tsc_pkg::*;
  import tsc_tb_pkg::*;

  typedef struct {
    logic [5:0] tag;
    bit write;
    logic [34:0] address;
    logic [255:0] data;
    longint due;
    int generation;
    longint issued;
  } l1_request_t;

  class tsc_l1_model;

    tsc_random random;

    // settings
    int latency_min;
    int latency_max;
    int ready_percent;
    int answer_percent;
    bit hold_requests;
    bit hold_answers;
    bit in_reset;
    bit capture_on_valid;
    int stall_kind;
    int stall_left;

    // memory and requests in flight
    logic [255:0] memory [logic [34:0]];
    l1_request_t outstanding [$];
    int generation;

    // the request on the port that was not taken yet
    bit offered_valid;
    l1_request_t offered;

    // port values chosen for this cycle
    bit req_ready;
    bit rsp_valid;
    logic [5:0] rsp_tag;
    logic [255:0] rsp_data;
    int presented;

    // counts
    int count_writes;
    int count_reads;
    int count_answers;
    int count_old_answers;
    int count_offers_dropped;
    int count_offers_kept;
    int most_outstanding;
    int errors;

    function new(tsc_random source);
      random = source;
      latency_min = 4;
      latency_max = 30;
      ready_percent = 90;
      answer_percent = 90;
      hold_requests = 0;
      hold_answers = 0;
      in_reset = 0;
      capture_on_valid = 0;
      stall_kind = -1;
      stall_left = 0;
      generation = 0;
      offered_valid = 0;
      req_ready = 0;
      rsp_valid = 0;
      rsp_tag = '0;
      rsp_data = '0;
      presented = -1;
      count_writes = 0;
      count_reads = 0;
      count_answers = 0;
      count_old_answers = 0;
      count_offers_dropped = 0;
      count_offers_kept = 0;
      most_outstanding = 0;
      errors = 0;
    endfunction

    function void fail(longint cycle, string text);
      errors++;
      $display("ERROR cycle %0d L1: %s", cycle, text);
    endfunction

    // A reset of the L1 itself loses every request in flight.
    function void reset();
      outstanding.delete();
      offered_valid = 0;
      presented = -1;
      rsp_valid = 0;
      req_ready = 0;
    endfunction

    // Called when the block enters a core reset: requests from before it are old.
    // A request is sent only by a handshake, and a core reset withdraws the
    // one on the port, so it is dropped here. With capture_on_valid the model
    // acts as an L1 that took the request when valid rose and completes it.
    function void core_reset(longint cycle);
      string kind;
      if (offered_valid) begin
        kind = offered.write ? "write" : "read";
        if (capture_on_valid) begin
          offered.due = cycle + random.range(latency_min, latency_max);
          outstanding.push_back(offered);
          count_offers_kept++;
          $display("cycle %0d: L1 completes the %s withdrawn by the reset, tag 0x%02h", cycle, kind,
                   offered.tag);
        end else begin
          count_offers_dropped++;
          $display("cycle %0d: L1 drops the %s withdrawn by the reset, tag 0x%02h", cycle, kind,
                   offered.tag);
        end
        offered_valid = 0;
      end
      generation++;
    endfunction

    // the request on the port at this cycle's edge, not taken
    function void offer(longint cycle, bit write, logic [34:0] address, logic [5:0] tag,
                        logic [255:0] data);
      if (offered_valid || in_reset) return;
      offered.tag = tag;
      offered.write = write;
      offered.address = address;
      offered.data = data;
      offered.due = 0;
      offered.generation = generation;
      offered.issued = cycle;
      offered_valid = 1;
    endfunction

    function int old_count();
      int count;
      count = 0;
      foreach (outstanding[i])
        if (outstanding[i].generation != generation) count++;
      return count;
    endfunction

    function int find_tag(logic [5:0] tag);
      foreach (outstanding[i])
        if (outstanding[i].tag == tag) return i;
      return -1;
    endfunction

    // choose the port values of this cycle; a request of the stalled kind is held a while
    function void drive(longint cycle, bit request_valid, bit request_write);
      int candidates [$];
      if (in_reset) begin
        req_ready = 0;
        rsp_valid = 0;
        presented = -1;
        return;
      end
      req_ready = !hold_requests && random.chance(ready_percent);
      if (request_valid && stall_left > 0 && stall_kind == int'(request_write)) begin
        req_ready = 0;
        stall_left--;
      end
      if (presented >= 0) return;
      rsp_valid = 0;
      if (hold_answers || !random.chance(answer_percent)) return;
      foreach (outstanding[i])
        if (outstanding[i].due <= cycle) candidates.push_back(i);
      if (candidates.size() == 0) return;
      presented = candidates[random.range(0, candidates.size() - 1)];
      rsp_valid = 1;
      rsp_tag = outstanding[presented].tag;
      if (outstanding[presented].write) begin
        rsp_data = random.beat();
      end else if (memory.exists(outstanding[presented].address)) begin
        rsp_data = memory[outstanding[presented].address];
      end else begin
        rsp_data = random.beat();
      end
    endfunction

    // a request taken at this cycle's edge
    function void request(longint cycle, bit write, logic [34:0] address, logic [5:0] tag,
                          logic [255:0] data, bit epoch);
      l1_request_t item;
      offered_valid = 0;
      if (address[4:0] != 5'd0)
        fail(cycle, $sformatf("address 0x%09h is not group aligned", address));
      if (tag[5] != epoch)
        fail(cycle, $sformatf("tag 0x%02h carries epoch %0d, expected %0d", tag, tag[5], epoch));
      if (tag[4] != write)
        fail(cycle, $sformatf("tag 0x%02h bit 4 disagrees with write %0d", tag, write));
      if (!write && tag[3])
        fail(cycle, $sformatf("read tag 0x%02h has bit 3 set", tag));
      if (!write && data != '0)
        fail(cycle, "read request carries nonzero data");
      if (find_tag(tag) >= 0)
        fail(cycle, $sformatf("tag 0x%02h reused while outstanding", tag));
      if (old_count() > 0)
        fail(cycle, $sformatf("new request while %0d requests from before the core reset are outstanding",
                              old_count()));
      foreach (outstanding[i]) begin
        if (outstanding[i].address == address && outstanding[i].write)
          fail(cycle, $sformatf("%s of 0x%09h while a write to it is unacknowledged",
                                write ? "write" : "read", address));
      end
      if (!write && !memory.exists(address))
        fail(cycle, $sformatf("read of 0x%09h, which was never written", address));
      item.tag = tag;
      item.write = write;
      item.address = address;
      item.data = data;
      item.due = cycle + random.range(latency_min, latency_max);
      item.generation = generation;
      item.issued = cycle;
      outstanding.push_back(item);
      if (outstanding.size() > most_outstanding) most_outstanding = outstanding.size();
      if (outstanding.size() > 24)
        fail(cycle, $sformatf("%0d requests outstanding", outstanding.size()));
      if (write) count_writes++;
      else count_reads++;
    endfunction

    // the presented answer was taken at this cycle's edge
    function void answered(longint cycle);
      if (presented < 0) begin
        fail(cycle, "answer taken while none was presented");
        return;
      end
      if (outstanding[presented].write)
        memory[outstanding[presented].address] = outstanding[presented].data;
      if (outstanding[presented].generation != generation) count_old_answers++;
      count_answers++;
      outstanding.delete(presented);
      presented = -1;
      rsp_valid = 0;
    endfunction

  endclass

endpackage
