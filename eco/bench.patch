diff -ruN a/model/lr_model.sv b/model/lr_model.sv
--- a/model/lr_model.sv
+++ b/model/lr_model.sv
@@ -6,7 +6,7 @@
   localparam int NUM_BINS    = 32;
   localparam int SATURATED   = 4096;
 
-  localparam bit [31:0] ID_VALUE = 32'h4C52_0100;
+  localparam bit [31:0] ID_VALUE = 32'h4C52_0101;
 
   localparam bit [15:0] REG_ID              = 16'h0000;
   localparam bit [15:0] REG_CONTROL         = 16'h0004;
@@ -22,8 +22,13 @@
   localparam bit [15:0] REG_UNTRACKED_COUNT = 16'h002C;
   localparam bit [15:0] REG_DEFERRED_COUNT  = 16'h0030;
   localparam bit [15:0] REG_COLD_COUNT      = 16'h0034;
+  localparam bit [15:0] REG_COLD_LEVEL      = 16'h0038;
   localparam bit [15:0] REG_BUDGET          = 16'h0100;
 
+  localparam int COLD_LEVEL_MAX = 515;
+  localparam int COLD_LAG       = 2;
+  localparam int TAKEN_HISTORY  = 8192;
+
   localparam int CAUSE_REUSE = 0;
   localparam int CAUSE_IDLE  = 1;
 
@@ -157,6 +162,15 @@
     longint      pair_time_low;
     longint      pair_time_high;
 
+    // cold queue level: pushes as read from COLD_COUNT, takes as seen at the port
+    longint      cold_taken;
+    longint      taken_history[TAKEN_HISTORY];
+    longint      history_cycle;
+    longint      mark_floor;
+    longint      mark_base;
+    bit          mark_either;
+    longint      either_base;
+
     function new();
       reset();
     endfunction
@@ -181,6 +195,10 @@
       samples     = 0;
       untracked   = 0;
       epoch_known = 0;
+      cold_taken  = 0;
+      mark_floor  = 0;
+      mark_base   = 0;
+      mark_either = 0;
       generation++;
       for (int b = 0; b < NUM_BANKS; b++) begin
         for (int k = 0; k < 3; k++) issue_history[b][k] = -100;
@@ -321,7 +339,8 @@
     endfunction
 
     // One accepted sample. The bank reads the time after the edge that follows its read, up to slack
-    // cycles late. Lane 1 of a pair in one bank takes the time of lane 0.
+    // cycles late. Lane 1 of a pair in one bank takes its own time too, and on the page that lane 0
+    // carried, which it finds as lane 0 wrote it, its age is 0.
     function void sample(bit [29:0] page, bit write, longint accept, int slack, bit paired);
       int        s        = slot_of(page);
       int        bank     = s[13:9];
@@ -344,16 +363,13 @@
       end
 
       read_edge = issue_edge(bank, s[8:1], accept);
-      if (paired) begin
-        time_low  = pair_time_low;
-        time_high = pair_time_high;
-      end else begin
-        time_low  = read_edge + 1;
-        time_high = read_edge + 1 + slack;
+      time_low  = read_edge + 1;
+      time_high = read_edge + 1 + slack;
+      same_time = paired && valid[s] && touch_low[s] == pair_time_low && touch_high[s] == pair_time_high;
+      if (!paired) begin
+        pair_time_low  = time_low;
+        pair_time_high = time_high;
       end
-      pair_time_low  = time_low;
-      pair_time_high = time_high;
-      same_time      = paired && valid[s] && touch_low[s] == time_low && touch_high[s] == time_high;
 
       // a pass in progress may have visited the old entry first
       foreach (windows[i]) begin
