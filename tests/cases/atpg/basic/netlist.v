// Detected faults, and a reset buffer that only a reset capture tests
module atpg_basic (clk, se, rst_n, si, a, b, so, y);
 input clk;
 input se;
 input rst_n;
 input si;
 input a;
 input b;
 output so;
 output y;

 wire rst_b;
 wire q1;
 wire q2;
 wire n1;

 sg13g2_buf_1 \u_core/u_sorter/reset_buf  (.A(rst_n), .X(rst_b));
 sg13g2_sdfrbpq_1 \u_core/u_sorter/f1  (.Q(q1), .CLK(clk), .RESET_B(rst_b), .SCD(si), .D(a), .SCE(se));
 sg13g2_nand2_1 \u_core/u_sorter/g1  (.A(q1), .B(b), .Y(n1));
 sg13g2_sdfrbpq_1 \u_core/u_sorter/f2  (.Q(q2), .CLK(clk), .RESET_B(rst_b), .SCD(q1), .D(n1), .SCE(se));
 sg13g2_xnor2_1 \u_core/u_sorter/g2  (.A(q2), .B(a), .Y(y));
 sg13g2_sdfrbpq_1 \u_core/u_sorter/f3  (.Q(so), .CLK(clk), .RESET_B(rst_b), .SCD(q2), .D(y), .SCE(se));
endmodule
