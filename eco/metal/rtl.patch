--- a/rtl/tansy_csr.v
+++ b/rtl/tansy_csr.v
@@ -29,7 +29,7 @@
   input  wire [31:0] holding
 );
 
-  localparam [31:0] IDENTIFICATION = {16'h7A5E, 8'h01, RETRY_DEPTH[7:0]};
+  localparam [31:0] IDENTIFICATION = {16'h7A5E, 8'h02, RETRY_DEPTH[7:0]};
 
   // Answer synchronizer
   wire answer_synced;
--- a/rtl/tansy_csr_bridge.v
+++ b/rtl/tansy_csr_bridge.v
@@ -3,8 +3,9 @@
 // The request level from clk_csr is synchronized, and a request is served
 // only when the bridge is armed, the request is high and the answer is low.
 // Serving takes the held access into a command register, then captures the
-// selected lane register into a holding register, issues any CLEAR pulse and
-// raises the answer level, which falls again once the request has fallen.
+// selected lane register into a holding register, issues any CLEAR or lane
+// write pulse and raises the answer level, which falls again once the request
+// has fallen.
 module tansy_csr_bridge (
   input  wire        clk,
   input  wire        reset,
@@ -18,7 +19,8 @@
   output reg         answer,
   output reg  [31:0] holding,
   output wire [5:0]  read_index,
-  output wire [1:0]  clear_lane
+  output wire [1:0]  clear_lane,
+  output wire [1:0]  lane_write
 );
 
   // Request synchronizer
@@ -99,6 +101,9 @@
   assign lane0_selected = command_address[11:8] == 4'h1;
   assign lane1_selected = command_address[11:8] == 4'h2;
 
+  // Lane register writes
+  assign lane_write = {2{capture & request_synced & command_write}} & {lane1_selected, lane0_selected};
+
   tansy_clock_gate holding_gate (
     .clock(clk),
     .enable(capture),
--- a/rtl/tansy_ecc.v
+++ b/rtl/tansy_ecc.v
@@ -95,6 +95,7 @@
   // Lanes
   wire [5:0] read_index;
   wire [1:0] clear_lane;
+  wire [1:0] lane_write;
   wire [31:0] lane0_read_data;
   wire [31:0] lane1_read_data;
 
@@ -127,6 +128,7 @@
     .retry_slot(sched0_retry_slot),
     .retry_ready(sched0_retry_ready),
     .clear(clear_lane[0]),
+    .register_write(lane_write[0]),
     .read_index(read_index),
     .read_data(lane0_read_data)
   );
@@ -160,6 +162,7 @@
     .retry_slot(sched1_retry_slot),
     .retry_ready(sched1_retry_ready),
     .clear(clear_lane[1]),
+    .register_write(lane_write[1]),
     .read_index(read_index),
     .read_data(lane1_read_data)
   );
@@ -207,7 +210,8 @@
     .answer(answer),
     .holding(holding),
     .read_index(read_index),
-    .clear_lane(clear_lane)
+    .clear_lane(clear_lane),
+    .lane_write(lane_write)
   );
 
   // Scan chains are stitched after placement.
--- a/rtl/tansy_lane.v
+++ b/rtl/tansy_lane.v
@@ -36,6 +36,7 @@
     input          retry_ready,
 
     input          clear,
+    input          register_write,
     input  [5:0]   read_index,
     output [31:0]  read_data
 );
@@ -401,6 +402,7 @@
         .reset           (reset),
         .scan_en         (scan_en),
         .clear           (clear),
+        .register_write  (register_write),
         .count_clean     (count_clean),
         .count_corrected (count_corrected),
         .count_retried   (send_retry),
--- a/rtl/tansy_lane_counters.v
+++ b/rtl/tansy_lane_counters.v
@@ -1,15 +1,18 @@
-// Per-lane event counters, last-error log and their read mux
+// Per-lane event counters, first-error log and their read mux
 //
 // Seven 32-bit wrapping counters and the two log words sit behind their own
 // clock gates, which open on an event, on CLEAR or on reset. The counters add
 // their events one cycle late from a register, and CLEAR wins over an event
-// in the same cycle. The read mux decodes read_index one-hot and returns zero
-// for every index without a register.
+// in the same cycle. The log keeps the first error until software writes
+// LOG_STATUS or clears the lane, and the overrun flag marks later first
+// attempts. The read mux decodes read_index one-hot and returns zero for
+// every index without a register.
 module tansy_lane_counters (
   input  wire        clk,
   input  wire        reset,
   input  wire        scan_en,
   input  wire        clear,
+  input  wire        register_write,
   input  wire        count_clean,
   input  wire        count_corrected,
   input  wire        count_retried,
@@ -99,21 +102,29 @@
     end
   endgenerate
 
-  // Last-error log
+  // First-error log
+  // A held log is replaced only by a first attempt of class 2 over a logged
+  // class 1, so that a correction never hides an uncorrectable read. A reread
+  // leaves a held log alone, because its first attempt was logged already.
+  wire log_rearm;
+  wire log_take;
   wire log_clock;
   reg [31:0] last_status;
   reg [31:0] last_syndrome;
 
+  assign log_rearm = register_write & (read_index == 6'd8);
+  assign log_take = log_write & (!last_status[31] | (!log_status[30] & log_status[29] & last_status[28]));
+
   tansy_clock_gate log_gate (
     .clock(clk),
-    .enable(log_write | clear),
+    .enable(log_take | clear | log_rearm),
     .reset(reset),
     .scan_enable(scan_en),
     .gated_clock(log_clock)
   );
 
   always @(posedge log_clock) begin
-    if (reset | clear) begin
+    if (reset | clear | log_rearm) begin
       last_status <= 32'd0;
       last_syndrome <= 32'd0;
     end else begin
@@ -122,6 +133,16 @@
     end
   end
 
+  // Overrun flag
+  // It sits on the ungated clock with its load enable in the D logic, so that
+  // it maps onto a spare flop, and it is set by every first attempt that
+  // finds the log held.
+  reg overrun;
+
+  always @(posedge clk) begin
+    overrun <= !(reset | clear | log_rearm) & (overrun | (log_write & !log_status[30] & last_status[31]));
+  end
+
   // Read mux
   wire [6:0] select_counter;
   wire select_status;
@@ -137,7 +158,7 @@
 
   assign select_status = read_index == 6'd8;
   assign select_syndrome = read_index == 6'd9;
-  assign selected[7] = {32{select_status}} & last_status;
+  assign selected[7] = {32{select_status}} & {last_status[31:25], overrun, last_status[23:0]};
   assign selected[8] = {32{select_syndrome}} & last_syndrome;
   assign read_data = selected[0] | selected[1] | selected[2] | selected[3] | selected[4]
                    | selected[5] | selected[6] | selected[7] | selected[8];
