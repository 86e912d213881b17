// Partition registers, settings commit and core cycle count.
module bsf_channel_regs #(
  parameter int STAMP_DELAY = 2   // cycles from landing to the corner-turn input
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        commit_landed,    // a read with rd_commit has landed
  input  logic        restart,          // the first read after a start has landed
  input  logic        frame_boundary,   // low-half output row 128k at the crossbar input
  input  logic [31:0] dose_low,
  input  logic [31:0] dose_high,
  input  logic [15:0] frame_count,
  output logic        dose_write_low,
  output logic        dose_write_high,
  output logic        commit_apply,
  output logic        commit_now,       // COMMIT written: the shadow is captured
  output logic        read_shadow,      // the access carries a COMMIT
  output logic        commit_force,     // the captured copy goes into force
  output logic        commit_wait,      // reads return the captured copy
  output logic [31:0] frame_tag,
  output logic [31:0] landing_count,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata
);

  localparam logic [7:0] ADDRESS_DOSE_LOW = 8'h00;
  localparam logic [7:0] ADDRESS_DOSE_HIGH = 8'h01;
  localparam logic [7:0] ADDRESS_FRAME_TAG = 8'h02;
  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h03;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h0F;
  localparam logic [7:0] COMMIT_MARK = 8'h10;   // the access carries a COMMIT
  localparam logic [3:0] FORCE_DELAY = 4'd14;

  logic        shadow_clk;
  logic        staged_clk;
  logic        capture_clk;
  logic        active_clk;
  logic        read_clk;
  logic        write_access;
  logic        read_access;
  logic        tag_write;
  logic [7:0]  reg_addr;
  logic        marked;
  logic [31:0] read_data;

  logic        armed_q;            // staged copy waits for a frame boundary
  logic [31:0] tag_shadow_q;
  logic [31:0] tag_staged_q;
  logic [31:0] tag_capture_q;
  logic [3:0]  force_wait_q;
  logic [31:0] tag_active_q;       // in force
  logic [31:0] landing_count_q;
  logic        cfg_rvalid_q;
  logic [31:0] cfg_rdata_q;

  // DECODE
  // An access marked with bit 4 of the address carries the COMMIT of its
  // channel: the shadow is captured at the edge that ends the access, ahead
  // of a marked write, and a marked READ returns the shadow values. The
  // read select takes the mark alone, off the decode of the address port.
  assign reg_addr = cfg_addr & ~COMMIT_MARK;
  assign marked = (cfg_addr & COMMIT_MARK) != 8'd0;
  assign write_access = cfg_valid && cfg_write;
  assign read_access = cfg_valid && !cfg_write;
  assign dose_write_low = write_access && (reg_addr == ADDRESS_DOSE_LOW);
  assign dose_write_high = write_access && (reg_addr == ADDRESS_DOSE_HIGH);
  assign tag_write = write_access && (reg_addr == ADDRESS_FRAME_TAG);
  assign commit_now = (write_access && (reg_addr == ADDRESS_COMMIT)) || (cfg_valid && marked);

  // COMMIT CONTROL
  // The shadow is staged when the committing read lands, because a later
  // write belongs to the next set and must not reach the pending frame. A
  // staged set whose frame was never sent is dropped at the next restart,
  // since the COMMIT of the stop has put the shadow in force by then.
  assign commit_apply = frame_boundary && armed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (commit_landed) begin
      armed_q <= 1'b1;
    end else if (restart || frame_boundary) begin
      armed_q <= 1'b0;
    end
  end

  // COMMIT FROM THE TOP
  // The top sends a COMMIT at every stop and after a write to a stopped
  // channel. The shadow is captured at once and read back from the copy,
  // but it goes into force only FORCE_DELAY cycles later, after the rows
  // read before the stop have left the slice encoder and the framer.
  assign commit_force = (force_wait_q == 4'd1);
  assign commit_wait = (force_wait_q != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_wait_q <= 4'd0;
    end else if (commit_now) begin
      force_wait_q <= FORCE_DELAY;
    end else if (commit_wait) begin
      force_wait_q <= force_wait_q - 4'd1;
    end
  end

  // FRAME_TAG COPIES
  bsf_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(tag_write | !rst_n),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      tag_shadow_q <= 32'd0;
    end else begin
      tag_shadow_q <= cfg_wdata;
    end
  end

  bsf_clock_gate u_staged_gate (
    .clk(clk),
    .enable(commit_landed | !rst_n),
    .test_enable(scan_en),
    .gated_clk(staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (!rst_n) begin
      tag_staged_q <= 32'd0;
    end else begin
      tag_staged_q <= tag_shadow_q;
    end
  end

  bsf_clock_gate u_capture_gate (
    .clk(clk),
    .enable(commit_now | !rst_n),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      tag_capture_q <= 32'd0;
    end else begin
      tag_capture_q <= tag_shadow_q;
    end
  end

  bsf_clock_gate u_active_gate (
    .clk(clk),
    .enable(commit_apply | commit_force | !rst_n),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      tag_active_q <= 32'd0;
    end else if (commit_apply) begin
      tag_active_q <= tag_staged_q;
    end else begin
      tag_active_q <= tag_capture_q;
    end
  end

  // CYCLE COUNT
  // The count runs STAMP_DELAY cycles behind the core cycle count, which is 0
  // in the first cycle out of reset. It then gives the landing cycle of the
  // row at the corner-turn input without a subtractor on the stamp path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_count_q <= -32'(STAMP_DELAY);
    end else begin
      landing_count_q <= landing_count_q + 32'd1;
    end
  end

  // READ
  always_comb begin
    case (reg_addr)
      ADDRESS_DOSE_LOW: read_data = dose_low;
      ADDRESS_DOSE_HIGH: read_data = dose_high;
      ADDRESS_FRAME_TAG: read_data = marked ? tag_shadow_q : commit_wait ? tag_capture_q : tag_active_q;
      ADDRESS_FRAME_COUNT: read_data = {16'd0, frame_count};
      default: read_data = 32'd0;
    endcase
  end

  bsf_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_access | !rst_n),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      cfg_rdata_q <= 32'd0;
    end else begin
      cfg_rdata_q <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid_q <= 1'b0;
    end else begin
      cfg_rvalid_q <= read_access;
    end
  end

  assign read_shadow = marked;
  assign frame_tag = tag_active_q;
  assign landing_count = landing_count_q;
  assign cfg_rvalid = cfg_rvalid_q;
  assign cfg_rdata = cfg_rdata_q;

endmodule
