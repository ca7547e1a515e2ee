// Output link on half_clk
// Every word below the writer's published pointer belongs to a block that is
// whole in the buffer, so we read one word per cycle while our pointer trails
// it and send idle words otherwise. The buffer returns a word two edges after
// its read, and reading ahead by that much keeps ready blocks back to back.
module nacalar_output_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  write_pointer,
  output logic [8:0]  read_pointer,
  output logic        buffer_read_enable,
  output logic [7:0]  buffer_read_address,
  input  logic [15:0] buffer_read_data,
  output logic [15:0] out_data
);

  localparam logic [15:0] IDLE_WORD = 16'hFFF8;

  logic fetch_q;
  logic word_ready_q;

  // Buffer read
  // write_pointer is a core_clk register. half_clk is core_clk divided by two,
  // so the compare is timed as a synchronous path of one core cycle and needs
  // no synchronizer.
  assign buffer_read_enable  = (read_pointer != write_pointer);
  assign buffer_read_address = read_pointer[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      fetch_q      <= 1'b0;
      word_ready_q <= 1'b0;
    end else begin
      if (buffer_read_enable) begin
        read_pointer <= read_pointer + 9'd1;
      end
      fetch_q      <= buffer_read_enable;
      word_ready_q <= fetch_q;
    end
  end

  // Link word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= IDLE_WORD;
    end else begin
      out_data <= word_ready_q ? buffer_read_data : IDLE_WORD;
    end
  end

endmodule
