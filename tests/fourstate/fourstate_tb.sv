// Four-state reset check: no control output is unknown once reset has acted.
`timescale 1ps/1ps

module fourstate_tb;

  localparam int CORE_HALF = 444;
  localparam int LINK_HALF = 667;
  localparam int POS_HALF = 10000;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ing_valid = 1'b0;
  logic         ing_ready;
  logic [255:0] ing_data = 'x;
  logic         ing_cfg = 1'b0;
  logic         ing_last = 1'b0;
  logic         sts_valid;
  logic         sts_ready = 1'b1;
  logic [31:0]  sts_data;
  logic         pos_clk = 1'b0;
  logic         pos_rst_n = 1'b0;
  logic         pos_valid = 1'b0;
  logic [39:0]  pos_sample = 'x;
  logic [3:0]   lnk_clk = '0;
  logic [3:0]   lnk_rst_n = '0;
  logic [127:0] lnk_data [4];
  logic [3:0]   lnk_valid;
  logic [3:0]   lnk_sof;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [63:0]  scan_in = 'x;
  logic [63:0]  scan_out;
  integer       errors = 0;

  bsf_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .ing_cfg(ing_cfg),
    .ing_last(ing_last),
    .sts_valid(sts_valid),
    .sts_ready(sts_ready),
    .sts_data(sts_data),
    .pos_clk(pos_clk),
    .pos_rst_n(pos_rst_n),
    .pos_valid(pos_valid),
    .pos_sample(pos_sample),
    .lnk_clk0(lnk_clk[0]),
    .lnk_clk1(lnk_clk[1]),
    .lnk_clk2(lnk_clk[2]),
    .lnk_clk3(lnk_clk[3]),
    .lnk_rst_n0(lnk_rst_n[0]),
    .lnk_rst_n1(lnk_rst_n[1]),
    .lnk_rst_n2(lnk_rst_n[2]),
    .lnk_rst_n3(lnk_rst_n[3]),
    .lnk_data0(lnk_data[0]),
    .lnk_data1(lnk_data[1]),
    .lnk_data2(lnk_data[2]),
    .lnk_data3(lnk_data[3]),
    .lnk_valid0(lnk_valid[0]),
    .lnk_valid1(lnk_valid[1]),
    .lnk_valid2(lnk_valid[2]),
    .lnk_valid3(lnk_valid[3]),
    .lnk_sof0(lnk_sof[0]),
    .lnk_sof1(lnk_sof[1]),
    .lnk_sof2(lnk_sof[2]),
    .lnk_sof3(lnk_sof[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(POS_HALF) pos_clk = ~pos_clk;

  for (genvar channel = 0; channel < 4; channel++) begin : g_link_clock
    always #(LINK_HALF + 37 * channel) lnk_clk[channel] = ~lnk_clk[channel];
  end

  // CONTROL OUTPUTS
  function automatic bit known(input logic [9:0] value);
    return ^value !== 1'bx;
  endfunction

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #100;
    core_rst_n = 1'b1;
    pos_rst_n = 1'b1;
    lnk_rst_n = '1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      if (!known({ing_ready, sts_valid, lnk_valid, lnk_sof})) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("unknown control output at %0t: ing_ready=%b sts_valid=%b lnk_valid=%b lnk_sof=%b",
                   $time, ing_ready, sts_valid, lnk_valid, lnk_sof);
        end
      end
    end
    if (errors == 0) begin
      $display("FOURSTATE PASS: control outputs known for %0d cycles after reset", CHECK_CYCLES);
    end else begin
      $display("FOURSTATE FAIL: %0d cycles with an unknown control output", errors);
    end
    $finish;
  end

endmodule
