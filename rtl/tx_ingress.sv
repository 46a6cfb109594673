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
  output logic [511:0] stage_data      // the beat that the ring writes in this cycle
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
  logic       staged_any;              // at least one unit staged, registered apart for the framer

  assign staged_next = staged + 2'(unit_done) - 2'(unit_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready       <= 1'b0;
      cfg_ready   <= 1'b0;
      cfg_pending <= 1'b0;
      unit_beat   <= 2'd0;
      staged      <= 2'd0;
      fill_buffer <= 1'b0;
      staged_any  <= 1'b0;
    end else begin
      ready       <= staged_next != 2'd2;
      cfg_pending <= cfg_take || (cfg_pending && !cfg_done);
      cfg_ready   <= !(cfg_take || (cfg_pending && !cfg_done));
      staged      <= staged_next;
      staged_any  <= staged_next != 2'd0;
      if (payload_take)
        unit_beat <= unit_beat + 1'b1;
      if (unit_done)
        fill_buffer <= !fill_buffer;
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

  // WRITE BEAT PREFETCH
  // The beat that the ring writes is read from the unit buffers one cycle early into a register
  // beside the ring. Slots start every fourth cycle, so the beat follows from the slot phase: beat 0
  // of the oldest staged unit for a slot's first cycle, then beats 1 to 3 of the unit taken there.
  // Each 128-bit lane has its own copy of the selects, placed with that lane's muxes.
  logic [3:0][1:0] lane_phase;         // copy of the framer's slot phase
  logic [3:0]      lane_head;          // buffer of the oldest staged unit
  logic [3:0]      lane_taken;         // a unit was taken at this slot's start

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst) begin
        lane_phase[lane] <= 2'd0;
        lane_head[lane]  <= 1'b0;
        lane_taken[lane] <= 1'b0;
      end else begin
        lane_phase[lane] <= lane_phase[lane] + 1'b1;
        if (lane_phase[lane] == 2'd0)
          lane_taken[lane] <= unit_take;
        if (lane_phase[lane] == 2'd3 && lane_taken[lane])
          lane_head[lane] <= !lane_head[lane];
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic       next_buffer;
    logic [1:0] next_beat;
    logic       load;
    logic       beat_clk;

    assign next_beat   = lane_phase[lane] + 1'b1;
    assign next_buffer = lane_phase[lane] == 2'd3 && lane_taken[lane] ? !lane_head[lane] : lane_head[lane];

    // Loaded before every slot, and for its later beats only when a unit can be or was taken
    always_comb begin
      case (lane_phase[lane])
        2'd0:    load = staged_any;
        2'd3:    load = 1'b1;
        default: load = lane_taken[lane];
      endcase
    end

    clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      stage_data[128*lane +: 128] <= buffer_beat[next_buffer][next_beat][128*lane +: 128];
    end
  end

  // OUTPUTS
  assign unit_staged = staged_any;

  // COMMAND FIELDS
  assign cfg_valid       = in_cfg;
  assign cfg_operation   = in_data[1:0];
  assign cfg_address     = in_data[15:8];
  assign cfg_log_index   = in_data[24:16];
  assign cfg_write_value = in_data[47:32];

endmodule
