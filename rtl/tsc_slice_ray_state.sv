// Ray states
module tsc_slice_ray_state
  import tsc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [LOCAL_RAY_BITS-1:0] read_ray,
  output logic [1:0]                read_state,
  input  logic [LOCAL_RAY_BITS-1:0] c_ray,
  output logic                      c_busy,
  input  logic                      write_enable,
  input  logic [LOCAL_RAY_BITS-1:0] write_ray,
  input  logic [1:0]                write_state,
  output logic                      all_idle
);

  logic [1:0] state [RAYS_PER_SLICE];
  logic [RAYS_PER_SLICE-1:0] busy;

  // state flops, written from stage W
  always_ff @(posedge clk) begin
    for (int ray = 0; ray < RAYS_PER_SLICE; ray++) begin
      if (!rst_n) begin
        state[ray] <= RAY_IDLE;
      end else if (write_enable && write_ray == 6'(ray)) begin
        state[ray] <= write_state;
      end
    end
  end

  assign read_state = state[read_ray];
  assign c_busy = busy[c_ray];

  always_comb begin
    for (int ray = 0; ray < RAYS_PER_SLICE; ray++) begin
      busy[ray] = state[ray] != RAY_IDLE;
    end
  end

  // registered status output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_idle <= 1'b1;
    end else begin
      all_idle <= busy == '0;
    end
  end

endmodule