@@ -575,7 +591,7 @@
       if (address >= REG_BUDGET && address < REG_BUDGET + 16'h0100) return 0;
       case (address)
         REG_ID, REG_STATUS, REG_COARSE_TIME, REG_HIST_DATA, REG_SAMPLE_COUNT, REG_UNTRACKED_COUNT,
-        REG_DEFERRED_COUNT, REG_COLD_COUNT: return write;
+        REG_DEFERRED_COUNT, REG_COLD_COUNT, REG_COLD_LEVEL: return write;
         REG_CONTROL, REG_TIME_SHIFT, REG_IDLE_THRESHOLD, REG_HIST_INDEX: return 0;
         REG_STATUS_CLEAR, REG_HIST_CLEAR: return 0;
         default: return 1;
@@ -625,10 +641,80 @@
         REG_IDLE_THRESHOLD: value = idle_threshold;
         REG_HIST_INDEX:     value = hist_index;
         REG_STATUS_CLEAR, REG_HIST_CLEAR: value = 0;
+        REG_COLD_LEVEL:     mask = 32'hFC00_FC00;
         default:            mask = '0;
       endcase
     endfunction
 
+    // cold queue level
+
+    function void cold_cycle(longint cycle, bit taken);
+      if (taken) cold_taken++;
+      taken_history[cycle % TAKEN_HISTORY] = cold_taken;
+      history_cycle = cycle;
+    endfunction
+
+    function longint taken_at(longint cycle);
+      if (cycle > history_cycle) cycle = history_cycle;
+      if (cycle < 0 || cycle <= history_cycle - TAKEN_HISTORY) begin
+        error($sformatf("no record of the cold port at cycle %0d", cycle));
+        return 0;
+      end
+      return taken_history[cycle % TAKEN_HISTORY];
+    endfunction
+
+    // A completed clear sets the mark to a level held after its request, so from then on the mark is
+    // bounded by the records pushed less those taken before the request.
+    function void clear_mark(longint request);
+      mark_floor = 0;
+      mark_base  = taken_at(request - COLD_LAG - 1);
+    endfunction
+
+    // a clear abandoned by an AHB reset may or may not have been performed
+    function void clear_mark_maybe(longint request);
+      mark_either = 1;
+      either_base = taken_at(request - COLD_LAG - 1);
+    endfunction
+
+    // The access waits a varying number of cycles, and the level is registered up to COLD_LAG cycles
+    // before the core performs it. So the level read is checked against the lowest and highest level
+    // between the data phase, less the lag, and the completion. Pushes at those edges lie between the
+    // COLD_COUNT reads issued just before and just after it.
+    function void check_cold_level(bit [31:0] data, longint pushed_before, longint pushed_after, longint request,
+                                   longint response);
+      longint level = data[9:0];
+      longint mark  = data[25:16];
+      longint low   = pushed_before - taken_at(response);
+      longint high  = pushed_after - taken_at(request - COLD_LAG - 1);
+      longint mark_high;
+      bit     kept;
+
+      if (low < 0) low = 0;
+      if (high > COLD_LEVEL_MAX) high = COLD_LEVEL_MAX;
+      mark_high = pushed_after - mark_base;
+      if (mark_high > COLD_LEVEL_MAX) mark_high = COLD_LEVEL_MAX;
+
+      if ((data & 32'hFC00_FC00) != 0) error($sformatf("COLD_LEVEL reads 0x%08h, unlisted bits set", data));
+      if (level < low || level > high)
+        error($sformatf("COLD_LEVEL level %0d outside %0d to %0d (pushed %0d to %0d, taken %0d to %0d)", level, low,
+                        high, pushed_before, pushed_after, taken_at(request - COLD_LAG - 1), taken_at(response)));
+      if (mark < level) error($sformatf("COLD_LEVEL mark %0d below its level %0d", mark, level));
+      if (mark > mark_high)
+        error($sformatf("COLD_LEVEL mark %0d above every level since the last clear (at most %0d)", mark, mark_high));
+      if (mark_either) begin
+        kept = mark >= mark_floor;
+        if (!kept && mark > pushed_after - either_base)
+          error($sformatf("COLD_LEVEL mark %0d after an abandoned clear is neither kept (%0d) nor cleared (at most %0d)",
+                          mark, mark_floor, pushed_after - either_base));
+        if (!kept) mark_base = either_base;
+        mark_either = 0;
+      end else if (mark < mark_floor) begin
+        error($sformatf("COLD_LEVEL mark fell from %0d to %0d without a clear", mark_floor, mark));
+      end
+      mark_floor = mark;
+      if (low > mark_floor) mark_floor = low;
+    endfunction
+
   endclass
 
 endpackage
diff -ruN a/tb/lr_bench_tasks.svh b/tb/lr_bench_tasks.svh
--- a/tb/lr_bench_tasks.svh
+++ b/tb/lr_bench_tasks.svh
@@ -39,6 +39,8 @@
     ahb_result_data.delete(id);
     ahb_result_cycle.delete(id);
     if (ahb_data_cycle.exists(id)) ahb_data_cycle.delete(id);
+    if (ahb_data_fab.exists(id)) ahb_data_fab.delete(id);
+    if (ahb_error_fab.exists(id)) ahb_error_fab.delete(id);
   endtask
 
   // also returns the core cycles at which the data phase began and the transfer completed
@@ -75,6 +77,7 @@
     ahb_wait_timed(ahb_push(address, 1'b1, data), status, unused, started, finished);
     if (status != STATUS_OKAY) fail($sformatf("write of 0x%04h gave %s", address, status_name(status)));
     else model.write_register(address, data);
+    if (status == STATUS_OKAY && address == REG_STATUS_CLEAR && data[16]) model.clear_mark(started);
     if (status == STATUS_OKAY && address == REG_HIST_CLEAR && data[1]) check_clear_span(finished - started);
     if (address == REG_CONTROL && data[2]) sweep_busy_until = core_cycle + 2 * PASS_CYCLES;
   endtask
@@ -107,6 +110,41 @@
     if (data != value) fail($sformatf("%s reads %0d, expected %0d", what, data, value));
   endtask
 
+  // COLD_LEVEL between two COLD_COUNT reads, all three back to back on the bus
+  task automatic read_cold_level(output bit [31:0] data);
+    int        ids[3];
+    int        status[3];
+    bit [31:0] values[3];
+    longint    started;
+    longint    finished;
+    ids[0] = ahb_push(REG_COLD_COUNT, 1'b0, '0);
+    ids[1] = ahb_push(REG_COLD_LEVEL, 1'b0, '0);
+    ids[2] = ahb_push(REG_COLD_COUNT, 1'b0, '0);
+    ahb_wait(ids[0], status[0], values[0]);
+    ahb_wait_timed(ids[1], status[1], values[1], started, finished);
+    ahb_wait(ids[2], status[2], values[2]);
+    data = values[1];
+    if (status[0] != STATUS_OKAY || status[1] != STATUS_OKAY || status[2] != STATUS_OKAY)
+      fail($sformatf("COLD_LEVEL read gave %s between COLD_COUNT reads that gave %s and %s", status_name(status[1]),
+                     status_name(status[0]), status_name(status[2])));
+    else model.check_cold_level(data, values[0], values[2], started, finished);
+  endtask
+
+  task automatic expect_cold_level(int level, int mark, string when);
+    bit [31:0] data;
+    read_cold_level(data);
+    if (data[9:0] != level || data[25:16] != mark)
+      fail($sformatf("COLD_LEVEL level %0d mark %0d %s, expected level %0d mark %0d", data[9:0], data[25:16], when,
+                     level, mark));
+  endtask
+
+  // the level and mark a read gives, for the log
+  task automatic show_cold_level(string when);
+    bit [31:0] data;
+    read_cold_level(data);
+    $display("COLD_LEVEL %s: level %0d mark %0d", when, data[9:0], data[25:16]);
+  endtask
+
   // a running pass may see either threshold, so it is changed only between passes
   task automatic set_threshold(int value);
     while (!quiet_at(core_cycle) || !quiet_at(core_cycle + 200)) @(posedge core_clk);
diff -ruN a/tb/lr_bench_tests.svh b/tb/lr_bench_tests.svh
--- a/tb/lr_bench_tests.svh
+++ b/tb/lr_bench_tests.svh
@@ -29,6 +29,32 @@
     end
   endfunction
 
+  // The port is held for a while, so that the level climbs, and then drains at half rate. A hold stays
+  // under 512 cycles, because the queue must never fill here: a report deferred for a full queue would
+  // be a certain report that never comes.
+  task automatic cold_level_traffic();
+    bit [31:0] data;
+    longint    phase_end;
+    for (int round = 0; round < 3; round++) begin
+      cold_ready_percent = 0;
+      phase_end = core_cycle + 400;
+      while (core_cycle < phase_end) read_cold_level(data);
+      cold_ready_percent = 50;
+      $display("COLD_LEVEL held port, round %0d: level %0d mark %0d", round, data[9:0], data[25:16]);
+
+      // clear during traffic
+      if (round == 1) begin
+        core_wait(20);
+        csr_write(REG_STATUS_CLEAR, 32'h0001_0000);
+      end
+      phase_end = core_cycle + 300;
+      while (core_cycle < phase_end) read_cold_level(data);
+      cold_ready_percent = 100;
+      core_wait(100);
+    end
+    show_cold_level("after the held rounds");
+  endtask
+
   task automatic test_workload();
     bit [29:0] pool[$];
     int        regions[$];
@@ -58,6 +84,7 @@
     rate = real'(accepted_since_reset - accepted_start) / real'(core_cycle - window_start);
     $display("FIGURE workload_end_ns %.1f", $realtime);
     $display("FIGURE samples_per_cycle %.3f", rate);
+    cold_level_traffic();
     feeding = 0;
     wait_lanes_empty();
 
@@ -517,9 +544,12 @@
 
   // cold
 
-  task automatic idle_against(int threshold, int region_count, ref bit [29:0] pages[$], ref bit used[NUM_SLOTS]);
-    int     handle;
-    longint start;
+  task automatic idle_against(int threshold, int region_count, ref bit [29:0] pages[$], ref bit used[NUM_SLOTS],
+                              input bit hold = 0);
+    int        handle;
+    longint    start;
+    bit [31:0] data;
+    int        burst;
     set_threshold(threshold);
     core_wait_until(next_epoch_cycle + 60);
     pages.delete();
@@ -530,11 +560,28 @@
     wait_lanes_empty();
     start = core_cycle;
     core_wait_until(start + 600);
+    if (hold) cold_ready_percent = 0;
     handle = model.open_window(core_cycle);
     csr_write(REG_CONTROL, 32'h5);
-    core_wait(1100);
+    if (hold) begin
+      while (core_cycle < start + 1650) read_cold_level(data);
+      core_wait_until(start + 1700);
+    end else begin
+      core_wait(1100);
+    end
     model.close_window(handle, core_cycle);
     if (core_cycle > next_epoch_cycle - 16) fail("forced pass check ran into the next epoch");
+
+    // the burst stays in the queue, and the mark keeps it once the port has taken it
+    if (hold) begin
+      csr_read(REG_COLD_COUNT, data);
+      burst = data - model.cold_taken;
+      expect_cold_level(burst, burst, "with the port held after a burst");
+      cold_ready_percent = 100;
+      wait_cold_quiet(16);
+      expect_cold_level(0, burst, "after the burst has left");
+      $display("COLD_LEVEL burst of %0d records", burst);
+    end
     check_cold_done(0);
     foreach (pages[i])
       if (model.count_observed(pages[i], CAUSE_IDLE) != (threshold < 600))
@@ -557,6 +604,7 @@
     bit [31:0] cold_before;
     int        missing;
     bit        used[NUM_SLOTS];
+    longint    drain_end;
 
     bench_start();
 
@@ -590,6 +638,11 @@
     idle_against(300, 4, pages, used);
     idle_against(4095, 3, pages, used);
 
+    // mark through a burst, from a clear with the queue empty
+    csr_write(REG_STATUS_CLEAR, 32'h0001_0000);
+    expect_cold_level(0, 0, "after a clear with the queue empty");
+    idle_against(300, 4, pages, used, 1'b1);
+
     // cold_ready low for over an epoch: the queue fills, reports are deferred, samples still flow
     csr_read(REG_DEFERRED_COUNT, deferred_before);
     csr_read(REG_COLD_COUNT, cold_before);
@@ -614,8 +667,22 @@
     if (ready_drops != 0) fail("lanes stalled while cold_ready was low");
     csr_read(REG_DEFERRED_COUNT, value);
     if (value == deferred_before) fail("DEFERRED_COUNT did not move with the cold queue full");
+
+    // full queue: the level at its bound, and STATUS_CLEAR bits other than 16 leave the mark
+    expect_cold_level(COLD_LEVEL_MAX, COLD_LEVEL_MAX, "with the cold queue full");
+    csr_write(REG_STATUS_CLEAR, 32'hFFFE_FFFF);
+    expect_cold_level(COLD_LEVEL_MAX, COLD_LEVEL_MAX, "after a STATUS_CLEAR write without bit 16");
+
+    // clear while the queue drains and refills
     cold_ready_percent = 60;
-    core_wait(3 * EPOCH_CYCLES);
+    drain_end = core_cycle + 3 * EPOCH_CYCLES;
+    core_wait(400);
+    csr_write(REG_STATUS_CLEAR, 32'h0001_0000);
+    while (core_cycle < drain_end - 200) begin
+      read_cold_level(value);
+      core_wait(150);
+    end
+    core_wait_until(drain_end);
     cold_ready_percent = 100;
 
     // deferred pages come out with a later pass, so let one more pass run and the queue empty
@@ -632,6 +699,10 @@
              value - deferred_before);
     csr_read(REG_COLD_COUNT, value);
     if (value != cold_seen_since_reset) fail($sformatf("COLD_COUNT %0d, %0d reports seen", value, cold_seen_since_reset));
+    read_cold_level(value);
+    if (value[9:0] != 0) fail($sformatf("COLD_LEVEL level %0d with the cold queue drained", value[9:0]));
+    csr_write(REG_STATUS_CLEAR, 32'h0001_0000);
+    expect_cold_level(0, 0, "after a clear with the queue drained");
 
     wait_drained();
     check_regions(regions);
@@ -641,11 +712,11 @@
   // AHB
 
   task automatic test_ahb();
-    bit [15:0] readable[$] = '{REG_ID, REG_CONTROL, REG_TIME_SHIFT, REG_IDLE_THRESHOLD, REG_HIST_INDEX,
-                               REG_UNTRACKED_COUNT, REG_BUDGET, REG_BUDGET + 16'h00FC};
-    bit [15:0] bad[$]      = '{16'h0038, 16'h003C, 16'h00FC, 16'h0200, 16'hFFFC, 16'h8000};
+    bit [15:0] readable[$] = '{REG_ID, REG_CONTROL, REG_STATUS_CLEAR, REG_TIME_SHIFT, REG_IDLE_THRESHOLD,
+                               REG_HIST_INDEX, REG_UNTRACKED_COUNT, REG_COLD_LEVEL, REG_BUDGET, REG_BUDGET + 16'h00FC};
+    bit [15:0] bad[$]      = '{16'h003C, 16'h0040, 16'h00FC, 16'h0200, 16'hFFFC, 16'h8000};
     bit [15:0] read_only[$] = '{REG_ID, REG_STATUS, REG_COARSE_TIME, REG_HIST_DATA, REG_SAMPLE_COUNT,
-                                REG_UNTRACKED_COUNT, REG_DEFERRED_COUNT, REG_COLD_COUNT};
+                                REG_UNTRACKED_COUNT, REG_DEFERRED_COUNT, REG_COLD_COUNT, REG_COLD_LEVEL};
     int        regions[$];
     int        ids[$];
     int        status;
@@ -664,6 +735,7 @@
     for (int r = 0; r < NUM_REGIONS; r++) csr_check(REG_BUDGET + 4 * r);
     csr_read(REG_STATUS, data);
     if (data[7:0] != 8'b0000_0010) fail($sformatf("STATUS after start is 0x%02h", data[7:0]));
+    expect_cold_level(0, 0, "after start");
     ahb_write_mix();
     ahb_write_phases();
 
@@ -696,6 +768,9 @@
     end
     csr_check(REG_CONTROL);
     csr_check(REG_HIST_INDEX);
+    expect_cold_level(0, 0, "after writes to COLD_LEVEL");
+    csr_write(REG_STATUS_CLEAR, 32'h0001_0000);
+    csr_check(REG_STATUS_CLEAR);
 
     // bursts: incrementing writes and reads over budgets, and an error inside a burst
     ids.delete();
@@ -719,7 +794,7 @@
       ids.push_back(ahb_push(REG_COLD_COUNT - 4 + 4 * i, 1'b0, '0, 3'd2, i == 0 ? HTRANS_NONSEQ : HTRANS_SEQ, 3'd3));
     foreach (ids[i]) begin
       ahb_wait(ids[i], status, data);
-      if (status != (i < 2 ? STATUS_OKAY : STATUS_ERROR)) fail($sformatf("burst beat %0d into the hole gave %s", i, status_name(status)));
+      if (status != (i < 3 ? STATUS_OKAY : STATUS_ERROR)) fail($sformatf("burst beat %0d into the hole gave %s", i, status_name(status)));
     end
 
     // traffic, then readout, single clear and clear all
@@ -775,7 +850,11 @@
     fork
       feed_pool(pool);
     join_none
-    core_wait(600);
+    begin
+      longint phase_end = core_cycle + 600;
+      while (core_cycle < phase_end - 100) read_cold_level(data);
+      core_wait_until(phase_end);
+    end
     csr_read(REG_STATUS, data);
     if (data[1]) fail("STATUS.drained is set during traffic");
     csr_write(REG_CONTROL, 32'h3);
@@ -826,16 +905,24 @@
   endtask
 
   // the lanes stay valid across the reset end, so a sample waits in the first cycle after it
-  task automatic core_reset_case(int length);
+  task automatic core_reset_case(int length, bit [15:0] first = REG_STATUS);
     int        status;
     bit [31:0] data;
     core_reset_pulse(length);
     after_core_reset();
-    ahb_access(REG_STATUS, 1'b0, '0, status, data);
-    if (status != STATUS_ERROR) fail($sformatf("STATUS read right after a core reset gave %s", status_name(status)));
+    ahb_access(first, 1'b0, '0, status, data);
+    if (status != STATUS_ERROR) fail($sformatf("read of 0x%04h right after a core reset gave %s", first, status_name(status)));
     wait_init();
   endtask
 
+  // the port held through part of a pass, which reports the streamed pages as idle past a threshold of 77
+  task automatic hold_cold_port(string when);
+    core_wait_until(next_epoch_cycle + 100);
+    cold_ready_percent = 0;
+    core_wait(300);
+    show_cold_level(when);
+  endtask
+
   task automatic test_resets();
     bit [29:0] pool[$];
     int        regions[$];
@@ -851,7 +938,10 @@
     configure_some();
     stream_random(4, pool, regions);
     core_wait(300 + $urandom % 300);
-    core_reset_case(CORE_RESET_CYCLES);
+    hold_cold_port("before a core reset");
+    core_reset_case(CORE_RESET_CYCLES, REG_COLD_LEVEL);
+    cold_ready_percent = 100;
+    expect_cold_level(0, 0, "after a core reset");
     check_configuration();
     core_wait(400);
     feeding = 0;
@@ -863,6 +953,8 @@
     // AHB reset alone in mid-traffic and mid-access; the core keeps configuration and traffic
     configure_some();
     stream_random(4, pool, regions);
+    hold_cold_port("before the AHB resets");
+    cold_ready_percent = 100;
     for (int k = 0; k < 12; k++) begin
       csr_read(REG_HIST_INDEX, index_before);
       id = ahb_push(REG_HIST_DATA, 1'b0, '0);
@@ -878,6 +970,20 @@
         fail($sformatf("HIST_INDEX went from %0d to %0d over an AHB reset", index_before, data));
       model.hist_index = data;
       check_configuration();
+      read_cold_level(data);
+    end
+
+    // mark clears cut by an AHB reset at several points of the access, either outcome allowed
+    for (int k = 0; k < 6; k++) begin
+      longint started;
+      longint finished;
+      id = ahb_push(REG_STATUS_CLEAR, 1'b1, 32'h0001_0000);
+      fab_wait(1 + k);
+      ahb_reset_pulse(AHB_RESET_CYCLES);
+      ahb_wait_timed(id, status, data, started, finished);
+      if (status == STATUS_OKAY) model.clear_mark(started);
+      else model.clear_mark_maybe(started);
+      read_cold_level(data);
     end
     feeding = 0;
     wait_lanes_empty();
@@ -920,6 +1026,7 @@
     after_core_reset();
     wait_init();
     check_configuration();
+    expect_cold_level(0, 0, "after both resets");
     cold_ready_percent = 100;
     core_wait(300);
     feeding = 0;
@@ -999,8 +1106,9 @@
         end
       end
     end
-    // Nine pages installed in one bank come back on both lanes at once, nine cycles in a row. Lane 1
-    // takes lane 0's time wherever its request waits in the queue, so all nine count in bin 0.
+    // Nine pages installed in one bank come back on both lanes at once, nine cycles in a row. Wherever
+    // its request waits in the queue, lane 1 finds its page stamped at the time of lane 0's operation,
+    // so all nine count in bin 0.
     for (int bank = 0; bank < NUM_BANKS; bank++) begin
       first = burst_pages.size();
       for (int k = 0; k < 9; k++) burst_pages.push_back(fresh_word_page(region[5], bank, used));
@@ -1021,10 +1129,10 @@
   endtask
 
   // Six pages of one bank, each in a region of its own histogram bank, come round on both lanes in
-  // turn six times. The bank then has a backlog, every request passes through a queue slot, the bank
-  // serves three reads in every six cycles and lane 1 takes lane 0's time, so every reuse is 12 ticks
-  // old at shift 0. Budgets of 12 to 15 have bit 2 set and leave their pages quiet, and budgets of 9 and
-  // 11 report each of their pages once.
+  // turn six times. The bank then has a backlog, every request passes through a queue slot and the bank
+  // serves three reads in every six cycles, so each page is read once in twelve cycles and every reuse
+  // is 12 ticks old at shift 0. Budgets of 12 to 15 have bit 2 set and leave their pages quiet, and
+  // budgets of 9 and 11 report each of their pages once.
   task automatic queue_budgets(ref int regions[$]);
     int        budget_values[6] = '{12, 13, 14, 15, 9, 11};
     int        low_bits[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
@@ -1257,7 +1365,7 @@
     wait_epoch_offset(40);
     zero_pairs(regions, 1'b0);
 
-    // a higher shift, where both lanes of a pair still share one time
+    // a higher shift, where lane 1 still finds its page stamped at lane 0's time
     ahb_access(REG_TIME_SHIFT, 1'b1, 32'd3, status, unused);
     if (status != STATUS_OKAY) fail("TIME_SHIFT write failed");
     shift_armed_value = 3;
@@ -1604,3 +1712,404 @@
     csr_check(REG_HIST_INDEX);
     csr_write(REG_IDLE_THRESHOLD, 4095);
   endtask
+
+  // refused accesses cut by a core reset
+
+  // Core edges from the fab edge that raises the request to the core edge that raises the acknowledge,
+  // from refused accesses left alone. The first ERROR cycle is sampled three fab edges after the edge
+  // that first samples the acknowledge, so the last core edge before that one is the acknowledge edge
+  // or up to two edges later. The smallest count over several accesses is taken.
+  task automatic acknowledge_delay(bit [15:0] address, bit write, output int delay);
+    int measured;
+    delay = 1000;
+    for (int k = 0; k < 6; k++) begin
+      csr_write(REG_BUDGET + 4 * 7, 123);
+      core_wait(20 + $urandom % 9);
+      acknowledge_bound(address, write, measured);
+      if (measured < delay) delay = measured;
+    end
+  endtask
+
+  task automatic acknowledge_bound(bit [15:0] address, bit write, output int delay);
+    int        id;
+    int        status;
+    bit [31:0] data;
+    longint    request_fab;
+    longint    sample_fab;
+    id = ahb_push(address, write, $urandom);
+    while (!ahb_result_status.exists(id)) @(posedge fab_clk);
+    request_fab = ahb_data_fab[id] + 1;
+    sample_fab  = ahb_error_fab.exists(id) ? ahb_error_fab[id] - 3 : -1;
+    ahb_wait(id, status, data);
+    if (status != STATUS_ERROR || sample_fab <= request_fab || fab_cycle - request_fab >= 60) begin
+      fail($sformatf("refused access to 0x%04h gave %s without a measurable handshake", address, status_name(status)));
+      delay = 8;
+      return;
+    end
+    delay = fab_edge_core[sample_fab % 64] - fab_edge_core[request_fab % 64];
+  endtask
+
+  // The reset is asserted for the core edge after the given one and the access must still end in ERROR.
+  // With phased set, that happens only if the fab edge that first samples the acknowledge comes between
+  // the two edges.
+  task automatic refused_under_reset(bit [15:0] address, bit write, int delay, bit phased, output bit landed);
+    int        id;
+    int        status;
+    bit [31:0] data;
+    longint    base;
+    real       edge_time;
+    real       next_fab;
+
+    landed = 0;
+    id = ahb_push(address, write, $urandom);
+    while (!ahb_data_fab.exists(id)) @(posedge fab_clk);
+    @(posedge fab_clk);
+    base = core_cycle;
+    while (core_cycle < base + delay) @(posedge core_clk);
+    edge_time = $realtime;
+    next_fab  = last_fab_edge + fab_period;
+    if (!phased || (next_fab > edge_time + 0.002 && next_fab < edge_time + core_period - 0.002)) begin
+      core_reset_request = 1;
+      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
+      core_reset_request = 0;
+      landed = 1;
+    end
+    ahb_wait(id, status, data);
+    if (status != STATUS_ERROR)
+      fail($sformatf("%s 0x%04h gave %s with data 0x%08h, core reset %s %0d edges after the request",
+                     write ? "write to" : "read of", address, status_name(status), data,
+                     landed ? "from" : "not asserted", delay + 1));
+  endtask
+
+  task automatic test_refusal();
+    bit [15:0] addresses[2] = '{16'h0080, REG_STATUS};
+    bit        writes[2]    = '{1'b0, 1'b1};
+    int        delay;
+    int        tries;
+    bit        landed;
+    bit [29:0] pool[$];
+    int        regions[$];
+
+    bench_start();
+    foreach (addresses[k]) begin
+      if (!model.access_error(addresses[k], writes[k], 3'd2)) fail($sformatf("0x%04h is not a refused access", addresses[k]));
+      acknowledge_delay(addresses[k], writes[k], delay);
+      $display("refused %s 0x%04h: acknowledge %0d core edges after the request", writes[k] ? "write to" : "read of",
+               addresses[k], delay);
+
+      // The acknowledge edge is retried until the fab edge falls right, and the two edges either side of
+      // it are taken once each, where the fab edge condition may be impossible at this clock ratio.
+      for (int offset = -2; offset <= 2; offset++) begin
+        tries  = 0;
+        landed = 0;
+        while (!landed && tries < 40) begin
+          csr_write(REG_BUDGET + 4 * 7, 123);
+          core_wait(20 + $urandom % 9);
+          refused_under_reset(addresses[k], writes[k], delay + offset, offset == 0, landed);
+          tries++;
+        end
+        if (!landed) begin
+          fail($sformatf("no refused access met the fab edge for a reset %0d edges after its request", delay + offset));
+          continue;
+        end
+        after_core_reset();
+        wait_init();
+        csr_check(REG_BUDGET + 4 * 7);
+        csr_check(REG_CONTROL);
+        csr_check(REG_STATUS_CLEAR);
+      end
+    end
+
+    // the core works normally after the resets
+    sample_slack = 96;
+    build_pool(128, 4, pool, regions);
+    foreach (pool[i]) push_sample(i % 2, pool[i], 1'b0);
+    foreach (pool[i]) push_sample(i % 2, pool[i], 1'b1, $urandom % 3);
+    wait_lanes_empty();
+    wait_drained();
+    check_regions(regions);
+    check_counters();
+    check_cold_done();
+  endtask
+
+  // lane 1 of a pair held behind a sweep restamp
+
+  // a page in the given word of a bank, both entries of the word kept from other pages
+  function automatic bit [29:0] word_page(int region, int bank, int word, ref bit used[NUM_SLOTS]);
+    bit [13:0] slot = {bank[4:0], word[7:0], 1'($urandom)};
+    used[slot & 14'h3FFE] = 1;
+    used[slot | 14'h0001] = 1;
+    return make_page(region, $urandom, slot);
+  endfunction
+
+  // edges from the bench's epoch start to the middle of the epoch, where the banks' sweep first takes
+  // a read ahead of a waiting sample
+  localparam int SWITCH_DELAY = 1028;
+
+  localparam int HELD_FILLERS = 5;
+  localparam int HELD_WORD    = 40;
+  localparam int URGENT_WORD  = 200;
+  localparam int URGENT_BANKS = 14;
+
+  task automatic expect_saturated(bit [29:0] page, string what);
+    longint counts[NUM_BINS];
+    int     region = page[29:24];
+    read_region(region, counts);
+    if (counts[31] != 1 || counts[model.shift + 11] != 0)
+      fail($sformatf("%s 0x%08h hit after a restamp counts %0d in bin 31 and %0d in bin %0d", what, page, counts[31],
+                     counts[model.shift + 11], model.shift + 11));
+    void'(model.check_region(region, counts));
+  endtask
+
+  // Each page P is installed early, left alone until a pass saturates it, restamps it and reports it
+  // idle, and then comes back on lane 1 with a lane-0 sample to its bank while a later pass walks.
+  //
+  // In the first round a clear of all counters holds the histogram for its 256-cycle walk. Sixteen hits
+  // from the other banks take the four entries of the histogram bank of the eight regions used
+  // (region[2:0] equal), so that every result of P's bank stays in the bank: two in its crossbar buffer,
+  // then four result slots. After five hits to that bank the pair's lane-0 hit takes the last slot, and
+  // P waits for the end of the walk, long after the pass has restamped its word.
+  //
+  // In the second round a forced pass is still walking when it turns urgent at the middle of the epoch,
+  // and pairs reach fourteen idle banks in fourteen consecutive cycles around that edge. Every bank
+  // walks alike in three reads every six cycles, so in one to four of them lane 0 takes the last read
+  // before the sweep goes ahead of samples, and P waits for the end of that bank's walk.
+  task automatic test_restamp();
+    int        hist_bank = $urandom % 8;
+    int        banks[$];
+    int        budgets[2] = '{4095, 100};
+    int        regions[$];
+    int        loaded[$];
+    int        own[$];
+    bit        used[NUM_SLOTS];
+    bit [29:0] targets[$];
+    bit [29:0] partners[2];
+    bit [29:0] fillers[2][HELD_FILLERS];
+    bit [29:0] load[$];
+    longint    epoch_zero;
+    longint    started;
+    longint    finished;
+    longint    switch_cycle;
+    int        handle;
+    int        id;
+    int        status;
+    bit [31:0] data;
+
+    bench_start();
+    window_span = PASS_CYCLES + 60;
+
+    // banks 0 and 1 of the list take the held round, the next URGENT_BANKS the urgent round
+    while (banks.size() < 2 + URGENT_BANKS) begin
+      int bank = $urandom % NUM_BANKS;
+      bit seen = 0;
+      foreach (banks[i]) if (banks[i] == bank) seen = 1;
+      if (!seen) banks.push_back(bank);
+    end
+    for (int k = 0; k < 8; k++) loaded.push_back({k[2:0], hist_bank[2:0]});
+    while (own.size() < banks.size()) begin
+      int region = $urandom % NUM_REGIONS;
+      bit seen = region % 8 == hist_bank;
+      foreach (own[i]) if (own[i] == region) seen = 1;
+      if (!seen) own.push_back(region);
+    end
+    foreach (banks[n]) targets.push_back(word_page(own[n], banks[n], n < 2 ? HELD_WORD : URGENT_WORD, used));
+    foreach (budgets[n]) if (budgets[n] != 4095) csr_write(REG_BUDGET + 4 * own[n], budgets[n]);
+
+    // P is installed 400 cycles before an epoch start, so that the pass of the second epoch after it
+    // finds it saturated and the pass between does not find it past the threshold
+    epoch_zero = next_epoch_cycle + EPOCH_CYCLES;
+    core_wait_until(epoch_zero - 401);
+    foreach (targets[n]) push_sample(n % 2, targets[n], 1'b0);
+    wait_lanes_empty();
+
+    // the partners and fillers of the held round and one hit in each other bank, installed after that pass
+    core_wait_until(epoch_zero + 2 * EPOCH_CYCLES + 900);
+    for (int n = 0; n < 2; n++) begin
+      partners[n] = fresh_word_page(loaded[$urandom % 8], banks[n], used);
+      for (int k = 0; k < HELD_FILLERS; k++) fillers[n][k] = fresh_word_page(loaded[$urandom % 8], banks[n], used);
+    end
+    for (int bank = 0; bank < NUM_BANKS; bank++)
+      if (bank != banks[0] && bank != banks[1]) load.push_back(fresh_word_page(loaded[$urandom % 8], bank, used));
+    foreach (loaded[k]) add_region(regions, loaded[k]);
+    foreach (load[i]) push_sample(i % 2, load[i], 1'b0);
+    for (int k = 0; k < HELD_FILLERS; k++) begin
+      push_sample(0, fillers[0][k], 1'b0);
+      push_sample(1, fillers[1][k], 1'b0);
+    end
+    push_sample(0, partners[0], 1'b0);
+    push_sample(1, partners[1], 1'b0);
+    wait_lanes_empty();
+    wait_drained();
+    foreach (targets[n])
+      if (model.count_observed(targets[n], CAUSE_IDLE) != 1)
+        fail($sformatf("page 0x%08h left past saturation was reported idle %0d times", targets[n],
+                       model.count_observed(targets[n], CAUSE_IDLE)));
+
+    // held round: the clear starts 80 cycles before the third epoch start, and the pass of that epoch
+    // reaches P's word about 80 cycles after it
+    core_wait_until(epoch_zero + 3 * EPOCH_CYCLES - 80);
+    id = ahb_push(REG_HIST_CLEAR, 1'b1, 32'h2);
+    while (!ahb_data_cycle.exists(id) && !ahb_result_status.exists(id)) @(posedge core_clk);
+    started = ahb_data_cycle.exists(id) ? ahb_data_cycle[id] : core_cycle;
+    model.write_register(REG_HIST_CLEAR, 32'h2);
+    if (started > epoch_zero + 3 * EPOCH_CYCLES - 40) fail($sformatf("clear of all counters began late, at %0d", started));
+
+    // samples held behind the walk read the time up to its end
+    sample_slack = 600;
+    core_wait_until(started + 40);
+    foreach (load[i]) push_sample(i % 2, load[i], 1'b1);
+    wait_lanes_empty();
+    core_wait_until(started + 60);
+    for (int k = 0; k < HELD_FILLERS; k++) begin
+      push_sample(0, fillers[0][k], 1'b1);
+      push_sample(1, fillers[1][k], 1'b1);
+    end
+    wait_lanes_empty();
+    for (int n = 0; n < 2; n++) begin
+      pair_at(partners[n], 1'b1, targets[n], 1'b1, started + 80 + 6 * n);
+      if (last_accept_cycle[0] != started + 80 + 6 * n || last_accept_cycle[1] != started + 80 + 6 * n)
+        fail($sformatf("pair for %0d taken at %0d and %0d", started + 80 + 6 * n, last_accept_cycle[0],
+                       last_accept_cycle[1]));
+    end
+
+    // The write completes about ten cycles after the 256-cycle walk, so a later completion would mean
+    // that the walk had not yet begun when the first hits reached the histogram.
+    ahb_wait_timed(id, status, data, started, finished);
+    if (status != STATUS_OKAY) fail($sformatf("clear of all counters gave %s", status_name(status)));
+    else check_clear_span(finished - started);
+    if (finished - started > 300)
+      fail($sformatf("clear of all counters took %0d cycles, so its walk may not have held the first hits",
+                     finished - started));
+
+    // urgent round: a pass forced 900 cycles into the next epoch is at about word 55 at the middle
+    core_wait_until(epoch_zero + 4 * EPOCH_CYCLES + 900);
+    handle = model.open_window(core_cycle);
+    csr_write(REG_CONTROL, 32'h5);
+    // the pairs reach their banks from 7 edges before that edge to 6 after it
+    switch_cycle = epoch_zero + 4 * EPOCH_CYCLES + SWITCH_DELAY;
+    core_wait_until(switch_cycle - 11);
+    for (int k = 0; k < URGENT_BANKS; k++) begin
+      push_sample(0, fresh_word_page($urandom % NUM_REGIONS, banks[2 + k], used), 1'b0);
+      push_sample(1, targets[2 + k], 1'b1);
+    end
+    wait_lanes_empty();
+    if (last_accept_cycle[0] != switch_cycle - 11 + URGENT_BANKS || last_accept_cycle[1] != last_accept_cycle[0])
+      fail($sformatf("urgent round pairs not taken in consecutive cycles, last at %0d", last_accept_cycle[0]));
+    core_wait_until(switch_cycle + 700);
+    model.close_window(handle, core_cycle);
+    sample_slack = 0;
+
+    // Hit within budget, P would lose its cold bit, and the pass two epochs later would report it again.
+    core_wait_until(epoch_zero + 6 * EPOCH_CYCLES + PASS_CYCLES + 120);
+    wait_drained();
+    foreach (targets[n]) begin
+      expect_saturated(targets[n], $sformatf("%s page with budget %0d", n < 2 ? "held" : "urgent", n < 2 ? budgets[n] : 4095));
+      if (model.count_observed(targets[n], CAUSE_IDLE) != 1)
+        fail($sformatf("page 0x%08h reported idle %0d times", targets[n], model.count_observed(targets[n], CAUSE_IDLE)));
+    end
+    check_regions(regions);
+    check_counters();
+    check_cold_done();
+  endtask
+
+  // reuse reports waiting behind a stalled cold port
+
+  // STATUS read that may meet an init walk, whose accesses get ERROR
+  task automatic status_poll(output bit [31:0] value, output bit okay);
+    int status;
+    ahb_access(REG_STATUS, 1'b0, '0, status, value);
+    okay = status == STATUS_OKAY;
+  endtask
+
+  task automatic test_backlog();
+    bit [29:0] pages[$];
+    bit        used[NUM_SLOTS];
+    int        regions[$];
+    bit [29:0] page;
+    bit [31:0] value;
+    bit [31:0] deferred;
+    bit        okay;
+    int        status;
+    longint    last;
+    longint    limit;
+    longint    written;
+
+    // the port is held from the start, and every hit is past a budget of 0
+    cold_ready_percent = 0;
+    bench_start();
+    model.defer_possible = 1;
+    for (int r = 0; r < NUM_REGIONS; r++) csr_write(REG_BUDGET + 4 * r, 0);
+    set_sweep(1'b0);
+    while (regions.size() < 6) add_region(regions, $urandom % NUM_REGIONS);
+
+    sample_slack = 96;
+    for (int i = 0; i < 1500; i++) begin
+      page = fresh_page(regions[$urandom % regions.size()], i % NUM_BANKS, used);
+      pages.push_back(page);
+      push_sample(i % 2, page, 1'b0);
+    end
+    wait_lanes_empty();
+    pages.shuffle();
+    foreach (pages[i]) push_sample(i % 2, pages[i], $urandom);
+    wait_lanes_empty();
+    last = (last_accept_cycle[0] > last_accept_cycle[1]) ? last_accept_cycle[0] : last_accept_cycle[1];
+
+    // the cold queue and the bank buffers hold reuse reports, the rest were deferred
+    expect_cold_level(COLD_LEVEL_MAX, COLD_LEVEL_MAX, "with the cold port held through 1,500 reuse reports");
+    csr_read(REG_DEFERRED_COUNT, deferred);
+    if (deferred == 0) fail("no reuse report was deferred with the cold port held");
+
+    // the histogram path is empty once the last hit is counted, whatever waits for the cold port
+    limit = last + DRAIN_CYCLES;
+    forever begin
+      csr_read(REG_STATUS, value);
+      if (value[1] || core_cycle > limit) break;
+    end
+    if (!value[1])
+      fail($sformatf("STATUS.drained still 0 %0d cycles after the last sample, with %0d reports deferred and cold_ready low",
+                     core_cycle - last, deferred));
+    else $display("drained %0d cycles after the last sample with cold_ready low", core_cycle - last);
+    check_regions(regions);
+    check_counters();
+
+    // a time shift applies, its walk runs and both lanes are released with the port still held
+    ahb_access(REG_TIME_SHIFT, 1'b1, 32'd1, status, value);
+    if (status != STATUS_OKAY) fail($sformatf("TIME_SHIFT write gave %s", status_name(status)));
+    written = core_cycle;
+    shift_armed_value = 1;
+    shift_armed       = 1;
+    limit = written + DRAIN_CYCLES + INIT_LIMIT;
+    forever begin
+      status_poll(value, okay);
+      if ((okay && !value[7] && !value[0]) || core_cycle > limit) break;
+    end
+    while (!(sampled_ready[0] && sampled_ready[1]) && core_cycle < limit + 200) @(posedge core_clk);
+    if (cold_seen_since_reset != 0) fail("a cold record left the port while cold_ready was low");
+
+    // the port is released after a failure only so that the run can go on
+    if (!(sampled_ready[0] && sampled_ready[1])) begin
+      fail($sformatf("lanes still blocked %0d cycles after a TIME_SHIFT write, STATUS 0x%02h, cold_ready low",
+                     core_cycle - written, value[7:0]));
+      cold_ready_percent = 100;
+    end else begin
+      $display("time shift applied and lanes released %0d cycles after the write", core_cycle - written);
+    end
+
+    // the walk has cleared the table, so the old pages miss
+    while (shift_armed) @(posedge core_clk);
+    wait_init();
+    csr_check(REG_TIME_SHIFT);
+    for (int i = 0; i < 64; i++) push_sample(i % 2, pages[i], 1'b0);
+    wait_lanes_empty();
+    wait_drained();
+    check_regions(regions);
+
+    // the held records come out once the port is released
+    cold_ready_percent = 100;
+    wait_cold_quiet(64);
+    csr_read(REG_COLD_COUNT, value);
+    if (value != cold_seen_since_reset) fail($sformatf("COLD_COUNT %0d, %0d reports seen", value, cold_seen_since_reset));
+    if (cold_seen_since_reset < COLD_LEVEL_MAX) fail($sformatf("only %0d records came out of a full queue", cold_seen_since_reset));
+    check_counters();
+    expect_cold_level(0, COLD_LEVEL_MAX, "after the port is released");
+  endtask
diff -ruN a/tb/tb_limestone_rip.sv b/tb/tb_limestone_rip.sv
--- a/tb/tb_limestone_rip.sv
+++ b/tb/tb_limestone_rip.sv
@@ -167,6 +167,9 @@
   bit     stops_only;
   longint ready_fall_cycle;
   longint epoch_offset;
+  // above 0, each pass window closes this many cycles after it opens instead of at the next epoch
+  int     window_span;
+  longint window_end_cycle;
 
   // fab side state
   typedef struct {
@@ -191,7 +194,12 @@
   int        ahb_result_status[int];
   longint    ahb_result_cycle[int];
   longint    ahb_data_cycle[int];
+  longint    ahb_data_fab[int];
+  longint    ahb_error_fab[int];
   longint    fab_cycle;
+  // core edges seen up to each recent fab edge, and the time of the last fab edge
+  longint    fab_edge_core[64];
+  real       last_fab_edge;
   bit        ahb_reset_level;
   bit        ahb_reset_request;
   longint    ahb_reset_edges;
@@ -273,6 +281,7 @@
         model.reset();
         epoch_window.delete();
       end
+      model.cold_cycle(core_cycle, 1'b0);
       cold_seen_since_reset = 0;
       accepted_since_reset = 0;
       release_cycle        = -1;
@@ -330,6 +339,7 @@
     end
     cold_held = sampled_cold_valid && !cold_fire;
     held_cold = sampled_cold;
+    model.cold_cycle(core_cycle, cold_fire);
 
     if (shift_armed && !sampled_ready[0] && !sampled_ready[1]) begin
       model.change_shift(shift_armed_value);
@@ -349,13 +359,20 @@
 
   // A pass starts within a few cycles of the epoch start and ends inside the epoch.
   function automatic void epoch_bookkeeping();
+    if (window_span > 0 && epoch_window.size() > 0 && core_cycle == window_end_cycle) begin
+      model.close_window(epoch_window[0], core_cycle);
+      void'(epoch_window.pop_front());
+    end
     if (core_cycle == next_epoch_cycle - 8) begin
       sweep_busy_until = next_epoch_cycle + PASS_CYCLES;
       if (epoch_window.size() > 0) begin
         model.close_window(epoch_window[0], core_cycle + 24);
         void'(epoch_window.pop_front());
       end
-      if (model.sweep_enable) epoch_window.push_back(model.open_window(core_cycle));
+      if (model.sweep_enable) begin
+        epoch_window.push_back(model.open_window(core_cycle));
+        window_end_cycle = core_cycle + window_span;
+      end
       next_epoch_cycle += EPOCH_CYCLES;
     end
   endfunction
@@ -397,6 +414,8 @@
   endfunction
 
   function automatic void fab_commit();
+    fab_edge_core[fab_cycle % 64] = core_cycle;
+    last_fab_edge = $realtime;
     if (!ahb_reset_level) begin
       ahb_reset_edges++;
       if (ahb_address_valid) ahb_finish(ahb_address_item, STATUS_ABORTED, '0);
@@ -413,6 +432,7 @@
     if (sampled_hresp && !sampled_hready) begin
       if (!ahb_data_valid) fail("ERROR response without a transfer");
       if (error_first) fail("error response longer than two cycles");
+      if (ahb_data_valid) ahb_error_fab[ahb_data_item.id] = fab_cycle;
       error_first = 1;
     end else if (sampled_hresp && sampled_hready) begin
       if (!error_first) fail("one-cycle ERROR response");
@@ -426,7 +446,10 @@
     if (sampled_hready) begin
       data_wait = 0;
       if (ahb_data_valid) ahb_finish(ahb_data_item, sampled_hresp ? STATUS_ERROR : STATUS_OKAY, sampled_hrdata);
-      if (ahb_address_valid) ahb_data_cycle[ahb_address_item.id] = core_cycle;
+      if (ahb_address_valid) begin
+        ahb_data_cycle[ahb_address_item.id] = core_cycle;
+        ahb_data_fab[ahb_address_item.id]   = fab_cycle;
+      end
       ahb_data_valid    = ahb_address_valid;
       ahb_data_item     = ahb_address_item;
       ahb_address_valid = 0;
@@ -508,6 +531,9 @@
     stops_only         = 0;
     ready_fall_cycle   = -1;
     epoch_offset       = 0;
+    window_span        = 0;
+    window_end_cycle   = -1;
+    last_fab_edge      = 0.0;
     cold_ready_percent = 100;
     core_reset_request = 1;
     core_reset_level   = 0;
@@ -576,6 +602,8 @@
       "cold":       limit_us = 400.0;
       "ahb":        limit_us = 200.0;
       "resets":     limit_us = 300.0;
+      "restamp":    limit_us = 100.0;
+      "backlog":    limit_us = 200.0;
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish;
@@ -594,6 +622,11 @@
       "cold":       test_cold();
       "ahb":        test_ahb();
       "resets":     test_resets();
+      "restamp":    test_restamp();
+      "backlog": begin
+        test_backlog();
+        test_refusal();
+      end
       default: ;
     endcase
     finish_run();
