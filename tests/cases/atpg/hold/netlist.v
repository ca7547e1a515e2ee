// A NAND closed by tms, which test mode holds at 0
module atpg_hold (clk, se, rst_n, si, a, tms, so);
 input clk;
 input se;
 input rst_n;
 input si;
 input a;
 input tms;
 output so;

 wire q1;
 wire q2;
 wire n1;

 sg13g2_sdfrbpq_1 \u_core/u_sorter/f1  (.Q(q1), .CLK(clk), .RESET_B(rst_n), .SCD(si), .D(a), .SCE(se));
 sg13g2_nand2_1 \u_core/u_sorter/g1  (.A(q1), .B(tms), .Y(n1));
 sg13g2_sdfrbpq_1 \u_core/u_sorter/f2  (.Q(q2), .CLK(clk), .RESET_B(rst_n), .SCD(q1), .D(n1), .SCE(se));
 sg13g2_sdfrbpq_1 \u_core/u_sorter/f3  (.Q(so), .CLK(clk), .RESET_B(rst_n), .SCD(q2), .D(a), .SCE(se));
endmodule
