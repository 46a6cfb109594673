// Home-agent pass-through: two register stages on fclk.
module ha_pipe (
  input  logic         clk,
  input  logic         rst,
  input  logic [575:0] in_data,
  output logic [575:0] out_data
);

  logic [575:0] first_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_stage <= '0;
      out_data    <= '0;
    end else begin
      first_stage <= in_data;
      out_data    <= first_stage;
    end
  end

endmodule
