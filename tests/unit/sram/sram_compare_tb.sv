`timescale 1ns/1ps
// Random pin activity on one two-port SRAM, printing every read; run once on the kit's model and once on ours
module sram_compare_tb;
  logic a_clk = 0;
  logic b_clk = 0;
  logic a_men = 0, a_wen = 0, a_ren = 0, b_men = 0, b_wen = 0, b_ren = 0;
  logic [7:0] a_addr = 0, b_addr = 0;
  logic [31:0] a_din = 0, b_din = 0, a_bm = 0, b_bm = 0;
  logic a_bist_en = 0, a_bist_men = 0, a_bist_wen = 0, a_bist_ren = 0;
  logic b_bist_en = 0, b_bist_men = 0, b_bist_wen = 0, b_bist_ren = 0;
  logic [7:0] a_bist_addr = 0, b_bist_addr = 0;
  logic [31:0] a_bist_din = 0, b_bist_din = 0, a_bist_bm = 0, b_bist_bm = 0;
  wire [31:0] a_dout, b_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK(a_clk), .A_MEN(a_men), .A_WEN(a_wen), .A_REN(a_ren), .A_ADDR(a_addr), .A_DIN(a_din), .A_DLY(1'b1),
    .A_DOUT(a_dout), .A_BM(a_bm), .A_BIST_CLK(a_clk), .A_BIST_EN(a_bist_en), .A_BIST_MEN(a_bist_men),
    .A_BIST_WEN(a_bist_wen), .A_BIST_REN(a_bist_ren), .A_BIST_ADDR(a_bist_addr), .A_BIST_DIN(a_bist_din),
    .A_BIST_BM(a_bist_bm),
    .B_CLK(b_clk), .B_MEN(b_men), .B_WEN(b_wen), .B_REN(b_ren), .B_ADDR(b_addr), .B_DIN(b_din), .B_DLY(1'b1),
    .B_DOUT(b_dout), .B_BM(b_bm), .B_BIST_CLK(b_clk), .B_BIST_EN(b_bist_en), .B_BIST_MEN(b_bist_men),
    .B_BIST_WEN(b_bist_wen), .B_BIST_REN(b_bist_ren), .B_BIST_ADDR(b_bist_addr), .B_BIST_DIN(b_bist_din),
    .B_BIST_BM(b_bist_bm)
  );

  // port A on even addresses, port B on odd ones, so the ports never meet on a word
  task automatic step_a(int phase);
    int pick;
    pick = $urandom_range(0, 9);
    a_men = pick != 0;
    a_wen = pick >= 5 || phase == 0;
    a_ren = (pick <= 6 && pick != 0) && phase != 0;
    a_addr = 8'($urandom) & 8'hFE;
    a_din = $urandom;
    a_bm = phase == 0 ? 32'hFFFF_FFFF : $urandom;
    a_bist_men = $urandom_range(0, 1);
    a_bist_wen = $urandom_range(0, 1);
    a_bist_ren = $urandom_range(0, 1);
    a_bist_addr = 8'($urandom) & 8'hFE;
    a_bist_din = $urandom;
    a_bist_bm = $urandom;
  endtask

  task automatic step_b(int phase);
    int pick;
    pick = $urandom_range(0, 9);
    b_men = pick != 0;
    b_wen = pick >= 5 || phase == 0;
    b_ren = (pick <= 6 && pick != 0) && phase != 0;
    b_addr = 8'($urandom) | 8'h01;
    b_din = $urandom;
    b_bm = phase == 0 ? 32'hFFFF_FFFF : $urandom;
    b_bist_men = $urandom_range(0, 1);
    b_bist_wen = $urandom_range(0, 1);
    b_bist_ren = $urandom_range(0, 1);
    b_bist_addr = 8'($urandom) | 8'h01;
    b_bist_din = $urandom;
    b_bist_bm = $urandom;
  endtask

  initial begin
    void'($urandom(7));
    // fill every word once, then mixed traffic with BIST windows
    for (int i = 0; i < 128; i++) begin
      a_men = 1; a_wen = 1; a_ren = 0; a_addr = 8'(2 * i); a_din = $urandom; a_bm = 32'hFFFF_FFFF;
      b_men = 1; b_wen = 1; b_ren = 0; b_addr = 8'(2 * i + 1); b_din = $urandom; b_bm = 32'hFFFF_FFFF;
      #2 a_clk = 1; b_clk = 1; #3 a_clk = 0; b_clk = 0; #5;
    end
    for (int cycle = 0; cycle < 4000; cycle++) begin
      bit switch_a;
      bit switch_b;
      switch_a = cycle % 500 == 250 || cycle % 500 == 499;
      switch_b = cycle % 700 == 350 || cycle % 700 == 699;
      step_a(1);
      step_b(1);
      // the datasheet allows no access in the cycle before and after *_BIST_EN changes
      if (switch_a || (cycle % 500 == 251) || (cycle % 500 == 0 && cycle > 0) || cycle % 500 == 249 || cycle % 500 == 498) begin
        a_men = 0; a_bist_men = 0;
      end
      if (switch_b || (cycle % 700 == 351) || (cycle % 700 == 0 && cycle > 0) || cycle % 700 == 349 || cycle % 700 == 698) begin
        b_men = 0; b_bist_men = 0;
      end
      if (switch_a)
        a_bist_en = !a_bist_en;
      if (switch_b)
        b_bist_en = !b_bist_en;
      #2 a_clk = 1;
      #1 b_clk = 1;
      #2 a_clk = 0;
      #1 b_clk = 0;
      #1 $display("%0d A %08h B %08h", cycle, a_dout, b_dout);
      #3;
    end
    a_bist_en = 0;
    b_bist_en = 0;
    #10;
    for (int i = 0; i < 256; i++) begin
      a_men = 1; a_wen = 0; a_ren = 1; a_addr = 8'(i); b_men = 0;
      #2 a_clk = 1; #3 a_clk = 0; #1 $display("word %0d %08h", i, a_dout); #4;
    end
    $finish;
  end
endmodule
