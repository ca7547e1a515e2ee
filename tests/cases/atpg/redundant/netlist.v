// Reconvergent fanout of a through an OR and an AND, with pads on a and y
module atpg_redundant (clk, se, rst_n, si, a, b, so, y);
 input clk;
 input se;
 input rst_n;
 input si;
 input a;
 input b;
 output so;
 output y;

 wire a_core;
 wire y_core;
 wire q1;
 wire q2;
 wire n1;

 sg13g2_IOPadIn \u_pad_a  (.p2c(a_core), .pad(a));
 sg13g2_IOPadOut30mA \u_pad_y  (.c2p(y_core), .pad(y));
 sg13g2_sdfrbpq_1 \u_core/u_sorter/f1  (.Q(q1), .CLK(clk), .RESET_B(rst_n), .SCD(si), .D(b), .SCE(se));
 sg13g2_or2_1 \u_core/u_sorter/g1  (.A(a_core), .B(q1), .X(n1));
 sg13g2_and2_1 \u_core/u_sorter/g2  (.A(a_core), .B(n1), .X(y_core));
 sg13g2_sdfrbpq_1 \u_core/u_sorter/f2  (.Q(q2), .CLK(clk), .RESET_B(rst_n), .SCD(q1), .D(y_core), .SCE(se));
 sg13g2_sdfrbpq_1 \u_core/u_sorter/f3  (.Q(so), .CLK(clk), .RESET_B(rst_n), .SCD(q2), .D(b), .SCE(se));
endmodule
