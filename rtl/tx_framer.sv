// Transmit framer: sequence numbers, acks, replay pointer and timer, bypass announcement and slot source.
module tx_framer
  import fec_pkg::SEQ_BITS, fec_pkg::NAK_BITS, fec_pkg::LINK_RUN, fec_pkg::LINK_INIT_WAIT;
  import fec_pkg::TYPE_NOP, fec_pkg::TYPE_PAYLOAD, fec_pkg::TYPE_INIT, fec_pkg::TYPE_INIT_SEEN;
#(
  parameter int REPLAY_FLITS = fec_pkg::REPLAY_FLITS,
  localparam int INDEX_BITS = $clog2(REPLAY_FLITS)
) (
  input  logic                  clk,
  input  logic                  rst,

  // RECEIVE SIDE
  input  logic [1:0]            link_state,
  input  logic                  link_discard,
  input  logic                  far_valid,
  input  logic [SEQ_BITS-1:0]   far_ack_seq,
  input  logic [NAK_BITS-1:0]   far_nak_num,
  input  logic                  far_vote,
  input  logic                  local_vote,
  input  logic [15:0]           cfg_replay_timeout_next,

  // INGRESS STAGING
  input  logic                  unit_staged,
  output logic                  unit_take,

  // RING ACCESS
  output logic                  ring_enable,
  output logic                  ring_write,
  output logic [INDEX_BITS-1:0] ring_index,
  output logic [1:0]            ring_beat,

  // SLOT FIELDS AT T0
  output logic [1:0]            slot_beat,
  output logic [1:0]            slot_type,
  output logic [SEQ_BITS-1:0]   slot_sequence,
  output logic [NAK_BITS-1:0]   echo,
  output logic                  announcing,
  output logic [SEQ_BITS-1:0]   bypass_sequence,

  // STATUS AND COUNTS
  output logic [7:0]            unacked_count,
  output logic                  ring_full,
  output logic                  count_replay,
  output logic [7:0]            count_discarded
);

  // STATE
  logic [1:0]            select_beat;      // beat whose ring access is issued this cycle
  logic [SEQ_BITS-1:0]   next_sequence;
  logic [SEQ_BITS-1:0]   acked_sequence;
  logic [7:0]            unacked;
  logic [INDEX_BITS-1:0] ring_next;        // slot of the next new flit
  logic [INDEX_BITS-1:0] ring_oldest;      // slot of acked_sequence + 1
  logic                  replay_active;
  logic [SEQ_BITS-1:0]   replay_sequence;
  logic [INDEX_BITS-1:0] replay_index;
  logic [15:0]           replay_timer;
  logic [15:0]           replay_timer_next;
  logic                  timer_hit;        // replay_timer equals the limit, registered
  logic                  slot_write;
  logic [INDEX_BITS-1:0] slot_index;

  function automatic logic [INDEX_BITS-1:0] ring_advance(input logic [INDEX_BITS-1:0] index,
                                                         input logic [7:0] distance);
    logic [8:0] sum;
    sum = 9'(index) + 9'(distance);
    if (sum >= 9'(REPLAY_FLITS))
      sum = sum - 9'(REPLAY_FLITS);
    return sum[INDEX_BITS-1:0];
  endfunction

  logic run;
  logic boundary;
  assign run      = link_state == LINK_RUN;
  assign boundary = select_beat == 2'd0;

  // ACK TAKING
  logic [SEQ_BITS-1:0]   ack_distance;
  logic                  ack_taken;
  logic [SEQ_BITS-1:0]   acked_after;
  logic [INDEX_BITS-1:0] oldest_after;
  logic [7:0]            unacked_after;

  assign ack_distance  = far_ack_seq - acked_sequence;
  assign ack_taken     = far_valid && ack_distance != '0 && ack_distance <= SEQ_BITS'(unacked);
  assign acked_after   = ack_taken ? far_ack_seq : acked_sequence;
  assign oldest_after  = ack_taken ? ring_advance(ring_oldest, ack_distance[7:0]) : ring_oldest;
  assign unacked_after = ack_taken ? unacked - ack_distance[7:0] : unacked;

  // REPLAY START
  // A replay starts on a new far NAK number or when the timer reaches its limit, in any cycle; the
  // first replayed flit goes out in the next slot, or in this one when the cycle is a slot boundary.
  // It starts from the slot after the ack held before this cycle, so that the ack comparison stays
  // off the ring address; flits that the same header acks are sent again and dropped as duplicates.
  logic nak_new;
  logic timer_expired;
  logic replay_start;
  logic replay_empty;

  assign nak_new       = far_valid && far_nak_num != echo;
  assign timer_expired = timer_hit;
  assign replay_start  = nak_new || timer_expired;
  assign replay_empty  = unacked == '0;

  // SOURCE CHOICE
  // A slot in which a replay starts never takes a new flit, even when the replay turns out to be
  // empty, so that the ring write enable and the ingress take do not wait for the ack comparison.
  logic                  open_slot;
  logic                  replay_candidate;
  logic [SEQ_BITS-1:0]   candidate_sequence;
  logic [INDEX_BITS-1:0] candidate_index;
  logic                  choose_replay;
  logic                  choose_new;

  assign open_slot          = boundary && run && !link_discard;
  assign replay_candidate   = replay_start ? !replay_empty : replay_active;
  assign candidate_sequence = replay_start ? acked_sequence + 1'b1 : replay_sequence;
  assign candidate_index    = replay_start ? ring_oldest : replay_index;
  assign choose_replay      = open_slot && replay_candidate;
  assign choose_new         = open_slot && !replay_start && !replay_active && unit_staged && !ring_full;

  assign unit_take = choose_new;

  // RING ACCESS
  assign ring_enable = boundary ? choose_replay || choose_new : slot_type == TYPE_PAYLOAD;
  assign ring_write  = boundary ? choose_new : slot_write;
  assign ring_index  = !boundary ? slot_index : choose_replay ? candidate_index : ring_next;
  assign ring_beat   = select_beat;

  // SEQUENCE AND ACK STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      select_beat    <= 2'd0;
      next_sequence  <= '0;
      acked_sequence <= '1;
      unacked        <= '0;
      ring_next      <= '0;
      ring_oldest    <= '0;
      echo           <= '0;
    end else begin
      select_beat <= select_beat + 1'b1;
      if (link_discard) begin
        next_sequence  <= '0;
        acked_sequence <= '1;
        unacked        <= '0;
        ring_next      <= '0;
        ring_oldest    <= '0;
        echo           <= '0;
      end else begin
        acked_sequence <= acked_after;
        ring_oldest    <= oldest_after;
        unacked        <= unacked_after + 8'(choose_new);
        if (choose_new) begin
          next_sequence <= next_sequence + 1'b1;
          ring_next     <= ring_advance(ring_next, 8'd1);
        end
        if (nak_new)
          echo <= far_nak_num;
      end
    end
  end

  // REPLAY POINTER AND TIMER
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_active <= 1'b0;
      replay_timer  <= '0;
    end else begin
      if (link_discard) begin
        replay_active <= 1'b0;
      end else if (choose_replay) begin
        replay_active <= candidate_sequence + 1'b1 != next_sequence;
      end else if (replay_start) begin
        replay_active <= !replay_empty;
      end

      replay_timer <= replay_timer_next;
    end
  end

  // The comparison with the limit is made a cycle ahead on the next values, so that the slot
  // choice starts from a register
  always_comb begin
    replay_timer_next = replay_timer;
    if (link_discard || ack_taken || replay_start)
      replay_timer_next = '0;
    else if (unacked != '0)
      replay_timer_next = replay_timer + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      timer_hit <= 1'b0;
    else
      timer_hit <= replay_timer_next == cfg_replay_timeout_next;
  end

  always_ff @(posedge clk) begin
    if (choose_replay) begin
      replay_sequence <= candidate_sequence + 1'b1;
      replay_index    <= ring_advance(candidate_index, 8'd1);
    end else if (replay_start) begin
      replay_sequence <= acked_sequence + 1'b1;
      replay_index    <= ring_oldest;
    end
  end

  // SLOT REGISTERS
  // Loaded at each boundary and held for the slot, so they serve the ring accesses of beats 1 to 3
  // and the four T0 cycles that follow the accesses. They need no reset: select_beat stays at 0 in
  // reset, so they load an INIT slot in every reset cycle.
  always_ff @(posedge clk) begin
    slot_beat <= select_beat;
    if (boundary) begin
      slot_write <= choose_new;
      slot_index <= ring_index;
      if (!run)
        slot_type <= link_state == LINK_INIT_WAIT ? TYPE_INIT : TYPE_INIT_SEEN;
      else if (choose_replay || choose_new)
        slot_type <= TYPE_PAYLOAD;
      else
        slot_type <= TYPE_NOP;
      if (choose_replay)
        slot_sequence <= candidate_sequence;
      else if (choose_new)
        slot_sequence <= next_sequence;
      else
        slot_sequence <= '0;
    end
  end

  // BYPASS ANNOUNCEMENT
  // The announcement follows the votes of the header's own cycle, so that a header never carries
  // announce 1 beside an FEC vote. S follows next + 2 while either vote is FEC and holds from the
  // first cycle in which both are bypass.
  assign announcing = local_vote && far_vote;

  always_ff @(posedge clk) begin
    if (!announcing)
      bypass_sequence <= next_sequence + 10'd2;
  end

  // STATUS
  assign unacked_count   = unacked;
  assign ring_full       = unacked == 8'(REPLAY_FLITS);
  assign count_replay    = replay_start;
  assign count_discarded = unacked;

endmodule
