// Unit bench of nacalar_output_writer, the output buffer and nacalar_output_link
`timescale 1ns / 1ps
module output_tb;
  import core_ref_pkg::*;

  logic         clk = 1'b0;
  logic         half_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         half_rst_n = 1'b1;
  logic         sorted_valid = 1'b0;
  logic [6:0]   sorted_block = '0;
  logic [5:0]   sorted_lost = '0;
  logic [3:0]   sorted_count = '0;
  logic [5:0]   sorted_beyond = '0;
  logic [191:0] sorted_stubs = '0;
  logic [8:0]   read_pointer;
  logic         buffer_write_enable;
  logic [7:0]   buffer_write_address;
  logic [15:0]  buffer_write_data;
  logic [8:0]   write_pointer;
  logic         candidate_loss_valid;
  logic [5:0]   candidate_loss_count;
  logic         truncated;
  logic         output_abort;
  logic         buffer_read_enable;
  logic [7:0]   buffer_read_address;
  logic [15:0]  buffer_read_data;
  logic [15:0]  out_data;
  logic         mismatch_a;
  logic         mismatch_b;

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
    .crossing_valid       (1'b0),
    .crossing_tag         (12'd0),
    .crossing_flush       (1'b0)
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
    .rst_n               (half_rst_n),
    .write_pointer       (write_pointer),
    .read_pointer        (read_pointer),
    .buffer_read_enable  (buffer_read_enable),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .out_data            (out_data)
  );

  // Clocks: half_clk rises with every other core_clk edge. With +divider it
  // comes from a register on core_clk, as in the chip, which makes it rise a
  // delta after core_clk in simulation. half_hold stops it low, which holds
  // the link with its pointer.
  bit divider = 0;
  bit half_hold = 0;
  always #3.75 clk = ~clk;
  initial begin
    divider = $test$plusargs("divider");
    if (!divider) begin
      #3.75;
      forever begin
        if (!(half_hold && !half_clk)) begin
          half_clk = ~half_clk;
        end
        #7.5;
      end
    end
  end
  always @(posedge clk) begin
    if (divider && !(half_hold && !half_clk)) begin
      half_clk <= ~half_clk;
    end
  end

  // Expected link stream and events
  bit [15:0] link_words[$];
  int        block_ends[$];
  int        events_loss[$];
  int        words_accepted = 0;
  int        truncated_expected = 0;
  int        truncated_seen = 0;
  int        aborts_expected = 0;
  int        aborts_seen = 0;
  int        words_sent = 0;
  int        words_sent_before_reset = 0;
  int        idle_words = 0;
  bit        in_block = 0;
  int        block_left = 0;
  bit        check_no_idle = 0;
  int        idle_while_checked = 0;

  always @(posedge half_clk) begin
    if (!half_rst_n) begin
      check(out_data == 16'hFFF8, "link not idle in reset");
    end else if (out_data == 16'hFFF8 && !in_block) begin
      idle_words++;
      if (check_no_idle && link_words.size() != 0) begin
        idle_while_checked++;
      end
    end else begin
      bit [15:0] e;
      if (link_words.size() == 0) begin
        check(0, $sformatf("unexpected link word %h", out_data));
      end else begin
        e = link_words.pop_front();
        check(out_data == e, $sformatf("link word %0d: %h got %h", words_sent, e, out_data));
      end
      if (!in_block) begin
        in_block = 1;
        block_left = int'(out_data[7:4]);
      end else begin
        block_left--;
      end
      if (block_left == 0) begin
        in_block = 0;
      end
      words_sent++;
    end
  end

  // Writes: header then stubs one per cycle, and the pointer after the last
  int words_written = 0;
  bit [8:0] write_pointer_last = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_last = '0;
      words_written = 0;
    end else begin
      if (write_pointer != write_pointer_last) begin
        check(block_ends.size() != 0 && int'(write_pointer) == block_ends[0] % 512
              && words_written == block_ends[0],
              $sformatf("write_pointer %0d after %0d words", write_pointer, words_written));
        if (block_ends.size() != 0) begin
          void'(block_ends.pop_front());
        end
      end
      write_pointer_last = write_pointer;
      if (buffer_write_enable) begin
        check(buffer_write_address == 8'(words_written), "write address");
        words_written++;
      end
      if (candidate_loss_valid) begin
        if (events_loss.size() == 0) begin
          check(0, "candidate_loss_valid without a block");
        end else begin
          check(int'(candidate_loss_count) == events_loss.pop_front(), "candidate_loss_count");
        end
      end
      truncated_seen += int'(truncated);
      aborts_seen += int'(output_abort);
    end
  end

  int block_number = 0;

  // One sorted block every gap cycles, called at a falling edge. The bench
  // knows the room only while the link is held.
  task automatic send(input int count, input int lost, input int beyond, input int gap,
                      input int expect_room = -1);
    bit [15:0] stubs[$];
    bit block_truncated;
    int room;
    sorted_valid = 1'b1;
    sorted_block = 7'(block_number);
    sorted_lost = 6'(lost);
    sorted_count = 4'(count);
    sorted_beyond = 6'(beyond);
    for (int r = 0; r < 12; r++) begin
      bit [15:0] word;
      word = 16'($urandom);
      if (word[3:0] == 4'b1000) begin
        word[3:0] = 4'b0111;
      end
      sorted_stubs[16*r +: 16] = word;
      if (r < count) begin
        stubs.push_back(word);
      end
    end
    block_truncated = (lost != 0) || (beyond != 0);
    events_loss.push_back(lost + beyond);
    room = expect_room;
    if (room < 0) begin
      room = 1;
    end
    if (room != 0) begin
      link_words.push_back({7'(block_number), block_truncated, 4'(count), 4'b1000});
      foreach (stubs[i]) begin
        link_words.push_back(stubs[i]);
      end
      words_accepted += 1 + count;
      block_ends.push_back(words_accepted);
      truncated_expected += int'(block_truncated);
    end else begin
      aborts_expected++;
    end
    block_number = (block_number + 1) % 128;
    @(negedge clk);
    sorted_valid = 1'b0;
    sorted_stubs = {6{32'($urandom)}};
    sorted_count = 4'($urandom);
    repeat (gap - 1) @(negedge clk);
  endtask

  task automatic drain();
    while (link_words.size() != 0) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
  endtask

  initial begin
    if ($test$plusargs("wrong")) begin
      wrong = 1;
    end
    #1;
    rst_n = 1'b0;
    half_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    half_rst_n = 1'b1;

    // Single blocks of every size, with and without truncation
    for (int count = 0; count <= 12; count++) begin
      send(count, 0, count == 12 ? 5 : 0, 24);
    end
    send(3, 2, 0, 24);
    send(12, 8, 12, 24);
    drain();

    // Link held: fill to exactly 256 words, then a block that no longer fits
    half_hold = 1;
    for (int n = 0; n < 19; n++) begin
      send(12, 0, 1, 24, 1);
    end
    send(wrong ? 9 : 8, 0, 0, 24, 1);
    send(0, 0, 0, 24, 0);
    send(12, 1, 0, 24, 0);
    // Released, the backlog goes out back to back
    repeat (4) @(negedge clk);
    half_hold = 0;
    repeat (4) @(posedge half_clk);
    check_no_idle = 1;
    while (link_words.size() != 0) begin
      @(negedge clk);
    end
    check_no_idle = 0;
    repeat (8) @(negedge clk);

    // Full load: 13 words every 26 core cycles (195 ns) leaves no idle after the first block
    for (int n = 0; n < 200; n++) begin
      send(12, 0, $urandom_range(0, 1), 26);
      if (n == 1) begin
        check_no_idle = 1;
      end
    end
    drain();
    check_no_idle = 0;
    // Nominal block period: 27 cycles, idles between blocks, no abort
    for (int n = 0; n < 200; n++) begin
      send($urandom_range(0, 12), $urandom_range(0, 1), $urandom_range(0, 2), 27);
    end
    drain();

    // Reset in mid-traffic: the buffer's blocks are lost and the link goes
    // idle at once. The link leaves reset a few cycles after the writer, and a
    // block comes in the first cycle after the writer's release.
    send(12, 0, 0, 24);
    send(12, 0, 0, 10);
    rst_n = 1'b0;
    half_rst_n = 1'b0;
    @(negedge clk);
    words_sent_before_reset = words_sent;
    link_words = {};
    block_ends = {};
    in_block = 0;
    words_accepted = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    send(5, 0, 0, 3);
    half_rst_n = 1'b1;
    repeat (21) @(negedge clk);
    send(12, 0, 1, 24);
    drain();
    check(words_sent - words_sent_before_reset == 19, "blocks after the reset");

    check(link_words.size() == 0, "link words left");
    check(idle_while_checked == 0, $sformatf("%0d idle words while blocks were ready", idle_while_checked));
    check(truncated_seen == truncated_expected,
          $sformatf("truncated %0d of %0d", truncated_seen, truncated_expected));
    check(aborts_seen == aborts_expected, $sformatf("aborts %0d of %0d", aborts_seen, aborts_expected));
    check(events_loss.size() == 0, "candidate loss events missing");
    check(words_written == words_accepted, "words written");
    if (errors == 0) begin
      $display("output_tb: %0d words sent, %0d idles, %0d aborts", words_sent, idle_words, aborts_seen);
      $display("PASS");
      $finish;
    end else begin
      $display("output_tb: %0d errors", errors);
      $fatal(1, "FAIL");
    end
  end

  initial begin
    #2ms;
    $fatal(1, "watchdog");
  end

endmodule
