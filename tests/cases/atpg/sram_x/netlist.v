// An output that passes only through an XOR with an SRAM read bit
module atpg_sram_x (clk, se, rst_n, si, a, b, so, y);
 input clk;
 input se;
 input rst_n;
 input si;
 input a;
 input b;
 output so;
 output y;

 wire q1;
 wire q2;
 wire \u_core/u_buffer_ram/dout_b[15] ;
 wire \u_core/u_buffer_ram/dout_b[14] ;
 wire \u_core/u_buffer_ram/dout_b[13] ;
 wire \u_core/u_buffer_ram/dout_b[12] ;
 wire \u_core/u_buffer_ram/dout_b[11] ;
 wire \u_core/u_buffer_ram/dout_b[10] ;
 wire \u_core/u_buffer_ram/dout_b[9] ;
 wire \u_core/u_buffer_ram/dout_b[8] ;
 wire \u_core/u_buffer_ram/dout_b[7] ;
 wire \u_core/u_buffer_ram/dout_b[6] ;
 wire \u_core/u_buffer_ram/dout_b[5] ;
 wire \u_core/u_buffer_ram/dout_b[4] ;
 wire \u_core/u_buffer_ram/dout_b[3] ;
 wire \u_core/u_buffer_ram/dout_b[2] ;
 wire \u_core/u_buffer_ram/dout_b[1] ;
 wire \u_core/u_buffer_ram/dout_b[0] ;

 RM_IHPSG13_2P_256x16_c2_bm_bist \u_core/u_buffer_ram/u_macro  (.B_DOUT({\u_core/u_buffer_ram/dout_b[15] ,
    \u_core/u_buffer_ram/dout_b[14] ,
    \u_core/u_buffer_ram/dout_b[13] ,
    \u_core/u_buffer_ram/dout_b[12] ,
    \u_core/u_buffer_ram/dout_b[11] ,
    \u_core/u_buffer_ram/dout_b[10] ,
    \u_core/u_buffer_ram/dout_b[9] ,
    \u_core/u_buffer_ram/dout_b[8] ,
    \u_core/u_buffer_ram/dout_b[7] ,
    \u_core/u_buffer_ram/dout_b[6] ,
    \u_core/u_buffer_ram/dout_b[5] ,
    \u_core/u_buffer_ram/dout_b[4] ,
    \u_core/u_buffer_ram/dout_b[3] ,
    \u_core/u_buffer_ram/dout_b[2] ,
    \u_core/u_buffer_ram/dout_b[1] ,
    \u_core/u_buffer_ram/dout_b[0] }));
 sg13g2_sdfrbpq_1 \u_core/u_sorter/f1  (.Q(q1), .CLK(clk), .RESET_B(rst_n), .SCD(si), .D(a), .SCE(se));
 sg13g2_xor2_1 \u_core/u_sorter/g1  (.A(q1), .B(\u_core/u_buffer_ram/dout_b[0] ), .X(y));
 sg13g2_sdfrbpq_1 \u_core/u_sorter/f2  (.Q(q2), .CLK(clk), .RESET_B(rst_n), .SCD(q1), .D(b), .SCE(se));
 sg13g2_sdfrbpq_1 \u_core/u_sorter/f3  (.Q(so), .CLK(clk), .RESET_B(rst_n), .SCD(q2), .D(a), .SCE(se));
endmodule
