// Reset synchronizer: release after two edges, assertion at once or, with
// SYNCHRONOUS_ASSERT, at a clock edge
module nacalar_reset_sync #(
  parameter bit SYNCHRONOUS_ASSERT = 1'b0
) (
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
    end else begin
      stage1_q <= 1'b1;
    end
  end

  if (SYNCHRONOUS_ASSERT) begin : g_synchronous
    logic stage2_unreset_q;
    logic stage3_q;

    // The first stage still catches a pulse of any length, and two plain
    // stages behind it make the assertion reach the domain just after a
    // clock edge. The domain keeps a running clock through reset.
    always_ff @(posedge clk) begin
      stage2_unreset_q <= stage1_q;
      stage3_q         <= stage2_unreset_q;
    end

    assign stage2_q = stage3_q;
  end else begin : g_asynchronous
    always_ff @(posedge clk or negedge local_rst_n) begin
      if (!local_rst_n) begin
        stage2_q <= 1'b0;
      end else begin
        stage2_q <= stage1_q;
      end
    end
  end

  assign rst_n = test_mode ? test_rst_n : stage2_q;

endmodule
