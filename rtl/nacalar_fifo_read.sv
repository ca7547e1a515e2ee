// Read side of the input FIFOs.
// We read one crossing from all eight FIFOs whenever the synchronized write
// pointer is ahead of ours, at most once every three core_clk cycles, and the
// wrappers' capture registers hand the words to the pipeline on the edge after
// the read. While the write side is seen out of service our pointer stays at
// zero and crossing_flush tells the pipeline to drop its open block.
module nacalar_fifo_read (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [8:0]   write_pointer_gray,
  input  logic         write_side_running,
  output logic         fifo_read_enable,
  output logic [7:0]   fifo_read_address,
  input  logic [255:0] fifo_read_data,
  output logic         crossing_valid,
  output logic [11:0]  crossing_tag,
  output logic [95:0]  crossing_words,
  output logic         crossing_flush,
  output logic [8:0]   read_pointer_gray,
  output logic         read_side_running
);

  logic [8:0] write_gray_sync;
  logic [8:0] write_binary_sync;
  logic       write_running_sync;
  logic [8:0] write_pointer_q;

  logic [3:0] settle_count_q;
  logic       read_side_running_q;
  logic [8:0] read_pointer_q;
  logic [8:0] read_pointer_gray_q;
  logic       fifo_read_enable_q;
  logic [7:0] fifo_read_address_q;
  logic       read_taken_q;
  logic       crossing_valid_q;
  logic       crossing_flush_q;

  logic       fifo_running;
  logic       read_now;
  logic [1:0] running_history_q;
  logic       read_taken_history_q;

  // Write pointer from the input side
  for (genvar i = 0; i < 9; i++) begin : g_write_pointer_sync
    nacalar_sync u_sync (
      .clk      (core_clk),
      .rst_n    (core_rst_n),
      .data_in  (write_pointer_gray[i]),
      .data_out (write_gray_sync[i])
    );
  end

  nacalar_sync u_write_running_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (write_side_running),
    .data_out (write_running_sync)
  );

  // The pointer takes one more register than the running flag. A reset of
  // the input side moves both at once, so the flag's fall always reaches the
  // read decision no later than the pointer's jump.
  for (genvar i = 0; i < 9; i++) begin : g_write_pointer_binary
    assign write_binary_sync[i] = ^write_gray_sync[8:i];
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer_q <= '0;
    end else begin
      write_pointer_q <= write_binary_sync;
    end
  end

  // Running flag
  // The flag stays low for sixteen cycles after our reset, long enough for
  // the input side to see it fall and return its write pointer to zero
  // before we use that pointer again.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle_count_q      <= '0;
      read_side_running_q <= 1'b0;
    end else if (!read_side_running_q) begin
      settle_count_q      <= settle_count_q + 4'd1;
      read_side_running_q <= (settle_count_q == 4'd15);
    end
  end

  // Read pacing
  // A read may start only with no read in the two cycles before it, which
  // gives exactly three cycles per crossing while the FIFOs hold a backlog.
  assign fifo_running = read_side_running_q && write_running_sync;
  assign read_now     = fifo_running && (write_pointer_q != read_pointer_q) && !fifo_read_enable_q && !read_taken_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer_q      <= '0;
      read_pointer_gray_q <= '0;
      fifo_read_enable_q  <= 1'b0;
      fifo_read_address_q <= '0;
      read_taken_q        <= 1'b0;
    end else begin
      read_pointer_gray_q <= read_pointer_q ^ (read_pointer_q >> 1);
      fifo_read_enable_q  <= read_now;
      fifo_read_address_q <= read_pointer_q[7:0];
      read_taken_q        <= fifo_read_enable_q;
      if (!fifo_running) begin
        read_pointer_q <= '0;
      end else if (read_now) begin
        read_pointer_q <= read_pointer_q + 9'd1;
      end
    end
  end

  // Crossing to the pipeline
  // Valid and flush come from the same sample of the write side's flag, so
  // they are never high together.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      crossing_valid_q <= 1'b0;
      crossing_flush_q <= 1'b1;
    end else begin
      crossing_valid_q <= read_taken_q && write_running_sync;
      crossing_flush_q <= !write_running_sync;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_word
    assign crossing_words[12*k +: 12] = fifo_read_data[32*k +: 12];
  end

  assign crossing_tag      = fifo_read_data[23:12];
  assign crossing_valid    = crossing_valid_q;
  assign crossing_flush    = crossing_flush_q;
  assign fifo_read_enable  = fifo_read_enable_q;
  assign fifo_read_address = fifo_read_address_q;
  assign read_pointer_gray = read_pointer_gray_q;
  assign read_side_running = read_side_running_q;

  // FIFO invariants
  // Immediate assertions, because Icarus and the default Yosys reader take
  // no property syntax. The history registers serve them alone and go with
  // them in synthesis. Three cycles after a read, the crossing is on the
  // pipeline and our pointer is one past its address.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running_history_q    <= '0;
      read_taken_history_q <= 1'b0;
    end else begin
      running_history_q    <= {running_history_q[0], fifo_running};
      read_taken_history_q <= read_taken_q;
      a_fill: assert (!fifo_running || (write_pointer_q - read_pointer_q) <= 9'd256);
      a_pointer_held: assert (running_history_q[0] || (read_pointer_q == '0 && !fifo_read_enable));
      a_gray_held: assert (running_history_q[1] || read_pointer_gray == '0);
      a_read_spacing: assert (!fifo_read_enable || (!read_taken_q && !read_taken_history_q));
      a_crossing_aligned: assert (!crossing_valid || crossing_tag[2:0] == read_pointer_q[2:0] - 3'd1);
      for (int k = 1; k < 8; k++) begin
        assert (!crossing_valid || fifo_read_data[32*k + 12 +: 12] == crossing_tag);
      end
    end
  end

endmodule
