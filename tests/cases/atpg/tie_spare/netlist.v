// Tie cells on live gates, a spare cell on its own tie and a dangling inverter
module atpg_tie_spare (clk, se, rst_n, si, a, so);
 input clk;
 input se;
 input rst_n;
 input si;
 input a;
 output so;

 wire hi;
 wire lo;
 wire q1;
 wire q2;
 wire n1;
 wire n2;
 wire spare_0_0_low_0;
 wire dangling;

 sg13g2_tiehi \u_core/u_sorter/tie_hi  (.L_HI(hi));
 sg13g2_tielo \u_core/u_sorter/tie_lo  (.L_LO(lo));
 sg13g2_sdfrbpq_1 \u_core/u_sorter/f1  (.Q(q1), .CLK(clk), .RESET_B(rst_n), .SCD(si), .D(a), .SCE(se));
 sg13g2_nand2_1 \u_core/u_sorter/g1  (.A(q1), .B(hi), .Y(n1));
 sg13g2_sdfrbpq_1 \u_core/u_sorter/f2  (.Q(q2), .CLK(clk), .RESET_B(rst_n), .SCD(q1), .D(n1), .SCE(se));
 sg13g2_and2_1 \u_core/u_sorter/g2  (.A(q2), .B(lo), .X(n2));
 sg13g2_sdfrbpq_1 \u_core/u_sorter/f3  (.Q(so), .CLK(clk), .RESET_B(rst_n), .SCD(q2), .D(n2), .SCE(se));
 sg13g2_inv_1 \u_core/u_sorter/g3  (.A(so), .Y(dangling));
 sg13g2_tielo spare_0_0_tielo_0 (.L_LO(spare_0_0_low_0));
 sg13g2_a21oi_1 spare_0_0_a21oi_1_0 (.A1(spare_0_0_low_0), .A2(spare_0_0_low_0), .B1(spare_0_0_low_0));
endmodule
