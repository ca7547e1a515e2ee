// March C- memory BIST of the nine SRAMs
//
// A start from the TAP runs March C- on port A of all nine memories together and then on port B, one
// operation per cycle through the wrappers' BIST pins. The wrappers capture each read and register its
// mismatch, so a read's result comes back three edges after the read, and the first failing memory, port
// and address are recorded. Each port's BIST enable changes only with that port idle for at least one
// edge either side, and leaving bist mode stops a run through the same switch-off with done clear.
module nacalar_bist (
  input  logic       core_clk,
  input  logic       bist_rst_n,
  input  logic       test_mode,
  input  logic       bist_mode,
  input  logic       start_toggle,
  output logic       bist_enable_a,
  output logic       bist_enable_b,
  output logic       bist_memory_enable,
  output logic       bist_write,
  output logic       bist_read,
  output logic [7:0] bist_address,
  output logic       bist_data,
  output logic       bist_compare,
  output logic       bist_expect,
  input  logic [8:0] mismatch_a,
  input  logic [8:0] mismatch_b,
  output logic       busy,
  output logic       done,
  output logic       fail,
  output logic [3:0] fail_memory,
  output logic       fail_port,
  output logic [7:0] fail_address
);

  localparam logic [2:0] IDLE       = 3'd0;
  localparam logic [2:0] SWITCH_ON  = 3'd1;
  localparam logic [2:0] MARCH      = 3'd2;
  localparam logic [2:0] DRAIN      = 3'd3;
  localparam logic [2:0] SWITCH_OFF = 3'd4;

  logic       bist_clk;
  logic       mode_seen;
  logic       start_seen;
  logic       start_previous_q;
  logic       start_request;
  logic [2:0] state_q;
  logic [1:0] wait_q;
  logic       busy_q;
  logic       port_q;
  logic [2:0] element_q;
  logic [7:0] count_q;
  logic       second_q;

  // Clock
  // bist_mode is taken into core_clk before it opens the gate. The gate stays open while a run is
  // busy, so a run that loses bist_mode can still switch the memories back before the clock stops.
  nacalar_sync u_mode_sync (
    .clk      (core_clk),
    .rst_n    (bist_rst_n),
    .data_in  (bist_mode),
    .data_out (mode_seen)
  );

  nacalar_clock_gate u_gate (
    .clk       (core_clk),
    .enable    (mode_seen || busy_q),
    .test_mode (test_mode),
    .gated_clk (bist_clk)
  );

  // Start from the TAP
  nacalar_sync u_start_sync (
    .clk      (bist_clk),
    .rst_n    (bist_rst_n),
    .data_in  (start_toggle),
    .data_out (start_seen)
  );

  always_ff @(posedge bist_clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      start_previous_q <= 1'b0;
    end else begin
      start_previous_q <= start_seen;
    end
  end

  assign start_request = start_seen != start_previous_q;

  // March C- operation of the counters
  logic       single_element;
  logic       op_read;
  logic       op_value;
  logic       down;
  logic       last_op;
  logic [7:0] op_address;

  assign single_element = (element_q == 3'd0) || (element_q == 3'd5);
  assign op_read = (element_q != 3'd0) && !second_q;
  assign op_value = op_read ? (element_q == 3'd2 || element_q == 3'd4) : (element_q == 3'd1 || element_q == 3'd3);
  assign down = (element_q == 3'd3) || (element_q == 3'd4);
  assign op_address = down ? ~count_q : count_q;
  assign last_op = (element_q == 3'd5) && (count_q == 8'hFF);

  // Sequence
  always_ff @(posedge bist_clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      state_q <= IDLE;
      wait_q <= '0;
      busy_q <= 1'b0;
      port_q <= 1'b0;
      element_q <= '0;
      count_q <= '0;
      second_q <= 1'b0;
      bist_enable_a <= 1'b0;
      bist_enable_b <= 1'b0;
      bist_memory_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= '0;
      bist_data <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_request && mode_seen) begin
            state_q <= SWITCH_ON;
            busy_q <= 1'b1;
            port_q <= 1'b0;
            bist_enable_a <= 1'b1;
            done <= 1'b0;
          end
        end

        // The enable rose on the last edge, and the first operation reaches the memory two edges later.
        SWITCH_ON: begin
          state_q <= MARCH;
          element_q <= '0;
          count_q <= '0;
          second_q <= 1'b0;
        end

        MARCH: begin
          if (!mode_seen) begin
            state_q <= DRAIN;
            wait_q <= 2'd2;
            bist_memory_enable <= 1'b0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
          end else begin
            bist_memory_enable <= 1'b1;
            bist_write <= !op_read;
            bist_read <= op_read;
            bist_address <= op_address;
            bist_data <= op_value;
            if (last_op) begin
              state_q <= DRAIN;
              wait_q <= 2'd2;
            end
            if (!single_element && !second_q) begin
              second_q <= 1'b1;
            end else begin
              second_q <= 1'b0;
              count_q <= count_q + 8'd1;
              if (count_q == 8'hFF) begin
                element_q <= element_q + 3'd1;
              end
            end
          end
        end

        // The last read is compared two edges after it, and its compare is gated by the port's enable,
        // so the enable drops on the third edge after the last operation.
        DRAIN: begin
          bist_memory_enable <= 1'b0;
          bist_write <= 1'b0;
          bist_read <= 1'b0;
          if (wait_q == 2'd0) begin
            state_q <= SWITCH_OFF;
            bist_enable_a <= 1'b0;
            bist_enable_b <= 1'b0;
          end else begin
            wait_q <= wait_q - 2'd1;
          end
        end

        // SWITCH_OFF, and the unused codes. The other port's enable may rise now, as each port keeps its
        // own rule. A run that lost bist_mode goes on to stop in the next MARCH cycle, and done stays low.
        default: begin
          if (!port_q) begin
            state_q <= SWITCH_ON;
            port_q <= 1'b1;
            bist_enable_b <= 1'b1;
          end else begin
            state_q <= IDLE;
            busy_q <= 1'b0;
            done <= mode_seen;
          end
        end
      endcase
    end
  end

  // Compare pipeline
  // Read at edge 0, capture in the wrapper at edge 1, mismatch registered at edge 2, recorded at edge 3.
  logic       read_stage1_q;
  logic       expect_stage1_q;
  logic [7:0] address_stage1_q;
  logic [7:0] address_stage2_q;
  logic [7:0] address_stage3_q;

  always_ff @(posedge bist_clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      read_stage1_q <= 1'b0;
      expect_stage1_q <= 1'b0;
      address_stage1_q <= '0;
      address_stage2_q <= '0;
      address_stage3_q <= '0;
      bist_compare <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      read_stage1_q <= bist_read && bist_memory_enable;
      expect_stage1_q <= bist_data;
      address_stage1_q <= bist_address;
      bist_compare <= read_stage1_q;
      bist_expect <= expect_stage1_q;
      address_stage2_q <= address_stage1_q;
      address_stage3_q <= address_stage2_q;
    end
  end

  // First failure
  logic [8:0] mismatch;
  logic [3:0] first_memory;

  assign mismatch = mismatch_a | mismatch_b;

  always_comb begin
    first_memory = 4'd0;
    for (int m = 8; m >= 0; m--) begin
      if (mismatch[m]) begin
        first_memory = 4'(m);
      end
    end
  end

  always_ff @(posedge bist_clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      fail <= 1'b0;
      fail_memory <= '0;
      fail_port <= 1'b0;
      fail_address <= '0;
    end else if (state_q == IDLE && start_request && mode_seen) begin
      fail <= 1'b0;
      fail_memory <= '0;
      fail_port <= 1'b0;
      fail_address <= '0;
    end else if (busy_q && !fail && (mismatch != 9'd0)) begin
      fail <= 1'b1;
      fail_memory <= first_memory;
      fail_port <= port_q;
      fail_address <= address_stage3_q;
    end
  end

  assign busy = busy_q;

endmodule
