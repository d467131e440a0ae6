// Hogback-TSC shared definitions
`ifndef TSC_NUM_SLICES
`define TSC_NUM_SLICES 8
`endif

package tsc_pkg;

  // block size; the build of the design is 8, other counts serve the extra bench
  localparam int NUM_SLICES = `TSC_NUM_SLICES;
  localparam int RAYS_PER_SLICE = 64;
  localparam int NUM_RAYS = NUM_SLICES * RAYS_PER_SLICE;
  localparam int NUM_LANES = 4;

  // scan chains
  localparam int SLICE_SCAN_CHAINS = 8;
  localparam int TOP_CLK_SCAN_CHAINS = 24;
  localparam int TOP_BUS_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = NUM_SLICES * SLICE_SCAN_CHAINS + TOP_CLK_SCAN_CHAINS + TOP_BUS_SCAN_CHAINS;

  // widths
  localparam int OFFSET_BITS = 29;
  localparam int RAY_ID_BITS = 9;
  localparam int LOCAL_RAY_BITS = 6;
  localparam int LINE_BITS = 64;
  localparam int BEAT_BITS = 256;
  localparam int L1_ADDR_BITS = 35;
  localparam int L1_TAG_BITS = 6;
  localparam int BUS_BITS = 288;
  localparam int TOP_LINE_BITS = 10;
  localparam int GROUP_BITS = 8;
  localparam int BIT_OFFSET_BITS = 6;
  localparam int WIDTH_TABLE_BITS = 15;

  // opcodes, op_data[79:77]
  localparam logic [2:0] OP_RESUME = 3'd0;
  localparam logic [2:0] OP_PUSH1 = 3'd1;
  localparam logic [2:0] OP_PUSH2 = 3'd2;
  localparam logic [2:0] OP_POP = 3'd3;
  localparam logic [2:0] OP_SUSPEND = 3'd4;
  localparam logic [2:0] OP_CONFIG = 3'd5;

  // response status, rsp_data[39:38]
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_EMPTY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;
  localparam logic [1:0] STATUS_CONFIG = 2'd3;

  // config targets, op_data[76:75]
  localparam logic [1:0] CFG_WIDTHS = 2'd0;
  localparam logic [1:0] CFG_SPILL_BASE = 2'd1;
  localparam logic [1:0] CFG_ENABLES = 2'd2;

  // reset values of the config registers
  localparam logic [14:0] WIDTHS_RESET = {5'd20, 5'd12, 5'd6};
  localparam logic [34:0] SPILL_BASE_RESET = 35'd0;

  // ray states
  localparam logic [1:0] RAY_IDLE = 2'd0;
  localparam logic [1:0] RAY_ACTIVE = 2'd1;
  localparam logic [1:0] RAY_SUSPENDED = 2'd2;

  // cold reset length, in clk cycles
  localparam int COLD_RESET_CYCLES = 32;

endpackage
