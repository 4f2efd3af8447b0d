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
 
@@ -399,6 +402,7 @@
     .sweep_enable   (sweep_enable),
     .force_pass     (force_pass),
     .init_request   (init_request),
+    .shift_pending  (shift_pending),
     .sample_activity(sample_activity),
     .lane_valid     (sample0_valid | sample1_valid),
     .bank_pass_done (bank_pass_done),
@@ -490,6 +494,9 @@
     .cold_cause (cold_cause),
     .cold_write (cold_write),
     .cold_epoch (cold_epoch),
+    .mark_clear_toggle(mark_clear_toggle),
+    .level      (cold_level),
+    .level_mark (cold_mark),
     .busy       (queue_busy)
   );
 
@@ -521,6 +528,7 @@
     .catchup_busy    (catchup_busy),
     .skip_count      (skip_count),
     .drained         (drained),
+    .sweep_active    (sweep_active),
     .now             (now),
     .hist_overflow   (hist_overflow),
     .parity_error    (parity_error),
@@ -530,6 +538,9 @@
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
@@ -30,6 +30,7 @@
   input  wire                 catchup_busy,
   input  wire [1:0]           skip_count,
   input  wire                 drained,
+  input  wire                 sweep_active,
   input  wire [12:0]          now,
   input  wire [7:0]           hist_overflow,
   input  wire [NUM_BANKS-1:0] parity_error,
@@ -39,6 +40,9 @@
   input  wire [31:0]          untracked_count1,
   input  wire [31:0]          deferred_count,
   input  wire [31:0]          cold_count,
+  input  wire [9:0]           cold_level,
+  input  wire [9:0]           cold_mark,
+  output wire                 mark_clear_toggle,
 
   output wire [7:0]           access_valid,
   output wire [1:0]           access_op,
@@ -67,6 +71,7 @@
   localparam WORD_UNTRACKED      = 11;
   localparam WORD_DEFERRED       = 12;
   localparam WORD_COLD           = 13;
+  localparam WORD_COLD_LEVEL     = 14;
 
   localparam [1:0]  OP_READ      = 2'd0;
   localparam [1:0]  OP_CLEAR     = 2'd1;
@@ -139,6 +144,7 @@
   reg          shift_toggle;
   reg          overflow_clear_toggle;
   reg          parity_clear_toggle;
+  reg          mark_clear_toggle_q;
 
   reg  [7:0]   access_valid_q;
   reg  [1:0]   access_op_q;
@@ -176,7 +182,8 @@
       WORD_SAMPLE_COUNT,
       WORD_UNTRACKED,
       WORD_DEFERRED,
-      WORD_COLD: word_read_only = 1'b1;
+      WORD_COLD,
+      WORD_COLD_LEVEL: word_read_only = 1'b1;
       default: word_mapped = 1'b0;
     endcase
   end
@@ -226,6 +233,7 @@
     | ({32{word_select[WORD_UNTRACKED]}}      & untracked_sum)
     | ({32{word_select[WORD_DEFERRED]}}       & deferred_snapshot)
     | ({32{word_select[WORD_COLD]}}           & cold_snapshot)
