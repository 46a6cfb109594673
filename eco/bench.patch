--- a/tb/chalcocite_fec_tb.sv
+++ b/tb/chalcocite_fec_tb.sv
@@ -202,6 +202,8 @@
   bit           cfg_cancelled[int];
   int           cfg_next_tag;
   int           cfg_responses;
+  int           cfg_taken_tag;        // last request taken, and the lclk edge that took its beat
+  longint       cfg_taken_edge;
 
   bit     traffic_to_far;             // offer units at the ingress
   int     unit_next;                  // id of the unit being offered
@@ -417,6 +419,8 @@
       if (in_reset)
         fail("configuration beat taken while lrst_n is low");
       request.taken_cycle = cycle - 1;
+      cfg_taken_tag = request.tag;
+      cfg_taken_edge = cycle;
       if (request.op != OP_NONE)
         cfg_outstanding.push_back(request);
       else
@@ -1575,7 +1579,7 @@
   // codewords of a flit take different values.
   task automatic sweep_positions(logic [7:0] values[$], bit read_log, string what);
     corruption rules[$];
-    corruption rule;
+    corruption rule = null;          // set on every call, since the simulator can keep an automatic handle
     for (int round = 0; round < values.size(); round++) begin
       rules.delete();
       for (int position = 0; position < 86; position++) begin
@@ -1625,7 +1629,7 @@
   task automatic test_errors();
     int skip = 20;
     int patterns[$] = '{40, 100, 200, 0, 1, 2, 3, 4, 5, 242, 245, 249, 250, 251, 252, 253, 254, 255};
-    corruption rule;
+    corruption rule = null;          // set on every call, since the simulator can keep an automatic handle
     logic [31:0] replays;
     predict_on = 1;
     shadow_on = 1;
@@ -1727,7 +1731,7 @@
 
   task automatic test_replay();
     int bank_edges[6] = '{63, 64, 127, 128, 191, 192};
-    corruption rule;
+    corruption rule = null;          // set on every call, since the simulator can keep an automatic handle
     logic [31:0] replays;
     predict_on = 1;
     shadow_on = 1;
@@ -2228,6 +2232,394 @@
     drain("config");
     check_counters("config");
     check_error_log("config");
