// Unit bench of nacalar_collector
`timescale 1ns / 1ps
module collector_tb #(
  parameter int CANDIDATES = 32
);
  import core_ref_pkg::*;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     stub_crossing_valid = 1'b0;
  logic [9:0]               stub_tag = '0;
  logic [3:0]               stub_valid = '0;
  logic [63:0]              stubs = '0;
  logic                     crossing_flush = 1'b0;
  logic                     block_valid;
  logic [6:0]               block_number;
  logic [5:0]               block_lost;
  logic [CANDIDATES-1:0]    slot_valid;
  logic [CANDIDATES*16-1:0] slot_stubs;

  nacalar_collector #(.CANDIDATES(CANDIDATES)) dut (.*);

  always #3.75 clk = ~clk;

  typedef struct {
    bit [15:0] stubs[$];
    int block;
  } block_t;

  block_t expected[$];
  bit [15:0] open_stubs[$];
  int blocks_checked = 0;
  int blocks_with_loss = 0;

  // Closed blocks against the model
  always @(posedge clk) begin
    if (rst_n && block_valid) begin
      block_t e;
      if (expected.size() == 0) begin
        check(0, "block_valid without a closed block");
      end else begin
        int kept;
        int lost;
        e = expected.pop_front();
        kept = e.stubs.size() < CANDIDATES ? e.stubs.size() : CANDIDATES;
        lost = e.stubs.size() - kept;
        if (lost != 0) begin
          blocks_with_loss++;
        end
        check(block_number == 7'(e.block), $sformatf("block %0d got %0d", e.block, block_number));
        check(block_lost == 6'(lost), $sformatf("block %0d lost %0d got %0d", e.block, lost, block_lost));
        for (int j = 0; j < CANDIDATES; j++) begin
          check(slot_valid[j] == (j < kept), $sformatf("block %0d slot %0d valid", e.block, j));
          if (j < kept) begin
            check(slot_stubs[16*j +: 16] == e.stubs[j],
                  $sformatf("block %0d slot %0d stub %h got %h", e.block, j, e.stubs[j],
                            slot_stubs[16*j +: 16]));
          end
        end
        blocks_checked++;
      end
    end
  end

  int tag = 0;

  // One crossing; flush_now drops it and the open block with it
  task automatic send(input bit [3:0] valid, input int gap = 2, input bit flush_now = 1'b0);
    @(negedge clk);
    stub_crossing_valid = 1'b1;
    stub_tag = 10'(tag);
    stub_valid = valid;
    crossing_flush = flush_now;
    for (int s = 0; s < 4; s++) begin
      stubs[16*s +: 16] = 16'($urandom);
    end
    if (flush_now) begin
      open_stubs = {};
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (valid[s]) begin
          open_stubs.push_back(stubs[16*s +: 16]);
        end
      end
      if (tag % 8 == 7) begin
        block_t b;
        b.stubs = open_stubs;
        b.block = (tag / 8) % 128;
        expected.push_back(b);
        open_stubs = {};
      end
    end
    tag++;
    @(negedge clk);
    stub_crossing_valid = 1'b0;
    stub_valid = '0;
    crossing_flush = 1'b0;
    repeat (gap - 1) @(negedge clk);
  endtask

  // Flush between crossings for some cycles, then start again at a block boundary
  task automatic flush(input int cycles);
    @(negedge clk);
    crossing_flush = 1'b1;
    repeat (cycles) @(negedge clk);
    crossing_flush = 1'b0;
    open_stubs = {};
    tag = (tag + 7) / 8 * 8 + 8 * $urandom_range(0, 3);
  endtask

  task automatic send_block(input bit [3:0] valid);
    for (int c = 0; c < 8; c++) begin
      send(valid);
    end
  endtask

  initial begin
    if ($test$plusargs("wrong")) begin
      wrong = 1;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Full, empty and just-over-twelve blocks
    send_block(4'b1111);
    send_block(4'b0000);
    for (int c = 0; c < 8; c++) begin
      send(c < 6 ? 4'b0011 : 4'b0001);
    end
    send_block(4'b1010);

    // The wrong run expects a block that is never sent
    if (wrong) begin
      bit [15:0] extra[$];
      extra = {16'h0000};
      expected.push_back('{stubs: extra, block: 99});
    end

    // Flush in mid-block: nothing is sent for the open block, the next is whole
    send(4'b1111);
    send(4'b0101);
    flush(4);
    send_block(4'b1111);
    // Flush with the closing crossing itself
    for (int c = 0; c < 7; c++) begin
      send(4'b0001);
    end
    send(4'b1111, 2, 1'b1);
    tag = (tag + 7) / 8 * 8;
    send_block(4'b0110);
    // Flush in the cycle that shows a closed block: that block is still sent
    for (int c = 0; c < 7; c++) begin
      send(4'b0011);
    end
    send(4'b1111, 1);
    crossing_flush = 1'b1;
    @(negedge clk);
    crossing_flush = 1'b0;
    tag = (tag + 7) / 8 * 8;
    send_block(4'b1001);

    // Random blocks at every load, crossings one to four cycles apart
    for (int n = 0; n < 600; n++) begin
      int load;
      load = $urandom_range(0, 4);
      for (int c = 0; c < 8; c++) begin
        bit [3:0] valid;
        for (int s = 0; s < 4; s++) begin
          valid[s] = $urandom_range(0, 3) < load;
        end
        send(valid, n < 300 ? 3 : $urandom_range(1, 4));
      end
      if ($urandom_range(0, 30) == 0) begin
        send(4'($urandom));
        flush($urandom_range(1, 6));
      end
    end

    repeat (6) @(negedge clk);
    check(expected.size() == 0, "blocks left unchecked");
    check(CANDIDATES == 32 || blocks_with_loss > 20, $sformatf("only %0d blocks with lost stubs", blocks_with_loss));
    if (errors == 0) begin
      $display("collector_tb: CANDIDATES %0d, %0d blocks checked, %0d with lost stubs",
               CANDIDATES, blocks_checked, blocks_with_loss);
      $display("PASS");
      $finish;
    end else begin
      $display("collector_tb: %0d errors", errors);
      $fatal(1, "FAIL");
    end
  end

endmodule
