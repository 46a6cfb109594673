--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -42,6 +42,7 @@
   input  logic        log_read_valid,
   input  logic [33:0] log_read_data,
   input  logic [31:0] log_count,
+  output logic        log_count_clear,
 
   // SETTINGS
   output logic [1:0]  cfg_override,
@@ -137,33 +138,58 @@
 
   assign discard_sum = {1'b0, init_discards} + 33'(count_discarded);
 
+  // A write to a counter's own address clears it by the reset term, which wins over an event in
+  // the same cycle
+  logic clear_corrected;
+  logic clear_failed;
+  logic clear_nak;
+  logic clear_replays;
+  logic clear_discards;
+  logic clear_accepted;
+
+  assign clear_corrected = register_write && cfg_address == ADDRESS_CORRECTED_FLITS;
+  assign clear_failed    = register_write && cfg_address == ADDRESS_FAILED_FLITS;
+  assign clear_nak       = register_write && cfg_address == ADDRESS_NAK_EVENTS;
+  assign clear_replays   = register_write && cfg_address == ADDRESS_REPLAYS;
+  assign clear_discards  = register_write && cfg_address == ADDRESS_INIT_DISCARDS;
+  assign log_count_clear = register_write && cfg_address == ADDRESS_LOG_COUNT;
+  assign clear_accepted  = register_write && cfg_address == ADDRESS_ACCEPTED_FLITS;
+
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || clear_corrected)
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
+    if (rst || clear_failed)
+      failed_flits <= '0;
+    else if (count_failed)
+      failed_flits <= saturating_increment(failed_flits);
+
+    if (rst || clear_nak)
+      nak_events <= '0;
+    else if (count_nak)
+      nak_events <= saturating_increment(nak_events);
+
+    if (rst || clear_replays)
+      replays <= '0;
+    else if (count_replay)
+      replays <= saturating_increment(replays);
+
+    if (rst || clear_accepted)
+      accepted_flits <= '0;
+    else if (count_accepted)
+      accepted_flits <= saturating_increment(accepted_flits);
+
+    if (rst || clear_discards)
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
 
+  // An entry written in the cycle of a clear goes to its old place and is not counted
   always_ff @(posedge clk) begin
-    if (rst)
+    if (rst | log_count_clear)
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
