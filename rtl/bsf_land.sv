// Landing register for the read data and read control of the top.
module bsf_land (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] rd_tile,
  input  logic [63:0]  rd_map,
  input  logic         rd_valid,
  input  logic         rd_first,
  input  logic         rd_half,
  input  logic [3:0]   rd_shift,
  input  logic [2:0]   rd_frac,
  input  logic         rd_commit,
  output logic         land_valid,
  output logic         land_first,
  output logic         land_half,
  output logic [3:0]   land_shift,
  output logic [2:0]   land_frac,
  output logic         land_commit,
  output logic [127:0] land_tile,
  output logic [63:0]  land_map
);

  logic         gated_clk;
  logic         land_valid_q;
  logic         land_first_q;
  logic         land_half_q;
  logic [3:0]   land_shift_q;
  logic [2:0]   land_frac_q;
  logic         land_commit_q;
  logic [127:0] land_tile_q;
  logic [63:0]  land_map_q;

  bsf_clock_gate u_gate (
    .clk(clk),
    .enable(rd_valid),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // VALID, START AND COMMIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid_q <= 1'b0;
      land_first_q <= 1'b0;
      land_commit_q <= 1'b0;
    end else begin
      land_valid_q <= rd_valid;
      land_first_q <= rd_valid & rd_first;
      land_commit_q <= rd_valid & rd_commit;
    end
  end

  // READ DATA AND CONTROL
  always_ff @(posedge gated_clk) begin
    land_half_q <= rd_half;
    land_shift_q <= rd_shift;
    land_frac_q <= rd_frac;
    land_tile_q <= rd_tile;
    land_map_q <= rd_map;
  end

  assign land_valid = land_valid_q;
  assign land_first = land_first_q;
  assign land_half = land_half_q;
  assign land_shift = land_shift_q;
  assign land_frac = land_frac_q;
  assign land_commit = land_commit_q;
  assign land_tile = land_tile_q;
  assign land_map = land_map_q;

endmodule
