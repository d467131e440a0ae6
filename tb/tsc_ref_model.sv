// Reference model of the stack cache
package tsc_ref_model_pkg;

  import tsc_pkg::*;
  import tsc_tb_pkg::*;

  localparam int MAX_LINES = 1024;
  localparam int ID_SPACE = 512;

  class tsc_ref_model;

    // configuration registers
    int width [4];
    logic [34:0] spill_base;
    logic [NUM_SLICES-1:0] enables;

    // ray state, indexed by global ray ID
    logic [1:0] state [ID_SPACE];
    logic [28:0] base [ID_SPACE];
    logic [63:0] lines [ID_SPACE][$];
    int bit_offset [ID_SPACE];
    int spilled [ID_SPACE];
    logic [28:0] pushed [ID_SPACE][$];

    // outcome of the last op
    bit has_answer;
    answer_t answer;
    bit dropped;
    bit spill;
    bit refill;
    l1_event_t events [$];

    // counts
    int count_ops;
    int count_pops;
    int count_drops;
    int count_spills;
    int count_refills;
    int count_configs_done;
    int count_configs_refused;
    int count_limit_drops;
    int refill_serial;
    int errors;

    function new();
      count_ops = 0;
      count_pops = 0;
      count_drops = 0;
      count_spills = 0;
      count_refills = 0;
      count_configs_done = 0;
      count_configs_refused = 0;
      count_limit_drops = 0;
      refill_serial = 0;
      errors = 0;
      reset();
    endfunction

    // return every ray to idle and the registers to their reset values
    function void reset();
      width[0] = int'(WIDTHS_RESET[4:0]);
      width[1] = int'(WIDTHS_RESET[9:5]);
      width[2] = int'(WIDTHS_RESET[14:10]);
      width[3] = 29;
      spill_base = SPILL_BASE_RESET;
      enables = '1;
      for (int id = 0; id < ID_SPACE; id++) begin
        state[id] = RAY_IDLE;
        base[id] = '0;
        lines[id].delete();
        pushed[id].delete();
        bit_offset[id] = 0;
        spilled[id] = 0;
      end
      events.delete();
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR reference model: %s", text);
    endfunction

    function bit valid_id(int id);
      return id >= 0 && id < NUM_RAYS;
    endfunction

    function int slice_of(int id);
      return id % NUM_SLICES;
    endfunction

    function bit slice_idle(int slice);
      for (int id = slice; id < NUM_RAYS; id += NUM_SLICES)
        if (state[id] != RAY_IDLE) return 0;
      return 1;
    endfunction

    function bit all_idle();
      for (int id = 0; id < NUM_RAYS; id++)
        if (state[id] != RAY_IDLE) return 0;
      return 1;
    endfunction

    function int depth(int id);
      return pushed[id].size();
    endfunction

    function int top_line(int id);
      return lines[id].size() - 1;
    endfunction

    function logic [34:0] group_address(int id, int group);
      logic [34:0] address;
      address = spill_base + 35'(id) * 35'd8192 + 35'(group) * 35'd32;
      return address;
    endfunction

    // stack format

    function logic [28:0] sign_extend(logic [28:0] value, int bits);
      logic [28:0] mask;
      if (bits >= 29) return value;
      mask = (29'd1 << bits) - 29'd1;
      if (value[bits-1]) return value | ~mask;
      return value & mask;
    endfunction

    function int code_for(logic [28:0] delta);
      for (int code = 0; code < 3; code++)
        if (sign_extend(delta, width[code]) == delta) return code;
      return 3;
    endfunction

    function int entry_size(int id, logic [28:0] offset);
      return width[code_for(offset - base[id])] + 2;
    endfunction

    function int leading_one(logic [63:0] line);
      for (int bit_index = 63; bit_index >= 0; bit_index--)
        if (line[bit_index]) return bit_index;
      return -1;
    endfunction

    // top line index after pushing entries of the given sizes
    function int line_after(int id, int size_a, int size_b);
      int top;
      int position;
      top = top_line(id);
      position = bit_offset[id];
      if (position + size_a <= 63) begin
        position += size_a;
      end else begin
        top++;
        position = size_a;
      end
      if (size_b > 0) begin
        if (position + size_b > 63) top++;
      end
      return top;
    endfunction

    function logic [255:0] group_data(int id, int group);
      logic [255:0] data;
      for (int j = 0; j < 4; j++) data[64*j+:64] = lines[id][4*group+j];
      return data;
    endfunction

    function void open_line(int id, logic [63:0] line);
      int index;
      int group;
      l1_event_t event_item;
      index = lines[id].size();
      if (index % 4 == 0 && index >= 8) begin
        group = index / 4;
        if (group - 2 >= spilled[id]) begin
          if (group - 2 != spilled[id])
            fail($sformatf("ray %0d has three resident groups", id));
          event_item.write = 1;
          event_item.ray = id;
          event_item.group = group - 2;
          event_item.data = group_data(id, group - 2);
          event_item.refill = 0;
          events.push_back(event_item);
          spilled[id] = group - 1;
          spill = 1;
          count_spills++;
        end
      end
      lines[id].push_back(line);
    endfunction

    function void push_entry(int id, logic [28:0] offset);
      logic [28:0] delta;
      logic [63:0] entry;
      logic [63:0] mask;
      int code;
      int size;
      int top;
      delta = offset - base[id];
      code = code_for(delta);
      size = width[code] + 2;
      mask = (64'd1 << width[code]) - 64'd1;
      entry = ((64'(delta) & mask) << 2) | 64'(code);
      top = top_line(id);
      if (bit_offset[id] + size <= 63) begin
        lines[id][top] = (lines[id][top] << size) | entry;
        bit_offset[id] += size;
      end else begin
        open_line(id, (64'd1 << size) | entry);
        bit_offset[id] = size;
      end
      pushed[id].push_back(offset);
    endfunction

    function logic [28:0] pop_entry(int id);
      logic [63:0] line;
      logic [28:0] delta;
      logic [28:0] value;
      logic [28:0] expected;
      l1_event_t event_item;
      int code;
      int size;
      int top;
      top = top_line(id);
      line = lines[id][top];
      code = int'(line[1:0]);
      size = width[code] + 2;
      delta = 29'(line >> 2);
      value = base[id] + sign_extend(delta, width[code]);
      if (size > bit_offset[id])
        fail($sformatf("ray %0d entry of %0d bits under a bit offset of %0d", id, size,
                       bit_offset[id]));
      lines[id][top] = line >> size;
      bit_offset[id] -= size;
      expected = pushed[id].pop_back();
      if (value != expected)
        fail($sformatf("ray %0d decodes 0x%08h where 0x%08h was pushed", id, value, expected));
      if (bit_offset[id] == 0 && top > 0) begin
        if (top == 4 * spilled[id]) begin
          refill_serial++;
          for (int group = spilled[id] - 1; group >= spilled[id] - 2 && group >= 0; group--) begin
            event_item.write = 0;
            event_item.ray = id;
            event_item.group = group;
            event_item.data = group_data(id, group);
            event_item.refill = refill_serial;
            events.push_back(event_item);
          end
          spilled[id] = spilled[id] >= 2 ? spilled[id] - 2 : 0;
          refill = 1;
          count_refills++;
        end
        void'(lines[id].pop_back());
        bit_offset[id] = leading_one(lines[id][top - 1]);
      end
      if (lines[id][top_line(id)] >> bit_offset[id] != 64'd1)
        fail($sformatf("ray %0d sentinel lost", id));
      return value;
    endfunction

    // configuration

    // The registers as one word: width table in bits 14:0, spill base bits
    // 34:5 in bits 44:15, slice enables from bit 45 up. Bits above the last
    // slice's enable read 0.
    function logic [55:0] config_word();
      logic [55:0] word;
      word = '0;
      word[4:0] = 5'(width[0]);
      word[9:5] = 5'(width[1]);
      word[14:10] = 5'(width[2]);
      word[44:15] = spill_base[34:5];
      word[45+:NUM_SLICES] = enables;
      return word;
    endfunction

    function logic [7:0] config_byte(int select);
      logic [55:0] word;
      word = config_word();
      return word[8*select+:8];
    endfunction

    function void apply_config(logic [79:0] op);
      logic [1:0] target;
      logic [34:0] value;
      logic [NUM_SLICES-1:0] new_enables;
      logic [7:0] read_byte;
      int w0;
      int w1;
      int w2;
      bit done;
      target = op[76:75];
      value = op[34:0];
      done = 0;
      read_byte = '0;
      case (target)
        CFG_WIDTHS: begin
          w0 = int'(value[4:0]);
          w1 = int'(value[9:5]);
          w2 = int'(value[14:10]);
          if (w0 >= 1 && w0 < w1 && w1 < w2 && w2 <= 28 && all_idle()) begin
            width[0] = w0;
            width[1] = w1;
            width[2] = w2;
            done = 1;
          end
        end
        CFG_SPILL_BASE: begin
          if (all_idle()) begin
            spill_base = {value[34:5], 5'd0};
            done = 1;
          end
        end
        CFG_ENABLES: begin
          // refuse a write that leaves every slice disabled
          new_enables = value[NUM_SLICES-1:0];
          done = new_enables != '0;
          for (int slice = 0; slice < NUM_SLICES; slice++)
            if (!new_enables[slice] && !slice_idle(slice)) done = 0;
          if (done) enables = new_enables;
        end
        default: begin
          // select 7 is refused, and value bits 34:3 are ignored
          if (value[2:0] != 3'd7) begin
            read_byte = config_byte(int'(value[2:0]));
            done = 1;
          end
        end
      endcase
      if (done) count_configs_done++;
      else count_configs_refused++;
      has_answer = 1;
      answer.status = STATUS_CONFIG;
      answer.ray_id = '0;
      answer.offset = {18'd0, read_byte, target, done};
    endfunction

    // take one accepted op, in acceptance order
    function void apply(logic [79:0] op);
      logic [2:0] opcode;
      logic [28:0] offset_a;
      logic [28:0] offset_b;
      int id;
      int size_a;
      int size_b;
      opcode = op[79:77];
      id = int'(op[76:68]);
      offset_a = op[28:0];
      offset_b = op[57:29];
      has_answer = 0;
      dropped = 0;
      spill = 0;
      refill = 0;
      events.delete();
      count_ops++;
      if (opcode == OP_CONFIG) begin
        apply_config(op);
        return;
      end
      answer.status = STATUS_ERROR;
      answer.ray_id = op[76:68];
      answer.offset = '0;
      if (opcode == OP_POP) begin
        has_answer = 1;
        count_pops++;
      end
      if (opcode > OP_CONFIG || !valid_id(id) || !enables[slice_of(id)]) begin
        dropped = 1;
        count_drops++;
        return;
      end
      case (opcode)
        OP_RESUME: begin
          if (state[id] == RAY_IDLE) begin
            state[id] = RAY_ACTIVE;
            base[id] = offset_a;
            lines[id].delete();
            pushed[id].delete();
            lines[id].push_back(64'd1);
            bit_offset[id] = 0;
            spilled[id] = 0;
          end else if (state[id] == RAY_SUSPENDED) begin
            state[id] = RAY_ACTIVE;
          end else begin
            dropped = 1;
          end
        end
        OP_PUSH1, OP_PUSH2: begin
          if (state[id] != RAY_ACTIVE) begin
            dropped = 1;
          end else begin
            size_a = entry_size(id, offset_a);
            size_b = opcode == OP_PUSH2 ? entry_size(id, offset_b) : 0;
            if (line_after(id, size_a, size_b) >= MAX_LINES) begin
              dropped = 1;
              count_limit_drops++;
            end else begin
              push_entry(id, offset_a);
              if (opcode == OP_PUSH2) push_entry(id, offset_b);
            end
          end
        end
        OP_POP: begin
          if (state[id] != RAY_ACTIVE) begin
            dropped = 1;
          end else if (top_line(id) == 0 && bit_offset[id] == 0) begin
            answer.status = STATUS_EMPTY;
            state[id] = RAY_IDLE;
          end else begin
            answer.status = STATUS_OK;
            answer.offset = pop_entry(id);
          end
        end
        OP_SUSPEND: begin
          if (state[id] == RAY_ACTIVE) state[id] = RAY_SUSPENDED;
          else dropped = 1;
        end
        default: dropped = 1;
      endcase
      if (dropped) count_drops++;
    endfunction

  endclass

endpackage
