`timescale 1ns/1ps
// Two-port 256x16 SRAM with BIST pins, after the kit's datasheet, reporting every access to the testbench
module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  logic              A_CLK,
  input  logic              A_MEN,
  input  logic              A_WEN,
  input  logic              A_REN,
  input  logic [7:0]        A_ADDR,
  input  logic [15:0]       A_DIN,
  input  logic              A_DLY,
  output logic [15:0]       A_DOUT,
  input  logic [15:0]       A_BM,
  input  logic              A_BIST_CLK,
  input  logic              A_BIST_EN,
  input  logic              A_BIST_MEN,
  input  logic              A_BIST_WEN,
  input  logic              A_BIST_REN,
  input  logic [7:0]        A_BIST_ADDR,
  input  logic [15:0]       A_BIST_DIN,
  input  logic [15:0]       A_BIST_BM,
  input  logic              B_CLK,
  input  logic              B_MEN,
  input  logic              B_WEN,
  input  logic              B_REN,
  input  logic [7:0]        B_ADDR,
  input  logic [15:0]       B_DIN,
  input  logic              B_DLY,
  output logic [15:0]       B_DOUT,
  input  logic [15:0]       B_BM,
  input  logic              B_BIST_CLK,
  input  logic              B_BIST_EN,
  input  logic              B_BIST_MEN,
  input  logic              B_BIST_WEN,
  input  logic              B_BIST_REN,
  input  logic [7:0]        B_BIST_ADDR,
  input  logic [15:0]       B_BIST_DIN,
  input  logic [15:0]       B_BIST_BM
);
  logic [15:0] memory [256];
  int index;

  initial begin
    index = nacalar_tb_pkg::memory_index($sformatf("%m"), 1);
    for (int i = 0; i < 256; i++)
      memory[i] = 16'($urandom);
  end

  // the BIST pins replace the functional ones, clock included, while *_BIST_EN is high
  wire a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;

  // port A
  logic a_enable_before;
  logic a_active_before;
  bit a_started = 0;

  always @(posedge a_clock) begin
    logic enable;
    logic write;
    logic read;
    logic [7:0] address;
    logic [15:0] data;
    logic [15:0] mask;
    logic [15:0] next;
    enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    read = A_BIST_EN ? A_BIST_REN : A_REN;
    address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    mask = A_BIST_EN ? A_BIST_BM : A_BM;

    if ((A_MEN || A_BIST_MEN) && A_DLY !== 1'b1)
      nacalar_tb_pkg::sram_violation($sformatf("%m: A_DLY is not tied to 1"));
    if (a_started && A_BIST_EN !== a_enable_before && (A_MEN || A_BIST_MEN || a_active_before))
      nacalar_tb_pkg::sram_violation($sformatf("%m: access in the cycle before or after A_BIST_EN changes"));
    a_enable_before <= A_BIST_EN;
    a_active_before <= A_MEN || A_BIST_MEN;
    a_started <= 1;

    if (enable && write) begin
      next = 16'(nacalar_tb_pkg::apply_fault(index, 1'b0, 1'b0, int'(address), 32'((memory[address] & ~mask) | (data & mask))));
      memory[address] <= next;
      if (read)
        A_DOUT <= next;
      nacalar_tb_pkg::sram_record(index, 0, read ? nacalar_tb_pkg::ACCESS_WRITE_THROUGH : nacalar_tb_pkg::ACCESS_WRITE,
                                  A_BIST_EN, int'(address), 32'(next));
    end else if (enable && read) begin
      next = 16'(nacalar_tb_pkg::apply_fault(index, 1'b0, 1'b1, int'(address), 32'(memory[address])));
      A_DOUT <= next;
      nacalar_tb_pkg::sram_record(index, 0, nacalar_tb_pkg::ACCESS_READ, A_BIST_EN, int'(address), 32'(next));
    end
  end

  // port B
  logic b_enable_before;
  logic b_active_before;
  bit b_started = 0;

  always @(posedge b_clock) begin
    logic enable;
    logic write;
    logic read;
    logic [7:0] address;
    logic [15:0] data;
    logic [15:0] mask;
    logic [15:0] next;
    enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
    write = B_BIST_EN ? B_BIST_WEN : B_WEN;
    read = B_BIST_EN ? B_BIST_REN : B_REN;
    address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    data = B_BIST_EN ? B_BIST_DIN : B_DIN;
    mask = B_BIST_EN ? B_BIST_BM : B_BM;

    if ((B_MEN || B_BIST_MEN) && B_DLY !== 1'b1)
      nacalar_tb_pkg::sram_violation($sformatf("%m: B_DLY is not tied to 1"));
    if (b_started && B_BIST_EN !== b_enable_before && (B_MEN || B_BIST_MEN || b_active_before))
      nacalar_tb_pkg::sram_violation($sformatf("%m: access in the cycle before or after B_BIST_EN changes"));
    b_enable_before <= B_BIST_EN;
    b_active_before <= B_MEN || B_BIST_MEN;
    b_started <= 1;

    if (enable && write) begin
      next = 16'(nacalar_tb_pkg::apply_fault(index, 1'b1, 1'b0, int'(address), 32'((memory[address] & ~mask) | (data & mask))));
      memory[address] <= next;
      if (read)
        B_DOUT <= next;
      nacalar_tb_pkg::sram_record(index, 1, read ? nacalar_tb_pkg::ACCESS_WRITE_THROUGH : nacalar_tb_pkg::ACCESS_WRITE,
                                  B_BIST_EN, int'(address), 32'(next));
    end else if (enable && read) begin
      next = 16'(nacalar_tb_pkg::apply_fault(index, 1'b1, 1'b1, int'(address), 32'(memory[address])));
      B_DOUT <= next;
      nacalar_tb_pkg::sram_record(index, 1, nacalar_tb_pkg::ACCESS_READ, B_BIST_EN, int'(address), 32'(next));
    end
  end

endmodule
