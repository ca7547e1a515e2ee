// Block writer into the output buffer
// A sorted block is written as a header and then its stubs, one word per
// cycle, through registered address and data. It is dropped whole when the
// buffer lacks room for 1 + count words against the link's read pointer. The
// write pointer seen by the link moves only once the block's last word is in.
module nacalar_output_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_rst_n,
  input  logic         sorted_valid,
  input  logic [6:0]   sorted_block,
  input  logic [5:0]   sorted_lost,
  input  logic [3:0]   sorted_count,
  input  logic [5:0]   sorted_beyond,
  input  logic [191:0] sorted_stubs,
  input  logic [8:0]   read_pointer,
  output logic         buffer_write_enable,
  output logic [7:0]   buffer_write_address,
  output logic [15:0]  buffer_write_data,
  output logic [8:0]   write_pointer,
  output logic         candidate_loss_valid,
  output logic [5:0]   candidate_loss_count,
  output logic         truncated,
  output logic         output_abort,
  input  logic         crossing_valid,
  input  logic [11:0]  crossing_tag,
  input  logic         crossing_flush
);

  logic [8:0]   next_address_q;
  logic [8:0]   used_q;
  logic [3:0]   remaining_q;
  logic         last_write_q;
  logic [191:0] stub_queue_q;
  logic         header_write_q;

  logic         room;
  logic         block_truncated;
  logic [15:0]  header;

  // Room check
  // read_pointer is a half_clk register. half_clk is core_clk divided by two,
  // so the path is timed as a synchronous one and needs no synchronizer.
  // used_q lags the link by one cycle, which only ever understates the room.
  assign room            = ({1'b0, used_q} + {6'b0, sorted_count}) < 10'd256;
  assign block_truncated = (sorted_beyond != 6'd0) || (sorted_lost != 6'd0);
  assign header          = {sorted_block, block_truncated, sorted_count, 4'b1000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_q <= '0;
    end else begin
      used_q <= next_address_q - read_pointer;
    end
  end

  // Header and stubs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_enable  <= 1'b0;
      buffer_write_address <= '0;
      buffer_write_data    <= '0;
      next_address_q       <= '0;
      remaining_q          <= '0;
      last_write_q         <= 1'b0;
      header_write_q       <= 1'b0;
      stub_queue_q         <= '0;
    end else begin
      buffer_write_enable <= 1'b0;
      last_write_q        <= 1'b0;
      header_write_q      <= 1'b0;
      stub_queue_q        <= {16'b0, stub_queue_q[191:16]};
      if (sorted_valid && room) begin
        buffer_write_enable  <= 1'b1;
        buffer_write_address <= next_address_q[7:0];
        buffer_write_data    <= header;
        next_address_q       <= next_address_q + 9'd1;
        remaining_q          <= sorted_count;
        last_write_q         <= (sorted_count == 4'd0);
        header_write_q       <= 1'b1;
        stub_queue_q         <= sorted_stubs;
      end else if (remaining_q != 4'd0) begin
        buffer_write_enable  <= 1'b1;
        buffer_write_address <= next_address_q[7:0];
        buffer_write_data    <= stub_queue_q[15:0];
        next_address_q       <= next_address_q + 9'd1;
        remaining_q          <= remaining_q - 4'd1;
        last_write_q         <= (remaining_q == 4'd1);
      end
    end
  end

  // Published pointer
  // It moves on the edge at which the buffer takes the last word, so the link
  // reads that word two core cycles later at the earliest. It is reset with
  // the link, whose reset comes a few edges after the core's, so the link
  // never sees it jump back while it still runs. The first block after a
  // reset needs eight crossings, long after both resets have settled.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      write_pointer <= '0;
    end else if (last_write_q) begin
      write_pointer <= next_address_q;
    end
  end

  // Counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_loss_valid <= 1'b0;
      candidate_loss_count <= '0;
      truncated            <= 1'b0;
      output_abort         <= 1'b0;
    end else begin
      candidate_loss_valid <= sorted_valid;
      candidate_loss_count <= sorted_lost + sorted_beyond;
      truncated            <= sorted_valid && room && block_truncated;
      output_abort         <= sorted_valid && !room;
    end
  end

  // Latency check
  // We time a block from the crossing_valid pulse of its last crossing, one
  // edge after the FIFO read. The buffer takes the header at most 12 edges
  // later (14 from the read) unless crossing_flush ended the block before the
  // collector closed it, or the block was aborted. Immediate assertions are
  // used because Icarus and the default Yosys reader take no property syntax.
  logic       latency_pending_q;
  logic [3:0] latency_age_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_pending_q <= 1'b0;
      latency_age_q     <= '0;
    end else begin
      a_header_latency: assert (!(latency_pending_q && latency_age_q >= 4'd11
                                  && !header_write_q && !output_abort));
      a_block_spacing: assert (!(sorted_valid && (remaining_q != 4'd0 || buffer_write_enable)));
      if (crossing_valid && crossing_tag[2:0] == 3'd7 && !crossing_flush) begin
        latency_pending_q <= 1'b1;
        latency_age_q     <= '0;
      end else if (header_write_q || output_abort || (crossing_flush && latency_age_q < 4'd5)) begin
        latency_pending_q <= 1'b0;
      end else if (latency_pending_q) begin
        latency_age_q <= latency_age_q + 4'd1;
      end
    end
  end

endmodule
