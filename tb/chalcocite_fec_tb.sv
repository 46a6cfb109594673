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

  // In test mode scan_clk takes the bench's lclk and the functional clock pins are held low
  bit           scan_clocking = 0;
  logic         lclk_pin;
  logic         fclk_pin;

  assign lclk_pin = lclk & ~scan_clocking;
  assign fclk_pin = fclk & ~scan_clocking;
  assign scan_clk = lclk & scan_clocking;

`ifdef SPEED_GRADE_36G
  chalcocite_fec_36g dut (
`else
  chalcocite_fec dut (
`endif
    .lclk             (lclk_pin),
    .fclk             (fclk_pin),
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
  localparam int LONG_WINDOW          = 16400;  // monitor window past bit 14 of its count
  localparam int FAR_TURNAROUND_MOST  = 128;    // far end's longest turnaround in lclk cycles
  localparam int RING_CYCLES          = 4 * REPLAY_FLITS;
  localparam int ROUND_TRIP_MOST      = RING_CYCLES - 7;  // port to port, the ring's cycles from write to slot release
  localparam int BANK_FLITS           = 64;     // ring slots of one bank

  // PRODUCT CLOCKS
  // The speed grade's fclk has a period of its own, while the 1.0 GHz product's fclk follows lclk
`ifdef SPEED_GRADE_36G
  localparam real LCLK_PERIOD_NS      = 0.88889;
  localparam real FCLK_PERIOD_NS      = 0.800;
  localparam real FCLK_PER_LCLK       = 0.0;
`else
  localparam real LCLK_PERIOD_NS      = 1.0;
  localparam real FCLK_PERIOD_NS      = 0.0;
  localparam real FCLK_PER_LCLK       = 0.909;
`endif
  localparam real SCAN_CLK_PERIOD_NS  = 10.0;

  // RESET TIMING
  // Clock edges of the domain counted from the reset pin edge, edge 1 being the first after it
  localparam int RESET_TAKEN_EDGE     = 3;      // registers take their reset values
  localparam int FIRST_INPUT_EDGE     = 5;      // first edge at which the logic takes an input
  localparam int READY_EDGE           = 5;      // pl_tx_ready and pl_cfg_ready rise
  localparam int FIRST_TX_BEAT_EDGE   = 8;      // beat 0 of INIT at phy_tx
  localparam int HA_ZERO_EDGE         = 4;      // after frst_n falls
  localparam int HA_FOLLOW_EDGE       = 7;      // after frst_n rises
  localparam int CREDIT_TO_SOF_EDGES  = 3;      // credit sampled to beat 0 at fab_rx_valid
  localparam int VOTE_SETTLE_CYCLES   = 16;     // last beat of a window to its vote in STATUS
  localparam int FAR_PAUSE_CYCLES     = 64;
  localparam int FAB_LONE_HOLD        = 32;     // fclk cycles without credits after a lone credit's flit

  // RUN CONTROL
  string   test_name;
  realtime lclk_period;
  realtime fclk_period;
  realtime functional_period;         // lclk period outside test mode
  realtime functional_fclk_period;
  realtime scan_clk_period;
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
      period_ns = LCLK_PERIOD_NS;
    lclk_period = period_ns;
    functional_period = period_ns;
    functional_fclk_period = FCLK_PER_LCLK > 0.0 ? period_ns * FCLK_PER_LCLK : FCLK_PERIOD_NS;
    fclk_period = functional_fclk_period;
    scan_clk_period = SCAN_CLK_PERIOD_NS;
    lclk = 0;
    forever begin
      #(lclk_period / 2);
      lclk = ~lclk;
      lclk_edge_time = $realtime;
    end
  end

  // Under scan clocking fclk follows lclk, so that the bench's fclk side runs on scan_clk as well
  initial begin
    fclk = 0;
    #0.137;
    forever begin
      #(fclk_period / 2);
      fclk = ~fclk;
      fclk_edge_time = $realtime;
      if (scan_clocking) begin
        while (scan_clocking) begin
          @(lclk);
          fclk = lclk;
          fclk_edge_time = $realtime;
        end
        #0.137;
      end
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
  int           cfg_taken_tag;        // last request taken, and the lclk edge that took its beat
  longint       cfg_taken_edge;

  bit     traffic_to_far;             // offer units at the ingress
  int     unit_next;                  // id of the unit being offered
  int     unit_beat;                  // next beat of that unit
  int     units_taken;
  int     bubble_percent;
  int     gap_percent;
  bit     first_beat_offered;
  int     withdrawn_first_beats;
  int     stray_beats_wanted;         // payload beats without sof still to offer between units
  bit     stray_offered;              // the beat on the port is one of them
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
  int     dut_ring_count;             // new flits since the last INIT or discard, which the ring index follows
  int     dut_nop_flits;
  bit     replay_recording;           // replayed sequences are kept in replayed_seqs
  longint dut_replay_start_cycle;     // beat 0 of the first flit of the last replay at phy_tx
  int     replayed_seqs[$];
  bit     dut_in_replay;
  int     dut_nak_seen;
  int     dut_nak_events_seen;
  int     dut_echo_seen;
  int     dut_echo_changes;           // changes of the echo field between RUN headers
  int     dut_ack_seen;
  int     dut_init_seen_entries;
  int     dut_inits_sent;
  bit     far_epoch_matches;          // the block's ack refers to the far end's current numbering
  bit     dut_announcing;             // the last RUN header sent announced bypass
  int     dut_announce_seq;
  bit          header_watch;          // keep each RUN header sent, with its beat 0 edge
  header_t     watched_header[$];
  longint      watched_edge[$];
  bit          far_drop_watch;        // note the last beat edge of the first far header voting FEC
  longint      far_drop_edge;
  bit     block_forced_fec;           // MODE_CTRL forces FEC, so the block corrects every flit
  logic [47:0] raw_check_bytes[int][$]; // check bytes of raw copies of a unit that bypass may deliver
  longint rx_flits_since_reset;       // flits received since the lclk logic left reset
  longint far_flits_counted;          // far end flits that will be received since then
  int     far_pause_at;               // far end pauses at a flit boundary after this many, -1 never
  longint round_trip_start[int];      // new sequence to the cycle its beat 0 left phy_tx
  int     round_trip_most;

  int     down_rx_beat;
  longint down_rx_first_edge;         // lclk edge that sampled beat 0 of the flit at phy_rx
  longint down_rx_last_edge;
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
  int     near_good_ack;                // ack of the last good NOP or PAYLOAD that reached the block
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
  int     fab_flits_started;
  int     fab_beat;
  flit_t  fab_flit;
  longint fab_return_time[$];
  int     fab_issue_wait;
  int     fab_initial_left;
  bit     fab_probe_after_reset;
  bit     fab_lone_credit;            // one credit after an fclk reset, the rest after its flit
  longint fab_lone_release;           // fclk cycle that ends the wait, -1 before the flit
  longint fab_pulse_edge[$];          // credits sampled at chosen edges while stalled
  longint fab_sof_due[$];             // edges at which those credits bring beat 0
  bit     fab_sof_cleared;
  bit     fab_last_sof;
  logic [511:0] fab_last_data;
  bit     fab_data_known;
  int     fab_delivered;
  realtime fab_delivered_time[$];

  // RECEIVE BUFFER HALT PROBES
  longint far_flit_cycle;             // last cycle in which the far end began a flit
  bit     probe_pending;              // the far end sends one unit at its first flit boundary from probe_from
  longint probe_from;
  int     probe_unit;
  longint probe_end;                  // cycle in which the probe's last beat is at phy_rx_data
  int     stale_below;                // units below this id must not reach the fabric any more
  longint stale_from_fclk;            // from this fclk cycle on
  longint fab_start_fclk;             // fclk cycle of the current egress flit's beat 0

  // RESET TRACKING
  longint lrst_fall_cycle;
  longint lrst_rise_cycle;
  longint lrst_fall_fclk;
  longint frst_fall_fclk;
  longint frst_rise_fclk;
  longint frst_fall_cycle;
  longint frst_rise_cycle;
  bit     frst_seen;
  int     frst_rise_phase[2];         // frst_n rises with fclk high, with fclk low

  // PASS-THROUGH HISTORY
  logic [575:0] ha_history[$];
  bit           ha_live;              // the stages have left an fclk reset once

  // TEST INPUTS AT TIME ZERO
  initial begin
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
    end else if (stray_offered && pl_tx_valid && pl_tx_ready) begin
      stray_beats_wanted--;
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
      cfg_taken_tag = request.tag;
      cfg_taken_edge = cycle;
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
    stray_offered = 0;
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
    // never in place of a first beat still on offer, which only a bubble or a configuration beat may replace
    if (stray_beats_wanted > 0 && !(pl_tx_valid && pl_tx_sof && !pl_tx_cfg)) begin
      first_beat_offered = 0;
      stray_offered = 1;
      pl_tx_valid <= 1;
      for (int word = 0; word < 16; word++)
        pl_tx_data[32*word +: 32] <= $urandom;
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
        round_trip_start.delete();
        dut_state_seen = STATE_INIT_WAIT;
        dut_next_new = 0;
        dut_ring_count = 0;
        dut_id_of_seq.delete();
        dut_nak_seen = 0;
        dut_echo_seen = 0;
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
        round_trip_start.delete();
        dut_next_new = 0;
        dut_ring_count = 0;
        dut_id_of_seq.delete();
        dut_nak_seen = 0;
        dut_echo_seen = 0;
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
        if (int'(header.echo) != dut_echo_seen)
          dut_echo_changes++;
        dut_echo_seen = header.echo;
        check_announcement(header);
        if (far.engine.state == STATE_RUN && far_epoch_matches &&
            ((far.engine.next_seq - 1 - int'(header.ack) + 2048) % 1024) >= 512)
          fail($sformatf("transmitted ack %0d is ahead of the far end's last sequence %0d",
                         header.ack, (far.engine.next_seq + 1023) % 1024));
        if (header.kind == KIND_PAYLOAD) begin
          dut_payload_flit(header, flit);
        end else begin
          dut_nop_flits++;
          dut_in_replay = 0;
        end
      end
    endcase
  endfunction

  // A new announcement names S two above the next new sequence before this slot, which is the
  // slot's own sequence when it carries a new flit, and S stays as it is while the announcement runs
  function automatic void check_announcement(header_t header);
    int  ahead = (int'(header.bypass_seq) - dut_next_new + 1024) % 1024;
    bit  fresh = ahead == 2;
    if (!header.announce && header.bypass_seq != 0)
      fail($sformatf("transmitted bypass_sequence %0d without announce", header.bypass_seq));
    if (header.announce && header.vote != VOTE_BYPASS)
      fail($sformatf("transmitted announcement of bypass from %0d beside an FEC vote", header.bypass_seq));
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
      dut_ring_count++;
      dut_new_cycles.push_back(cycle - 4);
      round_trip_start[seq] = cycle - 4;
      dut_in_replay = 0;
    end else begin
      if (!dut_id_of_seq.exists(seq))
        fail($sformatf("replayed flit %0d was never sent new", seq));
      else if (dut_id_of_seq[seq] != id)
        fail($sformatf("replayed flit %0d carries unit %0d, first sent with unit %0d",
                       seq, id, dut_id_of_seq[seq]));
      if (!dut_in_replay) begin
        dut_replay_starts++;
        dut_replay_start_cycle = cycle - 4;
      end
      dut_in_replay = 1;
      if (replay_recording)
        replayed_seqs.push_back(seq);

      // A replayed flit starts its round trip again, since its first copy may have been lost
      if (round_trip_start.exists(seq))
        round_trip_start[seq] = cycle - 4;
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
      if (header_watch) begin
        watched_header.push_back(header_t'(phy_tx_data[47:0]));
        watched_edge.push_back(beat_cycle);
      end
    end
    dut_tx_beat = (dut_tx_beat + 1) % 4;
    if (dut_tx_beat == 0)
      dut_tx_flit_done();
  endfunction

  // An fclk reset loses the flits that the block had accepted into its buffer, which its ack shows
  // 20 cycles later, after the halt and the ack latency. Flits accepted after the halt must arrive.
  function automatic void bound_fclk_loss();
    if (dut_state_seen == STATE_RUN && far_epoch_matches && far_id_of_seq.exists(dut_ack_seen)) begin
      board_near.allow_loss_below(far_id_of_seq[dut_ack_seen] + 1);
      if (!frst_n && far_id_of_seq[dut_ack_seen] + 1 > stale_below) begin
        stale_below = far_id_of_seq[dut_ack_seen] + 1;
        stale_from_fclk = frst_fall_fclk;
      end
    end else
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
      down_rx_first_edge = cycle + 1;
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
      down_rx_last_edge = cycle + 1;
      if (lrst_n && down_rx_first_edge >= lrst_rise_cycle + FIRST_INPUT_EDGE)
        rx_flits_since_reset++;
      if (lclk_live && result.raw_good && !block_forced_fec && get_header(down_rx_flit).kind == KIND_PAYLOAD &&
          rs_encode(down_rx_flit) != down_rx_flit)
        raw_check_bytes[unit_id(get_payload(down_rx_flit))].push_back(down_rx_flit[8*CHECK_FIRST +: 48]);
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
      if (far_drop_watch && far_drop_edge < 0 && header.vote == VOTE_FEC &&
          (header.kind == KIND_NOP || header.kind == KIND_PAYLOAD))
        far_drop_edge = down_rx_last_edge;
      if (header.kind == KIND_INIT && down_sent_cycle > far_reset_cycle)
        near_heard_new_init = 1;
      if (header.kind == KIND_PAYLOAD) begin
        ack_wait[int'(header.seq)] = cycle;
        last_payload_end = cycle;
        if (probe_end < 0 && unit_id(get_payload(result.corrected)) == probe_unit)
          probe_end = cycle;
      end
      if (header.kind == KIND_NOP || header.kind == KIND_PAYLOAD) begin
        int acked[$];
        near_good_ack = int'(header.ack);
        foreach (round_trip_start[seq])
          if (((int'(header.ack) - seq + 1024) % 1024) < 512)
            acked.push_back(seq);
        foreach (acked[index]) begin
          if (cycle - round_trip_start[acked[index]] > round_trip_most)
            round_trip_most = int'(cycle - round_trip_start[acked[index]]);
          round_trip_start.delete(acked[index]);
        end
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

  function automatic void check_lclk_release();
    longint edge_number = cycle - 1 - lrst_rise_cycle;
    if (!lrst_n || edge_number < 1 || edge_number > FIRST_TX_BEAT_EDGE)
      return;
    if (edge_number < READY_EDGE && (pl_tx_ready !== 1'b0 || pl_cfg_ready !== 1'b0))
      fail($sformatf("pl_tx_ready or pl_cfg_ready high at lclk edge %0d after lrst_n rose", edge_number));
    if (edge_number == READY_EDGE && (pl_tx_ready !== 1'b1 || pl_cfg_ready !== 1'b1))
      fail($sformatf("pl_tx_ready or pl_cfg_ready not high at lclk edge %0d after lrst_n rose", edge_number));
    if (edge_number < FIRST_TX_BEAT_EDGE && phy_tx_valid !== 1'b0)
      fail($sformatf("phy_tx_valid high at lclk edge %0d after lrst_n rose", edge_number));
    if (edge_number == FIRST_TX_BEAT_EDGE && (phy_tx_valid !== 1'b1 || phy_tx_sof !== 1'b1))
      fail($sformatf("no beat 0 at phy_tx at lclk edge %0d after lrst_n rose", edge_number));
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
      check_lclk_release();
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
    void'(far.take(valid_out, sof_out, data_out, up_sent_cycle));
    if (far.engine.inits_received != inits_before && far.heard_tag > lrst_fall_cycle)
      far_heard_new_init = 1;
    far.engine.tick();

    // far end to block
    while (far_supply_on && far.engine.tx_units.size() < 4)
      far.engine.tx_units.push_back(make_unit(TO_NEAR, far_units_offered++));
    if (far.tx_beat == 0 && far.silent_cycles == 0 && far.hold_cycles == 0) begin
      far_flit_cycle = cycle;
      if (probe_pending && cycle >= probe_from && !far.engine.replay_active) begin
        probe_unit = far_units_offered;
        far.engine.tx_units.push_back(make_unit(TO_NEAR, far_units_offered++));
        probe_pending = 0;
      end
    end
    if (far_pause_at >= 0 && far.tx_beat == 0 && far_flits_counted == far_pause_at) begin
      far.hold_cycles = FAR_PAUSE_CYCLES;
      far_pause_at = -1;
    end
    far.drive(valid, sof, data);
    if (valid && sof && lrst_n && cycle + down.delay + 1 >= lrst_rise_cycle + FIRST_INPUT_EDGE)
      far_flits_counted++;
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
    fab_flits_started = 0;
    fab_beat = 0;
    fab_return_time.delete();
    fab_issue_wait = FIRST_INPUT_EDGE - 2;
    fab_lone_release = -1;
    fab_initial_left = fab_capacity;
    fab_data_known = 0;
  endfunction

  function automatic bit raw_copy_matches(int id, logic [47:0] check_bytes);
    if (!raw_check_bytes.exists(id))
      return 0;
    foreach (raw_check_bytes[id][index])
      if (raw_check_bytes[id][index] == check_bytes)
        return 1;
    return 0;
  endfunction

  function automatic void watch_fabric();
    if ($isunknown(fab_rx_valid))
      fail("fab_rx_valid unknown");
    if (frst_n && fclk_cycle > frst_rise_fclk + 8 && $isunknown(fab_rx_sof))
      fail("fab_rx_sof unknown after reset");

    // fab_rx_sof stays cleared from the reset until the first beat
    if (!frst_n && fclk_cycle - 1 >= frst_fall_fclk + RESET_TAKEN_EDGE)
      fab_sof_cleared = 1;
    if (fab_rx_valid === 1'b1)
      fab_sof_cleared = 0;
    else if (fab_sof_cleared && fab_rx_sof !== 1'b0)
      fail("fab_rx_sof not cleared by the fclk reset");

    if (fab_sof_due.size() > 0 && fclk_cycle - 1 > fab_sof_due[0]) begin
      fail($sformatf("no egress beat 0 at fclk edge %0d, %0d edges after its credit", fab_sof_due[0],
                     CREDIT_TO_SOF_EDGES));
      void'(fab_sof_due.pop_front());
    end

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
      fab_start_fclk = fclk_cycle;
      if (fab_credits_given - fab_flits_started < 1)
        fail("egress flit started without a credit");
      fab_flits_started++;
      if (fab_sof_due.size() > 0) begin
        if (fclk_cycle - 1 != fab_sof_due[0])
          fail($sformatf("egress beat 0 at fclk edge %0d, expected at %0d", fclk_cycle - 1, fab_sof_due[0]));
        void'(fab_sof_due.pop_front());
      end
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
      if (rs_encode(fab_flit) != fab_flit && !raw_copy_matches(id, fab_flit[8*CHECK_FIRST +: 48]))
        fail($sformatf("egress unit %0d: bytes 250 to 255 are %h, neither its check bytes nor a copy received in bypass",
                       id, fab_flit[8*CHECK_FIRST +: 48]));
      raw_check_bytes.delete(id);
      if (fab_start_fclk >= stale_from_fclk && id < stale_below)
        fail($sformatf("egress unit %0d was in the receive buffer before a reset", id));
      check(board_near.deliver(payload));
      fab_return_time.push_back(fclk_cycle + fab_return_delay);
      if (fab_lone_release < 0)
        fab_lone_release = fclk_cycle + FAB_LONE_HOLD;
    end
  endfunction

  function automatic void drive_fabric();
    bit pulse = 0;
    if (!frst_n) begin
      fabric_reset_state();
      fab_rx_credit <= 0;
      return;
    end

    // The first credit goes to the first edge after the reset ends, and the probe to the edge before
    if (fab_issue_wait > 0) begin
      fab_issue_wait--;
      fab_rx_credit <= fab_probe_after_reset && fclk_cycle + 1 == frst_rise_fclk + FIRST_INPUT_EDGE - 1;
      return;
    end
    if (fab_pulse_edge.size() > 0 && fab_pulse_edge[0] == fclk_cycle + 1) begin
      void'(fab_pulse_edge.pop_front());
      pulse = 1;
    end else if (fab_lone_credit && fab_initial_left < fab_capacity &&
                 (fab_lone_release < 0 || fclk_cycle < fab_lone_release)) begin
      pulse = 0;
    end else if (!fab_stall && fab_initial_left > 0) begin
      fab_initial_left--;
      pulse = 1;
    end else if (!fab_stall && fab_return_time.size() > 0 && fab_return_time[0] <= fclk_cycle) begin
      void'(fab_return_time.pop_front());
      pulse = 1;
    end
    if (pulse)
      fab_credits_given++;
    if (fab_credits_given - fab_flits_started > 63)
      fail("bench returned more than 63 credits");
    fab_rx_credit <= pulse;
  endfunction

  // The stages are 0 from a fixed edge after frst_n falls until a fixed edge after it rises. The
  // input is all ones until then, so that a stage left uncleared on any bit shows.
  function automatic void pass_through();
    logic [575:0] data;
    longint after_fall = fclk_cycle - 1 - frst_fall_fclk;
    longint after_rise = fclk_cycle - 1 - frst_rise_fclk;
    bit     zero = !frst_n ? after_fall >= HA_ZERO_EDGE : after_rise < HA_FOLLOW_EDGE;
    if (frst_seen && frst_n && after_rise >= HA_FOLLOW_EDGE)
      ha_live = 1;
    if (ha_history.size() == 3 && frst_seen && checks_on) begin
      // A pulse below the minimum reset length promises nothing about the stages
      if (zero && ha_out_data !== '0 && (!frst_n || frst_rise_fclk - frst_fall_fclk >= MINIMUM_RESET_CYCLES))
        fail($sformatf("ha_out_data not zero at fclk edge %0d after frst_n %s", !frst_n ? after_fall : after_rise,
                       !frst_n ? "fell" : "rose"));
      else if (!zero && ha_live && ha_out_data !== ha_history[0])
        fail("ha_out_data is not ha_in_data of two fclk cycles before");
    end
    for (int word = 0; word < 18; word++)
      data[32*word +: 32] = $urandom;
    if (frst_seen && (!frst_n || fclk_cycle + 1 < frst_rise_fclk + HA_FOLLOW_EDGE - 1))
      data = '1;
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
    lrst_fall_fclk = fclk_cycle;
    stale_below = far.engine.units_assigned;
    stale_from_fclk = fclk_cycle + 5;
    block_forced_fec = 0;
    far_heard_new_init = 0;
    board_far.allow_loss();
    board_near.allow_loss();
    #0.01;
    if (checks_on && (pl_tx_ready !== 1'b0 || pl_cfg_ready !== 1'b0 || phy_tx_valid !== 1'b0))
      fail("handshake outputs not low just after lrst_n fell");
  end

  always @(posedge lrst_n) begin
    lrst_rise_cycle = cycle;
    rx_flits_since_reset = 0;
    far_flits_counted = 0;
  end

  // A fall before the stages have followed their input again, as in a pulse pair, leaves the note's
  // edges for the two pin edges overlapping, so the stages are judged again only after the next rise
  always @(negedge frst_n) begin
    if (fclk_cycle - 1 - frst_rise_fclk < HA_FOLLOW_EDGE)
      ha_live = 0;
    frst_fall_fclk = fclk_cycle;
    frst_fall_cycle = cycle;
    frst_seen = 1;
    fclk_loss_due = cycle + 20;
    #0.01;
    if (checks_on && fab_rx_valid !== 1'b0)
      fail("fab_rx_valid not low just after frst_n fell");
  end

  always @(posedge frst_n) begin
    frst_rise_fclk = fclk_cycle;
    frst_rise_cycle = cycle;
    frst_rise_phase[fclk === 1'b1 ? 0 : 1]++;
  end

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
    if (op == OP_WRITE && address == REG_MODE_CTRL && data[1:0] != 2'd1)
      block_forced_fec = 0;
    cfg_waiting.push_back(request);
    while (!cfg_result.exists(tag) && !cfg_cancelled.exists(tag))
      @(posedge lclk);
    if (op == OP_WRITE && address == REG_MODE_CTRL && data[1:0] == 2'd1 && cfg_result.exists(tag))
      block_forced_fec = 1;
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

  // Header bits inverted together with the check bytes that follow from them, so the flit decodes
  // clean and fails on its CRC alone, in either mode
  function automatic corruption header_damage(int match, header_t mask, int count = 1, int skip = 0);
    corruption rule = new(match, count, skip);
    flit_t     change = rs_encode(flit_t'(mask));
    for (int index = 0; index < FLIT_BYTES; index++)
      if (get_byte(change, index) != 0)
        rule.add_byte(index, get_byte(change, index));
    return rule;
  endfunction

  // A flit that fails its verdict must change none of the far header fields, so a header that names
  // another NAK number, ack, vote and announcement leaves the echo, the replays and STATUS as they were
  task automatic bad_header_ignored(string what, int match, logic [31:0] status_mask, logic [31:0] status_expected);
    header_t     mask = '0;
    corruption   rule;
    logic [31:0] replays_before;
    int          echo_changes = dut_echo_changes;
    int          starts = dut_replay_starts;
    mask.vote = 1;
    mask.announce = 1;
    mask.nak = 4'h5;
    mask.ack = 10'h001;
    mask.bypass_seq = 10'h155;
    rule = header_damage(match, mask);
    cfg_read(REG_REPLAYS, replays_before);
    down.add(rule);
    for (int index = 0; index < 400 && rule.count != 0; index++)
      @(posedge lclk);
    if (rule.count != 0) begin
      fail($sformatf("%s: no flit to damage", what));
      return;
    end

    // The far end sends nothing for a while after the damaged flit, so STATUS shows the fields of the
    // last good flit before it
    far.hold_cycles = 48;
    wait_cycles(20);
    expect_register(REG_STATUS, status_mask, status_expected, {what, ": mode after a failed flit"});
    wait_cycles(60);
    expect_register(REG_REPLAYS, '1, replays_before, {what, ": REPLAYS after a failed flit"});
    if (dut_echo_changes != echo_changes || dut_replay_starts != starts)
      fail($sformatf("%s: a failed flit changed the echo %0d times and started %0d replays", what,
                     dut_echo_changes - echo_changes, dut_replay_starts - starts));
  endtask

  task automatic wait_rules(channel line, int limit, string what);
    for (int index = 0; index < limit && !line.rules_done(); index++)
      @(posedge lclk);
    if (!line.rules_done())
      fail($sformatf("%s: channel %s did not apply every corruption", what, line.name));
  endtask

  // The flit count near 900 over which lclk and fclk come closest to their starting phase, so that
  // the egress times show no rounding of the fclk edges (909 at 1.0 GHz, 801 at the speed grade)
  function automatic int phase_flits();
    int  best = 0;
    real best_error = 1.0;
    for (int flits = 800; flits <= 1000; flits++) begin
      real fclk_cycles = 4.0 * flits * functional_period / functional_fclk_period;
      real error = fclk_cycles - $floor(fclk_cycles + 0.5);
      if (error < 0.0)
        error = -error;
      if (error < best_error) begin
        best = flits;
        best_error = error;
      end
    end
    return best;
  endfunction

  // Sustained traffic both ways, counted over whole phase periods of lclk against fclk
  task automatic measure_interval(string mode, output real worst);
    int     flits = phase_flits();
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

  // DECODER SWEEPS
  int log_checked;                    // predicted log entries already compared with the block's log

  typedef logic [15:0] syndrome_list_t[$];  // {S1, S0}

  // Log reads queued back to back, each waiting only for the response before it
  task automatic read_log_entries(int first, int count, output log_entry_t entries[$]);
    int tags[$];
    entries.delete();
    for (int index = 0; index < count; index++) begin
      cfg_request_t request;
      request.op = OP_LOG;
      request.address = 0;
      request.index = (first + index) % 512;
      request.data = 0;
      request.tag = cfg_next_tag++;
      request.taken_cycle = 0;
      cfg_waiting.push_back(request);
      tags.push_back(request.tag);
    end
    foreach (tags[index]) begin
      while (!cfg_result.exists(tags[index]) && !cfg_cancelled.exists(tags[index]))
        @(posedge lclk);
      entries.push_back(cfg_result.exists(tags[index]) ? cfg_result[tags[index]][33:0] : '1);
      cfg_result.delete(tags[index]);
    end
  endtask

  // Reads the log entries written since the last call, or only the newest of them, before the log
  // can wrap over them, then the decode counters. The last damaged flit must already have entered
  // the channel.
  task automatic check_new_log(string what, int newest = 0);
    logic [31:0] count;
    log_entry_t  entries[$];
    int          first = log_checked;
    wait_cycles(down.delay + 40);
    cfg_read(REG_LOG_COUNT, count);
    if (int'(count) != predicted_log.size())
      fail($sformatf("%s: LOG_COUNT %0d, expected %0d", what, count, predicted_log.size()));
    if (newest > 0 && predicted_log.size() - newest > first)
      first = predicted_log.size() - newest;
    if (predicted_log.size() - first > 512)
      fail($sformatf("%s: %0d log entries since the last read, more than the log holds", what,
                     predicted_log.size() - first));
    read_log_entries(first, predicted_log.size() - first, entries);
    foreach (entries[index])
      if (entries[index] !== predicted_log[first + index])
        fail($sformatf("%s: log entry %0d is %h, expected %h", what, (first + index) % 512,
                       entries[index], predicted_log[first + index]));
    log_checked = predicted_log.size();
    expect_register(REG_CORRECTED_FLITS, '1, predicted_corrected, {what, " CORRECTED_FLITS"});
    expect_register(REG_FAILED_FLITS, '1, predicted_failed, {what, " FAILED_FLITS"});
  endtask

  // Damages the next flits toward the block in order, one rule each
  task automatic damage_next_flits(corruption rules[$], string what);
    foreach (rules[index]) begin
      rules[index].skip = index;
      down.add(rules[index]);
    end
    wait_rules(down, 8 * rules.size() + 2000, what);
  endtask

  // Damage in the two check bytes of a codeword that gives it the syndromes S0 and S1. The raw
  // CRC is untouched, so only the decoder can refuse the flit.
  function automatic void add_syndromes(corruption rule, int codeword, logic [7:0] s0, logic [7:0] s1);
    logic [7:0] high = gf_mul(s0 ^ s1, gf_alpha_pow(255 - gf_log(8'h03)));
    rule.add_byte(byte_of_power(codeword, 1), high);
    rule.add_byte(byte_of_power(codeword, 0), s0 ^ high);
  endfunction

  // Syndromes {S1, S0} that no single error gives: S1 / S0 = alpha^k for every k from the symbol
  // count to 254, then S0 = 0 with S1 != 0, then S1 = 0 with S0 != 0
  function automatic syndrome_list_t refused_syndromes(int codeword);
    syndrome_list_t cases;
    for (int power = symbol_count(codeword); power < 255; power++) begin
      logic [7:0] s0 = 8'(1 << ((power + codeword) % 8));
      cases.push_back({gf_mul(gf_alpha_pow(power), s0), s0});
    end
    for (int bit_index = 0; bit_index < 8; bit_index++)
      cases.push_back({8'(1 << bit_index), 8'h00});
    for (int bit_index = 0; bit_index < 8; bit_index++)
      cases.push_back({8'h00, 8'(1 << ((bit_index + codeword) % 8))});
    return cases;
  endfunction

  // One error in each codeword at every byte position, with each value of the list in turn. The
  // codewords of a flit take different values.
  task automatic sweep_positions(logic [7:0] values[$], bit read_log, string what);
    corruption rules[$];
    corruption rule = null;          // set on every call, since the simulator can keep an automatic handle
    for (int round = 0; round < values.size(); round++) begin
      rules.delete();
      for (int position = 0; position < 86; position++) begin
        rule = new(MATCH_ANY);
        for (int codeword = 0; codeword < 3 && 3 * position + codeword < FLIT_BYTES; codeword++)
          rule.add_byte(3 * position + codeword, values[(round + 3 * codeword) % values.size()]);
        rules.push_back(rule);
      end
      damage_next_flits(rules, what);

      // A round writes 256 entries, so two fill the log. Without read_log only the entries of bytes
      // 249 to 255 are read, from the last three flits, since only a wrong location among the check
      // bytes can pass the CRC and the counters cover the rest.
      if (read_log && (round % 2 == 1 || round == values.size() - 1))
        check_new_log($sformatf("%s, round %0d", what, round));
      else if (!read_log)
        check_new_log($sformatf("%s, round %0d", what, round), 7);
    end
  endtask

  task automatic sweep_refused(string what);
    syndrome_list_t cases[3];
    int             steps = 0;
    corruption      rules[$];
    corruption      rule;
    for (int codeword = 0; codeword < 3; codeword++) begin
      cases[codeword] = refused_syndromes(codeword);
      if (cases[codeword].size() > steps)
        steps = cases[codeword].size();
    end

    // 170 flits write 510 entries, which the log holds
    for (int first = 0; first < steps; first += 170) begin
      rules.delete();
      for (int step = first; step < steps && step < first + 170; step++) begin
        rule = new(MATCH_ANY);
        for (int codeword = 0; codeword < 3; codeword++)
          if (step < cases[codeword].size())
            add_syndromes(rule, codeword, cases[codeword][step][7:0], cases[codeword][step][15:8]);
        rules.push_back(rule);
      end
      damage_next_flits(rules, what);
      check_new_log($sformatf("%s from flit %0d", what, first));
    end
  endtask

  task automatic test_errors();
    int skip = 20;
    int patterns[$] = '{40, 100, 200, 0, 1, 2, 3, 4, 5, 242, 245, 249, 250, 251, 252, 253, 254, 255};
    corruption rule = null;          // set on every call, since the simulator can keep an automatic handle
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
    check_new_log("errors single errors");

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
    check_new_log("errors random");

    // one corrected byte in each codeword at every byte position, twice, so the error log wraps
    for (int index = 0; index < 172; index++) begin
      int position = 3 * (index % 86);
      rule = new(MATCH_ANY, 1, index);
      for (int codeword = 0; codeword < 3 && position + codeword < FLIT_BYTES; codeword++)
        rule.add_byte(position + codeword, index < 86 ? 8'(1 << ((index + codeword) % 8)) : 8'($urandom_range(1, 255)));
      down.add(rule);
    end
    wait_rules(down, 2000, "errors position sweep");
    check_new_log("errors position sweep");

    // every single-bit and two-bit error value at every byte position, then refused syndromes
    begin
      logic [7:0] single_bits[$];
      logic [7:0] two_bits[$];
      for (int high = 0; high < 8; high++) begin
        single_bits.push_back(8'(1 << high));
        for (int low = 0; low < high; low++)
          two_bits.push_back(8'((1 << high) | (1 << low)));
      end
      sweep_positions(single_bits, 1, "errors single-bit sweep");
      sweep_positions(two_bits, 0, "errors two-bit sweep");
    end
    sweep_refused("errors refused syndromes");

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

  // With a few flits unacknowledged and the far end's ack held, only the timer can start a replay.
  // At its reset value it must do so REPLAY_TIMEOUT_RESET cycles after the first of them entered the
  // window, give or take the ring and port stages and the wait for a slot.
  localparam int TIMER_SLACK = 8;

  task automatic timer_at_reset_value(string what);
    int          starts_before;
    int          new_before;
    longint      delay;
    logic [31:0] replays_before;
    traffic_to_far = 0;
    wait_status(32'hFF00, 32'h0000, 800, {what, " window empty"});
    cfg_read(REG_REPLAYS, replays_before);
    starts_before = dut_replay_starts;
    new_before = dut_new_cycles.size();
    far.engine.ack_hold = 1;
    traffic_to_far = 1;
    for (int index = 0; index < 200 && dut_new_cycles.size() < new_before + 4; index++)
      @(posedge lclk);
    traffic_to_far = 0;
    for (int index = 0; index < REPLAY_TIMEOUT_RESET + 200 && dut_replay_starts == starts_before; index++)
      @(posedge lclk);
    far.engine.ack_hold = 0;
    if (dut_replay_starts == starts_before || dut_new_cycles.size() < new_before + 4) begin
      fail($sformatf("%s: no replay %0d cycles after new flits with the ack held", what, REPLAY_TIMEOUT_RESET + 200));
      return;
    end
    delay = dut_replay_start_cycle - dut_new_cycles[new_before];
    $display("%s: replay %0d cycles after the first unacknowledged flit left phy_tx", what, delay);
    if (delay < REPLAY_TIMEOUT_RESET - TIMER_SLACK || delay > REPLAY_TIMEOUT_RESET + TIMER_SLACK)
      fail($sformatf("%s: replay %0d cycles after the first unacknowledged flit, the timer resets to %0d", what,
                     delay, REPLAY_TIMEOUT_RESET));
    wait_cycles(60);
    expect_register(REG_REPLAYS, '1, replays_before + 1, {what, ": REPLAYS"});
    traffic_to_far = 1;
  endtask

  // Exactly count flits unacknowledged with the far end's ack held, and no new flit after them.
  // Timer replays must then follow each other REPLAY_TIMEOUT cycles apart, so the timer counts at
  // this count. The limit leaves room for a replay of the whole count before the timer expires again.
  task automatic timer_at_count(int count, string what);
    string       name = $sformatf("%s, %0d unacknowledged", what, count);
    int          limit = 64 + 4 * count;
    int          units_before;
    int          starts_before;
    longint      first_start;
    longint      interval;
    logic [31:0] status;
    logic [31:0] replays_before;
    traffic_to_far = 0;
    wait_status(32'hFF00, 32'h0000, 800 + 8 * count, {name, " window empty"});
    cfg_write(REG_REPLAY_TIMEOUT, limit);
    far.engine.ack_hold = 1;

    // offer units until the last one has begun
    units_before = units_taken;
    traffic_to_far = 1;
    for (int index = 0; index < 400 + 16 * count; index++) begin
      if (units_taken + (unit_beat != 0) >= units_before + count)
        break;
      @(posedge lclk);
    end
    traffic_to_far = 0;
    wait_cycles(40);
    cfg_read(REG_STATUS, status);
    if (int'(status[15:8]) != count || units_taken != units_before + count) begin
      fail($sformatf("%s: STATUS shows %0d unacknowledged after %0d units", name, status[15:8],
                     units_taken - units_before));
      far.engine.ack_hold = 0;
      return;
    end

    // two timer replays in a row, with no new flit or ack between them
    for (int index = 0; index < limit + 4 * count + 100 && dut_in_replay; index++)
      @(posedge lclk);
    cfg_read(REG_REPLAYS, replays_before);
    starts_before = dut_replay_starts;
    for (int index = 0; index < limit + 4 * count + 100 && dut_replay_starts < starts_before + 1; index++)
      @(posedge lclk);
    first_start = dut_replay_start_cycle;
    for (int index = 0; index < limit + 4 * count + 100 && dut_replay_starts < starts_before + 2; index++)
      @(posedge lclk);
    interval = dut_replay_start_cycle - first_start;
    if (dut_replay_starts < starts_before + 2)
      fail($sformatf("%s: %0d timer replays in %0d cycles with REPLAY_TIMEOUT %0d", name,
                     dut_replay_starts - starts_before, 2 * (limit + 4 * count + 100), limit));
    else if (interval < limit - TIMER_SLACK || interval > limit + TIMER_SLACK)
      fail($sformatf("%s: timer replays %0d cycles apart with REPLAY_TIMEOUT %0d", name, interval, limit));
    else
      $display("%s: timer replays %0d cycles apart", name, interval);
    wait_cycles(4 * count + 20);
    expect_register(REG_STATUS, 32'hFF00, count << 8, {name, " after the replays"});
    expect_register(REG_REPLAYS, '1, replays_before + (dut_replay_starts - starts_before), {name, ": REPLAYS"});
    far.engine.ack_hold = 0;
  endtask

  // The timer at every power of two up to the ring depth, so each bit of the count is seen alone
  task automatic timer_at_each_count(string what);
    for (int count = 1; count <= REPLAY_FLITS; count *= 2)
      timer_at_count(count, what);
    traffic_to_far = 0;
    wait_status(32'hFF00, 32'h0000, 2000, {what, " window empty"});
    cfg_write(REG_REPLAY_TIMEOUT, REPLAY_TIMEOUT_RESET);
    traffic_to_far = 1;
  endtask

  task automatic test_replay();
    corruption rule = null;          // set on every call, since the simulator can keep an automatic handle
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

    // Replays that start on both sides of every bank boundary and of the index wrap, past the second
    // wrap. No reset or discard has come since link-up, so the sequence equals the ring count.
    for (int boundary = 1; boundary <= REPLAY_FLITS / BANK_FLITS + 1; boundary++) begin
      up.add(uncorrectable(MATCH_SEQ, 1, 0, 2 * REPLAY_FLITS + boundary * BANK_FLITS - 1));
      up.add(uncorrectable(MATCH_SEQ, 1, 0, 2 * REPLAY_FLITS + boundary * BANK_FLITS));
    end
    wait_rules(up, 4000 + 8 * REPLAY_FLITS, "replay banks");
    wait_cycles(100);

    timer_at_reset_value("replay timer reset value");
    timer_at_each_count("replay timer");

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

    // a NAK with nothing unacknowledged counts in REPLAYS and sends nothing again
    begin
      int starts_before = dut_replay_starts;
      int far_naks_before = far.engine.nak_events;
      logic [31:0] replays_before;
      cfg_read(REG_REPLAYS, replays_before);
      expect_register(REG_STATUS, 32'hFF00, 32'h0000, "replay idle before the empty NAK");
      up.add(uncorrectable(MATCH_NOP));
      wait_rules(up, 200, "replay empty NAK");
      wait_cycles(100);
      if (far.engine.nak_events != far_naks_before + 1 || far.engine.nak_pending)
        fail($sformatf("replay: far end raised %0d NAK events for one lost NOP and %s the echo",
                       far.engine.nak_events - far_naks_before, far.engine.nak_pending ? "never saw" : "saw"));
      expect_register(REG_REPLAYS, '1, replays_before + 1, "replay NAK with nothing unacknowledged");
      if (dut_replay_starts != starts_before)
        fail("replay: flits sent again after a NAK with nothing unacknowledged");
    end

    // a NOP that fails on its CRC with other header fields, in FEC
    bad_header_ignored("replay failed NOP", MATCH_NOP, 32'h3C, 32'h00);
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

  // The block already holds the far end's bypass vote when the far end announces S, so it arms on
  // the first announcing flit, S - 2. Flit S - 1 must still be decoded in FEC and flit S + 1 in bypass.
  task automatic bypass_from_flit_s();
    corruption   rule;
    int          bypass_start;
    int          naks_before;
    logic [31:0] failed_before;
    logic [31:0] corrected_before;

    // far end votes bypass, block votes FEC
    cfg_write(REG_MODE_CTRL, 1);
    far.engine.set_override(2);
    wait_both_receivers(0, 400, "modes S - 1 set-up");
    wait_status(32'h7C, 32'h10, 400, "modes S - 1 far vote bypass, not armed");
    for (int index = 0; index < 100 && far.engine.far_vote != VOTE_FEC; index++)
      @(posedge lclk);
    wait_cycles(8);
    if (far.engine.far_vote != VOTE_FEC || far.engine.announcing)
      fail("modes S - 1: far end did not hear the block's FEC vote");

    // block votes bypass, far end announces
    cfg_read(REG_FAILED_FLITS, failed_before);
    cfg_read(REG_CORRECTED_FLITS, corrected_before);
    naks_before = dut_nak_events_seen;
    cfg_write(REG_MODE_CTRL, 2);
    for (int index = 0; index < 200 && !far.engine.announcing; index++)
      @(posedge lclk);
    if (!far.engine.announcing) begin
      fail("modes S - 1: far end did not announce bypass");
      return;
    end
    bypass_start = far.engine.announce_seq;
    far.hold_cycles = 4;

    // one correctable error in flit S - 1 and one in flit S + 1
    rule = new(MATCH_SEQ, 1, 0, (bypass_start + 1023) % 1024);
    rule.add_byte(100, 8'h01);
    down.add(rule);
    rule = new(MATCH_SEQ, 1, 0, (bypass_start + 1) % 1024);
    rule.add_byte(100, 8'h01);
    down.add(rule);
    wait_rules(down, 400, "modes S - 1 and S + 1");
    wait_cycles(60);
    expect_register(REG_CORRECTED_FLITS, '1, corrected_before + 1, "modes flit S - 1 corrected in FEC");
    expect_register(REG_FAILED_FLITS, '1, failed_before + 1, "modes flit S + 1 failed in bypass");
    if (dut_nak_events_seen != naks_before + 1)
      fail($sformatf("modes S - 1: %0d NAK events for the errors in flits %0d and %0d, expected 1",
                     dut_nak_events_seen - naks_before, (bypass_start + 1023) % 1024, (bypass_start + 1) % 1024));
    expect_register(REG_STATUS, 32'h04, 32'h04, "modes bypass from flit S");

    cfg_write(REG_MODE_CTRL, 3);
    far.engine.set_override(0);
  endtask

  // The far end announces S while the block already votes bypass and holds the far end's bypass
  // vote, so the block arms before flit S - 2 arrives. Flit S - 1 must be decoded in FEC and flit S
  // in bypass, for an odd and an even S.
  task automatic bypass_switch_at_s(bit odd);
    string       what = odd ? "modes odd S" : "modes even S";
    int          bypass_start;
    int          naks_before;
    corruption   rule;
    logic [31:0] failed_before;
    logic [31:0] corrected_before;

    // far end votes bypass, block votes FEC
    cfg_write(REG_MODE_CTRL, 1);
    far.engine.set_override(2);
    wait_both_receivers(0, 400, what);
    for (int index = 0; index < 200 && far.engine.far_vote != VOTE_FEC; index++)
      @(posedge lclk);
    if (far.engine.far_vote != VOTE_FEC)
      fail($sformatf("%s: far end did not hear the block's FEC vote", what));

    // far end idle with the next new flit of the chosen parity
    far_supply_on = 0;
    for (int index = 0; index < 200 && far.engine.tx_units.size() > 0; index++)
      @(posedge lclk);
    if (far.engine.next_seq % 2 != int'(odd)) begin
      far.engine.tx_units.push_back(make_unit(TO_NEAR, far_units_offered++));
      for (int index = 0; index < 200 && far.engine.tx_units.size() > 0; index++)
        @(posedge lclk);
    end

    // block votes bypass, far end announces S and the block arms
    cfg_read(REG_FAILED_FLITS, failed_before);
    cfg_read(REG_CORRECTED_FLITS, corrected_before);
    naks_before = dut_nak_events_seen;
    cfg_write(REG_MODE_CTRL, 2);
    for (int index = 0; index < 400 && !far.engine.announcing; index++)
      @(posedge lclk);
    if (!far.engine.announcing) begin
      fail($sformatf("%s: far end did not announce bypass", what));
      far_supply_on = 1;
      return;
    end
    bypass_start = far.engine.announce_seq;
    if (bypass_start % 2 != int'(odd))
      fail($sformatf("%s: far end announced S = %0d", what, bypass_start));
    wait_status(32'h3C, 32'h38, 400, {what, " armed before flit S - 2"});

    // one correctable error in flit S - 1 and one in flit S
    rule = new(MATCH_SEQ, 1, 0, (bypass_start + 1023) % 1024);
    rule.add_byte(100, 8'h01);
    down.add(rule);
    rule = new(MATCH_SEQ, 1, 0, bypass_start);
    rule.add_byte(100, 8'h01);
    down.add(rule);
    far_supply_on = 1;
    wait_rules(down, 400, what);
    wait_cycles(60);
    expect_register(REG_CORRECTED_FLITS, '1, corrected_before + 1, {what, ": flit S - 1 corrected in FEC"});
    expect_register(REG_FAILED_FLITS, '1, failed_before + 1, {what, ": flit S failed in bypass"});
    if (dut_nak_events_seen != naks_before + 1)
      fail($sformatf("%s: %0d NAK events for the errors in flits %0d and %0d, expected 1", what,
                     dut_nak_events_seen - naks_before, (bypass_start + 1023) % 1024, bypass_start));
    expect_register(REG_STATUS, 32'h04, 32'h04, {what, ": bypass from flit S"});

    // a flit that fails on its CRC with other header fields, in bypass
    bad_header_ignored({what, " failed flit"}, MATCH_PAYLOAD, 32'h1C, 32'h1C);

    cfg_write(REG_MODE_CTRL, 3);
    far.engine.set_override(0);
  endtask

  // A MODE_CTRL write taken at edge n moves the local vote at n + 1, and the header whose beat 0
  // leaves at n + 4 is the first to show it. The announcement and S must end in that same header,
  // whichever phase of the transmit slot the write falls in.
  task automatic announce_end_each_phase();
    int     seen[4];
    int     attempts;
    longint taken;
    int     lead;
    int     held_seq;
    bit     complete;

    traffic_to_far = 1;
    far.engine.set_override(2);
    for (attempts = 0; attempts < 64; attempts++) begin
      complete = 1;
      foreach (seen[index])
        if (seen[index] < 2)
          complete = 0;
      if (complete)
        break;

      // both votes bypass and the block announcing
      cfg_write(REG_MODE_CTRL, 2);
      wait_status(32'h58, 32'h58, 400, "modes announce end set-up");
      wait_cycles(8 + $urandom_range(7));

      // force FEC and keep the headers around it
      watched_header.delete();
      watched_edge.delete();
      header_watch = 1;
      cfg_write(REG_MODE_CTRL, 1);
      taken = cfg_taken_edge;
      wait_cycles(16);
      header_watch = 0;

      lead = -1;
      held_seq = -1;
      foreach (watched_edge[index]) begin
        header_t header = watched_header[index];
        longint  offset = watched_edge[index] - taken;
        bit      old_votes = offset < 4;
        string   what = $sformatf("modes announce end: header %0d edges after the MODE_CTRL write", offset);
        if (offset >= 1 && lead < 0)
          lead = int'(offset);
        if (old_votes && (header.vote != VOTE_BYPASS || !header.announce))
          fail($sformatf("%s: vote %0d, announce %0d before the vote could move", what, header.vote,
                         header.announce));
        if (old_votes && held_seq >= 0 && int'(header.bypass_seq) != held_seq)
          fail($sformatf("%s: S moved from %0d to %0d", what, held_seq, header.bypass_seq));
        if (old_votes)
          held_seq = header.bypass_seq;
        if (!old_votes && (header.vote != VOTE_FEC || header.announce || header.bypass_seq != 0))
          fail($sformatf("%s: vote %0d, announce %0d, bypass_sequence %0d, expected 0, 0, 0", what,
                         header.vote, header.announce, header.bypass_seq));
      end
      if (lead < 1 || lead > 4)
        fail($sformatf("modes announce end: no header within 4 edges of the write at edge %0d", taken));
      else
        seen[lead - 1]++;
    end
    if (!complete)
      fail($sformatf("modes announce end: beat 0 leads of 1 to 4 edges seen %0d, %0d, %0d, %0d times",
                     seen[0], seen[1], seen[2], seen[3]));
    else
      $display("modes: announcement ended with the FEC vote at beat 0 leads of 1 to 4 edges (%0d attempts)",
               attempts);
    cfg_write(REG_MODE_CTRL, 3);
    far.engine.set_override(0);
  endtask

  // In bypass the far vote moves at edge m + 2 for the flit whose header shows it, so the block's
  // header whose beat 0 leaves at m + 5 is the first without the announcement. The far end's flits
  // move by one cycle per attempt to cover the four phases of the transmit slot.
  task automatic announce_end_far_vote();
    int     seen[4];
    int     attempts;
    int     lead;
    int     held_seq;
    bit     complete;

    traffic_to_far = 1;
    cfg_write(REG_MODE_CTRL, 2);
    for (attempts = 0; attempts < 64; attempts++) begin
      complete = 1;
      foreach (seen[index])
        if (seen[index] < 2)
          complete = 0;
      if (complete)
        break;

      // both ends in bypass
      far.engine.set_override(2);
      wait_both_receivers(1, 3000, "modes far vote drop set-up");
      far.hold_cycles = 1;
      wait_cycles(8 + $urandom_range(7));

      // the far end votes FEC
      watched_header.delete();
      watched_edge.delete();
      far_drop_edge = -1;
      far_drop_watch = 1;
      header_watch = 1;
      far.engine.set_override(1);
      for (int index = 0; index < 64 && far_drop_edge < 0; index++)
        @(posedge lclk);
      wait_cycles(16);
      header_watch = 0;
      far_drop_watch = 0;
      if (far_drop_edge < 0) begin
        fail("modes far vote drop: no far header voting FEC arrived");
        break;
      end

      lead = -1;
      held_seq = -1;
      foreach (watched_edge[index]) begin
        header_t header = watched_header[index];
        longint  offset = watched_edge[index] - far_drop_edge;
        bit      old_votes = offset < 5;
        string   what = $sformatf("modes far vote drop: header %0d edges after the far flit", offset);
        if (offset >= 2 && lead < 0)
          lead = int'(offset) - 2;
        if (header.vote != VOTE_BYPASS)
          fail($sformatf("%s: local vote %0d under a forced bypass", what, header.vote));
        if (old_votes && !header.announce)
          fail($sformatf("%s: no announcement before the far vote could move", what));
        if (old_votes && held_seq >= 0 && int'(header.bypass_seq) != held_seq)
          fail($sformatf("%s: S moved from %0d to %0d", what, held_seq, header.bypass_seq));
        if (old_votes)
          held_seq = header.bypass_seq;
        if (!old_votes && (header.announce || header.bypass_seq != 0))
          fail($sformatf("%s: announce %0d, bypass_sequence %0d, expected 0, 0", what, header.announce,
                         header.bypass_seq));
      end
      if (lead < 0 || lead > 3)
        fail($sformatf("modes far vote drop: no header within 4 edges of edge %0d", far_drop_edge + 2));
      else
        seen[lead]++;
    end
    if (!complete)
      fail($sformatf("modes far vote drop: beat 0 leads of 0 to 3 edges seen %0d, %0d, %0d, %0d times",
                     seen[0], seen[1], seen[2], seen[3]));
    else
      $display("modes: announcement ended with the far FEC vote at beat 0 leads of 0 to 3 edges (%0d attempts)",
               attempts);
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
    bypass_from_flit_s();
    bypass_switch_at_s(1);
    bypass_switch_at_s(0);
    announce_end_each_phase();
    announce_end_far_vote();
    drain("modes");
  endtask

  // RING FULL AND WINDOW REPLAY
  localparam logic [31:0] RING_FULL_STATUS = {16'd0, 8'(REPLAY_FLITS), 8'h80};

  // Exactly REPLAY_FLITS new flits beyond the ack that the far end holds, with NOP flits sent and
  // far-end units delivered since the ring filled
  task automatic check_ring_full(string what, int held_ack, int nops_before, int near_before);
    int window = (dut_next_new - 1 - held_ack + 2048) % 1024;
    if (window != REPLAY_FLITS)
      fail($sformatf("%s: %0d new flits sent beyond the far end's ack, the ring holds %0d", what, window,
                     REPLAY_FLITS));
    if (dut_nop_flits - nops_before < 8)
      fail($sformatf("%s: %0d NOP flits sent with the ring full", what, dut_nop_flits - nops_before));
    if (board_near.delivered == near_before)
      fail($sformatf("%s: no far-end unit reached the fabric with the ring full", what));
  endtask

  task automatic start_window_record();
    replayed_seqs.delete();
    replay_recording = 1;
  endtask

  // The next replay must send every flit of the full window once, in order, from the first flit
  // after the ack. Each replayed flit's payload is compared with its first copy as it is sent.
  task automatic check_window_replay(string what, int first_seq, int limit);
    for (int index = 0; index < limit && replayed_seqs.size() < REPLAY_FLITS; index++)
      @(posedge lclk);
    replay_recording = 0;
    if (replayed_seqs.size() < REPLAY_FLITS)
      fail($sformatf("%s: %0d of the %0d flits of the window sent again", what, replayed_seqs.size(),
                     REPLAY_FLITS));
    foreach (replayed_seqs[index])
      if (index < REPLAY_FLITS && replayed_seqs[index] != (first_seq + index) % 1024) begin
        fail($sformatf("%s: replayed flit %0d of the window is %0d, expected %0d", what, index,
                       replayed_seqs[index], (first_seq + index) % 1024));
        break;
      end
  endtask

  // The far end loses every new flit of a whole window, the ring fills, and a NAK must replay the
  // window, which the far end then takes flit by flit. The window starts half a ring before the ring
  // index wraps, with the index counting new flits from the reset, so the replay reads the last
  // slot and then slot 0. A window of REPLAY_FLITS flits holds the wrap wherever it starts, except
  // at slot 0.
  task automatic lost_window_replay(string what);
    corruption   lost;
    int          first_count;
    int          first_seq;
    int          last_id;
    int          nops_before;
    int          near_before;
    traffic_to_far = 1;
    far_supply_on = 1;
    first_count = dut_ring_count + 8;
    first_count += (REPLAY_FLITS / 2 - first_count % REPLAY_FLITS + REPLAY_FLITS) % REPLAY_FLITS;
    first_seq = (dut_next_new + first_count - dut_ring_count) % 1024;
    lost = new(MATCH_NEW, -1, (first_seq - up.next_new + 1024) % 1024);
    lost.cut = 1;
    up.add(lost);
    wait_status(32'hFF80, RING_FULL_STATUS, 16 * REPLAY_FLITS + 400, {what, " ring full"});
    nops_before = dut_nop_flits;
    near_before = board_near.delivered;
    wait_cycles(100);
    lost.count = 0;
    if (far.engine.expected != first_seq)
      fail($sformatf("%s: far end expects flit %0d, the lost window starts at %0d", what, far.engine.expected,
                     first_seq));
    check_ring_full(what, (first_seq + 1023) % 1024, nops_before, near_before);

    start_window_record();
    up.add(uncorrectable(MATCH_NOP));
    check_window_replay(what, first_seq, RING_CYCLES + 200);
    last_id = dut_id_of_seq.exists((first_seq + REPLAY_FLITS - 1) % 1024) ?
              dut_id_of_seq[(first_seq + REPLAY_FLITS - 1) % 1024] : units_taken;
    for (int index = 0; index < 400 && board_far.next_id <= last_id; index++)
      @(posedge lclk);
    if (board_far.next_id <= last_id)
      fail($sformatf("%s: far end took units up to %0d, the window ends with unit %0d", what,
                     board_far.next_id - 1, last_id));
    $display("%s: flits %0d to %0d lost from ring slot %0d and replayed", what, first_seq,
             (first_seq + REPLAY_FLITS - 1) % 1024, first_count % REPLAY_FLITS);
  endtask

  // One to four payload beats without sof between units, each count after 0 to 3 idle cycles, so that
  // a stray beat taken as a first beat would shift every later unit by one to four beats
  task automatic stray_beats_between_units(string what);
    for (int round = 0; round < 16; round++) begin
      int units_before;
      int limit;
      wait_cycles(round / 4);
      units_before = units_taken;
      stray_beats_wanted = 1 + round % 4;
      for (limit = 0; limit < 400 && stray_beats_wanted > 0; limit++)
        @(posedge lclk);
      if (stray_beats_wanted > 0) begin
        fail($sformatf("%s: %0d payload beats without sof not taken", what, stray_beats_wanted));
        stray_beats_wanted = 0;
      end
      for (limit = 0; limit < 400 && units_taken < units_before + 2; limit++)
        @(posedge lclk);
      if (units_taken < units_before + 2)
        fail($sformatf("%s: no unit taken after the beats without sof", what));
    end
  endtask

  task automatic test_config();
    int  addresses[13] = '{REG_MODE_CTRL, REG_WINDOW, REG_FEC_THRESHOLD, REG_BYPASS_THRESHOLD,
                           REG_REPLAY_TIMEOUT, REG_CORRECTED_FLITS, REG_FAILED_FLITS, REG_NAK_EVENTS,
                           REG_REPLAYS, REG_INIT_DISCARDS, REG_LOG_COUNT, REG_ACCEPTED_FLITS, 8'h05};
    int  resets[13] = '{0, 1024, 2, 0, REPLAY_TIMEOUT_RESET, 0, 0, 0, 0, 0, 0, 0, 0};
    int  masks[13] = '{3, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, -1, -1, -1, -1, -1, -1, -1, -1};
    int  unknown[5] = '{8'h0F, 8'h18, 8'h20, 8'h80, 8'hFF};
    int  responses_before;
    int  taken_at_full;
    int  nops_at_full;
    int  near_at_full;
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
    stray_beats_between_units("config");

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
    wait_status(32'h0000_FF80, RING_FULL_STATUS, 16 * REPLAY_FLITS, "config ring full");
    taken_at_full = units_taken;
    nops_at_full = dut_nop_flits;
    near_at_full = board_near.delivered;
    withdrawn_first_beats = 0;
    cfg_write(REG_MODE_CTRL, 1);
    for (int index = 0; index < 8; index++) begin
      log_read(index, entry);
      if (entry !== predicted_log[index])
        fail($sformatf("config: log entry %0d read with the ring full is %h", index, entry));
      expect_register(REG_STATUS, 32'hFF80, RING_FULL_STATUS, "config ring full");
    end
    if (withdrawn_first_beats == 0)
      fail("config: no first beat was withdrawn for a configuration beat while the ring was full");
    check_ring_full("config", far.engine.held_ack, nops_at_full, near_at_full);

    // a NAK with the ring full replays the whole window, across every bank
    begin
      int starts_before = dut_replay_starts;
      start_window_record();
      up.add(uncorrectable(MATCH_ANY));
      wait_rules(up, 200, "config full ring replay");
      check_window_replay("config full ring replay", (far.engine.held_ack + 1) % 1024, RING_CYCLES + 88);
      if (dut_replay_starts == starts_before)
        fail("config: no replay of the full ring");
    end
    if (units_taken > taken_at_full + 2)
      fail($sformatf("config: %0d units taken with the ring full", units_taken - taken_at_full));
    far.engine.ack_hold = 0;
    wait_status(32'h80, 32'h00, 1000, "config ring drains");
    wait_cycles(200);
    lost_window_replay("config lost window");
    drain("config");
    check_counters("config");
    check_error_log("config");
    counter_clears("config");
  endtask

  // COUNTER CLEARS
  // A write to a counter's own address clears it two edges after the edge that takes its beat, and
  // answers with the count up to the edge that took it. Counts at the two edges after that one are
  // lost. A flit counts four edges after the edge that takes its last beat at phy_rx_data, and writes
  // its log entries from that edge on, one an edge.
  localparam int COUNT_EDGES = 4;

  localparam int EVENT_CORRECTED = 0;         // one corrected codeword: CORRECTED_FLITS, one log entry
  localparam int EVENT_LOGGED    = 1;         // all three codewords corrected: three log entries
  localparam int EVENT_FAILED    = 2;         // an uncorrectable codeword: FAILED_FLITS and NAK_EVENTS
  localparam int EVENT_ACCEPTED  = 3;         // one far-end unit: ACCEPTED_FLITS
  localparam int EVENT_REPLAY    = 4;         // a block flit failed at the far end, whose NAK starts a replay
  localparam int EVENT_DISCARD   = 5;         // a far-end reset, whose INIT discards the unacknowledged flits

  localparam int COUNTER_ADDRESSES[7] = '{REG_CORRECTED_FLITS, REG_FAILED_FLITS, REG_NAK_EVENTS, REG_REPLAYS,
                                         REG_INIT_DISCARDS, REG_LOG_COUNT, REG_ACCEPTED_FLITS};
  localparam string COUNTER_NAMES[7] = '{"CORRECTED_FLITS", "FAILED_FLITS", "NAK_EVENTS", "REPLAYS",
                                        "INIT_DISCARDS", "LOG_COUNT", "ACCEPTED_FLITS"};

  // Offers a register access whose beat the block must take at the given lclk edge. Beats are queued
  // at falling edges, two edges ahead, so the ingress must be idle.
  task automatic timed_access(int op, int address, logic [31:0] data, longint edge_wanted,
                              output logic [63:0] result, input string what);
    cfg_request_t request;
    int tag = cfg_next_tag++;
    while (cycle < edge_wanted - 2)
      @(negedge lclk);
    if (cycle != edge_wanted - 2 || cfg_waiting.size() != 0 || cfg_outstanding.size() != 0 || unit_beat != 0)
      fail($sformatf("%s: access for lclk edge %0d planned too late or behind another", what, edge_wanted));
    request.op = op;
    request.address = address;
    request.index = 0;
    request.data = data;
    request.tag = tag;
    request.taken_cycle = 0;
    cfg_waiting.push_back(request);
    while (!cfg_result.exists(tag) && !cfg_cancelled.exists(tag))
      @(posedge lclk);
    result = cfg_result.exists(tag) ? cfg_result[tag] : '1;
    cfg_result.delete(tag);
    if (cfg_taken_tag != tag || cfg_taken_edge != edge_wanted)
      fail($sformatf("%s: beat taken at lclk edge %0d, planned for %0d", what, cfg_taken_edge, edge_wanted));
  endtask

  // Clears a counter on a quiet link and checks the answer and the value left
  task automatic clear_quiet(int address, logic [31:0] expected, string what);
    logic [63:0] result;
    cfg_access(OP_WRITE, address, 0, $urandom, result);
    if (result !== {32'd0, expected})
      fail($sformatf("%s: clear of 0x%02h answers %h, expected %h", what, address, result, expected));
    expect_register(address, '1, 0, {what, " after the clear"});
  endtask

  function automatic corruption all_codewords(int count);
    corruption rule = new(MATCH_ANY, count);
    rule.add_byte(100, 8'h01);
    rule.add_byte(101, 8'h02);
    rule.add_byte(102, 8'h04);
    return rule;
  endfunction

  // Waits at falling edges until the log prediction holds the given number of entries, and gives
  // the edge that took the last beat of the flit of the last one
  task automatic wait_logged(int entries, output longint last_edge, input string what);
    for (int index = 0; index < 400 && predicted_log.size() < entries; index++)
      @(negedge lclk);
    if (predicted_log.size() < entries) begin
      fail($sformatf("%s: damaged flit never reached phy_rx", what));
      last_edge = -1000;
    end else begin
      last_edge = predicted_log_cycle[entries - 1] + 1;
    end
  endtask

  // Starts one event toward the block and gives the edge that will take the last beat of the flit that
  // counts it, and the amount counted. A flit is seen as it enters the channel to the block, which
  // holds it for down.delay cycles, so a clear can be placed up to the flit's last beat.
  task automatic counted_flit(int kind, output longint last_edge, output int amount, input string what);
    corruption rule = null;          // set on every call, since the simulator can keep an automatic handle
    longint    nak_end = nak_wait;
    amount = 1;
    last_edge = -1000;
    case (kind)
      EVENT_CORRECTED: rule = correctable(MATCH_ANY, 40, 8'h10);
      EVENT_LOGGED: begin
        rule = all_codewords(1);
        amount = 3;
      end
      EVENT_FAILED:   rule = uncorrectable(MATCH_ANY);
      EVENT_ACCEPTED: rule = new(MATCH_NEW, 1);       // marks the unit's flit and leaves it intact
      EVENT_REPLAY: begin
        up.add(uncorrectable(MATCH_ANY));
        for (int index = 0; index < 400 && nak_wait == nak_end; index++)
          @(negedge lclk);
        if (nak_wait != nak_end)
          last_edge = nak_wait + 1;
      end
      default: ;
    endcase
    if (rule != null) begin
      down.add(rule);
      if (kind == EVENT_ACCEPTED)
        far.engine.tx_units.push_back(make_unit(TO_NEAR, far_units_offered++));
      for (int index = 0; index < 400 && rule.count != 0; index++)
        @(negedge lclk);
      if (rule.count == 0)
        last_edge = cycle + down.delay + 4;
    end
    if (last_edge < 0)
      fail($sformatf("%s: no flit counted", what));
  endtask

  // Checks that the block took the flit's last beat at the edge that counted_flit gave
  task automatic check_landed(int kind, int entries, longint payload_end, longint last_edge, string what);
    longint seen = last_edge;
    case (kind)
      EVENT_CORRECTED, EVENT_FAILED: wait_logged(entries + 1, seen, what);
      EVENT_LOGGED: wait_logged(entries + 3, seen, what);
      EVENT_ACCEPTED: begin
        seen = -1000;
        for (int index = 0; index < 400 && last_payload_end == payload_end; index++)
          @(negedge lclk);
        if (last_payload_end != payload_end)
          seen = last_payload_end + 1;
      end
      default: ;
    endcase
    if (seen != last_edge)
      fail($sformatf("%s: flit's last beat taken at lclk edge %0d, expected %0d", what, seen, last_edge));
  endtask

  // Meets one counted flit with a clear whose beat is taken at an offset from the edge that takes the
  // flit's last beat. The count is in the answer if made by the edge that took the beat, lost if made
  // at either of the next two edges, and in the counter after the clear if made later. In bypass a
  // flit counts an edge earlier.
  task automatic clear_across_flit(int counter, int kind, int offset, int count_edges, string what);
    int          address = COUNTER_ADDRESSES[counter];
    string       name = $sformatf("%s %s offset %0d", what, COUNTER_NAMES[counter], offset);
    logic [31:0] previous;
    logic [31:0] after;
    logic [63:0] result;
    longint      last_edge;
    longint      write_edge;
    longint      clear_edge;
    int          amount;
    int          first = predicted_log.size();
    longint      payload_end = last_payload_end;
    int          answer_count = 0;
    int          after_count = 0;
    log_entry_t  expected[int];
    cfg_read(address, previous);
    counted_flit(kind, last_edge, amount, name);
    if (last_edge < 0)
      return;
    write_edge = last_edge + offset;
    clear_edge = write_edge + 2;
    timed_access(OP_WRITE, address, $urandom, write_edge, result, name);
    check_landed(kind, first, payload_end, last_edge, name);

    // entries of the flit one an edge, those up to the clear's edge kept at their old places
    for (int entry = 0; entry < (counter == 5 ? amount : 1); entry++) begin
      longint count_edge = last_edge + count_edges + entry;
      int     weight = counter == 5 ? 1 : amount;
      if (count_edge <= write_edge)
        answer_count += weight;
      else if (count_edge > clear_edge)
        after_count += weight;
      if (counter == 5)
        expected[count_edge <= clear_edge ? (int'(previous) + entry) % 512 : after_count - 1] = predicted_log[first + entry];
    end
    if (result !== {32'd0, previous + 32'(answer_count)})
      fail($sformatf("%s: clear answers %h, expected %h", name, result, previous + 32'(answer_count)));
    wait_cycles(60);
    cfg_read(address, after);
    if (after !== 32'(after_count))
      fail($sformatf("%s: reads %0d after the clear, expected %0d", name, after, after_count));
    foreach (expected[index]) begin
      log_entry_t entry;
      log_read(index, entry);
      if (entry !== expected[index])
        fail($sformatf("%s: log entry %0d is %h, expected %h", name, index, entry, expected[index]));
    end
    wait_cycles(60);
  endtask

  // The far end resets while the block holds unacknowledged flits, and INIT_DISCARDS is cleared at
  // an offset from the INIT flit that discards them
  task automatic clear_across_discard(int offset, string what);
    string       name = $sformatf("%s INIT_DISCARDS offset %0d", what, offset);
    logic [31:0] previous;
    logic [31:0] after;
    logic [63:0] result;
    int          amount;
    int          units_before = units_taken;
    longint      last_edge = -1000;
    longint      write_edge;
    longint      clear_edge;
    int          answer_count;
    int          after_count;
    cfg_read(REG_INIT_DISCARDS, previous);
    far.engine.ack_hold = 1;
    traffic_to_far = 1;
    while (units_taken < units_before + 2 + offset)
      @(posedge lclk);
    traffic_to_far = 0;
    wait_cycles(40);
    near_heard_new_init = 0;
    fork
      reset_far_end(name, amount);
      begin
        for (int index = 0; index < 400 && !near_heard_new_init; index++)
          @(negedge lclk);
        if (near_heard_new_init) begin
          last_edge = cycle + 1;
          timed_access(OP_WRITE, REG_INIT_DISCARDS, $urandom, last_edge + offset, result, name);
        end
      end
    join
    far.engine.ack_hold = 0;
    wait_link_up(name);
    if (last_edge < 0) begin
      fail($sformatf("%s: no INIT reached the block", name));
      return;
    end
    write_edge = last_edge + offset;
    clear_edge = write_edge + 2;
    answer_count = last_edge + COUNT_EDGES <= write_edge ? amount : 0;
    after_count = last_edge + COUNT_EDGES > clear_edge ? amount : 0;
    if (amount == 0)
      fail($sformatf("%s: nothing unacknowledged at the discard", name));
    if (result !== {32'd0, previous + 32'(answer_count)})
      fail($sformatf("%s: clear answers %h, expected %h", name, result, previous + 32'(answer_count)));
    cfg_read(REG_INIT_DISCARDS, after);
    if (after !== 32'(after_count))
      fail($sformatf("%s: reads %0d after the clear, expected %0d", name, after, after_count));
    wait_cycles(100);
  endtask

  // Eight flits with every codeword corrected write the log on every edge but one of four. LOG_COUNT
  // is cleared by a write taken at the edge of the third flit's first entry, which loses the other
  // two, and CORRECTED_FLITS at the edge at which the sixth flit counts.
  task automatic clear_in_log_burst(string what);
    logic [31:0] log_before;
    logic [31:0] corrected_before;
    logic [63:0] log_result;
    logic [63:0] corrected_result;
    longint      last_edge;
    longint      log_write_edge;
    longint      corrected_write_edge;
    int          first = predicted_log.size();
    int          kept = 0;
    int          restarted = 0;
    int          corrected_answer = 0;
    int          corrected_after = 0;
    log_entry_t  expected[int];
    logic [31:0] value;
    cfg_read(REG_LOG_COUNT, log_before);
    cfg_read(REG_CORRECTED_FLITS, corrected_before);
    down.add(all_codewords(8));
    wait_logged(first + 9, last_edge, what);
    log_write_edge = last_edge + COUNT_EDGES;
    timed_access(OP_WRITE, REG_LOG_COUNT, $urandom, log_write_edge, log_result, {what, " LOG_COUNT"});
    wait_logged(first + 18, last_edge, what);
    corrected_write_edge = last_edge + COUNT_EDGES - 2;
    timed_access(OP_WRITE, REG_CORRECTED_FLITS, $urandom, corrected_write_edge, corrected_result,
                 {what, " CORRECTED_FLITS"});
    wait_logged(first + 24, last_edge, what);
    wait_cycles(60);

    // entries in the order written, three a flit on consecutive edges
    for (int entry = 0; entry < 24; entry++) begin
      longint write_edge = predicted_log_cycle[first + entry] + 1 + COUNT_EDGES + entry % 3;
      if (write_edge <= log_write_edge + 2) begin
        expected[(int'(log_before) + entry) % 512] = predicted_log[first + entry];
        kept += write_edge <= log_write_edge;
      end else begin
        expected[restarted++] = predicted_log[first + entry];
      end
      if (entry % 3 == 0 && write_edge <= corrected_write_edge)
        corrected_answer++;
      else if (entry % 3 == 0 && write_edge > corrected_write_edge + 2)
        corrected_after++;
    end
    if (kept != 7 || restarted != 15 || corrected_answer != 5 || corrected_after != 2)
      fail($sformatf("%s: clears met the burst at other edges than planned (%0d %0d %0d %0d)", what, kept,
                     restarted, corrected_answer, corrected_after));
    if (log_result !== {32'd0, log_before + 32'(kept)})
      fail($sformatf("%s: LOG_COUNT clear answers %h, expected %h", what, log_result, log_before + 32'(kept)));
    if (corrected_result !== {32'd0, corrected_before + 32'(corrected_answer)})
      fail($sformatf("%s: CORRECTED_FLITS clear answers %h, expected %h", what, corrected_result,
                     corrected_before + 32'(corrected_answer)));
    expect_register(REG_LOG_COUNT, '1, restarted, {what, " LOG_COUNT after the burst"});
    expect_register(REG_CORRECTED_FLITS, '1, corrected_after, {what, " CORRECTED_FLITS after the burst"});
    foreach (expected[index]) begin
      log_entry_t entry;
      log_read(index, entry);
      if (entry !== expected[index])
        fail($sformatf("%s: log entry %0d is %h, expected %h", what, index, entry, expected[index]));
    end
  endtask

  // Every write to another address, every read and a log read with a counter's address leave the
  // counters as they are. Settings are written with the values that they hold.
  task automatic other_writes_keep_counters(string what);
    int          others[$] = '{REG_STATUS, 8'h05, 8'h0F, 8'h18, 8'h1F, 8'h20, 8'h80, 8'hFF};
    int          settings[5] = '{REG_MODE_CTRL, REG_WINDOW, REG_FEC_THRESHOLD, REG_BYPASS_THRESHOLD,
                                 REG_REPLAY_TIMEOUT};
    logic [31:0] held[7];
    logic [31:0] value;
    logic [63:0] result;
    foreach (COUNTER_ADDRESSES[counter]) begin
      cfg_read(COUNTER_ADDRESSES[counter], held[counter]);
      if (held[counter] == 0)
        fail($sformatf("%s: %s is 0 before the other writes", what, COUNTER_NAMES[counter]));
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        int neighbour = COUNTER_ADDRESSES[counter] ^ (1 << bit_index);
        if (!(neighbour inside {COUNTER_ADDRESSES}) && !(neighbour inside {others}) &&
            !(neighbour inside {settings}))
          others.push_back(neighbour);
      end
    end
    foreach (settings[index]) begin
      cfg_read(settings[index], value);
      cfg_write(settings[index], value);
    end
    foreach (others[index])
      cfg_write(others[index], $urandom);
    foreach (COUNTER_ADDRESSES[counter]) begin
      log_entry_t entry;
      cfg_access(OP_NONE, COUNTER_ADDRESSES[counter], 0, $urandom, result);
      cfg_access(OP_LOG, COUNTER_ADDRESSES[counter], $urandom_range(511), $urandom, result);
      cfg_read(COUNTER_ADDRESSES[counter], value);
    end
    foreach (COUNTER_ADDRESSES[counter])
      expect_register(COUNTER_ADDRESSES[counter], '1, held[counter],
                      $sformatf("%s: %s after writes to %0d other addresses", what, COUNTER_NAMES[counter],
                                others.size() + 5));
  endtask

  // Clears of every counter on a quiet link and during events, each counter swept across one event
  task automatic counter_clears(string what);
    int events[7] = '{EVENT_CORRECTED, EVENT_FAILED, EVENT_FAILED, EVENT_REPLAY, EVENT_DISCARD, EVENT_LOGGED,
                      EVENT_ACCEPTED};
    logic [31:0] replays;
    traffic_to_far = 0;
    far_supply_on = 0;
    wait_cycles(100);

    clear_in_log_burst({what, " burst"});
    cfg_read(REG_REPLAYS, replays);
    if (replays == 0)
      fail($sformatf("%s: no replay counted before the clears", what));
    clear_quiet(REG_FAILED_FLITS, predicted_failed, {what, " FAILED_FLITS"});
    clear_quiet(REG_NAK_EVENTS, dut_nak_events_seen, {what, " NAK_EVENTS"});
    clear_quiet(REG_REPLAYS, replays, {what, " REPLAYS"});
    clear_quiet(REG_INIT_DISCARDS, 0, {what, " INIT_DISCARDS"});
    clear_quiet(REG_ACCEPTED_FLITS, board_near.delivered, {what, " ACCEPTED_FLITS"});

    // each counter swept from a clear after its count to one before it, so the last offset leaves the
    // count in the counter
    foreach (events[counter]) begin
      int most = counter == 5 ? 7 : 5;
      if (events[counter] == EVENT_DISCARD) begin
        for (int offset = 4; offset >= 1; offset--)
          clear_across_discard(offset, what);
      end else begin
        for (int offset = most; offset >= 1; offset--)
          clear_across_flit(counter, events[counter], offset, COUNT_EDGES, what);
      end
    end

    // a failed and an accepted flit in bypass, where the block writes no log entry. Bypass starts
    // at an announced sequence, so payload flows until both receivers are there.
    force_mode(2);
    traffic_to_far = 1;
    far_supply_on = 1;
    wait_both_receivers(1, 3000, {what, " bypass"});
    drain({what, " bypass"});
    for (int offset = 4; offset >= 0; offset--)
      clear_across_flit(1, EVENT_FAILED, offset, COUNT_EDGES - 1, {what, " bypass"});
    for (int offset = 4; offset >= 0; offset--)
      clear_across_flit(6, EVENT_ACCEPTED, offset, COUNT_EDGES - 1, {what, " bypass"});

    other_writes_keep_counters(what);
    drain({what, " counter clears"});
  endtask

  // Waits until the far end has paused after the given number of flits received since the reset
  task automatic pause_far_end(int flits, string what);
    longint limit = cycle + 8 * (flits - far_flits_counted) + 400;
    far_pause_at = flits;
    while (far_pause_at >= 0 && cycle < limit)
      @(posedge lclk);
    wait_cycles(down.delay + 2);
    if (far_pause_at >= 0 || rx_flits_since_reset != flits)
      fail($sformatf("%s: far end paused after %0d flits received, not %0d", what, rx_flits_since_reset, flits));
  endtask

  // The first window after the reset is longer than 2^14 flits, so the vote after reset, FEC, must
  // hold until the window's last flit and turn to bypass right after it on a clean link. The far end
  // pauses before and after that flit, so the count is exact.
  task automatic long_window_vote(string what);
    logic [31:0] status;
    longint      last_beat;
    pause_far_end(LONG_WINDOW - 1, what);
    while (cycle < down_rx_last_edge + VOTE_SETTLE_CYCLES)
      @(posedge lclk);
    expect_register(REG_STATUS, 32'h08, 32'h00, {what, " vote before the last flit of the long window"});
    while (far.hold_cycles > 0)
      @(posedge lclk);

    pause_far_end(LONG_WINDOW, what);
    last_beat = down_rx_last_edge;
    do
      cfg_read(REG_STATUS, status);
    while (!status[3] && cycle < last_beat + VOTE_SETTLE_CYCLES);
    $display("%s: vote bypass read %0d cycles after the last beat of the window's flit %0d", what,
             cycle - last_beat, rx_flits_since_reset);
    while (cycle < last_beat + VOTE_SETTLE_CYCLES)
      @(posedge lclk);
    expect_register(REG_STATUS, 32'h08, 32'h08, {what, " vote after the last flit of the long window"});
  endtask

  // With the buffer full and the fabric stalled the block must hold no credit. Each credit then
  // starts one flit at a fixed delay, and a second credit that comes while that flit starts
  // starts the next flit right after it.
  task automatic exact_credits(string what);
    int pulses = 0;
    if (fab_credits_given != fab_flits_started)
      fail($sformatf("%s: block keeps %0d credits with its receive buffer full", what,
                     fab_credits_given - fab_flits_started));
    for (int gap = 0; gap <= 6; gap++) begin
      longint first = fclk_cycle + 4;
      fab_pulse_edge.push_back(first);
      fab_sof_due.push_back(first + CREDIT_TO_SOF_EDGES);
      pulses += gap > 0 ? 2 : 1;
      if (gap > 0) begin
        fab_pulse_edge.push_back(first + gap);
        fab_sof_due.push_back(gap < 4 ? first + 4 + CREDIT_TO_SOF_EDGES : first + gap + CREDIT_TO_SOF_EDGES);
      end
      wait_cycles(40);
      if (fab_pulse_edge.size() != 0 || fab_sof_due.size() != 0)
        fail($sformatf("%s: credits %0d cycles apart did not start their flits", what, gap));
      fab_pulse_edge.delete();
      fab_sof_due.delete();
    end

    // the fabric keeps the buffers of these flits, so that it never returns more than it has
    repeat (pulses)
      if (fab_return_time.size() > 0)
        void'(fab_return_time.pop_back());
    if (fab_credits_given != fab_flits_started)
      fail($sformatf("%s: block keeps %0d credits after the single credits", what,
                     fab_credits_given - fab_flits_started));
  endtask

  // Every credit the block can hold, given with its buffer empty, is used by exactly one flit
  task automatic all_credits_held(string what);
    int started = fab_flits_started;
    fab_stall = 1;
    if (fab_credits_given - fab_flits_started != 63)
      fail($sformatf("%s: block holds %0d credits with its buffer empty, not 63", what,
                     fab_credits_given - fab_flits_started));
    traffic_to_far = 1;
    far_supply_on = 1;
    for (int index = 0; index < 3000 && fab_flits_started < started + 63; index++)
      @(posedge lclk);
    wait_cycles(100);
    if (fab_flits_started != started + 63)
      fail($sformatf("%s: %0d flits sent on 63 credits", what, fab_flits_started - started));
    fab_stall = 0;
  endtask

  task automatic test_credits();
    fab_capacity = 2;
    fab_return_delay = 30;
    fabric_reset_state();

    // a far end flit is in progress when the reset ends, beat 0 at the edge before
    fork
      bring_up("credits");
      begin
        wait (lrst_n == 0);
        far.hold_cycles = 1000;
        wait (lrst_n == 1);
        far.hold_cycles = FIRST_INPUT_EDGE - 3 - down.delay;
      end
    join
    cfg_write(REG_WINDOW, LONG_WINDOW);
    if (rx_flits_since_reset > 1000)
      fail("credits: the window was set after the first window of 1024 flits could end");
    traffic_to_far = 1;

    // a slow fabric fills the receive buffer
    wait_cycles(3000);

    // no credits at all for a while, then single credits
    fab_stall = 1;
    wait_cycles(1500);
    if (!phy_tx_valid)
      fail("credits: link stopped while the fabric was stalled");
    exact_credits("credits");
    fab_stall = 0;

    // every credit the block can hold, returned as flits start
    fab_initial_left += 61;
    fab_capacity = 63;
    fab_return_delay = 0;
    wait_cycles(2000);
    drain("credits");
    expect_register(REG_ACCEPTED_FLITS, '1, board_near.delivered, "credits");
    expect_register(REG_STATUS, 32'h0C, 32'h00, "credits FEC inside the long window");

    // the long window ends and the link moves to bypass
    long_window_vote("credits");
    all_credits_held("credits");
    wait_both_receivers(1, 2000, "credits after the long window");
    wait_cycles(400);
    drain("credits in bypass");
  endtask

  // Switches the clock roots with both resets low, then holds them for the minimum length
  task automatic set_test_mode(bit on);
    @(posedge lclk);
    #(lclk_period * 0.3);
    avoid_edges();
    lrst_n = 0;
    frst_n = 0;
    #(lclk_period * 0.1);
    checks_on = 1;
    wait_cycles(8);
    #(lclk_period * 0.7);
    test_mode = on;
    scan_clocking = on;
    lclk_period = on ? scan_clk_period : functional_period;
    fclk_period = on ? scan_clk_period : functional_fclk_period;
    wait_cycles(MINIMUM_RESET_CYCLES);
  endtask

  // The whole block on scan_clk alone: reset, link-up, flits both ways and the pass-through
  // A failure ends the phase early, since a block without its clocks would only run into the limits
  task automatic scan_clock_phase(string what);
    logic [31:0] status;
    int failures_before = failures;
    int far_before = board_far.delivered;
    int near_before = board_near.delivered;
    int limit;
    set_test_mode(1);
    avoid_edges();
    lrst_n = 1;
    frst_n = 1;
    wait_link_up(what);
    traffic_to_far = 1;
    far_supply_on = 1;
    for (limit = 0; limit < 1000 && failures == failures_before &&
         (board_far.delivered < far_before + 16 || board_near.delivered < near_before + 16); limit++)
      @(posedge lclk);
    if (board_far.delivered < far_before + 16 || board_near.delivered < near_before + 16)
      fail($sformatf("%s: %0d units reached the far end and %0d the fabric", what,
                     board_far.delivered - far_before, board_near.delivered - near_before));
    if (failures == failures_before) begin
      cfg_read(REG_STATUS, status);
      if (status[1:0] != 2'd2)
        fail($sformatf("%s: STATUS 0x%08h outside RUN", what, status));
      drain(what);
      expect_register(REG_ACCEPTED_FLITS, '1, board_near.delivered - near_before, what);
    end
    traffic_to_far = 0;
    set_test_mode(0);
    far_supply_on = 1;
  endtask

  // lrst_n pulse pairs one and two cycles apart in mid-traffic. The logic must leave reset at the edges
  // of the second rise, the far end must discard once, and every far-end flit in RUN must be accepted
  // from the first PAYLOAD on and reach the fabric, none of them from before the resets.
  task automatic lclk_pulse_pairs(string what);
    for (int gap = 1; gap <= 2; gap++) begin
      int          discards_before = far.engine.discard_events;
      int          near_before;
      traffic_to_far = 1;
      far_supply_on = 1;
      wait_cycles(300);
      @(posedge lclk);
      #((0.17 + 0.33 * gap) * lclk_period);
      pulse_pair(1, gap);
      near_before = board_near.delivered;
      wait_link_up({what, " pulse pair"});
      for (int index = 0; index < 2000 && board_near.delivered < near_before + 16; index++)
        @(posedge lclk);
      if (board_near.delivered < near_before + 16)
        fail($sformatf("%s: %0d units reached the fabric after lrst_n pulses %0d cycles apart", what,
                       board_near.delivered - near_before, gap));
      drain({what, " pulse pair"});
      expect_register(REG_NAK_EVENTS, '1, 0, $sformatf("%s: NAK_EVENTS after pulses %0d cycles apart", what, gap));
      expect_register(REG_ACCEPTED_FLITS, '1, board_near.delivered - near_before,
                      $sformatf("%s: ACCEPTED_FLITS after pulses %0d cycles apart", what, gap));
      if (far.engine.discard_events != discards_before + 1)
        fail($sformatf("%s: far end discarded %0d times after lrst_n pulses %0d cycles apart", what,
                       far.engine.discard_events - discards_before, gap));
    end
  endtask

  task automatic test_reset_lclk();
    int discards_before;
    logic [63:0] result;
    scan_clock_phase("reset_lclk in test mode");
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

        // a flit with a correctable error at the release, beat 0 at the last edge of the
        // reset in round 0 and at the first edge after it in round 1
        if (round < 2) begin
          wait (lrst_n == 0);
          far.hold_cycles = 1000;
          wait (lrst_n == 1);
          far.hold_cycles = FIRST_INPUT_EDGE - 3 - down.delay + round;
          down.add(correctable(MATCH_ANY, 100, 8'h01));
        end
      join
      wait_link_up("reset_lclk");
      if (result[15:0] != (round == 1 ? 1024 : 0))
        fail($sformatf("reset_lclk: first access after the reset read %h", result));
      if (!down.rules_done())
        fail("reset_lclk: no flit at the release");
      expect_register(REG_LOG_COUNT, '1, round == 1 ? 1 : 0, round == 1 ?
                      "reset_lclk flit with beat 0 at the first edge after the reset" :
                      "reset_lclk flit with beat 0 before the reset ends");
      wait_cycles(400);
      if (far.engine.discard_events != discards_before + 1)
        fail($sformatf("reset_lclk: far end discarded %0d times", far.engine.discard_events - discards_before));
      expect_register(REG_INIT_DISCARDS, '1, 0, "reset_lclk");
    end
    lclk_pulse_pairs("reset_lclk");
    drain("reset_lclk");
  endtask

  // HALT EDGES
  // Gives 1 when the probe sent last was accepted on its first arrival and 0 when it was NAKed
  task automatic probe_outcome(string what, output bit accepted);
    int naks_before;
    int seq;
    for (int index = 0; index < 200 && probe_end < 0; index++)
      @(posedge lclk);
    if (probe_end < 0) begin
      fail($sformatf("%s: probe flit never reached phy_rx", what));
      accepted = 0;
      return;
    end
    seq = far_seq_of_id[probe_unit];
    naks_before = dut_nak_events_seen;
    for (int index = 0; index < 24; index++) begin
      if (dut_nak_events_seen != naks_before || dut_ack_seen == seq)
        break;
      @(posedge lclk);
    end
    accepted = dut_ack_seen == seq && dut_nak_events_seen == naks_before;
    if (dut_ack_seen != seq && dut_nak_events_seen == naks_before)
      fail($sformatf("%s: probe flit %0d neither acked nor NAKed", what, seq));
  endtask

  // Waits for a far-end flit boundary with nothing unacknowledged, 0.3 cycles after the edge
  task automatic wait_far_boundary();
    do begin
      @(posedge lclk);
      #(lclk_period * 0.3);
    end while (far_flit_cycle != cycle || far.engine.replay_active || far.engine.unacked() != 0 ||
               far.engine.tx_units.size() != 0);
  endtask

  // Sends one unit from the far end so that its last beat reaches phy_rx_data near edge
  // (lead + 6 - target) after the far-end boundary just waited for, and checks its outcome
  // against the edges of the halt
  task automatic probe_edge(string what, bit at_rise, int target, int accept_from, int accept_until,
                            realtime fraction, bit both, ref bit hit[int]);
    bit      accepted;
    bit      should;
    int      edge_k;
    longint  pin_cycle;
    int      lead = (at_rise ? 46 : 14) - target;
    probe_end = -1;
    probe_from = cycle + 8 + (at_rise ? 32 : 0);
    probe_pending = 1;
    fork
      begin
        if (!at_rise || !both) begin
          #((at_rise ? lead - MINIMUM_RESET_CYCLES : lead) * lclk_period + fraction);
          avoid_edges();
          frst_n = 0;
          #(MINIMUM_RESET_CYCLES * lclk_period);
        end else begin
          #(lead * lclk_period + fraction);
        end
        avoid_edges();
        frst_n = 1;
      end
      probe_outcome(what, accepted);
    join
    pin_cycle = at_rise ? frst_rise_cycle : frst_fall_cycle;
    edge_k = int'(probe_end + 1 - pin_cycle);
    should = edge_k >= accept_from && edge_k <= accept_until;
    hit[edge_k] = 1;
    if (accepted != should)
      fail($sformatf("%s: flit with its last beat at lclk edge %0d after frst_n %s was %s", what, edge_k,
                     at_rise ? "rose" : "fell", accepted ? "accepted" : "NAKed"));
  endtask

  // One far-end flit meets each edge of an frst_n pulse at the lclk edges around the halt's
  // boundaries, in FEC and in bypass, and the counters follow the acks and NAKs
  task automatic halt_edges(string what);
    int          ack_before;
    int          naks_before;
    logic [31:0] failed_before;
    logic [31:0] accepted_before;
    for (int mode = 1; mode <= 2; mode++) begin
      int later = mode == 2;                        // the bypass verdict is a cycle earlier
      bit fall_hit[int];
      bit rise_hit[int];
      force_mode(mode);
      far_supply_on = 1;
      traffic_to_far = 1;
      wait_both_receivers(mode == 2, 3000, {what, " halt edges"});
      drain({what, " before the halt edges"});
      ack_before = dut_ack_seen;
      naks_before = dut_nak_events_seen;
      cfg_read(REG_FAILED_FLITS, failed_before);
      cfg_read(REG_ACCEPTED_FLITS, accepted_before);
      for (int round = 0; round < 16; round++) begin
        bit      at_rise = round % 2;
        int      target = (round / 2) % 4 - 2 + later + at_rise;
        realtime fraction = round < 8 ? 0.07 * lclk_period : 0.52 * lclk_period;
        wait_far_boundary();
        if (at_rise)
          probe_edge(what, 1, target, 1 + later, 1 << 30, fraction, 0, rise_hit);
        else
          probe_edge(what, 0, target, -(1 << 30), -1 + later, fraction, 0, fall_hit);
        wait_cycles(150);
      end
      for (int edge_k = -1 + later; edge_k <= 0 + later; edge_k++)
        if (!fall_hit.exists(edge_k))
          fail($sformatf("%s: no flit met lclk edge %0d after frst_n fell", what, edge_k));
      for (int edge_k = later; edge_k <= 1 + later; edge_k++)
        if (!rise_hit.exists(edge_k))
          fail($sformatf("%s: no flit met lclk edge %0d after frst_n rose", what, edge_k));
      drain({what, " halt edges"});
      expect_register(REG_FAILED_FLITS, '1, failed_before, {what, " halt edges FAILED_FLITS"});
      expect_register(REG_NAK_EVENTS, '1, dut_nak_events_seen, {what, " halt edges NAK_EVENTS"});
      expect_register(REG_ACCEPTED_FLITS, '1, accepted_before + (dut_ack_seen - ack_before + 1024) % 1024,
                      {what, " halt edges ACCEPTED_FLITS"});
      if (dut_nak_events_seen - naks_before < 8)
        fail($sformatf("%s: only %0d NAK events in the halt edges", what, dut_nak_events_seen - naks_before));
    end
    force_mode(1);
  endtask

  // A pulse below the minimum length may leave the buffer stopped, and a full reset after it must
  // bring delivery back
  task automatic short_then_full(bit lclk_domain, realtime length, string what);
    int delivered_before;
    far_supply_on = 1;
    traffic_to_far = 1;
    wait_cycles(200);
    @(posedge lclk);
    #(lclk_period * 0.4);
    avoid_edges();
    if (lclk_domain)
      lrst_n = 0;
    else
      frst_n = 0;
    #(length);
    avoid_edges();
    lrst_n = 1;
    frst_n = 1;
    wait_cycles(lclk_domain ? 1400 : 300);
    pulse_resets(lclk_domain, !lclk_domain, MINIMUM_RESET_CYCLES, 0.61);
    if (lclk_domain) begin
      wait_link_up({what, " after a short reset"});
      force_mode(1);
    end
    delivered_before = board_near.delivered;
    wait_cycles(400);
    if (board_near.delivered < delivered_before + 20)
      fail($sformatf("%s: delivery did not resume after a %0.1f ns pulse and a full reset", what, length));
  endtask

  // PULSE PAIRS
  // Two pulses of the minimum length, the second falling gap lclk cycles after the first rises. The
  // note sets no time between pulses, so each pin edge keeps the edges of its own table.
  task automatic pulse_pair(bit lclk_domain, int gap);
    for (int pulse = 0; pulse < 2; pulse++) begin
      if (pulse > 0)
        #(gap * lclk_period);
      avoid_edges();
      if (lclk_domain)
        lrst_n = 0;
      else
        frst_n = 0;
      #(MINIMUM_RESET_CYCLES * lclk_period);
      avoid_edges();
      lrst_n = 1;
      frst_n = 1;
    end
  endtask

  // One far-end flit with its last beat near lclk edge target after the second rise of an frst_n
  // pulse pair. It must be accepted from edge 1 on (2 in bypass) and NAKed at edge 0 and before.
  // Flits between the pulses are not sent: with a gap of one cycle the rise's table and the next
  // fall's table name the same edge with opposite outcomes.
  task automatic probe_after_pair(string what, int gap, int target, realtime fraction, int accept_from,
                                  ref bit hit[int]);
    bit accepted;
    int edge_k;
    int lead = 14 + 2 * MINIMUM_RESET_CYCLES - target;   // probe flit from the boundary 72 cycles on
    probe_end = -1;
    probe_from = cycle + 8 + 2 * MINIMUM_RESET_CYCLES;
    probe_pending = 1;
    fork
      begin
        #((lead - 2 * MINIMUM_RESET_CYCLES - gap) * lclk_period + fraction);
        pulse_pair(0, gap);
      end
      probe_outcome(what, accepted);
    join
    edge_k = int'(probe_end + 1 - frst_rise_cycle);
    hit[edge_k] = 1;
    if (accepted != (edge_k >= accept_from))
      fail($sformatf("%s: flit with its last beat at lclk edge %0d after the second frst_n rose, %0d cycles after the first, was %s",
                     what, edge_k, gap, accepted ? "accepted" : "NAKed"));
  endtask

  // frst_n pulse pairs one and two cycles apart with a flit at edges 0, 1, 4 and 5 after the second
  // rise, at two phases of the pins against lclk, in FEC
  task automatic halt_after_pairs(string what);
    int          targets[4] = '{0, 1, 4, 5};
    int          ack_before;
    logic [31:0] failed_before;
    logic [31:0] accepted_before;
    bit          hit[int];
    force_mode(1);
    drain({what, " before the pulse pairs"});
    ack_before = dut_ack_seen;
    cfg_read(REG_FAILED_FLITS, failed_before);
    cfg_read(REG_ACCEPTED_FLITS, accepted_before);
    for (int round = 0; round < 16; round++) begin
      realtime fraction = (round < 8 ? 0.07 : 0.52) * lclk_period;
      wait_far_boundary();
      probe_after_pair(what, 1 + round % 2, targets[(round / 2) % 4], fraction, 1, hit);
      wait_cycles(150);
    end
    foreach (targets[index])
      if (!hit.exists(targets[index]))
        fail($sformatf("%s: no flit met lclk edge %0d after the second frst_n rose", what, targets[index]));
    drain({what, " pulse pairs"});
    expect_register(REG_FAILED_FLITS, '1, failed_before, {what, " pulse pairs FAILED_FLITS"});
    expect_register(REG_NAK_EVENTS, '1, dut_nak_events_seen, {what, " pulse pairs NAK_EVENTS"});
    expect_register(REG_ACCEPTED_FLITS, '1, accepted_before + (dut_ack_seen - ack_before + 1024) % 1024,
                    {what, " pulse pairs ACCEPTED_FLITS"});
  endtask

  task automatic test_reset_fclk();
    int entries_before;
    int lone_phase[2] = '{0, 0};
    bring_up("reset_fclk");
    force_mode(1);
    traffic_to_far = 1;
    wait_cycles(400);
    entries_before = dut_init_seen_entries;
    // the release moves by a cycle each round against the replays that the halt causes
    for (int round = 0; round < 14; round++) begin
      int delivered_before;
      fab_probe_after_reset = round % 3 != 1;
      fab_lone_credit = round % 3 != 1;
      pulse_resets(0, 1, MINIMUM_RESET_CYCLES + round % 8, 0.21 + 0.29 * round);
      if (fab_lone_credit)
        lone_phase[fclk === 1'b1 ? 0 : 1]++;
      delivered_before = board_near.delivered;
      wait_cycles(250);
      if (board_near.delivered < delivered_before + 20)
        fail("reset_fclk: delivery did not resume");
    end
    fab_lone_credit = 0;
    $display("reset_fclk: frst_n rose %0d times with fclk high and %0d with fclk low, a lone credit followed %0d and %0d of them",
             frst_rise_phase[0], frst_rise_phase[1], lone_phase[0], lone_phase[1]);
    if (lone_phase[0] == 0 || lone_phase[1] == 0)
      fail("reset_fclk: the lone credit rounds did not release frst_n in both halves of the fclk cycle");
    halt_edges("reset_fclk");
    halt_after_pairs("reset_fclk");
    short_then_full(0, 2.6 * lclk_period, "reset_fclk");
    drain("reset_fclk");
    if (far.engine.discard_events != 0 || dut_init_seen_entries != entries_before)
      fail("reset_fclk: an fclk reset restarted the link");
    expect_register(REG_INIT_DISCARDS, '1, 0, "reset_fclk");
  endtask

  // Both pins fall together and frst_n is held until the link is back, so acceptance resumes
  // with frst_n as when it is alone
  task automatic halt_end_both(string what);
    bit hit[int];
    drain({what, " before the late frst_n"});
    for (int round = 0; round < 4; round++) begin
      @(posedge lclk);
      #(lclk_period * 0.45);
      avoid_edges();
      lrst_n = 0;
      frst_n = 0;
      #(MINIMUM_RESET_CYCLES * lclk_period);
      avoid_edges();
      lrst_n = 1;
      wait_link_up({what, " with frst_n low"});
      force_mode(1);
      wait_far_boundary();
      probe_edge({what, " late frst_n"}, 1, round % 2, 1, 1 << 30, (0.07 + 0.45 * (round / 2)) * lclk_period, 1, hit);
      wait_cycles(150);
    end
    for (int edge_k = 0; edge_k <= 1; edge_k++)
      if (!hit.exists(edge_k))
        fail($sformatf("%s: no flit met lclk edge %0d after the late frst_n rose", what, edge_k));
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
    halt_end_both("reset_both");
    drain("reset_both");
  endtask

  // The far end resets alone and starts to send INIT
  task automatic restart_far_end();
    far.reset(MINIMUM_RESET_CYCLES);
    round_trip_start.delete();
    far_reset_cycle = cycle;
    near_heard_new_init = 0;
    far_epoch_matches = 0;
    far.engine.set_override(1);
    board_near.allow_loss();
  endtask

  // Waits for the block to leave RUN and answer with INIT_SEEN. Gives the count that the discard adds
  // to INIT_DISCARDS, from the last ack that reached the block in a good flit. A flit that fails
  // carries an ack that the block never takes.
  task automatic wait_discard(string what, int entries_before, output int discards);
    for (int index = 0; index < 8000 && dut_init_seen_entries == entries_before; index++)
      @(posedge lclk);
    if (dut_init_seen_entries == entries_before)
      fail($sformatf("%s: block did not discard after the far end's reset", what));
    discards = (dut_next_new_at_discard - 1 - near_good_ack + 2048) % 1024;
  endtask

  task automatic reset_far_end(string what, output int discards);
    int entries_before = dut_init_seen_entries;
    restart_far_end();
    wait_discard(what, entries_before, discards);
  endtask

  // The far end resets again before the link is back in RUN, either while its first INIT flits are
  // still on their way or after it has taken the block's INIT_SEEN, in which case every flit that it
  // sends in RUN fails. The block must discard once and stay in INIT_SEEN until the next life answers.
  task automatic far_reset_in_exchange(string what, bit after_answer, inout int expected);
    int          added;
    int          entries_before;
    int          inits_before = dut_inits_sent;
    int          failed_flits_before;
    int          damaged_before;
    int          far_before;
    int          near_before;
    int          nak_before;
    int          echo_changes;
    logic [31:0] replays_before;
    corruption   rule;

    // the block echoes a NAK event of the far end, and its own event waits for the echo at the discard
    echo_changes = dut_echo_changes;
    up.add(uncorrectable(MATCH_PAYLOAD));
    wait_rules(up, 400, {what, ": far end NAK before the reset"});
    for (int index = 0; index < 1000 && dut_echo_changes == echo_changes; index++)
      @(posedge lclk);
    if (dut_echo_seen == 0)
      fail($sformatf("%s: far end NAK event not echoed before the reset", what));
    down.add(uncorrectable(MATCH_PAYLOAD));
    wait_rules(down, 400, {what, ": NAK before the reset"});
    wait_cycles(4);
    entries_before = dut_init_seen_entries;
    restart_far_end();
    if (!after_answer) begin
      wait_cycles(MINIMUM_RESET_CYCLES + 40);
      if (far.engine.state != STATE_INIT_WAIT || near_heard_new_init || dut_state_seen != STATE_RUN)
        fail($sformatf("%s: block already answered before the second reset", what));
      restart_far_end();
    end
    wait_discard(what, entries_before, added);
    expected += added;
    wait_cycles(20);
    cfg_read(REG_REPLAYS, replays_before);
    failed_flits_before = predicted_failed;

    if (after_answer) begin
      rule = uncorrectable(MATCH_RUN, -1);
      down.add(rule);
      damaged_before = down.corrupted;
      for (int index = 0; index < 4000 && down.corrupted - damaged_before < 6; index++)
        @(posedge lclk);
      while (far.tx_beat != 0)
        @(posedge lclk);
      if (down.corrupted - damaged_before < 6 || far.engine.state != STATE_RUN)
        fail($sformatf("%s: far end did not answer before the second reset", what));
      restart_far_end();
      rule.count = 0;
    end

    // INIT flits of the far end's new life reach the block in INIT_SEEN, and failed flits too
    for (int index = 0; index < 2000 && !near_heard_new_init; index++)
      @(posedge lclk);
    if (!near_heard_new_init)
      fail($sformatf("%s: no INIT of the far end's new life reached the block", what));
    wait_cycles(200);
    expect_register(REG_STATUS, 32'h3, 32'h1, {what, ": link state after the second reset"});
    expect_register(REG_NAK_EVENTS, '1, dut_nak_events_seen, {what, ": NAK_EVENTS in INIT_SEEN"});
    if (dut_state_seen != STATE_INIT_SEEN)
      fail($sformatf("%s: block does not send INIT_SEEN after the second reset", what));
    if (after_answer && predicted_failed - failed_flits_before < 6)
      fail($sformatf("%s: only %0d failed flits reached the block in INIT_SEEN", what,
                     predicted_failed - failed_flits_before));

    // back in RUN after one discard, with the NAK number and echo restarted
    wait_link_up(what);
    if (dut_nak_seen != 0 || dut_echo_seen != 0)
      fail($sformatf("%s: NAK number %0d and echo %0d sent in RUN, expected 0 and 0", what,
                     dut_nak_seen, dut_echo_seen));
    if (dut_init_seen_entries != entries_before + 1 || dut_inits_sent != inits_before)
      fail($sformatf("%s: block left RUN %0d times and sent %0d INIT flits", what,
                     dut_init_seen_entries - entries_before, dut_inits_sent - inits_before));
    expect_register(REG_INIT_DISCARDS, '1, expected, {what, ": INIT_DISCARDS"});
    expect_register(REG_FAILED_FLITS, '1, predicted_failed, {what, ": FAILED_FLITS"});
    expect_register(REG_NAK_EVENTS, '1, dut_nak_events_seen, {what, ": NAK_EVENTS"});

    // traffic resumes both ways
    far_before = board_far.delivered;
    near_before = board_near.delivered;
    for (int index = 0; index < 3000 && (board_far.delivered < far_before + 16 ||
                                         board_near.delivered < near_before + 16); index++)
      @(posedge lclk);
    if (board_far.delivered < far_before + 16 || board_near.delivered < near_before + 16)
      fail($sformatf("%s: %0d units to the far end and %0d to the fabric after the link came back", what,
                     board_far.delivered - far_before, board_near.delivered - near_before));
    expect_register(REG_REPLAYS, '1, replays_before, {what, ": REPLAYS"});

    // the first failure raises event 1
    nak_before = dut_nak_seen;
    down.add(uncorrectable(MATCH_PAYLOAD));
    wait_rules(down, 400, {what, ": NAK after the link came back"});
    for (int index = 0; index < 1000 && dut_nak_seen == nak_before; index++)
      @(posedge lclk);
    if (dut_nak_seen != 1)
      fail($sformatf("%s: first failure in RUN sent NAK number %0d, expected 1", what, dut_nak_seen));
    wait_cycles(400);
  endtask

  task automatic test_far_reset();
    int          expected;
    int          added;
    int          inits_before;
    int          lost_before;
    int          far_discards_before;
    int          new_before;
    int          nak_before;
    logic [31:0] discards;
    up.set_delay(150);
    down.set_delay(150);
    far.engine.replay_timeout = 2000;
    far.set_turnaround(0, FAR_TURNAROUND_MOST);
    shadow_on = 1;
    predict_on = 1;
    bring_up("far_reset");
    force_mode(1);
    traffic_to_far = 1;
    wait_cycles(800);
    inits_before = dut_inits_sent;
    lost_before = board_far.lost;

    // far end reset in RUN, with a NAK event of the block still waiting for its echo
    down.add(uncorrectable(MATCH_PAYLOAD));
    wait_rules(down, 400, "far_reset NAK before the reset");
    wait_cycles(4);
    reset_far_end("far_reset", expected);
    wait_link_up("far_reset");
    wait_cycles(800);

    // the discard restarts the NAK number, so the next failure raises event 1
    nak_before = dut_nak_seen;
    if (nak_before != 0)
      fail($sformatf("far_reset: NAK number %0d sent after the discard, expected 0", nak_before));
    down.add(uncorrectable(MATCH_PAYLOAD));
    wait_rules(down, 400, "far_reset NAK after the discard");
    for (int index = 0; index < 1000 && dut_nak_seen == nak_before; index++)
      @(posedge lclk);
    if (dut_nak_seen != 1)
      fail($sformatf("far_reset: first failure after the discard sent NAK number %0d, expected 1", dut_nak_seen));
    wait_cycles(400);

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

    // far end reset again before the link is back in RUN
    far_reset_in_exchange("far_reset in INIT", 0, expected);
    far_reset_in_exchange("far_reset after INIT_SEEN", 1, expected);
    cfg_read(REG_INIT_DISCARDS, discards);
    if (int'(discards) != expected)
      fail($sformatf("far_reset: INIT_DISCARDS %0d, expected %0d", discards, expected));
    if (board_far.lost - lost_before > int'(discards))
      fail($sformatf("far_reset: %0d units lost at the far end resets, only %0d counted in INIT_DISCARDS",
                     board_far.lost - lost_before, discards));
    if (dut_init_seen_entries != 5 || dut_inits_sent != inits_before || far.engine.discard_events != 0)
      fail($sformatf("far_reset: block entered INIT_SEEN %0d times and sent %0d INIT flits",
                     dut_init_seen_entries, dut_inits_sent - inits_before));
    $display("far_reset: %0d units discarded over seven far end resets, %0d lost", discards,
             board_far.lost - lost_before);

    // Block reset in RUN, then again right after its first PAYLOAD, while the far end still sends
    // INIT_SEEN. Every unit taken after that must reach the far end. The receiver model starts its
    // quiet time a few cycles before the block, so it is left out from here.
    shadow_on = 0;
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
    check_round_trip("far_reset");
  endtask

  // The far end's turnaround must leave the round trip within the ring's 512 cycles
  task automatic check_round_trip(string what);
    $display("%s: round trip at most %0d cycles from beat 0 at phy_tx to the last beat of its ack at phy_rx",
             what, round_trip_most);
    if (round_trip_most == 0)
      fail($sformatf("%s: no round trip measured", what));
    else if (round_trip_most > ROUND_TRIP_MOST)
      fail($sformatf("%s: round trip of %0d cycles, more than %0d", what, round_trip_most, ROUND_TRIP_MOST));
  endtask

  // Random errors, stalls and mode changes in both directions
  task automatic test_stress();
    logic [31:0] value;
    far.set_turnaround(0, FAR_TURNAROUND_MOST);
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
    check_round_trip("stress");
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
    stray_beats_wanted = 0;
    stray_offered = 0;
    dut_tx_beat = -1;
    dut_tx_flit = '0;
    dut_state_seen = STATE_INIT_WAIT;
    dut_next_new = 0;
    dut_last_new_id = -1;
    dut_new_may_skip = 1;
    dut_new_flits = 0;
    dut_replay_starts = 0;
    dut_replay_start_cycle = 0;
    dut_ring_count = 0;
    dut_nop_flits = 0;
    replay_recording = 0;
    dut_in_replay = 0;
    dut_nak_seen = 0;
    dut_nak_events_seen = 0;
    dut_echo_seen = 0;
    dut_echo_changes = 0;
    dut_ack_seen = 1023;
    dut_init_seen_entries = 0;
    dut_inits_sent = 0;
    far_epoch_matches = 0;
    dut_announcing = 0;
    dut_announce_seq = 0;
    block_forced_fec = 0;
    rx_flits_since_reset = 0;
    far_flits_counted = 0;
    far_pause_at = -1;
    round_trip_most = 0;
    down_rx_beat = 0;
    down_rx_first_edge = 0;
    down_rx_last_edge = 0;
    down_rx_flit = '0;
    down_last_nak = 0;
    nak_wait = -1;
    last_payload_end = 0;
    latency_mode = 0;
    far_discards_seen = 0;
    far_last_run_ack = 1023;
    near_good_ack = 1023;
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
    fab_lone_credit = 0;
    fab_sof_cleared = 0;
    fab_last_sof = 0;
    fab_last_data = '0;
    fab_data_known = 0;
    fab_delivered = 0;
    fabric_reset_state();
    lrst_fall_cycle = -10;
    lrst_rise_cycle = 0;
    frst_fall_fclk = -10;
    frst_rise_fclk = 0;
    frst_fall_cycle = -10;
    frst_rise_cycle = 0;
    frst_seen = 0;
    far_flit_cycle = 0;
    probe_pending = 0;
    probe_from = 0;
    probe_unit = -1;
    probe_end = -1;
    stale_below = 0;
    stale_from_fclk = 0;
    fab_start_fclk = 0;
    lrst_fall_fclk = -10;
    frst_rise_phase = '{0, 0};
    ha_live = 0;
    last_rsp_data = '0;
    rsp_data_known = 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = test_name == "credits" ? 100000 : 60000;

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
