--- a/tb/sabang_rsd_tb.sv
+++ b/tb/sabang_rsd_tb.sv
@@ -22,6 +22,8 @@
   localparam int          REG_GRACE     = 2;
   localparam int          SLOW_CORE     = 40;
   localparam int          RESET_MINIMUM = 16;
+  localparam int          SET_SIZE      = 8;
+  localparam int          MERGE_DELAY   = 4;
 
   localparam logic [15:0] ADDR_MODE     = 16'h0000;
   localparam logic [15:0] ADDR_STATUS   = 16'h0004;
@@ -86,6 +88,7 @@
   // at a falling edge sees the number of the edge before it. Everything the
   // bench drives changes at falling edges.
   real    period_ns = 0.9375;
+  real    nominal_ns = 0.9375;
   longint core_edge = 0;
   longint reg_edge  = 0;
   realtime core_fall = 0;
@@ -94,6 +97,7 @@
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 0.9375;
+    nominal_ns = period_ns;
     forever begin
       #(period_ns / 2.0);
       core_edge = core_edge + 1;
@@ -198,9 +202,13 @@
 
   // Possible values of CORRECTED and FAILURES, kept as a set because a clear
   // or read that meets an update from the output may see either order
-  longint      counter_set  [2][4];
+  longint      counter_set  [2][SET_SIZE];
   int          counter_size [2];
 
+  // Counts of the output codewords, in all and since the last core reset
+  longint      output_total [2] = '{0, 0};
+  longint      since_reset  [2] = '{0, 0};
+
   logic        mode_value       = 1'b1;
   logic        spacing_flag     = 1'b0;
   logic        core_in_reset    = 1'b1;
@@ -215,6 +223,40 @@
     end
   endfunction
 
