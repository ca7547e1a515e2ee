// Registered BIST read check of one SRAM port
module nacalar_bist_compare #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data,
  input  logic             compare,
  input  logic             expected,
  output logic             mismatch
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= compare && (data != {WIDTH{expected}});
    end
  end

endmodule
