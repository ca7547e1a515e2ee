// Stub search of one segment
// The bottom cluster of segment SEGMENT is paired with the top clusters of the
// segments below, at and above it. The first stage forms the three bends, and
// the second applies the window and keeps the pair of smallest magnitude, the
// lower top segment winning a tie.
module nacalar_correlator #(
  parameter int SEGMENT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cluster_valid,
  input  logic [9:0]  cluster_tag,
  input  logic [3:0]  bottom_valid,
  input  logic [39:0] bottom_centre,
  input  logic [3:0]  top_valid,
  input  logic [39:0] top_centre,
  input  logic        crossing_flush,
  input  logic [7:0]  offset,
  input  logic [2:0]  window,
  output logic        stub_crossing_valid,
  output logic [9:0]  stub_tag,
  output logic        stub_valid,
  output logic [15:0] stub
);

  // Neighbour n = 0, 1, 2 is top segment SEGMENT - 1 + n
  logic        pair_valid [3];
  logic [11:0] bend_full  [3];
  logic        bend_small [3];
  logic [9:0]  bottom;

  logic        bend_valid_q;
  logic [9:0]  bend_tag_q;
  logic [8:0]  bend_strip_q;
  logic [2:0]  bend_window_q;
  logic        bend_small_q [3];
  logic [3:0]  bend_q       [3];

  logic [2:0]  magnitude [3];
  logic        accept    [3];


  logic        best_found;
  logic [2:0]  best_magnitude;
  logic [3:0]  best_bend;

  assign bottom = bottom_centre[10*SEGMENT +: 10];

  // Bends against the three top segments
  // A bend from -7 to +7 keeps its low four bits; anything else fails every window.
  always_comb begin
    for (int n = 0; n < 3; n++) begin
      pair_valid[n] = 1'b0;
      bend_full[n]  = '0;
      bend_small[n] = 1'b0;
      if (SEGMENT - 1 + n >= 0 && SEGMENT - 1 + n <= 3) begin
        pair_valid[n] = bottom_valid[SEGMENT] && top_valid[SEGMENT - 1 + n];
        bend_full[n]  = {2'b0, top_centre[10*(SEGMENT - 1 + n) +: 10]} - {2'b0, bottom}
                      - {{4{offset[7]}}, offset};
        bend_small[n] = pair_valid[n]
                      && ((bend_full[n][11:3] == 9'h000)
                      || (bend_full[n][11:3] == 9'h1FF && bend_full[n][2:0] != 3'd0));
      end
    end
  end

  // Stage 1
  // offset and window are taken at this edge together, so each crossing sees one region setting.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bend_valid_q  <= 1'b0;
      bend_tag_q    <= '0;
      bend_strip_q  <= '0;
      bend_window_q <= '0;
      for (int n = 0; n < 3; n++) begin
        bend_small_q[n] <= 1'b0;
        bend_q[n]       <= '0;
      end
    end else begin
      bend_valid_q  <= cluster_valid && !crossing_flush;
      bend_tag_q    <= cluster_tag;
      bend_strip_q  <= bottom[9:1];
      bend_window_q <= window;
      for (int n = 0; n < 3; n++) begin
        bend_small_q[n] <= bend_small[n] && !crossing_flush;
        bend_q[n]       <= bend_full[n][3:0];
      end
    end
  end

  // Window and smallest magnitude, lower segment first
  // Each segment holds one top cluster, so two pairs of one segment never
  // tie and the rule for the negative bend has nothing to decide here.
  always_comb begin
    best_found     = 1'b0;
    best_magnitude = '0;
    best_bend      = '0;
    for (int n = 0; n < 3; n++) begin
      magnitude[n] = bend_q[n][3] ? 3'(-bend_q[n][2:0]) : bend_q[n][2:0];
      accept[n]    = bend_small_q[n] && (magnitude[n] <= bend_window_q);
      if (accept[n] && (!best_found || magnitude[n] < best_magnitude)) begin
        best_found     = 1'b1;
        best_magnitude = magnitude[n];
        best_bend      = bend_q[n];
      end
    end
  end

  // Stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stub_crossing_valid <= 1'b0;
      stub_tag            <= '0;
      stub_valid          <= 1'b0;
      stub                <= '0;
    end else begin
      stub_crossing_valid <= bend_valid_q && !crossing_flush;
      stub_tag            <= bend_tag_q;
      stub_valid          <= best_found && !crossing_flush;
      stub                <= {bend_tag_q[2:0], bend_strip_q, best_bend};
    end
  end

endmodule
