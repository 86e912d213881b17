// Funnel shift and two-tap interpolation of each read.
module bsf_resampler
  import bsf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          land_valid,
  input  logic                          land_first,
  input  logic                          land_half,
  input  logic [3:0]                    land_shift,
  input  logic [2:0]                    land_frac,
  input  logic [127:0]                  land_tile,
  input  logic [63:0]                   land_map,
  output logic                          int_valid,
  output logic                          int_first,
  output logic                          int_half,
  output logic [COLUMNS*PIXEL_BITS-1:0] int_pix,
  output logic [63:0]                   int_map
);

  localparam int TAP_BITS = (COLUMNS + 1) * PIXEL_BITS;
  localparam int OUT_BITS = COLUMNS * PIXEL_BITS;

  logic                fun_clk;
  logic                int_clk;
  logic [TAP_BITS-1:0] funnel;
  logic [OUT_BITS-1:0] interpolated;

  logic                fun_valid_q;
  logic                fun_first_q;
  logic                fun_half_q;
  logic [2:0]          fun_frac_q;
  logic [TAP_BITS-1:0] fun_pix_q;
  logic [63:0]         fun_map_q;

  logic                int_valid_q;
  logic                int_first_q;
  logic                int_half_q;
  logic [OUT_BITS-1:0] int_pix_q;
  logic [63:0]         int_map_q;

  // FUNNEL STAGE
  assign funnel = TAP_BITS'(land_tile >> {land_shift, 2'b00});

  bsf_clock_gate u_fun_gate (
    .clk(clk),
    .enable(land_valid),
    .test_enable(scan_en),
    .gated_clk(fun_clk)
  );

  always_ff @(posedge fun_clk) begin
    fun_first_q <= land_first;
    fun_half_q <= land_half;
    fun_frac_q <= land_frac;
    fun_pix_q <= funnel;
    fun_map_q <= land_map;
  end

  // INTERPOLATION STAGE
  // The weight 8 - f is 1 + ~f, so each fraction bit picks the left or the
  // right pixel for its binary weight and the left pixel is added once more.
  // This replaces both multipliers with three multiplexers and one adder.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [3:0] left;
    logic [3:0] right;
    logic [3:0] pick_one;
    logic [3:0] pick_two;
    logic [3:0] pick_four;
    logic [6:0] weighted;

    assign left = fun_pix_q[column*PIXEL_BITS +: PIXEL_BITS];
    assign right = fun_pix_q[(column+1)*PIXEL_BITS +: PIXEL_BITS];
    assign pick_one = fun_frac_q[0] ? right : left;
    assign pick_two = fun_frac_q[1] ? right : left;
    assign pick_four = fun_frac_q[2] ? right : left;
    assign weighted = {3'b000, pick_one} + {2'b00, pick_two, 1'b0} + {1'b0, pick_four, 2'b00} + {3'b000, left} + 7'd4;
    assign interpolated[column*PIXEL_BITS +: PIXEL_BITS] = PIXEL_BITS'(weighted >> 3);
  end

  bsf_clock_gate u_int_gate (
    .clk(clk),
    .enable(fun_valid_q),
    .test_enable(scan_en),
    .gated_clk(int_clk)
  );

  always_ff @(posedge int_clk) begin
    int_first_q <= fun_first_q;
    int_half_q <= fun_half_q;
    int_pix_q <= interpolated;
    int_map_q <= fun_map_q;
  end

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fun_valid_q <= 1'b0;
      int_valid_q <= 1'b0;
    end else begin
      fun_valid_q <= land_valid;
      int_valid_q <= fun_valid_q;
    end
  end

  assign int_valid = int_valid_q;
  assign int_first = int_first_q;
  assign int_half = int_half_q;
  assign int_pix = int_pix_q;
  assign int_map = int_map_q;

endmodule
