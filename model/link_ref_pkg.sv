package link_ref_pkg;

  import fec_ref_pkg::*;

`ifdef SPEED_GRADE_36G
  localparam int REPLAY_FLITS = 192;
`else
  localparam int REPLAY_FLITS = 128;
`endif
  localparam int REPLAY_TIMEOUT_RESET = 6 * REPLAY_FLITS;
  localparam int QUIET_CYCLES = 1023;

  localparam int STATE_INIT_WAIT = 0;
  localparam int STATE_INIT_SEEN = 1;
  localparam int STATE_RUN       = 2;

  localparam logic VOTE_FEC    = 1'b0;
  localparam logic VOTE_BYPASS = 1'b1;

  typedef struct {
    flit_t  flit;
    int     seq;
    longint cycle;
  } delivery_t;

  // PROTOCOL ENGINE
  class link_end;
    string name;

    // configuration
    int replay_timeout;
    int window;
    int fec_threshold;
    int bypass_threshold;
    int override_mode;
    int buffer_flits;                 // receive space, 0 for unlimited
    bit buffer_halt;                  // receive buffer treated as full
    bit ack_hold;                     // keep sending the same ack
    int bogus_acks;                   // flits still to send with an ack outside the window
    int replay_lag;                   // cycles from a NAK to the replay source

    // link state
    int state;
    int quiet;                        // cycles left in which received flits are ignored

    // transmitter
    int       next_seq;
    int       acked;
    payload_t ring[1024];
    bit       replay_active;
    int       replay_seq;
    int       far_nak;
    int       echo;
    int       timer;
    bit       announcing;
    int       announce_seq;
    int       held_ack;
    int       replay_countdown;

    // receiver
    int expected;
    int nak;
    bit nak_pending;
    bit rx_bypass;
    bit armed;
    int armed_seq;
    bit far_vote;

    // monitor
    int window_flits;
    int window_errors;
    bit monitor_vote;

    // counters
    int corrected_flits;
    int failed_flits;
    int nak_events;
    int replays;
    int init_discards;
    int accepted_flits;
    int discard_events;
    int timer_replays;
    int new_flits;
    int replayed_flits;
    int inits_received;

    // protocol layer on both sides
    payload_t  tx_units[$];
    int        units_assigned;
    delivery_t delivered[$];
    int        buffer_used;
    longint    cycle;

    function new(string name);
      this.name = name;
      replay_timeout = REPLAY_TIMEOUT_RESET;
      window = 1024;
      fec_threshold = 2;
      bypass_threshold = 0;
      override_mode = 0;
      buffer_flits = 0;
      buffer_halt = 0;
      ack_hold = 0;
      bogus_acks = 0;
      replay_lag = 0;
      units_assigned = 0;
      cycle = 0;
      clear_counters();
      reset();
    endfunction

    function void clear_counters();
      corrected_flits = 0;
      failed_flits = 0;
      nak_events = 0;
      replays = 0;
      init_discards = 0;
      accepted_flits = 0;
      discard_events = 0;
      timer_replays = 0;
      new_flits = 0;
      replayed_flits = 0;
      inits_received = 0;
    endfunction

    // An lclk reset of this end, which keeps the units that its protocol layer has staged
    function void reset();
      state = STATE_INIT_WAIT;
      quiet = QUIET_CYCLES;
      clear_link();
      window_flits = 0;
      window_errors = 0;
      monitor_vote = VOTE_FEC;
      buffer_used = 0;
    endfunction

    function void clear_link();
      next_seq = 0;
      acked = 1023;
      replay_active = 0;
      replay_seq = 0;
      far_nak = 0;
      echo = 0;
      timer = 0;
      announcing = 0;
      announce_seq = 0;
      held_ack = 1023;
      replay_countdown = 0;
      expected = 0;
      nak = 0;
      nak_pending = 0;
      rx_bypass = 0;
      armed = 0;
      armed_seq = 0;
      far_vote = VOTE_FEC;
    endfunction

    function int unacked();
      return (next_seq - acked - 1 + 2048) % 1024;
    endfunction

    function bit local_vote();
      if (override_mode == 1)
        return VOTE_FEC;
      if (override_mode == 2)
        return VOTE_BYPASS;
      return monitor_vote;
    endfunction

    function void set_override(int mode);
      override_mode = mode;
      update_mode();
    endfunction

    function void update_mode();
      if (local_vote() == VOTE_FEC || far_vote == VOTE_FEC) begin
        rx_bypass = 0;
        armed = 0;
      end
    endfunction

    function void discard();
      init_discards += unacked();
      discard_events++;
      clear_link();
    endfunction

    function void failure();
      if (!nak_pending) begin
        nak = (nak + 1) % 16;
        nak_pending = 1;
        nak_events++;
      end
    endfunction

    function void start_replay();
      replays++;
      timer = 0;
      if (replay_lag > 0) begin
        replay_countdown = replay_lag;
        return;
      end
      begin_replay();
    endfunction

    function void begin_replay();
      if (unacked() > 0) begin
        replay_active = 1;
        replay_seq = (acked + 1) % 1024;
      end
    endfunction

    function void take_ack(int ack);
      int distance = (ack - acked + 1024) % 1024;
      if (distance >= 1 && distance <= unacked()) begin
        acked = ack;
        timer = 0;

        // a running replay skips the flits just acknowledged
        if (replay_active && unacked() == 0)
          replay_active = 0;
        else if (replay_active && ((replay_seq - acked - 1 + 1024) % 1024) >= unacked())
          replay_seq = (acked + 1) % 1024;
      end
    endfunction

    function bit buffer_space();
      if (buffer_halt)
        return 0;
      return buffer_flits == 0 || buffer_used < buffer_flits;
    endfunction

    // Monitor update for one received flit
    function void count_flit(bit error);
      window_flits++;
      if (error)
        window_errors++;
      if (window_errors > fec_threshold)
        monitor_vote = VOTE_FEC;
      if (window_flits >= ((window == 0) ? 1 : window)) begin
        monitor_vote = (window_errors <= bypass_threshold) ? VOTE_BYPASS : VOTE_FEC;
        window_flits = 0;
        window_errors = 0;
      end
      update_mode();
    endfunction

    // A whole flit from the PHY receive port. A flit that arrived in the quiet time is ignored even
    // when the end's turnaround lets it act later.
    function void receive(flit_t raw, bit arrived_quiet = 0);
      decode_t result = decode(raw);
      bit good = rx_bypass ? result.raw_good : result.fec_good;
      flit_t flit = rx_bypass ? raw : result.corrected;
      header_t header = get_header(flit);

      if (state == STATE_RUN)
        count_flit(!good || (!rx_bypass && result.any_corrected));
      if (!good) begin
        failed_flits++;
        if (state == STATE_RUN)
          failure();
        return;
      end
      if (!rx_bypass && result.any_corrected)
        corrected_flits++;
      if (header.kind == KIND_INIT)
        inits_received++;

      // An INIT_SEEN sent to this end's earlier life may still be on its way
      if (quiet > 0 || arrived_quiet)
        return;

      case (state)
        STATE_INIT_WAIT: begin
          if (header.kind == KIND_INIT)
            state = STATE_INIT_SEEN;
          else if (header.kind == KIND_INIT_SEEN)
            state = STATE_RUN;
        end
        STATE_INIT_SEEN: begin
          if (header.kind == KIND_INIT_SEEN) begin
            state = STATE_RUN;
          end else if (header.kind == KIND_NOP || header.kind == KIND_PAYLOAD) begin
            state = STATE_RUN;
            process_run(header, flit);
          end
        end
        default: begin
          if (header.kind == KIND_INIT) begin
            discard();
            state = STATE_INIT_SEEN;
          end else if (header.kind == KIND_NOP || header.kind == KIND_PAYLOAD) begin
            process_run(header, flit);
          end
        end
      endcase
    endfunction

    function void process_run(header_t header, flit_t flit);
      far_vote = header.vote;
      if (int'(header.echo) == nak)
        nak_pending = 0;

      // transmitter side
      take_ack(header.ack);
      if (int'(header.nak) != far_nak) begin
        far_nak = header.nak;
        echo = header.nak;
        start_replay();
      end

      // arming for bypass
      update_mode();
      if (header.announce && local_vote() == VOTE_BYPASS && far_vote == VOTE_BYPASS) begin
        armed = 1;
        armed_seq = header.bypass_seq;
      end

      // sequence check
      if (header.kind == KIND_PAYLOAD) begin
        int distance = (int'(header.seq) - expected + 1024) % 1024;
        if (distance == 0) begin
          if (buffer_space()) begin
            delivery_t delivery;
            delivery.flit = flit;
            delivery.seq = expected;
            delivery.cycle = cycle;
            delivered.push_back(delivery);
            accepted_flits++;
            buffer_used++;
            expected = (expected + 1) % 1024;
          end else begin
            failure();
          end
        end else if (distance < 512) begin
          failure();
        end
      end

      // An announcement carried by flit S itself, or a later one, switches at the next flit
      if (armed && ((expected - armed_seq + 1024) % 1024) < 512) begin
        rx_bypass = 1;
        armed = 0;
      end
    endfunction

    // The flit for the next transmit slot
    function flit_t transmit();
      header_t header = '0;
      payload_t payload = '0;
      bit both_bypass = local_vote() == VOTE_BYPASS && far_vote == VOTE_BYPASS;

      if (state == STATE_INIT_WAIT) begin
        header.kind = KIND_INIT;
        return make_flit(header, payload);
      end
      if (state == STATE_INIT_SEEN) begin
        header.kind = KIND_INIT_SEEN;
        return make_flit(header, payload);
      end

      if (both_bypass && !announcing) begin
        announcing = 1;
        announce_seq = (next_seq + 2) % 1024;
      end else if (!both_bypass) begin
        announcing = 0;
      end

      if (replay_active) begin
        header.kind = KIND_PAYLOAD;
        header.seq = replay_seq;
        payload = ring[replay_seq];
        replayed_flits++;
        replay_seq = (replay_seq + 1) % 1024;
        if (replay_seq == next_seq)
          replay_active = 0;
      end else if (tx_units.size() > 0 && unacked() < REPLAY_FLITS) begin
        header.kind = KIND_PAYLOAD;
        header.seq = next_seq;
        payload = tx_units.pop_front();
        units_assigned++;
        if (unacked() == 0)
          timer = 0;
        ring[next_seq] = payload;
        next_seq = (next_seq + 1) % 1024;
        new_flits++;
      end else begin
        header.kind = KIND_NOP;
      end

      header.vote = local_vote();
      header.announce = announcing;
      header.bypass_seq = announcing ? 10'(announce_seq) : 10'd0;
      header.nak = nak;
      if (!ack_hold)
        held_ack = (expected + 1023) % 1024;
      header.ack = 10'(held_ack);
      if (bogus_acks > 0) begin
        bogus_acks--;
        header.ack = 10'((held_ack + 300) % 1024);
      end
      header.echo = echo;
      return make_flit(header, payload);
    endfunction

    // One lclk cycle of the replay timer
    function void tick();
      cycle++;
      if (quiet > 0)
        quiet--;
      if (replay_countdown > 0) begin
        replay_countdown--;
        if (replay_countdown == 0)
          begin_replay();
      end
      if (state != STATE_RUN || unacked() == 0) begin
        timer = 0;
        return;
      end
      timer++;
      if (timer >= replay_timeout) begin
        timer_replays++;
        start_replay();
      end
    endfunction

  endclass

  // PHY BEATS OF ONE END
  class link_phy;
    link_end engine;
    int      tx_beat;
    flit_t   tx_flit;
    flit_t   rx_flit;
    int      rx_beat;
    int      hold_cycles;             // idle cycles to insert before the next flit
    int      silent_cycles;           // cycles with no beat at all, for a reset
    int      cut_flits;
    beat_t   last_data;

    // turnaround: cycles from a flit's last beat to its effect, drawn for each flit
    int      turnaround_least;
    int      turnaround_most;
    longint  now;
    flit_t   held_flit[$];
    longint  held_due[$];
    longint  held_tag[$];
    bit      held_quiet[$];
    longint  heard_tag;               // tag of the flit that the engine took last

    function new(string name);
      engine = new(name);
      tx_beat = 0;
      rx_beat = 0;
      hold_cycles = 0;
      silent_cycles = 0;
      cut_flits = 0;
      tx_flit = '0;
      rx_flit = '0;
      last_data = '0;
      turnaround_least = 0;
      turnaround_most = 0;
      now = 0;
      heard_tag = 0;
    endfunction

    function void set_turnaround(int least, int most);
      turnaround_least = least;
      turnaround_most = most;
    endfunction

    function void drop_held();
      held_flit.delete();
      held_due.delete();
      held_tag.delete();
      held_quiet.delete();
    endfunction

    // Reset of this end, silent for a while and then sending INIT. The quiet
    // time starts when the silence ends, as it does when the logic leaves reset.
    function void reset(int cycles);
      engine.reset();
      engine.quiet += cycles;
      drop_held();
      tx_beat = 0;
      rx_beat = 0;
      silent_cycles = cycles;
    endfunction

    // Beat offered in this cycle
    function void drive(output bit valid, output bit sof, output beat_t data);
      valid = 0;
      sof = 0;
      data = last_data;
      if (silent_cycles > 0) begin
        silent_cycles--;
        tx_beat = 0;
      end else if (tx_beat == 0 && hold_cycles > 0) begin
        hold_cycles--;
      end else begin
        if (tx_beat == 0)
          tx_flit = engine.transmit();
        valid = 1;
        sof = tx_beat == 0;
        data = get_beat(tx_flit, tx_beat);
        tx_beat = (tx_beat + 1) % 4;
      end
      last_data = data;
    endfunction

    // Beat received in this cycle, with a tag that comes back in heard_tag when the flit acts.
    // Returns 1 when a flit acts on the engine, at most one a cycle and in the order received.
    function bit take(bit valid, bit sof, beat_t data, longint tag = 0);
      now++;
      if (silent_cycles > 0) begin
        rx_beat = 0;
        return 0;
      end
      if (!valid) begin
        if (rx_beat != 0)
          cut_flits++;
        rx_beat = 0;
      end else if (sof) begin
        if (rx_beat != 0)
          cut_flits++;
        rx_flit = '0;
        rx_flit[511:0] = data;
        rx_beat = 1;
      end else if (rx_beat != 0) begin
        rx_flit[512*rx_beat +: 512] = data;
        rx_beat++;
        if (rx_beat == 4) begin
          longint due = now;
          rx_beat = 0;
          if (turnaround_most > turnaround_least)
            due += $urandom_range(turnaround_most, turnaround_least);
          else
            due += turnaround_least;
          if (held_due.size() > 0 && due <= held_due[$])
            due = held_due[$] + 1;
          held_flit.push_back(rx_flit);
          held_due.push_back(due);
          held_tag.push_back(tag);
          held_quiet.push_back(engine.quiet > 0);
        end
      end

      if (held_due.size() == 0 || held_due[0] > now)
        return 0;
      heard_tag = held_tag.pop_front();
      void'(held_due.pop_front());
      engine.receive(held_flit.pop_front(), held_quiet.pop_front());
      return 1;
    endfunction

  endclass

endpackage