+    counter_clears("config");
+  endtask
+
+  // COUNTER CLEARS
+  // A write to a counter's own address clears it two edges after the edge that takes its beat, and
+  // answers with the count up to the edge that took it. Counts at the two edges after that one are
+  // lost. A flit counts four edges after the edge that takes its last beat at phy_rx_data, and writes
+  // its log entries from that edge on, one an edge.
+  localparam int COUNT_EDGES = 4;
+
+  localparam int EVENT_CORRECTED = 0;         // one corrected codeword: CORRECTED_FLITS, one log entry
+  localparam int EVENT_LOGGED    = 1;         // all three codewords corrected: three log entries
+  localparam int EVENT_FAILED    = 2;         // an uncorrectable codeword: FAILED_FLITS and NAK_EVENTS
+  localparam int EVENT_ACCEPTED  = 3;         // one far-end unit: ACCEPTED_FLITS
+  localparam int EVENT_REPLAY    = 4;         // a block flit failed at the far end, whose NAK starts a replay
+  localparam int EVENT_DISCARD   = 5;         // a far-end reset, whose INIT discards the unacknowledged flits
+
+  localparam int COUNTER_ADDRESSES[7] = '{REG_CORRECTED_FLITS, REG_FAILED_FLITS, REG_NAK_EVENTS, REG_REPLAYS,
+                                         REG_INIT_DISCARDS, REG_LOG_COUNT, REG_ACCEPTED_FLITS};
+  localparam string COUNTER_NAMES[7] = '{"CORRECTED_FLITS", "FAILED_FLITS", "NAK_EVENTS", "REPLAYS",
+                                        "INIT_DISCARDS", "LOG_COUNT", "ACCEPTED_FLITS"};
+
+  // Offers a register access whose beat the block must take at the given lclk edge. Beats are queued
+  // at falling edges, two edges ahead, so the ingress must be idle.
+  task automatic timed_access(int op, int address, logic [31:0] data, longint edge_wanted,
+                              output logic [63:0] result, input string what);
+    cfg_request_t request;
+    int tag = cfg_next_tag++;
+    while (cycle < edge_wanted - 2)
+      @(negedge lclk);
+    if (cycle != edge_wanted - 2 || cfg_waiting.size() != 0 || cfg_outstanding.size() != 0 || unit_beat != 0)
+      fail($sformatf("%s: access for lclk edge %0d planned too late or behind another", what, edge_wanted));
+    request.op = op;
+    request.address = address;
+    request.index = 0;
+    request.data = data;
+    request.tag = tag;
+    request.taken_cycle = 0;
+    cfg_waiting.push_back(request);
+    while (!cfg_result.exists(tag) && !cfg_cancelled.exists(tag))
+      @(posedge lclk);
+    result = cfg_result.exists(tag) ? cfg_result[tag] : '1;
+    cfg_result.delete(tag);
+    if (cfg_taken_tag != tag || cfg_taken_edge != edge_wanted)
+      fail($sformatf("%s: beat taken at lclk edge %0d, planned for %0d", what, cfg_taken_edge, edge_wanted));
+  endtask
+
+  // Clears a counter on a quiet link and checks the answer and the value left
+  task automatic clear_quiet(int address, logic [31:0] expected, string what);
+    logic [63:0] result;
+    cfg_access(OP_WRITE, address, 0, $urandom, result);
+    if (result !== {32'd0, expected})
+      fail($sformatf("%s: clear of 0x%02h answers %h, expected %h", what, address, result, expected));
+    expect_register(address, '1, 0, {what, " after the clear"});
+  endtask
+
+  function automatic corruption all_codewords(int count);
+    corruption rule = new(MATCH_ANY, count);
+    rule.add_byte(100, 8'h01);
+    rule.add_byte(101, 8'h02);
+    rule.add_byte(102, 8'h04);
+    return rule;
+  endfunction
+
+  // Waits at falling edges until the log prediction holds the given number of entries, and gives
+  // the edge that took the last beat of the flit of the last one
+  task automatic wait_logged(int entries, output longint last_edge, input string what);
+    for (int index = 0; index < 400 && predicted_log.size() < entries; index++)
+      @(negedge lclk);
+    if (predicted_log.size() < entries) begin
+      fail($sformatf("%s: damaged flit never reached phy_rx", what));
+      last_edge = -1000;
+    end else begin
+      last_edge = predicted_log_cycle[entries - 1] + 1;
+    end
+  endtask
+
+  // Starts one event toward the block and gives the edge that will take the last beat of the flit that
+  // counts it, and the amount counted. A flit is seen as it enters the channel to the block, which
+  // holds it for down.delay cycles, so a clear can be placed up to the flit's last beat.
+  task automatic counted_flit(int kind, output longint last_edge, output int amount, input string what);
+    corruption rule = null;          // set on every call, since the simulator can keep an automatic handle
+    longint    nak_end = nak_wait;
+    amount = 1;
+    last_edge = -1000;
+    case (kind)
+      EVENT_CORRECTED: rule = correctable(MATCH_ANY, 40, 8'h10);
+      EVENT_LOGGED: begin
+        rule = all_codewords(1);
+        amount = 3;
+      end
+      EVENT_FAILED:   rule = uncorrectable(MATCH_ANY);
+      EVENT_ACCEPTED: rule = new(MATCH_NEW, 1);       // marks the unit's flit and leaves it intact
+      EVENT_REPLAY: begin
+        up.add(uncorrectable(MATCH_ANY));
+        for (int index = 0; index < 400 && nak_wait == nak_end; index++)
+          @(negedge lclk);
+        if (nak_wait != nak_end)
+          last_edge = nak_wait + 1;
+      end
+      default: ;
+    endcase
+    if (rule != null) begin
+      down.add(rule);
+      if (kind == EVENT_ACCEPTED)
+        far.engine.tx_units.push_back(make_unit(TO_NEAR, far_units_offered++));
+      for (int index = 0; index < 400 && rule.count != 0; index++)
+        @(negedge lclk);
+      if (rule.count == 0)
+        last_edge = cycle + down.delay + 4;
+    end
+    if (last_edge < 0)
+      fail($sformatf("%s: no flit counted", what));
+  endtask
+
+  // Checks that the block took the flit's last beat at the edge that counted_flit gave
+  task automatic check_landed(int kind, int entries, longint payload_end, longint last_edge, string what);
+    longint seen = last_edge;
+    case (kind)
+      EVENT_CORRECTED, EVENT_FAILED: wait_logged(entries + 1, seen, what);
+      EVENT_LOGGED: wait_logged(entries + 3, seen, what);
+      EVENT_ACCEPTED: begin
+        seen = -1000;
+        for (int index = 0; index < 400 && last_payload_end == payload_end; index++)
+          @(negedge lclk);
+        if (last_payload_end != payload_end)
+          seen = last_payload_end + 1;
+      end
+      default: ;
+    endcase
+    if (seen != last_edge)
+      fail($sformatf("%s: flit's last beat taken at lclk edge %0d, expected %0d", what, seen, last_edge));
+  endtask
+
+  // Meets one counted flit with a clear whose beat is taken at an offset from the edge that takes the
+  // flit's last beat. The count is in the answer if made by the edge that took the beat, lost if made
+  // at either of the next two edges, and in the counter after the clear if made later. In bypass a
+  // flit counts an edge earlier.
+  task automatic clear_across_flit(int counter, int kind, int offset, int count_edges, string what);
+    int          address = COUNTER_ADDRESSES[counter];
+    string       name = $sformatf("%s %s offset %0d", what, COUNTER_NAMES[counter], offset);
+    logic [31:0] previous;
+    logic [31:0] after;
+    logic [63:0] result;
+    longint      last_edge;
+    longint      write_edge;
+    longint      clear_edge;
+    int          amount;
+    int          first = predicted_log.size();
+    longint      payload_end = last_payload_end;
+    int          answer_count = 0;
+    int          after_count = 0;
+    log_entry_t  expected[int];
+    cfg_read(address, previous);
+    counted_flit(kind, last_edge, amount, name);
+    if (last_edge < 0)
+      return;
+    write_edge = last_edge + offset;
+    clear_edge = write_edge + 2;
+    timed_access(OP_WRITE, address, $urandom, write_edge, result, name);
+    check_landed(kind, first, payload_end, last_edge, name);
+
+    // entries of the flit one an edge, those up to the clear's edge kept at their old places
+    for (int entry = 0; entry < (counter == 5 ? amount : 1); entry++) begin
+      longint count_edge = last_edge + count_edges + entry;
+      int     weight = counter == 5 ? 1 : amount;
+      if (count_edge <= write_edge)
+        answer_count += weight;
+      else if (count_edge > clear_edge)
+        after_count += weight;
+      if (counter == 5)
+        expected[count_edge <= clear_edge ? (int'(previous) + entry) % 512 : after_count - 1] = predicted_log[first + entry];
+    end
+    if (result !== {32'd0, previous + 32'(answer_count)})
+      fail($sformatf("%s: clear answers %h, expected %h", name, result, previous + 32'(answer_count)));
+    wait_cycles(60);
+    cfg_read(address, after);
+    if (after !== 32'(after_count))
+      fail($sformatf("%s: reads %0d after the clear, expected %0d", name, after, after_count));
+    foreach (expected[index]) begin
+      log_entry_t entry;
+      log_read(index, entry);
+      if (entry !== expected[index])
+        fail($sformatf("%s: log entry %0d is %h, expected %h", name, index, entry, expected[index]));
+    end
+    wait_cycles(60);
+  endtask
+
+  // The far end resets while the block holds unacknowledged flits, and INIT_DISCARDS is cleared at
+  // an offset from the INIT flit that discards them
+  task automatic clear_across_discard(int offset, string what);
+    string       name = $sformatf("%s INIT_DISCARDS offset %0d", what, offset);
+    logic [31:0] previous;
+    logic [31:0] after;
+    logic [63:0] result;
+    int          amount;
+    int          units_before = units_taken;
+    longint      last_edge = -1000;
+    longint      write_edge;
+    longint      clear_edge;
+    int          answer_count;
+    int          after_count;
+    cfg_read(REG_INIT_DISCARDS, previous);
+    far.engine.ack_hold = 1;
+    traffic_to_far = 1;
+    while (units_taken < units_before + 2 + offset)
+      @(posedge lclk);
+    traffic_to_far = 0;
+    wait_cycles(40);
+    near_heard_new_init = 0;
+    fork
+      reset_far_end(name, amount);
+      begin
+        for (int index = 0; index < 400 && !near_heard_new_init; index++)
+          @(negedge lclk);
+        if (near_heard_new_init) begin
+          last_edge = cycle + 1;
+          timed_access(OP_WRITE, REG_INIT_DISCARDS, $urandom, last_edge + offset, result, name);
+        end
+      end
+    join
+    far.engine.ack_hold = 0;
+    wait_link_up(name);
+    if (last_edge < 0) begin
+      fail($sformatf("%s: no INIT reached the block", name));
+      return;
+    end
+    write_edge = last_edge + offset;
+    clear_edge = write_edge + 2;
+    answer_count = last_edge + COUNT_EDGES <= write_edge ? amount : 0;
+    after_count = last_edge + COUNT_EDGES > clear_edge ? amount : 0;
+    if (amount == 0)
+      fail($sformatf("%s: nothing unacknowledged at the discard", name));
+    if (result !== {32'd0, previous + 32'(answer_count)})
+      fail($sformatf("%s: clear answers %h, expected %h", name, result, previous + 32'(answer_count)));
+    cfg_read(REG_INIT_DISCARDS, after);
+    if (after !== 32'(after_count))
+      fail($sformatf("%s: reads %0d after the clear, expected %0d", name, after, after_count));
+    wait_cycles(100);
+  endtask
+
+  // Eight flits with every codeword corrected write the log on every edge but one of four. LOG_COUNT
+  // is cleared by a write taken at the edge of the third flit's first entry, which loses the other
+  // two, and CORRECTED_FLITS at the edge at which the sixth flit counts.
+  task automatic clear_in_log_burst(string what);
+    logic [31:0] log_before;
+    logic [31:0] corrected_before;
+    logic [63:0] log_result;
+    logic [63:0] corrected_result;
+    longint      last_edge;
+    longint      log_write_edge;
+    longint      corrected_write_edge;
+    int          first = predicted_log.size();
+    int          kept = 0;
+    int          restarted = 0;
+    int          corrected_answer = 0;
+    int          corrected_after = 0;
+    log_entry_t  expected[int];
+    logic [31:0] value;
+    cfg_read(REG_LOG_COUNT, log_before);
+    cfg_read(REG_CORRECTED_FLITS, corrected_before);
+    down.add(all_codewords(8));
+    wait_logged(first + 9, last_edge, what);
+    log_write_edge = last_edge + COUNT_EDGES;
+    timed_access(OP_WRITE, REG_LOG_COUNT, $urandom, log_write_edge, log_result, {what, " LOG_COUNT"});
+    wait_logged(first + 18, last_edge, what);
+    corrected_write_edge = last_edge + COUNT_EDGES - 2;
+    timed_access(OP_WRITE, REG_CORRECTED_FLITS, $urandom, corrected_write_edge, corrected_result,
+                 {what, " CORRECTED_FLITS"});
+    wait_logged(first + 24, last_edge, what);
+    wait_cycles(60);
+
+    // entries in the order written, three a flit on consecutive edges
+    for (int entry = 0; entry < 24; entry++) begin
+      longint write_edge = predicted_log_cycle[first + entry] + 1 + COUNT_EDGES + entry % 3;
+      if (write_edge <= log_write_edge + 2) begin
+        expected[(int'(log_before) + entry) % 512] = predicted_log[first + entry];
+        kept += write_edge <= log_write_edge;
+      end else begin
+        expected[restarted++] = predicted_log[first + entry];
+      end
+      if (entry % 3 == 0 && write_edge <= corrected_write_edge)
+        corrected_answer++;
+      else if (entry % 3 == 0 && write_edge > corrected_write_edge + 2)
+        corrected_after++;
+    end
+    if (kept != 7 || restarted != 15 || corrected_answer != 5 || corrected_after != 2)
+      fail($sformatf("%s: clears met the burst at other edges than planned (%0d %0d %0d %0d)", what, kept,
+                     restarted, corrected_answer, corrected_after));
+    if (log_result !== {32'd0, log_before + 32'(kept)})
+      fail($sformatf("%s: LOG_COUNT clear answers %h, expected %h", what, log_result, log_before + 32'(kept)));
+    if (corrected_result !== {32'd0, corrected_before + 32'(corrected_answer)})
+      fail($sformatf("%s: CORRECTED_FLITS clear answers %h, expected %h", what, corrected_result,
+                     corrected_before + 32'(corrected_answer)));
+    expect_register(REG_LOG_COUNT, '1, restarted, {what, " LOG_COUNT after the burst"});
+    expect_register(REG_CORRECTED_FLITS, '1, corrected_after, {what, " CORRECTED_FLITS after the burst"});
+    foreach (expected[index]) begin
+      log_entry_t entry;
+      log_read(index, entry);
+      if (entry !== expected[index])
+        fail($sformatf("%s: log entry %0d is %h, expected %h", what, index, entry, expected[index]));
+    end
+  endtask
+
+  // Every write to another address, every read and a log read with a counter's address leave the
+  // counters as they are. Settings are written with the values that they hold.
+  task automatic other_writes_keep_counters(string what);
+    int          others[$] = '{REG_STATUS, 8'h05, 8'h0F, 8'h18, 8'h1F, 8'h20, 8'h80, 8'hFF};
+    int          settings[5] = '{REG_MODE_CTRL, REG_WINDOW, REG_FEC_THRESHOLD, REG_BYPASS_THRESHOLD,
+                                 REG_REPLAY_TIMEOUT};
+    logic [31:0] held[7];
+    logic [31:0] value;
+    logic [63:0] result;
+    foreach (COUNTER_ADDRESSES[counter]) begin
+      cfg_read(COUNTER_ADDRESSES[counter], held[counter]);
+      if (held[counter] == 0)
+        fail($sformatf("%s: %s is 0 before the other writes", what, COUNTER_NAMES[counter]));
+      for (int bit_index = 0; bit_index < 8; bit_index++) begin
+        int neighbour = COUNTER_ADDRESSES[counter] ^ (1 << bit_index);
+        if (!(neighbour inside {COUNTER_ADDRESSES}) && !(neighbour inside {others}) &&
+            !(neighbour inside {settings}))
+          others.push_back(neighbour);
+      end
+    end
+    foreach (settings[index]) begin
+      cfg_read(settings[index], value);
+      cfg_write(settings[index], value);
+    end
+    foreach (others[index])
+      cfg_write(others[index], $urandom);
+    foreach (COUNTER_ADDRESSES[counter]) begin
+      log_entry_t entry;
+      cfg_access(OP_NONE, COUNTER_ADDRESSES[counter], 0, $urandom, result);
+      cfg_access(OP_LOG, COUNTER_ADDRESSES[counter], $urandom_range(511), $urandom, result);
+      cfg_read(COUNTER_ADDRESSES[counter], value);
+    end
+    foreach (COUNTER_ADDRESSES[counter])
+      expect_register(COUNTER_ADDRESSES[counter], '1, held[counter],
+                      $sformatf("%s: %s after writes to %0d other addresses", what, COUNTER_NAMES[counter],
+                                others.size() + 5));
+  endtask
+
+  // Clears of every counter on a quiet link and during events, each counter swept across one event
+  task automatic counter_clears(string what);
+    int events[7] = '{EVENT_CORRECTED, EVENT_FAILED, EVENT_FAILED, EVENT_REPLAY, EVENT_DISCARD, EVENT_LOGGED,
+                      EVENT_ACCEPTED};
+    logic [31:0] replays;
+    traffic_to_far = 0;
+    far_supply_on = 0;
+    wait_cycles(100);
+
+    clear_in_log_burst({what, " burst"});
+    cfg_read(REG_REPLAYS, replays);
+    if (replays == 0)
+      fail($sformatf("%s: no replay counted before the clears", what));
+    clear_quiet(REG_FAILED_FLITS, predicted_failed, {what, " FAILED_FLITS"});
+    clear_quiet(REG_NAK_EVENTS, dut_nak_events_seen, {what, " NAK_EVENTS"});
+    clear_quiet(REG_REPLAYS, replays, {what, " REPLAYS"});
+    clear_quiet(REG_INIT_DISCARDS, 0, {what, " INIT_DISCARDS"});
+    clear_quiet(REG_ACCEPTED_FLITS, board_near.delivered, {what, " ACCEPTED_FLITS"});
+
+    // each counter swept from a clear after its count to one before it, so the last offset leaves the
+    // count in the counter
+    foreach (events[counter]) begin
+      int most = counter == 5 ? 7 : 5;
+      if (events[counter] == EVENT_DISCARD) begin
+        for (int offset = 4; offset >= 1; offset--)
+          clear_across_discard(offset, what);
+      end else begin
+        for (int offset = most; offset >= 1; offset--)
+          clear_across_flit(counter, events[counter], offset, COUNT_EDGES, what);
+      end
+    end
+
+    // a failed and an accepted flit in bypass, where the block writes no log entry. Bypass starts
+    // at an announced sequence, so payload flows until both receivers are there.
+    force_mode(2);
+    traffic_to_far = 1;
+    far_supply_on = 1;
+    wait_both_receivers(1, 3000, {what, " bypass"});
+    drain({what, " bypass"});
+    for (int offset = 4; offset >= 0; offset--)
+      clear_across_flit(1, EVENT_FAILED, offset, COUNT_EDGES - 1, {what, " bypass"});
+    for (int offset = 4; offset >= 0; offset--)
+      clear_across_flit(6, EVENT_ACCEPTED, offset, COUNT_EDGES - 1, {what, " bypass"});
+
+    other_writes_keep_counters(what);
+    drain({what, " counter clears"});
   endtask
 
   // Waits until the far end has paused after the given number of flits received since the reset
