// A flop on no chain, loaded with 1 by the setup sequence, closes a NOR
module atpg_mode (clk, se, rst_n, si, a, tck, tdi, trst_n, so);
 input clk;
 input se;
 input rst_n;
 input si;
 input a;
 input tck;
 input tdi;
 input trst_n;
 output so;

 wire mode_q;
 wire q1;
 wire q2;
 wire n1;

 sg13g2_dfrbpq_1 \u_core/u_sorter/mode_reg  (.Q(mode_q), .CLK(tck), .RESET_B(trst_n), .D(tdi));
 sg13g2_sdfrbpq_1 \u_core/u_sorter/f1  (.Q(q1), .CLK(clk), .RESET_B(rst_n), .SCD(si), .D(a), .SCE(se));
 sg13g2_nor2_1 \u_core/u_sorter/g1  (.A(q1), .B(mode_q), .Y(n1));
 sg13g2_sdfrbpq_1 \u_core/u_sorter/f2  (.Q(q2), .CLK(clk), .RESET_B(rst_n), .SCD(q1), .D(n1), .SCE(se));
 sg13g2_sdfrbpq_1 \u_core/u_sorter/f3  (.Q(so), .CLK(clk), .RESET_B(rst_n), .SCD(q2), .D(a), .SCE(se));
endmodule
