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
@@ -575,7 +593,7 @@
       if (address >= REG_BUDGET && address < REG_BUDGET + 16'h0100) return 0;
       case (address)
         REG_ID, REG_STATUS, REG_COARSE_TIME, REG_HIST_DATA, REG_SAMPLE_COUNT, REG_UNTRACKED_COUNT,
-        REG_DEFERRED_COUNT, REG_COLD_COUNT: return write;
+        REG_DEFERRED_COUNT, REG_COLD_COUNT, REG_COLD_LEVEL: return write;
         REG_CONTROL, REG_TIME_SHIFT, REG_IDLE_THRESHOLD, REG_HIST_INDEX: return 0;
         REG_STATUS_CLEAR, REG_HIST_CLEAR: return 0;
         default: return 1;
@@ -625,10 +643,80 @@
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
--- a/tb/lr_bench_tasks.svh
+++ b/tb/lr_bench_tasks.svh
@@ -75,6 +75,7 @@
     ahb_wait_timed(ahb_push(address, 1'b1, data), status, unused, started, finished);
     if (status != STATUS_OKAY) fail($sformatf("write of 0x%04h gave %s", address, status_name(status)));
     else model.write_register(address, data);
+    if (status == STATUS_OKAY && address == REG_STATUS_CLEAR && data[16]) model.clear_mark(started);
     if (status == STATUS_OKAY && address == REG_HIST_CLEAR && data[1]) check_clear_span(finished - started);
     if (address == REG_CONTROL && data[2]) sweep_busy_until = core_cycle + 2 * PASS_CYCLES;
   endtask
@@ -107,6 +108,41 @@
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
--- a/tb/tb_limestone_rip.sv
+++ b/tb/tb_limestone_rip.sv
@@ -273,6 +273,7 @@
         model.reset();
         epoch_window.delete();
       end
+      model.cold_cycle(core_cycle, 1'b0);
       cold_seen_since_reset = 0;
       accepted_since_reset = 0;
       release_cycle        = -1;
@@ -330,6 +331,7 @@
     end
     cold_held = sampled_cold_valid && !cold_fire;
     held_cold = sampled_cold;
+    model.cold_cycle(core_cycle, cold_fire);
 
     if (shift_armed && !sampled_ready[0] && !sampled_ready[1]) begin
       model.change_shift(shift_armed_value);
