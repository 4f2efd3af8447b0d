diff -ruN a/rtl/limestone_rip.v b/rtl/limestone_rip.v
--- a/rtl/limestone_rip.v
+++ b/rtl/limestone_rip.v
@@ -167,6 +167,9 @@
   wire                   push_ready;
   wire [31:0]            deferred_count;
   wire [31:0]            cold_count;
+  wire [9:0]             cold_level;
+  wire [9:0]             cold_mark;
+  wire                   mark_clear_toggle;
   wire                   collect_busy;
   wire                   queue_busy;
 
@@ -490,6 +493,9 @@
     .cold_cause (cold_cause),
     .cold_write (cold_write),
     .cold_epoch (cold_epoch),
+    .mark_clear_toggle(mark_clear_toggle),
+    .level      (cold_level),
+    .level_mark (cold_mark),
     .busy       (queue_busy)
   );
 
@@ -530,6 +536,9 @@
     .untracked_count1(untracked_count1),
     .deferred_count  (deferred_count),
     .cold_count      (cold_count),
+    .cold_level      (cold_level),
+    .cold_mark       (cold_mark),
+    .mark_clear_toggle(mark_clear_toggle),
     .access_valid    (access_valid),
     .access_op       (access_op),
     .access_address  (access_address),
diff -ruN a/rtl/lr_ahb_slave.v b/rtl/lr_ahb_slave.v
--- a/rtl/lr_ahb_slave.v
+++ b/rtl/lr_ahb_slave.v
@@ -27,7 +27,7 @@
   input  wire        core_reset
 );
 
-  localparam [31:0] ID_VALUE = 32'h4C520100;
+  localparam [31:0] ID_VALUE = 32'h4C520101;
 
   localparam [1:0] STATE_IDLE  = 2'd0;
   localparam [1:0] STATE_START = 2'd1;
diff -ruN a/rtl/lr_cold_queue.v b/rtl/lr_cold_queue.v
--- a/rtl/lr_cold_queue.v
+++ b/rtl/lr_cold_queue.v
@@ -18,6 +18,11 @@
   output wire        cold_write,
   output wire [1:0]  cold_epoch,
 
+  // level and high-water mark, read as COLD_LEVEL; the mark clear is a toggle from the core
+  input  wire        mark_clear_toggle,
+  output wire [9:0]  level,
+  output wire [9:0]  level_mark,
+
   output wire        busy
 );
 
@@ -130,12 +135,40 @@
       slot_record[2] <= arriving;
   end
 
+  // Level: records in the two macros plus the output stage (a read in flight and the three slots),
+  // 0 to 515. The registered level and the mark change only at cold clock edges, which are also the
+  // only edges at which a push or a pop happens. A clear is pending while the toggle from the core
+  // differs from its seen copy; it keeps the cold clock running (busy) until it has been taken.
+  wire [1:0] output_held = slots_used[1:0] + {1'b0, read_pending};
+  wire [9:0] level_now   = stored + {8'd0, output_held};
+  wire       mark_clear  = mark_clear_toggle ^ mark_clear_seen;
+
+  reg  [9:0] level_q;
+  reg  [9:0] mark_q;
+  reg        mark_clear_seen;
+
+  always @(posedge clk) begin
+    if (rst_local) begin
+      level_q         <= 10'd0;
+      mark_q          <= 10'd0;
+      mark_clear_seen <= 1'b0;
+    end else begin
+      level_q         <= level_now;
+      mark_clear_seen <= mark_clear_toggle;
+      if (mark_clear | (level_now > mark_q))
+        mark_q <= level_now;
+    end
+  end
+
+  assign level      = level_q;
+  assign level_mark = mark_q;
+
   assign cold_valid  = slot_valid[0];
   assign cold_page   = slot_record[0][29:0];
   assign cold_region = region_copy;
   assign cold_cause  = slot_record[0][30];
   assign cold_write  = slot_record[0][31];
   assign cold_epoch  = slot_record[0][33:32];
-  assign busy        = ~storage_empty | read_pending | |slot_valid;
+  assign busy        = ~storage_empty | read_pending | |slot_valid | mark_clear;
 
 endmodule
diff -ruN a/rtl/lr_csr_core.v b/rtl/lr_csr_core.v
--- a/rtl/lr_csr_core.v
+++ b/rtl/lr_csr_core.v
@@ -39,6 +39,9 @@
   input  wire [31:0]          untracked_count1,
   input  wire [31:0]          deferred_count,
   input  wire [31:0]          cold_count,
+  input  wire [9:0]           cold_level,
+  input  wire [9:0]           cold_mark,
+  output wire                 mark_clear_toggle,
 
   output wire [7:0]           access_valid,
   output wire [1:0]           access_op,
@@ -67,6 +70,7 @@
   localparam WORD_UNTRACKED      = 11;
   localparam WORD_DEFERRED       = 12;
   localparam WORD_COLD           = 13;
+  localparam WORD_COLD_LEVEL     = 14;
 
   localparam [1:0]  OP_READ      = 2'd0;
   localparam [1:0]  OP_CLEAR     = 2'd1;
@@ -139,6 +143,7 @@
   reg          shift_toggle;
   reg          overflow_clear_toggle;
   reg          parity_clear_toggle;
+  reg          mark_clear_toggle_q;
 
   reg  [7:0]   access_valid_q;
   reg  [1:0]   access_op_q;
@@ -176,7 +181,8 @@
       WORD_SAMPLE_COUNT,
       WORD_UNTRACKED,
       WORD_DEFERRED,
-      WORD_COLD: word_read_only = 1'b1;
+      WORD_COLD,
+      WORD_COLD_LEVEL: word_read_only = 1'b1;
       default: word_mapped = 1'b0;
     endcase
   end
@@ -226,6 +232,7 @@
     | ({32{word_select[WORD_UNTRACKED]}}      & untracked_sum)
     | ({32{word_select[WORD_DEFERRED]}}       & deferred_snapshot)
     | ({32{word_select[WORD_COLD]}}           & cold_snapshot)
+    | ({32{word_select[WORD_COLD_LEVEL]}}     & {6'd0, cold_mark, 6'd0, cold_level})
     | ({32{budget_select}}                    & {20'd0, budget_read});
 
   // histogram access engine
@@ -323,6 +330,7 @@
       shift_toggle          <= 1'b0;
       overflow_clear_toggle <= 1'b0;
       parity_clear_toggle   <= 1'b0;
+      mark_clear_toggle_q   <= 1'b0;
     end else begin
       if (write_strobe & word_select[WORD_CONTROL]) begin
         sweep_enable_q <= request_wdata[0];
@@ -339,6 +347,9 @@
         if (request_wdata[6]) begin
           parity_clear_toggle <= ~parity_clear_toggle;
         end
+        if (request_wdata[16]) begin
+          mark_clear_toggle_q <= ~mark_clear_toggle_q;
+        end
       end
 
       if (write_strobe & word_select[WORD_TIME_SHIFT]) begin
@@ -438,7 +449,8 @@
     end
   end
 
-  assign cfg_ack        = ack_q;
+  assign cfg_ack           = ack_q;
+  assign mark_clear_toggle = mark_clear_toggle_q;
   assign cfg_rdata      = rdata_q;
   assign cfg_error      = error_q;
 
