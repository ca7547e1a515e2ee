// Clock muxes, half_clk divider and the reset synchronizer of every domain
module nacalar_clocks (
  input  logic core_clk,
  input  logic fe_clk_in,
  input  logic ring_clk_in,
  input  logic rst_n,
  input  logic test_mode,
  input  logic clock_select,
  input  logic mode_hold,
  input  logic input_soft_reset,
  input  logic core_soft_reset,
  output logic fe_clk,
  output logic half_clk,
  output logic out_clk,
  output logic ring_clk,
  output logic tck,
  output logic fe_base_rst_n,
  output logic fe_rst_n,
  output logic core_base_rst_n,
  output logic core_rst_n,
  output logic half_rst_n,
  output logic ring_line_rst_n,
  output logic ring_rst_n,
  output logic bist_rst_n,
  output logic tap_rst_n
);

  logic half_divider_q;
  logic base_release_n;
  logic input_release_n;
  logic core_release_n;

  // Divider
  // No reset at all, so out_clk keeps running through every reset of the chip.
  always_ff @(posedge core_clk) begin
    half_divider_q <= !half_divider_q;
  end

  // The forwarded clock leaves before the half mux, so it never sees the
  // mux switch at BIST entry or exit.
  assign out_clk = half_divider_q;

  // Clock muxes
  nacalar_clock_mux u_fe_mux (
    .functional_clk (fe_clk_in),
    .test_clk       (core_clk),
    .select         (clock_select),
    .clk            (fe_clk)
  );

  nacalar_clock_mux u_half_mux (
    .functional_clk (half_divider_q),
    .test_clk       (core_clk),
    .select         (clock_select),
    .clk            (half_clk)
  );

  nacalar_clock_mux u_ring_mux (
    .functional_clk (ring_clk_in),
    .test_clk       (core_clk),
    .select         (clock_select),
    .clk            (ring_clk)
  );

  assign tck = ring_clk_in;

  // Reset causes
  assign base_release_n = rst_n && !mode_hold;
  assign input_release_n = base_release_n && !input_soft_reset;
  assign core_release_n = base_release_n && !core_soft_reset;

  // Reset synchronizers
  nacalar_reset_sync u_fe_base_reset (
    .clk        (fe_clk),
    .reset_in_n (base_release_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (fe_base_rst_n)
  );

  nacalar_reset_sync u_fe_reset (
    .clk        (fe_clk),
    .reset_in_n (input_release_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (fe_rst_n)
  );

  nacalar_reset_sync u_core_base_reset (
    .clk        (core_clk),
    .reset_in_n (base_release_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (core_base_rst_n)
  );

  nacalar_reset_sync u_core_reset (
    .clk        (core_clk),
    .reset_in_n (core_release_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (core_rst_n)
  );

  // The link's reset asserts just after a half_clk edge, two or three edges
  // after its cause, so out_data never changes between two edges of out_clk.
  nacalar_reset_sync #(
    .SYNCHRONOUS_ASSERT (1'b1)
  ) u_half_reset (
    .clk        (half_clk),
    .reset_in_n (core_release_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (half_rst_n)
  );

  nacalar_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .reset_in_n (base_release_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (ring_rst_n)
  );

  // The delay line is held with the decoder, so a clock switch at BIST entry
  // or exit reaches no live ring register.
  assign ring_line_rst_n = ring_rst_n;

  nacalar_reset_sync u_bist_reset (
    .clk        (core_clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (bist_rst_n)
  );

  // TAP reset
  // Not synchronized: the TAP sits in Test-Logic-Reset with tms high whenever it is released in operation.
  assign tap_rst_n = rst_n || test_mode;

endmodule
