// Dose table lookup from gray value to slice code.
module bsf_slice_encoder
  import bsf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dose_write_low,
  input  logic        dose_write_high,
  input  logic [31:0] write_data,
  input  logic        commit_stage,   // shadow into the staged copy
  input  logic        commit_apply,   // staged copy into force
  input  logic        commit_now,     // shadow into the captured copy
  input  logic        read_shadow,    // a READ carrying a COMMIT returns the shadow
  input  logic        commit_force,   // captured copy into force
  input  logic        commit_wait,    // reads return the captured copy
  input  logic        xb_valid,
  input  logic        xb_half,
  input  logic        xb_frame_start,
  input  logic [63:0] xb_row,
  output logic        enc_valid,
  output logic        enc_half,
  output logic        enc_frame_start,
  output logic [63:0] enc_row,
  output logic [31:0] dose_low,
  output logic [31:0] dose_high
);

  localparam logic [31:0] DOSE_LOW_RESET = 32'h7654_3210;
  localparam logic [31:0] DOSE_HIGH_RESET = 32'hFEDC_BA98;

  logic                                   shadow_low_clk;
  logic                                   shadow_high_clk;
  logic                                   staged_clk;
  logic                                   capture_clk;
  logic                                   active_clk;
  logic                                   row_clk;
  logic [WORD_PIXELS*PIXEL_BITS-1:0]      table_entries;
  logic [WORD_PIXELS*PIXEL_BITS-1:0]      encoded;

  logic [31:0]                            shadow_low_q;
  logic [31:0]                            shadow_high_q;
  logic [31:0]                            staged_low_q;
  logic [31:0]                            staged_high_q;
  logic [31:0]                            capture_low_q;
  logic [31:0]                            capture_high_q;
  logic [31:0]                            active_low_q;    // in force
  logic [31:0]                            active_high_q;
  logic                                   enc_valid_q;
  logic                                   enc_half_q;
  logic                                   enc_frame_start_q;
  logic [WORD_PIXELS*PIXEL_BITS-1:0]      enc_row_q;

  // SHADOW COPY
  bsf_clock_gate u_shadow_low_gate (
    .clk(clk),
    .enable(dose_write_low | !rst_n),
    .test_enable(scan_en),
    .gated_clk(shadow_low_clk)
  );

  bsf_clock_gate u_shadow_high_gate (
    .clk(clk),
    .enable(dose_write_high | !rst_n),
    .test_enable(scan_en),
    .gated_clk(shadow_high_clk)
  );

  always_ff @(posedge shadow_low_clk) begin
    if (!rst_n) begin
      shadow_low_q <= DOSE_LOW_RESET;
    end else begin
      shadow_low_q <= write_data;
    end
  end

  always_ff @(posedge shadow_high_clk) begin
    if (!rst_n) begin
      shadow_high_q <= DOSE_HIGH_RESET;
    end else begin
      shadow_high_q <= write_data;
    end
  end

  // STAGED COPY
  bsf_clock_gate u_staged_gate (
    .clk(clk),
    .enable(commit_stage | !rst_n),
    .test_enable(scan_en),
    .gated_clk(staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (!rst_n) begin
      staged_low_q <= DOSE_LOW_RESET;
      staged_high_q <= DOSE_HIGH_RESET;
    end else begin
      staged_low_q <= shadow_low_q;
      staged_high_q <= shadow_high_q;
    end
  end

  // CAPTURED COPY
  bsf_clock_gate u_capture_gate (
    .clk(clk),
    .enable(commit_now | !rst_n),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      capture_low_q <= DOSE_LOW_RESET;
      capture_high_q <= DOSE_HIGH_RESET;
    end else begin
      capture_low_q <= shadow_low_q;
      capture_high_q <= shadow_high_q;
    end
  end

  // TABLE IN FORCE
  bsf_clock_gate u_active_gate (
    .clk(clk),
    .enable(commit_apply | commit_force | !rst_n),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_low_q <= DOSE_LOW_RESET;
      active_high_q <= DOSE_HIGH_RESET;
    end else if (commit_apply) begin
      active_low_q <= staged_low_q;
      active_high_q <= staged_high_q;
    end else begin
      active_low_q <= capture_low_q;
      active_high_q <= capture_high_q;
    end
  end

  // LOOKUP
  assign table_entries = {active_high_q, active_low_q};

  for (genvar lane = 0; lane < WORD_PIXELS; lane++) begin : g_lane
    assign encoded[lane*PIXEL_BITS +: PIXEL_BITS] = table_entries[xb_row[lane*PIXEL_BITS +: PIXEL_BITS]*PIXEL_BITS +: PIXEL_BITS];
  end

  bsf_clock_gate u_row_gate (
    .clk(clk),
    .enable(xb_valid),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    enc_row_q <= encoded;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enc_valid_q <= 1'b0;
      enc_half_q <= 1'b0;
      enc_frame_start_q <= 1'b0;
    end else begin
      enc_valid_q <= xb_valid;
      enc_half_q <= xb_half;
      enc_frame_start_q <= xb_frame_start;
    end
  end

  assign enc_valid = enc_valid_q;
  assign enc_half = enc_half_q;
  assign enc_frame_start = enc_frame_start_q;
  assign enc_row = enc_row_q;
  assign dose_low = read_shadow ? shadow_low_q : commit_wait ? capture_low_q : active_low_q;
  assign dose_high = read_shadow ? shadow_high_q : commit_wait ? capture_high_q : active_high_q;

endmodule
