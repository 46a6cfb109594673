module chalcocite_fec_tb;

  import fec_ref_pkg::*;
  import link_ref_pkg::*;
  import bench_pkg::*;

  // PORTS
  logic         lclk;
  logic         fclk;
  logic         scan_clk;
  logic         lrst_n;
  logic         frst_n;
  logic         phy_rx_valid;
  logic         phy_rx_sof;
  logic [511:0] phy_rx_data;
  logic         phy_tx_valid;
  logic         phy_tx_sof;
  logic [511:0] phy_tx_data;
  logic         pl_tx_valid;
  logic         pl_tx_sof;
  logic         pl_tx_cfg;
  logic [511:0] pl_tx_data;
  logic         pl_tx_ready;
  logic         pl_cfg_ready;
  logic         pl_cfg_rsp_valid;
  logic [63:0]  pl_cfg_rsp_data;
  logic         fab_rx_valid;
  logic         fab_rx_sof;
  logic [511:0] fab_rx_data;
  logic         fab_rx_credit;
  logic [575:0] ha_in_data;
  logic [575:0] ha_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  chalcocite_fec dut (
    .lclk             (lclk),
    .fclk             (fclk),
    .scan_clk         (scan_clk),
    .lrst_n           (lrst_n),
    .frst_n           (frst_n),
    .phy_rx_valid     (phy_rx_valid),
    .phy_rx_sof       (phy_rx_sof),
    .phy_rx_data      (phy_rx_data),
    .phy_tx_valid     (phy_tx_valid),
    .phy_tx_sof       (phy_tx_sof),
    .phy_tx_data      (phy_tx_data),
    .pl_tx_valid      (pl_tx_valid),
    .pl_tx_sof        (pl_tx_sof),
    .pl_tx_cfg        (pl_tx_cfg),
    .pl_tx_data       (pl_tx_data),
    .pl_tx_ready      (pl_tx_ready),
    .pl_cfg_ready     (pl_cfg_ready),
    .pl_cfg_rsp_valid (pl_cfg_rsp_valid),
    .pl_cfg_rsp_data  (pl_cfg_rsp_data),
    .fab_rx_valid     (fab_rx_valid),
    .fab_rx_sof       (fab_rx_sof),
    .fab_rx_data      (fab_rx_data),
    .fab_rx_credit    (fab_rx_credit),
    .ha_in_data       (ha_in_data),
    .ha_out_data      (ha_out_data),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // REGISTER MAP
  localparam int OP_NONE  = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ  = 2;
  localparam int OP_LOG   = 3;

  localparam int REG_MODE_CTRL        = 8'h00;
  localparam int REG_WINDOW           = 8'h01;
  localparam int REG_FEC_THRESHOLD    = 8'h02;
  localparam int REG_BYPASS_THRESHOLD = 8'h03;
  localparam int REG_REPLAY_TIMEOUT   = 8'h04;
  localparam int REG_STATUS           = 8'h10;
  localparam int REG_CORRECTED_FLITS  = 8'h11;
  localparam int REG_FAILED_FLITS     = 8'h12;
  localparam int REG_NAK_EVENTS       = 8'h13;
  localparam int REG_REPLAYS          = 8'h14;
  localparam int REG_INIT_DISCARDS    = 8'h15;
  localparam int REG_LOG_COUNT        = 8'h16;
  localparam int REG_ACCEPTED_FLITS   = 8'h17;

  localparam int MINIMUM_RESET_CYCLES = 32;

  // RUN CONTROL
  string   test_name;
  realtime lclk_period;
  realtime fclk_period;
  realtime lclk_edge_time = 0;
  realtime fclk_edge_time = 0;
  int      failures;
  int      watchdog_cycles;
  longint  cycle;                     // lclk cycles since time zero
  longint  fclk_cycle;
  bit      checks_on;                 // set once a reset has acted

  function automatic void fail(string text);
    failures++;
    if (failures <= 30)
      $display("BENCH FAIL: [%0t] %s", $realtime, text);
  endfunction

  function automatic void check(string text);
    if (text != "")
      fail(text);
  endfunction

  // MODELS
  link_phy        far;
  channel         up;                 // phy_tx to the far end
  channel         down;               // far end to phy_rx
  unit_scoreboard board_far;          // protocol ingress to the far end
  unit_scoreboard board_near;         // far end to the fabric egress
  phase_latency   ack_fec;
  phase_latency   ack_bypass;
  phase_latency   replay_fec;
  phase_latency   replay_bypass;

  // CLOCKS
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    lclk_period = period_ns;
    fclk_period = period_ns * 0.909;
    lclk = 0;
    forever begin
      #(lclk_period / 2);
      lclk = ~lclk;
      lclk_edge_time = $realtime;
    end
  end

  initial begin
    fclk = 0;
    #0.137;
    forever begin
      #(fclk_period / 2);
      fclk = ~fclk;
      fclk_edge_time = $realtime;
    end
  end

  // PROTOCOL INGRESS DRIVER
  typedef struct {
    int          op;
    int          address;
    int          index;
    logic [31:0] data;
    int          tag;
    longint      taken_cycle;
  } cfg_request_t;

  cfg_request_t cfg_waiting[$];
  cfg_request_t cfg_outstanding[$];
  logic [63:0]  cfg_result[int];
  bit           cfg_cancelled[int];
  int           cfg_next_tag;
  int           cfg_responses;

  bit     traffic_to_far;             // offer units at the ingress
  int     unit_next;                  // id of the unit being offered
  int     unit_beat;                  // next beat of that unit
  int     units_taken;
  int     bubble_percent;
  int     gap_percent;
  bit     first_beat_offered;
  int     withdrawn_first_beats;
  logic [63:0] last_rsp_data;
  bit     rsp_data_known;

  function automatic logic [511:0] unit_beat_data(int id, int beat);
    flit_t flit = '0;
    for (int word = 0; word < 64; word++)
      flit[32*word +: 32] = $urandom;
    flit[8*PAYLOAD_FIRST +: PAYLOAD_BYTES*8] = make_unit(TO_FAR, id);
    return flit[512*beat +: 512];
  endfunction

  function automatic logic [511:0] cfg_beat_data(cfg_request_t request);
    logic [511:0] data;
    for (int word = 0; word < 16; word++)
      data[32*word +: 32] = $urandom;
    data[1:0] = 2'(request.op);
    data[7:2] = 6'($urandom);
    data[15:8] = 8'(request.address);
    data[24:16] = 9'(request.index);
    data[31:25] = 7'($urandom);
    data[63:32] = request.data;
    return data;
  endfunction

  // FAR END AND LINK MONITORS
  int     dut_tx_beat;                // beat index of the transmit stream, -1 before the first
  flit_t  dut_tx_flit;
  int     dut_state_seen;             // link state shown by the last transmitted flit
  int     dut_next_new;               // next new sequence number on the wire
  int     dut_last_new_id;
  bit     dut_new_may_skip;
  int     dut_id_of_seq[int];
  int     dut_new_flits;
  longint dut_new_cycles[$];
  int     dut_replay_starts;
  bit     dut_in_replay;
  int     dut_nak_seen;
  int     dut_nak_events_seen;
  int     dut_ack_seen;
  int     dut_init_seen_entries;
  int     dut_inits_sent;
  bit     far_epoch_matches;          // the block's ack refers to the far end's current numbering
  bit     dut_announcing;             // the last RUN header sent announced bypass
  int     dut_announce_seq;

  int     down_rx_beat;
  flit_t  down_rx_flit;
  int     down_last_nak;
  longint ack_wait[int];
  longint nak_wait;
  longint last_payload_end;
  int     latency_mode;               // 0 off, 1 FEC, 2 bypass
  int     far_seq_of_id[int];
  int     far_id_of_seq[int];
  longint fclk_loss_due;              // when the block's ack bounds the flits that an fclk reset may lose
  int     far_discards_seen;
  int     far_last_run_ack;
  int     far_pending_ack;
  bit     far_supply_on;
  int     far_units_offered;
  bit     garbage_inputs;
  bit     ingress_random;             // the last ingress beat came from drive_garbage
  int     dut_next_new_at_discard;

  // INIT exchange across resets
  longint far_reset_cycle;
  longint up_sent_cycle;              // when the flit arriving at the far end left phy_tx
  longint down_sent_cycle;            // when the flit arriving at phy_rx left the far end
  bit     far_heard_new_init;         // the far end has received an INIT sent after lrst_n fell
  bit     near_heard_new_init;        // the block has received an INIT sent after the far end's reset
  bit     far_in_run;                 // the far end's last flit was NOP or PAYLOAD

  // Receive prediction for a block that decodes in FEC mode
  link_end    shadow;                 // the block's receiver, fed with the same flits
  bit         shadow_on;
  int         shadow_ack[16];
  int         shadow_nak[16];
  bit         predict_on;
  int         predicted_corrected;
  int         predicted_failed;
  log_entry_t predicted_log[$];
  longint     predicted_log_cycle[$];

  // FABRIC MODEL
  int     fab_capacity;
  int     fab_return_delay;
  bit     fab_stall;
  int     fab_credits_given;
  int     fab_credits_uncertain;
  int     fab_flits_started;
  int     fab_beat;
  flit_t  fab_flit;
  longint fab_return_time[$];
  int     fab_issue_wait;
  int     fab_initial_left;
  bit     fab_probe_after_reset;
  bit     fab_last_sof;
  logic [511:0] fab_last_data;
  bit     fab_data_known;
  int     fab_delivered;
  realtime fab_delivered_time[$];

  // RESET TRACKING
  longint lrst_fall_cycle;
  longint lrst_rise_cycle;
  longint frst_fall_fclk;
  longint frst_rise_fclk;
  bit     frst_seen;

  // PASS-THROUGH HISTORY
  logic [575:0] ha_history[$];

  // TEST INPUTS AT TIME ZERO
  initial begin
    scan_clk = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    lrst_n = 1;
    frst_n = 1;
    phy_rx_valid = 0;
    phy_rx_sof = 0;
    phy_rx_data = '0;
    pl_tx_valid = 0;
    pl_tx_sof = 0;
    pl_tx_cfg = 0;
    pl_tx_data = '0;
    fab_rx_credit = 0;
    ha_in_data = '0;
  end

  // LCLK SIDE
  function automatic void lclk_reset_state();
    unit_beat = 0;
    first_beat_offered = 0;
    foreach (cfg_outstanding[index])
      cfg_cancelled[cfg_outstanding[index].tag] = 1;
    cfg_outstanding.delete();
    dut_tx_beat = -1;
    dut_state_seen = STATE_INIT_WAIT;
    far_epoch_matches = 0;
    ack_wait.delete();
    nak_wait = -1;
    rsp_data_known = 0;
    shadow.reset();
    shadow.clear_counters();
  endfunction

  // Payload and configuration beats for the next cycle
  function automatic void drive_ingress();
    bit in_reset = !lrst_n;

    // handshakes of the cycle that just ended, unless the beat was random input
    if (ingress_random) begin
      ingress_random = 0;
    end else if (pl_tx_valid && !pl_tx_cfg && pl_tx_ready) begin
      if (in_reset)
        fail("payload beat taken while lrst_n is low");
      if (unit_beat == 0 && !pl_tx_sof)
        fail("bench offered a first beat without sof");
      unit_beat++;
      if (unit_beat == 4) begin
        unit_beat = 0;
        unit_next++;
        units_taken++;
        board_far.mark_taken(units_taken);
      end
    end else if (pl_tx_valid && pl_tx_cfg && pl_cfg_ready && cfg_waiting.size() > 0) begin
      cfg_request_t request = cfg_waiting.pop_front();
      if (in_reset)
        fail("configuration beat taken while lrst_n is low");
      request.taken_cycle = cycle - 1;
      if (request.op != OP_NONE)
        cfg_outstanding.push_back(request);
      else
        cfg_result[request.tag] = '0;
    end

    if (in_reset && unit_beat != 0)
      unit_beat = 0;

    // next beat
    pl_tx_valid <= 0;
    pl_tx_cfg <= 0;
    pl_tx_sof <= 0;
    if (unit_beat != 0) begin
      if ($urandom_range(99) >= bubble_percent) begin
        pl_tx_valid <= 1;
        pl_tx_data <= unit_beat_data(unit_next, unit_beat);
      end
      return;
    end
    if (cfg_waiting.size() > 0) begin
      if (first_beat_offered && pl_tx_valid && !pl_tx_cfg)
        withdrawn_first_beats++;
      first_beat_offered = 0;
      pl_tx_valid <= 1;
      pl_tx_cfg <= 1;
      pl_tx_data <= cfg_beat_data(cfg_waiting[0]);
      return;
    end
    if (traffic_to_far &&
        (first_beat_offered || $urandom_range(99) >= gap_percent)) begin
      first_beat_offered = 1;
      pl_tx_valid <= 1;
      pl_tx_sof <= 1;
      pl_tx_data <= unit_beat_data(unit_next, 0);
    end else begin
      first_beat_offered = 0;
    end
  endfunction

  function automatic void check_ingress_ports();
    if (!lrst_n || cycle <= lrst_fall_cycle + 1) begin
      if (pl_tx_ready || pl_cfg_ready)
        fail("pl_tx_ready or pl_cfg_ready high while lrst_n is low");
      return;
    end
    if (unit_beat != 0 && !pl_tx_ready)
      fail($sformatf("pl_tx_ready fell inside unit %0d at beat %0d", unit_next, unit_beat));
    if (cfg_outstanding.size() > 0 && pl_cfg_ready && cycle - 1 > cfg_outstanding[0].taken_cycle &&
        !pl_cfg_rsp_valid)
      fail("pl_cfg_ready high while a response is outstanding");
  endfunction

  function automatic void take_cfg_response();
    if (!pl_cfg_rsp_valid) begin
      if (rsp_data_known && pl_cfg_rsp_data !== last_rsp_data && lrst_n && cycle > lrst_rise_cycle + 8)
        fail("pl_cfg_rsp_data changed while pl_cfg_rsp_valid is low");
      return;
    end
    if (!lrst_n) begin
      if (cycle > lrst_fall_cycle + 4)
        fail("pl_cfg_rsp_valid high while the lclk logic is in reset");
      return;
    end
    last_rsp_data = pl_cfg_rsp_data;
    rsp_data_known = 1;
    if (cfg_outstanding.size() == 0) begin
      fail("configuration response without a request");
      return;
    end
    begin
      cfg_request_t request = cfg_outstanding.pop_front();
      longint delay = (cycle - 1) - request.taken_cycle;
      if (request.op != OP_LOG && delay != 2)
        fail($sformatf("register response %0d cycles after its beat, not 2", delay));
      if (request.op == OP_LOG && delay < 2)
        fail($sformatf("log response %0d cycles after its beat", delay));
      if (request.op != OP_LOG && pl_cfg_rsp_data[63:32] != 0)
        fail("register response with bits 63:32 set");
      if (request.op == OP_LOG && pl_cfg_rsp_data[63:34] != 0)
        fail("log response with bits 63:34 set");
      cfg_result[request.tag] = pl_cfg_rsp_data;
      cfg_responses++;
    end
  endfunction

  // Transmit stream of the block, checked flit by flit
  function automatic void dut_tx_flit_done();
    flit_t   flit = dut_tx_flit;
    header_t header = get_header(flit);
    string   fault = header_fault(flit);
    if (fault != "")
      fail($sformatf("transmitted %s flit: %s", kind_name(header.kind), fault));
    if (!crc_ok(flit))
      fail($sformatf("transmitted %s flit %0d with a wrong CRC", kind_name(header.kind), header.seq));
    for (int codeword = 0; codeword < 3; codeword++)
      if (rs_syndromes(flit, codeword) != 0)
        fail($sformatf("transmitted flit with wrong check bytes in codeword %0d", codeword));

    case (header.kind)
      KIND_INIT: begin
        dut_inits_sent++;
        dut_state_seen = STATE_INIT_WAIT;
        dut_next_new = 0;
        dut_id_of_seq.delete();
        dut_nak_seen = 0;
        dut_in_replay = 0;
        dut_new_may_skip = 1;
        dut_announcing = 0;
      end
      KIND_INIT_SEEN: begin
        if (dut_state_seen == STATE_RUN) begin
          dut_init_seen_entries++;
          dut_next_new_at_discard = dut_next_new;
          board_far.allow_loss();
        end
        dut_state_seen = STATE_INIT_SEEN;
        dut_next_new = 0;
        dut_id_of_seq.delete();
        dut_nak_seen = 0;
        dut_in_replay = 0;
        dut_new_may_skip = 1;
        dut_announcing = 0;
      end
      default: begin
        if (dut_state_seen != STATE_RUN)
          far_epoch_matches = 1;
        dut_state_seen = STATE_RUN;
        dut_nak_events_seen += (int'(header.nak) - dut_nak_seen + 16) % 16;
        dut_nak_seen = header.nak;
        dut_ack_seen = header.ack;
        check_announcement(header);
        if (far.engine.state == STATE_RUN && far_epoch_matches &&
            ((far.engine.next_seq - 1 - int'(header.ack) + 2048) % 1024) >= 512)
          fail($sformatf("transmitted ack %0d is ahead of the far end's last sequence %0d",
                         header.ack, (far.engine.next_seq + 1023) % 1024));
        if (header.kind == KIND_PAYLOAD)
          dut_payload_flit(header, flit);
        else
          dut_in_replay = 0;
      end
    endcase
  endfunction

  // A new announcement names the flit two after the next new one, or three when this slot already
  // took the next new one, and S stays as it is while the announcement runs
  function automatic void check_announcement(header_t header);
    int  ahead = (int'(header.bypass_seq) - dut_next_new + 1024) % 1024;
    bit  new_flit = header.kind == KIND_PAYLOAD && int'(header.seq) == dut_next_new;
    bit  fresh = ahead == 2 || (ahead == 3 && new_flit);
    if (!header.announce && header.bypass_seq != 0)
      fail($sformatf("transmitted bypass_sequence %0d without announce", header.bypass_seq));
    if (header.announce && !(dut_announcing && int'(header.bypass_seq) == dut_announce_seq) && !fresh)
      fail($sformatf("transmitted announcement of bypass from %0d with the next new flit %0d",
                     header.bypass_seq, dut_next_new));
    dut_announcing = header.announce;
    dut_announce_seq = header.bypass_seq;
  endfunction

  function automatic void dut_payload_flit(header_t header, flit_t flit);
    payload_t payload = get_payload(flit);
    int       id = unit_id(payload);
    int       seq = header.seq;
    if (payload[39:32] != 8'hA0 + TO_FAR || payload != make_unit(TO_FAR, id)) begin
      fail($sformatf("transmitted PAYLOAD flit %0d does not carry an offered unit", seq));
      return;
    end
    if (id >= units_taken)
      fail($sformatf("transmitted unit %0d before it was taken", id));
    if (seq == dut_next_new) begin
      if (id != dut_last_new_id + 1 && !dut_new_may_skip)
        fail($sformatf("new flit %0d carries unit %0d after unit %0d", seq, id, dut_last_new_id));
      if (id <= dut_last_new_id && dut_new_flits > 0)
        fail($sformatf("new flit %0d carries old unit %0d", seq, id));
      dut_id_of_seq[seq] = id;
      dut_last_new_id = id;
      dut_new_may_skip = 0;
      dut_next_new = (dut_next_new + 1) % 1024;
      dut_new_flits++;
      dut_new_cycles.push_back(cycle - 4);
      dut_in_replay = 0;
    end else begin
      if (!dut_id_of_seq.exists(seq))
        fail($sformatf("replayed flit %0d was never sent new", seq));
      else if (dut_id_of_seq[seq] != id)
        fail($sformatf("replayed flit %0d carries unit %0d, first sent with unit %0d",
                       seq, id, dut_id_of_seq[seq]));
      if (!dut_in_replay)
        dut_replay_starts++;
      dut_in_replay = 1;
    end
  endfunction

  // The ack and NAK fields sent must be values that the receiver held during the last 16 cycles
  function automatic void compare_shadow(header_t header);
    if (!(header.kind == KIND_NOP || header.kind == KIND_PAYLOAD) || shadow.state != STATE_RUN)
      return;
    foreach (shadow_ack[index])
      if (shadow_ack[index] == int'(header.ack) && shadow_nak[index] == int'(header.nak))
        return;
    fail($sformatf("transmitted ack %0d and NAK %0d, receiver model has ack %0d and NAK %0d",
                   header.ack, header.nak, (shadow.expected + 1023) % 1024, shadow.nak));
  endfunction

  // Latency of the block's transmit beat 0 against receive events
  function automatic void measure_latency(header_t header, longint beat_cycle);
    bit is_replay = header.kind == KIND_PAYLOAD && int'(header.seq) != dut_next_new;
    if (!(header.kind == KIND_NOP || header.kind == KIND_PAYLOAD))
      return;
    foreach (ack_wait[seq])
      if (((int'(header.ack) - seq + 1024) % 1024) < 512) begin
        int phase = int'(((ack_wait[seq] - beat_cycle) % 4 + 4) % 4);
        if (latency_mode == 1)
          ack_fec.add(phase, int'(beat_cycle - ack_wait[seq]));
        else if (latency_mode == 2)
          ack_bypass.add(phase, int'(beat_cycle - ack_wait[seq]));
        ack_wait.delete(seq);
      end
    if (nak_wait >= 0 && is_replay) begin
      int phase = int'(((nak_wait - beat_cycle) % 4 + 4) % 4);
      if (latency_mode == 1)
        replay_fec.add(phase, int'(beat_cycle - nak_wait));
      else if (latency_mode == 2)
        replay_bypass.add(phase, int'(beat_cycle - nak_wait));
      nak_wait = -1;
    end
  endfunction

  // An INIT_SEEN taken from the far end's answer to an earlier life of the block would let the
  // block run before the far end has seen it restart
  function automatic void check_run_entry(header_t header);
    if ((header.kind == KIND_NOP || header.kind == KIND_PAYLOAD) && dut_state_seen != STATE_RUN &&
        !far_heard_new_init)
      fail($sformatf("block sent %s before the far end received an INIT sent after lrst_n",
                     kind_name(header.kind)));
  endfunction

  function automatic void watch_phy_tx();
    longint beat_cycle = cycle - 1;
    if (!lrst_n || cycle <= lrst_fall_cycle + 1) begin
      if (phy_tx_valid)
        fail("phy_tx_valid high while lrst_n is low");
      dut_tx_beat = -1;
      return;
    end
    if (dut_tx_beat < 0) begin
      if (!phy_tx_valid)
        return;
      if (!phy_tx_sof)
        fail("first transmit beat after reset without phy_tx_sof");
      dut_tx_beat = 0;
    end
    if (!phy_tx_valid) begin
      fail("phy_tx_valid fell after the link started");
      dut_tx_beat = -1;
      return;
    end
    if (phy_tx_sof != (dut_tx_beat == 0))
      fail($sformatf("phy_tx_sof is %0d on transmit beat %0d", phy_tx_sof, dut_tx_beat));
    dut_tx_flit[512*dut_tx_beat +: 512] = phy_tx_data;
    if (dut_tx_beat == 0) begin
      check_run_entry(header_t'(phy_tx_data[47:0]));
      measure_latency(header_t'(phy_tx_data[47:0]), beat_cycle);
      if (shadow_on)
        compare_shadow(header_t'(phy_tx_data[47:0]));
    end
    dut_tx_beat = (dut_tx_beat + 1) % 4;
    if (dut_tx_beat == 0)
      dut_tx_flit_done();
  endfunction

  // An fclk reset loses the flits that the block had accepted into its buffer, which its ack shows
  // 20 cycles later, after the halt and the ack latency. Flits accepted after the halt must arrive.
  function automatic void bound_fclk_loss();
    if (dut_state_seen == STATE_RUN && far_epoch_matches && far_id_of_seq.exists(dut_ack_seen))
      board_near.allow_loss_below(far_id_of_seq[dut_ack_seen] + 1);
    else
      board_near.allow_loss();
  endfunction

  // What the block receives, for latency and for the counters
  function automatic void watch_phy_rx(bit valid, bit sof, beat_t data);
    if (!valid) begin
      down_rx_beat = 0;
      return;
    end
    if (sof) begin
      down_rx_flit[511:0] = data;
      down_rx_beat = 1;
      down_sent_cycle = cycle - down.delay;
      return;
    end
    if (down_rx_beat == 0)
      return;
    down_rx_flit[512*down_rx_beat +: 512] = data;
    down_rx_beat++;
    if (down_rx_beat < 4)
      return;
    down_rx_beat = 0;
    begin
      decode_t result = decode(down_rx_flit);
      header_t header = get_header(result.corrected);
      bit      lclk_live = lrst_n && cycle > lrst_rise_cycle + 8;
      if (predict_on && lclk_live) begin
        for (int codeword = 0; codeword < 3; codeword++)
          if (result.outcome[codeword] != CW_CLEAN) begin
            predicted_log.push_back(log_entry(result, codeword, header.seq));
            predicted_log_cycle.push_back(cycle);
          end
        if (!result.fec_good)
          predicted_failed++;
        else if (result.any_corrected)
          predicted_corrected++;
      end
      if (shadow_on && lclk_live) begin
        shadow.receive(down_rx_flit);
        shadow.delivered.delete();
      end
      if (!result.fec_good || !lclk_live)
        return;
      if (header.kind == KIND_INIT && down_sent_cycle > far_reset_cycle)
        near_heard_new_init = 1;
      if (header.kind == KIND_PAYLOAD) begin
        ack_wait[int'(header.seq)] = cycle;
        last_payload_end = cycle;
      end
      if ((header.kind == KIND_NOP || header.kind == KIND_PAYLOAD) && int'(header.nak) != down_last_nak)
        nak_wait = cycle;
      if (header.kind == KIND_NOP || header.kind == KIND_PAYLOAD)
        down_last_nak = header.nak;
      else
        down_last_nak = 0;
    end
  endfunction

  function automatic void drive_garbage();
    ingress_random = 1;
    phy_rx_valid <= 1'($urandom);
    phy_rx_sof <= 1'($urandom);
    pl_tx_valid <= 1'($urandom);
    pl_tx_sof <= 1'($urandom);
    pl_tx_cfg <= 1'($urandom);
    for (int word = 0; word < 16; word++) begin
      phy_rx_data[32*word +: 32] <= $urandom;
      pl_tx_data[32*word +: 32] <= $urandom;
    end
  endfunction

  // Handshake outputs are forced low in reset, so they are never unknown once a reset has acted
  function automatic void check_known_lclk();
    bit logic_live = lrst_n && cycle > lrst_rise_cycle + 8;
    if ($isunknown({phy_tx_valid, pl_tx_ready, pl_cfg_ready}))
      fail("phy_tx_valid, pl_tx_ready or pl_cfg_ready unknown");
    if (logic_live && $isunknown({phy_tx_sof, pl_cfg_rsp_valid}))
      fail("phy_tx_sof or pl_cfg_rsp_valid unknown after reset");
  endfunction

  function automatic void lclk_step();
    bit    valid;
    bit    sof;
    beat_t data;
    bit    valid_out;
    bit    sof_out;
    beat_t data_out;
    int    inits_before;

    if (checks_on) begin
      check_known_lclk();
      check_ingress_ports();
      take_cfg_response();
      watch_phy_tx();
    end

    // block to far end
    up.pass(checks_on && phy_tx_valid === 1'b1, phy_tx_sof === 1'b1, phy_tx_data,
            valid_out, sof_out, data_out);
    if (valid_out && sof_out)
      up_sent_cycle = cycle - up.delay;
    inits_before = far.engine.inits_received;
    void'(far.take(valid_out, sof_out, data_out));
    if (far.engine.inits_received != inits_before && up_sent_cycle > lrst_fall_cycle)
      far_heard_new_init = 1;
    far.engine.tick();

    // far end to block
    while (far_supply_on && far.engine.tx_units.size() < 4)
      far.engine.tx_units.push_back(make_unit(TO_NEAR, far_units_offered++));
    far.drive(valid, sof, data);
    if (valid && sof) begin
      header_t header = header_t'(data[47:0]);
      if (header.kind == KIND_PAYLOAD) begin
        int id = unit_id(get_payload(far.tx_flit));
        if (!far_seq_of_id.exists(id)) begin
          far_seq_of_id[id] = header.seq;
          far_id_of_seq[int'(header.seq)] = id;
        end
      end
      far_pending_ack = (header.kind == KIND_NOP || header.kind == KIND_PAYLOAD) ? int'(header.ack) : -1;
      if (far_pending_ack >= 0 && !far_in_run && !near_heard_new_init)
        fail($sformatf("far end sent %s before the block received an INIT sent after the far end's reset",
                       kind_name(header.kind)));
      far_in_run = far_pending_ack >= 0;
    end
    if (valid && far.tx_beat == 0 && far_pending_ack >= 0)
      far_last_run_ack = far_pending_ack;
    down.pass(valid, sof, data, valid_out, sof_out, data_out);
    phy_rx_valid <= valid_out;
    phy_rx_sof <= sof_out;
    phy_rx_data <= data_out;
    watch_phy_rx(valid_out, sof_out, data_out);
    shadow.tick();
    shadow_ack[cycle % 16] = (shadow.expected + 1023) % 1024;
    shadow_nak[cycle % 16] = shadow.nak;

    // scoreboards
    if (cycle == fclk_loss_due)
      bound_fclk_loss();
    board_near.mark_taken(far.engine.units_assigned);
    if (far.engine.discard_events != far_discards_seen) begin
      far_discards_seen = far.engine.discard_events;
      board_near.allow_loss();
    end
    while (far.engine.delivered.size() > 0)
      check(board_far.deliver(get_payload(far.engine.delivered.pop_front().flit)));

    drive_ingress();
    if (!lrst_n)
      lclk_reset_state();
  endfunction

  always @(posedge lclk) begin
    cycle++;
    if (garbage_inputs)
      drive_garbage();
    else
      lclk_step();
  end

  // FCLK SIDE
  function automatic void fabric_reset_state();
    fab_credits_given = 0;
    fab_credits_uncertain = 0;
    fab_flits_started = 0;
    fab_beat = 0;
    fab_return_time.delete();
    fab_issue_wait = 8;
    fab_initial_left = fab_capacity;
    fab_data_known = 0;
  endfunction

  function automatic void watch_fabric();
    if ($isunknown(fab_rx_valid))
      fail("fab_rx_valid unknown");
    if (frst_n && fclk_cycle > frst_rise_fclk + 8 && $isunknown(fab_rx_sof))
      fail("fab_rx_sof unknown after reset");
    if (!frst_n || fclk_cycle <= frst_fall_fclk + 1) begin
      if (fab_rx_valid)
        fail("fab_rx_valid high while frst_n is low");
      fab_beat = 0;
      return;
    end
    if (fab_rx_valid !== 1'b1) begin
      if (fab_beat != 0)
        fail($sformatf("fab_rx_valid fell at egress beat %0d", fab_beat));
      fab_beat = 0;
      if (fab_data_known && (fab_rx_data !== fab_last_data || fab_rx_sof !== fab_last_sof))
        fail("fab_rx_data or fab_rx_sof changed while fab_rx_valid is low");
      return;
    end
    fab_last_data = fab_rx_data;
    fab_last_sof = fab_rx_sof;
    fab_data_known = 1;
    if (fab_rx_sof != (fab_beat == 0))
      fail($sformatf("fab_rx_sof is %0d on egress beat %0d", fab_rx_sof, fab_beat));
    if (fab_beat == 0) begin
      if (fab_credits_given + fab_credits_uncertain - fab_flits_started < 1)
        fail("egress flit started without a credit");
      fab_flits_started++;
    end
    fab_flit[512*fab_beat +: 512] = fab_rx_data;
    fab_beat++;
    if (fab_beat == 4) begin
      header_t header = get_header(fab_flit);
      payload_t payload = get_payload(fab_flit);
      int id = unit_id(payload);
      fab_beat = 0;
      fab_delivered++;
      fab_delivered_time.push_back($realtime);
      if (header.kind != KIND_PAYLOAD)
        fail($sformatf("egress flit of type %s", kind_name(header.kind)));
      if (!crc_ok(fab_flit))
        fail("egress flit whose CRC field does not match bytes 0 to 241");
      if (far_seq_of_id.exists(id) && int'(header.seq) != far_seq_of_id[id])
        fail($sformatf("egress unit %0d with sequence %0d, sent as %0d", id, header.seq, far_seq_of_id[id]));
      check(board_near.deliver(payload));
      fab_return_time.push_back(fclk_cycle + fab_return_delay);
    end
  endfunction

  function automatic void drive_fabric();
    bit pulse = 0;
    if (!frst_n) begin
      fabric_reset_state();
      fab_rx_credit <= 0;
      return;
    end
    if (fab_probe_after_reset && fclk_cycle == frst_rise_fclk + 1) begin
      fab_credits_uncertain = 1;
      fab_rx_credit <= 1;
      return;
    end
    if (fab_issue_wait > 0) begin
      fab_issue_wait--;
    end else if (!fab_stall && fab_initial_left > 0) begin
      fab_initial_left--;
      pulse = 1;
    end else if (!fab_stall && fab_return_time.size() > 0 && fab_return_time[0] <= fclk_cycle) begin
      void'(fab_return_time.pop_front());
      pulse = 1;
    end
    if (pulse)
      fab_credits_given++;
    if (fab_credits_given + fab_credits_uncertain - fab_flits_started > 63)
      fail("bench returned more than 63 credits");
    fab_rx_credit <= pulse;
  endfunction

  // The logic takes an fclk reset a few cycles after the pin, so either value is right near its edges
  function automatic void pass_through();
    logic [575:0] data;
    bit in_reset_deep = !frst_n && fclk_cycle > frst_fall_fclk + 6;
    bit near_reset = !frst_n || fclk_cycle <= frst_rise_fclk + 8 || fclk_cycle <= frst_fall_fclk + 6;
    if (ha_history.size() == 3 && frst_seen && checks_on) begin
      if (in_reset_deep && ha_out_data !== '0)
        fail("ha_out_data not zero while frst_n is low");
      else if (!near_reset && ha_out_data !== ha_history[0])
        fail("ha_out_data is not ha_in_data of two fclk cycles before");
      else if (near_reset && ha_out_data !== ha_history[0] && ha_out_data !== '0)
        fail("ha_out_data neither zero nor delayed data around an fclk reset");
    end
    for (int word = 0; word < 18; word++)
      data[32*word +: 32] = $urandom;
    ha_in_data <= data;
    ha_history.push_back(data);
    if (ha_history.size() > 3)
      void'(ha_history.pop_front());
  endfunction

  always @(posedge fclk) begin
    fclk_cycle++;
    if (garbage_inputs)
      fab_rx_credit <= 1'($urandom);
    else if (checks_on)
      watch_fabric();
    if (!garbage_inputs)
      drive_fabric();
    pass_through();
  end

  // RESET EDGES
  always @(negedge lrst_n) begin
    lrst_fall_cycle = cycle;
    far_heard_new_init = 0;
    board_far.allow_loss();
    board_near.allow_loss();
    #0.01;
    if (checks_on && (pl_tx_ready !== 1'b0 || pl_cfg_ready !== 1'b0 || phy_tx_valid !== 1'b0))
      fail("handshake outputs not low just after lrst_n fell");
  end

  always @(posedge lrst_n)
    lrst_rise_cycle = cycle;

  always @(negedge frst_n) begin
    frst_fall_fclk = fclk_cycle;
    frst_seen = 1;
    fclk_loss_due = cycle + 20;
    #0.01;
    if (checks_on && fab_rx_valid !== 1'b0)
      fail("fab_rx_valid not low just after frst_n fell");
  end

  always @(posedge frst_n)
    frst_rise_fclk = fclk_cycle;

  // CONFIGURATION ACCESS
  task automatic cfg_access(int op, int address, int index, logic [31:0] data, output logic [63:0] result);
    cfg_request_t request;
    int tag = cfg_next_tag++;
    request.op = op;
    request.address = address;
    request.index = index;
    request.data = data;
    request.tag = tag;
    request.taken_cycle = 0;
    cfg_waiting.push_back(request);
    while (!cfg_result.exists(tag) && !cfg_cancelled.exists(tag))
      @(posedge lclk);
    result = cfg_result.exists(tag) ? cfg_result[tag] : '1;
    cfg_result.delete(tag);
  endtask

  task automatic cfg_write(int address, logic [31:0] data);
    logic [63:0] result;
    cfg_access(OP_WRITE, address, 0, data, result);
  endtask

  task automatic cfg_read(int address, output logic [31:0] value);
    logic [63:0] result;
    cfg_access(OP_READ, address, 0, 0, result);
    value = result[31:0];
  endtask

  task automatic expect_register(int address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    cfg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, value, expected, mask));
  endtask

  task automatic log_read(int index, output log_entry_t entry);
    logic [63:0] result;
    cfg_access(OP_LOG, 0, index, 0, result);
    entry = result[33:0];
  endtask

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge lclk);
  endtask

  task automatic wait_link_up(string what);
    int limit = 4000 + 4 * (up.delay + down.delay);
    for (int index = 0; index < limit; index++) begin
      if (far.engine.state == STATE_RUN && dut_state_seen == STATE_RUN)
        return;
      @(posedge lclk);
    end
    fail($sformatf("%s: link did not come up", what));
  endtask

  // Stops new traffic, then waits until every unit is delivered and acknowledged
  task automatic drain(string what, int limit = 20000);
    bit quiet = 0;
    traffic_to_far = 0;
    far_supply_on = 0;
    for (int index = 0; index < limit && !quiet; index++) begin
      @(posedge lclk);
      quiet = unit_beat == 0 && far.engine.tx_units.size() == 0 &&
              board_far.pending() == 0 && board_near.pending() == 0 &&
              far.engine.unacked() == 0 && cfg_waiting.size() == 0 && cfg_outstanding.size() == 0;
    end
    if (!quiet)
      fail($sformatf("%s: link not idle %0d cycles after traffic stopped (far end unacknowledged %0d)",
                     what, limit, far.engine.unacked()));
    check(board_far.final_check());
    check(board_near.final_check());
    $display("%s: to far end %0d delivered %0d lost, to fabric %0d delivered %0d lost",
             what, board_far.delivered, board_far.lost, board_near.delivered, board_near.lost);
  endtask

  // RESETS
  // A reset pin that moves within 30 ps of a clock edge races the bench's own sampling, so it is moved clear
  task automatic avoid_edges();
    for (int tries = 0; tries < 8; tries++) begin
      realtime now = $realtime;
      bit near_lclk = now - lclk_edge_time < 0.03 || lclk_edge_time + lclk_period / 2 - now < 0.03;
      bit near_fclk = now - fclk_edge_time < 0.03 || fclk_edge_time + fclk_period / 2 - now < 0.03;
      if (!near_lclk && !near_fclk)
        return;
      #0.031;
    end
  endtask

  task automatic pulse_resets(bit lclk_domain, bit fclk_domain, int cycles, realtime offset);
    @(posedge lclk);
    #(offset);
    avoid_edges();
    if (lclk_domain)
      lrst_n = 0;
    if (fclk_domain)
      frst_n = 0;
    #(cycles * lclk_period);
    avoid_edges();
    lrst_n = 1;
    frst_n = 1;
  endtask

  task automatic start_bench();
    @(posedge lclk);
    #(lclk_period * 0.3);
    avoid_edges();
    lrst_n = 0;
    frst_n = 0;
    #(lclk_period * 0.1);
    checks_on = 1;
    #(MINIMUM_RESET_CYCLES * lclk_period);
    frst_n = 1;
    lrst_n = 1;
  endtask

  // Reads every error-log entry that the prediction holds and compares it
  task automatic check_error_log(string what);
    logic [31:0] count;
    log_entry_t  entry;
    cfg_read(REG_LOG_COUNT, count);
    if (int'(count) != predicted_log.size())
      fail($sformatf("%s: LOG_COUNT %0d, expected %0d", what, count, predicted_log.size()));
    for (int index = predicted_log.size() > 512 ? predicted_log.size() - 512 : 0;
         index < predicted_log.size(); index++) begin
      log_read(index % 512, entry);
      if (entry !== predicted_log[index])
        fail($sformatf("%s: log entry %0d is %h, expected %h", what, index % 512, entry, predicted_log[index]));
    end
  endtask

  task automatic check_counters(string what);
    expect_register(REG_CORRECTED_FLITS, '1, predicted_corrected, {what, " CORRECTED_FLITS"});
    expect_register(REG_FAILED_FLITS, '1, predicted_failed, {what, " FAILED_FLITS"});
    expect_register(REG_NAK_EVENTS, '1, dut_nak_events_seen, {what, " NAK_EVENTS"});
    expect_register(REG_ACCEPTED_FLITS, '1, board_near.delivered, {what, " ACCEPTED_FLITS"});
    if (shadow_on) begin
      if (shadow.nak_events != dut_nak_events_seen || shadow.accepted_flits != board_near.delivered ||
          shadow.failed_flits != predicted_failed || shadow.corrected_flits != predicted_corrected)
        fail($sformatf("%s: receiver model counts %0d NAK events, %0d accepted, %0d failed, %0d corrected",
                       what, shadow.nak_events, shadow.accepted_flits, shadow.failed_flits,
                       shadow.corrected_flits));
    end
  endtask

  // TESTS
  task automatic bring_up(string what);
    start_bench();
    wait_link_up(what);
  endtask

  task automatic force_mode(int mode);
    cfg_write(REG_MODE_CTRL, mode);
    far.engine.set_override(mode);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] expected, int limit, string what);
    logic [31:0] value;
    for (int index = 0; index < limit; index += 16) begin
      cfg_read(REG_STATUS, value);
      if ((value & mask) == (expected & mask))
        return;
      wait_cycles(16);
    end
    fail($sformatf("%s: STATUS 0x%08h never matched 0x%08h under mask 0x%08h", what, value, expected, mask));
  endtask

  // Both receivers must decode in the given mode
  task automatic wait_both_receivers(bit bypass, int limit, string what);
    wait_status(32'h4, bypass ? 32'h4 : 32'h0, limit, what);
    for (int index = 0; index < limit && far.engine.rx_bypass != bypass; index++)
      @(posedge lclk);
    if (far.engine.rx_bypass != bypass)
      fail($sformatf("%s: far receiver not in %s", what, bypass ? "bypass" : "FEC"));
  endtask

  function automatic corruption uncorrectable(int match, int count = 1, int skip = 0, int seq = 0);
    corruption rule = new(match, count, skip, seq);
    rule.add_byte(10, 8'hFF);
    rule.add_byte(13, 8'hFF);
    return rule;
  endfunction

  function automatic corruption correctable(int match, int byte_index, logic [7:0] mask, int count = 1, int skip = 0);
    corruption rule = new(match, count, skip);
    rule.add_byte(byte_index, mask);
    return rule;
  endfunction

  task automatic wait_rules(channel line, int limit, string what);
    for (int index = 0; index < limit && !line.rules_done(); index++)
      @(posedge lclk);
    if (!line.rules_done())
      fail($sformatf("%s: channel %s did not apply every corruption", what, line.name));
  endtask

  // Sustained traffic both ways, counted over 909 flits, in which lclk and fclk return to the same phase
  task automatic measure_interval(string mode, output real worst);
    int     flits = 909;
    int     tx_first = dut_new_cycles.size();
    int     rx_first = fab_delivered_time.size();
    real    tx_interval;
    real    rx_interval;
    for (int index = 0; index < 8 * flits; index++) begin
      if (dut_new_cycles.size() > tx_first + flits && fab_delivered_time.size() > rx_first + flits)
        break;
      @(posedge lclk);
    end
    if (dut_new_cycles.size() <= tx_first + flits || fab_delivered_time.size() <= rx_first + flits) begin
      fail($sformatf("%s: traffic stopped while measuring the flit interval", mode));
      worst = 99.0;
      return;
    end
    tx_interval = real'(dut_new_cycles[tx_first + flits] - dut_new_cycles[tx_first]) / flits;
    rx_interval = (fab_delivered_time[rx_first + flits] - fab_delivered_time[rx_first]) / lclk_period / flits;
    $display("%s: transmit %0.3f and receive %0.3f lclk cycles per flit over %0d flits",
             mode, tx_interval, rx_interval, flits);
    worst = tx_interval > rx_interval ? tx_interval : rx_interval;
  endtask

  task automatic test_workload();
    real fec_interval;
    real bypass_interval;
    bring_up("workload");
    force_mode(1);
    traffic_to_far = 1;
    wait_cycles(400);
    measure_interval("FEC", fec_interval);

    force_mode(2);
    wait_both_receivers(1, 2000, "workload");
    wait_cycles(100);
    measure_interval("bypass", bypass_interval);
    $display("FIGURE flit_interval_cycles %0.3f", fec_interval > bypass_interval ? fec_interval : bypass_interval);
    if ($rtoi(fec_interval * 1000.0 + 0.5) > 4000 || $rtoi(bypass_interval * 1000.0 + 0.5) > 4000)
      fail("fewer than one flit every 4 cycles with units offered back to back");

    drain("workload");
    if (dut_next_new < dut_new_flits % 1024 || dut_new_flits < 1100 || board_near.delivered < 1100)
      fail("workload did not pass a sequence wrap in both directions");
    expect_register(REG_FAILED_FLITS, '1, 0, "workload");
    expect_register(REG_NAK_EVENTS, '1, 0, "workload");
    expect_register(REG_REPLAYS, '1, 0, "workload");
    expect_register(REG_ACCEPTED_FLITS, '1, board_near.delivered, "workload");
    expect_register(REG_INIT_DISCARDS, '1, 0, "workload");
  endtask

  // Ack and replay latency, each at all four phases of the receive flits against the transmit boundary
  task automatic latency_rounds(int mode);
    ack_wait.delete();
    nak_wait = -1;
    latency_mode = mode;
    for (int round = 0; round < 12; round++) begin
      far.hold_cycles = 1;
      wait_cycles(40);
      up.add(uncorrectable(MATCH_NEW));
      wait_cycles(80);
    end
    latency_mode = 0;
  endtask

  task automatic test_latency();
    phase_latency figures[4];
    string names[4] = '{"ack_latency_cycles", "bypass_ack_latency_cycles",
                        "replay_latency_cycles", "bypass_replay_latency_cycles"};
    int    limits[4] = '{10, 7, 11, 8};
    int    planned[4] = '{7, 6, 8, 7};
    bring_up("latency");
    force_mode(1);
    traffic_to_far = 1;
    wait_cycles(200);
    latency_rounds(1);
    force_mode(2);
    wait_both_receivers(1, 2000, "latency");
    wait_cycles(40);
    latency_rounds(2);
    figures = '{ack_fec, ack_bypass, replay_fec, replay_bypass};
    foreach (figures[index]) begin
      $display("%s", figures[index].summary());
      if (!figures[index].complete()) begin
        fail($sformatf("%s not measured at every phase", names[index]));
        continue;
      end
      $display("FIGURE %s %0d", names[index], figures[index].least());
      if (figures[index].least() > limits[index])
        fail($sformatf("%s %0d above the limit of %0d", names[index], figures[index].least(), limits[index]));
      else if (figures[index].least() > planned[index])
        fail($sformatf("%s %0d above the %0d stages of the planned pipeline", names[index],
                       figures[index].least(), planned[index]));
      if (figures[index].spread() > 3)
        fail($sformatf("%s differs by %0d cycles between phases, more than a boundary wait",
                       names[index], figures[index].spread()));
    end
    drain("latency");
  endtask

  task automatic test_errors();
    int skip = 20;
    int patterns[$] = '{40, 100, 200, 0, 1, 2, 3, 4, 5, 242, 245, 249, 250, 251, 252, 253, 254, 255};
    corruption rule;
    logic [31:0] replays;
    predict_on = 1;
    shadow_on = 1;
    bring_up("errors");
    force_mode(1);
    traffic_to_far = 1;

    // single errors in payload, header, CRC and check bytes
    foreach (patterns[index]) begin
      down.add(correctable(MATCH_ANY, patterns[index], 8'(17 * index + 1), 1, skip));
      skip += 3;
    end

    // one error in each codeword, two in one, and a zero second syndrome
    rule = new(MATCH_PAYLOAD, 1, 10);
    rule.add_byte(60, 8'h21);
    rule.add_byte(61, 8'h42);
    rule.add_byte(62, 8'h84);
    down.add(rule);
    rule = new(MATCH_PAYLOAD, 1, 14);
    rule.add_byte(90, 8'h0F);
    rule.add_byte(93, 8'hF0);
    down.add(rule);
    rule = new(MATCH_NOP, 1, 2);
    rule.add_byte(120, 8'h01);
    rule.add_byte(132, 8'h01);
    down.add(rule);
    rule = new(MATCH_PAYLOAD, 1, 20);
    rule.add_byte(30, 8'h01);
    rule.add_byte(33, 8'h02);
    rule.add_byte(36, 8'h03);
    down.add(rule);

    // lost flits toward the far end
    up.add(uncorrectable(MATCH_NEW, 1, 30));
    up.add(uncorrectable(MATCH_NEW, 1, 80));
    up.add(uncorrectable(MATCH_PAYLOAD, 1, 150));

    // a pause of the far end's traffic, so that NOP flits are sent and damaged
    wait_cycles(300);
    far_supply_on = 0;
    wait_cycles(100);
    far_supply_on = 1;

    wait_rules(down, 4000, "errors");
    wait_rules(up, 4000, "errors");

    // random errors, up to one per codeword and now and then two in one
    for (int index = 0; index < 150; index++) begin
      rule = new(MATCH_ANY, 1, index);
      for (int codeword = 0; codeword < 3; codeword++)
        if ($urandom_range(1)) begin
          int first = codeword + 3 * $urandom_range(codeword == 0 ? 85 : 84);
          rule.add_byte(first, 8'($urandom_range(1, 255)));
          if ($urandom_range(15) == 0)
            rule.add_byte(first == codeword ? first + 3 : first - 3, 8'($urandom_range(1, 255)));
        end
      down.add(rule);
    end
    wait_rules(down, 2000, "errors random");

    // one corrected byte in each codeword at every byte position, twice, so the error log wraps
    for (int index = 0; index < 172; index++) begin
      int position = 3 * (index % 86);
      rule = new(MATCH_ANY, 1, index);
      for (int codeword = 0; codeword < 3 && position + codeword < FLIT_BYTES; codeword++)
        rule.add_byte(position + codeword, index < 86 ? 8'(1 << ((index + codeword) % 8)) : 8'($urandom_range(1, 255)));
      down.add(rule);
    end
    wait_rules(down, 2000, "errors position sweep");
    wait_cycles(200);
    drain("errors");
    check_counters("errors");
    cfg_read(REG_REPLAYS, replays);
    if (int'(replays) != far.engine.nak_events)
      fail($sformatf("errors: REPLAYS %0d, far end raised %0d NAK events", replays, far.engine.nak_events));
    if (predicted_failed < 3 || predicted_corrected < 15)
      fail("errors: fewer corrupted flits than planned reached the block");
    check_error_log("errors");
  endtask

  task automatic test_replay();
    int bank_edges[6] = '{63, 64, 127, 128, 191, 192};
    corruption rule;
    logic [31:0] replays;
    predict_on = 1;
    shadow_on = 1;
    bring_up("replay");
    force_mode(1);
    traffic_to_far = 1;
    wait_cycles(100);

    // a new flit cut short in each direction
    rule = new(MATCH_NEW, 1, 5);
    rule.cut = 1;
    up.add(rule);
    rule = new(MATCH_PAYLOAD, 1, 40);
    rule.cut = 1;
    down.add(rule);
    wait_rules(up, 2000, "replay cut");
    wait_rules(down, 2000, "replay cut");
    wait_cycles(100);

    // the flit that carries a new NAK number is lost
    up.add(uncorrectable(MATCH_NEW, 1, 3));
    down.add(uncorrectable(MATCH_NAK_CHANGE));
    wait_rules(down, 2000, "replay NAK");
    wait_cycles(100);

    // the replayed flit fails again
    up.add(uncorrectable(MATCH_NEW, 1, 3));
    up.add(uncorrectable(MATCH_REPLAY));
    wait_rules(up, 2000, "replay twice");
    wait_cycles(100);

    // acks outside the window while a replay is due must be ignored
    up.add(uncorrectable(MATCH_NEW, 1, 2));
    far.engine.bogus_acks = 6;
    wait_rules(up, 2000, "replay bogus ack");
    wait_cycles(100);

    // replays that start from both ends of each ring bank
    foreach (bank_edges[index])
      up.add(uncorrectable(MATCH_SEQ, 1, 0, (bank_edges[index] + 256) % 1024));
    wait_rules(up, 4000, "replay banks");
    wait_cycles(100);

    // every flit toward the block lost for a while, so only the replay timer recovers
    cfg_write(REG_REPLAY_TIMEOUT, 100);
    rule = new(MATCH_ANY, 80);
    rule.cut = 1;
    down.add(rule);
    wait_rules(down, 2000, "replay timer");
    wait_cycles(300);

    drain("replay");
    cfg_read(REG_REPLAYS, replays);
    if (int'(replays) < far.engine.nak_events + 1)
      fail($sformatf("replay: REPLAYS %0d, far end raised %0d NAK events and the timer had to fire",
                     replays, far.engine.nak_events));
    if (dut_replay_starts < far.engine.nak_events)
      fail($sformatf("replay: %0d replays seen for %0d far NAK events", dut_replay_starts, far.engine.nak_events));
    check_counters("replay");
  endtask

  // The far end announces bypass from S while the block still votes FEC, and the block's vote
  // returns to bypass only between flits S-1 and S, so flit S carries the first announcement that
  // the block can arm on. The block's flits are cut on the way to the far end meanwhile, so the far
  // end keeps its last bypass vote as it would over a long round trip.
  task automatic bypass_announced_in_flit_s();
    corruption   cut;
    int          bypass_start;
    longint      sent;
    logic [31:0] status;
    logic [31:0] failed_before;
    logic [31:0] corrected_before;
    int          naks_before;

    // block votes bypass, far end votes FEC
    traffic_to_far = 0;
    cfg_write(REG_MODE_CTRL, 2);
    far.engine.set_override(1);
    wait_both_receivers(0, 400, "modes flit S set-up");
    for (int index = 0; index < 2000; index++) begin
      if (board_far.pending() == 0 && far.engine.far_vote == VOTE_BYPASS)
        break;
      @(posedge lclk);
    end
    if (far.engine.far_vote != VOTE_BYPASS)
      fail("modes flit S: far end never saw the block's bypass vote");

    // block votes FEC unheard
    cut = new(MATCH_ANY, -1);
    cut.cut = 1;
    up.add(cut);
    cfg_write(REG_MODE_CTRL, 1);
    expect_register(REG_STATUS, 32'h3C, 32'h00, "modes flit S block votes FEC");

    // far end announces S
    far.engine.set_override(2);
    for (int index = 0; index < 16 && !far.engine.announcing; index++)
      @(posedge lclk);
    if (!far.engine.announcing)
      fail("modes flit S: far end did not announce bypass");
    bypass_start = far.engine.announce_seq;

    // flit S held back until the block votes bypass again
    for (int index = 0; index < 32 && far.engine.next_seq != bypass_start; index++)
      @(posedge lclk);
    if (far.engine.next_seq != bypass_start)
      fail($sformatf("modes flit S: far end did not send flit %0d", (bypass_start + 1023) % 1024));
    far.hold_cycles = 64;
    wait_cycles(16);
    cfg_write(REG_MODE_CTRL, 2);
    expect_register(REG_STATUS, 32'h3C, 32'h18, "modes flit S both votes bypass, not armed");
    if (far.engine.next_seq != bypass_start)
      fail("modes flit S: flit S left the far end before the block voted bypass");

    // bypass within a few flits of S
    for (int index = 0; index < 200 && far.engine.next_seq == bypass_start; index++)
      @(posedge lclk);
    sent = cycle;
    do
      cfg_read(REG_STATUS, status);
    while (!status[2] && cycle < sent + 32);
    if (!status[2])
      fail($sformatf("modes flit S: announcement in flit %0d itself left the block in FEC", bypass_start));
    else
      $display("modes: bypass announced in flit %0d itself, STATUS shows bypass %0d cycles after it was sent",
               bypass_start, cycle - sent);
    cut.count = 0;

    // a correctable error now fails and is NAKed
    cfg_read(REG_FAILED_FLITS, failed_before);
    cfg_read(REG_CORRECTED_FLITS, corrected_before);
    naks_before = dut_nak_events_seen;
    down.add(correctable(MATCH_NEW, 100, 8'h01));
    wait_rules(down, 200, "modes flit S error");
    wait_cycles(40);
    expect_register(REG_FAILED_FLITS, '1, failed_before + 1, "modes flit S error in bypass");
    expect_register(REG_CORRECTED_FLITS, '1, corrected_before, "modes flit S error in bypass");
    if (dut_nak_events_seen == naks_before)
      fail("modes flit S: flit with a correctable error was not NAKed in bypass");
    expect_register(REG_STATUS, 32'h04, 32'h04, "modes flit S stays in bypass");

    cfg_write(REG_MODE_CTRL, 3);
    far.engine.set_override(0);
  endtask

  task automatic test_modes();
    int delivered_before;
    corruption every_near;
    corruption every_far;
    bring_up("modes");
    far.engine.window = 32;
    traffic_to_far = 1;

    // a window of 0 acts as 1
    cfg_write(REG_WINDOW, 0);
    expect_register(REG_WINDOW, 32'hFFFF, 0, "modes window 0");
    wait_status(32'h8, 32'h8, 400, "modes window 0 votes bypass");
    cfg_write(REG_WINDOW, 32);

    // monitor votes bypass on a clean link, both ways
    wait_both_receivers(1, 3000, "modes monitor");
    expect_register(REG_STATUS, 32'h1F, 32'h1E, "modes monitor in bypass");

    // three errors in a window bring both ends back to FEC at once
    down.add(correctable(MATCH_PAYLOAD, 77, 8'h10, 3));
    wait_rules(down, 200, "modes errors");
    wait_both_receivers(0, 200, "modes errors");
    if (far.engine.far_vote != VOTE_FEC)
      fail("modes: far end did not see the FEC vote");
    wait_both_receivers(1, 3000, "modes monitor again");

    // override both ways
    cfg_write(REG_MODE_CTRL, 1);
    wait_both_receivers(0, 200, "modes override FEC");
    expect_register(REG_STATUS, 32'h0C, 32'h00, "modes override FEC");
    cfg_write(REG_MODE_CTRL, 2);
    far.engine.set_override(1);
    wait_cycles(200);
    expect_register(REG_STATUS, 32'h1C, 32'h08, "modes far override FEC");
    far.engine.set_override(0);
    wait_both_receivers(1, 3000, "modes override bypass");
    cfg_write(REG_MODE_CTRL, 3);
    wait_cycles(200);
    expect_register(REG_STATUS, 32'h1C, 32'h1C, "modes override released");

    // start in bypass with a correctable error in every flit
    every_near = correctable(MATCH_ANY, 140, 8'h81, -1);
    every_far = correctable(MATCH_ANY, 11, 8'h18, -1);
    down.add(every_near);
    up.add(every_far);
    delivered_before = board_near.delivered + board_far.delivered;
    wait_cycles(1500);
    if (board_near.delivered + board_far.delivered - delivered_before < 300)
      fail($sformatf("modes: only %0d units delivered with an error in every flit",
                     board_near.delivered + board_far.delivered - delivered_before));
    wait_both_receivers(0, 100, "modes error in every flit");
    every_near.count = 0;
    every_far.count = 0;
    wait_both_receivers(1, 3000, "modes clean again");
    bypass_announced_in_flit_s();
    drain("modes");
  endtask

  task automatic test_config();
    int  addresses[13] = '{REG_MODE_CTRL, REG_WINDOW, REG_FEC_THRESHOLD, REG_BYPASS_THRESHOLD,
                           REG_REPLAY_TIMEOUT, REG_CORRECTED_FLITS, REG_FAILED_FLITS, REG_NAK_EVENTS,
                           REG_REPLAYS, REG_INIT_DISCARDS, REG_LOG_COUNT, REG_ACCEPTED_FLITS, 8'h05};
    int  resets[13] = '{0, 1024, 2, 0, 768, 0, 0, 0, 0, 0, 0, 0, 0};
    int  masks[13] = '{3, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, -1, -1, -1, -1, -1, -1, -1, -1};
    int  unknown[5] = '{8'h0F, 8'h18, 8'h20, 8'h80, 8'hFF};
    int  responses_before;
    int  taken_at_full;
    logic [63:0] result;
    logic [31:0] status;
    log_entry_t entry;
    predict_on = 1;
    far_supply_on = 0;
    bring_up("config");

    // reset values, unknown and read-only addresses
    foreach (addresses[index])
      expect_register(addresses[index], masks[index], resets[index], "config reset value");
    foreach (unknown[index]) begin
      cfg_access(OP_WRITE, unknown[index], 0, 32'hFFFF_FFFF, result);
      if (result != 0)
        fail($sformatf("config: write to unknown address 0x%02h answers %h", unknown[index], result));
      expect_register(unknown[index], '1, 0, "config unknown address");
    end
    cfg_write(REG_STATUS, 32'hFFFF_FFFF);
    cfg_write(REG_ACCEPTED_FLITS, 32'h1234);
    expect_register(REG_ACCEPTED_FLITS, '1, 0, "config write to a counter");
    expect_register(REG_STATUS, 32'h3, 32'h2, "config write to STATUS");

    // writes answer with the value after the write
    cfg_access(OP_WRITE, REG_WINDOW, 0, 32'h0000_1234, result);
    if (result[15:0] != 16'h1234)
      fail($sformatf("config: WINDOW write answers %h", result));
    cfg_access(OP_WRITE, REG_FEC_THRESHOLD, 0, 32'h0000_0007, result);
    if (result[15:0] != 16'h0007)
      fail($sformatf("config: FEC_THRESHOLD write answers %h", result));
    expect_register(REG_BYPASS_THRESHOLD, 32'hFFFF, 0, "config");
    cfg_write(REG_BYPASS_THRESHOLD, 32'h0000_0003);
    cfg_write(REG_REPLAY_TIMEOUT, 32'h0000_0400);
    expect_register(REG_WINDOW, 32'hFFFF, 32'h1234, "config readback");
    expect_register(REG_FEC_THRESHOLD, 32'hFFFF, 32'h7, "config readback");
    expect_register(REG_BYPASS_THRESHOLD, 32'hFFFF, 32'h3, "config readback");
    expect_register(REG_REPLAY_TIMEOUT, 32'hFFFF, 32'h400, "config readback");

    // a beat with no operation gets no response
    responses_before = cfg_responses;
    cfg_access(OP_NONE, REG_STATUS, 0, 0, result);
    wait_cycles(10);
    if (cfg_responses != responses_before)
      fail("config: a beat with operation 0 got a response");
    cfg_write(REG_WINDOW, 1024);
    cfg_write(REG_FEC_THRESHOLD, 2);
    cfg_write(REG_BYPASS_THRESHOLD, 0);
    force_mode(1);

    // bubbles inside units, gaps and configuration reads between them
    bubble_percent = 30;
    gap_percent = 20;
    traffic_to_far = 1;
    far_supply_on = 1;
    for (int index = 0; index < 40; index++) begin
      cfg_read(REG_STATUS, status);
      wait_cycles($urandom_range(3, 20));
    end

    // log reads during an error burst, each of an entry written a while before
    begin
      corruption rule = new(MATCH_PAYLOAD, 24, 2);
      rule.add_byte(100, 8'h01);
      rule.add_byte(101, 8'h02);
      rule.add_byte(102, 8'h04);
      down.add(rule);
    end
    for (int index = 0; index < 400 && !down.rules_done(); index++) begin
      int newest = predicted_log.size() - 1;
      while (newest >= 0 && predicted_log_cycle[newest] > cycle - 20)
        newest--;
      if (newest >= 0) begin
        int pick = $urandom_range(newest);
        log_read(pick, entry);
        if (entry !== predicted_log[pick])
          fail($sformatf("config: log entry %0d read during the burst is %h, expected %h",
                         pick, entry, predicted_log[pick]));
      end else begin
        @(posedge lclk);
      end
    end
    bubble_percent = 0;
    gap_percent = 0;

    // ring full while the far end stops acknowledging
    cfg_write(REG_REPLAY_TIMEOUT, 16'hFFFF);
    far.engine.replay_timeout = 60000;
    far.engine.ack_hold = 1;
    wait_status(32'h0000_FF80, 32'h0000_8080, 2000, "config ring full");
    taken_at_full = units_taken;
    withdrawn_first_beats = 0;
    cfg_write(REG_MODE_CTRL, 1);
    for (int index = 0; index < 8; index++) begin
      log_read(index, entry);
      if (entry !== predicted_log[index])
        fail($sformatf("config: log entry %0d read with the ring full is %h", index, entry));
      expect_register(REG_STATUS, 32'h80, 32'h80, "config ring full");
    end
    if (withdrawn_first_beats == 0)
      fail("config: no first beat was withdrawn for a configuration beat while the ring was full");

    // a NAK with the ring full replays all 128 flits, across both banks
    begin
      int starts_before = dut_replay_starts;
      up.add(uncorrectable(MATCH_ANY));
      wait_rules(up, 200, "config full ring replay");
      wait_cycles(600);
      if (dut_replay_starts == starts_before)
        fail("config: no replay of the full ring");
    end
    if (units_taken > taken_at_full + 2)
      fail($sformatf("config: %0d units taken with the ring full", units_taken - taken_at_full));
    far.engine.ack_hold = 0;
    wait_status(32'h80, 32'h00, 1000, "config ring drains");
    wait_cycles(200);
    drain("config");
    check_counters("config");
    check_error_log("config");
  endtask

  task automatic test_credits();
    fab_capacity = 2;
    fab_return_delay = 30;
    fabric_reset_state();
    bring_up("credits");
    force_mode(1);
    traffic_to_far = 1;

    // a slow fabric fills the receive buffer
    wait_cycles(3000);

    // no credits at all for a while
    fab_stall = 1;
    wait_cycles(1500);
    if (!phy_tx_valid)
      fail("credits: link stopped while the fabric was stalled");
    fab_stall = 0;

    // every credit the block can hold, returned as flits start
    fab_initial_left += 61;
    fab_capacity = 63;
    fab_return_delay = 0;
    wait_cycles(2000);
    drain("credits");
    expect_register(REG_ACCEPTED_FLITS, '1, board_near.delivered, "credits");
  endtask

  task automatic test_reset_lclk();
    int discards_before;
    logic [63:0] result;
    bring_up("reset_lclk");
    cfg_write(REG_MODE_CTRL, 1);
    cfg_write(REG_WINDOW, 100);
    traffic_to_far = 1;
    wait_cycles(500);
    for (int round = 0; round < 3; round++) begin
      discards_before = far.engine.discard_events;
      fork
        pulse_resets(1, 0, MINIMUM_RESET_CYCLES, 0.13 + 0.29 * round);
        begin
          wait (lrst_n == 0);
          wait_cycles(3);
          cfg_access(OP_READ, round == 1 ? REG_WINDOW : REG_MODE_CTRL, 0, 0, result);
        end
      join
      wait_link_up("reset_lclk");
      if (result[15:0] != (round == 1 ? 1024 : 0))
        fail($sformatf("reset_lclk: first access after the reset read %h", result));
      wait_cycles(400);
      if (far.engine.discard_events != discards_before + 1)
        fail($sformatf("reset_lclk: far end discarded %0d times", far.engine.discard_events - discards_before));
      expect_register(REG_INIT_DISCARDS, '1, 0, "reset_lclk");
    end
    drain("reset_lclk");
  endtask

  task automatic test_reset_fclk();
    int entries_before;
    bring_up("reset_fclk");
    force_mode(1);
    traffic_to_far = 1;
    wait_cycles(400);
    entries_before = dut_init_seen_entries;
    // the release moves by a cycle each round against the replays that the halt causes
    for (int round = 0; round < 14; round++) begin
      int delivered_before;
      fab_probe_after_reset = round % 3 != 1;
      pulse_resets(0, 1, MINIMUM_RESET_CYCLES + round % 8, 0.21 + 0.29 * round);
      delivered_before = board_near.delivered;
      wait_cycles(250);
      if (board_near.delivered < delivered_before + 20)
        fail("reset_fclk: delivery did not resume");
    end
    drain("reset_fclk");
    if (far.engine.discard_events != 0 || dut_init_seen_entries != entries_before)
      fail("reset_fclk: an fclk reset restarted the link");
    expect_register(REG_INIT_DISCARDS, '1, 0, "reset_fclk");
  endtask

  // Random inputs without reset first, so the resets start from an arbitrary state
  task automatic test_reset_both();
    garbage_inputs = 1;
    wait_cycles(40);
    garbage_inputs = 0;
    bring_up("reset_both");
    force_mode(1);
    traffic_to_far = 1;
    wait_cycles(300);
    pulse_resets(1, 1, MINIMUM_RESET_CYCLES, 0.37);
    wait_link_up("reset_both");
    force_mode(1);
    wait_cycles(300);

    // each reset alone, started at successive cycles after a buffer write or a buffer read
    for (int step = 0; step < 16; step++) begin
      bit lclk_domain = step % 2 == 0;
      if (step < 8) begin
        longint written = last_payload_end;
        while (last_payload_end == written)
          @(posedge lclk);
      end else begin
        int delivered_before = fab_delivered;
        while (fab_delivered == delivered_before)
          @(posedge fclk);
      end
      pulse_resets(lclk_domain, !lclk_domain, MINIMUM_RESET_CYCLES, (step % 8) * 1.0 + 0.137 * (step % 4));
      wait_link_up("reset_both sweep");
      if (lclk_domain)
        force_mode(1);
      wait_cycles(150);
    end
    drain("reset_both");
  endtask

  // The far end resets alone and sends INIT until the block answers. Gives the count that the
  // block's discard adds to INIT_DISCARDS, from the last ack that the far end sent before.
  task automatic reset_far_end(string what, output int discards);
    int far_ack = far_last_run_ack;
    int entries_before = dut_init_seen_entries;
    far.reset(MINIMUM_RESET_CYCLES);
    far_reset_cycle = cycle;
    near_heard_new_init = 0;
    far_epoch_matches = 0;
    far.engine.set_override(1);
    board_near.allow_loss();
    for (int index = 0; index < 8000 && dut_init_seen_entries == entries_before; index++)
      @(posedge lclk);
    if (dut_init_seen_entries == entries_before)
      fail($sformatf("%s: block did not discard after the far end's reset", what));
    discards = (dut_next_new_at_discard - 1 - far_ack + 2048) % 1024;
  endtask

  task automatic test_far_reset();
    int          expected;
    int          added;
    int          inits_before;
    int          lost_before;
    int          far_discards_before;
    int          new_before;
    logic [31:0] discards;
    up.set_delay(150);
    down.set_delay(150);
    far.engine.replay_timeout = 2000;
    bring_up("far_reset");
    force_mode(1);
    traffic_to_far = 1;
    wait_cycles(800);
    inits_before = dut_inits_sent;
    lost_before = board_far.lost;

    // far end reset in RUN
    reset_far_end("far_reset", expected);
    wait_link_up("far_reset");
    wait_cycles(800);

    // Far end reset in RUN, then again right after its first PAYLOAD, while the block still sends
    // INIT_SEEN. The INIT_SEEN flits that answered its earlier life are then on their way to it.
    reset_far_end("far_reset twice", added);
    expected += added;
    new_before = far.engine.new_flits;
    for (int index = 0; index < 8000 && far.engine.new_flits == new_before; index++)
      @(posedge lclk);
    while (far.tx_beat != 0)
      @(posedge lclk);
    if (far.engine.new_flits == new_before || dut_state_seen != STATE_INIT_SEEN)
      fail("far_reset twice: block not in INIT_SEEN when the far end sent its first PAYLOAD");
    reset_far_end("far_reset twice", added);
    expected += added;
    wait_link_up("far_reset twice");
    wait_cycles(800);
    cfg_read(REG_INIT_DISCARDS, discards);
    if (int'(discards) != expected)
      fail($sformatf("far_reset: INIT_DISCARDS %0d, expected %0d", discards, expected));
    if (board_far.lost - lost_before > int'(discards))
      fail($sformatf("far_reset: %0d units lost at the far end resets, only %0d counted in INIT_DISCARDS",
                     board_far.lost - lost_before, discards));
    if (dut_init_seen_entries != 3 || dut_inits_sent != inits_before || far.engine.discard_events != 0)
      fail($sformatf("far_reset: block entered INIT_SEEN %0d times and sent %0d INIT flits",
                     dut_init_seen_entries, dut_inits_sent - inits_before));
    $display("far_reset: %0d units discarded over three far end resets, %0d lost", discards,
             board_far.lost - lost_before);

    // Block reset in RUN, then again right after its first PAYLOAD, while the far end still sends
    // INIT_SEEN. Every unit taken after that must reach the far end.
    far_discards_before = far.engine.discard_events;
    pulse_resets(1, 0, MINIMUM_RESET_CYCLES, 0.23);
    new_before = dut_new_flits;
    for (int index = 0; index < 8000 && dut_new_flits == new_before; index++)
      @(posedge lclk);
    if (dut_new_flits == new_before || far.engine.state != STATE_INIT_SEEN)
      fail("block reset twice: far end not in INIT_SEEN when the block sent its first PAYLOAD");
    pulse_resets(1, 0, MINIMUM_RESET_CYCLES, 0.41);
    wait_link_up("block reset twice");
    wait_cycles(800);
    if (far.engine.discard_events != far_discards_before + 2)
      fail($sformatf("block reset twice: far end discarded %0d times",
                     far.engine.discard_events - far_discards_before));
    expect_register(REG_INIT_DISCARDS, '1, 0, "block reset twice");
    drain("far_reset");
  endtask

  // Random errors, stalls and mode changes in both directions
  task automatic test_stress();
    logic [31:0] value;
    bring_up("stress");
    cfg_write(REG_WINDOW, 64);
    far.engine.window = 64;
    traffic_to_far = 1;
    for (int round = 0; round < 50; round++) begin
      int choice = $urandom_range(9);
      channel line = $urandom_range(1) ? up : down;
      corruption rule;
      case (choice)
        0, 1, 2: rule = correctable(MATCH_ANY, $urandom_range(255), 8'($urandom_range(1, 255)), 1, $urandom_range(8));
        3: rule = uncorrectable(MATCH_PAYLOAD, 1, $urandom_range(8));
        4: begin
          rule = new(MATCH_ANY, 1, $urandom_range(8));
          rule.cut = 1;
        end
        default: rule = null;
      endcase
      if (rule != null)
        line.add(rule);
      bubble_percent = $urandom_range(3) == 0 ? 25 : 0;
      gap_percent = $urandom_range(3) == 0 ? 30 : 0;
      fab_return_delay = $urandom_range(3) == 0 ? 40 : 2;
      fab_stall = $urandom_range(7) == 0;
      far.hold_cycles = $urandom_range(2);
      if ($urandom_range(4) == 0)
        cfg_read(REG_STATUS, value);
      if ($urandom_range(9) == 0)
        cfg_write(REG_MODE_CTRL, $urandom_range(3));
      if ($urandom_range(9) == 0)
        cfg_write(REG_WINDOW, $urandom_range(64));
      if ($urandom_range(9) == 0)
        cfg_write(REG_FEC_THRESHOLD, $urandom_range(4));
      if ($urandom_range(9) == 0)
        cfg_write(REG_BYPASS_THRESHOLD, $urandom_range(2));
      wait_cycles(100);
    end
    fab_stall = 0;
    bubble_percent = 0;
    gap_percent = 0;
    drain("stress");
    expect_register(REG_ACCEPTED_FLITS, '1, board_near.delivered, "stress");
    expect_register(REG_NAK_EVENTS, '1, dut_nak_events_seen, "stress");
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":   test_workload();
      "latency":    test_latency();
      "errors":     test_errors();
      "replay":     test_replay();
      "modes":      test_modes();
      "config":     test_config();
      "credits":    test_credits();
      "reset_lclk": test_reset_lclk();
      "reset_fclk": test_reset_fclk();
      "reset_both": test_reset_both();
      "far_reset":  test_far_reset();
      "stress":     test_stress();
      default:      fail($sformatf("no test named %s", name));
    endcase
  endtask


  // MAIN
  initial begin
    int seed;
    fill_tables();
    failures = 0;
    cycle = 0;
    fclk_cycle = 0;
    checks_on = 0;
    far = new("far");
    shadow = new("receiver model");
    shadow.set_override(1);
    shadow_on = 0;
    foreach (shadow_ack[index]) begin
      shadow_ack[index] = 1023;
      shadow_nak[index] = 0;
    end
    up = new("to far end", 2);
    down = new("to block", 2);
    board_far = new("to far end", TO_FAR);
    board_near = new("to fabric", TO_NEAR);
    ack_fec = new("ack FEC");
    ack_bypass = new("ack bypass");
    replay_fec = new("replay FEC");
    replay_bypass = new("replay bypass");
    cfg_next_tag = 0;
    cfg_responses = 0;
    traffic_to_far = 0;
    unit_next = 0;
    unit_beat = 0;
    units_taken = 0;
    bubble_percent = 0;
    gap_percent = 0;
    first_beat_offered = 0;
    withdrawn_first_beats = 0;
    dut_tx_beat = -1;
    dut_tx_flit = '0;
    dut_state_seen = STATE_INIT_WAIT;
    dut_next_new = 0;
    dut_last_new_id = -1;
    dut_new_may_skip = 1;
    dut_new_flits = 0;
    dut_replay_starts = 0;
    dut_in_replay = 0;
    dut_nak_seen = 0;
    dut_nak_events_seen = 0;
    dut_ack_seen = 1023;
    dut_init_seen_entries = 0;
    dut_inits_sent = 0;
    far_epoch_matches = 0;
    dut_announcing = 0;
    dut_announce_seq = 0;
    down_rx_beat = 0;
    down_rx_flit = '0;
    down_last_nak = 0;
    nak_wait = -1;
    last_payload_end = 0;
    latency_mode = 0;
    far_discards_seen = 0;
    far_last_run_ack = 1023;
    far_pending_ack = -1;
    far_supply_on = 1;
    far_units_offered = 0;
    fclk_loss_due = -1;
    garbage_inputs = 0;
    ingress_random = 0;
    dut_next_new_at_discard = 0;
    far_reset_cycle = 0;
    up_sent_cycle = -1;
    down_sent_cycle = -1;
    far_heard_new_init = 0;
    near_heard_new_init = 0;
    far_in_run = 0;
    predict_on = 0;
    predicted_corrected = 0;
    predicted_failed = 0;
    fab_capacity = 16;
    fab_return_delay = 4;
    fab_stall = 0;
    fab_probe_after_reset = 0;
    fab_last_sof = 0;
    fab_last_data = '0;
    fab_data_known = 0;
    fab_delivered = 0;
    fabric_reset_state();
    lrst_fall_cycle = -10;
    lrst_rise_cycle = 0;
    frst_fall_fclk = -10;
    frst_rise_fclk = 0;
    frst_seen = 0;
    last_rsp_data = '0;
    rsp_data_known = 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 60000;

    fork
      begin
        wait_cycles(watchdog_cycles);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        $display("BENCH FAIL: %0d checks failed", failures);
        $fatal(1, "watchdog");
      end
    join_none

    run_test(test_name);

    if (failures == 0) begin
      $display("test %s passed after %0d lclk cycles", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in test %s", failures, test_name);
      $fatal(1, "bench failed");
    end
    $finish;
  end

endmodule
