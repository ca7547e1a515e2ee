// Unit bench of nacalar_boundary
`timescale 1ns / 1ps
module boundary_tb;
  import core_ref_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        crossing_valid = 1'b0;
  logic [11:0] crossing_tag = '0;
  logic [95:0] crossing_words = '0;
  logic        crossing_flush = 1'b0;
  logic [4:0]  width_limit = 5'd16;
  logic        cluster_valid;
  logic [9:0]  cluster_tag;
  logic [3:0]  bottom_valid;
  logic [39:0] bottom_centre;
  logic [3:0]  top_valid;
  logic [39:0] top_centre;
  logic [3:0]  wide_drop_count;

  nacalar_boundary dut (.*);

  always #3.75 clk = ~clk;

  typedef struct {
    cluster_t slots[8];
    int drops;
    int tag;
  } expect_t;

  expect_t expected[$];
  int crossings_checked = 0;

  // Output check against the model
  always @(posedge clk) begin
    if (rst_n && cluster_valid) begin
      expect_t e;
      if (expected.size() == 0) begin
        check(0, "cluster_valid without a crossing");
      end else begin
        e = expected.pop_front();
        check(cluster_tag == 10'(e.tag), $sformatf("tag %0d got %0d", e.tag, cluster_tag));
        check(wide_drop_count == 4'(e.drops),
              $sformatf("tag %0d drops %0d got %0d", e.tag, e.drops, wide_drop_count));
        for (int s = 0; s < 4; s++) begin
          check(bottom_valid[s] == e.slots[s].valid,
                $sformatf("tag %0d bottom %0d valid %0d", e.tag, s, e.slots[s].valid));
          check(top_valid[s] == e.slots[4 + s].valid,
                $sformatf("tag %0d top %0d valid %0d", e.tag, s, e.slots[4 + s].valid));
          if (e.slots[s].valid) begin
            check(bottom_centre[10*s +: 10] == 10'(e.slots[s].centre),
                  $sformatf("tag %0d bottom %0d centre %0d got %0d", e.tag, s,
                            e.slots[s].centre, bottom_centre[10*s +: 10]));
          end
          if (e.slots[4 + s].valid) begin
            check(top_centre[10*s +: 10] == 10'(e.slots[4 + s].centre),
                  $sformatf("tag %0d top %0d centre %0d got %0d", e.tag, s,
                            e.slots[4 + s].centre, top_centre[10*s +: 10]));
          end
        end
        crossings_checked++;
      end
    end else if (rst_n) begin
      check(wide_drop_count == 4'd0, "wide_drop_count outside a crossing");
      check(bottom_valid == 4'd0 && top_valid == 4'd0, "slot valid outside a crossing");
    end
  end

  int tag = 0;

  // One crossing every third cycle, as the FIFO read gives them
  task automatic send(input bit [95:0] words, input int limit, input bit flush = 1'b0);
    expect_t e;
    @(negedge clk);
    crossing_valid = 1'b1;
    crossing_tag = 12'(tag);
    crossing_words = words;
    width_limit = 5'(limit);
    crossing_flush = flush;
    if (!flush) begin
      boundary(words, limit, e.slots, e.drops);
      e.tag = tag;
      expected.push_back(e);
    end
    tag++;
    @(negedge clk);
    crossing_valid = 1'b0;
    crossing_flush = 1'b0;
    @(negedge clk);
  endtask

  function automatic bit [95:0] cluster_at(input int port, input int address, input int width);
    bit [95:0] words;
    words = '0;
    words[12*(port - 1) +: 12] = cluster_word(1, address, width);
    return words;
  endfunction

  cluster_t slots[8];
  int drops;
  bit [95:0] words;

  initial begin
    if ($test$plusargs("wrong")) begin
      wrong = 1;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Interface example: strip 127 of chip 1 and strips 0 to 2 of chip 2
    words = cluster_at(1, 254, 0) | cluster_at(2, 2, 2);
    boundary(words, 16, slots, drops);
    check(!slots[0].valid && slots[1].valid && slots[1].centre == (wrong ? 256 : 257)
          && slots[1].width == 4, "model: interface example");
    send(words, 16);
    send(words, 4);
    boundary(words, 3, slots, drops);
    check(!slots[1].valid && drops == 1, "model: example above the limit");
    send(words, 3);

    // Same on the top sensor and on the other chip boundaries
    send(cluster_at(5, 254, 0) | cluster_at(6, 2, 2), 16);
    send(cluster_at(2, 254, 0) | cluster_at(3, 2, 2), 16);
    send(cluster_at(7, 254, 0) | cluster_at(8, 2, 2), 16);

    // Half-strip 255 stays in the lower segment, 256 goes up
    words = cluster_at(1, 254, 0) | cluster_at(2, 0, 0);
    boundary(words, 16, slots, drops);
    check(slots[0].valid && slots[0].centre == 255 && slots[0].width == 2 && !slots[1].valid,
          "model: merged centre 255");
    send(words, 16);
    words = cluster_at(1, 254, 0) | cluster_at(2, 1, 1);
    boundary(words, 16, slots, drops);
    check(!slots[0].valid && slots[1].valid && slots[1].centre == 256 && slots[1].width == 3,
          "model: merged centre 256");
    send(words, 16);
    send(cluster_at(7, 254, 0) | cluster_at(8, 0, 0), 16);
    send(cluster_at(7, 254, 0) | cluster_at(8, 1, 1), 16);
    send(cluster_at(3, 255, 1) | cluster_at(4, 0, 0), 16);
    send(cluster_at(1, 255, 0) | cluster_at(2, 0, 0), 16);

    // Edges that do not meet
    send(cluster_at(1, 253, 0) | cluster_at(2, 0, 0), 16);
    send(cluster_at(1, 254, 0) | cluster_at(2, 2, 0), 16);
    send(cluster_at(1, 254, 0) | cluster_at(3, 0, 0), 16);
    send(cluster_at(4, 254, 0) | cluster_at(5, 0, 0), 16);

    // Widest merge (16 strips) at and above the limit
    words = cluster_at(2, 247, 7) | cluster_at(3, 7, 7);
    boundary(words, 16, slots, drops);
    check(slots[1].valid && slots[1].width == 16 && slots[1].centre == 511 && !slots[2].valid,
          "model: widest merge");
    send(words, 16);
    send(words, 15);
    // Unmerged width limit and a full count of drops
    send(cluster_at(3, 100, 7), 8);
    send(cluster_at(3, 100, 7), 7);
    words = '0;
    for (int port = 1; port <= 8; port++) begin
      words |= cluster_at(port, 60, 3);
    end
    boundary(words, 3, slots, drops);
    check(drops == 8, "model: eight drops");
    send(words, 3);
    send(words, 0);
    send(words, 4);

    // Flush discards the crossing
    send(cluster_at(1, 10, 0), 16, 1'b1);
    send('0, 16);

    // Random crossings, with addresses drawn near the chip edges
    for (int n = 0; n < 3000; n++) begin
      words = '0;
      for (int port = 1; port <= 8; port++) begin
        int address;
        int width;
        width = $urandom_range(0, 7);
        case ($urandom_range(0, 3))
          0: address = $urandom_range(0, 255);
          1: address = $urandom_range(240, 255);
          default: address = $urandom_range(0, 15);
        endcase
        if ($urandom_range(0, 4) != 0) begin
          words |= cluster_at(port, address, width);
        end
      end
      send(words, $urandom_range(0, 18), $urandom_range(0, 40) == 0);
    end

    repeat (6) @(negedge clk);
    check(expected.size() == 0, "crossings left unchecked");
    if (errors == 0 && crossings_checked > 2500) begin
      $display("boundary_tb: %0d crossings checked", crossings_checked);
      $display("PASS");
      $finish;
    end else begin
      $display("boundary_tb: %0d errors", errors);
      $fatal(1, "FAIL");
    end
  end

endmodule
