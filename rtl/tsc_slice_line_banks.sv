// Line banks and write buffers
module tsc_slice_line_banks
  import tsc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       freeze,

  // stage C reads
  input  logic                       read_top,
  input  logic [1:0]                 read_top_bank,
  input  logic [6:0]                 read_top_address,
  input  logic                       read_below,
  input  logic [1:0]                 read_below_bank,
  input  logic [6:0]                 read_below_address,
  input  logic                       read_go,
  output logic                       read_conflict,

  // stage W
  input  logic                       w_valid,
  input  logic                       w_first,
  input  logic [LOCAL_RAY_BITS-1:0]  w_local_ray,
  input  logic [TOP_LINE_BITS-1:0]   w_top_index,
  input  logic                       w_write_top,
  input  logic [LINE_BITS-1:0]       w_top_line,
  input  logic                       w_write_below,
  input  logic [LINE_BITS-1:0]       w_below_line,
  input  logic                       w_window,
  input  logic                       w_spill,
  input  logic [GROUP_BITS-1:0]      w_spill_group,
  output logic                       freeze_conflict,
  output logic [3:0]                 spill_hit,

  // refill beat
  input  logic                       refill_write,
  input  logic [6:0]                 refill_address,
  input  logic [BEAT_BITS-1:0]       refill_lines,

  // bank outputs and buffer contents, bank k in bits 64k + 63 to 64k
  output logic [BEAT_BITS-1:0]       bank_data,
  output logic [3:0]                 buffer_valid,
  output logic [4*LOCAL_RAY_BITS-1:0] buffer_rays,
  output logic [4*TOP_LINE_BITS-1:0] buffer_indexes,
  output logic [BEAT_BITS-1:0]       buffer_lines,
  output logic                       buffers_empty,

  // line below a step down, read on the cycle after it
  output logic                       live_valid,
  output logic [LOCAL_RAY_BITS-1:0]  live_ray,
  output logic [TOP_LINE_BITS-1:0]   live_index,
  output logic [LINE_BITS-1:0]       live_line,
  output logic [BIT_OFFSET_BITS-1:0] live_offset,
  output logic                       held_valid,
  output logic [LOCAL_RAY_BITS-1:0]  held_ray,
  output logic [TOP_LINE_BITS-1:0]   held_index,
  output logic [LINE_BITS-1:0]       held_line,
  output logic [BIT_OFFSET_BITS-1:0] held_offset
);

  logic [LINE_BITS-1:0]      buffer_line  [4];
  logic [LOCAL_RAY_BITS-1:0] buffer_ray   [4];
  logic [TOP_LINE_BITS-1:0]  buffer_index [4];
  logic [LINE_BITS-1:0]      read_data    [4];

  logic                      w_go;
  logic [TOP_LINE_BITS-1:0]  w_below_index;
  logic [1:0]                w_top_bank;
  logic [1:0]                w_below_bank;
  logic [TOP_LINE_BITS-1:0]  window_index;
  logic [1:0]                window_bank;
  logic [6:0]                window_address;
  logic                      window_request;
  logic [6:0]                spill_address;
  logic                      spill_request;

  logic [3:0]                write_here;
  logic [TOP_LINE_BITS-1:0]  write_index [4];
  logic [LINE_BITS-1:0]      write_line  [4];
  logic [3:0]                forced_need;
  logic [3:0]                forced;
  logic [3:0]                window_read;
  logic [3:0]                quarter_read;
  logic [3:0]                busy;
  logic [3:0]                read_wanted;
  logic [6:0]                read_address [4];
  logic [3:0]                shared;
  logic [3:0]                read_now;
  logic [3:0]                drain;

  logic [3:0]                macro_enable;
  logic [3:0]                macro_write;
  logic [6:0]                macro_address [4];
  logic [LINE_BITS-1:0]      macro_data    [4];

  logic                      window_arrive;
  logic [1:0]                arrive_bank;
  logic [LOCAL_RAY_BITS-1:0] arrive_ray;
  logic [TOP_LINE_BITS-1:0]  arrive_index;
  logic                      arrive_hit;
  logic                      held_age;

  assign w_go = w_valid & !freeze;

  // lines that stage W writes
  assign w_below_index = w_top_index - 10'd1;
  assign w_top_bank = w_top_index[1:0] + w_local_ray[1:0];
  assign w_below_bank = w_below_index[1:0] + w_local_ray[1:0];

  // Read the line below a step down when the pop leaves W, which is the
  // cycle after it left E.
  assign window_index = w_top_index - 10'd1;
  assign window_bank = window_index[1:0] + w_local_ray[1:0];
  assign window_address = {w_local_ray, window_index[2]};
  assign window_request = w_go & w_window;

  // A spill reads its group from every bank in the first cycle of W, before
  // the push's own lines can drain over it.
  assign spill_address = {w_local_ray, w_spill_group[0]};
  assign spill_request = w_valid & w_first & w_spill;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_here[k] = (w_write_top & (w_top_bank == 2'(k))) | (w_write_below & (w_below_bank == 2'(k)));
      write_index[k] = (w_top_bank == 2'(k)) ? w_top_index : w_below_index;
      write_line[k] = (w_top_bank == 2'(k)) ? w_top_line : w_below_line;
      spill_hit[k] = buffer_valid[k] & (buffer_ray[k] == w_local_ray) & (buffer_index[k] == {w_spill_group, 2'(k) - w_local_ray[1:0]});
      forced_need[k] = w_valid & write_here[k] & buffer_valid[k] & ((buffer_ray[k] != w_local_ray) | (buffer_index[k] != write_index[k]));
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      window_read[k] = window_request & (window_bank == 2'(k));
      quarter_read[k] = spill_request & !spill_hit[k];
      busy[k] = refill_write | window_read[k] | quarter_read[k] | forced_need[k];
    end
  end

  assign forced = forced_need & {4{!freeze}};

  // A drain that the push of a spill needs waits for the spill read.
  assign freeze_conflict = spill_request & ((forced_need & ~spill_hit) != 4'd0);

  // stage C reads, sharing a window read of the same word
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_wanted[k] = (read_top & (read_top_bank == 2'(k))) | (read_below & (read_below_bank == 2'(k)));
      read_address[k] = (read_top & (read_top_bank == 2'(k))) ? read_top_address : read_below_address;
      shared[k] = window_read[k] & (read_address[k] == window_address);
    end
  end

  assign read_conflict = (read_wanted & busy & ~shared) != 4'd0;

  // bank port, by priority
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_now[k] = read_wanted[k] & read_go & !shared[k];
      drain[k] = forced[k] | (buffer_valid[k] & !busy[k] & !read_now[k] & !shared[k]);
      macro_enable[k] = 1'b1;
      macro_write[k] = 1'b0;
      macro_address[k] = {buffer_ray[k], buffer_index[k][2]};
      macro_data[k] = buffer_line[k];
      if (refill_write) begin
        macro_write[k] = 1'b1;
        macro_address[k] = refill_address;
        macro_data[k] = refill_lines[64*k +: 64];
      end else if (forced[k]) begin
        macro_write[k] = 1'b1;
      end else if (window_read[k]) begin
        macro_address[k] = window_address;
      end else if (quarter_read[k]) begin
        macro_address[k] = spill_address;
      end else if (read_now[k]) begin
        macro_address[k] = read_address[k];
      end else if (drain[k]) begin
        macro_write[k] = 1'b1;
      end else begin
        macro_enable[k] = 1'b0;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_bank
    tsc_bank_ram u_bank (
      .clk         (clk),
      .test_enable (test_enable),
      .enable     (macro_enable[k]),
      .write      (macro_write[k]),
      .address    (macro_address[k]),
      .write_data (macro_data[k]),
      .read_data  (read_data[k])
    );
  end

  // write buffers; a write to the line held overwrites it
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        buffer_valid[k] <= 1'b0;
      end else if (w_go && write_here[k]) begin
        buffer_valid[k] <= 1'b1;
      end else if (drain[k]) begin
        buffer_valid[k] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (w_go && write_here[k]) begin
        buffer_ray[k] <= w_local_ray;
        buffer_index[k] <= write_index[k];
        buffer_line[k] <= write_line[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_data[64*k +: 64] = read_data[k];
      buffer_lines[64*k +: 64] = buffer_line[k];
      buffer_rays[LOCAL_RAY_BITS*k +: LOCAL_RAY_BITS] = buffer_ray[k];
      buffer_indexes[TOP_LINE_BITS*k +: TOP_LINE_BITS] = buffer_index[k];
    end
  end

  assign buffers_empty = buffer_valid == 4'd0;

  // window data, live on the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_arrive <= 1'b0;
    end else begin
      window_arrive <= window_request;
    end
  end

  always_ff @(posedge clk) begin
    if (window_request) begin
      arrive_bank <= window_bank;
      arrive_ray <= w_local_ray;
      arrive_index <= window_index;
    end
  end

  assign arrive_hit = buffer_valid[arrive_bank] & (buffer_ray[arrive_bank] == arrive_ray) & (buffer_index[arrive_bank] == arrive_index);
  assign live_valid = window_arrive;
  assign live_ray = arrive_ray;
  assign live_index = arrive_index;
  assign live_line = arrive_hit ? buffer_line[arrive_bank] : read_data[arrive_bank];

  tsc_slice_leading_one u_live_offset (
    .line     (live_line),
    .position (live_offset)
  );

  // Keep the window for two more advancing cycles, the last one at which an
  // op that inherited the pending line can reach E.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_age <= 1'b0;
    end else if (window_arrive) begin
      held_valid <= 1'b1;
      held_age <= 1'b0;
    end else if (!freeze) begin
      held_valid <= held_valid & !held_age;
      held_age <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (window_arrive) begin
      held_ray <= arrive_ray;
      held_index <= arrive_index;
      held_line <= live_line;
      held_offset <= live_offset;
    end
  end

endmodule
