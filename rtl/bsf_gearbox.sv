// Packs reads of fewer than 16 columns into 16-pixel input rows per half.
module bsf_gearbox
  import bsf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          int_valid,
  input  logic                          int_first,
  input  logic                          int_half,
  input  logic [COLUMNS*PIXEL_BITS-1:0] int_pix,
  input  logic [WORD_BITS-1:0]          int_map,
  output logic                          row_valid,
  output logic                          row_restart,
  output logic                          row_half,
  output logic [WORD_BITS-1:0]          row_pixels,
  output logic [WORD_BITS-1:0]          row_map
);

  localparam int ROW_BITS = WORD_PIXELS * PIXEL_BITS;
  localparam int HELD_PIXELS = WORD_PIXELS - 1;
  localparam int HELD_BITS = HELD_PIXELS * PIXEL_BITS;
  localparam int MERGED_BITS = (2 * WORD_PIXELS - 1) * PIXEL_BITS;

  logic                   row_clk;
  logic [3:0]             fill;
  logic [HELD_BITS-1:0]   held;
  logic [4:0]             total;
  logic                   complete;
  logic [HELD_PIXELS-1:0] below_fill;
  logic [MERGED_BITS-1:0] placed;
  logic [MERGED_BITS-1:0] merged;
  logic [HELD_BITS-1:0]   held_next;
  logic [2*HELD_BITS-1:0] held_by_half;

  logic [3:0]             fill_q [2];     // pixels waiting, per half
  logic                   gbx_valid_q;
  logic                   gbx_restart_q;
  logic                   gbx_half_q;
  logic [ROW_BITS-1:0]    gbx_row_q;
  logic [WORD_BITS-1:0]   gbx_map_q;

  // MERGE WAITING AND NEW PIXELS
  // A start empties both halves, though it comes with a low-half read.
  assign fill = int_first ? 4'd0 : fill_q[int_half];
  assign held = held_by_half[int_half*HELD_BITS +: HELD_BITS];
  assign total = {1'b0, fill} + 5'(COLUMNS);
  assign complete = total[4];
  assign below_fill = HELD_PIXELS'((16'd1 << fill) - 16'd1);
  assign placed = MERGED_BITS'(int_pix) << {fill, 2'b00};

  for (genvar pixel = 0; pixel < 2 * WORD_PIXELS - 1; pixel++) begin : g_merge
    if (pixel < HELD_PIXELS) begin : g_held
      assign merged[pixel*PIXEL_BITS +: PIXEL_BITS] = below_fill[pixel] ? held[pixel*PIXEL_BITS +: PIXEL_BITS] : placed[pixel*PIXEL_BITS +: PIXEL_BITS];
    end else begin : g_new
      assign merged[pixel*PIXEL_BITS +: PIXEL_BITS] = placed[pixel*PIXEL_BITS +: PIXEL_BITS];
    end
  end

  assign held_next = complete ? merged[MERGED_BITS-1:ROW_BITS] : merged[HELD_BITS-1:0];

  // FILL LEVELS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q[0] <= 4'd0;
      fill_q[1] <= 4'd0;
    end else if (int_valid) begin
      if (int_first) begin
        fill_q[0] <= 4'd0;
        fill_q[1] <= 4'd0;
      end
      fill_q[int_half] <= total[3:0];
    end
  end

  // WAITING PIXELS
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic                 held_enable;
    logic                 held_clk;
    logic [HELD_BITS-1:0] held_q;

    assign held_enable = int_valid && (int_half == half);

    bsf_clock_gate u_held_gate (
      .clk(clk),
      .enable(held_enable),
      .test_enable(scan_en),
      .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_q <= held_next;
    end

    assign held_by_half[half*HELD_BITS +: HELD_BITS] = held_q;
  end

  // ROW REGISTER
  bsf_clock_gate u_row_gate (
    .clk(clk),
    .enable(int_valid & complete),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    gbx_half_q <= int_half;
    gbx_row_q <= merged[ROW_BITS-1:0];
    gbx_map_q <= int_map;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gbx_valid_q <= 1'b0;
      gbx_restart_q <= 1'b0;
    end else begin
      gbx_valid_q <= int_valid & complete;
      gbx_restart_q <= int_valid & int_first;
    end
  end

  assign row_valid = gbx_valid_q;
  assign row_restart = gbx_restart_q;
  assign row_half = gbx_half_q;
  assign row_pixels = gbx_row_q;
  assign row_map = gbx_map_q;

endmodule
