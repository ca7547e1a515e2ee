// Candidate sorter
//
// We keep the twelve valid candidates of smallest |bend| in each block, in order of |bend| and then of slot.
// Every slot gets a rank, the number of valid slots of smaller |bend| plus the valid lower slots of equal
// |bend|, and output r takes the one slot whose rank is r through an AND-OR crossbar. Stage 1 counts in
// blocks of eight slots, stage 2 adds up each rank and registers it as the slot's output position, stage 3
// gathers the slots of each block of eight into a partial result per rank, stage 4 ORs the blocks' partials
// of each rank into the twelve winners, and stage 5 rebuilds each bend from its sign and the rank boundaries
// of each |bend|.
//
// The crossbar is cut at the same blocks of eight as the counts. A block's positions, payloads and partials
// then sit together, each rank select drives the 13 gates of its own block and each partial bit ORs eight
// slots, while stage 4 is one four-input OR per bit straight from flops. At 32 slots the partials take 624
// flops where a whole gather in stage 3 took 156. Halves of sixteen slots would save half of them, but each
// OR would again spread over half of the sorter.
//
// Edge E0 loads the collector's registers, which drive in_valid and the slots during cycle 0. Stage 1 is the
// logic from those registers to our first registers, which load at edge E1, and stage k ends at edge Ek. So
// out_valid and the outputs load at E5 and are high during cycle 5, and every stage takes a new block each cycle.

