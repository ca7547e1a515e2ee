`timescale 1ns/1ps
// Directed cases of the reference model, with answers worked out by hand
module model_test;
  import nacalar_model_pkg::*;

  int failures = 0;
  int checks = 0;
  bit break_one = 0;

  task automatic expect_value(string what, longint seen, longint wanted);
    checks++;
    if (break_one && checks == 1)
      wanted = wanted + 1;
    if (seen != wanted) begin
      failures++;
      $display("MISS %s: model gives %0h, expected %0h", what, seen, wanted);
    end
  endtask

  function automatic void clear_words(output logic [11:0] words [PORTS]);
    foreach (words[i])
      words[i] = 12'h000;
  endfunction

  initial begin
    config_t configuration;
    logic [11:0] words [PORTS];
    boundary_t clusters;
    crossing_result_t crossing;
    break_one = $test$plusargs("break");
    configuration = reset_config();

    // merge example: strip 127 of chip 1 with strips 0 to 2 of chip 2
    clear_words(words);
    words[0] = cluster_word(254, 0);
    words[1] = cluster_word(2, 2);
    words[5] = cluster_word(2, 0);
    clusters = boundary(words, configuration);
    expect_value("merge, segment 1 empty", clusters.bottom[0].valid, 0);
    expect_value("merge, segment 2 valid", clusters.bottom[1].valid, 1);
    expect_value("merge, centre", clusters.bottom[1].centre, 257);
    expect_value("merge, width", clusters.bottom[1].width, 4);
    crossing = process_crossing(0, words, configuration);
    expect_value("merge, stub of segment 2", crossing.stub[1].word, 16'h0801);
    expect_value("merge, no stub in segment 1", crossing.stub[0].valid, 0);

    // half-strip 255 stays in segment 1
    clear_words(words);
    words[0] = cluster_word(254, 0);
    words[1] = cluster_word(0, 0);
    words[4] = cluster_word(254, 0);
    clusters = boundary(words, configuration);
    expect_value("255, centre", clusters.bottom[0].centre, 255);
    expect_value("255, width", clusters.bottom[0].width, 2);
    expect_value("255, segment 2 empty", clusters.bottom[1].valid, 0);
    crossing = process_crossing(0, words, configuration);
    expect_value("255, stub", crossing.stub[0].word, 16'h07FF);

    // half-strip 256 goes to segment 2
    words[1] = cluster_word(1, 1);
    clusters = boundary(words, configuration);
    expect_value("256, segment 1 empty", clusters.bottom[0].valid, 0);
    expect_value("256, centre", clusters.bottom[1].centre, 256);
    expect_value("256, width", clusters.bottom[1].width, 3);
    crossing = process_crossing(0, words, configuration);
    expect_value("256, stub", crossing.stub[1].word, 16'h080E);
    expect_value("256, no stub in segment 1", crossing.stub[0].valid, 0);

    // tie -4 and +4 between segments 1 and 2 goes to the lower one
    clear_words(words);
    words[1] = cluster_word(2, 0);
    words[4] = cluster_word(254, 0);
    words[5] = cluster_word(6, 0);
    crossing = process_crossing(3, words, configuration);
    expect_value("tie 1/2, bend", crossing.stub[1].bend, -4);
    expect_value("tie 1/2, stub", crossing.stub[1].word, 16'h681C);

    // tie -4 and +4 between segments 2 and 3
    clear_words(words);
    words[1] = cluster_word(254, 0);
    words[5] = cluster_word(250, 0);
    words[6] = cluster_word(2, 0);
    crossing = process_crossing(13, words, configuration);
    expect_value("tie 2/3, stub", crossing.stub[1].word, 16'hAFFC);

    // edge segments: segment 1 never sees segment 4, segment 4 sees segment 3
    clear_words(words);
    words[0] = cluster_word(2, 0);
    words[7] = cluster_word(252, 0);
    words[3] = cluster_word(4, 0);
    words[6] = cluster_word(254, 0);
    crossing = process_crossing(7, words, configuration);
    expect_value("segment 1 against segment 4", crossing.stub[0].valid, 0);
    expect_value("segment 4 against segment 3", crossing.stub[3].word, 16'hF82A);

    // offset and window of region 3
    configuration.region[2] = region_value(-3, 2);
    clear_words(words);
    words[2] = cluster_word(100, 0);
    words[6] = cluster_word(99, 1);
    crossing = process_crossing(0, words, configuration);
    expect_value("bend at the window", crossing.stub[2].word, 16'h1322);
    words[6] = cluster_word(100, 0);
    crossing = process_crossing(0, words, configuration);
    expect_value("bend beyond the window", crossing.stub[2].valid, 0);
    expect_value("region read back", configuration.region[2], 16'hFD02);
    configuration = reset_config();

    // width limit at 4 strips, merged and single clusters
    configuration.width_limit = 16'd4;
    clear_words(words);
    words[0] = cluster_word(254, 0);
    words[1] = cluster_word(2, 2);
    words[2] = cluster_word(20, 3);
    words[4] = cluster_word(254, 0);
    words[5] = cluster_word(3, 3);
    words[6] = cluster_word(20, 4);
    clusters = boundary(words, configuration);
    expect_value("merged 4 strips kept", clusters.bottom[1].valid, 1);
    expect_value("single 4 strips kept", clusters.bottom[2].valid, 1);
    expect_value("merged 5 strips dropped", clusters.top[1].valid, 0);
    expect_value("merged 5 strips not in segment 1", clusters.top[0].valid, 0);
    expect_value("single 5 strips dropped", clusters.top[2].valid, 0);
    expect_value("wide drops", clusters.wide_drop, 2);
    configuration = reset_config();

    // port mask
    configuration.control = 16'h00FD;
    clear_words(words);
    words[1] = cluster_word(2, 0);
    words[5] = cluster_word(2, 0);
    crossing = process_crossing(0, words, configuration);
    expect_value("disabled port gives no stub", crossing.stub[1].valid, 0);
    configuration = reset_config();

    // selection of twelve out of thirteen candidates
    begin
      block_model block;
      block_result_t result;
      int bends [13] = '{3, -1, 1, 0, 2, -2, 1, -1, 0, 0, 3, -3, 5};
      int order [12] = '{3, 8, 9, 1, 2, 6, 7, 4, 5, 0, 10, 11};
      block = new(37);
      for (int c = 0; c < 4; c++) begin
        crossing_result_t stubs;
        for (int s = 0; s < SEGMENTS; s++) begin
          int slot_number;
          slot_number = 4 * c + s;
          stubs.stub[s].valid = slot_number < 13;
          stubs.stub[s].bend = slot_number < 13 ? bends[slot_number] : 0;
          stubs.stub[s].word = 16'(slot_number << 4) | 16'(stubs.stub[s].bend & 15);
        end
        block.add(stubs);
      end
      result = block.finish();
      expect_value("thirteen, header", result.words[0], {7'd37, 1'b1, 4'd12, 4'b1000});
      expect_value("thirteen, words", result.words.size(), 13);
      expect_value("thirteen, candidate loss", result.candidate_loss, 1);
      for (int i = 0; i < 12; i++)
        expect_value($sformatf("thirteen, place %0d", i), result.words[i + 1] >> 4, order[i]);
    end

    // twelve candidates are not truncated
    begin
      block_model block;
      block_result_t result;
      crossing_result_t stubs;
      block = new(200);
      for (int s = 0; s < SEGMENTS; s++) begin
        stubs.stub[s].valid = 1;
        stubs.stub[s].bend = s;
        stubs.stub[s].word = 16'(s);
      end
      for (int c = 0; c < 3; c++)
        block.add(stubs);
      result = block.finish();
      expect_value("twelve, header", result.words[0], {7'd72, 1'b0, 4'd12, 4'b1000});
      expect_value("twelve, candidate loss", result.candidate_loss, 0);
    end

    // no free slot beyond CANDIDATES
    begin
      block_model block;
      block_result_t result;
      crossing_result_t stubs;
      block = new(0);
      for (int s = 0; s < SEGMENTS; s++) begin
        stubs.stub[s].valid = 1;
        stubs.stub[s].bend = 0;
        stubs.stub[s].word = 16'h0;
      end
      for (int c = 0; c < 9; c++)
        block.add(stubs);
      result = block.finish();
      expect_value("slots, lost", result.lost, 4);
      expect_value("slots, candidate loss", result.candidate_loss, 24);
      expect_value("slots, truncated", result.truncated, 1);
    end

    // empty block
    begin
      logic [11:0] block_words [BLOCK_CROSSINGS][PORTS];
      block_result_t result;
      int wide_drop;
      foreach (block_words[c, p])
        block_words[c][p] = 12'h000;
      result = process_block(8 * 130, block_words, configuration, wide_drop);
      expect_value("empty block, header", result.words[0], 16'h0408);
      expect_value("empty block, words", result.words.size(), 1);
    end

    // registers, counters, clear and resets
    begin
      register_model registers;
      registers = new();
      expect_value("control reset", registers.read(ADDRESS_CONTROL), 16'h00FF);
      expect_value("region reset", registers.read(8'h05), 16'h0007);
      registers.write(ADDRESS_WIDTH_LIMIT, 16'hFFFF);
      expect_value("width limit bits", registers.read(ADDRESS_WIDTH_LIMIT), 16'h001F);
      registers.write(8'h03, 16'hFFFF);
      expect_value("region bits", registers.read(8'h03), 16'hFF07);
      registers.write(ADDRESS_CONTROL, 16'hF0FE);
      expect_value("control bits", registers.read(ADDRESS_CONTROL), 16'h00FE);
      expect_value("unknown address", registers.owns(8'h24), 0);
      expect_value("counter owned", registers.owns(8'h23), 1);
      registers.count(COUNTER_WIDE_DROP, 65530);
      registers.count(COUNTER_WIDE_DROP, 10);
      expect_value("saturation", registers.read(ADDRESS_WIDE_DROP), 16'hFFFF);
      registers.write(ADDRESS_WIDE_DROP, 16'h1234);
      expect_value("counter is read only", registers.read(ADDRESS_WIDE_DROP), 16'hFFFF);
      registers.count(COUNTER_FRAMING + 2, 5);
      registers.write(ADDRESS_CONTROL, 16'h08FE);
      expect_value("clear", registers.read(ADDRESS_WIDE_DROP), 0);
      registers.count(COUNTER_FRAMING + 2, 5);
      expect_value("held at zero", registers.read(ADDRESS_FRAMING + 2), 0);
      registers.write(ADDRESS_CONTROL, 16'h00FE);
      registers.count(COUNTER_FRAMING + 2, 5);
      registers.count(COUNTER_TRUNCATED, 3);
      registers.reset(RESET_INPUT);
      expect_value("input reset clears framing", registers.read(ADDRESS_FRAMING + 2), 0);
      expect_value("input reset keeps core counters", registers.read(ADDRESS_TRUNCATED), 3);
      expect_value("input reset keeps configuration", registers.read(8'h03), 16'hFF07);
      registers.reset(RESET_CORE);
      expect_value("core reset clears core counters", registers.read(ADDRESS_TRUNCATED), 0);
      expect_value("core reset keeps configuration", registers.read(ADDRESS_CONTROL), 16'h00FE);
      registers.write(ADDRESS_CONTROL, 16'h04FE);
      registers.count(COUNTER_OUTPUT_ABORT, 1);
      expect_value("no count in core reset", registers.read(ADDRESS_OUTPUT_ABORT), 0);
      registers.reset(RESET_CHIP);
      expect_value("chip reset", registers.read(8'h03), 16'h0007);

      // FIFO admission and busy violations on enabled ports
      begin
        fifo_model fifo;
        fifo = new();
        registers.write(ADDRESS_CONTROL, 16'h007F);
        fifo.enable = 8'h7F;
        fifo.occupancy = 248;
        expect_value("room for a block", fifo.block_start(registers), 1);
        expect_value("no room", fifo.block_start(registers), 0);
        expect_value("busy of an enabled port", registers.read(ADDRESS_BUSY), 8);
        expect_value("busy of a disabled port", registers.read(ADDRESS_BUSY + 7), 0);
      end

      // output buffer admission
      begin
        buffer_model buffer;
        block_result_t full;
        full.truncated = 1;
        for (int i = 0; i < 13; i++)
          full.words.push_back(16'h0);
        buffer = new();
        buffer.occupancy = 243;
        expect_value("buffer takes 13 words", buffer.block_in(full, registers), 1);
        buffer.occupancy = 244;
        expect_value("buffer aborts", buffer.block_in(full, registers), 0);
        expect_value("output abort", registers.read(ADDRESS_OUTPUT_ABORT), 1);
        expect_value("truncated blocks", registers.read(ADDRESS_TRUNCATED), 1);
      end
    end

    // TAP: IDCODE after Test-Logic-Reset, least significant bit first
    begin
      tap_model tap;
      logic [31:0] seen;
      tap = new();
      tap.clock(0, 0);
      tap.clock(1, 0);
      tap.clock(0, 0);
      tap.clock(0, 0);
      for (int i = 0; i < 32; i++) begin
        seen[i] = tap.tdo();
        tap.clock(i == 31, 0);
      end
      expect_value("IDCODE", seen, 32'h1C1C0001);
      expect_value("tdo outside shift", tap.tdo(), 0);

      // instruction capture and BYPASS
      tap.clock(1, 0);
      tap.clock(1, 0);
      tap.clock(1, 0);
      tap.clock(0, 0);
      tap.clock(0, 0);
      for (int i = 0; i < 4; i++) begin
        seen[i] = tap.tdo();
        tap.clock(i == 3, 1);
      end
      expect_value("instruction capture", seen[3:0], 4'b0001);
      tap.clock(1, 0);
      expect_value("BYPASS loaded", tap.instruction, INSTRUCTION_BYPASS);
      tap.clock(1, 0);
      tap.clock(0, 0);
      tap.clock(0, 0);
      for (int i = 0; i < 4; i++) begin
        seen[i] = tap.tdo();
        tap.clock(0, i[0]);
      end
      expect_value("BYPASS", seen[3:0], 4'b0100);
      for (int i = 0; i < 5; i++)
        tap.clock(1, 0);
      expect_value("reset selects IDCODE", tap.instruction, INSTRUCTION_IDCODE);
    end

    if (failures == 0)
      $display("MODEL PASS (%0d checks)", checks);
    else
      $display("MODEL FAIL (%0d of %0d checks)", failures, checks);
    $finish;
  end
endmodule
