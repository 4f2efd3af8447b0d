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
diff -ruN a/rtl/lr_bank.v b/rtl/lr_bank.v
--- a/rtl/lr_bank.v
+++ b/rtl/lr_bank.v
@@ -70,7 +70,7 @@
   localparam [1:0] MODE_CATCHUP = 2'd1;
   localparam [1:0] MODE_INIT    = 2'd2;
 
-  // queue record: {same, write, budget, tag, entry, word}
+  // queue record: {same page, write, budget, tag, entry, word}
   localparam RECORD_BITS = 39;
 
   // cold record: {epoch, write, cause, tag, entry, word}
@@ -174,9 +174,12 @@
   wire [RECORD_BITS-1:0] record0 = {1'b0, request0_write, request0_budget, request0_tag, request0_entry, request0_word};
   wire [RECORD_BITS-1:0] record1 = {1'b0, request1_write, request1_budget, request1_tag, request1_entry, request1_word};
 
-  // lane 1 in the same cycle as lane 0 is marked so that it takes lane 0's time
+  // Lane 1 of a pair takes its own time, since a sweep read between the pair's two reads can restamp
+  // its word. Lane 1 that carries lane 0's page is marked, so that it counts age 0 on lane 0's entry.
+  wire                   same_page     = (request0_tag == request1_tag) & (request0_word == request1_word)
+                                       & (request0_entry == request1_entry);
   wire [RECORD_BITS-1:0] first_record  = match0 ? record0 : record1;
-  wire [RECORD_BITS-1:0] second_record = {1'b1, record1[RECORD_BITS-2:0]};
+  wire [RECORD_BITS-1:0] second_record = {same_page, record1[RECORD_BITS-2:0]};
   wire                   first_valid   = match0 | match1;
   wire                   second_valid  = match0 & match1;
 
@@ -246,14 +249,13 @@
   reg [12:0] stage5_limit;
   reg [12:0] stage5_time;
   reg        stage5_hit;
+  reg        stage5_pair;
   reg        stage5_cold;
   reg  [1:0] stage5_live;
   reg  [1:0] stage5_zero;
   reg  [1:0] stage5_restamp_parity;
   reg        stage5_error;
 
-  reg [12:0] last_sample_time;
-
   // sweep walk
   reg        done_seq;
   reg        walk_finished;
@@ -376,7 +378,7 @@
   wire        bad0    = ^stored0;
   wire        bad1    = ^stored1;
 
-  wire [12:0] op_time     = (stage4_sample & stage4_same) ? last_sample_time : now;
+  wire [12:0] op_time     = now;
   wire        time_parity = ^op_time;
   wire [12:0] age0        = op_time - stored0[28:16];
   wire [12:0] age1        = op_time - stored1[28:16];
@@ -411,6 +413,7 @@
     stage5_limit <= limit_next;
     stage5_time <= op_time;
     stage5_hit <= stage4_valid & stage4_sample & hit;
+    stage5_pair <= stage4_sample & stage4_same;
     stage5_cold <= selected[30];
     stage5_live[0] <= stage4_valid & ~stage4_sample & stored0[29] & ~bad0;
     stage5_live[1] <= stage4_valid & ~stage4_sample & stored1[29] & ~bad1;
@@ -420,11 +423,6 @@
     stage5_restamp_parity[1] <= ~(^stored1[28:16] ^ time_parity);
   end
 
-  always @(posedge bank_clk) begin
-    if (stage4_valid & stage4_sample)
-      last_sample_time <= op_time;
-  end
-
   // edge 6 bin, budget test, cold rules and write-back
   wire [12:0] stage5_age [0:1];
   wire [1:0]  reach;
@@ -448,7 +446,7 @@
       wire [12:0] time_next;
       wire        parity_next;
 
-      assign reach[i]     = (stage5_age[i] >= stage5_limit);
+      assign reach[i]     = (stage5_age[i] >= stage5_limit) & ~(stage5_pair & (stage5_entry == i));
       assign saturate[i]  = stage5_live[i] & (stage5_age[i][12] | (catchup_mode & ~reach[i]));
       assign want[i]      = (stage5_live[i] & report_idle_copy & ~old_entry[30] & (catchup_mode ? saturate[i] : reach[i]))
                           | (sampled & reach[i] & ~stage5_cold);
@@ -489,7 +487,7 @@
   // result buffer
   wire [12:0] hit_age = stage5_entry ? stage5_age1 : stage5_age0;
   wire [5:0]  hit_region = stage5_entry ? stage5_data[47:42] : stage5_data[15:10];
-  wire [4:0]  hit_bin = (hit_age == 13'd0) ? 5'd0
+  wire [4:0]  hit_bin = ((hit_age == 13'd0) | stage5_pair) ? 5'd0
                       : hit_age[12] ? 5'd31
                       : shift_copy + {1'b0, top_bit(hit_age[11:0])};
 
@@ -588,9 +586,6 @@
   assign parity_error = stage5_error;
 
   // activity
-  wire cold_sample_held = ((cold_count != 2'd0) & ~cold_head[25])
-                        | ((cold_count == 2'd2) & ~(cold_read ? cold_flat[25] : cold_flat[COLD_BITS+25]));
-
   assign busy = ~queue_empty
                   | stage3_valid
                   | stage4_valid
@@ -605,8 +600,7 @@
 
   assign sample_busy = ~queue_empty
                      | (samples_in_flight != 2'd0)
-                     | (result_count != 3'd0)
-                     | cold_sample_held;
+                     | (result_count != 3'd0);
   assign queue_high  = queue_high_reg;
 
 endmodule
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
@@ -237,7 +244,6 @@
     if (reset_q) begin
       state          <= STATE_IDLE;
       ack_q          <= 1'b0;
-      error_q        <= 1'b0;
       abandoned      <= 1'b0;
       access_valid_q <= 8'd0;
       access_op_q    <= OP_READ;
@@ -323,6 +329,7 @@
       shift_toggle          <= 1'b0;
       overflow_clear_toggle <= 1'b0;
       parity_clear_toggle   <= 1'b0;
+      mark_clear_toggle_q   <= 1'b0;
     end else begin
       if (write_strobe & word_select[WORD_CONTROL]) begin
         sweep_enable_q <= request_wdata[0];
@@ -339,6 +346,9 @@
         if (request_wdata[6]) begin
           parity_clear_toggle <= ~parity_clear_toggle;
         end
+        if (request_wdata[16]) begin
+          mark_clear_toggle_q <= ~mark_clear_toggle_q;
+        end
       end
 
       if (write_strobe & word_select[WORD_TIME_SHIFT]) begin
@@ -438,7 +448,8 @@
     end
   end
 
-  assign cfg_ack        = ack_q;
+  assign cfg_ack           = ack_q;
+  assign mark_clear_toggle = mark_clear_toggle_q;
   assign cfg_rdata      = rdata_q;
   assign cfg_error      = error_q;
 
