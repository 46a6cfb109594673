// Both resets at their minimum length from an unknown start, with the control outputs watched for X and Z.
`timescale 1ns/1ps

module reset_x_tb;

`ifdef SPEED_GRADE_36G
  localparam real LCLK_PERIOD = 0.889;
  localparam real FCLK_PERIOD = 0.800;
`else
  localparam real LCLK_PERIOD = 1.0;
  localparam real FCLK_PERIOD = 0.909;
`endif
  localparam int  RESET_CYCLES = 32;        // minimum length of either reset, in lclk cycles
  localparam int  WATCH_CYCLES = 2000;      // lclk cycles watched after the release
  localparam real FALL_TIME = 4.3;          // between clock edges, a few cycles after the start

  // CLOCKS
  logic lclk = 1'b0;
  logic fclk = 1'b0;

  always #(LCLK_PERIOD / 2) lclk = ~lclk;
  always #(FCLK_PERIOD / 2) fclk = ~fclk;

  // INPUTS
  // Every input is known from the start, and the design itself starts unknown
  logic lrst_n = 1'b1;
  logic frst_n = 1'b1;

  // OUTPUTS
  wire         phy_tx_valid;
  wire         phy_tx_sof;
  wire [511:0] phy_tx_data;
  wire         pl_tx_ready;
  wire         pl_cfg_ready;
  wire         pl_cfg_rsp_valid;
  wire [63:0]  pl_cfg_rsp_data;
  wire         fab_rx_valid;
  wire         fab_rx_sof;
  wire [511:0] fab_rx_data;
  wire [575:0] ha_out_data;
  wire [15:0]  scan_out;

`ifdef SPEED_GRADE_36G
  chalcocite_fec_36g dut (
`else
  chalcocite_fec dut (
`endif
    .lclk            (lclk),
    .fclk            (fclk),
    .scan_clk        (1'b0),
    .lrst_n          (lrst_n),
    .frst_n          (frst_n),
    .phy_rx_valid    (1'b0),
    .phy_rx_sof      (1'b0),
    .phy_rx_data     ('0),
    .phy_tx_valid    (phy_tx_valid),
    .phy_tx_sof      (phy_tx_sof),
    .phy_tx_data     (phy_tx_data),
    .pl_tx_valid     (1'b0),
    .pl_tx_sof       (1'b0),
    .pl_tx_cfg       (1'b0),
    .pl_tx_data      ('0),
    .pl_tx_ready     (pl_tx_ready),
    .pl_cfg_ready    (pl_cfg_ready),
    .pl_cfg_rsp_valid(pl_cfg_rsp_valid),
    .pl_cfg_rsp_data (pl_cfg_rsp_data),
    .fab_rx_valid    (fab_rx_valid),
    .fab_rx_sof      (fab_rx_sof),
    .fab_rx_data     (fab_rx_data),
    .fab_rx_credit   (1'b0),
    .ha_in_data      ('0),
    .ha_out_data     (ha_out_data),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // GROUPS OF OUTPUTS
  wire [4:0] lclk_controls = {phy_tx_valid, phy_tx_sof, pl_tx_ready, pl_cfg_ready, pl_cfg_rsp_valid};
  wire [1:0] fclk_controls = {fab_rx_valid, fab_rx_sof};
  wire [3:0] lclk_handshakes = {phy_tx_valid, pl_tx_ready, pl_cfg_ready, pl_cfg_rsp_valid};
  wire       fclk_handshakes = fab_rx_valid;
  localparam string LCLK_NAMES [5] = '{"phy_tx_valid", "phy_tx_sof", "pl_tx_ready", "pl_cfg_ready", "pl_cfg_rsp_valid"};
  localparam string FCLK_NAMES [2] = '{"fab_rx_valid", "fab_rx_sof"};

  // WINDOWS
  // A domain's handshakes are watched from its first clock edge after the pins fall until they
  // rise, and every control output from the release to the end.
  logic lclk_in_reset = 1'b0;
  logic fclk_in_reset = 1'b0;
  logic released = 1'b0;
  int   reset_faults = 0;
  int   unknown_faults = 0;
  int   lclk_samples = 0;
  int   fclk_samples = 0;

  always @(posedge lclk) begin
    if (!lrst_n && !released)
      lclk_in_reset <= 1'b1;
  end

  always @(posedge fclk) begin
    if (!frst_n && !released)
      fclk_in_reset <= 1'b1;
  end

  // DURING RESET
  always @(lclk_handshakes or lclk_in_reset or lclk) begin
    if (lclk_in_reset && !released) begin
      lclk_samples++;
      if (lclk_handshakes !== '0) begin
        reset_faults++;
        if (reset_faults <= 10)
          $display("reset_x: FAIL at %0.3f ns in lclk reset, handshakes %b (phy_tx_valid, pl_tx_ready, pl_cfg_ready, pl_cfg_rsp_valid)",
                   $realtime, lclk_handshakes);
      end
    end
  end

  always @(fclk_handshakes or fclk_in_reset or fclk) begin
    if (fclk_in_reset && !released) begin
      fclk_samples++;
      if (fclk_handshakes !== 1'b0) begin
        reset_faults++;
        if (reset_faults <= 10)
          $display("reset_x: FAIL at %0.3f ns in fclk reset, fab_rx_valid %b", $realtime, fclk_handshakes);
      end
    end
  end

  // AFTER THE RELEASE
  always @(lclk_controls or released or lclk) begin
    if (released) begin
      lclk_samples++;
      foreach (LCLK_NAMES[index]) begin
        if ($isunknown(lclk_controls[4 - index])) begin
          unknown_faults++;
          if (unknown_faults <= 10)
            $display("reset_x: FAIL at %0.3f ns after the release, %s is %b", $realtime, LCLK_NAMES[index],
                     lclk_controls[4 - index]);
        end
      end
    end
  end

  always @(fclk_controls or released or fclk) begin
    if (released) begin
      fclk_samples++;
      foreach (FCLK_NAMES[index]) begin
        if ($isunknown(fclk_controls[1 - index])) begin
          unknown_faults++;
          if (unknown_faults <= 10)
            $display("reset_x: FAIL at %0.3f ns after the release, %s is %b", $realtime, FCLK_NAMES[index],
                     fclk_controls[1 - index]);
        end
      end
    end
  end

  // SEQUENCE
  int tx_beats = 0;

  always @(posedge lclk) begin
    if (released && phy_tx_valid === 1'b1)
      tx_beats++;
  end

  initial begin
    #(FALL_TIME);
    lrst_n = 1'b0;
    frst_n = 1'b0;
    #(RESET_CYCLES * LCLK_PERIOD);
    lrst_n = 1'b1;
    frst_n = 1'b1;
    released = 1'b1;
    #(WATCH_CYCLES * LCLK_PERIOD);

    // REPORT
    if (lclk_samples == 0 || fclk_samples == 0)
      $error("reset_x: FAIL nothing was sampled");
    if (reset_faults != 0)
      $error("reset_x: FAIL %0d samples with a handshake output not 0 in reset", reset_faults);
    if (unknown_faults != 0)
      $error("reset_x: FAIL %0d samples with a control output unknown after the release", unknown_faults);
    if (lclk_samples != 0 && fclk_samples != 0 && reset_faults == 0 && unknown_faults == 0)
      $display("reset_x: PASS resets of %0d lclk cycles, %0d lclk and %0d fclk samples, %0d transmit beats after the release",
               RESET_CYCLES, lclk_samples, fclk_samples, tx_beats);
    $finish;
  end

endmodule
