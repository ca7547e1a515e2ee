// Clock mux: functional clock, or core_clk in test and BIST
module nacalar_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select,
  output logic clk
);

  sg13g2_mux2_2 u_mux (
    .A0 (functional_clk),
    .A1 (test_clk),
    .S  (select),
    .X  (clk)
  );

endmodule
