// Shifts a random pattern through every scan chain of the netlist and compares scan_out bit for bit.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real SCAN_PERIOD = 10.0;
`ifdef SPEED_GRADE_36G
  localparam real LCLK_PERIOD = 0.889;
  localparam real FCLK_PERIOD = 0.800;
`else
  localparam real LCLK_PERIOD = 1.0;
  localparam real FCLK_PERIOD = 0.909;
`endif

  // CLOCKS
  // The functional clocks keep running, so a flop that misses the scan clock at its root shifts wrongly
  logic scan_clk = 1'b0;
  logic lclk = 1'b0;
  logic fclk = 1'b0;

  always #(LCLK_PERIOD / 2) lclk = ~lclk;
  always #(FCLK_PERIOD / 2) fclk = ~fclk;

  // DESIGN
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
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

`ifdef SPEED_GRADE_36G
  chalcocite_fec_36g dut (
`else
  chalcocite_fec dut (
`endif
    .lclk            (lclk),
    .fclk            (fclk),
    .scan_clk        (scan_clk),
    .lrst_n          (1'b1),
    .frst_n          (1'b1),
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
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // PATTERN
  // A xorshift generator per chain, so the pattern does not depend on the simulator's random numbers
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] advance(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // SHIFT AND COMPARE
  int longest;
  int shifts;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int unknown [CHAINS];
  logic pattern [CHAINS][];
  logic expected;
  int total_compared;
  int failed_chains;
  int seed;

  initial begin
    if (!$value$plusargs("pattern_seed=%d", seed))
      seed = 1;
    if (CHAINS != $bits(scan_in))
      $error("scan_shift: %0d chains in the list against %0d scan_in ports", CHAINS, $bits(scan_in));

    longest = 0;
    foreach (LENGTHS[chain]) begin
      if (LENGTHS[chain] > longest)
        longest = LENGTHS[chain];
    end
    shifts = 2 * longest + 8;
    foreach (state[chain]) begin
      state[chain] = 32'h9e37_79b9 ^ (seed * 32'h0100_0193) ^ (chain * 32'h85eb_ca6b);
      pattern[chain] = new[shifts];
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Each bit is driven half a period before the rising edge that takes it, and the output
    // is read just before the next bit is driven
    for (int shift = 0; shift < shifts; shift++) begin
      foreach (state[chain]) begin
        state[chain] = advance(state[chain]);
        pattern[chain][shift] = state[chain][16];
        scan_in[chain] = pattern[chain][shift];
      end
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
      foreach (state[chain]) begin
        // After edge n the last flop holds the bit of edge n - L + 1, inverted once by every flop
        if (shift >= LENGTHS[chain] - 1) begin
          expected = pattern[chain][shift - LENGTHS[chain] + 1] ^ LENGTHS[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if ($isunknown(scan_out[chain]))
              unknown[chain]++;
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = shift;
          end
        end
      end
    end

    // REPORT
    total_compared = 0;
    failed_chains = 0;
    foreach (state[chain]) begin
      total_compared += compared[chain];
      if (mismatches[chain] != 0 || compared[chain] <= LENGTHS[chain]) begin
        failed_chains++;
        $display("scan_shift: chain %0d (%s, %0d flops) FAIL %0d of %0d bits wrong, %0d unknown, first at shift %0d",
                 chain, CLOCKS[chain], LENGTHS[chain], mismatches[chain], compared[chain], unknown[chain],
                 first_mismatch[chain]);
      end else begin
        $display("scan_shift: chain %0d (%s, %0d flops) ok, %0d bits compared",
                 chain, CLOCKS[chain], LENGTHS[chain], compared[chain]);
      end
    end
    if (failed_chains != 0 || CHAINS != $bits(scan_in)) begin
      $error("scan_shift: FAIL %0d of %0d chains", failed_chains, CHAINS);
    end else begin
      $display("scan_shift: PASS %0d chains, %0d shifts, %0d bits compared", CHAINS, shifts, total_compared);
    end
    $finish;
  end

endmodule
