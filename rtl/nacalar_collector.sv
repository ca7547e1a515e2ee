// Candidate slots of one block
// Each crossing's stubs take the next free slots in segment order, and a stub
// that finds none is counted as lost. The crossing with tag[2:0] = 7 closes
// the block, which is shown to the sorter for one cycle while the slots start
// over. crossing_flush empties the open block, and nothing is sent for it.
module nacalar_collector #(
  parameter int CANDIDATES = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     stub_crossing_valid,
  input  logic [9:0]               stub_tag,
  input  logic [3:0]               stub_valid,
  input  logic [63:0]              stubs,
  input  logic                     crossing_flush,
  output logic                     block_valid,
  output logic [6:0]               block_number,
  output logic [5:0]               block_lost,
  output logic [CANDIDATES-1:0]    slot_valid,
  output logic [CANDIDATES*16-1:0] slot_stubs
);

  logic [5:0]            fill_q;
  logic                  take;
  logic [5:0]            base_fill;
  logic [5:0]            base_lost;
  logic [CANDIDATES-1:0] base_valid;

  logic [2:0]  stub_count;
  logic [15:0] packed_stub  [4];
  logic        packed_valid [4];
  logic        placed       [4];
  logic [2:0]  placed_count;
  logic [2:0]  lost_count;

  logic [CANDIDATES-1:0] slot_write;
  logic [15:0]           lane_stub [4];
  logic [6:0]            fill_end;

  assign take = stub_crossing_valid && !crossing_flush;

  // A closed block is on the outputs this cycle, so the next crossing starts a new one
  assign base_fill  = block_valid ? 6'd0 : fill_q;
  assign base_lost  = block_valid ? 6'd0 : block_lost;
  assign base_valid = block_valid ? '0 : slot_valid;

  // Stubs packed in segment order
  always_comb begin
    stub_count = '0;
    for (int d = 0; d < 4; d++) begin
      packed_stub[d]  = '0;
      packed_valid[d] = 1'b0;
    end
    for (int s = 0; s < 4; s++) begin
      if (stub_valid[s]) begin
        packed_stub[stub_count[1:0]]  = stubs[16*s +: 16];
        packed_valid[stub_count[1:0]] = 1'b1;
        stub_count                    = stub_count + 3'd1;
      end
    end
  end

  // Free slots and losses
  always_comb begin
    placed_count = '0;
    lost_count   = '0;
    for (int d = 0; d < 4; d++) begin
      placed[d]    = take && packed_valid[d] && ({1'b0, base_fill} + 7'(d) < 7'(CANDIDATES));
      placed_count = placed_count + {2'b0, placed[d]};
      lost_count   = lost_count + {2'b0, take && packed_valid[d] && !placed[d]};
    end
  end

  // Slot writes
  // Packed stub d lands in slot base_fill + d, so slot j always takes lane
  // j % 4 of the packed stubs rotated by base_fill, and needs no mux of its own.
  assign fill_end = {1'b0, base_fill} + {4'b0, placed_count};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      lane_stub[m] = packed_stub[2'(m - int'(base_fill[1:0]))];
    end
    for (int j = 0; j < CANDIDATES; j++) begin
      slot_write[j] = (7'(j) >= {1'b0, base_fill}) && (7'(j) < fill_end);
    end
  end

  // Slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_stubs <= '0;
    end else if (crossing_flush) begin
      slot_valid <= '0;
    end else begin
      for (int j = 0; j < CANDIDATES; j++) begin
        slot_valid[j] <= base_valid[j] || slot_write[j];
        if (slot_write[j]) begin
          slot_stubs[16*j +: 16] <= lane_stub[j % 4];
        end
      end
    end
  end

  // Block state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_q       <= '0;
      block_lost   <= '0;
      block_valid  <= 1'b0;
      block_number <= '0;
    end else if (crossing_flush) begin
      fill_q      <= '0;
      block_lost  <= '0;
      block_valid <= 1'b0;
    end else begin
      fill_q      <= fill_end[5:0];
      block_lost  <= base_lost + {3'b0, lost_count};
      block_valid <= take && (stub_tag[2:0] == 3'd7);
      if (take) begin
        block_number <= stub_tag[9:3];
      end
    end
  end

endmodule
