module link_model_tb;

  import fec_ref_pkg::*;
  import link_ref_pkg::*;
  import bench_pkg::*;

  int failures = 0;

  // LOOPBACK OF TWO MODEL ENDS
  link_phy        end_a;
  link_phy        end_b;
  channel         a_to_b;
  channel         b_to_a;
  unit_scoreboard board_ab;
  unit_scoreboard board_ba;
  phase_latency   ack_a;
  int             units_a;
  int             units_b;
  int             offered_a;
  int             offered_b;
  longint         cycle;
  int             discards_seen_a;
  int             discards_seen_b;
  longint         ack_wait[int];
  longint         a_boundary;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL: %s", text);
  endfunction

  function automatic void check(string text);
    if (text != "")
      fail(text);
  endfunction

  function automatic void build(int delay_ab, int delay_ba, int unit_count_a, int unit_count_b);
    end_a = new("A");
    end_b = new("B");
    a_to_b = new("A to B", delay_ab);
    b_to_a = new("B to A", delay_ba);
    board_ab = new("A to B", TO_FAR);
    board_ba = new("B to A", TO_NEAR);
    ack_a = new("ack at A");
    units_a = unit_count_a;
    units_b = unit_count_b;
    offered_a = 0;
    offered_b = 0;
    cycle = 0;
    discards_seen_a = 0;
    discards_seen_b = 0;
    ack_wait.delete();
    a_boundary = 0;
  endfunction

  // Both ends start from a reset, so nothing is taken before their quiet time ends
  function automatic void start(int delay_ab, int delay_ba, int unit_count_a, int unit_count_b);
    build(delay_ab, delay_ba, unit_count_a, unit_count_b);
    run(QUIET_CYCLES);
    ack_wait.delete();
  endfunction

  // One cycle of both ends, both channels and the scoreboards
  function automatic void step();
    bit    valid;
    bit    sof;
    beat_t data;
    bit    valid_out;
    bit    sof_out;
    beat_t data_out;

    while (end_a.engine.tx_units.size() < 4 && offered_a < units_a)
      end_a.engine.tx_units.push_back(make_unit(TO_FAR, offered_a++));
    while (end_b.engine.tx_units.size() < 4 && offered_b < units_b)
      end_b.engine.tx_units.push_back(make_unit(TO_NEAR, offered_b++));

    end_a.drive(valid, sof, data);
    if (valid && sof && end_a.engine.state == STATE_RUN) begin
      int ack = int'(get_header({1536'd0, data}).ack);
      a_boundary = cycle;
      foreach (ack_wait[seq])
        if (((ack - seq + 1024) % 1024) < 512) begin
          ack_a.add(int'((ack_wait[seq] - a_boundary) % 4 + 4) % 4, int'(cycle - ack_wait[seq]));
          ack_wait.delete(seq);
        end
    end
    a_to_b.pass(valid, sof, data, valid_out, sof_out, data_out);
    void'(end_b.take(valid_out, sof_out, data_out));

    end_b.drive(valid, sof, data);
    b_to_a.pass(valid, sof, data, valid_out, sof_out, data_out);
    if (end_a.take(valid_out, sof_out, data_out)) begin
      header_t header = get_header(end_a.rx_flit);
      if (header.kind == KIND_PAYLOAD && end_a.engine.delivered.size() > 0)
        ack_wait[int'(header.seq)] = cycle;
    end

    end_a.engine.tick();
    end_b.engine.tick();
    board_ab.mark_taken(end_a.engine.units_assigned);
    board_ba.mark_taken(end_b.engine.units_assigned);

    // INIT discards lose the discarding end's unacknowledged units
    if (end_a.engine.discard_events != discards_seen_a) begin
      discards_seen_a = end_a.engine.discard_events;
      board_ab.allow_loss();
    end
    if (end_b.engine.discard_events != discards_seen_b) begin
      discards_seen_b = end_b.engine.discard_events;
      board_ba.allow_loss();
    end

    while (end_b.engine.delivered.size() > 0)
      check(board_ab.deliver(get_payload(end_b.engine.delivered.pop_front().flit)));
    while (end_a.engine.delivered.size() > 0)
      check(board_ba.deliver(get_payload(end_a.engine.delivered.pop_front().flit)));
    cycle++;
  endfunction

  function automatic void run(int cycles);
    for (int index = 0; index < cycles; index++)
      step();
  endfunction

  function automatic void run_until_new_flit(link_phy side, int limit);
    int flits_before = side.engine.new_flits;
    for (int index = 0; index < limit && side.engine.new_flits == flits_before; index++)
      step();
    while (side.tx_beat != 0)
      step();
  endfunction

  // Run until both directions have delivered every unit, or fail
  function automatic void drain(string scenario, int limit);
    for (int index = 0; index < limit; index++) begin
      if (offered_a == units_a && offered_b == units_b &&
          end_a.engine.tx_units.size() == 0 && end_b.engine.tx_units.size() == 0 &&
          end_a.engine.unacked() == 0 && end_b.engine.unacked() == 0 &&
          end_a.engine.state == STATE_RUN && end_b.engine.state == STATE_RUN)
        break;
      step();
    end
    check(board_ab.final_check());
    check(board_ba.final_check());
    $display("%-12s cycles %0d, A to B %0d delivered %0d lost, B to A %0d delivered %0d lost, discards A %0d B %0d, replays A %0d B %0d",
             scenario, cycle, board_ab.delivered, board_ab.lost, board_ba.delivered, board_ba.lost,
             end_a.engine.discard_events, end_b.engine.discard_events,
             end_a.engine.replays, end_b.engine.replays);
  endfunction

  // CODES
  task automatic test_codes();
    logic [63:0] crc;
    string text = "123456789";
    int corrected_ok = 0;

    crc = '0;
    foreach (text[index])
      crc = crc64_byte(crc, text[index]);
    if (crc != 64'h6C40DF5F0B497347)
      fail($sformatf("CRC-64/ECMA-182 check value %h", crc));
    crc = '1;
    foreach (text[index])
      crc = crc64_byte(crc, text[index]);
    if (crc != 64'h9D13A61C0E5B0FF5)
      fail($sformatf("CRC-64 with initial ones, check value %h", crc));

    // a flit worked out by hand from the code definitions
    begin
      flit_t flit = '0;
      logic [47:0] check_bytes;
      for (int index = 0; index < CRC_FIRST; index++)
        flit = set_byte(flit, index, 8'((index * 7 + 3) % 256));
      flit = rs_encode(set_crc_field(flit, crc64_flit(flit)));
      for (int index = 0; index < 6; index++)
        check_bytes[47 - 8*index -: 8] = get_byte(flit, CHECK_FIRST + index);
      if (crc_field(flit) != 64'hE96FCA8CCE408AC6 || check_bytes != 48'h0D590F7D264B)
        fail($sformatf("known flit: CRC %h, check bytes %h", crc_field(flit), check_bytes));
    end

    for (int a = 0; a < 256; a++)
      for (int b = 0; b < 256; b++)
        if (gf_mul(8'(a), 8'(b)) != gf_mul_slow(8'(a), 8'(b)))
          fail($sformatf("GF(2^8) product table at %0d times %0d", a, b));
    if (gf_alpha_pow(255) != 8'h01 || gf_alpha_pow(8) != 8'h1D || gf_log(8'h1D) != 8)
      fail("GF(2^8) power or logarithm");
    if ((8'h01 ^ 8'h03 ^ 8'h02) != 0 ||
        (gf_alpha_pow(2) ^ gf_mul(8'h03, 8'h02) ^ 8'h02) != 0)
      fail("generator roots");

    for (int trial = 0; trial < 12; trial++) begin
      header_t header = '0;
      flit_t flit;
      decode_t result;
      header.kind = KIND_PAYLOAD;
      header.seq = 10'(trial * 77);
      header.ack = 10'(trial * 31);
      flit = make_flit(header, make_unit(trial % 2, trial));
      if (!crc_ok(flit))
        fail("CRC of a built flit");
      for (int codeword = 0; codeword < 3; codeword++)
        if (rs_syndromes(flit, codeword) != 0)
          fail($sformatf("codeword %0d of a built flit has a syndrome", codeword));

      // one error at every byte
      for (int index = 0; index < FLIT_BYTES; index++) begin
        logic [7:0] mask = 8'(1 + (index * 37 + trial * 11) % 255);
        int codeword = index % 3;
        result = decode(set_byte(flit, index, get_byte(flit, index) ^ mask));
        if (!result.fec_good || result.corrected != flit || result.outcome[codeword] != CW_CORRECTED ||
            int'(result.index[codeword]) != index || result.s0[codeword] != mask)
          fail($sformatf("single error at byte %0d not corrected", index));
        else
          corrected_ok++;
        if (result.raw_good && index < CHECK_FIRST)
          fail($sformatf("raw CRC passes with an error at byte %0d", index));
      end

      // one error in each codeword
      result = decode(set_byte(set_byte(set_byte(flit, 3*trial, get_byte(flit, 3*trial) ^ 8'h5A),
                                        3*trial + 4, get_byte(flit, 3*trial + 4) ^ 8'h01),
                               3*trial + 8, get_byte(flit, 3*trial + 8) ^ 8'hFF));
      if (!result.fec_good || result.corrected != flit || result.outcome != {CW_CORRECTED, CW_CORRECTED, CW_CORRECTED})
        fail("one error in each codeword not corrected");

      // two errors in one codeword
      for (int gap = 1; gap < 40; gap++) begin
        int first = (trial * 7) % 100;
        result = decode(set_byte(set_byte(flit, first, get_byte(flit, first) ^ 8'h11),
                                 first + 3*gap, get_byte(flit, first + 3*gap) ^ 8'h22));
        if (result.fec_good)
          fail($sformatf("two errors in codeword %0d pass the verdict", first % 3));
        if (result.outcome[first % 3] == CW_CLEAN)
          fail("two errors leave a clean syndrome");
      end

      // the check bytes alone
      result = decode(set_byte(flit, 252, get_byte(flit, 252) ^ 8'h80));
      if (!result.raw_good || !result.fec_good || int'(result.index[0]) != 252)
        fail("error in a check byte");
    end
    $display("codes        CRC check values, %0d single errors corrected", corrected_ok);
  endtask

  // SCENARIOS
  task automatic test_clean();
    int first_cycle;
    int first_count;
    start(3, 5, 2600, 2600);
    run(400);
    first_cycle = int'(cycle);
    first_count = board_ab.delivered;
    for (int index = 0; index < 40; index++) begin
      end_b.hold_cycles = 1;
      run(100);
    end
    if ((4000.0 / (board_ab.delivered - first_count)) > 4.01)
      fail("loopback does not carry a flit every 4 cycles");
    drain("clean", 20000);
    if (end_a.engine.replays != 0 || end_b.engine.replays != 0 || board_ab.lost != 0)
      fail("replays or losses on a clean link");
    if (!ack_a.complete() || ack_a.least() != 1)
      fail(ack_a.summary());
    $display("clean        %s", ack_a.summary());
  endtask

  task automatic test_errors();
    corruption rule;
    start(2, 2, 1500, 1500);
    for (int index = 0; index < 40; index++) begin
      rule = new(MATCH_ANY, 1, 7 + index * 13);
      rule.add_byte((index * 53) % 256, 8'(index + 1));
      a_to_b.add(rule);
      rule = new(MATCH_PAYLOAD, 1, 5 + index * 17);
      rule.add_byte((index * 29) % 256, 8'h40);
      rule.add_byte((index * 29) % 256 + (index % 2 == 0 ? 3 : 1), 8'h09);
      b_to_a.add(rule);
    end
    rule = new(MATCH_PAYLOAD, 6, 200);
    rule.cut = 1;
    a_to_b.add(rule);
    drain("errors", 40000);
    if (end_b.engine.corrected_flits < 35 || end_a.engine.failed_flits < 20)
      fail($sformatf("errors: corrected %0d failed %0d", end_b.engine.corrected_flits, end_a.engine.failed_flits));
    if (end_b.cut_flits != 6)
      fail($sformatf("errors: %0d cut flits seen", end_b.cut_flits));
  endtask

  task automatic test_replay();
    corruption rule;
    start(2, 3, 800, 800);
    run(300);
    // a lost NAK, a replayed flit lost again, and a lost new flit
    rule = new(MATCH_SEQ, 1, 0, end_a.engine.next_seq + 3);
    rule.add_byte(10, 8'hFF);
    rule.add_byte(13, 8'hFF);
    a_to_b.add(rule);
    rule = new(MATCH_NAK_CHANGE, 1);
    rule.add_byte(100, 8'h01);
    rule.add_byte(103, 8'h01);
    b_to_a.add(rule);
    rule = new(MATCH_REPLAY, 1);
    rule.add_byte(4, 8'h01);
    rule.add_byte(7, 8'h02);
    a_to_b.add(rule);
    run(200);
    rule = new(MATCH_NEW, 1, 2);
    rule.add_byte(40, 8'h0F);
    rule.add_byte(43, 8'hF0);
    a_to_b.add(rule);
    end_b.engine.bogus_acks = 6;
    drain("replay", 20000);
    if (!a_to_b.rules_done() || !b_to_a.rules_done())
      fail("replay: a corruption never happened");
    if (end_b.engine.nak_events < 2)
      fail($sformatf("replay: %0d NAK events at B", end_b.engine.nak_events));
  endtask

  task automatic test_modes();
    corruption rule;
    start(2, 2, 2000, 2000);
    end_a.engine.window = 16;
    end_b.engine.window = 16;
    run(400);
    if (!end_a.engine.rx_bypass || !end_b.engine.rx_bypass)
      fail("modes: clean link not in bypass after a few windows");
    rule = new(MATCH_PAYLOAD, 3);
    rule.add_byte(20, 8'h04);
    a_to_b.add(rule);
    run(40);
    if (end_b.engine.rx_bypass || end_a.engine.rx_bypass)
      fail("modes: errors did not bring both ends back to FEC");
    end_a.engine.set_override(1);
    run(200);
    if (end_a.engine.rx_bypass || end_b.engine.rx_bypass)
      fail("modes: override to FEC not held");
    end_a.engine.set_override(2);
    run(200);
    if (!end_a.engine.rx_bypass || !end_b.engine.rx_bypass)
      fail("modes: override to bypass not reached");
    drain("modes", 20000);
  endtask

  // Bypass with a correctable error in every flit must fall back to FEC and deliver
  task automatic test_bypass_errors();
    corruption rule;
    int delivered_before;
    start(2, 2, 1500, 1500);
    end_a.engine.window = 16;
    end_b.engine.window = 16;
    run(300);
    if (!end_a.engine.rx_bypass || !end_b.engine.rx_bypass)
      fail("bypass errors: not in bypass delivered_before the errors");
    rule = new(MATCH_ANY, -1);
    rule.add_byte(77, 8'h10);
    a_to_b.add(rule);
    rule = new(MATCH_ANY, -1);
    rule.add_byte(200, 8'h03);
    b_to_a.add(rule);
    delivered_before = board_ab.delivered + board_ba.delivered;
    run(1000);
    if (board_ab.delivered + board_ba.delivered - delivered_before < 400)
      fail("bypass errors: the link stopped delivering");
    if (end_a.engine.rx_bypass || end_b.engine.rx_bypass)
      fail("bypass errors: still in bypass");
    drain("bypass errs", 20000);
  endtask

  task automatic test_reset_a();
    start(4, 4, 1500, 1500);
    run(1200);
    end_a.reset(32);
    board_ab.allow_loss();
    drain("reset A", 20000);
    if (end_b.engine.discard_events != 1 || end_a.engine.discard_events != 0)
      fail($sformatf("reset A: discards A %0d B %0d", end_a.engine.discard_events, end_b.engine.discard_events));
  endtask

  task automatic test_reset_b_far();
    start(120, 120, 1200, 1200);
    end_a.engine.replay_timeout = 2000;
    end_b.engine.replay_timeout = 2000;
    run(1500);
    end_b.reset(32);
    board_ba.allow_loss();
    drain("reset B far", 20000);
    if (end_a.engine.discard_events != 1 || end_b.engine.discard_events != 0)
      fail($sformatf("reset B far: discards A %0d B %0d", end_a.engine.discard_events, end_b.engine.discard_events));
  endtask

  // A reset again within one round trip of its link-up, while B still sends INIT_SEEN
  task automatic test_reset_a_twice();
    start(150, 150, 1200, 1200);
    end_a.engine.replay_timeout = 2000;
    end_b.engine.replay_timeout = 2000;
    run(1500);
    end_a.reset(32);
    board_ab.allow_loss();
    run_until_new_flit(end_a, 4000);
    if (end_b.engine.state != STATE_INIT_SEEN)
      fail("reset A twice: B not in INIT_SEEN when A sent its first PAYLOAD");
    end_a.reset(32);
    board_ab.allow_loss();
    drain("reset twice", 20000);
    if (end_b.engine.discard_events != 2 || end_a.engine.discard_events != 0)
      fail($sformatf("reset A twice: discards A %0d B %0d", end_a.engine.discard_events, end_b.engine.discard_events));
  endtask

  task automatic test_ring_full();
    int most = 0;
    start(700, 700, 1000, 300);
    end_a.engine.replay_timeout = 4000;
    end_b.engine.replay_timeout = 4000;
    for (int index = 0; index < 3000; index++) begin
      step();
      if (end_a.engine.unacked() > most)
        most = end_a.engine.unacked();
    end
    if (most != REPLAY_FLITS)
      fail($sformatf("ring full: at most %0d unacknowledged", most));
    drain("ring full", 40000);
  endtask

  initial begin
    fill_tables();
    test_codes();
    test_clean();
    test_errors();
    test_replay();
    test_modes();
    test_bypass_errors();
    test_reset_a();
    test_reset_b_far();
    test_reset_a_twice();
    test_ring_full();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
