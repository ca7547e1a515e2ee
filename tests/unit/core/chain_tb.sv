// Bench of the core pipeline from the FIFO read registers to the link
`timescale 1ns / 1ps
module chain_tb #(
  parameter int CANDIDATES = 32
);
  import core_ref_pkg::*;

  logic        clk = 1'b0;
  logic        half_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        crossing_valid = 1'b0;
  logic [11:0] crossing_tag = '0;
  logic [95:0] crossing_words = '0;
  logic        crossing_flush = 1'b0;
  logic [4:0]  width_limit = 5'd16;
  logic [7:0]  offset [4];
  logic [2:0]  window [4];

  // Boundary to correlators
  logic        cluster_valid;
  logic [9:0]  cluster_tag;
  logic [3:0]  bottom_valid;
  logic [39:0] bottom_centre;
  logic [3:0]  top_valid;
  logic [39:0] top_centre;
  logic [3:0]  wide_drop_count;

  // Correlators to collector
  logic        stub_crossing_valid [4];
  logic [9:0]  stub_tag [4];
  logic [3:0]  stub_valid;
  logic [63:0] stubs;

  // Collector to sorter to writer
  logic                     block_valid;
  logic [6:0]               block_number;
  logic [5:0]               block_lost;
  logic [CANDIDATES-1:0]    slot_valid;
  logic [CANDIDATES*16-1:0] slot_stubs;
  logic                     out_valid;
  logic [6:0]               out_block;
  logic [5:0]               out_lost;
  logic [3:0]               out_count;
  logic [5:0]               out_beyond;
  logic [191:0]             out_stubs;
  logic                     sorted_valid;
  logic [6:0]               sorted_block;
  logic [5:0]               sorted_lost;
  logic [3:0]               sorted_count;
  logic [5:0]               sorted_beyond;
  logic [191:0]             sorted_stubs;

  // Writer, buffer and link
  logic        buffer_write_enable;
  logic [7:0]  buffer_write_address;
  logic [15:0] buffer_write_data;
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic        candidate_loss_valid;
  logic [5:0]  candidate_loss_count;
  logic        truncated;
  logic        output_abort;
  logic        buffer_read_enable;
  logic [7:0]  buffer_read_address;
  logic [15:0] buffer_read_data;
  logic [15:0] out_data;
  logic        mismatch_a;
  logic        mismatch_b;

  nacalar_boundary u_boundary (.*);

  for (genvar s = 0; s < 4; s++) begin : g_segment
    nacalar_correlator #(.SEGMENT(s)) u_correlator (
      .clk                 (clk),
      .rst_n               (rst_n),
      .cluster_valid       (cluster_valid),
      .cluster_tag         (cluster_tag),
      .bottom_valid        (bottom_valid),
      .bottom_centre       (bottom_centre),
      .top_valid           (top_valid),
      .top_centre          (top_centre),
      .crossing_flush      (crossing_flush),
      .offset              (offset[s]),
      .window              (window[s]),
      .stub_crossing_valid (stub_crossing_valid[s]),
      .stub_tag            (stub_tag[s]),
      .stub_valid          (stub_valid[s]),
      .stub                (stubs[16*s +: 16])
    );
  end

  nacalar_collector #(.CANDIDATES(CANDIDATES)) u_collector (
    .clk                 (clk),
    .rst_n               (rst_n),
    .stub_crossing_valid (stub_crossing_valid[0]),
    .stub_tag            (stub_tag[0]),
    .stub_valid          (stub_valid),
    .stubs               (stubs),
    .crossing_flush      (crossing_flush),
    .block_valid         (block_valid),
    .block_number        (block_number),
    .block_lost          (block_lost),
    .slot_valid          (slot_valid),
    .slot_stubs          (slot_stubs)
  );

  nacalar_sorter #(.CANDIDATES(CANDIDATES)) u_sorter (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (block_valid),
    .in_block      (block_number),
    .in_lost       (block_lost),
    .in_slot_valid (slot_valid),
    .in_stubs      (slot_stubs),
    .out_valid     (out_valid),
    .out_block     (out_block),
    .out_lost      (out_lost),
    .out_count     (out_count),
    .out_beyond    (out_beyond),
    .out_stubs     (out_stubs)
  );

  // +late puts two registers between sorter and writer, one past the reserve
  // cycle, which the writer's latency assertion must catch
  bit late = 0;
  logic         early_valid_q = 1'b0;
  logic [6:0]   early_block_q;
  logic [5:0]   early_lost_q;
  logic [3:0]   early_count_q;
  logic [5:0]   early_beyond_q;
  logic [191:0] early_stubs_q;
  logic         late_valid_q = 1'b0;
  logic [6:0]   late_block_q;
  logic [5:0]   late_lost_q;
  logic [3:0]   late_count_q;
  logic [5:0]   late_beyond_q;
  logic [191:0] late_stubs_q;

  always @(posedge clk) begin
    early_valid_q <= out_valid;
    early_block_q <= out_block;
    early_lost_q <= out_lost;
    early_count_q <= out_count;
    early_beyond_q <= out_beyond;
    early_stubs_q <= out_stubs;
    late_valid_q <= early_valid_q;
    late_block_q <= early_block_q;
    late_lost_q <= early_lost_q;
    late_count_q <= early_count_q;
    late_beyond_q <= early_beyond_q;
    late_stubs_q <= early_stubs_q;
  end

  assign sorted_valid  = late ? late_valid_q : out_valid;
  assign sorted_block  = late ? late_block_q : out_block;
  assign sorted_lost   = late ? late_lost_q : out_lost;
  assign sorted_count  = late ? late_count_q : out_count;
  assign sorted_beyond = late ? late_beyond_q : out_beyond;
  assign sorted_stubs  = late ? late_stubs_q : out_stubs;

  nacalar_output_writer u_writer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .link_rst_n           (rst_n),
    .sorted_valid         (sorted_valid),
    .sorted_block         (sorted_block),
    .sorted_lost          (sorted_lost),
    .sorted_count         (sorted_count),
    .sorted_beyond        (sorted_beyond),
    .sorted_stubs         (sorted_stubs),
    .read_pointer         (read_pointer),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .write_pointer        (write_pointer),
    .candidate_loss_valid (candidate_loss_valid),
    .candidate_loss_count (candidate_loss_count),
    .truncated            (truncated),
    .output_abort         (output_abort),
    .crossing_valid       (crossing_valid),
    .crossing_tag         (crossing_tag),
    .crossing_flush       (crossing_flush)
  );

  nacalar_buffer_ram u_buffer (
    .write_clk          (clk),
    .write_enable       (buffer_write_enable),
    .write_address      (buffer_write_address),
    .write_data         (buffer_write_data),
    .read_clk           (half_clk),
    .read_enable        (buffer_read_enable),
    .read_address       (buffer_read_address),
    .read_data          (buffer_read_data),
    .bist_rst_n         (rst_n),
    .bist_enable_a      (1'b0),
    .bist_enable_b      (1'b0),
    .bist_memory_enable (1'b0),
    .bist_write         (1'b0),
    .bist_read          (1'b0),
    .bist_address       (8'd0),
    .bist_data          (1'b0),
    .bist_compare       (1'b0),
    .bist_expect        (1'b0),
    .mismatch_a         (mismatch_a),
    .mismatch_b         (mismatch_b)
  );

  nacalar_output_link u_link (
    .clk                 (half_clk),
    .rst_n               (rst_n),
    .write_pointer       (write_pointer),
    .read_pointer        (read_pointer),
    .buffer_read_enable  (buffer_read_enable),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .out_data            (out_data)
  );

  always #3.75 clk = ~clk;
  initial begin
    #3.75;
    forever begin
      half_clk = ~half_clk;
      #7.5;
    end
  end

  // Crossings as they were sent: the edge that first saw crossing_valid, words and tag
  typedef struct {
    int edge_seen;
    bit [95:0] words;
    int tag;
  } crossing_t;

  crossing_t sent[$];

  // Edge count, the settings seen at each edge, and header latency. The FIFO
  // read of a crossing is two edges before the first edge that sees its
  // crossing_valid, and the buffer takes a word at the edge that sees its write.
  int edge_count = 0;
  int width_at[int];
  int offset_at[int][4];
  int window_at[int][4];
  bit flush_at[int];
  int block_end_edge[int];
  int latency_max = 0;
  int headers = 0;
  int block_left = 0;

  always @(posedge clk) begin
    edge_count++;
    width_at[edge_count] = int'(width_limit);
    flush_at[edge_count] = crossing_flush;
    for (int s = 0; s < 4; s++) begin
      offset_at[edge_count][s] = int'($signed(offset[s]));
      window_at[edge_count][s] = int'(window[s]);
    end
    if (crossing_valid) begin
      sent.push_back('{edge_seen: edge_count, words: crossing_words, tag: int'(crossing_tag)});
      if (crossing_tag[2:0] == 3'd7) begin
        block_end_edge[int'(crossing_tag[9:3])] = edge_count;
      end
    end
    if (!rst_n) begin
      block_left = 0;
    end else if (buffer_write_enable) begin
      if (block_left == 0) begin
        int latency;
        latency = edge_count - (block_end_edge[int'(buffer_write_data[15:9])] - 2);
        latency_max = latency > latency_max ? latency : latency_max;
        headers++;
        block_left = int'(buffer_write_data[7:4]);
      end else begin
        block_left--;
      end
    end
  end

  // Link words against the model, which runs when a block's words are all known
  bit [15:0] link_words[$];
  int        loss_expected[$];
  int        words_sent = 0;
  int        truncated_seen = 0;
  int        truncated_expected = 0;
  int        aborts_seen = 0;
  int        drops_seen = 0;
  int        drops_expected = 0;
  int        blocks_expected = 0;
  int        blocks_over_twelve = 0;
  int        blocks_over_slots = 0;
  int        blocks_flushed = 0;
  int        blocks_cut = 0;

  always @(posedge half_clk) begin
    if (rst_n && out_data != 16'hFFF8) begin
      if (link_words.size() == 0) begin
        check(0, $sformatf("unexpected link word %h", out_data));
      end else begin
        bit [15:0] e;
        e = link_words.pop_front();
        check(out_data == e, $sformatf("link word %0d: %h got %h", words_sent, e, out_data));
      end
      words_sent++;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      drops_seen += int'(wide_drop_count);
      truncated_seen += int'(truncated);
      aborts_seen += int'(output_abort);
      if (candidate_loss_valid) begin
        if (loss_expected.size() == 0) begin
          check(0, "candidate_loss_valid without a block");
        end else begin
          check(int'(candidate_loss_count) == loss_expected.pop_front(), "candidate_loss_count");
        end
      end
    end
  end

  // Model of one block from the crossings sent for it. A flush seen from its
  // first crossing to four edges after its last discards it.
  task automatic model_block(input crossing_t crossings[$]);
    bit [15:0] block_stubs[$];
    bit [15:0] words[$];
    int lost;
    int beyond;
    bit flushed;
    flushed = 0;
    for (int e = crossings[0].edge_seen; e <= crossings[7].edge_seen + 4; e++) begin
      while (!flush_at.exists(e)) begin
        @(posedge clk);
      end
      flushed |= flush_at[e];
    end
    if (flushed) begin
      blocks_flushed++;
      return;
    end
    block_stubs = {};
    foreach (crossings[c]) begin
      cluster_t slots[8];
      int drops;
      boundary(crossings[c].words, width_at[crossings[c].edge_seen], slots, drops);
      drops_expected += drops;
      for (int s = 0; s < 4; s++) begin
        stub_t stub;
        stub = correlate(s, slots, offset_at[crossings[c].edge_seen + 2][s],
                         window_at[crossings[c].edge_seen + 2][s], crossings[c].tag);
        if (stub.valid) begin
          block_stubs.push_back(stub.word);
        end
      end
    end
    block_words(block_stubs, CANDIDATES, (crossings[0].tag / 8) % 128, words, lost, beyond);
    if (wrong && blocks_expected == 3) begin
      words[0] ^= 16'h0010;
    end
    foreach (words[i]) begin
      link_words.push_back(words[i]);
    end
    loss_expected.push_back(lost + beyond);
    truncated_expected += int'(lost != 0 || beyond != 0);
    blocks_over_twelve += int'(beyond != 0);
    blocks_over_slots += int'(lost != 0);
    blocks_expected++;
  endtask

  // Gathers the crossings of each block and hands whole blocks to the model
  initial begin
    crossing_t open[$];
    forever begin
      @(posedge clk);
      #1;
      while (sent.size() != 0) begin
        crossing_t c;
        c = sent.pop_front();
        if (c.tag % 8 == 0) begin
          blocks_cut += int'(open.size() != 0);
          open = {};
        end
        open.push_back(c);
        if (c.tag % 8 == 7) begin
          if (open.size() == 8) begin
            model_block(open);
          end
          open = {};
        end
      end
    end
  end

  int tag = 0;

  // One crossing, then gap - 1 quiet cycles; called at a falling edge
  task automatic send(input bit [95:0] words, input int gap);
    crossing_valid = 1'b1;
    crossing_tag = 12'(tag);
    crossing_words = words;
    tag++;
    @(negedge clk);
    crossing_valid = 1'b0;
    repeat (gap - 1) @(negedge clk);
  endtask

  function automatic bit [95:0] dense_words(input int spread);
    bit [95:0] words;
    int base;
    words = '0;
    base = $urandom_range(2, 250);
    for (int port = 1; port <= 8; port++) begin
      if ($urandom_range(0, 5) != 0) begin
        int address;
        address = base + $urandom_range(0, 2*spread) - spread;
        if (address < 0) address = 0;
        if (address > 255) address = 255;
        words[12*(port - 1) +: 12] = cluster_word(1, address, $urandom_range(0, 3));
      end
    end
    return words;
  endfunction

  // Crossings 25 ns apart on average: gaps of 3 and 4 core cycles
  task automatic send_block(input int spread, input bit fixed_gap = 0);
    for (int c = 0; c < 8; c++) begin
      send(dense_words(spread), fixed_gap ? 3 : (c % 3 == 0 ? 4 : 3));
    end
  endtask

  task automatic flush_for(input int cycles);
    crossing_flush = 1'b1;
    repeat (cycles) @(negedge clk);
    crossing_flush = 1'b0;
    tag = (tag + 7) / 8 * 8;
  endtask

  initial begin
    bit [95:0] full;
    if ($test$plusargs("wrong")) begin
      wrong = 1;
    end
    late = $test$plusargs("late");
    for (int s = 0; s < 4; s++) begin
      offset[s] = '0;
      window[s] = 3'd7;
    end
    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // A stub in every segment of every crossing: 32 candidates
    full = '0;
    for (int port = 1; port <= 8; port++) begin
      full[12*(port - 1) +: 12] = cluster_word(1, 100, 0);
    end
    for (int c = 0; c < 8; c++) begin
      send(full, 3);
    end
    // Thirteen candidates
    for (int c = 0; c < 8; c++) begin
      send(c < 5 ? full : '0, 3);
    end
    // An empty block
    for (int c = 0; c < 8; c++) begin
      send('0, 3);
    end

    // Flush in mid-block, then within four edges of the last read, then just after
    send_block(4);
    for (int c = 0; c < 4; c++) begin
      send(full, 3);
    end
    flush_for(6);
    send_block(4, 1);
    @(negedge clk);
    flush_for(3);
    send_block(4, 1);
    repeat (3) @(negedge clk);
    flush_for(3);
    send_block(4);

    // Reset in mid-block, once the block before is in the buffer: what the
    // pipeline and the buffer hold is lost, and a crossing comes in the first
    // cycle after release
    send_block(4);
    for (int c = 0; c < 5; c++) begin
      send(full, 3);
    end
    rst_n = 1'b0;
    @(negedge clk);
    link_words = {};
    @(negedge clk);
    rst_n = 1'b1;
    tag = (tag + 7) / 8 * 8;
    send_block(4);
    send_block(4);

    // Random blocks with settings that change at any cycle
    fork
      begin
        for (int n = 0; n < 300; n++) begin
          send_block($urandom_range(1, 12));
        end
      end
      begin
        repeat (300) begin
          repeat ($urandom_range(1, 60)) @(negedge clk);
          width_limit = 5'($urandom_range(2, 17));
          for (int s = 0; s < 4; s++) begin
            offset[s] = 8'($urandom_range(0, 6) - 3);
            window[s] = 3'($urandom_range(2, 7));
          end
        end
      end
    join_any
    repeat (200) @(negedge clk);

    check(link_words.size() == 0, $sformatf("%0d link words not sent", link_words.size()));
    check(loss_expected.size() == 0, "candidate loss events missing");
    check(truncated_seen == truncated_expected,
          $sformatf("truncated %0d of %0d", truncated_seen, truncated_expected));
    check(aborts_seen == 0, "output abort");
    check(drops_seen == drops_expected, $sformatf("wide drops %0d of %0d", drops_seen, drops_expected));
    check(latency_max <= 14 && headers == blocks_expected,
          $sformatf("latency %0d edges over %0d headers", latency_max, headers));
    check(blocks_flushed >= 1 && blocks_cut >= 1,
          $sformatf("%0d blocks flushed after their last crossing, %0d cut", blocks_flushed, blocks_cut));
    check(blocks_over_twelve > 10 && (CANDIDATES == 32 || blocks_over_slots > 0),
          "too few truncated blocks");
    if (errors == 0) begin
      $display("chain_tb: CANDIDATES %0d, %0d blocks, %0d over twelve, %0d over the slots, %0d flushed, %0d cut, %0d words",
               CANDIDATES, blocks_expected, blocks_over_twelve, blocks_over_slots, blocks_flushed,
               blocks_cut, words_sent);
      $display("chain_tb: latency from FIFO read to header write %0d edges", latency_max);
      $display("PASS");
      $finish;
    end else begin
      $display("chain_tb: %0d errors", errors);
      $fatal(1, "FAIL");
    end
  end

  initial begin
    #3ms;
    $fatal(1, "watchdog");
  end

endmodule
