// Reset synchronizer: asynchronous assertion, release after two edges
module nacalar_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic local_rst_n;
  logic stage1_q;
  logic stage2_q;

  // In test mode the pad reset reaches the flops and the output directly,
  // so scan patterns control every reset and no soft reset can fire.
  assign local_rst_n = test_mode ? test_rst_n : reset_in_n;

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign rst_n = test_mode ? test_rst_n : stage2_q;

endmodule
