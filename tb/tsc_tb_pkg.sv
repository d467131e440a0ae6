// Testbench common definitions
package tsc_tb_pkg;

  import tsc_pkg::*;

  // Core reset lengths at the rst_n pin, in clk cycles. A pin edge can reach
  // the synchronizer a clock edge late, so a pulse of 31 or 32 cycles can be
  // taken as either kind.
  localparam int RESET_WARM_MIN_CYCLES = 4;
  localparam int RESET_WARM_MAX_CYCLES = 30;
  localparam int RESET_COLD_MIN_CYCLES = 33;

  // bus reset length at the bus_rst_n pin, in bus_clk cycles
  localparam int RESET_BUS_MIN_CYCLES = 4;

  // config target of the register read-back
  localparam logic [1:0] CONFIG_READ = 2'd3;

  // answer as it leaves a response lane
  typedef struct packed {
    logic [1:0] status;
    logic [8:0] ray_id;
    logic [28:0] offset;
  } answer_t;

  // one L1 request that the reference model expects from a ray
  typedef struct {
    bit write;
    int ray;
    int group;
    logic [255:0] data;
    int refill;
  } l1_event_t;

  // Random numbers come from this generator rather than $urandom, so that
  // every simulator and every netlist start replays the same traffic.
  class tsc_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int unsigned bits32();
      longint unsigned value;
      value = next();
      return int'(value[63:32]);
    endfunction

    // uniform in lo..hi
    function int range(int lo, int hi);
      longint unsigned span;
      if (hi <= lo) return lo;
      span = longint'(hi) - longint'(lo) + 1;
      return lo + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [28:0] offset();
      longint unsigned value;
      value = next();
      return value[28:0];
    endfunction

    function logic [255:0] beat();
      logic [255:0] value;
      for (int i = 0; i < 4; i++) value[64*i+:64] = next();
      return value;
    endfunction
  endclass

  // op encoding
  function automatic logic [79:0] make_op(logic [2:0] opcode, int ray_id,
                                          logic [28:0] offset_a, logic [28:0] offset_b);
    logic [79:0] op;
    logic [8:0] id;
    id = ray_id[8:0];
    op = '0;
    op[79:77] = opcode;
    op[76:68] = id;
    op[57:29] = offset_b;
    op[28:0] = offset_a;
    return op;
  endfunction

  function automatic logic [79:0] make_config(logic [1:0] target, logic [34:0] value);
    logic [79:0] op;
    op = '0;
    op[79:77] = OP_CONFIG;
    op[76:75] = target;
    op[34:0] = value;
    return op;
  endfunction

  function automatic logic [34:0] width_value(int w0, int w1, int w2);
    logic [34:0] value;
    value = '0;
    value[4:0] = w0[4:0];
    value[9:5] = w1[4:0];
    value[14:10] = w2[4:0];
    return value;
  endfunction

  function automatic string op_name(logic [2:0] opcode);
    case (opcode)
      OP_RESUME: return "resume";
      OP_PUSH1: return "push1";
      OP_PUSH2: return "push2";
      OP_POP: return "pop";
      OP_SUSPEND: return "suspend";
      OP_CONFIG: return "config";
      default: return "reserved";
    endcase
  endfunction

  function automatic string op_text(logic [79:0] op);
    if (op[79:77] == OP_CONFIG)
      return $sformatf("config target %0d value 0x%09h", op[76:75], op[34:0]);
    return $sformatf("%s ray %0d a 0x%08h b 0x%08h", op_name(op[79:77]), op[76:68],
                     op[28:0], op[57:29]);
  endfunction

  function automatic string answer_text(answer_t answer);
    string status;
    case (answer.status)
      STATUS_OK: status = "OK";
      STATUS_EMPTY: status = "EMPTY";
      STATUS_ERROR: status = "ERROR";
      default: status = "CONFIG";
    endcase
    return $sformatf("%s ray %0d offset 0x%08h", status, answer.ray_id, answer.offset);
  endfunction

endpackage
