// Nacalar-CIC chip: pad ring, scan pin sharing and the core
module nacalar_cic (
  input  wire        fe_clk,
  input  wire [5:0]  fe1_data,
  input  wire [5:0]  fe2_data,
  input  wire [5:0]  fe3_data,
  input  wire [5:0]  fe4_data,
  input  wire [5:0]  fe5_data,
  input  wire [5:0]  fe6_data,
  input  wire [5:0]  fe7_data,
  input  wire [5:0]  fe8_data,
  output wire [15:0] out_data,
  output wire        out_clk,
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        ring_clk,
  input  wire        ring_din,
  output wire        ring_dout,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo
);

  logic        fe_clk_core;
  logic [47:0] fe_data_core;
  logic        core_clk_core;
  logic        rst_n_core;
  logic        ring_clk_core;
  logic        ring_din_core;
  logic        ring_dout_core;
  logic        tms_core;
  logic        tdi_core;
  logic        tdo_core;
  logic [15:0] out_data_core;
  logic [15:0] out_data_pad;
  logic        out_clk_core;
  logic        test_mode;
  logic        scan_enable;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // The pads' supply pins join the pad ring by abutment and have no Liberty pins, so they stay open here.
  /* verilator lint_off PINMISSING */

  // West pads
  sg13g2_IOPadIn u_pad_fe_clk (
    .pad   (fe_clk),
    .p2c   (fe_clk_core)
  );

  for (genvar i = 0; i < 6; i++) begin : g_fe1_data
    sg13g2_IOPadIn u_pad (
      .pad   (fe1_data[i]),
      .p2c   (fe_data_core[i])
    );
  end

  for (genvar i = 0; i < 6; i++) begin : g_fe2_data
    sg13g2_IOPadIn u_pad (
      .pad   (fe2_data[i]),
      .p2c   (fe_data_core[6 + i])
    );
  end

  for (genvar i = 0; i < 6; i++) begin : g_fe3_data
    sg13g2_IOPadIn u_pad (
      .pad   (fe3_data[i]),
      .p2c   (fe_data_core[12 + i])
    );
  end

  for (genvar i = 0; i < 6; i++) begin : g_fe4_data
    sg13g2_IOPadIn u_pad (
      .pad   (fe4_data[i]),
      .p2c   (fe_data_core[18 + i])
    );
  end

  // North pads
  for (genvar i = 0; i < 6; i++) begin : g_fe5_data
    sg13g2_IOPadIn u_pad (
      .pad   (fe5_data[i]),
      .p2c   (fe_data_core[24 + i])
    );
  end

  for (genvar i = 0; i < 6; i++) begin : g_fe6_data
    sg13g2_IOPadIn u_pad (
      .pad   (fe6_data[i]),
      .p2c   (fe_data_core[30 + i])
    );
  end

  for (genvar i = 0; i < 6; i++) begin : g_fe7_data
    sg13g2_IOPadIn u_pad (
      .pad   (fe7_data[i]),
      .p2c   (fe_data_core[36 + i])
    );
  end

  for (genvar i = 0; i < 6; i++) begin : g_fe8_data
    sg13g2_IOPadIn u_pad (
      .pad   (fe8_data[i]),
      .p2c   (fe_data_core[42 + i])
    );
  end

  // East pads
  // out_clk goes through the same pad type as out_data, so their delays track.
  for (genvar i = 0; i < 16; i++) begin : g_out_data
    sg13g2_IOPadOut30mA u_pad (
      .pad   (out_data[i]),
      .c2p   (out_data_pad[i])
    );
  end

  sg13g2_IOPadOut30mA u_pad_out_clk (
    .pad   (out_clk),
    .c2p   (out_clk_core)
  );

  // South pads
  sg13g2_IOPadIn u_pad_core_clk (
    .pad   (core_clk),
    .p2c   (core_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad   (rst_n),
    .p2c   (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_ring_clk (
    .pad   (ring_clk),
    .p2c   (ring_clk_core)
  );

  sg13g2_IOPadIn u_pad_ring_din (
    .pad   (ring_din),
    .p2c   (ring_din_core)
  );

  sg13g2_IOPadOut30mA u_pad_ring_dout (
    .pad   (ring_dout),
    .c2p   (ring_dout_core)
  );

  sg13g2_IOPadIn u_pad_tms (
    .pad   (tms),
    .p2c   (tms_core)
  );

  sg13g2_IOPadIn u_pad_tdi (
    .pad   (tdi),
    .p2c   (tdi_core)
  );

  sg13g2_IOPadOut30mA u_pad_tdo (
    .pad   (tdo),
    .c2p   (tdo_core)
  );

  // Supply pads
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south1 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south2 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south2 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_south0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_south0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_east0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_east1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_east0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_east1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east1 ();

  /* verilator lint_on PINMISSING */

  // Scan pins
  // In test mode chain k enters on fek_data[0] and leaves on out_data[k-1], and scan_en is fe1_data[1].
  assign scan_enable = test_mode && fe_data_core[1];

  for (genvar k = 0; k < 8; k++) begin : g_scan
    assign scan_in[k] = fe_data_core[6*k];
    assign out_data_pad[k] = test_mode ? scan_out[k] : out_data_core[k];
  end

  assign out_data_pad[15:8] = out_data_core[15:8];

  // Core
  nacalar_core u_core (
    .core_clk    (core_clk_core),
    .fe_clk      (fe_clk_core),
    .ring_clk    (ring_clk_core),
    .rst_n       (rst_n_core),
    .fe_data     (fe_data_core),
    .out_data    (out_data_core),
    .out_clk     (out_clk_core),
    .ring_din    (ring_din_core),
    .ring_dout   (ring_dout_core),
    .tms         (tms_core),
    .tdi         (tdi_core),
    .tdo         (tdo_core),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
