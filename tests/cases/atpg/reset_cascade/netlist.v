// A flop whose clear a synchronizer stage releases, as in a reset synchronizer's test bypass
module atpg_reset_cascade (clk, se, rst_n, si, a, so);
 input clk;
 input se;
 input rst_n;
 input si;
 input a;
 output so;

 wire q1;
 wire release_n;

 sg13g2_sdfrbpq_1 \u_core/u_clocks/stage  (.Q(q1), .CLK(clk), .RESET_B(rst_n), .SCD(si), .D(a), .SCE(se));
 sg13g2_or2_1 \u_core/u_clocks/release  (.A(q1), .B(rst_n), .X(release_n));
 sg13g2_sdfrbpq_1 \u_core/u_clocks/held  (.Q(so), .CLK(clk), .RESET_B(release_n), .SCD(q1), .D(q1), .SCE(se));
endmodule
