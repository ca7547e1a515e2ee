// Core of Nacalar-CIC: every unit between the pad cells
module nacalar_core #(
  parameter int CANDIDATES = 32
) (
  input  logic        core_clk,
  input  logic        fe_clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic [47:0] fe_data,
  output logic [15:0] out_data,
  output logic        out_clk,
  input  logic        ring_din,
  output logic        ring_dout,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        test_mode,
  // Scan insertion connects the chains to these ports, so the RTL leaves them unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_enable,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Clocks and resets
  logic half_clk;
  logic fe_tree_clk;
  logic ring_tree_clk;
  logic tck;
  logic fe_base_rst_n;
  logic fe_rst_n;
  logic core_base_rst_n;
  logic core_rst_n;
  logic half_rst_n;
  logic ring_line_rst_n;
  logic ring_rst_n;
  logic bist_rst_n;
  logic tap_rst_n;
  logic bist_mode;
  logic clock_select;
  logic mode_hold;
  logic input_soft_reset;
  logic core_soft_reset;

  nacalar_clocks u_clocks (
    .core_clk         (core_clk),
    .fe_clk_in        (fe_clk),
    .ring_clk_in      (ring_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .clock_select     (clock_select),
    .mode_hold        (mode_hold),
    .input_soft_reset (input_soft_reset),
    .core_soft_reset  (core_soft_reset),
    .fe_clk           (fe_tree_clk),
    .half_clk         (half_clk),
    .out_clk          (out_clk),
    .ring_clk         (ring_tree_clk),
    .tck              (tck),
    .fe_base_rst_n    (fe_base_rst_n),
    .fe_rst_n         (fe_rst_n),
    .core_base_rst_n  (core_base_rst_n),
    .core_rst_n       (core_rst_n),
    .half_rst_n       (half_rst_n),
    .ring_line_rst_n  (ring_line_rst_n),
    .ring_rst_n       (ring_rst_n),
    .bist_rst_n       (bist_rst_n),
    .tap_rst_n        (tap_rst_n)
  );

  // Test access
  logic       bist_start_toggle;
  logic       bist_busy;
  logic       bist_done;
  logic       bist_fail;
  logic [3:0] bist_fail_memory;
  logic       bist_fail_port;
  logic [7:0] bist_fail_address;

  nacalar_tap u_tap (
    .tck               (tck),
    .tap_rst_n         (tap_rst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .test_mode         (test_mode),
    .bist_mode         (bist_mode),
    .clock_select      (clock_select),
    .mode_hold         (mode_hold),
    .bist_start_toggle (bist_start_toggle),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_memory       (bist_fail_memory),
    .bist_port         (bist_fail_port),
    .bist_address      (bist_fail_address)
  );

  // Memory BIST
  logic       bist_enable_a;
  logic       bist_enable_b;
  logic       bist_memory_enable;
  logic       bist_write;
  logic       bist_read;
  logic [7:0] bist_address;
  logic       bist_data;
  logic       bist_compare;
  logic       bist_expect;
  logic [7:0] fifo_mismatch_a;
  logic [7:0] fifo_mismatch_b;
  logic       buffer_mismatch_a;
  logic       buffer_mismatch_b;

  nacalar_bist u_bist (
    .core_clk           (core_clk),
    .bist_rst_n         (bist_rst_n),
    .test_mode          (test_mode),
    .bist_mode          (bist_mode),
    .start_toggle       (bist_start_toggle),
    .bist_enable_a      (bist_enable_a),
    .bist_enable_b      (bist_enable_b),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .bist_expect        (bist_expect),
    .mismatch_a         ({buffer_mismatch_a, fifo_mismatch_a}),
    .mismatch_b         ({buffer_mismatch_b, fifo_mismatch_b}),
    .busy               (bist_busy),
    .done               (bist_done),
    .fail               (bist_fail),
    .fail_memory        (bist_fail_memory),
    .fail_port          (bist_fail_port),
    .fail_address       (bist_fail_address)
  );

  // Register ring and configuration
  logic [7:0]   ring_port_enable;
  logic         ring_beat_phase;
  logic         ring_counter_clear;
  logic [4:0]   ring_width_limit;
  logic [31:0]  ring_offset;
  logic [11:0]  ring_window;
  logic [255:0] ring_fe_counts;
  logic [63:0]  ring_core_counts;

  nacalar_ring u_ring (
    .ring_clk         (ring_tree_clk),
    .ring_line_rst_n  (ring_line_rst_n),
    .ring_rst_n       (ring_rst_n),
    .ring_din         (ring_din),
    .ring_dout        (ring_dout),
    .port_enable      (ring_port_enable),
    .beat_phase       (ring_beat_phase),
    .input_soft_reset (input_soft_reset),
    .core_soft_reset  (core_soft_reset),
    .counter_clear    (ring_counter_clear),
    .width_limit      (ring_width_limit),
    .offset           (ring_offset),
    .window           (ring_window),
    .fe_counts        (ring_fe_counts),
    .core_counts      (ring_core_counts)
  );

  logic [7:0]   port_enable;
  logic         beat_phase;
  logic         fe_counter_clear;
  logic [255:0] fe_counts;

  nacalar_config_port #(
    .CONFIG_BITS  (10),
    .STATUS_BITS  (256),
    .CONFIG_RESET ({1'b0, 1'b0, 8'hFF})
  ) u_fe_port (
    .ring_clk          (ring_tree_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_config       ({ring_counter_clear, ring_beat_phase, ring_port_enable}),
    .ring_status       (ring_fe_counts),
    .domain_clk        (fe_tree_clk),
    .domain_base_rst_n (fe_base_rst_n),
    .domain_rst_n      (fe_rst_n),
    .domain_config     ({fe_counter_clear, beat_phase, port_enable}),
    .domain_status     (fe_counts)
  );

  logic [4:0]  width_limit;
  logic [31:0] offset;
  logic [11:0] window;
  logic        core_counter_clear;
  logic [63:0] core_counts;

  nacalar_config_port #(
    .CONFIG_BITS  (50),
    .STATUS_BITS  (64),
    .CONFIG_RESET ({1'b0, {4{3'd7}}, 32'h0, 5'h10})
  ) u_core_port (
    .ring_clk          (ring_tree_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_config       ({ring_counter_clear, ring_window, ring_offset, ring_width_limit}),
    .ring_status       (ring_core_counts),
    .domain_clk        (core_clk),
    .domain_base_rst_n (core_base_rst_n),
    .domain_rst_n      (core_rst_n),
    .domain_config     ({core_counter_clear, window, offset, width_limit}),
    .domain_status     (core_counts)
  );

  // Input side
  logic         fifo_write_enable;
  logic [7:0]   fifo_write_address;
  logic [255:0] fifo_write_data;
  logic [8:0]   write_pointer_gray;
  logic         write_side_running;
  logic [7:0]   framing_error;
  logic [7:0]   busy_drop;
  logic [8:0]   read_pointer_gray;
  logic         read_side_running;

  nacalar_input u_input (
    .fe_clk             (fe_tree_clk),
    .fe_base_rst_n      (fe_base_rst_n),
    .fe_rst_n           (fe_rst_n),
    .fe_data            (fe_data),
    .port_enable        (port_enable),
    .beat_phase         (beat_phase),
    .read_pointer_gray  (read_pointer_gray),
    .read_side_running  (read_side_running),
    .fifo_write_enable  (fifo_write_enable),
    .fifo_write_address (fifo_write_address),
    .fifo_write_data    (fifo_write_data),
    .write_pointer_gray (write_pointer_gray),
    .write_side_running (write_side_running),
    .framing_error      (framing_error),
    .busy_drop          (busy_drop)
  );

  logic         fifo_read_enable;
  logic [7:0]   fifo_read_address;
  logic [255:0] fifo_read_data;

  nacalar_fifo_bank u_fifo_bank (
    .write_clk          (fe_tree_clk),
    .write_enable       (fifo_write_enable),
    .write_address      (fifo_write_address),
    .write_data         (fifo_write_data),
    .read_clk           (core_clk),
    .read_enable        (fifo_read_enable),
    .read_address       (fifo_read_address),
    .read_data          (fifo_read_data),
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
    .mismatch_a         (fifo_mismatch_a),
    .mismatch_b         (fifo_mismatch_b)
  );

  // Input counters: busy violation 1 to 8, then framing error 1 to 8
  logic [63:0] fe_amounts;

  for (genvar k = 0; k < 8; k++) begin : g_fe_amount
    assign fe_amounts[4*k +: 4] = {busy_drop[k], 3'b000};
    assign fe_amounts[4*(k + 8) +: 4] = {3'b000, framing_error[k]};
  end

  nacalar_counter #(.AMOUNT_BITS(4)) u_fe_counters [15:0] (
    .clk    (fe_tree_clk),
    .rst_n  (fe_rst_n),
    .clear  (fe_counter_clear),
    .amount (fe_amounts),
    .count  (fe_counts)
  );

  // Core pipeline
  logic        crossing_valid;
  logic [11:0] crossing_tag;
  logic [95:0] crossing_words;
  logic        crossing_flush;

  nacalar_fifo_read u_fifo_read (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .write_pointer_gray (write_pointer_gray),
    .write_side_running (write_side_running),
    .fifo_read_enable   (fifo_read_enable),
    .fifo_read_address  (fifo_read_address),
    .fifo_read_data     (fifo_read_data),
    .crossing_valid     (crossing_valid),
    .crossing_tag       (crossing_tag),
    .crossing_words     (crossing_words),
    .crossing_flush     (crossing_flush),
    .read_pointer_gray  (read_pointer_gray),
    .read_side_running  (read_side_running)
  );

  logic        cluster_valid;
  logic [9:0]  cluster_tag;
  logic [3:0]  bottom_valid;
  logic [39:0] bottom_centre;
  logic [3:0]  top_valid;
  logic [39:0] top_centre;
  logic [3:0]  wide_drop_count;

  nacalar_boundary u_boundary (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .crossing_valid  (crossing_valid),
    .crossing_tag    (crossing_tag),
    .crossing_words  (crossing_words),
    .crossing_flush  (crossing_flush),
    .width_limit     (width_limit),
    .cluster_valid   (cluster_valid),
    .cluster_tag     (cluster_tag),
    .bottom_valid    (bottom_valid),
    .bottom_centre   (bottom_centre),
    .top_valid       (top_valid),
    .top_centre      (top_centre),
    .wide_drop_count (wide_drop_count)
  );

  logic [3:0]  stub_crossing_valid;
  logic [39:0] stub_tag;
  logic [3:0]  stub_valid;
  logic [63:0] stubs;

  for (genvar s = 0; s < 4; s++) begin : g_segment
    nacalar_correlator #(.SEGMENT(s)) u_correlator (
      .clk                 (core_clk),
      .rst_n               (core_rst_n),
      .cluster_valid       (cluster_valid),
      .cluster_tag         (cluster_tag),
      .bottom_valid        (bottom_valid),
      .bottom_centre       (bottom_centre),
      .top_valid           (top_valid),
      .top_centre          (top_centre),
      .crossing_flush      (crossing_flush),
      .offset              (offset[8*s +: 8]),
      .window              (window[3*s +: 3]),
      .stub_crossing_valid (stub_crossing_valid[s]),
      .stub_tag            (stub_tag[10*s +: 10]),
      .stub_valid          (stub_valid[s]),
      .stub                (stubs[16*s +: 16])
    );
  end

  // The collector follows segment 1's crossing, so the four must agree.
  always_ff @(posedge core_clk) begin
    a_segments_aligned: assert (stub_crossing_valid === {4{stub_crossing_valid[0]}} && stub_tag === {4{stub_tag[9:0]}});
  end

  logic                     block_valid;
  logic [6:0]               block_number;
  logic [5:0]               block_lost;
  logic [CANDIDATES-1:0]    slot_valid;
  logic [CANDIDATES*16-1:0] slot_stubs;

  nacalar_collector #(.CANDIDATES(CANDIDATES)) u_collector (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .stub_crossing_valid (stub_crossing_valid[0]),
    .stub_tag            (stub_tag[9:0]),
    .stub_valid          (stub_valid),
    .stubs               (stubs),
    .crossing_flush      (crossing_flush),
    .block_valid         (block_valid),
    .block_number        (block_number),
    .block_lost          (block_lost),
    .slot_valid          (slot_valid),
    .slot_stubs          (slot_stubs)
  );

  logic         sorted_valid;
  logic [6:0]   sorted_block;
  logic [5:0]   sorted_lost;
  logic [3:0]   sorted_count;
  logic [5:0]   sorted_beyond;
  logic [191:0] sorted_stubs;

  nacalar_sorter #(.CANDIDATES(CANDIDATES)) u_sorter (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .in_valid      (block_valid),
    .in_block      (block_number),
    .in_lost       (block_lost),
    .in_slot_valid (slot_valid),
    .in_stubs      (slot_stubs),
    .out_valid     (sorted_valid),
    .out_block     (sorted_block),
    .out_lost      (sorted_lost),
    .out_count     (sorted_count),
    .out_beyond    (sorted_beyond),
    .out_stubs     (sorted_stubs)
  );

  // Output side
  logic        buffer_write_enable;
  logic [7:0]  buffer_write_address;
  logic [15:0] buffer_write_data;
  logic [8:0]  buffer_write_pointer;
  logic [8:0]  buffer_read_pointer;
  logic        buffer_read_enable;
  logic [7:0]  buffer_read_address;
  logic [15:0] buffer_read_data;
  logic        candidate_loss_valid;
  logic [5:0]  candidate_loss_count;
  logic        truncated;
  logic        output_abort;

  nacalar_output_writer u_writer (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .link_rst_n           (half_rst_n),
    .sorted_valid         (sorted_valid),
    .sorted_block         (sorted_block),
    .sorted_lost          (sorted_lost),
    .sorted_count         (sorted_count),
    .sorted_beyond        (sorted_beyond),
    .sorted_stubs         (sorted_stubs),
    .read_pointer         (buffer_read_pointer),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .write_pointer        (buffer_write_pointer),
    .candidate_loss_valid (candidate_loss_valid),
    .candidate_loss_count (candidate_loss_count),
    .truncated            (truncated),
    .output_abort         (output_abort),
    .crossing_valid       (crossing_valid),
    .crossing_tag         (crossing_tag),
    .crossing_flush       (crossing_flush)
  );

  nacalar_buffer_ram u_buffer_ram (
    .write_clk          (core_clk),
    .write_enable       (buffer_write_enable),
    .write_address      (buffer_write_address),
    .write_data         (buffer_write_data),
    .read_clk           (half_clk),
    .read_enable        (buffer_read_enable),
    .read_address       (buffer_read_address),
    .read_data          (buffer_read_data),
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
    .mismatch_a         (buffer_mismatch_a),
    .mismatch_b         (buffer_mismatch_b)
  );

  nacalar_output_link u_link (
    .clk                 (half_clk),
    .rst_n               (half_rst_n),
    .write_pointer       (buffer_write_pointer),
    .read_pointer        (buffer_read_pointer),
    .buffer_read_enable  (buffer_read_enable),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .out_data            (out_data)
  );

  // Core counters: wide drop, candidate loss, truncated blocks, output abort
  logic [23:0] core_amounts;

  assign core_amounts[5:0] = {2'b00, wide_drop_count};
  assign core_amounts[11:6] = candidate_loss_valid ? candidate_loss_count : 6'd0;
  assign core_amounts[17:12] = {5'b00000, truncated};
  assign core_amounts[23:18] = {5'b00000, output_abort};

  nacalar_counter #(.AMOUNT_BITS(6)) u_core_counters [3:0] (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .clear  (core_counter_clear),
    .amount (core_amounts),
    .count  (core_counts)
  );

  // Scan
  // The chains are stitched after synthesis, which drives these outputs.
  assign scan_out = '0;

  // Checks
  //
  // The bist constraints take the paths among the ring and configuration port registers as false. That holds
  // because mode_hold keeps every one of them in reset for as long as bist_mode is high, which this checks.
  always @(posedge core_clk) begin
    if (bist_mode) begin
      a_bist_held: assert (!ring_rst_n && !fe_base_rst_n && !fe_rst_n && !core_base_rst_n && !core_rst_n);
    end
  end

endmodule
