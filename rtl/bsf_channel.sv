// Channel partition from the landed reads to the blanker link.
module bsf_channel
  import bsf_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           lnk_clk,
  input  logic                           lnk_rst_n,
  input  logic [2*WORD_BITS-1:0]         rd_tile,
  input  logic [WORD_BITS-1:0]           rd_map,
  input  logic                           rd_valid,
  input  logic                           rd_first,
  input  logic                           rd_half,
  input  logic [3:0]                     rd_shift,
  input  logic [2:0]                     rd_frac,
  input  logic                           rd_commit,
  input  logic                           cfg_valid,
  input  logic                           cfg_write,
  input  logic [7:0]                     cfg_addr,
  input  logic [31:0]                    cfg_wdata,
  input  logic [$clog2(CHANNELS)-1:0]    cfg_channel,
  output logic                           cfg_rvalid,
  output logic [31:0]                    cfg_rdata,
  output logic                           evt_overflow,
  output logic [127:0]                   lnk_data,
  output logic                           lnk_valid,
  output logic                           lnk_sof,
  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [SCAN_CHAINS_CHANNEL-1:0] scan_in,
  output logic [SCAN_CHAINS_CHANNEL-1:0] scan_out
);

  // Landing to corner-turn input is two cycles, three with the row register.
  localparam int STAMP_DELAY = (COLUMNS == WORD_PIXELS) ? 2 : 3;

  logic                          core_reset_n;

  logic                          land_valid;
  logic                          land_first;
  logic                          land_half;
  logic [3:0]                    land_shift;
  logic [2:0]                    land_frac;
  logic                          land_commit;
  logic [127:0]                  land_tile;
  logic [63:0]                   land_map;

  logic                          int_valid;
  logic                          int_first;
  logic                          int_half;
  logic [COLUMNS*PIXEL_BITS-1:0] int_pix;
  logic [63:0]                   int_map;

  logic                          row_valid;
  logic                          row_restart;
  logic                          row_half;
  logic [63:0]                   row_pixels;
  logic [63:0]                   row_map;

  logic                          low_row_zero;
  logic                          low_valid;
  logic                          low_frame_start;
  logic [63:0]                   low_row;
  logic                          unused_high_row_zero;
  logic                          high_valid;
  logic                          high_frame_start;
  logic [63:0]                   high_row;

  logic                          xb_valid;
  logic                          xb_half;
  logic                          xb_frame_start;
  logic [63:0]                   xb_row;

  logic                          enc_valid;
  logic                          enc_half;
  logic                          enc_frame_start;
  logic [63:0]                   enc_row;

  logic                          dose_write_low;
  logic                          dose_write_high;
  logic                          commit_apply;
  logic                          commit_now;
  logic                          commit_force;
  logic                          commit_wait;
  logic                          read_shadow;
  logic [31:0]                   dose_low;
  logic [31:0]                   dose_high;
  logic [31:0]                   frame_tag;
  logic [31:0]                   landing_count;
  logic [15:0]                   frame_count;

  logic                          fifo_write;
  logic                          fifo_sof;
  logic [127:0]                  fifo_word;
  logic                          fifo_ready;
  logic                          fifo_full;

  // CORE RESET
  bsf_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_reset_n)
  );

  // DATAPATH
  bsf_land u_land (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .rd_tile(rd_tile),
    .rd_map(rd_map),
    .rd_valid(rd_valid),
    .rd_first(rd_first),
    .rd_half(rd_half),
    .rd_shift(rd_shift),
    .rd_frac(rd_frac),
    .rd_commit(rd_commit),
    .land_valid(land_valid),
    .land_first(land_first),
    .land_half(land_half),
    .land_shift(land_shift),
    .land_frac(land_frac),
    .land_commit(land_commit),
    .land_tile(land_tile),
    .land_map(land_map)
  );

  bsf_resampler u_resampler (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .land_valid(land_valid),
    .land_first(land_first),
    .land_half(land_half),
    .land_shift(land_shift),
    .land_frac(land_frac),
    .land_tile(land_tile),
    .land_map(land_map),
    .int_valid(int_valid),
    .int_first(int_first),
    .int_half(int_half),
    .int_pix(int_pix),
    .int_map(int_map)
  );

  // The gearbox is a wire at 16 columns.
  if (COLUMNS < WORD_PIXELS) begin : g_gearbox
    bsf_gearbox u_gearbox (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .int_valid(int_valid),
      .int_first(int_first),
      .int_half(int_half),
      .int_pix(int_pix),
      .int_map(int_map),
      .row_valid(row_valid),
      .row_restart(row_restart),
      .row_half(row_half),
      .row_pixels(row_pixels),
      .row_map(row_map)
    );
  end else begin : g_no_gearbox
    assign row_valid = int_valid;
    assign row_restart = int_valid & int_first;
    assign row_half = int_half;
    assign row_pixels = int_pix;
    assign row_map = int_map;
  end

  bsf_corner_turn #(
    .HALF(1'b0)
  ) u_corner_turn_low (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .restart(row_restart),
    .row_valid(row_valid),
    .row_half(row_half),
    .row_pixels(row_pixels),
    .row_zero(low_row_zero),
    .ct_valid(low_valid),
    .ct_frame_start(low_frame_start),
    .ct_row(low_row)
  );

  bsf_corner_turn #(
    .HALF(1'b1)
  ) u_corner_turn_high (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .restart(row_restart),
    .row_valid(row_valid),
    .row_half(row_half),
    .row_pixels(row_pixels),
    .row_zero(unused_high_row_zero),
    .ct_valid(high_valid),
    .ct_frame_start(high_frame_start),
    .ct_row(high_row)
  );

  bsf_crossbar u_crossbar (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_map(row_map),
    .low_valid(low_valid),
    .low_frame_start(low_frame_start),
    .low_row(low_row),
    .high_valid(high_valid),
    .high_frame_start(high_frame_start),
    .high_row(high_row),
    .xb_valid(xb_valid),
    .xb_half(xb_half),
    .xb_frame_start(xb_frame_start),
    .xb_row(xb_row)
  );

  bsf_slice_encoder u_slice_encoder (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .dose_write_low(dose_write_low),
    .dose_write_high(dose_write_high),
    .write_data(cfg_wdata),
    .commit_stage(land_commit),
    .commit_apply(commit_apply),
    .commit_now(commit_now),
    .commit_force(commit_force),
    .commit_wait(commit_wait),
    .read_shadow(read_shadow),
    .xb_valid(xb_valid),
    .xb_half(xb_half),
    .xb_frame_start(xb_frame_start),
    .xb_row(xb_row),
    .enc_valid(enc_valid),
    .enc_half(enc_half),
    .enc_frame_start(enc_frame_start),
    .enc_row(enc_row),
    .dose_low(dose_low),
    .dose_high(dose_high)
  );

  // LINK
  bsf_framer u_framer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .channel(cfg_channel),
    .restart(land_first),
    .stamp_capture(low_row_zero),
    .landing_count(landing_count),
    .frame_tag(frame_tag),
    .enc_valid(enc_valid),
    .enc_half(enc_half),
    .enc_frame_start(enc_frame_start),
    .enc_row(enc_row),
    .fifo_ready(fifo_ready),
    .fifo_full(fifo_full),
    .fifo_write(fifo_write),
    .fifo_sof(fifo_sof),
    .fifo_word(fifo_word),
    .evt_overflow(evt_overflow),
    .frame_count(frame_count)
  );

  bsf_link_fifo u_link_fifo (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lnk_clk(lnk_clk),
    .lnk_rst_n(lnk_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .write(fifo_write),
    .write_sof(fifo_sof),
    .write_word(fifo_word),
    .write_ready(fifo_ready),
    .full(fifo_full),
    .lnk_data(lnk_data),
    .lnk_valid(lnk_valid),
    .lnk_sof(lnk_sof)
  );

  // REGISTERS
  bsf_channel_regs #(
    .STAMP_DELAY(STAMP_DELAY)
  ) u_regs (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .commit_landed(land_commit),
    .restart(land_first),
    .frame_boundary(low_frame_start),
    .dose_low(dose_low),
    .dose_high(dose_high),
    .frame_count(frame_count),
    .dose_write_low(dose_write_low),
    .dose_write_high(dose_write_high),
    .commit_apply(commit_apply),
    .commit_now(commit_now),
    .commit_force(commit_force),
    .commit_wait(commit_wait),
    .read_shadow(read_shadow),
    .frame_tag(frame_tag),
    .landing_count(landing_count),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata)
  );

  // SCAN
  assign scan_out = '0;

endmodule
