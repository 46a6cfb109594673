`ifdef SPEED_GRADE_36G
module chalcocite_fec_36g (
`else
module chalcocite_fec (
`endif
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

  import fec_ref_pkg::*;
  import link_ref_pkg::*;

  assign scan_out = '0;

  // RESETS
  logic lclk_hold;                    // synchronizer output, asserted with the pin
  logic lclk_sync;
  logic lclk_reset;                   // logic reset, two flops later
  logic lclk_reset_delay;
  logic fclk_hold;
  logic fclk_sync;
  logic fclk_reset;
  logic fclk_reset_delay;

  always @(posedge lclk or negedge lrst_n)
    if (!lrst_n) begin
      lclk_sync <= 1'b1;
      lclk_hold <= 1'b1;
    end else begin
      lclk_sync <= 1'b0;
      lclk_hold <= lclk_sync;
    end

  always @(posedge lclk) begin
    lclk_reset_delay <= lclk_hold;
    lclk_reset <= lclk_reset_delay;
  end

  always @(posedge fclk or negedge frst_n)
    if (!frst_n) begin
      fclk_sync <= 1'b1;
      fclk_hold <= 1'b1;
    end else begin
      fclk_sync <= 1'b0;
      fclk_hold <= fclk_sync;
    end

  always @(posedge fclk) begin
    fclk_reset_delay <= fclk_hold;
    fclk_reset <= fclk_reset_delay;
  end

  // LINK ENGINE AND RECEIVE BUFFER
  link_end    engine = new("block");
  flit_t      buffer_flit[$];
  realtime    buffer_time[$];
  bit         fclk_side_reset;

  // LCLK STATE
  logic         phy_tx_valid_q;
  logic         phy_tx_sof_q;
  logic [511:0] phy_tx_data_q;
  logic         pl_tx_ready_q;
  logic         pl_cfg_ready_q;
  longint     edge_count;
  int         rx_beat;
  flit_t      rx_flit;
  flit_t      verdict_flit[$];
  longint     verdict_edge[$];
  flit_t      tx_flit[$];
  longint     tx_start[$];
  logic       tx_valid_register;
  logic       tx_sof_register;
  logic [511:0] tx_data_register;
  int         unit_beats;
  flit_t      unit_flit;
  logic       ready_register;
  logic       cfg_ready_register;
  int         cfg_op[$];
  int         cfg_address[$];
  int         cfg_index[$];
  logic [31:0] cfg_data[$];
  longint     cfg_due[$];
  logic       rsp_valid_register;
  logic [63:0] rsp_data_register;
  logic [33:0] log_memory[512];
  int         log_count;
  int         log_writes;
  logic [33:0] log_queue[$];         // entries still to be written, one an edge
  longint     log_due[$];
  int         counts_last[7];        // engine counts at the end of the last step
  int         counts_shown[7];       // at the end of the step before, as the registers show them
  int         counts_cleared[7];     // taken off by clears
  int         clear_pending;         // counter cleared in the next step, or -1
  bit         log_clear_pending;
  logic [1:0] mode_ctrl;
  logic [15:0] window_register;
  logic [15:0] fec_threshold_register;
  logic [15:0] bypass_threshold_register;
  logic [15:0] replay_timeout_register;

  function automatic void lclk_clear();
    engine.reset();
    engine.clear_counters();
    engine.tx_units.delete();
    engine.delivered.delete();
    engine.buffer_flits = 32;
    engine.replay_lag = 1;
    edge_count = 0;
    rx_beat = 0;
    verdict_flit.delete();
    verdict_edge.delete();
    tx_flit.delete();
    tx_start.delete();
    tx_valid_register = 0;
    tx_sof_register = 0;
    unit_beats = 0;
    ready_register = 0;
    cfg_ready_register = 0;
    cfg_op.delete();
    cfg_address.delete();
    cfg_index.delete();
    cfg_data.delete();
    cfg_due.delete();
    rsp_valid_register = 0;
    log_count = 0;
    log_queue.delete();
    log_due.delete();
    counts_last = '{default: 0};
    counts_shown = '{default: 0};
    counts_cleared = '{default: 0};
    clear_pending = -1;
    log_clear_pending = 0;
    mode_ctrl = 0;
    window_register = 1024;
    fec_threshold_register = 2;
    bypass_threshold_register = 0;
    replay_timeout_register = REPLAY_TIMEOUT_RESET;
    apply_registers();
  endfunction

  function automatic void apply_registers();
    engine.set_override((mode_ctrl == 1) ? 1 : (mode_ctrl == 2) ? 2 : 0);
    engine.window = window_register;
    engine.fec_threshold = fec_threshold_register;
    engine.bypass_threshold = bypass_threshold_register;
    engine.replay_timeout = replay_timeout_register;
  endfunction

  // COUNTERS AS THE REGISTERS SHOW THEM
  // A counter register takes an event one edge after the verdict, so an access sees the counts of
  // the step before. A clear acts in the next step and loses the events of the step before the write
  // and of its own. Index 5 is LOG_COUNT, kept apart.
  function automatic int engine_count(int index);
    case (index)
      0: return engine.corrected_flits;
      1: return engine.failed_flits;
      2: return engine.nak_events;
      3: return engine.replays;
      4: return engine.init_discards;
      6: return engine.accepted_flits;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] shown_count(int index);
    return 32'(counts_shown[index] - counts_cleared[index]);
  endfunction

  function automatic logic [31:0] read_register(int address);
    case (address)
      8'h00: return {30'd0, mode_ctrl};
      8'h01: return {16'd0, window_register};
      8'h02: return {16'd0, fec_threshold_register};
      8'h03: return {16'd0, bypass_threshold_register};
      8'h04: return {16'd0, replay_timeout_register};
      8'h10: return {16'd0, 8'(engine.unacked()), engine.unacked() >= REPLAY_FLITS,
                     engine.local_vote() == VOTE_BYPASS && engine.far_vote == VOTE_BYPASS,
                     engine.armed, engine.far_vote, engine.local_vote(), engine.rx_bypass, 2'(engine.state)};
      8'h11: return shown_count(0);
      8'h12: return shown_count(1);
      8'h13: return shown_count(2);
      8'h14: return shown_count(3);
      8'h15: return shown_count(4);
      8'h16: return log_count;
      8'h17: return shown_count(6);
      default: return 0;
    endcase
  endfunction

  function automatic void write_register(int address, logic [31:0] value);
    case (address)
      8'h00: mode_ctrl = value[1:0];
      8'h01: window_register = value[15:0];
      8'h02: fec_threshold_register = value[15:0];
      8'h03: bypass_threshold_register = value[15:0];
      8'h04: replay_timeout_register = value[15:0];
      8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h17: clear_pending = address - 8'h11;
      default: ;
    endcase
    apply_registers();
  endfunction

  // One received flit at its verdict, with its error log entries on the edges that follow
  function automatic void verdict(flit_t flit);
    if (!engine.rx_bypass) begin
      decode_t result = decode(flit);
      int      entries = 0;
      for (int codeword = 0; codeword < 3; codeword++)
        if (result.outcome[codeword] != CW_CLEAN) begin
          log_queue.push_back(log_entry(result, codeword, get_header(result.corrected).seq));
          log_due.push_back(edge_count + 1 + entries);
          entries++;
        end
    end
    engine.buffer_halt = fclk_side_reset;
    engine.receive(flit);
    while (engine.delivered.size() > 0) begin
      buffer_flit.push_back(engine.delivered.pop_front().flit);
      buffer_time.push_back($realtime);
    end
  endfunction

  function automatic void lclk_step();
    bit log_clear;
    edge_count++;
    counts_shown = counts_last;
    foreach (counts_last[index])
      counts_last[index] = engine_count(index);
    if (clear_pending >= 0)
      counts_cleared[clear_pending] = counts_last[clear_pending];
    clear_pending = -1;

    // T0 picks the flit, and the port shows its beat 0 two cycles later
    if (edge_count % 4 == 0) begin
      tx_flit.push_back(engine.transmit());
      tx_start.push_back(edge_count + 2);
    end
    tx_valid_register = 0;
    if (tx_start.size() > 0 && edge_count >= tx_start[0]) begin
      int beat = int'(edge_count - tx_start[0]);
      tx_valid_register = 1;
      tx_sof_register = beat == 0;
      tx_data_register = get_beat(tx_flit[0], beat);
      if (beat == 3) begin
        void'(tx_flit.pop_front());
        void'(tx_start.pop_front());
      end
    end
    engine.tick();

    // verdict three cycles after the last beat, two in bypass
    while (verdict_edge.size() > 0 && verdict_edge[0] <= edge_count) begin
      verdict(verdict_flit.pop_front());
      void'(verdict_edge.pop_front());
    end
    if (!phy_rx_valid) begin
      rx_beat = 0;
    end else if (phy_rx_sof) begin
      rx_flit[511:0] = phy_rx_data;
      rx_beat = 1;
    end else if (rx_beat > 0) begin
      rx_flit[512*rx_beat +: 512] = phy_rx_data;
      rx_beat++;
      if (rx_beat == 4) begin
        rx_beat = 0;
        verdict_flit.push_back(rx_flit);
        verdict_edge.push_back(edge_count + (engine.rx_bypass ? 2 : 3));
      end
    end

    // ingress
    if (pl_tx_valid && !pl_tx_cfg && ready_register) begin
      unit_flit[512*unit_beats +: 512] = pl_tx_data;
      unit_beats++;
      if (unit_beats == 4) begin
        engine.tx_units.push_back(get_payload(unit_flit));
        unit_beats = 0;
      end
    end
    if (pl_tx_valid && pl_tx_cfg && cfg_ready_register && pl_tx_data[1:0] != 0) begin
      cfg_op.push_back(pl_tx_data[1:0]);
      cfg_address.push_back(pl_tx_data[15:8]);
      cfg_index.push_back(pl_tx_data[24:16]);
      cfg_data.push_back(pl_tx_data[63:32]);
      cfg_due.push_back(edge_count + 1);
    end
    ready_register = unit_beats != 0 || engine.tx_units.size() < 2;

    // configuration responses
    // A write answers a setting after the write and a counter before its clear
    rsp_valid_register = 0;
    log_clear = 0;
    log_writes = log_due.size() > 0 && log_due[0] == edge_count;
    if (cfg_due.size() > 0 && edge_count >= cfg_due[0] && !(cfg_op[0] == 3 && log_writes > 0)) begin
      case (cfg_op[0])
        1: begin
          rsp_data_register = {32'd0, read_register(cfg_address[0])};
          write_register(cfg_address[0], cfg_data[0]);
          if (cfg_address[0] < 8'h11 || cfg_address[0] > 8'h17)
            rsp_data_register = {32'd0, read_register(cfg_address[0])};
          log_clear = cfg_address[0] == 8'h16;
        end
        2: rsp_data_register = {32'd0, read_register(cfg_address[0])};
        default: rsp_data_register = {30'd0, log_memory[cfg_index[0]]};
      endcase
      rsp_valid_register = 1;
      void'(cfg_op.pop_front());
      void'(cfg_address.pop_front());
      void'(cfg_index.pop_front());
      void'(cfg_data.pop_front());
      void'(cfg_due.pop_front());
    end
    cfg_ready_register = cfg_due.size() == 0;

    // Entries written at a clear's edge and the next go to their old places and are not counted
    if (log_writes > 0) begin
      log_memory[log_count % 512] = log_queue.pop_front();
      void'(log_due.pop_front());
      log_count++;
    end
    if (log_clear_pending)
      log_count = 0;
    log_clear_pending = log_clear;
  endfunction

  always @(posedge lclk) begin
    if (lclk_reset) begin
      lclk_clear();
      buffer_flit.delete();
      buffer_time.delete();
    end else begin
      lclk_step();
    end
    phy_tx_valid_q <= tx_valid_register;
    phy_tx_sof_q <= tx_sof_register;
    phy_tx_data_q <= tx_data_register;
    pl_tx_ready_q <= ready_register && !lclk_reset;
    pl_cfg_ready_q <= cfg_ready_register && !lclk_reset;
    pl_cfg_rsp_valid <= rsp_valid_register;
    if (rsp_valid_register)
      pl_cfg_rsp_data <= rsp_data_register;
  end

  assign phy_tx_valid = phy_tx_valid_q && !lclk_hold;
  assign phy_tx_sof = phy_tx_sof_q;
  assign phy_tx_data = phy_tx_data_q;
  assign pl_tx_ready = pl_tx_ready_q && !lclk_hold;
  assign pl_cfg_ready = pl_cfg_ready_q && !lclk_hold;

  // FCLK SIDE
  int     credits;
  int     egress_beat;
  flit_t  egress_flit;
  logic   egress_valid;
  logic   egress_sof;
  logic [511:0] egress_data;
  logic [575:0] ha_first;

  always @(posedge fclk) begin
    fclk_side_reset <= fclk_reset;
    if (fclk_reset) begin
      credits = 0;
      egress_beat = 0;
      egress_valid <= 0;
      egress_sof <= 0;
      ha_first <= '0;
      ha_out_data <= '0;
      buffer_flit.delete();
      buffer_time.delete();
      engine.buffer_used = 0;
    end else begin
      ha_first <= ha_in_data;
      ha_out_data <= ha_first;
      egress_valid <= 0;
      if (egress_beat == 0 && credits > 0 && buffer_flit.size() > 0 &&
          $realtime >= buffer_time[0] + 2.5) begin
        egress_flit = buffer_flit.pop_front();
        void'(buffer_time.pop_front());
        credits--;
        egress_beat = 4;
      end
      if (egress_beat > 0) begin
        egress_valid <= 1;
        egress_sof <= egress_beat == 4;
        egress_data <= get_beat(egress_flit, 4 - egress_beat);
        egress_beat--;
        if (egress_beat == 0 && engine.buffer_used > 0)
          engine.buffer_used--;
      end
      if (fab_rx_credit)
        credits++;
    end
  end

  assign fab_rx_valid = egress_valid && !fclk_hold;
  assign fab_rx_sof = egress_sof;
  assign fab_rx_data = egress_data;

endmodule
