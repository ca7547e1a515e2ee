// Clock, scan enable and hold buffers on the scan path
module atpg_scan_path (clk, se, rst_n, si, a, b, so);
 input clk;
 input se;
 input rst_n;
 input si;
 input a;
 input b;
 output so;

 wire clk_leaf;
 wire se_leaf;
 wire q1;
 wire q1_hold;
 wire q2;
 wire n1;

 sg13g2_buf_1 clkbuf_0_clk (.A(clk), .X(clk_leaf));
 sg13g2_buf_1 \u_core/u_sorter/se_buf  (.A(se), .X(se_leaf));
 sg13g2_sdfrbpq_1 \u_core/u_sorter/f1  (.Q(q1), .CLK(clk_leaf), .RESET_B(rst_n), .SCD(si), .D(a), .SCE(se_leaf));
 sg13g2_buf_1 hold1 (.A(q1), .X(q1_hold));
 sg13g2_inv_1 \u_core/u_sorter/g1  (.A(q1), .Y(n1));
 sg13g2_sdfrbpq_1 \u_core/u_sorter/f2  (.Q(q2), .CLK(clk_leaf), .RESET_B(rst_n), .SCD(q1_hold), .D(n1), .SCE(se_leaf));
 sg13g2_sdfrbpq_1 \u_core/u_sorter/f3  (.Q(so), .CLK(clk_leaf), .RESET_B(rst_n), .SCD(q2), .D(b), .SCE(se_leaf));
endmodule
