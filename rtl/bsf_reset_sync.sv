// Reset synchronizer with asynchronous assertion and synchronous release.
module bsf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Scan shifts with the flops out of reset, so test mode takes the pin.
  assign rst_sync_n = test_mode ? rst_n : sync_q;

endmodule
