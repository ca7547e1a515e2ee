// Boundary merge and width limit of both sensors
// A cluster that touches the upper edge of chip k and one that touches the
// lower edge of chip k+1 of the same sensor become one cluster, which goes to
// the segment holding its centre while the other slot empties. The first stage
// forms every slot's centre across the sensor and marks slots wider than
// width_limit, the second drops and counts them.
module nacalar_boundary (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        crossing_valid,
  input  logic [11:0] crossing_tag,
  input  logic [95:0] crossing_words,
  input  logic        crossing_flush,
  input  logic [4:0]  width_limit,
  output logic        cluster_valid,
  output logic [9:0]  cluster_tag,
  output logic [3:0]  bottom_valid,
  output logic [39:0] bottom_centre,
  output logic [3:0]  top_valid,
  output logic [39:0] top_centre,
  output logic [3:0]  wide_drop_count
);

  // Slots 0 to 3 are chips 1 to 4 (bottom), slots 4 to 7 chips 5 to 8 (top)
  logic       present     [8];
  logic [7:0] address     [8];
  logic [2:0] width       [8];
  logic       upper_edge  [8];
  logic       lower_edge  [8];
  logic       merge       [8];
  logic [9:0] merge_low   [8];
  logic [9:0] merge_high  [8];
  logic [9:0] merge_centre[8];
  logic [4:0] merge_width [8];

  logic       slot_next_valid [8];
  logic [9:0] slot_next_centre[8];
  logic [4:0] slot_next_width [8];

  logic       slot_wide [8];

  logic       stage_valid_q;
  logic [9:0] stage_tag_q;
  logic       slot_valid_q [8];
  logic       slot_wide_q  [8];
  logic [9:0] slot_centre_q[8];

  logic [3:0] drop_count;

  // Edge clusters
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      present[p]    = crossing_words[12*p + 11];
      address[p]    = crossing_words[12*p + 3 +: 8];
      width[p]      = crossing_words[12*p +: 3];
      upper_edge[p] = present[p] && (({1'b0, address[p]} + {6'b0, width[p]}) >= 9'd254);
      lower_edge[p] = present[p] && (address[p] <= {5'b0, width[p]});
    end
  end

  // Merged clusters, indexed by the lower chip of the pair
  // Ends L and H are in half-strips across the sensor. A merge only happens
  // with L near the top of chip k and H near the bottom of chip k+1, so the
  // wrap of these sums outside a merge does no harm.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      merge[p]        = 1'b0;
      merge_low[p]    = '0;
      merge_high[p]   = '0;
      merge_centre[p] = '0;
      merge_width[p]  = '0;
      if ((p % 4) != 3) begin
        merge[p]        = upper_edge[p] && lower_edge[p + 1];
        merge_low[p]    = {2'(p % 4), address[p]} - {7'b0, width[p]};
        merge_high[p]   = {2'(p % 4 + 1), address[p + 1]} + {7'b0, width[p + 1]};
        merge_centre[p] = 10'(({1'b0, merge_low[p]} + {1'b0, merge_high[p]}) >> 1);
        merge_width[p]  = 5'((merge_high[p] - merge_low[p]) >> 1) + 5'd1;
      end
    end
  end

  // Slot assignment by the segment of the centre
  // Half-strip 255 has centre[9:8] of the lower chip, so it stays there.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      slot_next_valid[p]  = present[p];
      slot_next_centre[p] = {2'(p % 4), address[p]};
      slot_next_width[p]  = {2'b0, width[p]} + 5'd1;
      if ((p % 4) != 3 && merge[p]) begin
        slot_next_valid[p]  = (merge_centre[p][9:8] == 2'(p % 4));
        slot_next_centre[p] = merge_centre[p];
        slot_next_width[p]  = merge_width[p];
      end
      if ((p % 4) != 0 && merge[p - 1]) begin
        slot_next_valid[p]  = (merge_centre[p - 1][9:8] == 2'(p % 4));
        slot_next_centre[p] = merge_centre[p - 1];
        slot_next_width[p]  = merge_width[p - 1];
      end
    end
  end

  // Width limit
  // width_limit is read at this one edge only, so each crossing sees one setting.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      slot_wide[p] = slot_next_width[p] > width_limit;
    end
  end

  // Stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      stage_tag_q   <= '0;
      for (int p = 0; p < 8; p++) begin
        slot_valid_q[p]  <= 1'b0;
        slot_wide_q[p]   <= 1'b0;
        slot_centre_q[p] <= '0;
      end
    end else begin
      stage_valid_q <= crossing_valid && !crossing_flush;
      stage_tag_q   <= crossing_tag[9:0];
      for (int p = 0; p < 8; p++) begin
        slot_valid_q[p]  <= crossing_valid && !crossing_flush && slot_next_valid[p];
        slot_wide_q[p]   <= slot_wide[p];
        slot_centre_q[p] <= slot_next_centre[p];
      end
    end
  end

  // Drop count
  always_comb begin
    drop_count = '0;
    for (int p = 0; p < 8; p++) begin
      drop_count = drop_count + {3'b0, slot_valid_q[p] && slot_wide_q[p]};
    end
  end

  // Stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_valid   <= 1'b0;
      cluster_tag     <= '0;
      bottom_valid    <= '0;
      bottom_centre   <= '0;
      top_valid       <= '0;
      top_centre      <= '0;
      wide_drop_count <= '0;
    end else begin
      cluster_valid   <= stage_valid_q && !crossing_flush;
      cluster_tag     <= stage_tag_q;
      wide_drop_count <= crossing_flush ? 4'd0 : drop_count;
      for (int s = 0; s < 4; s++) begin
        bottom_valid[s]           <= slot_valid_q[s] && !slot_wide_q[s] && !crossing_flush;
        bottom_centre[10*s +: 10] <= slot_centre_q[s];
        top_valid[s]              <= slot_valid_q[s + 4] && !slot_wide_q[s + 4] && !crossing_flush;
        top_centre[10*s +: 10]    <= slot_centre_q[s + 4];
      end
    end
  end

endmodule
