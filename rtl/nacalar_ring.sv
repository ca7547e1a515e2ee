// Register ring: delay line, frame decoder and register file
//
// Every bit from ring_din passes a 27-stage line to ring_dout. The decoder counts the 26 bits of each
// frame from its start bit and acts on the edge that samples the last bit, when the start bit sits at the
// line's stage 24 and the data field in stages 14 to 0 and on ring_din. A write is taken into its register
// there, and a read loads the register's contents into stages 15 to 0, where the data field lies after
// that edge, so it leaves in place of the data that came in.
module nacalar_ring (
  input  logic         ring_clk,
  input  logic         ring_line_rst_n,
  input  logic         ring_rst_n,
  input  logic         ring_din,
  output logic         ring_dout,
  output logic [7:0]   port_enable,
  output logic         beat_phase,
  output logic         input_soft_reset,
  output logic         core_soft_reset,
  output logic         counter_clear,
  output logic [4:0]   width_limit,
  output logic [31:0]  offset,
  output logic [11:0]  window,
  input  logic [255:0] fe_counts,
  input  logic [63:0]  core_counts
);

  localparam int STAGES = 27;

  logic [STAGES-1:0] line_q;
  logic [4:0]        bit_count_q;
  logic              last_bit;
  logic              frame_write;
  logic [7:0]        frame_address;
  logic [15:0]       frame_data;
  logic [15:0]       read_data;
  logic              read_hit;
  logic              substitute;

  // Frame position
  // Count 0 means between frames, and count k means k bits of the frame have been sampled.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      bit_count_q <= '0;
    end else if (last_bit) begin
      bit_count_q <= '0;
    end else if (bit_count_q != 5'd0 || ring_din) begin
      bit_count_q <= bit_count_q + 5'd1;
    end
  end

  assign last_bit = bit_count_q == 5'd25;
  assign frame_write = line_q[23];
  assign frame_address = line_q[22:15];
  assign frame_data = {line_q[14:0], ring_din};

  // Register file
  logic [11:0] control_q;
  logic [4:0]  width_limit_q;
  logic [31:0] offset_q;
  logic [11:0] window_q;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      control_q <= 12'h0FF;
      width_limit_q <= 5'h10;
      offset_q <= '0;
      window_q <= {4{3'd7}};
    end else if (last_bit && frame_write) begin
      case (frame_address)
        8'h00: control_q <= frame_data[11:0];
        8'h01: width_limit_q <= frame_data[4:0];
        8'h02: begin
          offset_q[7:0] <= frame_data[15:8];
          window_q[2:0] <= frame_data[2:0];
        end
        8'h03: begin
          offset_q[15:8] <= frame_data[15:8];
          window_q[5:3] <= frame_data[2:0];
        end
        8'h04: begin
          offset_q[23:16] <= frame_data[15:8];
          window_q[8:6] <= frame_data[2:0];
        end
        8'h05: begin
          offset_q[31:24] <= frame_data[15:8];
          window_q[11:9] <= frame_data[2:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign port_enable = control_q[7:0];
  assign beat_phase = control_q[8];
  assign input_soft_reset = control_q[9];
  assign core_soft_reset = control_q[10];
  assign counter_clear = control_q[11];
  assign width_limit = width_limit_q;
  assign offset = offset_q;
  assign window = window_q;

  // Read data
  always_comb begin
    read_hit = 1'b1;
    read_data = '0;
    if (frame_address[7:4] == 4'h1) begin
      read_data = fe_counts[16*frame_address[3:0] +: 16];
    end else if (frame_address[7:2] == 6'b001000) begin
      read_data = core_counts[16*frame_address[1:0] +: 16];
    end else begin
      case (frame_address)
        8'h00:   read_data = {4'b0, control_q};
        8'h01:   read_data = {11'b0, width_limit_q};
        8'h02:   read_data = {offset_q[7:0], 5'b0, window_q[2:0]};
        8'h03:   read_data = {offset_q[15:8], 5'b0, window_q[5:3]};
        8'h04:   read_data = {offset_q[23:16], 5'b0, window_q[8:6]};
        8'h05:   read_data = {offset_q[31:24], 5'b0, window_q[11:9]};
        default: read_hit = 1'b0;
      endcase
    end
  end

  assign substitute = last_bit && !frame_write && read_hit;

  // Delay line
  always_ff @(posedge ring_clk or negedge ring_line_rst_n) begin
    if (!ring_line_rst_n) begin
      line_q <= '0;
    end else if (substitute) begin
      line_q <= {line_q[STAGES-2:15], read_data};
    end else begin
      line_q <= {line_q[STAGES-2:0], ring_din};
    end
  end

  assign ring_dout = line_q[STAGES-1];

endmodule
