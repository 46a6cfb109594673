--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -42,6 +42,7 @@
   input  logic        log_read_valid,
   input  logic [33:0] log_read_data,
   input  logic [31:0] log_count,
+  output logic        log_count_clear,
 
   // SETTINGS
   output logic [1:0]  cfg_override,
@@ -137,33 +138,60 @@
 
   assign discard_sum = {1'b0, init_discards} + 33'(count_discarded);
 
+  // CLEAR ON WRITE
+  // A write to a counter's own address is registered and clears the counter one edge later by its
+  // reset term, which wins over an event. The command decode is too slow to reach the reset cones in
+  // the write's own cycle. clear_pending has no reset, because no write is taken during rst and rst
+  // holds the counters until the register has emptied.
+  logic [6:0] clear_pending;            // corrected, failed, nak, replays, discards, log count, accepted
+
   always_ff @(posedge clk) begin
-    if (rst) begin
+    clear_pending[0] <= register_write && cfg_address == ADDRESS_CORRECTED_FLITS;
+    clear_pending[1] <= register_write && cfg_address == ADDRESS_FAILED_FLITS;
+    clear_pending[2] <= register_write && cfg_address == ADDRESS_NAK_EVENTS;
+    clear_pending[3] <= register_write && cfg_address == ADDRESS_REPLAYS;
+    clear_pending[4] <= register_write && cfg_address == ADDRESS_INIT_DISCARDS;
+    clear_pending[5] <= register_write && cfg_address == ADDRESS_LOG_COUNT;
+    clear_pending[6] <= register_write && cfg_address == ADDRESS_ACCEPTED_FLITS;
+  end
+
+  assign log_count_clear = clear_pending[5];
+
+  always_ff @(posedge clk) begin
+    if (rst || clear_pending[0])
       corrected_flits <= '0;
-      failed_flits    <= '0;
-      nak_events      <= '0;
-      replays         <= '0;
-      init_discards   <= '0;
-      accepted_flits  <= '0;
-    end else begin
-      if (count_corrected)
-        corrected_flits <= saturating_increment(corrected_flits);
-      if (count_failed)
-        failed_flits <= saturating_increment(failed_flits);
-      if (count_nak)
-        nak_events <= saturating_increment(nak_events);
-      if (count_replay)
-        replays <= saturating_increment(replays);
-      if (count_accepted)
-        accepted_flits <= saturating_increment(accepted_flits);
-      if (link_discard)
-        init_discards <= discard_sum[32] ? '1 : discard_sum[31:0];
-    end
+    else if (count_corrected)
+      corrected_flits <= saturating_increment(corrected_flits);
+
+    if (rst || clear_pending[1])
+      failed_flits <= '0;
+    else if (count_failed)
+      failed_flits <= saturating_increment(failed_flits);
+
+    if (rst || clear_pending[2])
+      nak_events <= '0;
+    else if (count_nak)
+      nak_events <= saturating_increment(nak_events);
+
+    if (rst || clear_pending[3])
+      replays <= '0;
+    else if (count_replay)
+      replays <= saturating_increment(replays);
+
+    if (rst || clear_pending[6])
+      accepted_flits <= '0;
+    else if (count_accepted)
+      accepted_flits <= saturating_increment(accepted_flits);
+
+    if (rst || clear_pending[4])
+      init_discards <= '0;
+    else if (link_discard)
+      init_discards <= discard_sum[32] ? '1 : discard_sum[31:0];
   end
 
   // READ VALUE
-  // A read or write answers with the register's value after the operation, so the settings are
-  // read from their next state.
+  // A setting answers with its value after the operation, so it is read from its next state. A
+  // counter answers with its value before a clear.
   logic [31:0] status;
   logic [31:0] register_value;
 
--- a/rtl/err_monitor.sv
+++ b/rtl/err_monitor.sv
@@ -35,7 +35,8 @@
   output logic        log_read_grant,
   output logic        log_read_valid,
   output logic [33:0] log_read_data,
-  output logic [31:0] log_count
+  output logic [31:0] log_count,
+  input  logic        log_count_clear
 );
 
   // FLIT EVENTS
@@ -120,8 +121,9 @@
         log_entry = {decoded_sequence, error_index[8*c +: 8], syndrome_s1[8*c +: 8], syndrome_s0[8*c +: 8]};
   end
 
+  // Entries written in the two cycles of a clear go to their old places and are not counted
   always_ff @(posedge clk) begin
-    if (rst)
+    if (rst || log_count_clear)
       log_count <= '0;
     else if (log_write & ~(&log_count))
       log_count <= log_count + 32'd1;
--- a/rtl/chalcocite_fec.sv
+++ b/rtl/chalcocite_fec.sv
@@ -97,6 +97,7 @@
   logic        log_read_valid;
   logic [33:0] log_read_data;
   logic [31:0] log_count;
+  logic        log_count_clear;
   logic [1:0]  cfg_override;
   logic [15:0] cfg_window;
   logic [15:0] cfg_fec_threshold;
@@ -238,7 +239,8 @@
     .log_read_grant      (log_read_grant),
     .log_read_valid      (log_read_valid),
     .log_read_data       (log_read_data),
-    .log_count           (log_count)
+    .log_count           (log_count),
+    .log_count_clear     (log_count_clear)
   );
 
   // RECEIVE BUFFER AND FABRIC EGRESS
@@ -362,6 +364,7 @@
     .log_read_valid      (log_read_valid),
     .log_read_data       (log_read_data),
     .log_count           (log_count),
+    .log_count_clear     (log_count_clear),
     .cfg_override        (cfg_override),
     .cfg_window          (cfg_window),
     .cfg_fec_threshold   (cfg_fec_threshold),
