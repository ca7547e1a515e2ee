// Unit bench of the input capture, the FIFO bank and the FIFO read side
`timescale 1ns/1ps

module input_tb;

  // Clocks
  logic fe_clk = 1'b0;
  logic core_clk = 1'b0;
  real  core_half_ns = 3.75;
  bit   core_stopped = 1'b0;

  always #6.25 fe_clk = !fe_clk;

  initial begin
    forever begin
      #(core_half_ns);
      if (!core_stopped) begin
        core_clk = !core_clk;
      end
    end
  end

  // Resets as nacalar_clocks makes them
  logic rst_n = 1'b0;
  logic input_soft_reset = 1'b0;
  logic core_soft_reset = 1'b0;
  logic fe_base_rst_n;
  logic fe_rst_n;
  logic core_rst_n;

  nacalar_reset_sync u_fe_base_sync (
    .clk        (fe_clk),
    .reset_in_n (rst_n),
    .test_mode  (1'b0),
    .test_rst_n (rst_n),
    .rst_n      (fe_base_rst_n)
  );

  nacalar_reset_sync u_fe_sync (
    .clk        (fe_clk),
    .reset_in_n (rst_n && !input_soft_reset),
    .test_mode  (1'b0),
    .test_rst_n (rst_n),
    .rst_n      (fe_rst_n)
  );

  nacalar_reset_sync u_core_sync (
    .clk        (core_clk),
    .reset_in_n (rst_n && !core_soft_reset),
    .test_mode  (1'b0),
    .test_rst_n (rst_n),
    .rst_n      (core_rst_n)
  );

  // Units under test
  logic [47:0]  fe_data = '0;
  logic [7:0]   port_enable = 8'hFF;
  logic         beat_phase = 1'b0;
  logic         fifo_write_enable;
  logic [7:0]   fifo_write_address;
  logic [255:0] fifo_write_data;
  logic [8:0]   write_pointer_gray;
  logic         write_side_running;
  logic [7:0]   framing_error;
  logic [7:0]   busy_drop;
  logic         fifo_read_enable;
  logic [7:0]   fifo_read_address;
  logic [255:0] fifo_read_data;
  logic         crossing_valid;
  logic [11:0]  crossing_tag;
  logic [95:0]  crossing_words;
  logic         crossing_flush;
  logic [8:0]   read_pointer_gray;
  logic         read_side_running;
  logic [7:0]   mismatch_a;
  logic [7:0]   mismatch_b;

  nacalar_input u_input (
    .fe_clk             (fe_clk),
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

  nacalar_fifo_bank u_bank (
    .write_clk          (fe_clk),
    .write_enable       (fifo_write_enable),
    .write_address      (fifo_write_address),
    .write_data         (fifo_write_data),
    .read_clk           (core_clk),
    .read_enable        (fifo_read_enable),
    .read_address       (fifo_read_address),
    .read_data          (fifo_read_data),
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

  nacalar_fifo_read u_read (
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

  // Checking
  int  errors = 0;
  bit  broken = 1'b0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t ns: %s", $realtime, message);
    end
  endtask

  // Front-end chips
  // Each crossing's words are recorded by crossing number g, so the read
  // side can be checked against what was sent. Calibration words are valid
  // clusters with address[2] = 0, the others random with empty crossings.
  bit          calibration_words = 1'b0;
  int          fe_frame = 0;
  longint      fe_edges = 0;
  longint      fe_g = 0;
  logic [11:0] current_word [8];
  logic [11:0] sent_word [4096][8];
  longint      sent_g [4096];
  bit          present_beat_zero = 1'b0;
  longint      present_g = 0;
  bit          first_tag_seen = 1'b0;
  longint      first_tag_g = 0;

  function automatic logic [11:0] make_word(input int port, input longint g);
    logic [31:0] hash;
    hash = 32'(g) * 32'h9E3779B1 ^ 32'(port + 1) * 32'h85EBCA6B;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 13);
    if (calibration_words) begin
      return {1'b1, hash[7:3], 1'b0, hash[1:0], hash[10:8]};
    end
    if (hash[17:16] == 2'b00) begin
      return 12'd0;
    end
    return {1'b1, hash[7:0], hash[10:8]};
  endfunction

  always @(posedge fe_clk) begin
    if (!fe_base_rst_n) begin
      first_tag_seen = 1'b0;
    end else if (present_beat_zero && !first_tag_seen) begin
      first_tag_seen = 1'b1;
      first_tag_g = present_g;
    end
    fe_edges++;
    #3;
    if (fe_edges % 2 == longint'(fe_frame)) begin
      fe_g++;
      for (int k = 0; k < 8; k++) begin
        current_word[k] = make_word(k, fe_g);
        sent_word[int'(fe_g % 4096)][k] = current_word[k];
        fe_data[6*k +: 6] = current_word[k][11:6];
      end
      sent_g[int'(fe_g % 4096)] = fe_g;
      present_beat_zero = 1'b1;
      present_g = fe_g;
    end else begin
      for (int k = 0; k < 8; k++) begin
        fe_data[6*k +: 6] = current_word[k][5:0];
      end
      present_beat_zero = 1'b0;
    end
  end

  // Input side events
  bit counting = 1'b0;
  bit write_seen = 1'b0;
  int words_counted = 0;
  int framing_count [8];
  int stray_framing = 0;
  int busy_count [8];
  int near_full_drops = 0;

  always @(posedge fe_clk) begin
    if (counting) begin
      if (write_seen) begin
        words_counted++;
        for (int k = 0; k < 8; k++) begin
          framing_count[k] += int'(framing_error[k]);
        end
      end else begin
        stray_framing += $countones(framing_error);
      end
    end
    for (int k = 0; k < 8; k++) begin
      busy_count[k] += int'(busy_drop[k]);
    end
    if (u_input.drop_now && u_input.fill < 9'd256) begin
      near_full_drops++;
    end
    write_seen = fifo_write_enable;
  end

  task automatic clear_input_counts();
    words_counted = 0;
    stray_framing = 0;
    for (int k = 0; k < 8; k++) begin
      framing_count[k] = 0;
      busy_count[k] = 0;
    end
    near_full_drops = 0;
  endtask

  // Read side monitor
  // Blocks must arrive whole and in order. A gap between blocks is counted
  // as dropped unless a flush or a reset came between them.
  bit     check_data = 1'b0;
  longint offset = -1;
  longint last_g = -1;
  longint g_floor = 0;
  int     last_tag = -1;
  bit     block_open = 1'b0;
  bit     discard_allowed = 1'b1;
  int     missing_blocks = 0;
  int     crossings_read = 0;
  bit     flush_seen = 1'b0;
  int     first_tag_after = -1;
  longint core_cycles = 0;
  longint last_valid_cycle = 0;
  int     interval_count = 0;
  int     interval_sum = 0;
  int     interval_other = 0;
  bit     measuring = 1'b0;

  function automatic logic [11:0] expected_word(input longint g, input int port);
    return port_enable[port] ? sent_word[int'(g % 4096)][port] : 12'd0;
  endfunction

  function automatic bit words_match(input longint g);
    if (g < 1 || sent_g[int'(g % 4096)] != g) begin
      return 1'b0;
    end
    for (int k = 0; k < 8; k++) begin
      if (crossing_words[12*k +: 12] != expected_word(g, k)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic learn_offset();
    int match_count = 0;
    longint found = 0;
    for (longint g = fe_g; g > fe_g - 600 && g > 0; g--) begin
      if (words_match(g)) begin
        match_count++;
        found = g;
      end
    end
    if (match_count == 1) begin
      offset = (found - longint'(crossing_tag)) & 4095;
    end
  endtask

  task automatic check_crossing();
    longint g;
    if (offset < 0) begin
      learn_offset();
    end
    if (offset >= 0) begin
      g = fe_g - ((fe_g - offset - longint'(crossing_tag)) & 4095);
      check(words_match(g), $sformatf("tag %0d: words %h differ from crossing %0d", crossing_tag, crossing_words, g));
      check(g > last_g, $sformatf("tag %0d: crossing %0d not after %0d", crossing_tag, g, last_g));
      check(g > g_floor, $sformatf("tag %0d: crossing %0d is from before the reset (%0d)", crossing_tag, g, g_floor));
      last_g = g;
    end
  endtask

  always @(posedge core_clk) begin
    core_cycles++;
    if (!core_rst_n || crossing_flush) begin
      block_open = 1'b0;
      discard_allowed = 1'b1;
    end
    if (crossing_flush) begin
      flush_seen = 1'b1;
    end
    if (crossing_valid) begin
      crossings_read++;
      if (first_tag_after < 0) begin
        first_tag_after = int'(crossing_tag);
      end
      if (measuring && last_valid_cycle > 0) begin
        interval_count++;
        interval_sum += int'(core_cycles - last_valid_cycle);
        if (core_cycles - last_valid_cycle != 3) begin
          interval_other++;
        end
      end
      last_valid_cycle = core_cycles;
      if (crossing_tag[2:0] == 3'd0) begin
        if (block_open && !discard_allowed) begin
          check(last_tag % 8 == 7, $sformatf("block of tag %0d ended at %0d", last_tag - last_tag % 8, last_tag));
        end
        if (last_tag >= 0 && !discard_allowed) begin
          check((int'(crossing_tag) - last_tag - 1) % 8 == 0, "gap is not a whole number of blocks");
          missing_blocks += ((int'(crossing_tag) - last_tag - 1) & 4095) / 8;
        end
        block_open = 1'b1;
      end else begin
        check(block_open, $sformatf("tag %0d does not continue an open block", crossing_tag));
        check(int'(crossing_tag) == ((last_tag + 1) & 4095), $sformatf("tag %0d follows %0d", crossing_tag, last_tag));
      end
      last_tag = int'(crossing_tag);
      discard_allowed = 1'b0;
      if (check_data) begin
        check_crossing();
      end
    end
  end

  // Sequences
  task automatic reset_chip(input bit right_phase);
    rst_n = 1'b0;
    input_soft_reset = 1'b0;
    core_soft_reset = 1'b0;
    beat_phase = 1'b0;
    offset = -1;
    last_g = -1;
    last_tag = -1;
    #200;
    // Frame the front-end chips so that right_phase is the correct bit. The
    // first live edge comes three edges after this one, with the toggle at 0.
    @(posedge fe_clk);
    #1;
    fe_frame = int'((fe_edges + longint'(right_phase)) % 2);
    rst_n = 1'b1;
    wait (u_input.fifo_running && u_read.fifo_running);
  endtask

  task automatic run_crossings(input int count);
    repeat (2 * count) @(posedge fe_clk);
  endtask

  task automatic measure_framing(input bit phase, output int words, output int counts [8]);
    beat_phase = phase;
    run_crossings(20);
    clear_input_counts();
    counting = 1'b1;
    run_crossings(200);
    counting = 1'b0;
    words = words_counted;
    counts = framing_count;
    check(stray_framing == 0, "framing error outside a written word");
  endtask

  task automatic test_phase();
    int words [2];
    int counts [2][8];
    int right;
    int total [2];
    port_enable = 8'b1101_1111;
    calibration_words = 1'b1;
    reset_chip(1'b1);
    measure_framing(1'b0, words[0], counts[0]);
    measure_framing(1'b1, words[1], counts[1]);
    for (int p = 0; p < 2; p++) begin
      total[p] = 0;
      for (int k = 0; k < 8; k++) begin
        total[p] += counts[p][k];
      end
      $display("phase %0d: %0d words, framing errors per port %p", p, words[p], counts[p]);
    end
    right = (total[0] == 0) ? 0 : 1;
    check(right == 1, "the bench framed the chips for phase 1");
    check(words[0] > 190 && words[1] > 190, "too few words counted");
    for (int k = 0; k < 8; k++) begin
      if (port_enable[k]) begin
        check(counts[1 - right][k] == words[1 - right], $sformatf("port %0d: wrong phase gave %0d errors in %0d words", k + 1, counts[1 - right][k], words[1 - right]));
        check(counts[right][k] == (broken ? 1 : 0), $sformatf("port %0d: right phase gave %0d errors", k + 1, counts[right][k]));
      end else begin
        check(counts[0][k] == 0 && counts[1][k] == 0, $sformatf("disabled port %0d counted framing errors", k + 1));
      end
    end
    beat_phase = right[0];
    run_crossings(40);
    check_data = 1'b1;
    offset = -1;
    crossings_read = 0;
    run_crossings(200);
    check(offset >= 0, "no crossing matched the words sent");
    check(crossings_read > 180, $sformatf("only %0d crossings read", crossings_read));
  endtask

  task automatic test_traffic();
    int backlog_reads;
    reset_chip(1'b0);
    check_data = 1'b1;
    clear_input_counts();
    counting = 1'b1;
    run_crossings(200);

    // Hold the core for 2 us, then time the reads of the backlog
    core_stopped = 1'b1;
    #2000;
    core_stopped = 1'b0;
    repeat (3) @(posedge crossing_valid);
    @(negedge core_clk);
    last_valid_cycle = 0;
    measuring = 1'b1;
    backlog_reads = crossings_read + 60;
    wait (crossings_read >= backlog_reads);
    measuring = 1'b0;
    $display("FIGURE crossing_cycles %0.3f", real'(interval_sum) / real'(interval_count));
    check(interval_count >= 59, "too few reads timed");
    check(interval_other == 0, $sformatf("%0d of %0d backlog reads not 3 cycles apart", interval_other, interval_count));
    check(interval_sum == (broken ? 2 : 3) * interval_count, "backlog reads not every third cycle");
    run_crossings(200);
    counting = 1'b0;
    check(offset == first_tag_g % 4096, $sformatf("tag 0 was crossing %0d, expected %0d", offset, first_tag_g % 4096));
    check(words_counted > 300, "too few words written");
    check(stray_framing == 0 && framing_count.sum() == 0, "framing errors in the right phase");
    check(busy_count.sum() == 0, "busy drops without a full FIFO");
    check(missing_blocks == 0, $sformatf("%0d blocks missing", missing_blocks));
    check(crossings_read > 400, $sformatf("only %0d crossings read", crossings_read));
  endtask

  task automatic test_full();
    int enabled_ports;
    port_enable = 8'b1111_0111;
    reset_chip(1'b0);
    check_data = 1'b1;
    clear_input_counts();
    missing_blocks = 0;

    // A slow core reads one crossing per 90 ns, so the FIFOs fill and stay
    // within one block of full, then the normal core drains them.
    core_half_ns = 15.0;
    #14000;
    core_half_ns = 3.75;
    wait (u_read.write_pointer_q == u_read.read_pointer_q);
    run_crossings(100);
    $display("busy drops per port %p, missing blocks %0d, drops with room under 8: %0d", busy_count, missing_blocks, near_full_drops);
    check(missing_blocks > 4, "the FIFOs never dropped a block");
    check(near_full_drops > 0, "no block was dropped with the FIFOs nearly full");
    enabled_ports = 0;
    for (int k = 0; k < 8; k++) begin
      if (port_enable[k]) begin
        enabled_ports++;
        check(busy_count[k] == missing_blocks + (broken ? 1 : 0), $sformatf("port %0d: %0d busy drops for %0d missing blocks", k + 1, busy_count[k], missing_blocks));
      end else begin
        check(busy_count[k] == 0, $sformatf("disabled port %0d counted busy drops", k + 1));
      end
    end
    check(enabled_ports == 7, "port mask");
  endtask

  task automatic soft_reset_pulse(input bit core_side, input real length_ns);
    longint g_at_reset;
    // Start between core edges, so that no crossing is taken in the same step
    @(negedge core_clk);
    g_at_reset = fe_g;
    flush_seen = 1'b0;
    if (core_side) begin
      core_soft_reset = 1'b1;
      g_floor = g_at_reset;
      first_tag_after = -1;
    end else begin
      input_soft_reset = 1'b1;
    end
    #(length_ns);
    core_soft_reset = 1'b0;
    input_soft_reset = 1'b0;

    // Crossings read before the flush are old and may still be delivered
    if (!core_side) begin
      wait (crossing_flush);
      g_floor = g_at_reset;
      first_tag_after = -1;
    end
    crossings_read = 0;
    run_crossings(150);
    check(crossings_read > 100, $sformatf("only %0d crossings after the reset", crossings_read));
    check(first_tag_after % 8 == ((broken && core_side) ? 4 : 0), $sformatf("first tag after the reset is %0d", first_tag_after));
  endtask

  task automatic test_input_reset();
    reset_chip(1'b0);
    check_data = 1'b1;
    clear_input_counts();
    counting = 1'b1;
    run_crossings(100);
    soft_reset_pulse(1'b0, 1000.0);
    check(flush_seen != broken, "crossing_flush not seen for a long input reset");
    soft_reset_pulse(1'b0, 1.0);
    check(flush_seen, "crossing_flush not seen for a short input reset");
    counting = 1'b0;
    check(framing_count.sum() == 0 && stray_framing == 0, "framing errors around the resets");
    check(busy_count.sum() == 0, "busy drops around the resets");
    check(missing_blocks == 0, "blocks missing outside the resets");
  endtask

  task automatic test_core_reset();
    reset_chip(1'b0);
    check_data = 1'b1;
    clear_input_counts();
    run_crossings(100);
    soft_reset_pulse(1'b1, 1000.0);
    soft_reset_pulse(1'b1, 1.0);
    check(busy_count.sum() == 0, "busy drops around the resets");
    check(missing_blocks == 0, "blocks missing outside the resets");
  endtask

  task automatic test_chip_reset();
    longint g_at_reset;
    reset_chip(1'b0);
    check_data = 1'b1;
    run_crossings(150);

    // rst_n mid-traffic, framed for phase 0 again
    g_at_reset = fe_g;
    g_floor = g_at_reset;
    first_tag_after = -1;
    crossings_read = 0;
    reset_chip(1'b0);
    run_crossings(200);
    check(first_tag_after % 8 == 0 && first_tag_after < 64, $sformatf("first tag after rst_n is %0d", first_tag_after));
    check(offset == (first_tag_g + (broken ? 1 : 0)) % 4096, $sformatf("tag 0 was crossing %0d, expected %0d", offset, first_tag_g % 4096));
    check(crossings_read > 150, $sformatf("only %0d crossings after rst_n", crossings_read));
  endtask

  initial begin
    #500000;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "traffic";
    end
    broken = $test$plusargs("break");
    case (test)
      "phase": test_phase();
      "traffic": test_traffic();
      "full": test_full();
      "input_reset": test_input_reset();
      "core_reset": test_core_reset();
      "chip_reset": test_chip_reset();
      default: check(1'b0, {"unknown test ", test});
    endcase
    $display("%s: %0d errors", test, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
