// Eight input FIFO SRAMs under one shared write and read address
module nacalar_fifo_bank (
  input  logic         write_clk,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_clk,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [255:0] read_data,
  input  logic         bist_rst_n,
  input  logic         bist_enable_a,
  input  logic         bist_enable_b,
  input  logic         bist_memory_enable,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_compare,
  input  logic         bist_expect,
  output logic [7:0]   mismatch_a,
  output logic [7:0]   mismatch_b
);

  for (genvar k = 0; k < 8; k++) begin : g_port
    nacalar_fifo_ram u_ram (
      .write_clk          (write_clk),
      .write_enable       (write_enable),
      .write_address      (write_address),
      .write_data         (write_data[32*k +: 32]),
      .read_clk           (read_clk),
      .read_enable        (read_enable),
      .read_address       (read_address),
      .read_data          (read_data[32*k +: 32]),
      .bist_rst_n         (bist_rst_n),
      .bist_enable_a      (bist_enable_a),
      .bist_enable_b      (bist_enable_b),
      .bist_memory_enable (bist_memory_enable),
      .bist_write         (bist_write),
      .bist_read          (bist_read),
      .bist_address       (bist_address),
      .bist_data          (bist_data),
      .bist_compare       (bist_compare),
      .bist_expect        (bist_expect),
      .mismatch_a         (mismatch_a[k]),
      .mismatch_b         (mismatch_b[k])
    );
  end

endmodule
