// Input FIFO SRAM of one port with its capture registers
module nacalar_fifo_ram (
  input  logic             write_clk,
  input  logic             write_enable,
  input  logic [7:0]       write_address,
  input  logic [31:0]      write_data,
  input  logic             read_clk,
  input  logic             read_enable,
  input  logic [7:0]       read_address,
  output logic [31:0]      read_data,
  input  logic             bist_rst_n,
  input  logic             bist_enable_a,
  input  logic             bist_enable_b,
  input  logic             bist_memory_enable,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [7:0]       bist_address,
  input  logic             bist_data,
  input  logic             bist_compare,
  input  logic             bist_expect,
  output logic             mismatch_a,
  output logic             mismatch_b
);

  logic [31:0] dout_a;
  logic [31:0] dout_b;
  logic [31:0] capture_a_q;
  logic [31:0] capture_b_q;

  // Port A writes, port B reads; both ports take BIST on their own pins.
  // The BIST clocks share the port clocks, so the macro's clock select
  // never switches between unrelated clocks.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (write_clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout_a),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (write_clk),
    .A_BIST_EN   (bist_enable_a),
    .A_BIST_MEN  (bist_memory_enable && bist_enable_a),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({32{bist_data}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (read_clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (dout_b),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (read_clk),
    .B_BIST_EN   (bist_enable_b),
    .B_BIST_MEN  (bist_memory_enable && bist_enable_b),
    .B_BIST_WEN  (bist_write),
    .B_BIST_REN  (bist_read),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  ({32{bist_data}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // DOUT capture
  // A read takes 5.3 ns at the slow corner, so the data is taken into
  // registers placed against the pins. They hold data only and need no reset.
  always_ff @(posedge write_clk) begin
    capture_a_q <= dout_a;
  end

  always_ff @(posedge read_clk) begin
    capture_b_q <= dout_b;
  end

  assign read_data = capture_b_q;

  // BIST checks
  nacalar_bist_compare #(.WIDTH(32)) u_compare_a (
    .clk      (write_clk),
    .rst_n    (bist_rst_n),
    .data     (capture_a_q),
    .compare  (bist_compare && bist_enable_a),
    .expected (bist_expect),
    .mismatch (mismatch_a)
  );

  nacalar_bist_compare #(.WIDTH(32)) u_compare_b (
    .clk      (read_clk),
    .rst_n    (bist_rst_n),
    .data     (capture_b_q),
    .compare  (bist_compare && bist_enable_b),
    .expected (bist_expect),
    .mismatch (mismatch_b)
  );

endmodule
