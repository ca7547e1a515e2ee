// Front-end capture and the shared write controller of the input FIFOs.
// Every fe_clk edge takes the eight ports into their port registers, and a
// beat toggle compared with the beat phase marks which sample is beat 0. A
// beat 0 and the beat 1 after it form the word of a crossing, which goes from
// these registers into all eight FIFOs under one Gray write pointer. A block
// of eight crossings is admitted or dropped on all ports at its first crossing.
module nacalar_input (
  input  logic         fe_clk,
  input  logic         fe_base_rst_n,
  input  logic         fe_rst_n,
  input  logic [47:0]  fe_data,
  input  logic [7:0]   port_enable,
  input  logic         beat_phase,
  input  logic [8:0]   read_pointer_gray,
  input  logic         read_side_running,
  output logic         fifo_write_enable,
  output logic [7:0]   fifo_write_address,
  output logic [255:0] fifo_write_data,
  output logic [8:0]   write_pointer_gray,
  output logic         write_side_running,
  output logic [7:0]   framing_error,
  output logic [7:0]   busy_drop
);

  logic        beat_toggle_q;
  logic        beat_phase_q;
  logic        beat_zero_q;
  logic        word_ready_q;
  logic [11:0] crossing_count_q;
  logic [7:0]  word_enable_q;

  logic [47:0] port_q;
  logic [47:0] first_beat_q;
  logic [95:0] words;

  logic [8:0]  read_gray_sync;
  logic [8:0]  read_binary_sync;
  logic        read_running_sync;
  logic [8:0]  read_pointer_q;

  logic [2:0]  settle_count_q;
  logic        write_side_running_q;
  logic [8:0]  write_pointer_q;
  logic [8:0]  write_pointer_gray_q;
  logic        block_open_q;
  logic        fifo_write_enable_q;
  logic [7:0]  fifo_write_address_q;
  logic [7:0]  busy_drop_q;
  logic [7:0]  framing_error_q;

  logic        fifo_running;
  logic        block_start;
  logic [8:0]  fill;
  logic        block_room;
  logic        write_now;
  logic        drop_now;
  logic [1:0]  running_history_q;

  // Beats, tags and configuration copies
  // These run from the release of rst_n alone, so a soft reset keeps the
  // framing and the tag count. The beat phase copy changes only on a beat 1,
  // so a phase change drops one beat and never tears a crossing. The enable
  // copy is taken once per crossing, on its beat 1.
  always_ff @(posedge fe_clk or negedge fe_base_rst_n) begin
    if (!fe_base_rst_n) begin
      beat_toggle_q    <= 1'b0;
      beat_phase_q     <= 1'b0;
      beat_zero_q      <= 1'b0;
      word_ready_q     <= 1'b0;
      crossing_count_q <= '0;
      word_enable_q    <= 8'hFF;
    end else begin
      beat_toggle_q <= !beat_toggle_q;
      beat_zero_q   <= (beat_toggle_q == beat_phase_q);
      word_ready_q  <= beat_zero_q;
      if (beat_toggle_q != beat_phase_q) begin
        beat_phase_q <= beat_phase;
      end
      if (beat_zero_q) begin
        word_enable_q <= port_enable;
      end
      if (word_ready_q) begin
        crossing_count_q <= crossing_count_q + 12'd1;
      end
    end
  end

  // Port registers
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      port_q       <= '0;
      first_beat_q <= '0;
    end else begin
      port_q <= fe_data;
      if (beat_zero_q) begin
        first_beat_q <= port_q;
      end
    end
  end

  // Words and FIFO data
  // The FIFOs take the word straight from the port registers on the edge
  // after beat 1, while word_ready_q is high, so no data register is needed.
  for (genvar k = 0; k < 8; k++) begin : g_word
    assign words[12*k +: 12] = {12{word_enable_q[k]}} & {first_beat_q[6*k +: 6], port_q[6*k +: 6]};
    assign fifo_write_data[32*k +: 32] = {8'd0, crossing_count_q, words[12*k +: 12]};
  end

  // Read pointer from the core side
  for (genvar i = 0; i < 9; i++) begin : g_read_pointer_sync
    nacalar_sync u_sync (
      .clk      (fe_clk),
      .rst_n    (fe_rst_n),
      .data_in  (read_pointer_gray[i]),
      .data_out (read_gray_sync[i])
    );
  end

  nacalar_sync u_read_running_sync (
    .clk      (fe_clk),
    .rst_n    (fe_rst_n),
    .data_in  (read_side_running),
    .data_out (read_running_sync)
  );

  for (genvar i = 0; i < 9; i++) begin : g_read_pointer_binary
    assign read_binary_sync[i] = ^read_gray_sync[8:i];
  end

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      read_pointer_q <= '0;
    end else begin
      read_pointer_q <= read_binary_sync;
    end
  end

  // Running flag
  // The flag stays low for eight cycles after our reset, long enough for the
  // core side to see it fall and return its read pointer to zero before we
  // use that pointer again. A one-sided reset of any length is then safe.
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      settle_count_q       <= '0;
      write_side_running_q <= 1'b0;
    end else if (!write_side_running_q) begin
      settle_count_q       <= settle_count_q + 3'd1;
      write_side_running_q <= (settle_count_q == 3'd7);
    end
  end

  // Block admission
  // The fill is taken against a synchronized read pointer that can only lag,
  // so it never underestimates. The decision is made while beat 1 of the
  // block's first crossing is sampled and holds for the whole block.
  assign fifo_running = write_side_running_q && read_running_sync;
  assign block_start  = (crossing_count_q[2:0] == 3'd0);
  assign fill         = write_pointer_q - read_pointer_q;
  assign block_room   = (fill <= 9'd248);
  assign write_now    = fifo_running && beat_zero_q && (block_start ? block_room : block_open_q);
  assign drop_now     = fifo_running && beat_zero_q && block_start && !block_room;

  // Write pointer
  // The Gray copy follows one edge later, on the edge at which the FIFOs
  // take the write, so the core side never sees a crossing before it is in.
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      write_pointer_q      <= '0;
      write_pointer_gray_q <= '0;
      block_open_q         <= 1'b0;
      fifo_write_enable_q  <= 1'b0;
      fifo_write_address_q <= '0;
    end else begin
      write_pointer_gray_q <= write_pointer_q ^ (write_pointer_q >> 1);
      fifo_write_enable_q  <= write_now;
      fifo_write_address_q <= write_pointer_q[7:0];
      if (!fifo_running) begin
        write_pointer_q <= '0;
        block_open_q    <= 1'b0;
      end else if (beat_zero_q) begin
        block_open_q <= write_now;
      end
      if (write_now) begin
        write_pointer_q <= write_pointer_q + 9'd1;
      end
    end
  end

  // Counter events
  // Framing errors wait for the running flag, so a word with a beat sampled
  // in reset is never counted.
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      busy_drop_q     <= '0;
      framing_error_q <= '0;
    end else begin
      busy_drop_q <= {8{drop_now}} & port_enable;
      for (int k = 0; k < 8; k++) begin
        framing_error_q[k] <= word_ready_q && write_side_running_q && !words[12*k + 11] && (words[12*k +: 11] != 11'd0);
      end
    end
  end

  assign fifo_write_enable  = fifo_write_enable_q;
  assign fifo_write_address = fifo_write_address_q;
  assign write_pointer_gray = write_pointer_gray_q;
  assign write_side_running = write_side_running_q;
  assign framing_error      = framing_error_q;
  assign busy_drop          = busy_drop_q;

  // FIFO invariants
  // Immediate assertions, because Icarus and the default Yosys reader take
  // no property syntax. running_history_q serves them alone and goes with
  // them in synthesis.
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      running_history_q <= '0;
    end else begin
      running_history_q <= {running_history_q[0], fifo_running};
      a_write_room: assert (!write_now || fill < 9'd256);
      a_fill: assert (!fifo_running || fill <= 9'd256);
      a_pointer_held: assert (running_history_q[0] || (write_pointer_q == '0 && !fifo_write_enable));
      a_gray_held: assert (running_history_q[1] || write_pointer_gray == '0);
      a_block_aligned: assert (!fifo_write_enable || fifo_write_address[2:0] == crossing_count_q[2:0]);
    end
  end

endmodule
