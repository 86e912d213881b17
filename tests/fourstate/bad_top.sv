// Deliberately faulty top for the four-state check: ing_ready comes from a flop without reset.
module bsf_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [255:0] ing_data,
  input  logic         ing_cfg,
  input  logic         ing_last,
  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [31:0]  sts_data,
  input  logic         pos_clk,
  input  logic         pos_rst_n,
  input  logic         pos_valid,
  input  logic [39:0]  pos_sample,
  input  logic         lnk_clk0,
  input  logic         lnk_clk1,
  input  logic         lnk_clk2,
  input  logic         lnk_clk3,
  input  logic         lnk_rst_n0,
  input  logic         lnk_rst_n1,
  input  logic         lnk_rst_n2,
  input  logic         lnk_rst_n3,
  output logic [127:0] lnk_data0,
  output logic [127:0] lnk_data1,
  output logic [127:0] lnk_data2,
  output logic [127:0] lnk_data3,
  output logic         lnk_valid0,
  output logic         lnk_valid1,
  output logic         lnk_valid2,
  output logic         lnk_valid3,
  output logic         lnk_sof0,
  output logic         lnk_sof1,
  output logic         lnk_sof2,
  output logic         lnk_sof3,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [63:0]  scan_in,
  output logic [63:0]  scan_out
);

  logic ready_q;

  always_ff @(posedge core_clk) begin
    ready_q <= ready_q;
  end

  assign ing_ready = ready_q;
  assign sts_valid = 1'b0;
  assign sts_data = '0;
  assign {lnk_valid0, lnk_valid1, lnk_valid2, lnk_valid3} = '0;
  assign {lnk_sof0, lnk_sof1, lnk_sof2, lnk_sof3} = '0;
  assign {lnk_data0, lnk_data1, lnk_data2, lnk_data3} = '0;
  assign scan_out = '0;

endmodule
