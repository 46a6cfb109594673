// Socket-link FEC, CRC and replay block.
module chalcocite_fec (
  // CLOCKS AND RESETS
  input  logic         lclk,
  input  logic         fclk,
  input  logic         scan_clk,
  input  logic         lrst_n,
  input  logic         frst_n,

  // PHY RECEIVE
  input  logic         phy_rx_valid,
  input  logic         phy_rx_sof,
  input  logic [511:0] phy_rx_data,

  // PHY TRANSMIT
  output logic         phy_tx_valid,
  output logic         phy_tx_sof,
  output logic [511:0] phy_tx_data,

  // PROTOCOL INGRESS
  input  logic         pl_tx_valid,
  input  logic         pl_tx_sof,
  input  logic         pl_tx_cfg,
  input  logic [511:0] pl_tx_data,
  output logic         pl_tx_ready,
  output logic         pl_cfg_ready,
  output logic         pl_cfg_rsp_valid,
  output logic [63:0]  pl_cfg_rsp_data,

  // FABRIC EGRESS
  output logic         fab_rx_valid,
  output logic         fab_rx_sof,
  output logic [511:0] fab_rx_data,
  input  logic         fab_rx_credit,

  // PASS-THROUGH
  input  logic [575:0] ha_in_data,
  output logic [575:0] ha_out_data,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
