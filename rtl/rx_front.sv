// Receive port registers, beat counting and the hold line that keeps each flit until it is corrected.
module rx_front (
  input  logic         clk,
  input  logic         rst,

  // PHY RECEIVE
  input  logic         phy_rx_valid,
  input  logic         phy_rx_sof,
  input  logic [511:0] phy_rx_data,

  // BEATS TO THE DECODERS
  output logic [1:0]   beat_index,
  output logic [511:0] beat_data,
  output logic [111:0] previous_tail,   // lanes 50 to 63 of the beat before
  output logic         flit_complete,   // the beats of one flit ended last cycle
  output logic [47:0]  header_raw,      // valid with flit_complete

  // RECEIVE BUFFER WRITE
  input  logic         write_start,
  input  logic [511:0] correction_mask,
  output logic         write_valid,
  output logic [1:0]   write_index,
  output logic [511:0] write_data
);

  localparam int HOLD_STAGES = 6;

  logic         beat_valid;
  logic         beat_first;
  logic         beat_next;
  logic [511:0] hold [HOLD_STAGES];
  logic [2:0]   write_later;

  // BEAT COUNTING
  assign beat_first = phy_rx_valid & phy_rx_sof;
  assign beat_next  = phy_rx_valid & ~phy_rx_sof & beat_valid & (beat_index != 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid    <= 1'b0;
      beat_index    <= 2'd0;
      flit_complete <= 1'b0;
    end else begin
      beat_valid    <= beat_first | beat_next;
      beat_index    <= beat_first ? 2'd0 : beat_index + 2'd1;
      flit_complete <= beat_valid & (beat_index == 2'd3);
    end
  end

  // PORT REGISTER AND HOLD LINE
  // Both load every cycle, so beat k of a flit always leaves the line six cycles after its port
  // register, whatever gaps the PHY leaves between flits.
  always_ff @(posedge clk) begin
    beat_data <= phy_rx_data;
    hold[0]   <= beat_data;
    for (int stage = 1; stage < HOLD_STAGES; stage++)
      hold[stage] <= hold[stage-1];
  end

  assign previous_tail = hold[0][511:400];
  assign header_raw    = hold[3][47:0];

  // BUFFER WRITE SEQUENCE
  always_ff @(posedge clk) begin
    if (rst)
      write_later <= 3'b000;
    else
      write_later <= {write_later[1:0], write_start};
  end

  assign write_valid = write_start | (|write_later);
  assign write_index = {write_later[1] | write_later[2], write_later[0] | write_later[2]};
  assign write_data  = hold[HOLD_STAGES-1] ^ correction_mask;

endmodule
