// Sorter unit bench: random blocks against a key-by-key reference, with exact latency and resets in traffic

module sorter_tb;

  parameter int CANDIDATES = 32;
  parameter int LATENCY = 5;

  localparam int KEPT = 12;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     in_valid = 1'b0;
  logic [6:0]               in_block = '0;
  logic [5:0]               in_lost = '0;
  logic [CANDIDATES-1:0]    in_slot_valid = '0;
  logic [CANDIDATES*16-1:0] in_stubs = '0;
  logic                     out_valid;
  logic [6:0]               out_block;
  logic [5:0]               out_lost;
  logic [3:0]               out_count;
  logic [5:0]               out_beyond;
  logic [12*16-1:0]         out_stubs;

  nacalar_sorter #(.CANDIDATES(CANDIDATES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_block      (in_block),
    .in_lost       (in_lost),
    .in_slot_valid (in_slot_valid),
    .in_stubs      (in_stubs),
    .out_valid     (out_valid),
    .out_block     (out_block),
    .out_lost      (out_lost),
    .out_count     (out_count),
    .out_beyond    (out_beyond),
    .out_stubs     (out_stubs)
  );

  always #5 clk = ~clk;

  // Expected result of one block
  typedef struct {
    int               due;
    logic [6:0]       block;
    logic [5:0]       lost;
    logic [3:0]       count;
    logic [5:0]       beyond;
    logic [12*16-1:0] stubs;
  } result_t;

  result_t expected [$];
  int      edge_count = 0;
  int      blocks_in = 0;
  int      blocks_out = 0;
  int      errors = 0;
  bit      wrong = 1'b0;

  function automatic int magnitude(input logic [3:0] bend);
    int value;
    value = bend[3] ? int'(bend) - 16 : int'(bend);
    return value < 0 ? -value : value;
  endfunction

  // Reference: scan |bend| 0 to 7 and, inside each, the slots upwards
  function automatic result_t reference(input logic [CANDIDATES-1:0] valid, input logic [CANDIDATES*16-1:0] stubs);
    result_t result;
    int      found;
    found = 0;
    result.stubs = '0;
    for (int key = 0; key < 8; key++) begin
      for (int k = 0; k < CANDIDATES; k++) begin
        int i;
        i = wrong ? CANDIDATES - 1 - k : k;
        if (valid[i] && magnitude(stubs[16*i +: 4]) == key) begin
          if (found < KEPT) begin
            result.stubs[16*found +: 16] = stubs[16*i +: 16];
          end
          found++;
        end
      end
    end
    result.count = 4'(found < KEPT ? found : KEPT);
    result.beyond = 6'(found > KEPT ? found - KEPT : 0);
    return result;
  endfunction

  function automatic logic [3:0] random_bend(input int spread);
    int value;
    value = $urandom_range(spread, 0);
    if ($urandom_range(1, 0) == 1) begin
      value = -value;
    end
    return 4'(value);
  endfunction

  // One block of candidates in one of several shapes
  task automatic make_block(output logic [CANDIDATES-1:0] valid, output logic [CANDIDATES*16-1:0] stubs);
    int shape;
    int filled;
    int spread;
    shape = $urandom_range(7, 0);
    spread = $urandom_range(7, 0);
    filled = $urandom_range(CANDIDATES, 0);
    for (int i = 0; i < CANDIDATES; i++) begin
      stubs[16*i +: 16] = 16'($urandom());
      case (shape)
        0: valid[i] = i < filled;
        1: valid[i] = 1'b1;
        2: valid[i] = 1'b0;
        3: valid[i] = ($urandom_range(3, 0) != 0);
        4: valid[i] = ($urandom_range(3, 0) == 0);
        5: valid[i] = i >= CANDIDATES - filled;
        default: valid[i] = 1'($urandom());
      endcase
      if (valid[i]) begin
        stubs[16*i +: 4] = (shape == 6) ? 4'd0 : random_bend(spread);
      end
    end
  endtask

  // Inputs change at the falling edge, so the rising edge sees the collector's registered values.
  task automatic drive(input bit present);
    logic [CANDIDATES-1:0]    valid;
    logic [CANDIDATES*16-1:0] stubs;
    make_block(valid, stubs);
    in_valid <= present;
    in_block <= 7'($urandom());
    in_lost <= 6'($urandom());
    in_slot_valid <= valid;
    in_stubs <= stubs;
  endtask

  // Checks at every rising edge, on the values sampled before it
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!rst_n) begin
      if (out_valid) begin
        $display("MISMATCH out_valid high in reset at edge %0d", edge_count);
        errors++;
      end
    end else begin
      if (in_valid) begin
        result_t result;
        result = reference(in_slot_valid, in_stubs);
        result.due = edge_count + LATENCY;
        result.block = in_block;
        result.lost = in_lost;
        expected.push_back(result);
        blocks_in++;
      end
      if (expected.size() > 0 && expected[0].due < edge_count) begin
        $display("MISMATCH block %0d missing at edge %0d", expected[0].block, expected[0].due);
        errors++;
        void'(expected.pop_front());
      end
      if (out_valid) begin
        if (expected.size() == 0 || expected[0].due != edge_count) begin
          $display("MISMATCH out_valid without a block due at edge %0d", edge_count);
          errors++;
        end else begin
          result_t want;
          want = expected.pop_front();
          blocks_out++;
          if (out_block !== want.block || out_lost !== want.lost || out_count !== want.count ||
              out_beyond !== want.beyond || out_stubs !== want.stubs) begin
            $display("MISMATCH edge %0d block %0d: count %0d/%0d beyond %0d/%0d lost %0d/%0d", edge_count,
                     want.block, out_count, want.count, out_beyond, want.beyond, out_lost, want.lost);
            for (int r = 0; r < KEPT; r++) begin
              if (out_stubs[16*r +: 16] !== want.stubs[16*r +: 16]) begin
                $display("  rank %0d got %h expected %h", r, out_stubs[16*r +: 16], want.stubs[16*r +: 16]);
              end
            end
            errors++;
          end
        end
      end
    end
  end

  // Reset in traffic, held for a few edges, then a block in the first cycle after release
  task automatic reset_in_traffic();
    @(negedge clk);
    #2;
    rst_n = 1'b0;
    expected.delete();
    repeat ($urandom_range(3, 1)) @(negedge clk);
    drive(1'b1);
    rst_n = 1'b1;
  endtask

  initial begin
    int gap;
    int blocks;
    if ($test$plusargs("wrong")) begin
      wrong = 1'b1;
    end
    if (!$value$plusargs("blocks=%d", blocks)) begin
      blocks = 20000;
    end

    // Outputs before any block
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int n = 0; n < blocks; n++) begin
      case ($urandom_range(3, 0))
        0: gap = 0;
        1: gap = $urandom_range(4, 1);
        2: gap = 23;
        default: gap = 0;
      endcase
      repeat (gap) begin
        drive(1'b0);
        @(negedge clk);
      end
      drive(1'b1);
      @(negedge clk);
      if (n % 2000 == 1999) begin
        reset_in_traffic();
        @(negedge clk);
      end
    end

    in_valid <= 1'b0;
    repeat (LATENCY + 2) @(negedge clk);
    if (expected.size() != 0) begin
      $display("MISMATCH %0d blocks never came out", expected.size());
      errors++;
    end
    $display("CANDIDATES %0d: %0d blocks in, %0d out, %0d errors", CANDIDATES, blocks_in, blocks_out, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
