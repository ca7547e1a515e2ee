// Saturating 16-bit event counter
module nacalar_counter #(
  parameter int AMOUNT_BITS = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic [AMOUNT_BITS-1:0] amount,
  output logic [15:0]            count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + {{(17 - AMOUNT_BITS){1'b0}}, amount};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
