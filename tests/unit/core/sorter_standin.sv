// Behavioural stand-in for nacalar_sorter, for the unit benches only
module nacalar_sorter #(
  parameter int CANDIDATES = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic [6:0]               in_block,
  input  logic [5:0]               in_lost,
  input  logic [CANDIDATES-1:0]    in_slot_valid,
  input  logic [CANDIDATES*16-1:0] in_stubs,
  output logic                     out_valid,
  output logic [6:0]               out_block,
  output logic [5:0]               out_lost,
  output logic [3:0]               out_count,
  output logic [5:0]               out_beyond,
  output logic [12*16-1:0]         out_stubs
);

  logic         valid_q  [5];
  logic [6:0]   block_q  [5];
  logic [5:0]   lost_q   [5];
  logic [3:0]   count_q  [5];
  logic [5:0]   beyond_q [5];
  logic [191:0] stubs_q  [5];

  logic [191:0] sorted;
  logic [3:0]   count;
  logic [5:0]   beyond;

  always_comb begin
    int taken;
    int candidates;
    sorted = '0;
    taken = 0;
    candidates = 0;
    for (int j = 0; j < CANDIDATES; j++) begin
      candidates += int'(in_slot_valid[j]);
    end
    for (int magnitude = 0; magnitude <= 7; magnitude++) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        logic [3:0] bend;
        bend = in_stubs[16*j +: 4];
        if (in_slot_valid[j] && taken < 12
            && (bend[3] ? int'(4'(-bend)) : int'(bend)) == magnitude) begin
          sorted[16*taken +: 16] = in_stubs[16*j +: 16];
          taken++;
        end
      end
    end
    count = 4'(taken);
    beyond = 6'(candidates - taken);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 5; k++) begin
        valid_q[k] <= 1'b0;
        block_q[k] <= '0;
        lost_q[k] <= '0;
        count_q[k] <= '0;
        beyond_q[k] <= '0;
        stubs_q[k] <= '0;
      end
    end else begin
      valid_q[0] <= in_valid;
      block_q[0] <= in_block;
      lost_q[0] <= in_lost;
      count_q[0] <= count;
      beyond_q[0] <= beyond;
      stubs_q[0] <= sorted;
      for (int k = 1; k < 5; k++) begin
        valid_q[k] <= valid_q[k - 1];
        block_q[k] <= block_q[k - 1];
        lost_q[k] <= lost_q[k - 1];
        count_q[k] <= count_q[k - 1];
        beyond_q[k] <= beyond_q[k - 1];
        stubs_q[k] <= stubs_q[k - 1];
      end
    end
  end

  assign out_valid = valid_q[4];
  assign out_block = block_q[4];
  assign out_lost = lost_q[4];
  assign out_count = count_q[4];
  assign out_beyond = beyond_q[4];
  assign out_stubs = stubs_q[4];

endmodule
