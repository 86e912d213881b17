// Staggered 16 x 16 transpose of the input rows of one half.
module bsf_corner_turn
  import bsf_pkg::*;
#(
  parameter logic HALF = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        row_valid,       // a row of either half
  input  logic        row_half,
  input  logic [63:0] row_pixels,
  output logic        row_zero,        // input row r with r mod 128 = 0 is written
  output logic        ct_valid,
  output logic        ct_frame_start,  // output row q with q mod 128 = 0
  output logic [63:0] ct_row
);

  localparam int ROW_BITS = WORD_PIXELS * PIXEL_BITS;
  localparam int COUNT_BITS = $clog2(ROWS_PER_FRAME);

  logic                                   gated_clk;
  logic                                   write;
  logic [COUNT_BITS-1:0]                  count;
  logic [COUNT_BITS-1:0]                  count_next;
  logic                                   started;
  logic [3:0]                             step;
  logic [ROW_BITS-1:0]                    write_stage [5];
  logic [ROW_BITS-1:0]                    read_stage [5];
  logic [WORD_PIXELS-1:0][3:0]            address;
  logic [WORD_PIXELS-1:0][3:0]            address_next;
  logic [WORD_PIXELS-1:0][PIXEL_BITS-1:0] write_pixels;
  logic [WORD_PIXELS-1:0][PIXEL_BITS-1:0] read_pixels;

  logic [COUNT_BITS-1:0]                  count_q;    // input rows mod 128
  logic                                   started_q;  // first tile complete
  logic [WORD_PIXELS-1:0][3:0]            address_q;  // bank addresses for row count_q
  logic                                   ct_valid_q;
  logic                                   ct_frame_start_q;
  logic [ROW_BITS-1:0]                    ct_row_q;

  // ROW POSITION
  // A restart row is row 0, at address 0 in every bank.
  assign write = row_valid && (row_half == HALF);
  assign count = restart ? '0 : count_q;
  assign started = !restart && started_q;
  assign step = count[3:0];
  assign row_zero = write && (count == '0);
  assign count_next = count + COUNT_BITS'(write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      started_q <= 1'b0;
      address_q <= '0;
      ct_valid_q <= 1'b0;
      ct_frame_start_q <= 1'b0;
    end else begin
      if (restart || write) begin
        count_q <= count_next;
        started_q <= started || (write && (count == COUNT_BITS'(CORNER_DELAY - 1)));
        address_q <= address_next;
      end
      ct_valid_q <= write && started;
      ct_frame_start_q <= write && started && (count == COUNT_BITS'(CORNER_DELAY));
    end
  end

  // DIAGONAL ADDRESSING
  // Pixel p of row i of a tile sits in bank (i + p) mod 16. Even tiles use
  // address i and odd tiles address p, so step i of the next tile reads
  // column i of this tile from exactly the cells that its own row i fills.
  // The addresses of the next row are registered to keep the subtraction
  // off the buffer enables and the read multiplexers.
  for (genvar bank = 0; bank < WORD_PIXELS; bank++) begin : g_address
    assign address_next[bank] = count_next[4] ? 4'(bank - count_next[3:0]) : count_next[3:0];
    assign address[bank] = restart ? 4'd0 : address_q[bank];
  end

  // ROTATION
  // Bank k takes pixel k - i of input row i, and lane j reads bank j + i.
  assign write_stage[0] = row_pixels;
  assign read_stage[0] = read_pixels;

  for (genvar level = 0; level < 4; level++) begin : g_rotate
    localparam int AMOUNT = (1 << level) * PIXEL_BITS;

    assign write_stage[level+1] = step[level] ? {write_stage[level][ROW_BITS-AMOUNT-1:0], write_stage[level][ROW_BITS-1:ROW_BITS-AMOUNT]} : write_stage[level];
    assign read_stage[level+1] = step[level] ? {read_stage[level][AMOUNT-1:0], read_stage[level][ROW_BITS-1:AMOUNT]} : read_stage[level];
  end

  // BUFFER
  bsf_clock_gate u_gate (
    .clk(clk),
    .enable(write),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  for (genvar bank = 0; bank < WORD_PIXELS; bank++) begin : g_bank
    logic [WORD_PIXELS-1:0][PIXEL_BITS-1:0] bank_q;   // one pixel per address

    assign write_pixels[bank] = write_stage[4][bank*PIXEL_BITS +: PIXEL_BITS];
    assign read_pixels[bank] = bank_q[address[bank]];

    always_ff @(posedge gated_clk) begin
      bank_q[address[bank]] <= write_pixels[bank];
    end
  end

  // OUTPUT ROW
  always_ff @(posedge gated_clk) begin
    ct_row_q <= read_stage[4];
  end

  assign ct_valid = ct_valid_q;
  assign ct_frame_start = ct_frame_start_q;
  assign ct_row = ct_row_q;

endmodule
