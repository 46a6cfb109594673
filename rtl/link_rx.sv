// Receive side of the link protocol and the receive mode.
module link_rx
  import fec_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // VERDICT
  input  logic        verdict_valid,
  input  logic        verdict_good,
  input  logic        verdict_bypass,
  input  logic [47:0] header_raw,
  input  logic [47:0] header_decoded,
  input  logic        buffer_space,
  input  logic        local_vote,

  // TO THE TRANSMITTER
  output logic [1:0]  link_state,
  output logic        link_discard,
  output logic [9:0]  rx_ack_seq,
  output logic [3:0]  rx_nak_num,
  output logic        far_valid,
  output logic [9:0]  far_ack_seq,
  output logic [3:0]  far_nak_num,
  output logic        far_vote,
  output logic        rx_bypass,
  output logic        rx_armed,

  // COUNTERS AND BUFFER WRITE
  output logic        count_nak,
  output logic        count_accepted,
  output logic        write_start
);

  // QUIET TIME
  // After its reset the block ignores every received flit for 1023 cycles, longer than the round
  // trip, so that an INIT_SEEN that the far end sent to the block before this reset is never taken.
  logic [9:0] quiet_count;
  logic       quiet;
  logic       heard;

  assign quiet = ~&quiet_count;
  assign heard = verdict_valid & ~quiet;

  always_ff @(posedge clk) begin
    if (rst)
      quiet_count <= '0;
    else if (quiet)
      quiet_count <= quiet_count + 10'd1;
  end

  // HEADER FIELDS
  logic [47:0] header;
  logic [1:0]  flit_type;
  logic        flit_vote;
  logic        flit_announce;
  logic [3:0]  flit_nak;
  logic [9:0]  flit_sequence;
  logic [9:0]  flit_ack;
  logic [3:0]  flit_echo;
  logic [9:0]  flit_bypass_sequence;

  assign header               = verdict_bypass ? header_raw : header_decoded;
  assign flit_type            = header[HDR_TYPE_LSB +: 2];
  assign flit_vote            = header[HDR_VOTE];
  assign flit_announce        = header[HDR_ANNOUNCE];
  assign flit_nak             = header[HDR_NAK_LSB +: NAK_BITS];
  assign flit_sequence        = header[HDR_SEQ_LSB +: SEQ_BITS];
  assign flit_ack             = header[HDR_ACK_LSB +: SEQ_BITS];
  assign flit_echo            = header[HDR_ECHO_LSB +: NAK_BITS];
  assign flit_bypass_sequence = header[HDR_BYPASS_LSB +: SEQ_BITS];

  // STATE DECODE
  logic in_wait;
  logic in_seen;
  logic in_run;
  logic is_init;
  logic is_init_seen;
  logic is_data;
  logic is_payload;

  assign in_wait      = link_state == LINK_INIT_WAIT;
  assign in_seen      = link_state == LINK_INIT_SEEN;
  assign in_run       = link_state == LINK_RUN;
  assign is_init      = flit_type == TYPE_INIT;
  assign is_init_seen = flit_type == TYPE_INIT_SEEN;
  assign is_data      = ~flit_type[1];
  assign is_payload   = flit_type == TYPE_PAYLOAD;

  // OUTCOME OF A GOOD FLIT
  logic       run_flit;
  logic       discard;
  logic [9:0] distance;
  logic       in_order;
  logic       duplicate;
  logic       accept;
  logic       good_failure;
  logic       echo_seen;
  logic       pending_kept;
  logic       good_raise;
  logic [1:0] good_state;
  logic       nak_pending;

  assign run_flit     = is_data & (in_seen | in_run);
  assign discard      = is_init & in_run;
  assign distance     = flit_sequence - rx_ack_seq - 10'd1;
  assign in_order     = distance == 10'd0;
  assign duplicate    = distance[SEQ_BITS-1];
  assign accept       = run_flit & is_payload & in_order & buffer_space;
  assign good_failure = run_flit & is_payload & ~duplicate & ~(in_order & buffer_space);

  // The echo is looked at before the sequence, so a failure in the flit that shows the echo
  // raises the next event
  assign echo_seen    = run_flit & (flit_echo == rx_nak_num);
  assign pending_kept = nak_pending & ~echo_seen;
  assign good_raise   = good_failure & ~pending_kept;

  always_comb begin
    good_state = link_state;
    if (in_wait & is_init)
      good_state = LINK_INIT_SEEN;
    else if ((in_wait & is_init_seen) | (in_seen & (is_init_seen | is_data)))
      good_state = LINK_RUN;
    else if (discard)
      good_state = LINK_INIT_SEEN;
  end

  // OUTCOME OF A FAILED FLIT
  // Outside RUN a failed flit is ignored
  logic bad_raise;

  assign bad_raise = in_run & ~nak_pending;

  // NEXT VALUES
  // Both outcomes are ready early, so the late verdict only selects between them
  logic [9:0] good_ack;
  logic [3:0] nak_advanced;
  logic [3:0] good_nak;
  logic [3:0] bad_nak;
  logic       good_pending;
  logic       bad_pending;
  logic       good_far_vote;

  assign good_ack      = discard ? '1 : (accept ? flit_sequence : rx_ack_seq);
  assign nak_advanced  = rx_nak_num + 4'd1;
  assign good_nak      = discard ? '0 : (good_raise ? nak_advanced : rx_nak_num);
  assign bad_nak       = bad_raise ? nak_advanced : rx_nak_num;
  assign good_pending  = ~discard & (pending_kept | good_failure);
  assign bad_pending   = nak_pending | in_run;
  assign good_far_vote = ~discard & (run_flit ? flit_vote : far_vote);

  // LINK STATE, ACK AND NAK
  always_ff @(posedge clk) begin
    if (rst) begin
      link_state  <= LINK_INIT_WAIT;
      rx_ack_seq  <= '1;
      rx_nak_num  <= '0;
      nak_pending <= 1'b0;
      far_vote    <= 1'b0;
    end else if (heard) begin
      link_state  <= verdict_good ? good_state : link_state;
      rx_ack_seq  <= verdict_good ? good_ack : rx_ack_seq;
      rx_nak_num  <= verdict_good ? good_nak : bad_nak;
      nak_pending <= verdict_good ? good_pending : bad_pending;
      far_vote    <= verdict_good ? good_far_vote : far_vote;
    end
  end

  // FAR HEADER FIELDS AND EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      far_valid    <= 1'b0;
      link_discard <= 1'b0;
      count_nak    <= 1'b0;
    end else begin
      far_valid    <= heard & verdict_good & run_flit;
      link_discard <= heard & verdict_good & discard;
      count_nak    <= heard & (verdict_good ? good_raise : bad_raise);
    end
  end

  // Loaded every cycle to keep the verdict off their inputs, since they are read only with far_valid
  always_ff @(posedge clk) begin
    far_ack_seq <= flit_ack;
    far_nak_num <= flit_nak;
  end

  // RECEIVE MODE
  // FEC is taken a cycle after either vote shows FEC, also after a discard, which clears the far vote.
  // Bypass is armed by an announcement that both votes allow, and starts once expected has reached S.
  // Comparing for equality alone would miss S when the announcement comes with flit S itself.
  logic       leave_bypass;
  logic [9:0] bypass_distance;
  logic       arm;
  logic [9:0] bypass_start;

  assign leave_bypass    = ~local_vote | ~far_vote;
  assign bypass_distance = rx_ack_seq + 10'd1 - bypass_start;
  assign arm             = heard & verdict_good & run_flit & flit_announce & flit_vote;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_armed  <= 1'b0;
      rx_bypass <= 1'b0;
    end else begin
      rx_armed  <= ~leave_bypass & (rx_armed | arm);
      rx_bypass <= ~leave_bypass & (rx_bypass | (rx_armed & ~bypass_distance[SEQ_BITS-1]));
    end
  end

  always_ff @(posedge clk) begin
    if (arm)
      bypass_start <= flit_bypass_sequence;
  end

  // ACCEPTED FLITS
  // A bypass verdict comes a cycle early, so its buffer write waits one cycle more
  logic start_fec;
  logic start_bypass;
  logic start_bypass_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_fec         <= 1'b0;
      start_bypass      <= 1'b0;
      start_bypass_late <= 1'b0;
    end else begin
      start_fec         <= heard & verdict_good & accept & ~verdict_bypass;
      start_bypass      <= heard & verdict_good & accept & verdict_bypass;
      start_bypass_late <= start_bypass;
    end
  end

  assign count_accepted = start_fec | start_bypass;
  assign write_start    = start_fec | start_bypass_late;

endmodule
