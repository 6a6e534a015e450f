--- a/rtl/rsd_recovery.sv
+++ b/rtl/rsd_recovery.sv
@@ -251,7 +251,7 @@
             attempt_q    <= 1'b0;
             fail_q       <= !cand_valid[0];
             load_count_q <= 4'd0;
-            if (s3_mode && cand_valid[0]) begin
+            if (cand_valid[0]) begin
               control_q <= LOAD;
             end else begin
               control_q <= FINISH;
@@ -319,7 +319,9 @@
     end
   end
 
-  // Result registers, held until the next codeword finishes
+  // Result registers, held until the next codeword finishes. The verdict and
+  // the count are the same with correction disabled: only the buffer port
+  // below looks at the mode.
   always_ff @(posedge clk) begin
     if (rst) begin
       res_fail_q  <= 1'b0;
@@ -328,8 +330,8 @@
     end else begin
       s3_done_q <= control_q == FINISH;
       if (control_q == FINISH) begin
-        res_fail_q  <= mode_q && fail_q;
-        res_count_q <= (mode_q && !fail_q) ? count_q : 6'd0;
+        res_fail_q  <= fail_q;
+        res_count_q <= !fail_q ? count_q : 6'd0;
       end
     end
   end
@@ -754,7 +756,11 @@
   // Buffer port
   // ==========================================================================
 
-  // Read-modify-write of one symbol's hard-decision field
+  // Read-modify-write of one symbol's hard-decision field. With correction
+  // disabled the same value goes into the symbol's second-choice field
+  // instead: the hard decisions leave unchanged, and the flip pass reads the
+  // same hard XOR second difference as with correction enabled, so that the
+  // count is the same. The output stage reads only the hard-decision fields.
   assign merge_symbol = (control_q == FLIP) ? flip_symbol_q : root_symbol_q;
   assign merge_value  = (control_q == FLIP) ? flip_delta_q : prod_s3;
   assign read_hard    = merge_symbol ? cb_rdata[35:26] : cb_rdata[9:0];
@@ -762,10 +768,14 @@
 
   always_comb begin
     merged_word = cb_rdata;
-    if (merge_symbol) begin
+    if (merge_symbol && mode_q) begin
       merged_word[35:26] = cb_rdata[35:26] ^ merge_value;
-    end else begin
+    end else if (merge_symbol) begin
+      merged_word[45:36] = cb_rdata[45:36] ^ merge_value;
+    end else if (mode_q) begin
       merged_word[9:0] = cb_rdata[9:0] ^ merge_value;
+    end else begin
+      merged_word[19:10] = cb_rdata[19:10] ^ merge_value;
     end
   end
 