+    | ({32{word_select[WORD_COLD_LEVEL]}}     & {6'd0, cold_mark, 6'd0, cold_level})
     | ({32{budget_select}}                    & {20'd0, budget_read});
 
   // histogram access engine
@@ -237,7 +245,6 @@
     if (reset_q) begin
       state          <= STATE_IDLE;
       ack_q          <= 1'b0;
-      error_q        <= 1'b0;
       abandoned      <= 1'b0;
       access_valid_q <= 8'd0;
       access_op_q    <= OP_READ;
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
@@ -386,7 +397,9 @@
   reg [4:0] shift_q;
 
   wire shift_change   = shift_toggle ^ shift_seen;
-  wire shift_apply    = shift_pending_q & shift_settled & ~shift_applied & ~shift_change & drained_q;
+  // A pass that is running keeps the shift that it started with, so the new shift waits for its end.
+  wire shift_apply    = shift_pending_q & shift_settled & ~shift_applied & ~shift_change & drained_q &
+                        ~sweep_active;
   wire overflow_clear = overflow_clear_toggle ^ overflow_clear_seen;
   wire parity_clear   = parity_clear_toggle ^ parity_clear_seen;
 
@@ -438,7 +451,8 @@
     end
   end
 
-  assign cfg_ack        = ack_q;
+  assign cfg_ack           = ack_q;
+  assign mark_clear_toggle = mark_clear_toggle_q;
   assign cfg_rdata      = rdata_q;
   assign cfg_error      = error_q;
 
diff -ruN a/rtl/lr_sweep.v b/rtl/lr_sweep.v
--- a/rtl/lr_sweep.v
+++ b/rtl/lr_sweep.v
@@ -11,6 +11,7 @@
   input  wire                 sweep_enable,
   input  wire                 force_pass,
   input  wire                 init_request,
+  input  wire                 shift_pending,
   input  wire                 sample_activity,
   input  wire                 lane_valid,
 
@@ -100,9 +101,11 @@
   wire force_accept = force_edge & ~active_q & ~any_pending;
 
   // pass start, init first
+  // No age or catch-up pass starts while a new shift is pending, so none runs across the change. They
+  // wait for the init pass that follows it.
   wire start_init    = ~active_q & init_pending_q;
-  wire start_catchup = ~active_q & ~init_pending_q & catchup_pending_q;
-  wire start_age     = ~active_q & ~init_pending_q & ~catchup_pending_q & age_pending_q;
+  wire start_catchup = ~active_q & ~init_pending_q & ~shift_pending & catchup_pending_q;
+  wire start_age     = ~active_q & ~init_pending_q & ~shift_pending & ~catchup_pending_q & age_pending_q;
   wire start         = start_init | start_catchup | start_age;
 
   reg [1:0] start_mode;
diff -ruN a/formal/broken/status_shift_in_pass.patch b/formal/broken/status_shift_in_pass.patch
--- a/formal/broken/status_shift_in_pass.patch
+++ b/formal/broken/status_shift_in_pass.patch
@@ -0,0 +1,12 @@
+--- rtl/lr_csr_core.v
++++ rtl/lr_csr_core.v
+@@ -398,8 +398,7 @@
+ 
+   wire shift_change   = shift_toggle ^ shift_seen;
+   // A pass that is running keeps the shift that it started with, so the new shift waits for its end.
+-  wire shift_apply    = shift_pending_q & shift_settled & ~shift_applied & ~shift_change & drained_q &
+-                        ~sweep_active;
++  wire shift_apply    = shift_pending_q & shift_settled & ~shift_applied & ~shift_change & drained_q;
+   wire overflow_clear = overflow_clear_toggle ^ overflow_clear_seen;
+   wire parity_clear   = parity_clear_toggle ^ parity_clear_seen;
+ 
diff -ruN a/formal/broken/sweep_age_in_shift.patch b/formal/broken/sweep_age_in_shift.patch
--- a/formal/broken/sweep_age_in_shift.patch
+++ b/formal/broken/sweep_age_in_shift.patch
@@ -0,0 +1,11 @@
+--- rtl/lr_sweep.v
++++ rtl/lr_sweep.v
+@@ -105,7 +105,7 @@
+   // wait for the init pass that follows it.
+   wire start_init    = ~active_q & init_pending_q;
+   wire start_catchup = ~active_q & ~init_pending_q & ~shift_pending & catchup_pending_q;
+-  wire start_age     = ~active_q & ~init_pending_q & ~shift_pending & ~catchup_pending_q & age_pending_q;
++  wire start_age     = ~active_q & ~init_pending_q & ~catchup_pending_q & age_pending_q;
+   wire start         = start_init | start_catchup | start_age;
+ 
+   reg [1:0] start_mode;
diff -ruN a/formal/formal.mk b/formal/formal.mk
--- a/formal/formal.mk
+++ b/formal/formal.mk
@@ -2,7 +2,7 @@
 FORMAL_SBY   = sby -f
 
 # unit and task of each proof
-FORMAL_PROOFS = bank_parity:prove status_sticky:prove hist_bank:local hist_bank:count
+FORMAL_PROOFS = bank_parity:prove status_sticky:prove shift_pass:prove hist_bank:local hist_bank:count
 
 # broken copy, unit and the property that must fail on it
 FORMAL_BAD = \
@@ -24,6 +24,8 @@
   status_parity_pulse:status_sticky:parity_hold \
   status_parity_uncleared:status_sticky:parity_cleared \
   status_bits_swapped:status_sticky:status_bits \
+  status_shift_in_pass:status_sticky:shift_kept \
+  sweep_age_in_shift:shift_pass:pass_after_init \
   hist_wrap:hist_bank:no_wrap \
   hist_overflow_lost:hist_bank:overflow_set \
   hist_join_lost:hist_bank:final_count \
diff -ruN a/formal/shift_pass.sby b/formal/shift_pass.sby
--- a/formal/shift_pass.sby
+++ b/formal/shift_pass.sby
@@ -0,0 +1,24 @@
+[tasks]
+prove
+bad
+
+[options]
+prove: mode prove
+prove: depth 16
+timeout 600
+bad: mode bmc
+bad: depth 30
+
+[engines]
+smtbmc z3
+
+[script]
+read_slang --top shift_pass_check lr_sync.v lr_csr_core.v lr_sweep.v shift_pass_check.sv
+prep -top shift_pass_check
+memory_map
+
+[files]
+../rtl/lr_sync.v
+../rtl/lr_csr_core.v
+../rtl/lr_sweep.v
+shift_pass_check.sv
diff -ruN a/formal/shift_pass_check.sv b/formal/shift_pass_check.sv
--- a/formal/shift_pass_check.sv
+++ b/formal/shift_pass_check.sv
@@ -0,0 +1,176 @@
+module shift_pass_check (
+  input wire         clk,
+  input wire         rst,
+  input wire         cfg_req,
+  input wire [15:0]  cfg_addr,
+  input wire         cfg_write,
+  input wire [31:0]  cfg_wdata,
+  input wire         fab_reset,
+  input wire         drained,
+  input wire [12:0]  now,
+  input wire         tick,
+  input wire         epoch_start,
+  input wire         sample_activity,
+  input wire         lane_valid,
+  input wire [17:0]  bank_pass_done,
+  input wire         hist_clear_busy,
+  input wire [7:0]   hist_overflow,
+  input wire [17:0]  parity_error,
+  input wire [7:0]   access_done,
+  input wire [255:0] access_data
+);
+
+  reg [1:0] cycle = 2'd0;
+
+  always @(posedge clk) begin
+    if (cycle != 2'd3)
+      cycle <= cycle + 2'd1;
+  end
+
+  always @(posedge clk) begin
+    if (cycle == 2'd0)
+      assume (rst);
+  end
+
+  // register block and sweep controller, on one clock
+  wire         cfg_ack;
+  wire [31:0]  cfg_rdata;
+  wire         cfg_error;
+  wire         request_seen;
+  wire         busy;
+  wire [767:0] budgets;
+  wire [4:0]   shift;
+  wire [11:0]  idle_threshold;
+  wire         sweep_enable;
+  wire         freeze;
+  wire         force_pass;
+  wire         init_request;
+  wire         shift_pending;
+  wire [7:0]   access_valid;
+  wire [1:0]   access_op;
+  wire [7:0]   access_address;
+  wire         init_busy;
+  wire         catchup_busy;
+  wire [1:0]   skip_count;
+  wire         sweep_active;
+  wire         pass_seq;
+  wire [1:0]   pass_mode;
+  wire         sweep_urgent;
+  wire         report_idle;
+  wire [12:0]  idle_ticks;
+  wire         block;
+
+  lr_csr_core #(
+    .NUM_BANKS(18)
+  ) u_csr (
+    .clk             (clk),
+    .free_clk        (clk),
+    .rst             (rst),
+    .cfg_req         (cfg_req),
+    .cfg_addr        (cfg_addr),
+    .cfg_write       (cfg_write),
+    .cfg_wdata       (cfg_wdata),
+    .cfg_ack         (cfg_ack),
+    .cfg_rdata       (cfg_rdata),
+    .cfg_error       (cfg_error),
+    .fab_reset       (fab_reset),
+    .request_seen    (request_seen),
+    .busy            (busy),
+    .budgets         (budgets),
+    .shift           (shift),
+    .idle_threshold  (idle_threshold),
+    .sweep_enable    (sweep_enable),
+    .freeze          (freeze),
+    .force_pass      (force_pass),
+    .init_request    (init_request),
+    .shift_pending   (shift_pending),
+    .init_busy       (init_busy),
+    .catchup_busy    (catchup_busy),
+    .skip_count      (skip_count),
+    .drained         (drained),
+    .sweep_active    (sweep_active),
+    .now             (now),
+    .hist_overflow   (hist_overflow),
+    .parity_error    (parity_error),
+    .accepted_count0 (32'd0),
+    .accepted_count1 (32'd0),
+    .untracked_count0(32'd0),
+    .untracked_count1(32'd0),
+    .deferred_count  (32'd0),
+    .cold_count      (32'd0),
+    .cold_level      (10'd0),
+    .cold_mark       (10'd0),
+    .mark_clear_toggle(),
+    .access_valid    (access_valid),
+    .access_op       (access_op),
+    .access_address  (access_address),
+    .access_done     (access_done),
+    .access_data     (access_data)
+  );
+
+  lr_sweep #(
+    .NUM_BANKS(18)
+  ) u_sweep (
+    .clk            (clk),
+    .rst            (rst),
+    .now            (now),
+    .tick           (tick),
+    .epoch_start    (epoch_start),
+    .sweep_enable   (sweep_enable),
+    .force_pass     (force_pass),
+    .init_request   (init_request),
+    .shift_pending  (shift_pending),
+    .sample_activity(sample_activity),
+    .lane_valid     (lane_valid),
+    .bank_pass_done (bank_pass_done),
+    .hist_clear_busy(hist_clear_busy),
+    .pass_seq       (pass_seq),
+    .pass_mode      (pass_mode),
+    .sweep_urgent   (sweep_urgent),
+    .report_idle    (report_idle),
+    .idle_ticks     (idle_ticks),
+    .sweep_active   (sweep_active),
+    .init_busy      (init_busy),
+    .catchup_busy   (catchup_busy),
+    .skip_count     (skip_count),
+    .block          (block)
+  );
+
+  // a shift change leaves the table stale until an init pass starts
+  wire      age_start = u_sweep.start_age | u_sweep.start_catchup;
+  reg       reset_past;
+  reg [4:0] shift_past;
+  reg       stale;
+  wire      changed = shift != shift_past;
+
+  always @(posedge clk) begin
+    reset_past <= u_csr.reset_q | u_sweep.rst_q;
+    shift_past <= shift;
+    if (u_csr.reset_q | u_sweep.rst_q)
+      stale <= 1'b0;
+    else
+      stale <= (stale | changed) & ~u_sweep.start_init;
+  end
+
+  always @(posedge clk) begin
+    if (cycle == 2'd3 && !reset_past) begin
+      // a pass never sees the shift change under it
+      pass_shift_kept: assert (!sweep_active || !changed);
+
+      // no age or catch-up pass starts between a change and the init pass
+      pass_after_init: assert (!((stale | changed) && age_start));
+
+      // the change and the stale table last while the shift is pending
+      changed_applied: assert (!changed || u_csr.shift_applied);
+      applied_pending: assert (!u_csr.shift_applied || shift_pending);
+      stale_pending: assert (!stale || shift_pending);
+      applied_idle: assert (!u_csr.shift_applied || !sweep_active || pass_mode == 2'd2);
+      applied_request: assert (!u_csr.shift_applied || init_busy || (init_request && !u_sweep.init_request_last_q));
+      init_pending_busy: assert (!u_sweep.init_pending_q || init_busy);
+      init_pending_idle: assert (!u_sweep.init_pending_q || !sweep_active);
+      reset_walk_quiet: assert (!u_sweep.init_after_reset_q || !shift_pending);
+      applied_start: assert (!u_csr.shift_applied || !init_busy || sweep_active || u_sweep.init_pending_q);
+    end
+  end
+
+endmodule
diff -ruN a/formal/status_sticky_check.sv b/formal/status_sticky_check.sv
--- a/formal/status_sticky_check.sv
+++ b/formal/status_sticky_check.sv
@@ -10,6 +10,7 @@
   input wire         catchup_busy,
   input wire [1:0]   skip_count,
   input wire         drained,
+  input wire         sweep_active,
   input wire [12:0]  now,
   input wire [7:0]   hist_overflow,
   input wire [17:0]  parity_error,
@@ -85,6 +86,7 @@
     .catchup_busy    (catchup_busy),
     .skip_count      (skip_count),
     .drained         (drained),
+    .sweep_active    (sweep_active),
     .now             (now),
     .hist_overflow   (hist_overflow),
     .parity_error    (parity_error),
@@ -118,6 +120,8 @@
   reg       overflow_status_past;
   reg       parity_status_past;
   reg       status_read_past;
+  reg       sweep_active_past;
+  reg [4:0] shift_past;
 
   always @(posedge clk) begin
     reset_past           <= u_csr.reset_q;
@@ -128,6 +132,8 @@
     overflow_status_past <= overflow_status;
     parity_status_past   <= parity_status;
     status_read_past     <= status_read;
+    sweep_active_past    <= sweep_active;
+    shift_past           <= shift;
   end
 
   always @(posedge clk) begin
@@ -147,6 +153,9 @@
       // a STATUS read returns both bits
       status_bits: assert (!status_read_past
                            || (u_csr.rdata_q[5] == overflow_status_past && u_csr.rdata_q[6] == parity_status_past));
+
+      // a running pass keeps its shift
+      shift_kept: assert (!sweep_active_past || shift == shift_past);
     end
   end
 
