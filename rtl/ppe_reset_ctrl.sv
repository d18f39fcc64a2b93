module ppe_reset_ctrl
  import ppe_pkg::*;
#(
  parameter int UNITS = 4
) (
  input  logic                   pkt_clk,
  input  logic                   ring_clk,
  input  logic                   pkt_rst_n,
  input  logic                   ring_rst_n,
  input  logic                   scan_mode,
  output logic                   pkt_port_enable,
  output logic                   ring_port_enable,
  output logic [NUM_ENGINES-1:0] engine_srst_n,
  output logic [UNITS-1:0]       unit_srst_n,
  output logic                   ring_srst_n
);

  logic       pkt_sync_n;
  logic       ring_sync_n;
  logic [1:0] pkt_retime_n;
  logic [1:0] ring_retime_n;
  logic       top_fanout_n;

  // synchronizers
  ppe_reset_sync #(.STAGES(PKT_SYNC_STAGES)) u_pkt_reset_sync (
    .clk       (pkt_clk),
    .rst_n     (pkt_rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(pkt_sync_n)
  );

  ppe_reset_sync #(.STAGES(RING_SYNC_STAGES)) u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(ring_sync_n)
  );

  // asynchronously asserted port gates
  assign pkt_port_enable = pkt_sync_n;
  assign ring_port_enable = ring_sync_n;

  // The synchronizer outputs drive only these two flops, so the release reaches the wide fan-out
  // through ordinary timed paths.
  always_ff @(posedge pkt_clk) begin
    pkt_retime_n <= {pkt_retime_n[0], pkt_sync_n};
  end

  always_ff @(posedge ring_clk) begin
    ring_retime_n <= {ring_retime_n[0], ring_sync_n};
  end

  assign ring_srst_n = ring_retime_n[1];

  // Timed fan-out, one flop for each engine and unit, placed beside it. Engines register
  // pkt_srst_n once more at their pins, so the top units take a second local stage and the whole
  // packet domain leaves reset on the same edge.
  always_ff @(posedge pkt_clk) begin
    engine_srst_n <= {NUM_ENGINES{pkt_retime_n[1]}};
    top_fanout_n <= pkt_retime_n[1];
  end

  always_ff @(posedge pkt_clk) begin
    unit_srst_n <= {UNITS{top_fanout_n}};
  end

endmodule
