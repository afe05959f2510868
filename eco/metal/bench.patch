--- a/tb/tansy_ecc_tb.sv
+++ b/tb/tansy_ecc_tb.sv
@@ -41,6 +41,7 @@
   localparam logic [11:0] REGISTER_SCRATCH = 12'h004;
   localparam logic [11:0] REGISTER_STATUS = 12'h008;
   localparam logic [11:0] REGISTER_CLEAR = 12'h00C;
+  localparam logic [7:0] ID_VERSION = 8'h02;
 
   // register checks
   localparam int CHECK_NONE = 0;
@@ -537,6 +538,8 @@
   int seen_reread_corrected = 0;
   int seen_reread_corrected_held = 0;
   int seen_reread_corrected_stalled = 0;
+  int seen_rearm_same_cycle = 0;
+  int seen_clear_same_cycle = 0;
 
   // figures
   bit measure = 1'b0;
@@ -612,9 +615,80 @@
     ring_late[(core_cycle + late) % RING][lane][index]++;
   endfunction
 
-  function automatic void write_log(int lane, bit reread, logic [1:0] class_code, logic [1:0] severity, decode_t result, int slot);
-    log_status[lane] = {1'b1, reread, class_code, severity, 2'b00, result.uncorrectable, result.corrected, 8'h00, 8'(slot)};
-    log_syndrome[lane] = result.syndrome;
+  // log events by the row of the first-error table that they meet
+  localparam int ROW_EMPTY_FIRST = 0;
+  localparam int ROW_EMPTY_REREAD = 1;
+  localparam int ROW_CORRECTED_FIRST = 2;
+  localparam int ROW_CORRECTED_RETRY = 3;
+  localparam int ROW_CORRECTED_OVERFLOW = 4;
+  localparam int ROW_POISONED_FIRST = 5;
+  localparam int ROW_POISONED_RETRY = 6;
+  localparam int ROW_CORRECTED_REREAD_CORRECTED = 7;
+  localparam int ROW_CORRECTED_REREAD_POISONED = 8;
+  localparam int ROW_POISONED_REREAD_CORRECTED = 9;
+  localparam int ROW_POISONED_REREAD_POISONED = 10;
+  localparam int LOG_ROWS = 11;
+  int seen_log_rows [LANES][LOG_ROWS];
+
+  // log events traced while a LOG_STATUS write or a CLEAR may land among them
+  localparam int LOG_ITEMS = 512;
+  bit log_trace [LANES];
+  int log_items [LANES];
+  int log_item_cycle [LANES][LOG_ITEMS];
+  logic [31:0] log_item_status [LANES][LOG_ITEMS];
+  logic [31:0] log_item_syndrome [LANES][LOG_ITEMS];
+
+  // The log keeps the first error. While it is held, a first attempt sets bit 24 and replaces it only with
+  // class 2 over a logged class 1, and a reread changes nothing.
+  function automatic void log_rule(inout logic [31:0] status, inout logic [31:0] syndrome,
+                                   input logic [31:0] event_status, input logic [31:0] event_syndrome);
+    if (!status[31]) begin
+      status = event_status;
+      syndrome = event_syndrome;
+    end else if (!event_status[30]) begin
+      if (event_status[29:28] == 2'd2 && status[29:28] == 2'd1) begin
+        status = event_status;
+        syndrome = event_syndrome;
+      end
+      status[24] = 1'b1;
+    end
+  endfunction
+
+  function automatic void write_log(int lane, bit reread, logic [1:0] class_code, logic [1:0] severity, decode_t result,
+                                    int slot, bit overflow = 0);
+    logic [31:0] status = {1'b1, reread, class_code, severity, 2'b00, result.uncorrectable, result.corrected, 8'h00, 8'(slot)};
+    int row;
+    if (!log_status[lane][31])
+      row = reread ? ROW_EMPTY_REREAD : ROW_EMPTY_FIRST;
+    else if (reread && log_status[lane][29:28] == 2'd1)
+      row = class_code == 2'd1 ? ROW_CORRECTED_REREAD_CORRECTED : ROW_CORRECTED_REREAD_POISONED;
+    else if (reread)
+      row = class_code == 2'd1 ? ROW_POISONED_REREAD_CORRECTED : ROW_POISONED_REREAD_POISONED;
+    else if (log_status[lane][29:28] == 2'd1)
+      row = class_code == 2'd1 ? ROW_CORRECTED_FIRST : (overflow ? ROW_CORRECTED_OVERFLOW : ROW_CORRECTED_RETRY);
+    else
+      row = class_code == 2'd1 ? ROW_POISONED_FIRST : ROW_POISONED_RETRY;
+    if (log_trace[lane]) begin
+      if (log_items[lane] == LOG_ITEMS) begin
+        fail("bench log trace overflow");
+      end else begin
+        log_item_cycle[lane][log_items[lane]] = core_cycle;
+        log_item_status[lane][log_items[lane]] = status;
+        log_item_syndrome[lane][log_items[lane]] = result.syndrome;
+        log_items[lane]++;
+      end
+    end else begin
+      seen_log_rows[lane][row]++;
+    end
+    log_rule(log_status[lane], log_syndrome[lane], status, result.syndrome);
+  endfunction
+
+  // The log that the traced events from item `first` on leave in an empty log
+  function automatic void log_replay(int lane, int first, output logic [31:0] status, output logic [31:0] syndrome);
+    status = '0;
+    syndrome = '0;
+    for (int i = first; i < log_items[lane]; i++)
+      log_rule(status, syndrome, log_item_status[lane][i], log_item_syndrome[lane][i]);
   endfunction
 
   function automatic void release_busy(int lane, int delay);
@@ -1135,7 +1209,7 @@
     result = merge_decode[lane][index];
     severity = merge_severity[lane][index];
     if (needs_retry(result, severity) && !merge_reread[lane][index]) begin
-      write_log(lane, 0, 2'd2, severity, result, s);
+      write_log(lane, 0, 2'd2, severity, result, s, entry_count[lane] >= retry_depth);
       if (entry_count[lane] < retry_depth) begin
         entry_count[lane]++;
         entry_decided[lane][s] = 1;
@@ -1920,7 +1994,7 @@
         op_write[index] = 0;
         op_address[index] = REGISTER_ID;
         op_kind[index] = CHECK_EXACT;
-        op_expected[index] = {16'h7A5E, 8'h01, 8'(retry_depth)};
+        op_expected[index] = {16'h7A5E, ID_VERSION, 8'(retry_depth)};
         op_done[index] = 0;
         op_aborted[index] = 0;
         op_core_down[index] = 0;
@@ -2123,6 +2197,55 @@
         clear_lane_counters(lane);
   endtask
 
+  // A LOG_STATUS write while no log event can meet it
+  task automatic rearm_log(int lane);
+    csr_store(lane_register(lane, 8), random64()[31:0]);
+    log_status[lane] = '0;
+    log_syndrome[lane] = '0;
+  endtask
+
+  // A LOG_STATUS write or a CLEAR under traffic. Its pulse drops every log event up to its own cycle, which
+  // lies between the request and the acknowledge, so the events are traced from here until resolve_cut.
+  task automatic traced_write(int lane, bit clear, output int start_cycle, output int end_cycle);
+    log_items[lane] = 0;
+    log_trace[lane] = 1;
+    start_cycle = core_cycle;
+    if (clear)
+      csr_store(REGISTER_CLEAR, 32'(1 << lane));
+    else
+      csr_store(lane_register(lane, 8), random64()[31:0]);
+    end_cycle = core_cycle;
+  endtask
+
+  // The log read back must be what the events after one cut in the write's window leave in an empty log.
+  // Returns that cut, the index of the first traced event kept, or -1.
+  task automatic resolve_cut(int lane, int start_cycle, int end_cycle, output int cut);
+    logic [31:0] status;
+    logic [31:0] syndrome;
+    logic [31:0] replay_status;
+    logic [31:0] replay_syndrome;
+    log_trace[lane] = 0;
+    csr_read(lane_register(lane, 8), CHECK_NONE, 0, status);
+    csr_read(lane_register(lane, 9), CHECK_NONE, 0, syndrome);
+    cut = -1;
+    for (int k = 0; k <= log_items[lane] && cut < 0; k++) begin
+      if (k > 0 && log_item_cycle[lane][k - 1] > end_cycle + 2)
+        break;
+      if (k < log_items[lane] && log_item_cycle[lane][k] < start_cycle - 2)
+        continue;
+      log_replay(lane, k, replay_status, replay_syndrome);
+      if (replay_status == status && replay_syndrome == syndrome)
+        cut = k;
+    end
+    if (cut < 0) begin
+      fail($sformatf("lane %0d log reads %08h %08h, which no cut of %0d events between core cycles %0d and %0d leaves",
+                     lane, status, syndrome, log_items[lane], start_cycle, end_cycle));
+    end else begin
+      log_status[lane] = status;
+      log_syndrome[lane] = syndrome;
+    end
+  endtask
+
   task automatic start_traffic(int clean, int corrected);
     for (int lane = 0; lane < LANES; lane++) begin
       mix_clean[lane] = clean;
@@ -2139,8 +2262,8 @@
       @(posedge clk_csr);
     wait_core(2);
     csr_read(REGISTER_ID, CHECK_NONE, 0, value);
-    if (value[31:8] != 24'h7A5E01)
-      fail($sformatf("ID reads %08h, expected 7A5E01xx", value));
+    if (value[31:8] != {16'h7A5E, ID_VERSION})
+      fail($sformatf("ID reads %08h, expected 7A5E%02hxx", value, ID_VERSION));
     retry_depth = int'(value[7:0]);
     if (retry_depth < 4 || retry_depth > 16) begin
       fail($sformatf("ID gives a retry depth of %0d, outside 4 to 16", retry_depth));
@@ -2231,6 +2354,7 @@
     logic [255:0] sector = {64'hFFFFFFFFFFFFFFFF, 64'h0, 64'hDEADBEEFCAFEF00D, 64'h0123456789ABCDEF};
     for (int i = 0; i < 3; i++) begin
       for (int lane = 0; lane < LANES; lane++) begin
+        rearm_log(lane);
         plan = base_plan();
         plan.first_flip = flips[i];
         memory_image[memory_key(lane, plan.address)] = sector;
@@ -3029,7 +3153,7 @@
         op_address[CSR_OPS] = a == 0 ? REGISTER_ID : (a == 1 ? REGISTER_SCRATCH : lane_register(1, COUNT_CLEAN));
         op_wdata[CSR_OPS] = 0;
         op_kind[CSR_OPS] = CHECK_EXACT;
-        op_expected[CSR_OPS] = a == 0 ? {16'h7A5E, 8'h01, 8'(retry_depth)} : 32'h0;
+        op_expected[CSR_OPS] = a == 0 ? {16'h7A5E, ID_VERSION, 8'(retry_depth)} : 32'h0;
         op_done[CSR_OPS] = 0;
         op_aborted[CSR_OPS] = 0;
         base = csr_cycle + 2;
@@ -3043,7 +3167,7 @@
     if (seen_ack_before_reset - acked < 6)
       fail($sformatf("csr_ack was high in the cycle before the register reset only %0d times, the case needs 6",
                      seen_ack_before_reset - acked));
-    csr_check(REGISTER_ID, {16'h7A5E, 8'h01, 8'(retry_depth)});
+    csr_check(REGISTER_ID, {16'h7A5E, ID_VERSION, 8'(retry_depth)});
   endtask
 
   task automatic test_reset_csr();
@@ -3075,7 +3199,7 @@
     csr_poke = 0;
     csr_idle();
     csr_check(REGISTER_SCRATCH, 0);
-    csr_check(REGISTER_ID, {16'h7A5E, 8'h01, 8'(retry_depth)});
+    csr_check(REGISTER_ID, {16'h7A5E, ID_VERSION, 8'(retry_depth)});
     csr_read(REGISTER_STATUS, CHECK_STATUS, 0, value);
     csr_poll = 1;
     wait_core(1000);
@@ -3114,13 +3238,17 @@
     logic [31:0] value;
     logic [11:0] unmapped [8] = '{12'h010, 12'h014, 12'h0FC, 12'h300, 12'h400, 12'h7FC, 12'h800, 12'hFFC};
     cycle_limit = 40000;
-    csr_check(REGISTER_ID, {16'h7A5E, 8'h01, 8'(retry_depth)});
+    csr_check(REGISTER_ID, {16'h7A5E, ID_VERSION, 8'(retry_depth)});
     csr_read(REGISTER_STATUS, CHECK_STATUS, 0, value);
     if (value != 32'h1)
       fail($sformatf("STATUS reads %08h after reset, expected 00000001", value));
     csr_check(REGISTER_CLEAR, 0);
     foreach (unmapped[i])
       csr_check(unmapped[i], 0);
+    for (int position = 4; position < 12; position++)
+      for (int word = 0; word < 3; word++)
+        if (!core_register(12'(4 * word + (1 << position))))
+          csr_check(12'(4 * word + (1 << position)), 0);
     csr_store(REGISTER_SCRATCH, 32'hFFFFFFFF);
     csr_check(REGISTER_SCRATCH, 32'hFFFFFFFF);
     csr_store(REGISTER_SCRATCH, 32'hA5A5A5A5);
@@ -3134,7 +3262,7 @@
     csr_store(REGISTER_STATUS, 32'hFFFFFFFE);
     csr_store(12'h010, 32'hFFFFFFFF);
     csr_store(12'h804, 32'hFFFFFFFF);
-    csr_check(REGISTER_ID, {16'h7A5E, 8'h01, 8'(retry_depth)});
+    csr_check(REGISTER_ID, {16'h7A5E, ID_VERSION, 8'(retry_depth)});
     csr_check(REGISTER_STATUS, 32'h1);
     csr_check(12'h010, 0);
     csr_check(REGISTER_SCRATCH, 32'h13579BDF);
@@ -3154,7 +3282,7 @@
     check_registers();
 
     csr_store(lane_register(0, COUNT_CLEAN), 32'hFFFFFFFF);
-    csr_store(lane_register(1, 8), 32'hFFFFFFFF);
+    rearm_log(1);
     for (int lane = 0; lane < LANES; lane++)
       for (int i = 0; i < 64; i++) begin
         logic [31:0] expected = 0;
@@ -3188,7 +3316,7 @@
     // With test_mode high the resets follow their pins, which are high, so the port must work as usual.
     test_mode = 1'b1;
     wait_core(8);
-    csr_check(REGISTER_ID, {16'h7A5E, 8'h01, 8'(retry_depth)});
+    csr_check(REGISTER_ID, {16'h7A5E, ID_VERSION, 8'(retry_depth)});
     csr_store(REGISTER_SCRATCH, 32'h0DDBA115);
     csr_check(REGISTER_SCRATCH, 32'h0DDBA115);
     csr_check(REGISTER_STATUS, 32'h1);
@@ -3311,8 +3439,8 @@
   endtask
 
   // Rereads of every kind after a failed first attempt, with a first attempt corrected at once behind each.
-  // A corrected reread leaves as class 3, clean and failed ones keep their classes, and the log keeps the
-  // merge's class 1 with the reread bit.
+  // A corrected reread leaves as class 3, and clean and failed ones keep their classes. A corrected reread
+  // finds its first attempt in the log, and after a re-arm it logs the merge's class 1 with the reread bit.
   task automatic reread_classes();
     plan_t plan;
     logic [7:0] patterns [12] = '{8'h00, 8'h00, 8'h00, 8'h01, 8'h20, 8'h04, 8'h80, 8'h03, 8'h0C, 8'h30, 8'h00, 8'h40};
@@ -3342,13 +3470,29 @@
     if (seen_reread_corrected - earlier != 2 * 6)
       fail($sformatf("%0d directed rereads left as class 3, the case has 12", seen_reread_corrected - earlier));
 
-    // LOG_STATUS typed: reread bit, class 1, word 0 corrected
+    // LOG_STATUS typed: the first attempt (class 2, severity 3) stays, then a reread into a re-armed log (reread
+    // bit, class 1, word 0 corrected)
+    for (int lane = 0; lane < LANES; lane++) begin
+      rearm_log(lane);
+      plan = base_plan();
+      plan.first_severity = 2'd3;
+      plan.reread_errors = 8'h01;
+      push_plan(lane, plan);
+    end
+    drain();
     for (int lane = 0; lane < LANES; lane++) begin
+      csr_check(lane_register(lane, 8), {16'hAC00, 8'h00, 8'(alloc_seq[lane] - 1)});
+      rearm_log(lane);
       plan = base_plan();
       plan.first_severity = 2'd3;
       plan.reread_errors = 8'h01;
+      plan.accept_delay = 16'd400;
       push_plan(lane, plan);
     end
+    wait_plans();
+    wait_core(30);
+    for (int lane = 0; lane < LANES; lane++)
+      rearm_log(lane);
     drain();
     for (int lane = 0; lane < LANES; lane++)
       csr_check(lane_register(lane, 8), {16'hD001, 8'h00, 8'(alloc_seq[lane] - 1)});
@@ -3433,6 +3577,311 @@
                      seen_reread_corrected_held, seen_reread_corrected_stalled));
   endtask
 
+  // First-error log plans. Lane 0 fails on a double error in word 1, lane 1 on severity 3, and a reread comes
+  // back clean, corrected (data bit of word 0) or poisoned (double error in word 2).
+  localparam int LOG_CLEAN = 0;
+  localparam int LOG_CORRECTED = 1;
+  localparam int LOG_POISONED = 2;
+
+  function automatic plan_t log_plan(int lane, int first, int reread = LOG_CLEAN);
+    plan_t plan = base_plan();
+    if (first == LOG_CORRECTED) begin
+      plan.first_errors = lane == 0 ? 8'h08 : 8'h00;
+      plan.first_severity = lane == 0 ? 2'd0 : 2'd1;
+    end else if (first == LOG_POISONED) begin
+      plan.first_errors = lane == 0 ? 8'h0C : 8'h00;
+      plan.first_severity = lane == 0 ? 2'd0 : 2'd3;
+    end
+    if (reread == LOG_CORRECTED)
+      plan.reread_errors = 8'h01;
+    else if (reread == LOG_POISONED)
+      plan.reread_errors = 8'h30;
+    return plan;
+  endfunction
+
+  function automatic void push_both(int first, int reread = LOG_CLEAN);
+    for (int lane = 0; lane < LANES; lane++)
+      push_plan(lane, log_plan(lane, first, reread));
+  endfunction
+
+  task automatic rearm_both();
+    for (int lane = 0; lane < LANES; lane++)
+      rearm_log(lane);
+  endtask
+
+  task automatic expect_overrun(bit set);
+    logic [31:0] value;
+    for (int lane = 0; lane < LANES; lane++) begin
+      csr_read(lane_register(lane, 8), CHECK_EXACT, log_status[lane], value);
+      if (value[24] != set || !value[31])
+        fail($sformatf("lane %0d LOG_STATUS reads %08h, expected a held log with bit 24 at %0b", lane, value, set));
+    end
+  endtask
+
+  // Every row of the first-error table on both lanes, with the log read back after each step
+  task automatic first_error_rows();
+    rearm_both();
+    check_registers();
+    push_both(LOG_CORRECTED);
+    drain();
+    expect_overrun(0);
+    push_both(LOG_CORRECTED);
+    drain();
+    expect_overrun(1);
+    check_registers();
+
+    // a retried slot into an empty log, into one holding class 1 and into one holding class 2
+    for (int reread = LOG_CLEAN; reread <= LOG_POISONED; reread++) begin
+      rearm_both();
+      push_both(LOG_POISONED, reread);
+      drain();
+      expect_overrun(0);
+      check_registers();
+      rearm_both();
+      push_both(LOG_CORRECTED);
+      push_both(LOG_POISONED, reread);
+      drain();
+      expect_overrun(1);
+      check_registers();
+      push_both(LOG_POISONED, reread);
+      push_both(LOG_CORRECTED);
+      drain();
+      check_registers();
+    end
+
+    // a reread that finds the log re-armed after its first attempt
+    for (int reread = LOG_CLEAN; reread <= LOG_POISONED; reread++) begin
+      plan_t plan;
+      rearm_both();
+      for (int lane = 0; lane < LANES; lane++) begin
+        plan = log_plan(lane, LOG_POISONED, reread);
+        plan.accept_delay = 16'd400;
+        push_plan(lane, plan);
+      end
+      wait_plans();
+      wait_core(30);
+      rearm_both();
+      drain();
+      for (int lane = 0; lane < LANES; lane++)
+        csr_check(lane_register(lane, 8), reread == LOG_CLEAN ? 32'h0
+                  : {reread == LOG_CORRECTED ? 16'hD001 : 16'hE040, 8'h00, 8'(alloc_seq[lane] - 1)});
+      check_registers();
+    end
+  endtask
+
+  // A reread that finds a corrected first attempt of another slot in the log, taken after a re-arm while
+  // the reread waited
+  task automatic reread_over_corrected();
+    plan_t plan;
+    for (int reread = LOG_CORRECTED; reread <= LOG_POISONED; reread++) begin
+      rearm_both();
+      for (int lane = 0; lane < LANES; lane++) begin
+        plan = log_plan(lane, LOG_POISONED, reread);
+        plan.accept_delay = 16'd400;
+        push_plan(lane, plan);
+      end
+      wait_plans();
+      wait_core(30);
+      rearm_both();
+      push_both(LOG_CORRECTED);
+      drain();
+      for (int lane = 0; lane < LANES; lane++)
+        csr_check(lane_register(lane, 8), {lane == 0 ? 16'h9002 : 16'h9400, 8'h00, 8'(alloc_seq[lane] - 1)});
+      check_registers();
+    end
+  endtask
+
+  // With the retry table full and its requests held, the log is re-armed, takes a corrected first attempt,
+  // and then an overflow replaces it.
+  task automatic overflow_over_corrected();
+    for (int lane = 0; lane < LANES; lane++) begin
+      retry_hold[lane] = 1;
+      retry_guard[lane] = 0;
+      for (int i = 0; i < retry_depth; i++)
+        push_plan(lane, log_plan(lane, LOG_POISONED, i % 3));
+    end
+    wait_plans();
+    wait_core(60);
+    for (int lane = 0; lane < LANES; lane++)
+      if (entry_count[lane] != retry_depth)
+        fail($sformatf("bench expected a full retry table on lane %0d, found %0d entries", lane, entry_count[lane]));
+    rearm_both();
+    push_both(LOG_CORRECTED);
+    push_both(LOG_POISONED);
+    wait_plans();
+    wait_core(30);
+    for (int lane = 0; lane < LANES; lane++) begin
+      csr_check(lane_register(lane, 8), {lane == 0 ? 16'hA120 : 16'hAD00, 8'h00, 8'(alloc_seq[lane] - 1)});
+      retry_hold[lane] = 0;
+    end
+    drain();
+    check_registers();
+    for (int lane = 0; lane < LANES; lane++)
+      retry_guard[lane] = 1;
+  endtask
+
+  // The core reset clears a held log and its bit 24. From slot 0 after the reset: slot 1 fails on word 0 and
+  // is logged, its corrected reread leaves the log, and a corrected first attempt of slot 2 sets bit 24.
+  task automatic reset_and_example();
+    logic [31:0] value;
+    int tries;
+    plan_t plan;
+    expect_overrun(1);
+    for (int lane = 0; lane < LANES; lane++) begin
+      mix_clean[lane] = 100;
+      mix_corrected[lane] = 0;
+    end
+    core_reset_request = 8;
+    while (!core_resetting)
+      @(posedge clk_core);
+    while (core_resetting)
+      @(posedge clk_core);
+    tries = 0;
+    value = 0;
+    while (!value[0] && tries < 20) begin
+      csr_read(REGISTER_STATUS, CHECK_STATUS, 0, value);
+      tries++;
+    end
+    if (!value[0])
+      fail("STATUS bit 0 did not return after the core reset");
+    drain();
+    for (int lane = 0; lane < LANES; lane++) begin
+      csr_check(lane_register(lane, 8), 0);
+      csr_check(lane_register(lane, 9), 0);
+    end
+    check_registers();
+
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (alloc_seq[lane] != 1)
+        fail($sformatf("lane %0d allocated %0d slots after the core reset, the example needs 1", lane, alloc_seq[lane]));
+      plan = base_plan();
+      plan.first_errors = 8'h03;
+      plan.reread_errors = 8'h01;
+      push_plan(lane, plan);
+    end
+    drain();
+    for (int lane = 0; lane < LANES; lane++) begin
+      csr_check(lane_register(lane, 8), 32'hA0100001);
+      plan = base_plan();
+      plan.first_errors = 8'h01;
+      push_plan(lane, plan);
+    end
+    drain();
+    for (int lane = 0; lane < LANES; lane++)
+      csr_check(lane_register(lane, 8), 32'hA1100001);
+    check_registers();
+  endtask
+
+  // Writes to the other lane registers, to the other lane's LOG_STATUS and to CLEAR of the other lane leave a
+  // log alone, and CLEAR empties it with its counters.
+  task automatic other_writes();
+    int indices [8] = '{0, 7, 9, 10, 12, 24, 40, 63};
+    for (int lane = 0; lane < LANES; lane++)
+      foreach (indices[i])
+        csr_store(lane_register(lane, indices[i]), 32'hFFFFFFFF);
+    check_registers();
+    for (int lane = 0; lane < LANES; lane++) begin
+      rearm_log(lane);
+      check_registers();
+      push_both(LOG_CORRECTED);
+      push_both(LOG_CORRECTED);
+      drain();
+      check_registers();
+    end
+    clear_lanes(2'b01);
+    check_registers();
+    clear_lanes(2'b10);
+    check_registers();
+  endtask
+
+  // A LOG_STATUS write or a CLEAR inside a run of corrected first attempts, one merge in every cycle. The
+  // event in the pulse's own cycle must be lost with those before it, and the next one logged. For a CLEAR
+  // the corrected counter must agree with the same cut.
+  task automatic pulse_in_event_cycle(int lane, bit clear);
+    plan_t plan;
+    int first = alloc_seq[lane];
+    int start_cycle;
+    int end_cycle;
+    int cut;
+    for (int i = 0; i < 64; i++) begin
+      plan = base_plan();
+      plan.latency = 8'd0;
+      plan.first_errors = 8'(WORD_DATA_BIT) << (2 * (i % 4));
+      push_plan(lane, plan);
+    end
+    while (alloc_seq[lane] < first + 12)
+      @(posedge clk_core);
+    traced_write(lane, clear, start_cycle, end_cycle);
+    drain();
+    resolve_cut(lane, start_cycle, end_cycle, cut);
+    if (cut > 0 && cut < log_items[lane] && log_item_cycle[lane][cut] == log_item_cycle[lane][cut - 1] + 1) begin
+      if (clear)
+        seen_clear_same_cycle++;
+      else
+        seen_rearm_same_cycle++;
+    end else if (cut >= 0) begin
+      fail($sformatf("lane %0d %s did not land between two merges of the run (cut %0d of %0d)",
+                     lane, clear ? "CLEAR" : "LOG_STATUS write", cut, log_items[lane]));
+    end
+    if (clear && cut >= 0) begin
+      for (int i = 0; i < COUNTERS; i++) begin
+        counter_early[lane][i] = 0;
+        counter_late[lane][i] = 0;
+      end
+      counter_early[lane][COUNT_CORRECTED] = log_items[lane] - cut;
+      counter_late[lane][COUNT_CORRECTED] = log_items[lane] - cut;
+    end
+    check_registers();
+  endtask
+
+  // LOG_STATUS writes to both lanes under mixed traffic with rereads, cancels and strays. The counters go on
+  // exactly as without the writes.
+  task automatic rearm_under_traffic();
+    int start_cycle [LANES];
+    int end_cycle [LANES];
+    int cut;
+    start_traffic(30, 40);
+    for (int lane = 0; lane < LANES; lane++) begin
+      ready_mode[lane] = READY_RANDOM;
+      ready_percent[lane] = 85;
+      latency_max[lane] = 8;
+      reorder_percent[lane] = 20;
+      write_percent[lane] = 2;
+      stray_percent[lane] = 1;
+    end
+    wait_core(300);
+    for (int lane = 0; lane < LANES; lane++) begin
+      traced_write(lane, 0, start_cycle[lane], end_cycle[lane]);
+      wait_core(40);
+    end
+    wait_core(200);
+    drain();
+    for (int lane = 0; lane < LANES; lane++)
+      resolve_cut(lane, start_cycle[lane], end_cycle[lane], cut);
+    check_registers();
+  endtask
+
+  task automatic test_first_error();
+    cycle_limit = 30000;
+    csr_check(REGISTER_ID, 32'h7A5E0210);
+    first_error_rows();
+    reread_over_corrected();
+    overflow_over_corrected();
+    reset_and_example();
+    other_writes();
+    for (int lane = 0; lane < LANES; lane++)
+      for (int clear = 0; clear < 2; clear++)
+        pulse_in_event_cycle(lane, clear);
+    rearm_under_traffic();
+    for (int lane = 0; lane < LANES; lane++)
+      for (int row = 0; row < LOG_ROWS; row++)
+        if (seen_log_rows[lane][row] == 0)
+          fail($sformatf("lane %0d met no log event of first-error row %0d", lane, row));
+    if (seen_rearm_same_cycle < 2 || seen_clear_same_cycle < 2)
+      fail($sformatf("%0d LOG_STATUS writes and %0d CLEARs landed in a log event's cycle, the case needs 2 of each",
+                     seen_rearm_same_cycle, seen_clear_same_cycle));
+  endtask
+
   // Director
   int test_hash = 0;
 
@@ -3460,6 +3909,7 @@
       "registers": test_registers();
       "strays": test_strays();
       "reread": test_reread();
+      "first_error": test_first_error();
       default: fail($sformatf("unknown +test=%s", test_name));
     endcase
     poll_off();
@@ -3481,6 +3931,14 @@
              seen_waiting_at_fall, seen_ended_at_third);
     $display("note: corrected rereads sent as class 3 %0d, %0d right behind a stall, offered with ready low in %0d cycles",
              seen_reread_corrected, seen_reread_corrected_stalled, seen_reread_corrected_held);
+    for (int lane = 0; lane < LANES; lane++) begin
+      string rows;
+      rows = "";
+      for (int row = 0; row < LOG_ROWS; row++)
+        rows = {rows, $sformatf(" %0d", seen_log_rows[lane][row])};
+      $display("note: lane %0d log events by first-error row:%s", lane, rows);
+    end
+    $display("note: LOG_STATUS writes and CLEARs in a log event's cycle %0d and %0d", seen_rearm_same_cycle, seen_clear_same_cycle);
     $display("FIGURE cycles %0d", core_cycle);
     finish_bench();
   end
