// Link framer that pairs the two halves into words and heads each frame.
module bsf_framer
  import bsf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   channel,
  input  logic         restart,       // first read after a start has landed
  input  logic         stamp_capture, // low-half input row 128k enters the corner-turn
  input  logic [31:0]  landing_count, // landing cycle of the row now entering the corner-turn
  input  logic [31:0]  frame_tag,
  input  logic         enc_valid,
  input  logic         enc_half,
  input  logic         enc_frame_start,
  input  logic [63:0]  enc_row,
  input  logic         fifo_ready,    // link FIFO write side out of reset
  input  logic         fifo_full,
  output logic         fifo_write,
  output logic         fifo_sof,
  output logic [127:0] fifo_word,
  output logic         evt_overflow,
  output logic [15:0]  frame_count
);

  logic         low_clk;
  logic         word_clk;
  logic         stamp_clk;
  logic         header_due;
  logic         word_due;
  logic [127:0] header;
  logic         attempt;
  logic         overflow;

  logic [63:0]  frm_low_q;
  logic [127:0] frm_word_q;
  logic         frm_sof_q;
  logic         frm_valid_q;
  logic         drop_q;          // words dropped up to the next header
  logic [31:0]  stamp_q;
  logic [15:0]  frame_count_q;
  logic         overflow_q;

  // TIME STAMP
  bsf_clock_gate u_stamp_gate (
    .clk(clk),
    .enable(stamp_capture),
    .test_enable(scan_en),
    .gated_clk(stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    stamp_q <= landing_count;
  end

  // FRAME COUNT
  assign header_due = enc_valid && !enc_half && enc_frame_start;
  assign word_due = enc_valid && (enc_half || enc_frame_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count_q <= 16'd0;
    end else if (restart) begin
      frame_count_q <= 16'd0;
    end else if (header_due) begin
      frame_count_q <= frame_count_q + 16'd1;
    end
  end

  // LOW-HALF ROW
  bsf_clock_gate u_low_gate (
    .clk(clk),
    .enable(enc_valid & !enc_half),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    frm_low_q <= enc_row;
  end

  // LINK WORD
  assign header = {SYNC_PATTERN, frame_tag, stamp_q, frame_count_q, 14'd0, channel};

  bsf_clock_gate u_word_gate (
    .clk(clk),
    .enable(word_due),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    frm_word_q <= enc_half ? {enc_row, frm_low_q} : header;
    frm_sof_q <= !enc_half;
  end

  // FIFO WRITE AND DROP
  // While the FIFO write side is in reset every word is dropped, so a link
  // reset alone also resumes at a header.
  assign attempt = frm_valid_q && (frm_sof_q || !drop_q);
  assign fifo_write = attempt && fifo_ready && !fifo_full;
  assign overflow = attempt && fifo_ready && fifo_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frm_valid_q <= 1'b0;
      drop_q <= 1'b1;
      overflow_q <= 1'b0;
    end else begin
      frm_valid_q <= word_due;
      overflow_q <= overflow;
      if (!fifo_ready || overflow) begin
        drop_q <= 1'b1;
      end else if (fifo_write && frm_sof_q) begin
        drop_q <= 1'b0;
      end
    end
  end

  assign fifo_sof = frm_sof_q;
  assign fifo_word = frm_word_q;
  assign evt_overflow = overflow_q;
  assign frame_count = frame_count_q;

endmodule
