--- a/model/chalcocite_fec_ref.sv
+++ b/model/chalcocite_fec_ref.sv
@@ -122,6 +122,13 @@
   logic [33:0] log_memory[512];
   int         log_count;
   int         log_writes;
+  logic [33:0] log_queue[$];         // entries still to be written, one an edge
+  longint     log_due[$];
+  int         counts_last[7];        // engine counts at the end of the last step
+  int         counts_shown[7];       // at the end of the step before, as the registers show them
+  int         counts_cleared[7];     // taken off by clears
+  int         clear_pending;         // counter cleared in the next step, or -1
+  bit         log_clear_pending;
   logic [1:0] mode_ctrl;
   logic [15:0] window_register;
   logic [15:0] fec_threshold_register;
@@ -153,6 +160,13 @@
     cfg_due.delete();
     rsp_valid_register = 0;
     log_count = 0;
+    log_queue.delete();
+    log_due.delete();
+    counts_last = '{default: 0};
+    counts_shown = '{default: 0};
+    counts_cleared = '{default: 0};
+    clear_pending = -1;
+    log_clear_pending = 0;
     mode_ctrl = 0;
     window_register = 1024;
     fec_threshold_register = 2;
@@ -169,6 +183,26 @@
     engine.replay_timeout = replay_timeout_register;
   endfunction
 
+  // COUNTERS AS THE REGISTERS SHOW THEM
+  // A counter register takes an event one edge after the verdict, so an access sees the counts of
+  // the step before. A clear acts in the next step and loses the events of the step before the write
+  // and of its own. Index 5 is LOG_COUNT, kept apart.
+  function automatic int engine_count(int index);
+    case (index)
+      0: return engine.corrected_flits;
+      1: return engine.failed_flits;
+      2: return engine.nak_events;
+      3: return engine.replays;
+      4: return engine.init_discards;
+      6: return engine.accepted_flits;
+      default: return 0;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] shown_count(int index);
+    return 32'(counts_shown[index] - counts_cleared[index]);
+  endfunction
+
   function automatic logic [31:0] read_register(int address);
     case (address)
       8'h00: return {30'd0, mode_ctrl};
@@ -178,13 +212,13 @@
       8'h04: return {16'd0, replay_timeout_register};
       8'h10: return {16'd0, 8'(engine.unacked()), engine.unacked() >= REPLAY_FLITS, engine.announcing,
                      engine.armed, engine.far_vote, engine.local_vote(), engine.rx_bypass, 2'(engine.state)};
-      8'h11: return engine.corrected_flits;
-      8'h12: return engine.failed_flits;
-      8'h13: return engine.nak_events;
-      8'h14: return engine.replays;
-      8'h15: return engine.init_discards;
+      8'h11: return shown_count(0);
+      8'h12: return shown_count(1);
+      8'h13: return shown_count(2);
+      8'h14: return shown_count(3);
+      8'h15: return shown_count(4);
       8'h16: return log_count;
-      8'h17: return engine.accepted_flits;
+      8'h17: return shown_count(6);
       default: return 0;
     endcase
   endfunction
@@ -196,20 +230,22 @@
       8'h02: fec_threshold_register = value[15:0];
       8'h03: bypass_threshold_register = value[15:0];
       8'h04: replay_timeout_register = value[15:0];
+      8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h17: clear_pending = address - 8'h11;
       default: ;
     endcase
     apply_registers();
   endfunction
 
-  // One received flit at its verdict, with the error log
+  // One received flit at its verdict, with its error log entries on the edges that follow
   function automatic void verdict(flit_t flit);
     if (!engine.rx_bypass) begin
       decode_t result = decode(flit);
+      int      entries = 0;
       for (int codeword = 0; codeword < 3; codeword++)
         if (result.outcome[codeword] != CW_CLEAN) begin
-          log_memory[log_count % 512] = log_entry(result, codeword, get_header(result.corrected).seq);
-          log_count++;
-          log_writes++;
+          log_queue.push_back(log_entry(result, codeword, get_header(result.corrected).seq));
+          log_due.push_back(edge_count + 1 + entries);
+          entries++;
         end
     end
     engine.buffer_halt = fclk_side_reset;
@@ -221,8 +257,14 @@
   endfunction
 
   function automatic void lclk_step();
+    bit log_clear;
     edge_count++;
-    log_writes = 0;
+    counts_shown = counts_last;
+    foreach (counts_last[index])
+      counts_last[index] = engine_count(index);
+    if (clear_pending >= 0)
+      counts_cleared[clear_pending] = counts_last[clear_pending];
+    clear_pending = -1;
 
     // T0 picks the flit, and the port shows its beat 0 two cycles later
     if (edge_count % 4 == 0) begin
@@ -281,12 +323,18 @@
     ready_register = unit_beats != 0 || engine.tx_units.size() < 2;
 
     // configuration responses
+    // A write answers a setting after the write and a counter before its clear
     rsp_valid_register = 0;
+    log_clear = 0;
+    log_writes = log_due.size() > 0 && log_due[0] == edge_count;
     if (cfg_due.size() > 0 && edge_count >= cfg_due[0] && !(cfg_op[0] == 3 && log_writes > 0)) begin
       case (cfg_op[0])
         1: begin
-          write_register(cfg_address[0], cfg_data[0]);
           rsp_data_register = {32'd0, read_register(cfg_address[0])};
+          write_register(cfg_address[0], cfg_data[0]);
+          if (cfg_address[0] < 8'h11 || cfg_address[0] > 8'h17)
+            rsp_data_register = {32'd0, read_register(cfg_address[0])};
+          log_clear = cfg_address[0] == 8'h16;
         end
         2: rsp_data_register = {32'd0, read_register(cfg_address[0])};
         default: rsp_data_register = {30'd0, log_memory[cfg_index[0]]};
@@ -299,6 +347,16 @@
       void'(cfg_due.pop_front());
     end
     cfg_ready_register = cfg_due.size() == 0;
+
+    // Entries written at a clear's edge and the next go to their old places and are not counted
+    if (log_writes > 0) begin
+      log_memory[log_count % 512] = log_queue.pop_front();
+      void'(log_due.pop_front());
+      log_count++;
+    end
+    if (log_clear_pending)
+      log_count = 0;
+    log_clear_pending = log_clear;
   endfunction
 
   always @(posedge lclk) begin