+  task automatic counter_insert(input int which, input longint value);
+    for (int n = 0; n < counter_size[which]; n++)
+      if (counter_set[which][n] == value)
+        return;
+    if (counter_size[which] == SET_SIZE) begin
+      fail($sformatf("reference set of counter %0d is full", which));
+      return;
+    end
+    counter_set[which][counter_size[which]] = value;
+    counter_size[which] = counter_size[which] + 1;
+  endtask
+
+  // A counter read that a register reset dropped may have been served, and
+  // then the value it took is lost. The counter holds either its value or
+  // what came after a serve cycle between from_edge and to_edge.
+  task automatic counter_maybe_restarted(input int which, input longint from_edge,
+                                         input longint to_edge);
+    longint after;
+    after = 0;
+    foreach (updates[n])
+      if (updates[n].at > to_edge + RACE_MARGIN)
+        after = after + (which == CORR ? updates[n].count : updates[n].fail);
+    counter_insert(which, after);
+    foreach (updates[n])
+      if (updates[n].at >= from_edge - RACE_MARGIN && updates[n].at <= to_edge + RACE_MARGIN) begin
+        longint rest;
+        rest = 0;
+        foreach (updates[m])
+          if (updates[m].at >= updates[n].at)
+            rest = rest + (which == CORR ? updates[m].count : updates[m].fail);
+        counter_insert(which, rest);
+      end
+  endtask
+
   function automatic void counter_add(input int which, input int amount);
     for (int n = 0; n < counter_size[which]; n++)
       if (counter_set[which][n] + amount > 64'hFFFF_FFFF)
@@ -232,6 +274,10 @@
     return total;
   endfunction
 
+  function automatic string counter_name(input int which);
+    return which == CORR ? "CORRECTED" : "FAILURES";
+  endfunction
+
   function automatic string counter_text(input int which);
     string text;
     text = "";
@@ -314,6 +360,10 @@
     if (beat == 0 && expected[0].mode == MODE_ON) begin
       counter_add(CORR, int'(case_count(index)));
       counter_add(FAIL, int'(case_fail(index)));
+      output_total[CORR] = output_total[CORR] + case_count(index);
+      output_total[FAIL] = output_total[FAIL] + case_fail(index);
+      since_reset[CORR]  = since_reset[CORR] + case_count(index);
+      since_reset[FAIL]  = since_reset[FAIL] + case_fail(index);
       updates.push_back('{sample, int'(case_count(index)), int'(case_fail(index))});
     end
     if (beat == BEATS - 1) begin
@@ -419,6 +469,7 @@
   longint      reg_raise_at  = 0;
   longint      reg_ack_at    = 0;
   longint      reg_ack_tick  = 0;
+  longint      reg_raise_tick = 0;
 
   task automatic reg_idle_fields();
     logic [63:0] noise;
@@ -488,6 +539,7 @@
     reg_drop     = 1'b0;
     reg_waited   = 0;
     reg_raise_at = core_edge;
+    reg_raise_tick = reg_ticks;
   endtask
 
   // Returns in the cycle after the acknowledge
@@ -555,7 +607,9 @@
   endtask
 
   // Judges a counter read that was raised at raise_at and acknowledged at
-  // ack_at against the set of possible values, undoing later updates
+  // ack_at against the set of possible values, undoing later updates. The
+  // read restarted the counter in its serve cycle, so what is left is the
+  // possible value less the value read.
   task automatic judge_counter_at(input int which, input logic [31:0] value, input string name,
                                   input longint raise_at, input longint ack_at);
     int     race;
@@ -563,7 +617,7 @@
     int     kept;
     logic   found;
     longint then;
-    longint next_set [4];
+    longint next_set [SET_SIZE];
     race  = racing(which, raise_at, ack_at);
     later = 0;
     foreach (updates[n])
@@ -575,7 +629,7 @@
       then = counter_set[which][n] - later;
       if (value == then[31:0] || (race != 0 && value == then - race)) begin
         found          = 1'b1;
-        next_set[kept] = counter_set[which][n];
+        next_set[kept] = counter_set[which][n] - value;
         kept           = kept + 1;
       end
     end
@@ -583,9 +637,9 @@
       fail($sformatf("%s read %0d, expected %s%s", name, value, counter_text(which),
                      race != 0 || later != 0 ? $sformatf(" less %0d (or %0d less, the read met an update)", later, later + race) : ""));
     else begin
+      counter_size[which] = 0;
       for (int n = 0; n < kept; n++)
-        counter_set[which][n] = next_set[n];
-      counter_size[which] = kept;
+        counter_insert(which, next_set[n]);
     end
   endtask
 
@@ -620,10 +674,14 @@
     judge_counter(which, value, name);
   endtask
 
+  // A read restarts DECODE_INTERVAL in its serve cycle, somewhere between
+  // the raise and the acknowledge
   task automatic read_interval(output logic [31:0] value);
     reg_access(1'b0, ADDR_INTERVAL, 32'h0, value);
     settle();
     judge_interval(value);
+    interval_raised  = reg_raise_at;
+    interval_cleared = reg_ack_at;
   endtask
 
   task automatic clear_counter(input int which, input logic [31:0] data);
@@ -678,6 +736,8 @@
     expected.delete();
     accepted.delete();
     counters_reset();
+    since_reset[CORR] = 0;
+    since_reset[FAIL] = 0;
     spacing_flag  = 1'b0;
   endtask
 
@@ -705,6 +765,44 @@
     wait_outputs();
   endtask
 
+  // Firmware reads CORRECTED and FAILURES now and then while the stream runs
+  // and adds up what they return. No count may be lost or counted twice.
+  longint      read_total [2]   = '{0, 0};
+
+  task automatic poll_counter(input int which);
+    logic [31:0] value;
+    reg_access(1'b0, which == CORR ? ADDR_CORR : ADDR_FAIL, 32'h0, value);
+    read_total[which] = read_total[which] + value;
+  endtask
+
+  task automatic run_workload();
+    logic streaming;
+    streaming = 1'b1;
+    fork
+      begin
+        run_stream(6);
+        streaming = 1'b0;
+      end
+      begin
+        for (int n = 0; streaming; n++) begin
+          wait_core_then_reg(core_edge + 300 + 53 * (n % 7));
+          poll_counter(n % 3 == 2 ? FAIL : CORR);
+        end
+      end
+    join
+    poll_counter(CORR);
+    poll_counter(FAIL);
+    $display("workload reads add up to %0d corrected and %0d failures, the output codewords to %0d and %0d",
+             read_total[CORR], read_total[FAIL], output_total[CORR], output_total[FAIL]);
+    if (read_total[CORR] != output_total[CORR])
+      fail($sformatf("CORRECTED reads over the workload add up to %0d, the output codewords to %0d",
+                     read_total[CORR], output_total[CORR]));
+    if (read_total[FAIL] != output_total[FAIL])
+      fail($sformatf("FAILURES reads over the workload add up to %0d, the output codewords to %0d",
+                     read_total[FAIL], output_total[FAIL]));
+    counters_reset();
+  endtask
+
   // Correction off from the second codeword, on again by a MODE write that is
   // acknowledged just before a first beat
   task automatic run_mode();
@@ -732,6 +830,26 @@
     wait_outputs();
   endtask
 
+  // No output is due and no counter read has been served since the core
+  // reset, so the first reads return exactly the counts since the reset and
+  // the next ones 0
+  task automatic first_reads_after_reset();
+    logic [31:0] value;
+    for (int which = 0; which < 2; which++) begin
+      reg_access(1'b0, which == CORR ? ADDR_CORR : ADDR_FAIL, 32'h0, value);
+      if (value !== since_reset[which][31:0])
+        fail($sformatf("first %s read after a core reset returned %0d, expected %0d (the counts since the reset)",
+                       counter_name(which), value, since_reset[which]));
+      settle();
+      judge_counter(which, value, $sformatf("first %s read after a core reset", counter_name(which)));
+      reg_access(1'b0, which == CORR ? ADDR_CORR : ADDR_FAIL, 32'h0, value);
+      if (value !== 32'h0)
+        fail($sformatf("second %s read after a core reset returned %0d, expected 0", counter_name(which), value));
+      settle();
+      judge_counter(which, value, $sformatf("second %s read after a core reset", counter_name(which)));
+    end
+  endtask
+
   // Core reset from beat 100 to beat 150 of a stream that never pauses, with
   // register traffic meanwhile
   task automatic run_core_reset();
@@ -769,7 +887,10 @@
       end
     join
     wait_outputs();
+    first_reads_after_reset();
     check_registers(1'b0);
+    send_codeword(0, MODE_ON, 64);
+    wait_outputs();
 
     // Request held through a second reset, with CORRECTED not zero before it
     write_mode(32'h0);
@@ -907,7 +1028,10 @@
   // Core resets that meet register crossings
   task automatic run_core_reset_access();
     run_stream(2);
-    check_registers(1'b0);
+    read_expect(ADDR_MODE, 32'h1, "MODE");
+    read_expect(ADDR_STATUS, 32'h0, "STATUS");
+    read_counter(FAIL, "FAILURES");
+    read_interval(scratch);
     write_mode(32'h0);
 
     // Short core reset in the acknowledge cycle of a CORRECTED read, and a
@@ -955,6 +1079,34 @@
         fail($sformatf("read met by a minimum core reset at phase %0d returned %h, expected 0", phase, reg_result));
       reg_cycles(3);
     end
+
+    // Core reset one and two clk_reg cycles into a CORRECTED read that finds
+    // a count. One cycle in, the request is still in the clk_core
+    // synchronizer when the core enters reset, so the read is served after
+    // the reset and returns 0. Two cycles in, the core may have served it,
+    // and the read returns the count or 0. The count is gone after.
+    for (int delay = 1; delay <= 2; delay++) begin
+      longint held;
+      write_mode(32'h1);
+      run_stream(2);
+      held = counter_set[CORR][0];
+      reg_raise(1'b0, ADDR_CORR, 32'h0);
+      reg_cycles(delay);
+      core_reset_assert();
+      reg_cycles(4);
+      core_reset_release();
+      reg_complete();
+      $display("CORRECTED read met by a core reset %0d cycles in returned %0d", delay, reg_result);
+      if (delay == 1 && reg_result !== 32'h0)
+        fail($sformatf("CORRECTED read met by a core reset 1 cycle in returned %0d, expected 0 (served after the reset)",
+                       reg_result));
+      if (reg_result !== held[31:0] && reg_result !== 32'h0)
+        fail($sformatf("CORRECTED read met by a core reset %0d cycles in returned %0d, expected %0d or 0",
+                       delay, reg_result, held));
+      reg_cycles(3);
+      read_expect(ADDR_CORR, 32'h0, "CORRECTED after a core reset that met a read");
+      read_expect(ADDR_FAIL, 32'h0, "FAILURES after a core reset that met a CORRECTED read");
+    end
   endtask
 
   // Register resets at each point of a CORRECTED read, with traffic running
@@ -987,6 +1139,7 @@
           logic [31:0] early_value;
           longint      early_raise;
           longint      early_at;
+          longint      reset_at;
           early_ack = 1'b0;
           reg_raise(1'b0, ADDR_CORR, 32'h0);
           early_raise = reg_raise_at;
@@ -999,6 +1152,7 @@
             end
           end
           @(reg_tick);
+          reset_at = core_edge;
           reg_reset_pulse(3, ADDR_FAIL);
           reg_complete();
           scratch = reg_result;
@@ -1007,6 +1161,8 @@
                         $sformatf("FAILURES in the first cycle after a register reset %0d cycles into a CORRECTED read", delay));
           if (early_ack)
             judge_counter_at(CORR, early_value, "CORRECTED before a register reset", early_raise, early_at);
+          else
+            counter_maybe_restarted(CORR, early_raise, reset_at + 3 * SPACING);
           read_counter(CORR, "CORRECTED after a register reset");
         end
         wait_core_then_reg(first_out_edge(2) + 100);
@@ -1025,44 +1181,144 @@
 
   // Crossings with clk_core 40 times slower, where the core still holds the
   // acknowledge of one access when the register side starts the next, back to
-  // back or after a register reset. CORRECTED and FAILURES differ, so a
-  // FAILURES read that completes on that acknowledge returns CORRECTED.
+  // back or after a register reset. A read restarts its counter, so every
+  // step waits for the count of a codeword of a stream to make CORRECTED and
+  // FAILURES differ. A FAILURES read that completes on the acknowledge of a
+  // CORRECTED read then returns the wrong one.
   task automatic run_slow_core();
-    logic [31:0] value;
-    longint      raise_at;
-    longint      ack_at;
-    real         nominal;
+    int base;
 
-    nominal   = period_ns;
-    period_ns = nominal * SLOW_CORE;
-    if (counter_set[CORR][0] == counter_set[FAIL][0])
-      fail("CORRECTED equals FAILURES before the slow-core reads");
-
-    for (int delay = 0; delay < 12; delay++) begin
-      // Back to back
-      reg_access(1'b0, ADDR_CORR, 32'h0, value);
-      raise_at = reg_raise_at;
-      ack_at   = reg_ack_at;
-      reg_access(1'b0, ADDR_FAIL, 32'h0, scratch);
-      settle();
-      judge_counter_at(CORR, value, "CORRECTED on a slow core", raise_at, ack_at);
-      judge_counter(FAIL, scratch, "FAILURES right after a CORRECTED read on a slow core");
+    read_counter(CORR, "CORRECTED before the slow-core reads");
+    read_counter(FAIL, "FAILURES before the slow-core reads");
+    base = accepted.size();
+    fork
+      begin
+        for (int n = 0; n < 17; n++)
+          send_codeword(n % 3, MODE_ON, n == 0 ? 64 : SPACING);
+      end
+      begin
+        for (int step = 0; step < 17; step++) begin
+          while (accepted.size() <= base + step)
+            @(reg_tick);
+          wait_core_then_reg(accepted[base + step].first_out_edge + 100);
+          if (counter_set[CORR][0] == counter_set[FAIL][0])
+            fail("CORRECTED equals FAILURES before a slow-core step");
+          slow_core_step(step);
+        end
+      end
+    join
+    wait_outputs();
+  endtask
 
-      // Register reset while the core acknowledges
-      reg_raise(1'b0, ADDR_CORR, 32'h0);
-      reg_cycles(2 * delay + 2);
-      reg_reset_pulse(3, ADDR_FAIL);
-      reg_complete();
-      scratch = reg_result;
-      settle();
-      judge_counter(FAIL, scratch,
-                    $sformatf("FAILURES after a register reset %0d cycles into a CORRECTED read on a slow core", 2 * delay + 2));
-    end
+  task automatic slow_core_on();
+    period_ns = nominal_ns * SLOW_CORE;
+    repeat (2)
+      @(negedge clk_core);
+  endtask
 
-    period_ns = nominal;
+  task automatic slow_core_off();
+    period_ns = nominal_ns;
     @(negedge clk_core);
   endtask
 
+  task automatic slow_core_step(input int step);
+    logic [31:0] value;
+    longint      raise_at;
+    longint      ack_at;
+    longint      reset_at;
+    int          delay;
+
+    case (step)
+      0: begin
+        // The reset lands after the read has crossed and before its
+        // acknowledge has crossed back, so the core has served it
+        reg_raise(1'b0, ADDR_CORR, 32'h0);
+        raise_at = reg_raise_at;
+        reg_cycles(2);
+        if (reg_acked || reg_done)
+          fail("CORRECTED read acknowledged before the register reset meant to drop it");
+        reset_at = core_edge;
+        reg_reset_pulse(3, ADDR_FAIL);
+        reg_complete();
+        if (reg_result !== 32'h0)
+          fail($sformatf("FAILURES in the first cycle after a register reset read %0d, expected 0", reg_result));
+        settle();
+        judge_counter(FAIL, reg_result, "FAILURES after a register reset");
+        counter_maybe_restarted(CORR, raise_at, reset_at + 3 * SPACING);
+        reg_access(1'b0, ADDR_CORR, 32'h0, value);
+        if (value !== 32'h0)
+          fail($sformatf("CORRECTED after a register reset that met a served read returned %0d, expected 0 (restarted in the serve cycle)",
+                         value));
+        settle();
+        judge_counter(CORR, value, "CORRECTED after a register reset that met a served read");
+      end
+      1: begin
+        // No clk_core edge comes while the request is up, so the core cannot
+        // serve the read before the register reset drops it
+        slow_core_on();
+        @(posedge clk_core);
+        reg_raise(1'b0, ADDR_FAIL, 32'h0);
+        raise_at = reg_raise_at;
+        reg_cycles(1);
+        reset_at = core_edge;
+        reg_reset_pulse(3, ADDR_CORR);
+        reg_complete();
+        slow_core_off();
+        if (reg_result !== 32'h0)
+          fail($sformatf("CORRECTED in the first cycle after a register reset read %0d, expected 0", reg_result));
+        settle();
+        judge_counter(CORR, reg_result, "CORRECTED after a register reset");
+        counter_maybe_restarted(FAIL, raise_at, reset_at + 3 * SPACING);
+        reg_access(1'b0, ADDR_FAIL, 32'h0, value);
+        if (value !== 32'h1)
+          fail($sformatf("FAILURES after a register reset that met a read the core had not served returned %0d, expected 1 (untouched)",
+                         value));
+        settle();
+        judge_counter(FAIL, value, "FAILURES after a register reset that met an unserved read");
+      end
+      2: begin
+        // No access in progress
+        reg_reset_pulse(3, ADDR_CORR);
+        reg_complete();
+        value = reg_result;
+        if (counter_size[CORR] != 1 || value !== counter_set[CORR][0][31:0])
+          fail($sformatf("CORRECTED in the first cycle after a register reset returned %0d, expected %s (the counts since the last read)",
+                         value, counter_text(CORR)));
+        settle();
+        judge_counter(CORR, value, "CORRECTED in the first cycle after a register reset");
+      end
+      15, 16: begin
+        slow_core_on();
+        reg_access(1'b0, ADDR_CORR, 32'h0, value);
+        raise_at = reg_raise_at;
+        ack_at   = reg_ack_at;
+        reg_access(1'b0, ADDR_FAIL, 32'h0, scratch);
+        slow_core_off();
+        settle();
+        judge_counter_at(CORR, value, "CORRECTED on a slow core", raise_at, ack_at);
+        judge_counter(FAIL, scratch, "FAILURES right after a CORRECTED read on a slow core");
+      end
+      default: begin
+        // Register reset while the core acknowledges
+        delay = 2 * step - 4;
+        slow_core_on();
+        reg_raise(1'b0, ADDR_CORR, 32'h0);
+        raise_at = reg_raise_at;
+        reg_cycles(delay);
+        reset_at = core_edge;
+        reg_reset_pulse(3, ADDR_FAIL);
+        reg_complete();
+        scratch = reg_result;
+        slow_core_off();
+        settle();
+        judge_counter(FAIL, scratch,
+                      $sformatf("FAILURES after a register reset %0d cycles into a CORRECTED read on a slow core", delay));
+        counter_maybe_restarted(CORR, raise_at, reset_at + 3 * SPACING);
+        read_counter(CORR, "CORRECTED after a register reset on a slow core");
+      end
+    endcase
+  endtask
+
   // The channel stops after 100 beats and starts a new record 5,000 cycles later
   task automatic run_channel_restart();
     send_codeword(0, MODE_ON, 64);
@@ -1118,6 +1374,178 @@
     reg_cycles(10);
   endtask
 
+  // A stream whose codewords arrive a varying number of cycles apart, so that
+  // reads raised a fixed time before a count or a stage end are served on
+  // different core cycles around it, the cycle of the count or merge among
+  // them. Changing the spacing moves the serve cycles.
+  localparam int SWEEP_CODEWORDS = 24;
+  localparam int SWEEP_READS     = 16;
+  localparam int SERVE_LEAD      = 14;
+
+  localparam int STEP_NONE       = 0;
+  localparam int STEP_READ       = 1;
+  localparam int STEP_READ_CLEAR = 2;
+  localparam int STEP_CLEAR_READ = 3;
+
+  int sweep_index [SWEEP_CODEWORDS] = '{0, 1, 2, 4, 3, 0, 1, 2, 4, 3, 0, 1, 2, 4, 3, 0,
+                                        2, 1, 3, 4, 4, 1, 2, 0};
+  int sweep_step  [SWEEP_CODEWORDS] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
+                                        0, 0, 2, 3, 0, 2, 0, 3};
+
+  // Raises the first access at the clk_reg tick that puts edge `at` between
+  // its acknowledge and the raise of the second, which follows back to back
+  task automatic access_pair(input int which, input logic write_first, input longint at,
+                             input longint ack_ticks, output logic [31:0] first,
+                             output logic [31:0] second, output logic placed);
+    logic [15:0] address;
+    real         ratio;
+    longint      first_ack;
+    address = which == CORR ? ADDR_CORR : ADDR_FAIL;
+    ratio   = 5.0 / nominal_ns;
+    wait_core_then_reg(at - longint'((ack_ticks + 4) * ratio));
+    while (real'(core_edge) + real'(ack_ticks + 1) * ratio < real'(at + 1))
+      @(reg_tick);
+    reg_access(write_first, address, 32'h0, first);
+    first_ack = reg_ack_at;
+    reg_access(!write_first, address, 32'h0, second);
+    placed = first_ack <= at && at <= reg_raise_at;
+    if (!placed)
+      fail($sformatf("count at edge %0d is not between the acknowledge at edge %0d and the next raise at edge %0d",
+                     at, first_ack, reg_raise_at));
+  endtask
+
+  task automatic expect_counter(input int which, input logic [31:0] value, input longint want,
+                                input string text);
+    if (value !== want[31:0])
+      fail($sformatf("%s %s returned %0d, expected %0d", counter_name(which), text, value, want));
+  endtask
+
+  // The stage-1 end of codeword k, cleared before and read twice around the
+  // merge: exactly one of the two reads holds its busy time. Stage 1 of a
+  // codeword in a stream may differ by a cycle from the same stage run alone,
+  // so the busy time is matched within two cycles.
+  task automatic sweep_interval(input int k, input longint last_edge, input longint busy);
+    longint      merge;
+    logic [31:0] first;
+    logic [31:0] second;
+    merge = last_edge + 1 + busy + MERGE_DELAY;
+    wait_core_then_reg(merge - 100);
+    clear_interval();
+    wait_core_then_reg(merge - SERVE_LEAD + k % 3 - 1);
+    reg_access(1'b0, ADDR_INTERVAL, 32'h0, first);
+    reg_access(1'b0, ADDR_INTERVAL, 32'h0, second);
+    interval_raised  = reg_raise_at;
+    interval_cleared = reg_ack_at;
+    if ((first == 0) == (second == 0) || first + second + 2 < busy || first + second > busy + 2)
+      fail($sformatf("DECODE_INTERVAL reads across the stage-1 end of sweep codeword %0d returned %0d and %0d, expected about %0d in exactly one",
+                     k, first, second, busy));
+  endtask
+
+  task automatic sweep_count(input int k, input longint at, input longint ack_ticks);
+    int          index;
+    int          which;
+    int          amount;
+    longint      held;
+    logic [31:0] first;
+    logic [31:0] second;
+    logic        placed;
+    index  = sweep_index[k];
+    which  = case_fail(index) ? FAIL : CORR;
+    amount = which == CORR ? case_count(index) : case_fail(index);
+    case (sweep_step[k])
+      STEP_READ: begin
+        wait_core_then_reg(at - SERVE_LEAD - 1);
+        reg_access(1'b0, which == CORR ? ADDR_CORR : ADDR_FAIL, 32'h0, first);
+        read_total[which] = read_total[which] + first;
+        settle();
+        judge_counter(which, first, $sformatf("%s read meeting the count of sweep codeword %0d", counter_name(which), k));
+        wait_core_then_reg(at + 150);
+        reg_access(1'b0, which == CORR ? ADDR_CORR : ADDR_FAIL, 32'h0, second);
+        read_total[which] = read_total[which] + second;
+        settle();
+        judge_counter(which, second, $sformatf("%s read after one that met the count of sweep codeword %0d",
+                                               counter_name(which), k));
+      end
+      STEP_READ_CLEAR: begin
+        held = counter_set[which][0];
+        access_pair(which, 1'b0, at, ack_ticks, first, second, placed);
+        expect_counter(which, first, held, "read just before a clear");
+        wait_core_then_reg(at + 150);
+        reg_access(1'b0, which == CORR ? ADDR_CORR : ADDR_FAIL, 32'h0, second);
+        expect_counter(which, second, 0, "after a read and a clear back to back with a count between them");
+        counter_set[which][0] = 0;
+        counter_size[which]   = 1;
+      end
+      STEP_CLEAR_READ: begin
+        access_pair(which, 1'b1, at, ack_ticks, first, second, placed);
+        expect_counter(which, second, amount, "read just after a clear");
+        counter_set[which][0] = 0;
+        counter_size[which]   = 1;
+      end
+      default: ;
+    endcase
+  endtask
+
+  task automatic run_read_sweep();
+    int          base;
+    longint      busy;
+    longint      ack_ticks;
+    longint      total_base [2];
+    logic [31:0] value;
+
+    base       = accepted.size();
+    busy       = 0;
+    total_base = output_total;
+    read_total = '{0, 0};
+    reg_access(1'b0, ADDR_CORR, 32'h0, value);
+    ack_ticks = reg_ack_tick - reg_raise_tick;
+    settle();
+    judge_counter(CORR, value, "CORRECTED before the read sweep");
+    read_counter(FAIL, "FAILURES before the read sweep");
+
+    fork
+      begin
+        for (int k = 0; k < SWEEP_CODEWORDS; k++)
+          send_codeword(sweep_index[k], MODE_ON, k == 0 ? 64 : SPACING + (3 * k) % 16);
+      end
+      begin
+        for (int k = 0; k < SWEEP_CODEWORDS + 2; k++) begin
+          if (k < SWEEP_CODEWORDS) begin
+            while (accepted.size() <= base + k)
+              @(reg_tick);
+            if (k == 0) begin
+              // Stage 1 of the first codeword runs alone
+              wait_core_then_reg(accepted[base].last_edge + 100);
+              clear_interval();
+              wait_core_then_reg(accepted[base].last_edge + STAGE_WINDOW - 100);
+              read_interval(value);
+              busy = value;
+              $display("stage 1 of sweep codeword 0 busy %0d cycles", busy);
+              if (busy == 0)
+                fail("stage-1 busy time of the read sweep is 0");
+            end else if (k < SWEEP_READS)
+              sweep_interval(k, accepted[base + k].last_edge, busy);
+          end
+          if (k >= 2) begin
+            sweep_count(k - 2, accepted[base + k - 2].first_out_edge, ack_ticks);
+            if (k - 2 == SWEEP_READS - 1) begin
+              for (int which = 0; which < 2; which++) begin
+                reg_access(1'b0, which == CORR ? ADDR_CORR : ADDR_FAIL, 32'h0, value);
+                read_total[which] = read_total[which] + value;
+                settle();
+                judge_counter(which, value, $sformatf("%s after the read sweep", counter_name(which)));
+                if (read_total[which] != output_total[which] - total_base[which])
+                  fail($sformatf("%s reads over the read sweep add up to %0d, its codewords to %0d",
+                                 counter_name(which), read_total[which], output_total[which] - total_base[which]));
+              end
+            end
+          end
+        end
+      end
+    join
+    wait_outputs();
+  endtask
+
   // Clears while idle, between updates and next to updates
   task automatic run_clears();
     clear_counter(CORR, 32'hFFFF_FFFF);
@@ -1156,6 +1584,7 @@
     read_expect(ADDR_INTERVAL, 32'h0, "DECODE_INTERVAL cleared while idle");
     clear_counter(CORR, 32'h0);
     read_expect(ADDR_CORR, 32'h0, "CORRECTED cleared while idle");
+    run_read_sweep();
   endtask
 
   // ==========================================================================
@@ -1182,21 +1611,30 @@
     reg_cycles(4);
 
     case (test_name)
-      "workload":          run_stream(6);
+      "workload":          run_workload();
       "flips":             run_stream(7);
       "beyond_t":          run_stream(10);
       "ties":              run_stream(4);
       "known_codeword":    run_stream(4);
       "mode":              run_mode();
       "core_reset":        begin
-                             watchdog_edge = 100000;
+                             watchdog_edge = 120000;
                              run_core_reset();
                            end
-      "core_reset_access": run_core_reset_access();
-      "reg_reset":         run_reg_reset();
+      "core_reset_access": begin
+                             watchdog_edge = 120000;
+                             run_core_reset_access();
+                           end
+      "reg_reset":         begin
+                             watchdog_edge = 120000;
+                             run_reg_reset();
+                           end
       "channel_restart":   run_channel_restart();
       "spacing":           run_spacing();
-      "clears":            run_clears();
+      "clears":            begin
+                             watchdog_edge = 180000;
+                             run_clears();
+                           end
       default:             fail($sformatf("unknown test %s", test_name));
     endcase
 
