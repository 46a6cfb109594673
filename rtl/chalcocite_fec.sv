// Socket-link FEC, CRC and replay block.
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

  // CLOCKS AND RESETS
  logic lclk_root;
  logic fclk_root;
  logic lport_enable;
  logic fport_enable;
  logic lrst;
  logic frst;
  logic lrst_in_fclk;
  logic frst_in_lclk;

  clock_reset u_clock_reset (
    .lclk        (lclk),
    .fclk        (fclk),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .lrst_n      (lrst_n),
    .frst_n      (frst_n),
    .lclk_root   (lclk_root),
    .fclk_root   (fclk_root),
    .lport_enable(lport_enable),
    .fport_enable(fport_enable),
    .lrst        (lrst),
    .frst        (frst),
    .lrst_in_fclk(lrst_in_fclk),
    .frst_in_lclk(frst_in_lclk)
  );

  // LINK STATE BETWEEN RECEIVE AND TRANSMIT
  logic [1:0]  link_state;
  logic        link_discard;
  logic [9:0]  rx_ack_seq;
  logic [3:0]  rx_nak_num;
  logic        far_valid;
  logic [9:0]  far_ack_seq;
  logic [3:0]  far_nak_num;
  logic        far_vote;
  logic        rx_bypass;
  logic        rx_armed;
  logic        local_vote;

  // COUNTERS AND CONFIGURATION
  logic        count_corrected;
  logic        count_failed;
  logic        count_nak;
  logic        count_accepted;
  logic        count_replay;
  logic [7:0]  count_discarded;
  logic        log_read_request;
  logic [8:0]  log_read_index;
  logic        log_read_grant;
  logic        log_read_valid;
  logic [33:0] log_read_data;
  logic [31:0] log_count;
  logic        log_count_clear;
  logic [1:0]  cfg_override;
  logic [15:0] cfg_window;
  logic [15:0] cfg_fec_threshold;
  logic [15:0] cfg_bypass_threshold;
  logic [15:0] cfg_replay_timeout_next;

  // RECEIVE PATH
  logic [1:0]   beat_index;
  logic [511:0] beat_data;
  logic [111:0] previous_tail;
  logic         flit_complete;
  logic [47:0]  header_raw;
  logic         write_start;
  logic [511:0] correction_mask;
  logic         write_valid;
  logic [1:0]   write_index;
  logic [511:0] write_data;
  logic [255:0] locate_match;
  logic         locate_valid;
  logic         locate_fec;
  logic [23:0]  syndrome_s0;
  logic [23:0]  syndrome_s1;
  logic [23:0]  error_index;
  logic [2:0]   corrected;
  logic [2:0]   uncorrectable;
  logic [47:0]  header_decoded;
  logic         verdict_valid;
  logic         verdict_good;
  logic         verdict_bypass;
  logic         verdict_corrected;
  logic         buffer_space;

  rx_front u_rx_front (
    .clk            (lclk_root),
    .rst            (lrst),
    .phy_rx_valid   (phy_rx_valid),
    .phy_rx_sof     (phy_rx_sof),
    .phy_rx_data    (phy_rx_data),
    .beat_index     (beat_index),
    .beat_data      (beat_data),
    .previous_tail  (previous_tail),
    .flit_complete  (flit_complete),
    .header_raw     (header_raw),
    .write_start    (write_start),
    .correction_mask(correction_mask),
    .write_valid    (write_valid),
    .write_index    (write_index),
    .write_data     (write_data)
  );

  rs_decoder u_rs_decoder (
    .clk            (lclk_root),
    .rst            (lrst),
    .beat_index     (beat_index),
    .beat_data      (beat_data),
    .flit_complete  (flit_complete),
    .header_raw     (header_raw),
    .rx_bypass      (rx_bypass),
    .locate_match   (locate_match),
    .locate_valid   (locate_valid),
    .locate_fec     (locate_fec),
    .syndrome_s0    (syndrome_s0),
    .syndrome_s1    (syndrome_s1),
    .error_index    (error_index),
    .corrected      (corrected),
    .uncorrectable  (uncorrectable),
    .header_decoded (header_decoded),
    .write_index    (write_index),
    .correction_mask(correction_mask)
  );

  crc_check u_crc_check (
    .clk              (lclk_root),
    .beat_index       (beat_index),
    .beat_data        (beat_data),
    .previous_tail    (previous_tail),
    .flit_complete    (flit_complete),
    .rx_bypass        (rx_bypass),
    .locate_match     (locate_match),
    .locate_valid     (locate_valid),
    .locate_fec       (locate_fec),
    .syndrome_s0      (syndrome_s0),
    .corrected        (corrected),
    .uncorrectable    (uncorrectable),
    .verdict_valid    (verdict_valid),
    .verdict_good     (verdict_good),
    .verdict_bypass   (verdict_bypass),
    .verdict_corrected(verdict_corrected)
  );

  link_rx u_link_rx (
    .clk           (lclk_root),
    .rst           (lrst),
    .verdict_valid (verdict_valid),
    .verdict_good  (verdict_good),
    .verdict_bypass(verdict_bypass),
    .header_raw    (header_raw),
    .header_decoded(header_decoded),
    .buffer_space  (buffer_space),
    .local_vote    (local_vote),
    .link_state    (link_state),
    .link_discard  (link_discard),
    .rx_ack_seq    (rx_ack_seq),
    .rx_nak_num    (rx_nak_num),
    .far_valid     (far_valid),
    .far_ack_seq   (far_ack_seq),
    .far_nak_num   (far_nak_num),
    .far_vote      (far_vote),
    .rx_bypass     (rx_bypass),
    .rx_armed      (rx_armed),
    .count_nak     (count_nak),
    .count_accepted(count_accepted),
    .write_start   (write_start)
  );

  err_monitor u_err_monitor (
    .clk                 (lclk_root),
    .rst                 (lrst),
    .verdict_valid       (verdict_valid),
    .verdict_good        (verdict_good),
    .verdict_corrected   (verdict_corrected),
    .locate_valid        (locate_valid),
    .locate_fec          (locate_fec),
    .corrected           (corrected),
    .uncorrectable       (uncorrectable),
    .syndrome_s0         (syndrome_s0),
    .syndrome_s1         (syndrome_s1),
    .error_index         (error_index),
    .decoded_sequence    (header_decoded[17:8]),
    .cfg_override        (cfg_override),
    .cfg_window          (cfg_window),
    .cfg_fec_threshold   (cfg_fec_threshold),
    .cfg_bypass_threshold(cfg_bypass_threshold),
    .local_vote          (local_vote),
    .count_corrected     (count_corrected),
    .count_failed        (count_failed),
    .log_read_request    (log_read_request),
    .log_read_index      (log_read_index),
    .log_read_grant      (log_read_grant),
    .log_read_valid      (log_read_valid),
    .log_read_data       (log_read_data),
    .log_count           (log_count),
    .log_count_clear     (log_count_clear)
  );

  // RECEIVE BUFFER AND FABRIC EGRESS
  logic         read_start;
  logic         flit_ready;
  logic         read_valid;
  logic         read_sof;
  logic [511:0] read_data;

  rx_buffer u_rx_buffer (
    .lclk          (lclk_root),
    .fclk          (fclk_root),
    .lrst          (lrst),
    .frst          (frst),
    .lrst_in_fclk  (lrst_in_fclk),
    .frst_in_lclk  (frst_in_lclk),
    .write_allocate(count_accepted),
    .write_valid   (write_valid),
    .write_index   (write_index),
    .write_data    (write_data),
    .buffer_space  (buffer_space),
    .read_start    (read_start),
    .flit_ready    (flit_ready),
    .read_valid    (read_valid),
    .read_sof      (read_sof),
    .read_data     (read_data)
  );

  fab_egress u_fab_egress (
    .fclk         (fclk_root),
    .frst         (frst),
    .port_enable_f(fport_enable),
    .scan_en      (scan_en),
    .fab_rx_credit(fab_rx_credit),
    .fab_rx_valid (fab_rx_valid),
    .fab_rx_sof   (fab_rx_sof),
    .fab_rx_data  (fab_rx_data),
    .flit_ready   (flit_ready),
    .read_valid   (read_valid),
    .read_sof     (read_sof),
    .read_data    (read_data),
    .read_start   (read_start)
  );

  // TRANSMIT PATH
  logic         cfg_valid;
  logic [1:0]   cfg_operation;
  logic [7:0]   cfg_address;
  logic [8:0]   cfg_log_index;
  logic [15:0]  cfg_write_value;
  logic         cfg_done;
  logic         unit_staged;
  logic         unit_take;
  logic [511:0] stage_data;
  logic         ring_enable;
  logic         ring_write;
  logic [$clog2(fec_pkg::REPLAY_FLITS)-1:0] ring_index;
  logic [1:0]   ring_beat;
  logic [511:0] ring_data;
  logic [1:0]   slot_beat;
  logic [1:0]   slot_type;
  logic [9:0]   slot_sequence;
  logic [3:0]   echo;
  logic         announcing;
  logic [9:0]   bypass_sequence;
  logic [7:0]   unacked_count;
  logic         ring_full;

  tx_ingress u_tx_ingress (
    .clk         (lclk_root),
    .rst         (lrst),
    .port_enable (lport_enable),
    .scan_en     (scan_en),
    .pl_tx_valid (pl_tx_valid),
    .pl_tx_sof   (pl_tx_sof),
    .pl_tx_cfg   (pl_tx_cfg),
    .pl_tx_data  (pl_tx_data),
    .pl_tx_ready (pl_tx_ready),
    .pl_cfg_ready(pl_cfg_ready),
    .cfg_valid      (cfg_valid),
    .cfg_operation  (cfg_operation),
    .cfg_address    (cfg_address),
    .cfg_log_index  (cfg_log_index),
    .cfg_write_value(cfg_write_value),
    .cfg_done       (cfg_done),
    .unit_staged (unit_staged),
    .unit_take   (unit_take),
    .stage_data  (stage_data)
  );

  cfg_regs u_cfg_regs (
    .clk                 (lclk_root),
    .rst                 (lrst),
    .port_enable         (lport_enable),
    .cfg_valid           (cfg_valid),
    .cfg_operation       (cfg_operation),
    .cfg_address         (cfg_address),
    .cfg_log_index       (cfg_log_index),
    .cfg_write_value     (cfg_write_value),
    .cfg_done            (cfg_done),
    .pl_cfg_rsp_valid    (pl_cfg_rsp_valid),
    .pl_cfg_rsp_data     (pl_cfg_rsp_data),
    .link_state          (link_state),
    .rx_bypass           (rx_bypass),
    .local_vote          (local_vote),
    .far_vote            (far_vote),
    .rx_armed            (rx_armed),
    .announcing          (announcing),
    .ring_full           (ring_full),
    .unacked_count       (unacked_count),
    .count_corrected     (count_corrected),
    .count_failed        (count_failed),
    .count_nak           (count_nak),
    .count_replay        (count_replay),
    .count_accepted      (count_accepted),
    .link_discard        (link_discard),
    .count_discarded     (count_discarded),
    .log_read_request    (log_read_request),
    .log_read_index      (log_read_index),
    .log_read_grant      (log_read_grant),
    .log_read_valid      (log_read_valid),
    .log_read_data       (log_read_data),
    .log_count           (log_count),
    .log_count_clear     (log_count_clear),
    .cfg_override        (cfg_override),
    .cfg_window          (cfg_window),
    .cfg_fec_threshold   (cfg_fec_threshold),
    .cfg_bypass_threshold(cfg_bypass_threshold),
    .cfg_replay_timeout_next(cfg_replay_timeout_next)
  );

  tx_framer u_tx_framer (
    .clk               (lclk_root),
    .rst               (lrst),
    .link_state        (link_state),
    .link_discard      (link_discard),
    .far_valid         (far_valid),
    .far_ack_seq       (far_ack_seq),
    .far_nak_num       (far_nak_num),
    .far_vote          (far_vote),
    .local_vote        (local_vote),
    .cfg_replay_timeout_next(cfg_replay_timeout_next),
    .unit_staged       (unit_staged),
    .unit_take         (unit_take),
    .ring_enable       (ring_enable),
    .ring_write        (ring_write),
    .ring_index        (ring_index),
    .ring_beat         (ring_beat),
    .slot_beat         (slot_beat),
    .slot_type         (slot_type),
    .slot_sequence     (slot_sequence),
    .echo              (echo),
    .announcing        (announcing),
    .bypass_sequence   (bypass_sequence),
    .unacked_count     (unacked_count),
    .ring_full         (ring_full),
    .count_replay      (count_replay),
    .count_discarded   (count_discarded)
  );

  replay_ring u_replay_ring (
    .clk       (lclk_root),
    .scan_en   (scan_en),
    .enable    (ring_enable),
    .write     (ring_write),
    .index     (ring_index),
    .beat      (ring_beat),
    .write_data(stage_data),
    .ring_data (ring_data)
  );

  tx_pipe u_tx_pipe (
    .clk            (lclk_root),
    .rst            (lrst),
    .port_enable    (lport_enable),
    .slot_beat      (slot_beat),
    .slot_type      (slot_type),
    .slot_sequence  (slot_sequence),
    .echo           (echo),
    .announcing     (announcing),
    .bypass_sequence(bypass_sequence),
    .ring_data      (ring_data),
    .rx_ack_seq     (rx_ack_seq),
    .rx_nak_num     (rx_nak_num),
    .local_vote     (local_vote),
    .phy_tx_valid   (phy_tx_valid),
    .phy_tx_sof     (phy_tx_sof),
    .phy_tx_data    (phy_tx_data)
  );

  // PASS-THROUGH
  ha_pipe u_ha_pipe (
    .clk     (fclk_root),
    .rst     (frst),
    .in_data (ha_in_data),
    .out_data(ha_out_data)
  );

  // Scan chains are stitched after the floorplan and drive these pins then
  assign scan_out = '0;

endmodule
