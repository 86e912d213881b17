// Stage position sample, accumulator and channel positions.
module bsf_position
  import bsf_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,    // synchronized core reset
  input  logic                       core_rst_pin_n, // core reset pin, for the toggle
  input  logic                       pos_clk,
  input  logic                       pos_rst_n,     // position reset pin
  input  logic                       test_mode,
  input  logic                       scan_en,

  // Position port
  input  logic                       pos_valid,
  input  logic [39:0]                pos_sample,

  // Settings
  input  logic [31:0]                velocity,
  input  logic [31:0]                correction,
  input  logic [CHANNELS-1:0][20:0]  offset_force,
  input  logic [CHANNELS-1:0][20:0]  offset_pend,
  input  logic [20:0]                offset_wdata,  // OFFSET carried by the command executed now
  input  logic [CHANNELS-1:0]        commit_issued, // the pending OFFSET is in force from now on

  // Channel positions with the OFFSET in force, with the pending OFFSET and
  // with the OFFSET of the command executed in the previous cycle
  output logic [CHANNELS-1:0][20:5]  chpos,
  output logic [CHANNELS-1:0][20:5]  chpos_next,
  output logic [CHANNELS-1:0][20:5]  chpos_write,
  // The channel position with the OFFSET in force crossed a multiple of 2^21
  // (the boundary between ring words 511 and 0) from the previous cycle
  output logic [CHANNELS-1:0]        chpos_lap
);

  logic                       pos_reset_n;
  logic                       toggle_reset_n; // core reset, in pos_clk
  logic                       hold_clk;
  logic [39:0]                hold_q;
  logic                       toggle_q;

  logic                       toggle_sync;
  logic [1:0]                 blank_q;
  logic                       toggle_ref_q;
  logic                       capture;
  logic                       sample_clk;
  logic [39:0]                pos_sample_q;
  logic                       pos_load_q;
  logic [39:0]                acc_q;
  logic [39:0]                acc_operand;
  logic [39:0]                acc_addend;

  logic [CHANNELS-1:0][15:0]  force_sum;
  logic [CHANNELS-1:0][15:0]  next_sum;
  logic [CHANNELS-1:0][4:0]   unused_force_low;
  logic [CHANNELS-1:0][4:0]   unused_next_low;
  logic [CHANNELS-1:0][20:5]  chpos_q;
  logic [CHANNELS-1:0][20:5]  chpos_next_q;
  logic [15:0]                write_sum;
  logic [4:0]                 unused_write_low;
  logic [CHANNELS-1:0][20:5]  chpos_write_q;
  logic [CHANNELS-1:0][18:0]  force_lap;
  logic [CHANNELS-1:0][18:0]  lap_q;       // bits [39:21] of accumulator plus OFFSET in force
  logic [CHANNELS-1:0]        lap_cross_q;

  // POSITION CLOCK DOMAIN
  bsf_reset_sync u_pos_reset (
    .clk(pos_clk),
    .rst_n(pos_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(pos_reset_n)
  );

  // The toggle is cleared by the core reset alone, while the core side is
  // held in reset and blanked. The position reset leaves the toggle and the
  // held sample as they are, so it makes no toggle edge that the core side
  // could take for a sample.
  bsf_reset_sync u_toggle_reset (
    .clk(pos_clk),
    .rst_n(core_rst_pin_n),
    .test_mode(test_mode),
    .rst_sync_n(toggle_reset_n)
  );

  bsf_clock_gate u_hold_gate (
    .clk(pos_clk),
    .enable(pos_valid & pos_reset_n & toggle_reset_n),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= pos_sample;
  end

  always_ff @(posedge pos_clk or negedge toggle_reset_n) begin
    if (!toggle_reset_n) begin
      toggle_q <= 1'b0;
    end else if (pos_valid && pos_reset_n) begin
      toggle_q <= !toggle_q;
    end
  end

  // CROSSING
  // The held sample is stable for two core cycles before it is loaded.
  bsf_sync #(
    .WIDTH(1)
  ) u_toggle_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(toggle_q),
    .q(toggle_sync)
  );

  // SAMPLE CAPTURE
  // Toggle changes are ignored during the core reset and three cycles after,
  // because the toggle clears with it.
  assign capture = (toggle_sync != toggle_ref_q) & (blank_q == 2'd0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      blank_q <= 2'd3;
    end else if (blank_q != 2'd0) begin
      blank_q <= blank_q - 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      toggle_ref_q <= 1'b0;
      pos_load_q <= 1'b0;
    end else begin
      toggle_ref_q <= toggle_sync;
      pos_load_q <= capture;
    end
  end

  bsf_clock_gate u_sample_gate (
    .clk(core_clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    pos_sample_q <= hold_q;
  end

  // ACCUMULATOR
  assign acc_operand = pos_load_q ? pos_sample_q : acc_q;
  assign acc_addend = pos_load_q ? {{8{correction[31]}}, correction} : {{8{velocity[31]}}, velocity};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acc_q <= 40'd0;
    end else begin
      acc_q <= acc_operand + acc_addend;
    end
  end

  // CHANNEL POSITIONS
  // Both sums are registered, and the reader picks one in the cycle after a
  // commit. A select in front of the registers would be merged into the
  // adder inputs by resource sharing and put the commit decision ahead of
  // the carry chain. For the same reason the commit issued now selects
  // between finished sums. Every register is kept per channel, so that it
  // can sit in its channel's band beside the reader.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      {force_lap[c], force_sum[c], unused_force_low[c]} = acc_q + {19'd0, offset_force[c]};
      {next_sum[c], unused_next_low[c]} = acc_q[20:0] + offset_pend[c];
    end
  end

  assign {write_sum, unused_write_low} = acc_q[20:0] + offset_wdata;

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      chpos_q[c] <= commit_issued[c] ? next_sum[c] : force_sum[c];
      chpos_next_q[c] <= next_sum[c];
      chpos_write_q[c] <= write_sum;
    end
  end

  // LAPS
  // The received data of a channel that has not yet read begin at ring word
  // 0, so a stage that reaches or passes them crosses the boundary between
  // ring words 511 and 0, in either direction and at any speed. The lap is
  // taken with the OFFSET in force, which is the one in use until a channel's
  // first read, the only reads that look at the crossing.
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!core_rst_n) begin
        lap_q[c] <= 19'd0;
        lap_cross_q[c] <= 1'b0;
      end else begin
        lap_q[c] <= force_lap[c];
        lap_cross_q[c] <= (force_lap[c] != lap_q[c]);
      end
    end
  end

  assign chpos_lap = lap_cross_q;
  assign chpos = chpos_q;
  assign chpos_next = chpos_next_q;
  assign chpos_write = chpos_write_q;

endmodule