module nacalar_sorter #(
  parameter int CANDIDATES = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_valid,
  input  logic [6:0]                   in_block,
  input  logic [5:0]                   in_lost,
  input  logic [CANDIDATES-1:0]        in_slot_valid,
  input  logic [CANDIDATES*16-1:0]     in_stubs,
  output logic                         out_valid,
  output logic [6:0]                   out_block,
  output logic [5:0]                   out_lost,
  output logic [3:0]                   out_count,
  output logic [5:0]                   out_beyond,
  output logic [12*16-1:0]             out_stubs
);

  localparam int KEPT = 12;
  localparam int BLOCKS = (CANDIDATES + 7) / 8;

  // Counts saturate at KEPT, which already ranks a slot out.
  localparam logic [5:0] SATURATED = 6'd12;

  // Stage 1 split of each stub into |bend| and {crossing, strip, sign}
  logic [CANDIDATES*3-1:0]  magnitude;
  logic [CANDIDATES*13-1:0] payload;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      if (in_stubs[16*i + 3]) begin
        magnitude[3*i +: 3] = 3'd0 - in_stubs[16*i +: 3];
      end else begin
        magnitude[3*i +: 3] = in_stubs[16*i +: 3];
      end
      payload[13*i +: 13] = {in_stubs[16*i + 4 +: 12], in_stubs[16*i + 3]};
    end
  end

  // |bend| below a threshold, straight from the two's complement bend to keep the counts shallow
  function automatic logic below_bend(input logic [3:0] bend, input int threshold);
    if (threshold <= 0) begin
      below_bend = 1'b0;
    end else if (threshold >= 8) begin
      below_bend = 1'b1;
    end else if (bend[3]) begin
      below_bend = bend > 4'(16 - threshold);
    end else begin
      below_bend = bend < 4'(threshold);
    end
  endfunction

  // Stage 1 valid slots below each |bend| in each block of eight, at [4*(9*block + |bend|) +: 4]
  logic [BLOCKS*9*4-1:0] below_count;

  always_comb begin
    for (int b = 0; b < BLOCKS; b++) begin
      for (int t = 0; t <= 8; t++) begin
        logic [3:0] sum;
        sum = 4'd0;
        for (int i = 0; i < CANDIDATES; i++) begin
          if (i / 8 == b && in_slot_valid[i] && below_bend(in_stubs[16*i +: 4], t)) begin
            sum = sum + 4'd1;
          end
        end
        below_count[4*(9*b + t) +: 4] = sum;
      end
    end
  end

  // Stage 1 valid slots ahead of each |bend|, over all blocks, at [4*(8*block + |bend|) +: 4]
  //
  // For a slot of block b, the slots of lower blocks with equal |bend| are ahead of it, those of its own and
  // higher blocks only when their |bend| is smaller. We sum the blocks in two halves, each at the two
  // threshold mixes its own blocks need, so every count is two additions deep. Entry 2h + p of half_count
  // is half h as block 2h + p sees it, so a block adds its own entry to entry 0 of the other half.
  logic [2*2*9*5-1:0]    half_count;
  logic [BLOCKS*8*4-1:0] ahead;
  logic [5:0]            total;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int p = 0; p < 2; p++) begin
        for (int m = 0; m <= 8; m++) begin
          logic [4:0] sum;
          sum = 5'd0;
          for (int b = 0; b < BLOCKS; b++) begin
            if (b / 2 == h && b % 2 < p && m < 8) begin
              sum = sum + 5'(below_count[4*(9*b + m + 1) +: 4]);
            end else if (b / 2 == h && b % 2 >= p) begin
              sum = sum + 5'(below_count[4*(9*b + m) +: 4]);
            end
          end
          half_count[5*(9*(2*h + p) + m) +: 5] = sum;
        end
      end
    end

    for (int b = 0; b < BLOCKS; b++) begin
      for (int m = 0; m < 8; m++) begin
        logic [5:0] sum;
        if (b < 2) begin
          sum = 6'(half_count[5*(9*b + m) +: 5]) + 6'(half_count[5*(9*2 + m) +: 5]);
        end else begin
          sum = 6'(half_count[5*(9*b + m) +: 5]) + 6'(half_count[5*(m + 1) +: 5]);
        end
        if (sum >= SATURATED) begin
          ahead[4*(8*b + m) +: 4] = SATURATED[3:0];
        end else begin
          ahead[4*(8*b + m) +: 4] = sum[3:0];
        end
      end
    end

    total = 6'(half_count[5*8 +: 5]) + 6'(half_count[5*(9*2 + 8) +: 5]);
  end

  // Stage 1 lower valid slots of equal |bend| in the same block
  logic [CANDIDATES*3-1:0] equal_lower;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      logic [2:0] sum;
      sum = 3'd0;
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j / 8 == i / 8 && j < i && in_slot_valid[j] && magnitude[3*j +: 3] == magnitude[3*i +: 3]) begin
          sum = sum + 3'd1;
        end
      end
      equal_lower[3*i +: 3] = sum;
    end
  end

  // Stage 1 registers
  logic                     valid_1;
  logic [6:0]               block_1;
  logic [5:0]               lost_1;
  logic [5:0]               total_1;
  logic [BLOCKS*8*4-1:0]    ahead_1;
  logic [CANDIDATES-1:0]    slot_valid_1;
  logic [CANDIDATES*3-1:0]  magnitude_1;
  logic [CANDIDATES*3-1:0]  equal_lower_1;
  logic [CANDIDATES*13-1:0] payload_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      block_1 <= '0;
      lost_1 <= '0;
      total_1 <= '0;
      ahead_1 <= '0;
      slot_valid_1 <= '0;
      magnitude_1 <= '0;
      equal_lower_1 <= '0;
      payload_1 <= '0;
    end else begin
      valid_1 <= in_valid;
      block_1 <= in_block;
      lost_1 <= in_lost;
      total_1 <= total;
      ahead_1 <= ahead;
      slot_valid_1 <= in_slot_valid;
      magnitude_1 <= magnitude;
      equal_lower_1 <= equal_lower;
      payload_1 <= payload;
    end
  end

  // Stage 2 output position of each slot, KEPT for a slot that is not kept
  logic [CANDIDATES*4-1:0] position;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      logic [4:0] rank;
      rank = 5'(ahead_1[4*(8*(i/8) + 32'(magnitude_1[3*i +: 3])) +: 4]) + 5'(equal_lower_1[3*i +: 3]);
      if (slot_valid_1[i] && rank < 5'(KEPT)) begin
        position[4*i +: 4] = rank[3:0];
      end else begin
        position[4*i +: 4] = 4'(KEPT);
      end
    end
  end

  // Stage 2 registers, with |bend| boundaries smaller[m] at [4*(m-1) +: 4]
  logic                     valid_2;
  logic [6:0]               block_2;
  logic [5:0]               lost_2;
  logic [5:0]               total_2;
  logic [27:0]              smaller_2;
  logic [CANDIDATES*4-1:0]  position_2;
  logic [CANDIDATES*13-1:0] payload_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      block_2 <= '0;
      lost_2 <= '0;
      total_2 <= '0;
      smaller_2 <= '0;
      position_2 <= '0;
      payload_2 <= '0;
    end else begin
      valid_2 <= valid_1;
      block_2 <= block_1;
      lost_2 <= lost_1;
      total_2 <= total_1;
      smaller_2 <= ahead_1[31:4];
      position_2 <= position;
      payload_2 <= payload_1;
    end
  end

  // Stage 3 gather within each block, partial results at [13*(KEPT*block + rank) +: 13]
  logic [BLOCKS*KEPT*13-1:0] partial;

  always_comb begin
    partial = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int r = 0; r < KEPT; r++) begin
        if (position_2[4*i +: 4] == 4'(r)) begin
          partial[13*(KEPT*(i/8) + r) +: 13] = partial[13*(KEPT*(i/8) + r) +: 13] | payload_2[13*i +: 13];
        end
      end
    end
  end

  // Stage 3 registers
  logic                      valid_3;
  logic [6:0]                block_3;
  logic [5:0]                lost_3;
  logic [5:0]                total_3;
  logic [27:0]               smaller_3;
  logic [BLOCKS*KEPT*13-1:0] partial_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      block_3 <= '0;
      lost_3 <= '0;
      total_3 <= '0;
      smaller_3 <= '0;
      partial_3 <= '0;
    end else begin
      valid_3 <= valid_2;
      block_3 <= block_2;
      lost_3 <= lost_2;
      total_3 <= total_2;
      smaller_3 <= smaller_2;
      partial_3 <= partial;
    end
  end

  // Stage 4 merge of the blocks
  logic [KEPT*13-1:0] gathered;

  always_comb begin
    gathered = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      gathered = gathered | partial_3[KEPT*13*b +: KEPT*13];
    end
  end

  // Stage 4 registers
  logic               valid_4;
  logic [6:0]         block_4;
  logic [5:0]         lost_4;
  logic [5:0]         total_4;
  logic [27:0]        smaller_4;
  logic [KEPT*13-1:0] gathered_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      block_4 <= '0;
      lost_4 <= '0;
      total_4 <= '0;
      smaller_4 <= '0;
      gathered_4 <= '0;
    end else begin
      valid_4 <= valid_3;
      block_4 <= block_3;
      lost_4 <= lost_3;
      total_4 <= total_3;
      smaller_4 <= smaller_3;
      gathered_4 <= gathered;
    end
  end

  // Stage 5 count, loss and bend rebuild
  //
  // Ranks from smaller[m] up hold |bend| m or more, so the boundaries at or below rank r form a thermometer
  // whose length is the |bend| of rank r. Ranks at or past the count gathered no slot and are zero already,
  // except for the bend field.
  logic [3:0]         count;
  logic [5:0]         beyond;
  logic [KEPT*16-1:0] words;

  always_comb begin
    if (total_4 > 6'(KEPT)) begin
      count = 4'(KEPT);
      beyond = total_4 - 6'(KEPT);
    end else begin
      count = total_4[3:0];
      beyond = 6'd0;
    end
    for (int r = 0; r < KEPT; r++) begin
      logic [7:1] reached;
      logic [2:0] key;
      logic [3:0] bend;
      for (int m = 1; m < 8; m++) begin
        reached[m] = smaller_4[4*(m-1) +: 4] <= 4'(r);
      end
      key[2] = reached[4];
      key[1] = (reached[2] && !reached[4]) || reached[6];
      key[0] = (reached[1] && !reached[2]) || (reached[3] && !reached[4]) || (reached[5] && !reached[6]) || reached[7];
      if (gathered_4[13*r]) begin
        bend = 4'd0 - 4'(key);
      end else begin
        bend = 4'(key);
      end
      words[16*r + 4 +: 12] = gathered_4[13*r + 1 +: 12];
      if (4'(r) < count) begin
        words[16*r +: 4] = bend;
      end else begin
        words[16*r +: 4] = 4'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_block <= '0;
      out_lost <= '0;
      out_count <= '0;
      out_beyond <= '0;
      out_stubs <= '0;
    end else begin
      out_valid <= valid_4;
      out_block <= block_4;
      out_lost <= lost_4;
      out_count <= count;
      out_beyond <= beyond;
      out_stubs <= words;
    end
  end

  // Checks
  //
  // Immediate assertions on a history of the inputs, because Icarus and the default Yosys reader take no
  // property syntax. The history serves the assertions alone and goes with them in synthesis.
  logic [3:0]  kept_count;
  logic [4:0]  valid_history;
  logic [19:0] count_history;

  always_comb begin
    logic [5:0] sum;
    sum = 6'd0;
    for (int i = 0; i < CANDIDATES; i++) begin
      sum = sum + 6'(in_slot_valid[i]);
    end
    if (sum > 6'(KEPT)) begin
      kept_count = 4'(KEPT);
    end else begin
      kept_count = sum[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_history <= '0;
      count_history <= '0;
    end else begin
      valid_history <= {valid_history[3:0], in_valid};
      count_history <= {count_history[15:0], kept_count};
      a_latency: assert (out_valid == valid_history[4]);
      a_count: assert (!out_valid || out_count == count_history[19:16]);
    end
  end

endmodule
