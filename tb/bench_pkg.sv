package bench_pkg;

  import fec_ref_pkg::*;

  // TEST UNITS
  // Every unit carries its own number and direction, and the rest of its
  // payload follows from them, so a scoreboard needs no stored copy.
  localparam int TO_FAR  = 0;                 // protocol ingress to the far end
  localparam int TO_NEAR = 1;                 // far end to the fabric egress

  function automatic payload_t make_unit(int direction, int id);
    payload_t payload = '0;
    logic [31:0] state = 32'(id) * 32'h9E3779B1 ^ (32'(direction) << 28) ^ 32'h5EED1234;
    payload[31:0] = 32'(id);
    payload[39:32] = 8'hA0 + 8'(direction);
    payload[47:40] = ~8'(id);
    for (int word = 0; word < (PAYLOAD_BYTES - 8) / 4; word++) begin
      if (state == 0)
        state = 32'h1;
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      payload[64 + 32*word +: 32] = state;
    end
    return payload;
  endfunction

  function automatic int unit_id(payload_t payload);
    return int'(payload[31:0]);
  endfunction

  // UNIT SCOREBOARD
  // Units must arrive in order and once. A unit may be missing only when a
  // reset or an INIT discard allowed its loss.
  class unit_scoreboard;
    string name;
    int    direction;
    int    taken;
    int    next_id;
    int    lossable_below;
    int    delivered;
    int    lost;

    function new(string name, int direction);
      this.name = name;
      this.direction = direction;
      taken = 0;
      next_id = 0;
      lossable_below = 0;
      delivered = 0;
      lost = 0;
    endfunction

    function void mark_taken(int count);
      if (count > taken)
        taken = count;
    endfunction

    function void allow_loss();
      allow_loss_below(taken);
    endfunction

    function void allow_loss_below(int id);
      if (id > lossable_below)
        lossable_below = id;
    endfunction

    function string deliver(payload_t payload);
      int id = unit_id(payload);
      if (payload[39:32] != 8'hA0 + 8'(direction) || id < 0)
        return $sformatf("%s: delivered payload is not a unit of this direction", name);
      if (payload != make_unit(direction, id))
        return $sformatf("%s: unit %0d delivered with wrong bytes", name, id);
      if (id >= taken)
        return $sformatf("%s: unit %0d delivered but only %0d were sent", name, id, taken);
      if (id < next_id)
        return $sformatf("%s: unit %0d delivered again or out of order (next %0d)", name, id, next_id);
      if (id > next_id && id > lossable_below)
        return $sformatf("%s: units %0d to %0d lost without a reset", name, next_id, id - 1);
      lost += id - next_id;
      next_id = id + 1;
      delivered++;
      return "";
    endfunction

    function string final_check();
      if (next_id < taken && taken > lossable_below)
        return $sformatf("%s: %0d units sent but never delivered (next %0d of %0d)",
                         name, taken - (next_id > lossable_below ? next_id : lossable_below),
                         next_id, taken);
      return "";
    endfunction

    function int pending();
      return taken - next_id;
    endfunction
  endclass

  // CHANNEL
  localparam int MATCH_ANY        = 0;
  localparam int MATCH_PAYLOAD    = 1;
  localparam int MATCH_SEQ        = 2;
  localparam int MATCH_NOP        = 3;
  localparam int MATCH_NAK_CHANGE = 4;
  localparam int MATCH_REPLAY     = 5;
  localparam int MATCH_NEW        = 6;
  localparam int MATCH_RUN        = 7;       // NOP or PAYLOAD

  class corruption;
    int         match;
    int         seq;
    int         skip;
    int         count;
    bit         cut;
    int         byte_index[$];
    logic [7:0] byte_mask[$];

    function new(int match, int count = 1, int skip = 0, int seq = 0);
      this.match = match;
      this.count = count;
      this.skip = skip;
      this.seq = seq;
      cut = 0;
    endfunction

    function void add_byte(int index, logic [7:0] mask);
      byte_index.push_back(index);
      byte_mask.push_back(mask);
    endfunction
  endclass

  // Beats pass with a fixed delay, and chosen flits get chosen bytes inverted or are cut short
  class channel;
    string      name;
    int         delay;
    bit         line_valid[$];
    bit         line_sof[$];
    beat_t      line_data[$];
    corruption  rules[$];
    int         beat_index;
    int         flit_bytes[$];
    logic [7:0] flit_masks[$];
    bit         flit_cut;
    int         last_nak;
    int         next_new;
    int         flits;
    int         corrupted;
    int         cut_count;

    function new(string name, int delay = 0);
      this.name = name;
      set_delay(delay);
      beat_index = 4;
      flit_cut = 0;
      last_nak = 0;
      next_new = 0;
      flits = 0;
      corrupted = 0;
      cut_count = 0;
    endfunction

    function void set_delay(int cycles);
      delay = cycles;
      line_valid.delete();
      line_sof.delete();
      line_data.delete();
      for (int index = 0; index < cycles; index++) begin
        line_valid.push_back(0);
        line_sof.push_back(0);
        line_data.push_back('0);
      end
    endfunction

    // Spent rules are dropped, since every flit and rules_done() walk the whole list
    function void add(corruption rule);
      rules = rules.find(spent) with (spent.count != 0);
      rules.push_back(rule);
    endfunction

    function bit rules_done();
      foreach (rules[index])
        if (rules[index].count != 0)
          return 0;
      return 1;
    endfunction

    function bit rule_matches(corruption rule, header_t header);
      case (rule.match)
        MATCH_ANY:        return 1;
        MATCH_PAYLOAD:    return header.kind == KIND_PAYLOAD;
        MATCH_SEQ:        return header.kind == KIND_PAYLOAD && int'(header.seq) == rule.seq;
        MATCH_NOP:        return header.kind == KIND_NOP;
        MATCH_NAK_CHANGE: return (header.kind == KIND_NOP || header.kind == KIND_PAYLOAD) &&
                                 int'(header.nak) != last_nak;
        MATCH_REPLAY:     return header.kind == KIND_PAYLOAD && int'(header.seq) != next_new;
        MATCH_NEW:        return header.kind == KIND_PAYLOAD && int'(header.seq) == next_new;
        MATCH_RUN:        return header.kind == KIND_NOP || header.kind == KIND_PAYLOAD;
        default:          return 0;
      endcase
    endfunction

    // Choose the damage for a flit from its header in beat 0
    function void start_flit(beat_t data);
      header_t header = header_t'(data[47:0]);
      flit_bytes.delete();
      flit_masks.delete();
      flit_cut = 0;
      flits++;
      foreach (rules[index]) begin
        corruption rule = rules[index];
        if (rule.count == 0 || !rule_matches(rule, header))
          continue;
        if (rule.skip > 0) begin
          rule.skip--;
          continue;
        end
        if (rule.count > 0)
          rule.count--;
        if (rule.cut)
          flit_cut = 1;
        foreach (rule.byte_index[position]) begin
          flit_bytes.push_back(rule.byte_index[position]);
          flit_masks.push_back(rule.byte_mask[position]);
        end
      end
      if (flit_cut)
        cut_count++;
      else if (flit_bytes.size() > 0)
        corrupted++;

      if (header.kind == KIND_INIT || header.kind == KIND_INIT_SEEN) begin
        next_new = 0;
        last_nak = 0;
      end else begin
        last_nak = header.nak;
        if (header.kind == KIND_PAYLOAD && int'(header.seq) == next_new)
          next_new = (next_new + 1) % 1024;
      end
    endfunction

    function void pass(bit valid_in, bit sof_in, beat_t data_in,
                       output bit valid_out, output bit sof_out, output beat_t data_out);
      beat_t data = data_in;
      bit valid = valid_in;
      if (valid_in && sof_in) begin
        beat_index = 0;
        start_flit(data_in);
      end else if (valid_in && beat_index < 4) begin
        beat_index++;
      end else if (!valid_in) begin
        beat_index = 4;
      end
      if (valid_in && beat_index < 4) begin
        foreach (flit_bytes[position])
          if (flit_bytes[position] / 64 == beat_index)
            data[8*(flit_bytes[position] % 64) +: 8] = data[8*(flit_bytes[position] % 64) +: 8] ^
                                                        flit_masks[position];
        if (flit_cut && beat_index >= 2)
          valid = 0;
      end

      line_valid.push_back(valid);
      line_sof.push_back(valid && sof_in);
      line_data.push_back(data);
      valid_out = line_valid.pop_front();
      sof_out = line_sof.pop_front();
      data_out = line_data.pop_front();
    endfunction
  endclass

  // LATENCY AT EACH PHASE
  class phase_latency;
    string name;
    int    worst[4];
    int    samples[4];

    function new(string name);
      this.name = name;
      foreach (worst[phase]) begin
        worst[phase] = -1;
        samples[phase] = 0;
      end
    endfunction

    function void add(int phase, int latency);
      if (latency > worst[phase])
        worst[phase] = latency;
      samples[phase]++;
    endfunction

    function bit complete();
      foreach (samples[phase])
        if (samples[phase] == 0)
          return 0;
      return 1;
    endfunction

    function int least();
      int result = worst[0];
      foreach (worst[phase])
        if (worst[phase] < result)
          result = worst[phase];
      return result;
    endfunction

    // A fixed pipeline waits at most three cycles for a boundary, so the phases differ by at most three
    function int spread();
      int most = worst[0];
      foreach (worst[phase])
        if (worst[phase] > most)
          most = worst[phase];
      return most - least();
    endfunction

    function string summary();
      return $sformatf("%s worst by phase %0d %0d %0d %0d (samples %0d %0d %0d %0d)", name,
                       worst[0], worst[1], worst[2], worst[3],
                       samples[0], samples[1], samples[2], samples[3]);
    endfunction
  endclass

endpackage
