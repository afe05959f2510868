--- a/tb/tansy_ecc_tb.sv
+++ b/tb/tansy_ecc_tb.sv
@@ -534,6 +534,9 @@
   int seen_cancel_exit = 0;
   int seen_head_retry = 0;
   int seen_head_retry_moving = 0;
+  int seen_reread_corrected = 0;
+  int seen_reread_corrected_held = 0;
+  int seen_reread_corrected_stalled = 0;
 
   // figures
   bit measure = 1'b0;
@@ -1158,7 +1161,7 @@
         write_log(lane, 1, 2'd2, severity, result, s);
     end else if (result.corrected != 0 || severity != 2'd0) begin
       record_final_poison[lane][r] = 4'h0;
-      record_final_class[lane][r] = 2'd1;
+      record_final_class[lane][r] = merge_reread[lane][index] ? 2'd3 : 2'd1;
       count_event(lane, COUNT_CORRECTED, 0, 2);
       write_log(lane, merge_reread[lane][index], 2'd1, severity, result, s);
     end else begin
@@ -1267,6 +1270,11 @@
         seen_cancel_exit++;
       end
     end
+    if (out_class[lane] == 2'd3) begin
+      seen_reread_corrected++;
+      if (ready_low_cycle[lane] >= core_cycle - 3 && previous_retire_edge[lane] == edge_number - 1)
+        seen_reread_corrected_stalled++;
+    end
     if (measure && core_cycle >= window_start && core_cycle < window_end)
       window_sectors++;
     previous_retire_edge[lane] = edge_number;
@@ -1563,8 +1571,8 @@
 
     if (alloc_ready[lane] && alloc_slot[lane] != 8'(slot_of(alloc_seq[lane])) && !alloc_valid[lane])
       fail($sformatf("lane %0d shows alloc_slot %0d, the next slot is %0d", lane, alloc_slot[lane], slot_of(alloc_seq[lane])));
-    if (out_valid[lane] && out_class[lane] == 2'd3)
-      fail($sformatf("lane %0d sent the reserved class", lane));
+    if (out_valid[lane] && !out_ready[lane] && out_class[lane] == 2'd3)
+      seen_reread_corrected_held++;
 
     if (write_valid[lane])
       take_write(lane);
@@ -3302,6 +3310,129 @@
     check_registers();
   endtask
 
+  // Rereads of every kind after a failed first attempt, with a first attempt corrected at once behind each.
+  // A corrected reread leaves as class 3, clean and failed ones keep their classes, and the log keeps the
+  // merge's class 1 with the reread bit.
+  task automatic reread_classes();
+    plan_t plan;
+    logic [7:0] patterns [12] = '{8'h00, 8'h00, 8'h00, 8'h01, 8'h20, 8'h04, 8'h80, 8'h03, 8'h0C, 8'h30, 8'h00, 8'h40};
+    logic [1:0] severities [12] = '{2'd0, 2'd1, 2'd2, 2'd0, 2'd0, 2'd1, 2'd2, 2'd0, 2'd1, 2'd2, 2'd3, 2'd3};
+    int earlier = seen_reread_corrected;
+    for (int lane = 0; lane < LANES; lane++)
+      for (int i = 0; i < 12; i++) begin
+        plan = base_plan();
+        plan.latency = 8'd0;
+        if ((i + lane) % 2 == 0)
+          plan.first_errors = 8'(WORD_DOUBLE) << (2 * (i % 4));
+        else
+          plan.first_severity = 2'd3;
+        plan.reread_errors = patterns[i];
+        plan.reread_severity = severities[i];
+        plan.reread_latency = 8'(i % 3);
+        plan.accept_delay = 16'(i % 2);
+        push_plan(lane, plan);
+        plan = base_plan();
+        plan.latency = 8'd1;
+        plan.first_errors = 8'h01;
+        plan.first_severity = 2'(i % 3);
+        push_plan(lane, plan);
+      end
+    drain();
+    check_registers();
+    if (seen_reread_corrected - earlier != 2 * 6)
+      fail($sformatf("%0d directed rereads left as class 3, the case has 12", seen_reread_corrected - earlier));
+
+    // LOG_STATUS typed: reread bit, class 1, word 0 corrected
+    for (int lane = 0; lane < LANES; lane++) begin
+      plan = base_plan();
+      plan.first_severity = 2'd3;
+      plan.reread_errors = 8'h01;
+      push_plan(lane, plan);
+    end
+    drain();
+    for (int lane = 0; lane < LANES; lane++)
+      csr_check(lane_register(lane, 8), {16'hD001, 8'h00, 8'(alloc_seq[lane] - 1)});
+  endtask
+
+  // Retries that would come back corrected, cancelled from the address history, in LOAD, at the request load,
+  // in SENT and after the accept, and a write in the reread's own cycle, which the reread wins.
+  task automatic reread_cancels();
+    plan_t plan;
+    int earlier = seen_reread_corrected;
+    for (int k = 0; k < 10; k++)
+      for (int lane = 0; lane < LANES; lane++) begin
+        plan = base_plan();
+        plan.first_errors = 8'(WORD_DOUBLE) << (2 * (k % 4));
+        plan.latency = 8'((k + lane) % 3);
+        plan.reread_errors = 8'h04;
+        plan.reread_severity = 2'(k % 3);
+        if (k < 6) begin
+          plan.write_anchor = ANCHOR_LAUNCH;
+          plan.write_offset = 8'(k);
+          plan.accept_delay = 16'd16;
+        end else if (k < 8) begin
+          plan.write_anchor = ANCHOR_REQUEST;
+          plan.write_offset = 8'(k - 6);
+          plan.accept_delay = 16'd6;
+        end else if (k == 8) begin
+          plan.write_after_accept = 1;
+          plan.write_offset = 8'd1;
+          plan.accept_delay = 16'd3;
+          plan.reread_latency = 8'd3;
+        end else begin
+          plan.write_anchor = ANCHOR_REREAD;
+          plan.write_offset = 8'd0;
+        end
+        push_plan(lane, plan);
+        for (int i = 0; i < 6; i++)
+          push_plan(lane, base_plan());
+      end
+    drain();
+    check_registers();
+    if (seen_reread_corrected - earlier != 2)
+      fail($sformatf("%0d rereads left as class 3 after the cancels, only the two that beat their write should",
+                     seen_reread_corrected - earlier));
+  endtask
+
+  task automatic test_reread();
+    cycle_limit = 40000;
+    for (int lane = 0; lane < LANES; lane++)
+      ready_mode[lane] = READY_HELD;
+    reread_classes();
+    reread_cancels();
+    overflow_burst();
+
+    // failing first attempts only, mostly corrected rereads, under north backpressure
+    start_traffic(0, 0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      latency_max[lane] = 4;
+      reread_clean[lane] = 10;
+      reread_corrected[lane] = 80;
+      reread_latency_max[lane] = 3;
+      accept_delay_max[lane] = 2;
+      ready_mode[lane] = READY_PATTERN;
+      pattern_period[lane] = 4 + 3 * lane;
+      pattern_low[lane] = 2 + 3 * lane;
+    end
+    wait_core(1500);
+    for (int lane = 0; lane < LANES; lane++) begin
+      ready_mode[lane] = READY_RANDOM;
+      ready_percent[lane] = 40 + 20 * lane;
+      mix_clean[lane] = 20;
+      mix_corrected[lane] = 20;
+      write_percent[lane] = 3;
+      reorder_percent[lane] = 20;
+    end
+    csr_poll = 1;
+    wait_core(2500);
+    poll_off();
+    drain();
+    check_registers();
+    if (seen_reread_corrected_held < 100 || seen_reread_corrected_stalled < 50)
+      fail($sformatf("class 3 was held on the pins in %0d cycles and taken right behind a stall %0d times, the case needs 100 and 50",
+                     seen_reread_corrected_held, seen_reread_corrected_stalled));
+  endtask
+
   // Director
   int test_hash = 0;
 
@@ -3328,6 +3459,7 @@
       "reset_csr": test_reset_csr();
       "registers": test_registers();
       "strays": test_strays();
+      "reread": test_reread();
       default: fail($sformatf("unknown +test=%s", test_name));
     endcase
     poll_off();
@@ -3347,6 +3479,8 @@
              seen_head_retry, seen_head_retry_moving, seen_ack_before_reset);
     $display("note: core accesses waiting as rst_core_n fell %0d, ended with 0 at the third clk_csr edge %0d",
              seen_waiting_at_fall, seen_ended_at_third);
+    $display("note: corrected rereads sent as class 3 %0d, %0d right behind a stall, offered with ready low in %0d cycles",
+             seen_reread_corrected, seen_reread_corrected_stalled, seen_reread_corrected_held);
     $display("FIGURE cycles %0d", core_cycle);
     finish_bench();
   end
