--- a/rtl/tansy_completion_buffer.v
+++ b/rtl/tansy_completion_buffer.v
@@ -1,5 +1,6 @@
 // Completion buffer of one lane: ten 128x64 register files, five columns wide and two rows deep.
-// Slot s sits in row s[7] at address s[6:0] of every column. Bits 319:262 of a slot are spare.
+// Slot s sits in row s[7] at address s[6:0] of every column. Bit 262 of a slot marks a word written by a
+// reread, and bits 319:263 are spare.
 // Each row has its own write clock and read clock, gated by that row's enable, because at full rate
 // only one row is written and one read in a cycle and the macros draw most of the block's power.
 module tansy_completion_buffer (
@@ -12,17 +13,18 @@
     input  [255:0] write_data,
     input  [3:0]   write_poison,
     input  [1:0]   write_class,
+    input          write_reread,
 
     input          read_enable,
     input  [7:0]   read_slot,
-    output [261:0] row0_data,
-    output [261:0] row1_data
+    output [262:0] row0_data,
+    output [262:0] row1_data
 );
 
     genvar row;
     genvar column;
 
-    wire [319:0] write_word = {58'd0, write_class, write_poison, write_data};
+    wire [319:0] write_word = {57'd0, write_reread, write_class, write_poison, write_data};
     wire [639:0] read_words;
 
     generate
@@ -64,7 +66,7 @@
         end
     endgenerate
 
-    assign row0_data = read_words[261:0];
-    assign row1_data = read_words[581:320];
+    assign row0_data = read_words[262:0];
+    assign row1_data = read_words[582:320];
 
 endmodule
--- a/rtl/tansy_lane.v
+++ b/rtl/tansy_lane.v
@@ -350,8 +350,8 @@
     );
 
     // completion buffer
-    wire [261:0] row0_data;
-    wire [261:0] row1_data;
+    wire [262:0] row0_data;
+    wire [262:0] row1_data;
 
     tansy_completion_buffer completion_buffer (
         .clk          (clk),
@@ -362,6 +362,7 @@
         .write_data   (d3_data),
         .write_poison (merge_poison),
         .write_class  (merge_class),
+        .write_reread (d3_reread),
         .read_enable  (retire_read),
         .read_slot    (head_slot),
         .row0_data    (row0_data),
--- a/rtl/tansy_retire.v
+++ b/rtl/tansy_retire.v
@@ -2,7 +2,8 @@
 // A read is committed at R5, two edges before the output register can take it, so the output register has
 // two skid entries behind it and a read is issued only when the output register, the skid entries and the
 // read in flight leave a place free. That keeps out_ready away from the read path and loses nothing when
-// it falls. A cancelled slot has poison and class forced on the way out.
+// it falls. A cancelled slot has poison and class forced on the way out, and a corrected reread leaves as
+// class 3.
 module tansy_retire (
     input          clk,
     input          reset,
@@ -14,8 +15,8 @@
     input          head_poison,
     output         read,
 
-    input  [261:0] row0_data,
-    input  [261:0] row1_data,
+    input  [262:0] row0_data,
+    input  [262:0] row1_data,
 
     output         out_valid,
     output [255:0] out_data,
@@ -62,8 +63,11 @@
     end
 
     // arriving word
-    wire [1:0]   row0_class = flight_poison ? 2'd2 : row0_data[261:260];
-    wire [1:0]   row1_class = flight_poison ? 2'd2 : row1_data[261:260];
+    // Bit 262 marks a word written by a reread, and it turns class 1 into class 3. Classes 0 and 2 pass.
+    wire [1:0]   row0_word_class = {row0_data[261] | (row0_data[262] & row0_data[260]), row0_data[260]};
+    wire [1:0]   row1_word_class = {row1_data[261] | (row1_data[262] & row1_data[260]), row1_data[260]};
+    wire [1:0]   row0_class = flight_poison ? 2'd2 : row0_word_class;
+    wire [1:0]   row1_class = flight_poison ? 2'd2 : row1_word_class;
     wire [269:0] row0_word = {flight_slot, row0_class, row0_data[259:256] | {4{flight_poison}}, row0_data[255:0]};
     wire [269:0] row1_word = {flight_slot, row1_class, row1_data[259:256] | {4{flight_poison}}, row1_data[255:0]};
     wire [269:0] arriving = flight_slot[7] ? row1_word : row0_word;
