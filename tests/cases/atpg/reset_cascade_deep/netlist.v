// Two synchronizer stages in a row, each releasing the next flop's clear, so
// that one reset pulse clears stage1, then stage2, then held
module atpg_reset_cascade_deep (clk, se, rst_n, si, a, so);
 input clk;
 input se;
 input rst_n;
 input si;
 input a;
 output so;

 wire q1;
 wire q2;
 wire release1_n;
 wire release2_n;

 sg13g2_sdfrbpq_1 \u_core/u_clocks/stage1  (.Q(q1), .CLK(clk), .RESET_B(rst_n), .SCD(si), .D(a), .SCE(se));
 sg13g2_or2_1 \u_core/u_clocks/release1  (.A(q1), .B(rst_n), .X(release1_n));
 sg13g2_sdfrbpq_1 \u_core/u_clocks/stage2  (.Q(q2), .CLK(clk), .RESET_B(release1_n), .SCD(q1), .D(q1), .SCE(se));
 sg13g2_or2_1 \u_core/u_clocks/release2  (.A(q2), .B(rst_n), .X(release2_n));
 sg13g2_sdfrbpq_1 \u_core/u_clocks/held  (.Q(so), .CLK(clk), .RESET_B(release2_n), .SCD(q2), .D(q2), .SCE(se));
endmodule
