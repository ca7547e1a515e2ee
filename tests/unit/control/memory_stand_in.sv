// Stand-in for the kit's two-port SRAMs with fault injection and a check of the BIST enable rule
//
// The array and both ports follow the kit's behavioural model. A bench sets stuck_mask, stuck_value and
// stuck_address to make array bits stuck at a value, or port_b_flip_mask and port_b_flip_address to flip
// bits read through port B alone. rule_errors counts changes of A_BIST_EN or B_BIST_EN that had a memory
// access on the port's clock edge before, at or after the change.
module memory_stand_in #(
  parameter int WIDTH = 32
) (
  input  logic             A_CLK,
  input  logic             A_MEN,
  input  logic             A_WEN,
  input  logic             A_REN,
  input  logic [7:0]       A_ADDR,
  input  logic [WIDTH-1:0] A_DIN,
  output logic [WIDTH-1:0] A_DOUT,
  input  logic             A_BIST_CLK,
  input  logic             A_BIST_EN,
  input  logic             A_BIST_MEN,
  input  logic             A_BIST_WEN,
  input  logic             A_BIST_REN,
  input  logic [7:0]       A_BIST_ADDR,
  input  logic [WIDTH-1:0] A_BIST_DIN,
  input  logic             B_CLK,
  input  logic             B_MEN,
  input  logic             B_WEN,
  input  logic             B_REN,
  input  logic [7:0]       B_ADDR,
  input  logic [WIDTH-1:0] B_DIN,
  output logic [WIDTH-1:0] B_DOUT,
  input  logic             B_BIST_CLK,
  input  logic             B_BIST_EN,
  input  logic             B_BIST_MEN,
  input  logic             B_BIST_WEN,
  input  logic             B_BIST_REN,
  input  logic [7:0]       B_BIST_ADDR,
  input  logic [WIDTH-1:0] B_BIST_DIN
);

  logic [WIDTH-1:0] memory [0:255];
  logic [WIDTH-1:0] stuck_mask = '0;
  logic [WIDTH-1:0] stuck_value = '0;
  logic [7:0]       stuck_address = '0;
  logic [WIDTH-1:0] port_b_flip_mask = '0;
  logic [7:0]       port_b_flip_address = '0;
  logic [WIDTH-1:0] coupling_mask = '0;
  logic [7:0]       coupling_aggressor = '0;
  logic [7:0]       coupling_victim = '0;
  integer           rule_errors = 0;
  integer           accesses_a = 0;
  integer           accesses_b = 0;

  function automatic logic [WIDTH-1:0] stored(input logic [7:0] address, input logic [WIDTH-1:0] data);
    if (address == stuck_address) begin
      return (data & ~stuck_mask) | (stuck_value & stuck_mask);
    end
    return data;
  endfunction

  task automatic write_word(input logic [7:0] address, input logic [WIDTH-1:0] data);
    if (address == coupling_aggressor && (memory[address] & ~data & coupling_mask) != '0) begin
      memory[coupling_victim] <= memory[coupling_victim] | coupling_mask;
    end
    memory[address] <= stored(address, data);
  endtask

  // Port A
  logic             a_clk;
  logic             a_men;
  logic             a_wen;
  logic             a_ren;
  logic [7:0]       a_addr;
  logic [WIDTH-1:0] a_din;

  assign a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;

  always @(posedge a_clk) begin
    if (a_men && a_wen) begin
      write_word(a_addr, a_din);
      accesses_a = accesses_a + 1;
    end else if (a_men && a_ren) begin
      A_DOUT <= memory[a_addr];
      accesses_a = accesses_a + 1;
    end
  end

  // Port B
  logic             b_clk;
  logic             b_men;
  logic             b_wen;
  logic             b_ren;
  logic [7:0]       b_addr;
  logic [WIDTH-1:0] b_din;

  assign b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;

  always @(posedge b_clk) begin
    if (b_men && b_wen) begin
      write_word(b_addr, b_din);
      accesses_b = accesses_b + 1;
    end else if (b_men && b_ren) begin
      B_DOUT <= memory[b_addr] ^ ((b_addr == port_b_flip_address) ? port_b_flip_mask : '0);
      accesses_b = accesses_b + 1;
    end
  end

  // BIST enable rule, checked on each port's functional clock, which the BIST clock shares
  logic [2:0] a_enable_history = '0;
  logic [2:0] a_access_history = '0;
  logic [2:0] b_enable_history = '0;
  logic [2:0] b_access_history = '0;

  always @(posedge A_CLK) begin
    a_enable_history = {a_enable_history[1:0], A_BIST_EN};
    a_access_history = {a_access_history[1:0], a_men && (a_wen || a_ren)};
    if (a_enable_history[2] != a_enable_history[1] && a_access_history != 3'b000) begin
      rule_errors = rule_errors + 1;
    end
  end

  always @(posedge B_CLK) begin
    b_enable_history = {b_enable_history[1:0], B_BIST_EN};
    b_access_history = {b_access_history[1:0], b_men && (b_wen || b_ren)};
    if (b_enable_history[2] != b_enable_history[1] && b_access_history != 3'b000) begin
      rule_errors = rule_errors + 1;
    end
  end

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN, A_BM,
  output logic [31:0] A_DOUT,
  input  logic        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN, A_BIST_BM,
  input  logic        B_CLK, B_MEN, B_WEN, B_REN, B_DLY,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN, B_BM,
  output logic [31:0] B_DOUT,
  input  logic        B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN, B_BIST_BM
);
  memory_stand_in #(.WIDTH(32)) u_memory (.*);
endmodule

module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  logic        A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN, A_BM,
  output logic [15:0] A_DOUT,
  input  logic        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN, A_BIST_BM,
  input  logic        B_CLK, B_MEN, B_WEN, B_REN, B_DLY,
  input  logic [7:0]  B_ADDR,
  input  logic [15:0] B_DIN, B_BM,
  output logic [15:0] B_DOUT,
  input  logic        B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [15:0] B_BIST_DIN, B_BIST_BM
);
  memory_stand_in #(.WIDTH(16)) u_memory (.*);
endmodule
