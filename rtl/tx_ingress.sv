// Protocol ingress: port registers, two unit buffers for the framer, and configuration beats.
module tx_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_enable,
  input  logic         scan_en,

  // PROTOCOL INGRESS
  input  logic         pl_tx_valid,
  input  logic         pl_tx_sof,
  input  logic         pl_tx_cfg,
  input  logic [511:0] pl_tx_data,
  output logic         pl_tx_ready,
  output logic         pl_cfg_ready,

  // CONFIGURATION
  output logic         cfg_valid,
  output logic [1:0]   cfg_operation,
  output logic [7:0]   cfg_address,
  output logic [8:0]   cfg_log_index,
  output logic [15:0]  cfg_write_value,
  input  logic         cfg_done,

  // FRAMER
  output logic         unit_staged,
  input  logic         unit_take,
  output logic [511:0] stage_data
);

  // HANDSHAKE
  logic ready;                         // payload ready, registered
  logic cfg_ready;                     // configuration ready, registered
  logic cfg_pending;                   // a configuration beat is taken and not yet answered
  logic [1:0] unit_beat;               // beats of the current unit taken so far
  logic payload_take;
  logic cfg_take;
  logic unit_done;

  assign pl_tx_ready  = ready && port_enable;
  assign pl_cfg_ready = cfg_ready && port_enable;

  assign payload_take = pl_tx_valid && pl_tx_ready && !pl_tx_cfg && (unit_beat != 2'd0 || pl_tx_sof);
  assign cfg_take     = pl_tx_valid && pl_cfg_ready && pl_tx_cfg;
  assign unit_done    = payload_take && unit_beat == 2'd3;

  // INGRESS REGISTERS
  logic         in_payload;
  logic         in_cfg;
  logic [1:0]   in_beat;
  logic         in_buffer;
  logic [511:0] in_data;
  logic         in_clk;

  clock_gate u_in_gate (
    .clk        (clk),
    .enable     (pl_tx_valid),
    .test_enable(scan_en),
    .gated_clk  (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= pl_tx_data;
  end

  // UNIT ACCOUNTING
  // A buffer takes a new unit while its previous unit drains: the drain started at least one cycle
  // before the first beat was taken, so each old beat is read before the new one lands on it.
  logic [1:0] staged;                  // whole units waiting for the framer
  logic [1:0] staged_next;
  logic       fill_buffer;
  logic       read_buffer;
  logic [1:0] read_beat;

  assign staged_next = staged + 2'(unit_done) - 2'(unit_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready       <= 1'b0;
      cfg_ready   <= 1'b0;
      cfg_pending <= 1'b0;
      unit_beat   <= 2'd0;
      staged      <= 2'd0;
      fill_buffer <= 1'b0;
      read_buffer <= 1'b0;
      read_beat   <= 2'd0;
    end else begin
      ready       <= staged_next != 2'd2;
      cfg_pending <= cfg_take || (cfg_pending && !cfg_done);
      cfg_ready   <= !(cfg_take || (cfg_pending && !cfg_done));
      staged      <= staged_next;
      if (payload_take)
        unit_beat <= unit_beat + 1'b1;
      if (unit_done)
        fill_buffer <= !fill_buffer;
      if (unit_take || read_beat != 2'd0)
        read_beat <= read_beat + 1'b1;
      if (read_beat == 2'd3)
        read_buffer <= !read_buffer;
    end
  end

  // The handshake readies are low in reset, so these follow without a reset of their own
  always_ff @(posedge clk) begin
    in_payload <= payload_take;
    in_cfg     <= cfg_take;
    in_beat    <= unit_beat;
    in_buffer  <= fill_buffer;
  end

  // UNIT BUFFERS
  logic [511:0] buffer_beat [2][4];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar beat = 0; beat < 4; beat++) begin : g_beat
      logic         beat_clk;
      logic [511:0] held;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (in_payload && in_buffer == 1'(buffer) && in_beat == 2'(beat)),
        .test_enable(scan_en),
        .gated_clk  (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        held <= in_data;
      end

      assign buffer_beat[buffer][beat] = held;
    end
  end

  // OUTPUTS
  assign unit_staged = staged != 2'd0;
  assign stage_data  = buffer_beat[read_buffer][read_beat];

  // COMMAND FIELDS
  assign cfg_valid       = in_cfg;
  assign cfg_operation   = in_data[1:0];
  assign cfg_address     = in_data[15:8];
  assign cfg_log_index   = in_data[24:16];
  assign cfg_write_value = in_data[47:32];

endmodule
