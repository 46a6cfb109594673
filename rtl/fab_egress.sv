// Fabric egress with flit credits, buffer reads and the fabric port registers.
module fab_egress (
  input  logic         fclk,
  input  logic         frst,
  input  logic         port_enable_f,
  input  logic         scan_en,

  // FABRIC PORT
  input  logic         fab_rx_credit,
  output logic         fab_rx_valid,
  output logic         fab_rx_sof,
  output logic [511:0] fab_rx_data,

  // RECEIVE BUFFER
  input  logic         flit_ready,
  input  logic         read_valid,
  input  logic         read_sof,
  input  logic [511:0] read_data,
  output logic         read_start
);

  // CREDITS
  // A credit returned in the cycle a flit starts is counted too
  logic       credit_in;
  logic [5:0] credits;

  assign read_start = flit_ready & (credits != 6'd0);

  always_ff @(posedge fclk) begin
    if (frst) begin
      credit_in <= 1'b0;
      credits   <= 6'd0;
    end else begin
      credit_in <= fab_rx_credit;
      credits   <= credits + 6'(credit_in) - 6'(read_start);
    end
  end

  // PORT REGISTERS
  logic         valid_out;
  logic         data_clk;

  always_ff @(posedge fclk) begin
    if (frst) begin
      valid_out  <= 1'b0;
      fab_rx_sof <= 1'b0;
    end else begin
      valid_out <= read_valid;
      if (read_valid)
        fab_rx_sof <= read_sof;
    end
  end

  clock_gate u_data_gate (
    .clk        (fclk),
    .enable     (read_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    fab_rx_data <= read_data;
  end

  assign fab_rx_valid = valid_out & port_enable_f;

endmodule
