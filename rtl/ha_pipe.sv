// Home-agent pass-through: two register stages on fclk.
module ha_pipe (
  input  logic         clk,
  input  logic         rst,
  input  logic [575:0] in_data,
  output logic [575:0] out_data
);

  localparam int GROUPS = 18;
  localparam int GROUP_BITS = 576 / GROUPS;

  // LOCAL RESETS
  // The stages stand in columns at the west and east edges, so each group of 32 bits takes the
  // reset from a register of its own, placed beside it, one cycle after the domain reset.
  logic [GROUPS-1:0] first_clear;
  logic [GROUPS-1:0] second_clear;

  always_ff @(posedge clk) begin
    first_clear  <= {GROUPS{rst}};
    second_clear <= {GROUPS{rst}};
  end

  // STAGES
  logic [575:0] first_stage;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always_ff @(posedge clk) begin
      if (first_clear[group])
        first_stage[GROUP_BITS*group +: GROUP_BITS] <= '0;
      else
        first_stage[GROUP_BITS*group +: GROUP_BITS] <= in_data[GROUP_BITS*group +: GROUP_BITS];
    end

    always_ff @(posedge clk) begin
      if (second_clear[group])
        out_data[GROUP_BITS*group +: GROUP_BITS] <= '0;
      else
        out_data[GROUP_BITS*group +: GROUP_BITS] <= first_stage[GROUP_BITS*group +: GROUP_BITS];
    end
  end

endmodule
