// Asynchronous link FIFO of eight words from core_clk to lnk_clk.
module bsf_link_fifo (
  input  logic         core_clk,
  input  logic         core_rst_n,    // pin, not synchronized
  input  logic         lnk_clk,
  input  logic         lnk_rst_n,     // pin, not synchronized
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         write,
  input  logic         write_sof,
  input  logic [127:0] write_word,
  output logic         write_ready,
  output logic         full,
  output logic [127:0] lnk_data,
  output logic         lnk_valid,
  output logic         lnk_sof
);

  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = 129;

  logic                  both_rst_n;
  logic                  core_side_rst_n;
  logic                  link_side_rst_n;
  logic                  data_clk;
  logic [3:0]            write_binary_next;
  logic [3:0]            read_binary_next;
  logic [3:0]            read_gray_core;
  logic [3:0]            write_gray_link;
  logic                  empty;
  logic                  read;
  logic [DEPTH*ENTRY_BITS-1:0] stored;    // {sof, word} per entry
  logic [ENTRY_BITS-1:0] read_entry;

  logic [3:0]            write_binary_q;
  logic [3:0]            write_gray_q;
  logic [3:0]            read_binary_q;
  logic [3:0]            read_gray_q;
  logic [127:0]          lnk_data_q;
  logic                  lnk_valid_q;
  logic                  lnk_sof_q;

  // RESETS
  // Either reset clears both sides, so the pointers never see a stale lap.
  assign both_rst_n = core_rst_n & lnk_rst_n;

  bsf_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(both_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_side_rst_n)
  );

  bsf_reset_sync u_link_reset (
    .clk(lnk_clk),
    .rst_n(both_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(link_side_rst_n)
  );

  // WRITE SIDE
  assign write_binary_next = write_binary_q + 4'd1;
  assign full = write_gray_q == {~read_gray_core[3:2], read_gray_core[1:0]};
  assign write_ready = core_side_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      write_binary_q <= 4'd0;
      write_gray_q <= 4'd0;
    end else if (write) begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                  entry_enable;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    assign entry_enable = write && (write_binary_q[2:0] == entry);

    bsf_clock_gate u_entry_gate (
      .clk(core_clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {write_sof, write_word};
    end

    assign stored[entry*ENTRY_BITS +: ENTRY_BITS] = entry_q;
  end

  bsf_sync #(
    .WIDTH(4)
  ) u_read_pointer_sync (
    .clk(core_clk),
    .rst_n(core_side_rst_n),
    .d(read_gray_q),
    .q(read_gray_core)
  );

  // READ SIDE
  bsf_sync #(
    .WIDTH(4)
  ) u_write_pointer_sync (
    .clk(lnk_clk),
    .rst_n(link_side_rst_n),
    .d(write_gray_q),
    .q(write_gray_link)
  );

  assign empty = read_gray_q == write_gray_link;
  assign read = link_side_rst_n && !empty;
  assign read_binary_next = read_binary_q + 4'd1;
  assign read_entry = stored[read_binary_q[2:0]*ENTRY_BITS +: ENTRY_BITS];

  always_ff @(posedge lnk_clk) begin
    if (!link_side_rst_n) begin
      read_binary_q <= 4'd0;
      read_gray_q <= 4'd0;
      lnk_valid_q <= 1'b0;
      lnk_sof_q <= 1'b0;
    end else begin
      if (read) begin
        read_binary_q <= read_binary_next;
        read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
      end
      lnk_valid_q <= read;
      lnk_sof_q <= read && read_entry[ENTRY_BITS-1];
    end
  end

  bsf_clock_gate u_data_gate (
    .clk(lnk_clk),
    .enable(read),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    lnk_data_q <= read_entry[127:0];
  end

  // OUTPUTS
  // lnk_valid falls with the asynchronous reset assertion, ahead of any edge.
  assign lnk_valid = lnk_valid_q & link_side_rst_n;
  assign lnk_sof = lnk_sof_q;
  assign lnk_data = lnk_data_q;

endmodule
