// Unit bench of the four nacalar_correlator instances
`timescale 1ns / 1ps
module correlator_tb;
  import core_ref_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cluster_valid = 1'b0;
  logic [9:0]  cluster_tag = '0;
  logic [3:0]  bottom_valid = '0;
  logic [39:0] bottom_centre = '0;
  logic [3:0]  top_valid = '0;
  logic [39:0] top_centre = '0;
  logic        crossing_flush = 1'b0;
  logic [7:0]  offset [4];
  logic [2:0]  window [4];
  logic        stub_crossing_valid [4];
  logic [9:0]  stub_tag [4];
  logic        stub_valid [4];
  logic [15:0] stub [4];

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
      .stub                (stub[s])
    );
  end

  always #3.75 clk = ~clk;

  typedef struct {
    stub_t stubs[4];
    int tag;
  } expect_t;

  expect_t expected[$];
  int crossings_checked = 0;
  int stubs_seen = 0;

  always @(posedge clk) begin
    if (rst_n && stub_crossing_valid[0]) begin
      expect_t e;
      if (expected.size() == 0) begin
        check(0, "stub_crossing_valid without a crossing");
      end else begin
        e = expected.pop_front();
        for (int s = 0; s < 4; s++) begin
          check(stub_crossing_valid[s] && stub_tag[s] == 10'(e.tag),
                $sformatf("tag %0d segment %0d crossing", e.tag, s));
          check(stub_valid[s] == e.stubs[s].valid,
                $sformatf("tag %0d segment %0d stub_valid %0d", e.tag, s, e.stubs[s].valid));
          if (e.stubs[s].valid) begin
            stubs_seen++;
            check(stub[s] == e.stubs[s].word,
                  $sformatf("tag %0d segment %0d stub %h got %h", e.tag, s, e.stubs[s].word, stub[s]));
          end
        end
        crossings_checked++;
      end
    end else if (rst_n) begin
      for (int s = 0; s < 4; s++) begin
        check(!stub_crossing_valid[s] && !stub_valid[s], "valid outside a crossing");
      end
    end
  end

  int tag = 0;

  // Slots 0 to 3 bottom, 4 to 7 top; offsets and windows change with every crossing
  task automatic send(input cluster_t slots[8], input int offsets[4], input int windows[4],
                      input bit flush = 1'b0);
    expect_t e;
    @(negedge clk);
    cluster_valid = 1'b1;
    cluster_tag = 10'(tag);
    crossing_flush = flush;
    for (int s = 0; s < 4; s++) begin
      bottom_valid[s] = slots[s].valid;
      bottom_centre[10*s +: 10] = 10'(slots[s].centre);
      top_valid[s] = slots[4 + s].valid;
      top_centre[10*s +: 10] = 10'(slots[4 + s].centre);
      offset[s] = 8'(offsets[s]);
      window[s] = 3'(windows[s]);
    end
    if (!flush) begin
      for (int s = 0; s < 4; s++) begin
        e.stubs[s] = correlate(s, slots, offsets[s], windows[s], tag);
      end
      e.tag = tag;
      expected.push_back(e);
    end
    tag++;
    @(negedge clk);
    cluster_valid = 1'b0;
    crossing_flush = 1'b0;
    bottom_valid = '0;
    top_valid = '0;
    @(negedge clk);
  endtask

  cluster_t slots[8];
  int offsets[4];
  int windows[4];
  stub_t result;

  task automatic clear_slots();
    for (int p = 0; p < 8; p++) begin
      slots[p].valid = 0;
      slots[p].centre = 0;
      slots[p].width = 1;
    end
  endtask

  task automatic set_slot(input int p, input int centre);
    slots[p].valid = 1;
    slots[p].centre = centre;
  endtask

  initial begin
    if ($test$plusargs("wrong")) begin
      wrong = 1;
    end
    for (int s = 0; s < 4; s++) begin
      offsets[s] = 0;
      windows[s] = 7;
      offset[s] = '0;
      window[s] = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Bends -4 and +4 in two top segments: the lower segment and negative bend win
    clear_slots();
    set_slot(1, 258);
    set_slot(4, 254);
    set_slot(5, 262);
    result = correlate(1, slots, 0, 7, 5);
    check(result.valid && result.bend == (wrong ? 4 : -4)
          && result.word == {3'd5, 9'd129, 4'b1100}, "model: tie of -4 and +4 below");
    send(slots, offsets, windows);
    clear_slots();
    set_slot(1, 510);
    set_slot(5, 506);
    set_slot(6, 514);
    result = correlate(1, slots, 0, 7, 0);
    check(result.valid && result.bend == -4, "model: tie of -4 and +4 above");
    send(slots, offsets, windows);
    // Same ties with a smaller bend elsewhere, which must win
    set_slot(7, 769);
    set_slot(2, 770);
    send(slots, offsets, windows);

    // Windows: exactly at the window kept, one beyond dropped, window 0 exact only
    for (int w = 0; w <= 7; w++) begin
      for (int bend = -9; bend <= 9; bend++) begin
        clear_slots();
        set_slot(2, 600);
        set_slot(6, 600 + bend);
        windows[2] = w;
        result = correlate(2, slots, 0, w, tag);
        check(result.valid == (bend >= -w && bend <= w), "model: window");
        send(slots, offsets, windows);
      end
    end
    windows[2] = 7;

    // Offsets of both signs and at their limits
    for (int o = -128; o <= 127; o += 17) begin
      for (int bend = -8; bend <= 8; bend += 4) begin
        clear_slots();
        set_slot(1, 384);
        set_slot(5, 384 + o + bend);
        offsets[1] = o;
        send(slots, offsets, windows);
      end
    end
    clear_slots();
    set_slot(1, 400);
    set_slot(4, 400 - 128 - 7);
    offsets[1] = -128;
    result = correlate(1, slots, -128, 7, tag);
    check(result.valid && result.bend == -7, "model: offset -128");
    send(slots, offsets, windows);
    set_slot(4, 400 - 128 - 8);
    send(slots, offsets, windows);
    offsets[1] = 0;

    // Edge segments see only their existing neighbours
    clear_slots();
    set_slot(0, 2);
    set_slot(7, 2 + 768);
    set_slot(4, 9);
    send(slots, offsets, windows);
    clear_slots();
    set_slot(3, 1000);
    set_slot(4, 1000 - 768);
    set_slot(7, 993);
    send(slots, offsets, windows);

    // Flush discards the crossing
    clear_slots();
    set_slot(0, 100);
    set_slot(4, 100);
    send(slots, offsets, windows, 1'b1);

    // Random crossings with centres close together so that windows matter
    for (int n = 0; n < 4000; n++) begin
      int base;
      clear_slots();
      base = $urandom_range(0, 1023);
      for (int p = 0; p < 8; p++) begin
        int centre;
        centre = base + $urandom_range(0, 12) - 6;
        if (centre >= 0 && centre <= 1023 && $urandom_range(0, 2) != 0) begin
          set_slot(4*(p / 4) + centre / 256, centre);
        end
      end
      for (int s = 0; s < 4; s++) begin
        offsets[s] = $urandom_range(0, 7) == 0 ? $urandom_range(0, 255) - 128 : $urandom_range(0, 6) - 3;
        windows[s] = $urandom_range(0, 7);
      end
      send(slots, offsets, windows, $urandom_range(0, 50) == 0);
    end

    repeat (6) @(negedge clk);
    check(expected.size() == 0, "crossings left unchecked");
    check(stubs_seen > 1000, $sformatf("only %0d stubs", stubs_seen));
    if (errors == 0) begin
      $display("correlator_tb: %0d crossings, %0d stubs checked", crossings_checked, stubs_seen);
      $display("PASS");
      $finish;
    end else begin
      $display("correlator_tb: %0d errors", errors);
      $fatal(1, "FAIL");
    end
  end

endmodule
