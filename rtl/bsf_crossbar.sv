// Remap crossbar from corner-turn lanes to beamlet lanes.
module bsf_crossbar
  import bsf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        row_valid,        // a row enters a corner-turn
  input  logic [63:0] row_map,
  input  logic        low_valid,
  input  logic        low_frame_start,
  input  logic [63:0] low_row,
  input  logic        high_valid,
  input  logic        high_frame_start,
  input  logic [63:0] high_row,
  output logic        xb_valid,
  output logic        xb_half,
  output logic        xb_frame_start,   // output row q with q mod 128 = 0
  output logic [63:0] xb_row
);

  logic                                   map_clk;
  logic                                   row_clk;
  logic [WORD_PIXELS*PIXEL_BITS-1:0]      selected;
  logic [WORD_PIXELS*PIXEL_BITS-1:0]      remapped;

  logic [WORD_PIXELS*4-1:0]               xb_map_q;  // beside ct_row_q
  logic                                   xb_valid_q;
  logic                                   xb_half_q;
  logic                                   xb_frame_start_q;
  logic [WORD_PIXELS*PIXEL_BITS-1:0]      xb_row_q;

  // MAP WORD
  bsf_clock_gate u_map_gate (
    .clk(clk),
    .enable(row_valid),
    .test_enable(scan_en),
    .gated_clk(map_clk)
  );

  always_ff @(posedge map_clk) begin
    xb_map_q <= row_map;
  end

  // LANE SELECT
  assign selected = high_valid ? high_row : low_row;

  for (genvar lane = 0; lane < WORD_PIXELS; lane++) begin : g_lane
    assign remapped[lane*PIXEL_BITS +: PIXEL_BITS] = selected[xb_map_q[lane*4 +: 4]*PIXEL_BITS +: PIXEL_BITS];
  end

  bsf_clock_gate u_row_gate (
    .clk(clk),
    .enable(low_valid | high_valid),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    xb_row_q <= remapped;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_valid_q <= 1'b0;
      xb_half_q <= 1'b0;
      xb_frame_start_q <= 1'b0;
    end else begin
      xb_valid_q <= low_valid | high_valid;
      xb_half_q <= high_valid;
      xb_frame_start_q <= low_frame_start | high_frame_start;
    end
  end

  assign xb_valid = xb_valid_q;
  assign xb_half = xb_half_q;
  assign xb_frame_start = xb_frame_start_q;
  assign xb_row = xb_row_q;

endmodule
