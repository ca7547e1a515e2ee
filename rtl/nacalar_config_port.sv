// Configuration and counter crossing between the ring and one domain
//
// A request toggle on the ring side and an acknowledge toggle on the domain side run a two-phase handshake
// that repeats without pause. At each round the ring side holds the configuration and takes the domain's
// last counter snapshot, and the domain side, seeing the request, takes the held configuration into its
// copy and snapshots its counters before it acknowledges. Both held copies are stable
// whenever the other side reads them. The units behind the port take their settings at their own
// crossing boundaries, so the copy changes in one edge and needs no load strobe.
module nacalar_config_port #(
  parameter int                     CONFIG_BITS  = 8,
  parameter int                     STATUS_BITS  = 16,
  parameter logic [CONFIG_BITS-1:0] CONFIG_RESET = '0
) (
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [CONFIG_BITS-1:0] ring_config,
  output logic [STATUS_BITS-1:0] ring_status,
  input  logic                   domain_clk,
  input  logic                   domain_base_rst_n,
  input  logic                   domain_rst_n,
  output logic [CONFIG_BITS-1:0] domain_config,
  input  logic [STATUS_BITS-1:0] domain_status
);

  logic                   request_q;
  logic                   acknowledge_seen;
  logic [CONFIG_BITS-1:0] config_hold_q;
  logic [STATUS_BITS-1:0] ring_status_q;
  logic                   request_seen;
  logic                   acknowledge_q;
  logic                   running_q;
  logic [CONFIG_BITS-1:0] domain_config_q;
  logic [STATUS_BITS-1:0] status_hold_q;

  // Ring side
  nacalar_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_seen)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_q <= 1'b0;
      config_hold_q <= CONFIG_RESET;
      ring_status_q <= '0;
    end else if (acknowledge_seen == request_q) begin
      request_q <= !request_q;
      config_hold_q <= ring_config;
      ring_status_q <= status_hold_q;
    end
  end

  assign ring_status = ring_status_q;

  // Domain side
  nacalar_sync u_request_sync (
    .clk      (domain_clk),
    .rst_n    (domain_base_rst_n),
    .data_in  (request_q),
    .data_out (request_seen)
  );

  // Snapshots are taken only while the domain runs, so a read during its reset returns the last one.
  always_ff @(posedge domain_clk or negedge domain_rst_n) begin
    if (!domain_rst_n) begin
      running_q <= 1'b0;
    end else begin
      running_q <= 1'b1;
    end
  end

  always_ff @(posedge domain_clk or negedge domain_base_rst_n) begin
    if (!domain_base_rst_n) begin
      acknowledge_q <= 1'b0;
      domain_config_q <= CONFIG_RESET;
      status_hold_q <= '0;
    end else if (request_seen != acknowledge_q) begin
      acknowledge_q <= request_seen;
      domain_config_q <= config_hold_q;
      if (running_q) begin
        status_hold_q <= domain_status;
      end
    end
  end

  assign domain_config = domain_config_q;

endmodule
