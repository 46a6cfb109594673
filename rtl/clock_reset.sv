// Clock roots for scan shift and the reset synchronizers of both domains.
module clock_reset (
  input  logic lclk,
  input  logic fclk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic lrst_n,
  input  logic frst_n,
  output logic lclk_root,
  output logic fclk_root,
  output logic lport_enable,   // falls with lrst_n
  output logic fport_enable,   // falls with frst_n
  output logic lrst,           // lclk logic reset, clocked
  output logic frst,           // fclk logic reset, clocked
  output logic lrst_in_fclk,   // lrst_n seen on fclk
  output logic frst_in_lclk    // frst_n seen on lclk
);

  // CLOCK ROOTS
  clock_mux u_lclk_mux (
    .functional_clk(lclk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .clk_out       (lclk_root)
  );

  clock_mux u_fclk_mux (
    .functional_clk(fclk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .clk_out       (fclk_root)
  );

  // LCLK RESET
  reset_synchronizer u_lrst_sync (
    .clk      (lclk_root),
    .rst_n_in (lrst_n),
    .rst_n_out(lport_enable)
  );

  // Two plain stages more, so that the logic enters reset on an edge too
  logic [1:0] lrst_stages;

  always_ff @(posedge lclk_root) begin
    lrst_stages <= {lrst_stages[0], ~lport_enable};
  end

  assign lrst = lrst_stages[1];

  // FCLK RESET
  reset_synchronizer u_frst_sync (
    .clk      (fclk_root),
    .rst_n_in (frst_n),
    .rst_n_out(fport_enable)
  );

  logic [1:0] frst_stages;

  always_ff @(posedge fclk_root) begin
    frst_stages <= {frst_stages[0], ~fport_enable};
  end

  assign frst = frst_stages[1];

  // EACH RESET IN THE OTHER DOMAIN
  synchronizer #(.WIDTH(1)) u_lrst_to_fclk (
    .clk(fclk_root),
    .d  (~lrst_n),
    .q  (lrst_in_fclk)
  );

  synchronizer #(.WIDTH(1)) u_frst_to_lclk (
    .clk(lclk_root),
    .d  (~frst_n),
    .q  (frst_in_lclk)
  );

endmodule
