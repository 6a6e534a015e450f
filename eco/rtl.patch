diff -ru a/rtl/rsd_registers.sv b/rtl/rsd_registers.sv
--- a/rtl/rsd_registers.sv
+++ b/rtl/rsd_registers.sv
@@ -22,7 +22,8 @@
   input  logic        cw_fail,
   input  logic [5:0]  cw_count,
   input  logic [11:0] busy_max,
-  output logic        busy_clear
+  output logic        busy_clear,
+  output logic        busy_restart
 );
 
   // ==========================================================================
@@ -199,6 +200,9 @@
   logic        clear_corrected;
   logic        clear_failures;
   logic        clear_interval;
+  logic        read_corrected;
+  logic        read_failures;
+  logic        read_interval;
   logic [31:0] corrected_q;
   logic [31:0] failures_q;
   logic [32:0] corrected_sum;
@@ -215,6 +219,12 @@
   assign clear_failures  = serve & op_write_q & (op_select_q == SELECT_FAILURES);
   assign clear_interval  = serve & op_write_q & (op_select_q == SELECT_DECODE_INTERVAL);
 
+  // A read restarts its counter in the serve cycle, the cycle that takes the
+  // snapshot below, so that each event falls in exactly one read period.
+  assign read_corrected = serve & ~op_write_q & (op_select_q == SELECT_CORRECTED);
+  assign read_failures  = serve & ~op_write_q & (op_select_q == SELECT_FAILURES);
+  assign read_interval  = serve & ~op_write_q & (op_select_q == SELECT_DECODE_INTERVAL);
+
   always_ff @(posedge clk_core) begin
     if (rst_core) begin
       armed_q       <= 1'b0;
@@ -243,13 +253,16 @@
     end
   end
 
-  // Saturating counters, a clear wins over an increment
+  // Saturating counters. A clear wins over an increment. A read restarts the
+  // count with the increment of its serve cycle, which the snapshot leaves out.
   assign corrected_sum = {1'b0, corrected_q} + {27'd0, cw_count};
   assign failures_sum  = {1'b0, failures_q} + 33'd1;
 
   always_ff @(posedge clk_core) begin
     if (rst_core || clear_corrected) begin
       corrected_q <= 32'd0;
+    end else if (read_corrected) begin
+      corrected_q <= cw_out ? {26'd0, cw_count} : 32'd0;
     end else if (cw_out) begin
       corrected_q <= corrected_sum[32] ? 32'hFFFF_FFFF : corrected_sum[31:0];
     end
@@ -258,6 +271,8 @@
   always_ff @(posedge clk_core) begin
     if (rst_core || clear_failures) begin
       failures_q <= 32'd0;
+    end else if (read_failures) begin
+      failures_q <= {31'd0, cw_out & cw_fail};
     end else if (cw_out && cw_fail) begin
       failures_q <= failures_sum[32] ? 32'hFFFF_FFFF : failures_sum[31:0];
     end
@@ -286,4 +301,7 @@
 
   assign busy_clear = busy_clear_q;
 
+  // DECODE_INTERVAL restart, in the serve cycle of its read
+  assign busy_restart = read_interval;
+
 endmodule
diff -ru a/rtl/rsd_sequencer.sv b/rtl/rsd_sequencer.sv
--- a/rtl/rsd_sequencer.sv
+++ b/rtl/rsd_sequencer.sv
@@ -15,6 +15,7 @@
   input  logic        s2_done,
   input  logic        s3_done,
   input  logic        busy_clear,
+  input  logic        busy_restart,
 
   output logic        s1_start,
   output logic [2:0]  s1_buf,
@@ -222,7 +223,9 @@
 
   // The busy times are merged into the maximum over three more cycles, one
   // compare per cycle. A clear empties the whole merge pipeline, so a done in
-  // the cycle of a clear is dropped.
+  // the cycle of a clear is dropped. A read restarts only the maximum: the
+  // busy time merged in the read's serve cycle starts the new period, and the
+  // times still in the merge pipeline follow into it.
   logic [11:0] s1_busy_q;
   logic [11:0] s2_busy_q;
   logic [11:0] s3_busy_q;
@@ -247,7 +250,11 @@
       pair_q     <= (s1_busy_q > s2_busy_q) ? s1_busy_q : s2_busy_q;
       third_q    <= s3_busy_q;
       merged_q   <= (pair_q > third_q) ? pair_q : third_q;
-      busy_max_q <= (merged_q > busy_max_q) ? merged_q : busy_max_q;
+      if (busy_restart) begin
+        busy_max_q <= merged_q;
+      end else begin
+        busy_max_q <= (merged_q > busy_max_q) ? merged_q : busy_max_q;
+      end
     end
   end
 
diff -ru a/rtl/sabang_rsd.sv b/rtl/sabang_rsd.sv
--- a/rtl/sabang_rsd.sv
+++ b/rtl/sabang_rsd.sv
@@ -61,6 +61,7 @@
   logic               spacing_error;
   logic [11:0]        busy_max;
   logic               busy_clear;
+  logic               busy_restart;
 
   // Arrival
   logic               cw_done;
@@ -202,6 +203,7 @@
     .s2_done    (s2_done),
     .s3_done    (s3_done),
     .busy_clear (busy_clear),
+    .busy_restart (busy_restart),
     .s1_start   (s1_start),
     .s1_buf     (s1_buf),
     .s1_half    (s1_half),
@@ -367,7 +369,8 @@
     .cw_fail       (cw_fail),
     .cw_count      (cw_count),
     .busy_max      (busy_max),
-    .busy_clear    (busy_clear)
+    .busy_clear    (busy_clear),
+    .busy_restart  (busy_restart)
   );
 
   // ==========================================================================
