  // workload

  bit feeding;

  task automatic feed_pool(bit [29:0] pool[$]);
    bit [29:0] order[$];
    while (feeding) begin
      order = pool;
      order.shuffle();
      for (int i = 0; i + 1 < order.size() && feeding; i += 2) begin
        while (lane_queue[0].size() > 16 && feeding) @(posedge core_clk);
        push_sample(0, order[i], order[i][0] ^ order[i][9]);
        push_sample(1, order[i + 1], order[i + 1][0] ^ order[i + 1][9]);
      end
    end
  endtask

  // a uniform mix also holds the untracked share of the page space
  function automatic void build_pool(int size, int region_count, ref bit [29:0] pool[$], ref int regions[$],
                                     input bit uniform = 0);
    bit used[NUM_SLOTS];
    while (regions.size() < region_count) add_region(regions, $urandom % NUM_REGIONS);
    while (pool.size() < size) begin
      int        region = regions[$urandom % regions.size()];
      bit [29:0] page   = uniform ? make_page(region, $urandom, $urandom) : random_page(region);
      if (used[slot_of(page)]) continue;
      used[slot_of(page)] = 1;
      pool.push_back(page);
    end
  endfunction

  task automatic test_workload();
    bit [29:0] pool[$];
    int        regions[$];
    longint    window_start;
    longint    accepted_start;
    real       rate;

    bench_start();
    sample_slack = 96;
    build_pool(2048, 16, pool, regions, 1);

    feeding = 1;
    fork
      feed_pool(pool);
    join_none

    // one round installs the pool, then the window runs with both lanes valid
    while (accepted_since_reset < 2048) @(posedge core_clk);
    core_wait(64);
    window_start   = core_cycle;
    accepted_start = accepted_since_reset;
    $display("FIGURE workload_start_ns %.1f", $realtime);
    core_wait(4 * EPOCH_CYCLES);
    rate = real'(accepted_since_reset - accepted_start) / real'(core_cycle - window_start);
    $display("FIGURE workload_end_ns %.1f", $realtime);
    $display("FIGURE samples_per_cycle %.3f", rate);
    feeding = 0;
    wait_lanes_empty();

    wait_drained();
    check_regions(regions);
    check_counters();
    check_cold_done();
  endtask

  // idle

  task automatic test_idle();
    bit [29:0] first_page;
    bit [29:0] second_page;
    bit [29:0] third_page;
    int        regions[$];
    longint    taken;
    longint    idle_start;
    bit [31:0] status_value;

    bench_start();
    first_page  = random_page($urandom % NUM_REGIONS);
    second_page = random_page($urandom % NUM_REGIONS);
    third_page  = random_page($urandom % NUM_REGIONS);
    add_region(regions, first_page[29:24]);
    add_region(regions, second_page[29:24]);
    add_region(regions, third_page[29:24]);
    pair_at(first_page, 1'b0, second_page, 1'b1, core_cycle + 4);
    set_sweep(1'b0);

    // short idle inside one epoch, then one sample on each lane at a chosen target
    core_wait_until(next_epoch_cycle + 64);
    core_wait(300);
    taken = core_cycle + 3;
    pair_at(first_page, 1'b1, second_page, 1'b0, taken);
    if (last_accept_cycle[0] != taken || last_accept_cycle[1] != taken)
      fail($sformatf("samples after a short idle taken at %0d and %0d, presented for %0d", last_accept_cycle[0],
                     last_accept_cycle[1], taken));

    // long idle: no samples, sweep paused, time running, over at least three epoch starts
    core_wait_until(next_epoch_cycle + 64);
    core_wait_until(next_epoch_cycle + 2 * EPOCH_CYCLES + 64);
    idle_start = core_cycle;
    $display("FIGURE idle_start_ns %.1f", $realtime);
    core_wait(EPOCH_CYCLES);
    $display("FIGURE idle_end_ns %.1f", $realtime);
    csr_read(REG_STATUS, status_value);
    if (status_value[4:3] != 2'd3) fail($sformatf("STATUS.skip_count is %0d after three idle epochs", status_value[4:3]));
    if (!status_value[1]) fail("STATUS.drained is clear while idle");
    if (sampled_ready[0] || sampled_ready[1]) fail("lanes are ready with skipped epochs");

    // a lone sample on each lane waits for the catch-up pass and is not lost
    push_sample(0, first_page, 1'b0);
    push_sample(1, third_page, 1'b1);
    wait_lanes_empty();
    core_wait(16);
    push_sample(1, second_page, 1'b1);
    wait_lanes_empty();
    csr_read(REG_STATUS, status_value);
    if (status_value[4:3] != 0) fail("STATUS.skip_count not cleared by the catch-up pass");

    set_sweep(1'b1);
    wait_drained();
    check_regions(regions);
    check_counters();
    check_cold_done();
  endtask

  // latency

  task automatic test_latency();
    int        intervals[$] = '{1, 2, 3, 4, 5, 7, 8, 15, 16, 31, 32, 63, 64, 100, 127, 128, 255, 256, 511, 512,
                                1023, 1024, 1500, 2047, 2048};
    int        regions[$];
    bit [29:0] page;
    longint    installed;
    longint    hit;
    int        lane;
    int        counter;
    longint    expected;
    bit [31:0] data;
    int        status;

    bench_start();
    intervals.shuffle();
    foreach (intervals[k]) begin
      page    = random_page($urandom % NUM_REGIONS);
      lane    = $urandom % 2;
      counter = {page[29:24], 5'(bin_of(intervals[k], 0))};
      add_region(regions, page[29:24]);
      csr_write(REG_HIST_INDEX, counter);
      sample_at(lane, page, $urandom, quiet_pair(core_cycle + 4, intervals[k]), installed);
      sample_at(1 - lane, page, $urandom, installed + intervals[k], hit);
      if (hit != installed + intervals[k]) fail("lone sample not taken at once");

      // the counter is written within eleven cycles, so a read issued twelve cycles later sees it
      core_wait_until(hit + 12);
      ahb_access(REG_HIST_DATA, 1'b0, '0, status, data);
      model.hist_index = (counter + 1) % 2048;
      if (!model.counter_exact(counter, expected)) fail("latency counter not exact");
      if (status != STATUS_OKAY || data != expected)
        fail($sformatf("counter %0d read %0d (%s) twelve cycles after the hit at %0d, expected %0d", counter, data,
                       status_name(status), hit, expected));
      core_wait(8);
    end

    // an interval of zero from both lanes in one cycle
    page = random_page($urandom % NUM_REGIONS);
    add_region(regions, page[29:24]);
    lone_sample(0, page, 1'b0);
    pair_at(page, 1'b0, page, 1'b0, core_cycle + 300);
    core_wait(24);

    wait_drained();
    check_regions(regions);
    check_counters();
    check_cold_done();
  endtask

  // forwarding

  task automatic test_forwarding();
    int        regions[$];
    int        region;
    bit [29:0] page;
    bit [29:0] other;
    bit [29:0] hot[$];
    bit        used[NUM_SLOTS];
    bit [15:0] tag;
    int        slot;
    longint    start;
    longint    taken;

    bench_start();

    // one counter on consecutive cycles from one lane, then from both lanes in one cycle
    page = random_page($urandom % NUM_REGIONS);
    add_region(regions, page[29:24]);
    watch_ready = 1;
    ready_drops = 0;
    for (int i = 0; i < 7; i++) push_sample(0, page, 1'b0);
    wait_lanes_empty();
    core_wait(20);
    for (int i = 0; i < 6; i++) begin
      push_sample(0, page, 1'b1);
      push_sample(1, page, 1'b1);
    end
    wait_lanes_empty();
    watch_ready = 0;
    if (ready_drops != 0) fail("ready fell during a run of same-counter updates");
    core_wait(30);

    // same word, both entries, at distance one and two
    region = $urandom % NUM_REGIONS;
    tag    = {region[5:0], 10'($urandom)};
    slot   = $urandom & 14'h3FFE;
    page   = page_of(tag, slot);
    other  = page_of(tag, slot | 1);
    add_region(regions, region);
    lone_sample(0, page, 1'b0);
    lone_sample(1, other, 1'b0, 100);
    start = core_cycle + 4;
    sample_at(0, page, 1'b0, start, taken);
    sample_at(1, other, 1'b0, start + 1, taken);
    sample_at(0, page, 1'b0, start + 2, taken);
    sample_at(1, other, 1'b0, start + 4, taken);
    sample_at(1, page, 1'b0, start + 6, taken);
    sample_at(0, page, 1'b0, start + 7, taken);
    core_wait(60);

    // a replaced tag must read back whole
    tag   = {region[5:0], 10'h234};
    slot  = $urandom;
    page  = page_of(tag, slot);
    other = page_of({region[5:0], 10'h0FF}, slot);
    lone_sample(0, page, 1'b0);
    lone_sample(0, other, 1'b0, 50);
    lone_sample(1, other, 1'b0, 50);
    lone_sample(1, page, 1'b0, 50);
    lone_sample(0, page, 1'b0, 50);

    // many banks hit one counter in the same cycles: both lanes, every cycle, same interval
    region = $urandom % NUM_REGIONS;
    add_region(regions, region);
    for (int i = 0; i < 64; i++) hot.push_back(fresh_page(region, i % NUM_BANKS, used));
    start = core_cycle + 4;
    core_wait_until(start - 1);
    for (int i = 0; i < 64; i += 2) begin
      push_sample(0, hot[i], 1'b0);
      push_sample(1, hot[i + 1], 1'b0);
    end
    wait_lanes_empty();
    core_wait_until(start + 299);
    watch_ready = 1;
    ready_drops = 0;
    for (int i = 0; i < 64; i += 2) begin
      push_sample(0, hot[i], 1'b0);
      push_sample(1, hot[i + 1], 1'b0);
    end
    wait_lanes_empty();
    watch_ready = 0;
    if (ready_drops != 0) fail($sformatf("ready fell %0d times while 64 hits went to one counter", ready_drops));
    if (last_accept_cycle[0] != start + 300 + 31) fail("hot-counter run did not take two samples every cycle");

    // a repeated run over several counters of one region
    for (int round = 0; round < 3; round++) begin
      hot.shuffle();
      for (int i = 0; i < 64; i += 2) begin
        push_sample(0, hot[i], 1'b1);
        push_sample(1, hot[i + 1], 1'b1);
      end
      wait_lanes_empty();
    end

    core_wait(40);
    wait_drained();
    check_regions(regions);
    check_counters();
    check_cold_done();
  endtask

  // aging

  typedef struct {
    longint    target;
    bit [29:0] page;
  } planned_t;

  task automatic run_plan(ref planned_t plan[$]);
    longint taken;
    plan.sort() with (item.target);
    for (int i = 1; i < plan.size(); i++) if (plan[i].target < plan[i - 1].target + 8) plan[i].target = plan[i - 1].target + 8;
    foreach (plan[i]) sample_at($urandom % 2, plan[i].page, $urandom, plan[i].target, taken);
  endtask

  task automatic pause_epochs(int skipped, bit [29:0] pages[$]);
    bit [31:0] status_value;
    longint    first_skip;
    longint    boundary;

    set_sweep(1'b0);
    core_wait_until(next_epoch_cycle + 40);
    foreach (pages[i]) push_sample(i % 2, pages[i], 1'b0);
    wait_lanes_empty();
    first_skip = next_epoch_cycle + EPOCH_CYCLES;
    boundary   = next_epoch_cycle + skipped * EPOCH_CYCLES;
    core_wait_until(boundary + 200);

    // ready falls at E+2 after the epoch edge E that counts the first skip
    epoch_offset = (ready_fall_cycle - 2 - release_cycle) % EPOCH_CYCLES;
    if (ready_fall_cycle < first_skip - 8 || ready_fall_cycle > first_skip + 8)
      fail($sformatf("ready fell at %0d for a skip at the epoch start near %0d", ready_fall_cycle, first_skip));
    csr_read(REG_STATUS, status_value);
    if (status_value[4:3] != (skipped > 3 ? 3 : skipped))
      fail($sformatf("STATUS.skip_count is %0d after %0d skipped epochs", status_value[4:3], skipped));
    if (sampled_ready[0] || sampled_ready[1]) fail("lanes are ready with skipped epochs");
  endtask

  task automatic test_aging();
    int        intervals[$] = '{4095, 4096, 4097, 6000, 8191, 8192, 8193, 9000, 2048, 4094};
    int        skips[3] = '{1, 2, 4};
    planned_t  plan[$];
    planned_t  item;
    int        regions[$];
    bit [29:0] stamped;
    bit [29:0] page;
    bit [29:0] pages[$];
    bit [29:0] pool[$];
    longint    base;

    bench_start();

    // a page left alone until the sweep restamps it
    stamped = random_page($urandom % NUM_REGIONS);
    add_region(regions, stamped[29:24]);
    lone_sample(0, stamped, 1'b0);

    // intervals at the saturation target, both samples away from the passes so that the ages are exact
    base = core_cycle + 20;
    foreach (intervals[k]) begin
      page = random_page($urandom % NUM_REGIONS);
      add_region(regions, page[29:24]);
      item.page = page;
      item.target = quiet_pair(base + 613 * k, intervals[k]);
      plan.push_back(item);
      item.target += intervals[k];
      plan.push_back(item);
    end

    // Two pages stamped at tick 2,040 and hit at tick 4,106, one word early in the walk and one late,
    // so that the pass of the hit's epoch has visited one of them and not the other. Both are in bin 11.
    for (int w = 0; w < 2; w++) begin
      bit [15:0] tag  = {6'($urandom), 10'($urandom)};
      int        slot = {5'($urandom % NUM_BANKS), w ? 8'd254 : 8'd1, 1'($urandom)};
      add_region(regions, tag[15:10]);
      item.page   = page_of(tag, slot);
      item.target = next_epoch_cycle + EPOCH_CYCLES - 8 - 4 * w;
      plan.push_back(item);
      item.target += 2066;
      plan.push_back(item);
    end
    page = random_page($urandom % NUM_REGIONS);
    add_region(regions, page[29:24]);
    item.page = page;
    item.target = base + 5;
    plan.push_back(item);
    run_plan(plan);
    pair_at(page, 1'b0, page, 1'b0, core_cycle + 20);

    // pause across one, two and three or more epochs
    foreach (skips[n]) begin
      int skipped = skips[n];
      pages.delete();
      for (int i = 0; i < 4; i++) begin
        page = random_page($urandom % NUM_REGIONS);
        add_region(regions, page[29:24]);
        pages.push_back(page);
      end
      pause_epochs(skipped, pages);
      if (skipped == 1) push_sample(1, stamped, 1'b0);
      foreach (pages[i]) push_sample(i % 2, pages[i], 1'b1);
      wait_lanes_empty();
      set_sweep(1'b1);
    end

    // A sample taken at E+1 after an epoch with no activity counts for that epoch. Ready is low at E+2
    // only, and no skip is counted.
    set_sweep(1'b0);
    begin
      longint    edge_cycle = epoch_edge_after(core_cycle + 50) + EPOCH_CYCLES;
      longint    taken;
      bit [31:0] status_value;
      page = random_page($urandom % NUM_REGIONS);
      add_region(regions, page[29:24]);
      sample_at(0, page, 1'b0, edge_cycle + 1, taken);
      if (taken != edge_cycle + 1) fail($sformatf("sample for E+1 (%0d) taken at %0d", edge_cycle + 1, taken));
      @(posedge core_clk);
      if (sampled_ready[0] || sampled_ready[1]) fail("ready high at E+2 of an epoch start that may count a skip");
      @(posedge core_clk);
      if (!sampled_ready[0] || !sampled_ready[1]) fail("ready still low at E+3 after a sample at E+1");
      core_wait(200);
      csr_read(REG_STATUS, status_value);
      if (status_value[4:3] != 0) fail("a skip was counted although a sample came at E+1");

      // Once a skip is counted, resuming the sweep near the next epoch start runs a catch-up pass across
      // it, and the age pass that the epoch start called for follows and reports the page as idle.
      while ((sampled_ready[0] || sampled_ready[1]) && core_cycle < edge_cycle + 3 * EPOCH_CYCLES) @(posedge core_clk);
      if (ready_fall_cycle != epoch_edge_after(ready_fall_cycle - 8) + 2)
        fail($sformatf("lanes blocked at %0d, away from an epoch start", ready_fall_cycle));
      edge_cycle = epoch_edge_after(ready_fall_cycle);
      core_wait_until(edge_cycle - 300);
      csr_read(REG_STATUS, status_value);
      if (status_value[4:3] != 1) fail($sformatf("STATUS.skip_count is %0d after one skipped epoch", status_value[4:3]));
      csr_write(REG_CONTROL, 32'h1);
      csr_read(REG_STATUS, status_value);
      if (!status_value[2])
        fail($sformatf("no catch-up pass after resuming the sweep with a skipped epoch, STATUS 0x%02h", status_value[7:0]));
      core_wait_until(edge_cycle + 1300);
      if (model.count_observed(page, CAUSE_IDLE) != 1)
        fail($sformatf("page 0x%08h not reported idle by the age pass after the catch-up pass", page));
    end

    // forced pass between two regular ones finds pages past a low idle threshold
    set_threshold(100);
    core_wait_until(next_epoch_cycle + 400);
    pages.delete();
    for (int i = 0; i < 3; i++) begin
      page = random_page($urandom % NUM_REGIONS);
      pages.push_back(page);
      lone_sample(i % 2, page, 1'b0, 12);
    end
    core_wait(200);
    begin
      int handle = model.open_window(core_cycle);
      csr_write(REG_CONTROL, 32'h5);
      core_wait(EPOCH_CYCLES / 2);
      model.close_window(handle, core_cycle);
      if (core_cycle > next_epoch_cycle - 16) fail("forced pass check ran into the next epoch");
      check_cold_done(0);
    end
    csr_check(REG_CONTROL);
    set_threshold(4095);

    // time shift change with samples in flight
    sample_slack = 96;
    build_pool(512, 8, pool, regions);
    feeding = 1;
    fork
      feed_pool(pool);
    join_none
    core_wait(400);
    begin
      int        status;
      bit [31:0] unused;
      ahb_access(REG_TIME_SHIFT, 1'b1, 32'd2, status, unused);
      if (status != STATUS_OKAY) fail("TIME_SHIFT write failed");
      shift_armed_value = 2;
      shift_armed       = 1;
    end
    core_wait(200);
    feeding = 0;
    wait_lanes_empty();
    while (shift_armed) @(posedge core_clk);
    wait_init();
    csr_check(REG_TIME_SHIFT);
    sample_slack = 0;
    plan.delete();
    base = core_cycle + 20;
    foreach (intervals[k]) begin
      page = random_page($urandom % NUM_REGIONS);
      add_region(regions, page[29:24]);
      item.page = page;
      item.target = base + 40 * k;
      plan.push_back(item);
      item.target = base + 40 * k + 37 + 97 * k;
      plan.push_back(item);
    end
    run_plan(plan);

    // a page on both lanes in one cycle has age 0 at any shift
    page = random_page($urandom % NUM_REGIONS);
    add_region(regions, page[29:24]);
    lone_sample(1, page, 1'b0);
    pair_at(page, 1'b1, page, 1'b0, core_cycle + 37);

    wait_drained();
    check_regions(regions);
    check_counters();
    check_cold_done();
  endtask

  // cold

  task automatic idle_against(int threshold, int region_count, ref bit [29:0] pages[$], ref bit used[NUM_SLOTS]);
    int     handle;
    longint start;
    set_threshold(threshold);
    core_wait_until(next_epoch_cycle + 60);
    pages.delete();
    for (int i = 0; i < 24; i++) begin
      pages.push_back(fresh_page(cold_regions[i % region_count], i % NUM_BANKS, used));
      push_sample(i % 2, pages[i], 1'b0);
    end
    wait_lanes_empty();
    start = core_cycle;
    core_wait_until(start + 600);
    handle = model.open_window(core_cycle);
    csr_write(REG_CONTROL, 32'h5);
    core_wait(1100);
    model.close_window(handle, core_cycle);
    if (core_cycle > next_epoch_cycle - 16) fail("forced pass check ran into the next epoch");
    check_cold_done(0);
    foreach (pages[i])
      if (model.count_observed(pages[i], CAUSE_IDLE) != (threshold < 600))
        fail($sformatf("page 0x%08h idle %0d ticks against a threshold of %0d reported %0d times", pages[i],
                       core_cycle - start, threshold, model.count_observed(pages[i], CAUSE_IDLE)));
  endtask

  int cold_regions[4];

  task automatic test_cold();
    int        regions[$];
    int        budgets[4] = '{10, 100, 0, 1000};
    int        region[4];
    bit [29:0] page;
    bit [29:0] pages[$];
    longint    last;
    int        seen;
    bit [31:0] value;
    bit [31:0] deferred_before;
    bit [31:0] cold_before;
    int        missing;
    bit        used[NUM_SLOTS];

    bench_start();

    // region budgets on the access path
    for (int r = 0; r < 4; r++) begin
      do region[r] = $urandom % NUM_REGIONS; while (r > 0 && region[r] == region[r - 1]);
      cold_regions[r] = region[r];
      add_region(regions, region[r]);
      csr_write(REG_BUDGET + 4 * region[r], budgets[r]);
    end
    csr_check(REG_BUDGET + 4 * region[0]);
    for (int r = 0; r < 4; r++) begin
      page = random_page(region[r]);
      sample_at(0, page, 1'b0, core_cycle + 4, last);
      sample_at(1, page, 1'b1, last + budgets[r] + (budgets[r] == 0 ? 1 : 0), last);
      sample_at(0, page, 1'b1, last + budgets[r] + 1, last);
      sample_at(1, page, 1'b0, last + budgets[r] + 2, last);
      sample_at(0, page, 1'b0, last + 1, last);
      sample_at(1, page, 1'b1, last + budgets[r] + 1, last);
      core_wait(24);
    end
    page = random_page(region[2]);
    lone_sample(0, page, 1'b0);
    pair_at(page, 1'b1, page, 1'b1, core_cycle + 8);
    check_cold_done();

    // The sweep tests the idle threshold and never a region budget. A forced pass visits pages 600 to
    // 1,200 ticks old, past a threshold of 300 and within a budget of 1,000, then before a threshold of
    // 4,095 and past budgets of 0 to 100.
    sample_slack = 96;
    idle_against(300, 4, pages, used);
    idle_against(4095, 3, pages, used);

    // cold_ready low for over an epoch: the queue fills, reports are deferred, samples still flow
    csr_read(REG_DEFERRED_COUNT, deferred_before);
    csr_read(REG_COLD_COUNT, cold_before);
    cold_ready_percent   = 0;
    model.defer_possible = 1;
    sample_slack         = 96;
    set_threshold(60);
    pages.delete();
    for (int i = 0; i < 768; i++) begin
      page = fresh_page($urandom % NUM_REGIONS, i % NUM_BANKS, used);
      pages.push_back(page);
      push_sample(i % 2, page, 1'b0);
    end
    wait_lanes_empty();
    watch_ready = 1;
    ready_drops = 0;
    for (int e = 0; e < 4; e++) begin
      core_wait(EPOCH_CYCLES / 2);
      lone_sample(0, fresh_page($urandom % NUM_REGIONS, $urandom % NUM_BANKS, used), 1'b0);
    end
    watch_ready = 0;
    if (ready_drops != 0) fail("lanes stalled while cold_ready was low");
    csr_read(REG_DEFERRED_COUNT, value);
    if (value == deferred_before) fail("DEFERRED_COUNT did not move with the cold queue full");
    cold_ready_percent = 60;
    core_wait(3 * EPOCH_CYCLES);
    cold_ready_percent = 100;

    // deferred pages come out with a later pass, so let one more pass run and the queue empty
    core_wait_until(next_epoch_cycle + PASS_CYCLES);
    wait_cold_quiet(64);
    missing = 0;
    foreach (pages[i]) begin
      seen = model.count_observed(pages[i], CAUSE_IDLE);
      if (seen == 0) missing++;
      if (seen != 1) fail($sformatf("idle page 0x%08h reported %0d times", pages[i], seen));
    end
    csr_read(REG_DEFERRED_COUNT, value);
    $display("cold backlog: %0d of %0d idle pages never reported, %0d deferrals", missing, pages.size(),
             value - deferred_before);
    csr_read(REG_COLD_COUNT, value);
    if (value != cold_seen_since_reset) fail($sformatf("COLD_COUNT %0d, %0d reports seen", value, cold_seen_since_reset));

    wait_drained();
    check_regions(regions);
    check_counters();
  endtask

  // AHB

  task automatic test_ahb();
    bit [15:0] readable[$] = '{REG_ID, REG_CONTROL, REG_TIME_SHIFT, REG_IDLE_THRESHOLD, REG_HIST_INDEX,
                               REG_UNTRACKED_COUNT, REG_BUDGET, REG_BUDGET + 16'h00FC};
    bit [15:0] bad[$]      = '{16'h0038, 16'h003C, 16'h00FC, 16'h0200, 16'hFFFC, 16'h8000};
    bit [15:0] read_only[$] = '{REG_ID, REG_STATUS, REG_COARSE_TIME, REG_HIST_DATA, REG_SAMPLE_COUNT,
                                REG_UNTRACKED_COUNT, REG_DEFERRED_COUNT, REG_COLD_COUNT};
    int        regions[$];
    int        ids[$];
    int        status;
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] mask;
    bit [29:0] pool[$];
    longint    earlier;
    longint    later;
    longint    frozen;

    bench_start();

    // reset values
    foreach (readable[i]) csr_check(readable[i]);
    for (int r = 0; r < NUM_REGIONS; r++) csr_check(REG_BUDGET + 4 * r);
    csr_read(REG_STATUS, data);
    if (data[7:0] != 8'b0000_0010) fail($sformatf("STATUS after start is 0x%02h", data[7:0]));

    // read back of every writable field
    for (int r = 0; r < NUM_REGIONS; r++) csr_write(REG_BUDGET + 4 * r, $urandom);
    for (int r = 0; r < NUM_REGIONS; r++) csr_check(REG_BUDGET + 4 * r);
    csr_write(REG_IDLE_THRESHOLD, 32'hFFFF_F123);
    csr_check(REG_IDLE_THRESHOLD);
    csr_write(REG_HIST_INDEX, 32'hFFFF_FFFF);
    csr_check(REG_HIST_INDEX);
    csr_write(REG_CONTROL, 32'h0000_0000);
    csr_check(REG_CONTROL);
    csr_write(REG_CONTROL, 32'h0000_0001);
    csr_check(REG_CONTROL);

    // errors: unmapped, unaligned, narrow, read-only
    foreach (bad[i]) begin
      ahb_access(bad[i], $urandom, $urandom, status, data);
      if (status != STATUS_ERROR) fail($sformatf("access to unmapped 0x%04h gave %s", bad[i], status_name(status)));
    end
    ahb_access(REG_CONTROL + 2, 1'b0, '0, status, data);
    if (status != STATUS_ERROR) fail("unaligned read gave OKAY");
    ahb_access(REG_CONTROL, 1'b1, 32'h2, status, data, 3'd0);
    if (status != STATUS_ERROR) fail("byte write gave OKAY");
    ahb_access(REG_BUDGET, 1'b0, '0, status, data, 3'd1);
    if (status != STATUS_ERROR) fail("halfword read gave OKAY");
    foreach (read_only[i]) begin
      ahb_access(read_only[i], 1'b1, $urandom, status, data);
      if (status != STATUS_ERROR) fail($sformatf("write to read-only 0x%04h gave %s", read_only[i], status_name(status)));
    end
    csr_check(REG_CONTROL);
    csr_check(REG_HIST_INDEX);

    // bursts: incrementing writes and reads over budgets, and an error inside a burst
    ids.delete();
    for (int i = 0; i < 4; i++)
      ids.push_back(ahb_push(REG_BUDGET + 16'h40 + 4 * i, 1'b1, 32'h100 + i, 3'd2, i == 0 ? HTRANS_NONSEQ : HTRANS_SEQ, 3'd3));
    foreach (ids[i]) begin
      ahb_wait(ids[i], status, data);
      if (status != STATUS_OKAY) fail("INCR4 write beat failed");
      else model.write_register(REG_BUDGET + 16'h40 + 4 * i, 32'h100 + i);
    end
    ids.delete();
    for (int i = 0; i < 8; i++)
      ids.push_back(ahb_push(REG_BUDGET + 16'h38 + 4 * i, 1'b0, '0, 3'd2, i == 0 ? HTRANS_NONSEQ : HTRANS_SEQ, 3'd1));
    foreach (ids[i]) begin
      ahb_wait(ids[i], status, data);
      model.read_register(REG_BUDGET + 16'h38 + 4 * i, value, mask);
      if (status != STATUS_OKAY || data != value) fail($sformatf("INCR read beat %0d gave 0x%08h", i, data));
    end
    ids.delete();
    for (int i = 0; i < 4; i++)
      ids.push_back(ahb_push(REG_COLD_COUNT - 4 + 4 * i, 1'b0, '0, 3'd2, i == 0 ? HTRANS_NONSEQ : HTRANS_SEQ, 3'd3));
    foreach (ids[i]) begin
      ahb_wait(ids[i], status, data);
      if (status != (i < 2 ? STATUS_OKAY : STATUS_ERROR)) fail($sformatf("burst beat %0d into the hole gave %s", i, status_name(status)));
    end

    // traffic, then readout, single clear and clear all
    sample_slack = 96;
    build_pool(256, 4, pool, regions);
    for (int round = 0; round < 4; round++) begin
      pool.shuffle();
      for (int i = 0; i < pool.size(); i++) push_sample(i % 2, pool[i], 1'b0, $urandom % 3);
    end
    wait_lanes_empty();
    wait_drained();
    check_regions(regions);
    check_counters();

    // COARSE_TIME counts core cycles from reset release at shift 0
    earlier = core_cycle;
    csr_read(REG_COARSE_TIME, data);
    later = core_cycle;
    begin
      longint lag = ((later - release_cycle) - data[12:0]) % 8192;
      if (lag < 0 || lag > later - earlier + 8)
        fail($sformatf("COARSE_TIME %0d outside the %0d cycles of the read", data[12:0], later - earlier));
    end

    // back-to-back reads at one address walk the index
    csr_write(REG_HIST_INDEX, regions[0] * NUM_BINS + 8);
    ids.delete();
    for (int i = 0; i < 6; i++) ids.push_back(ahb_push(REG_HIST_DATA, 1'b0, '0));
    foreach (ids[i]) begin
      longint expected;
      ahb_wait(ids[i], status, data);
      if (model.counter_exact(regions[0] * NUM_BINS + 8 + i, expected) && (status != STATUS_OKAY || data != expected))
        fail($sformatf("pipelined HIST_DATA read %0d gave %0d, expected %0d", i, data, expected));
    end
    model.hist_index = regions[0] * NUM_BINS + 14;
    csr_check(REG_HIST_INDEX);
    for (int b = 0; b < NUM_BINS; b++) begin
      longint expected;
      if (model.counter_exact(regions[1] * NUM_BINS + b, expected) && expected > 0) begin
        csr_write(REG_HIST_INDEX, regions[1] * NUM_BINS + b);
        csr_write(REG_HIST_CLEAR, 32'h1);
        csr_check(REG_HIST_INDEX);
        break;
      end
    end
    check_region(regions[1]);
    csr_write(REG_HIST_CLEAR, 32'h2);
    check_regions(regions);

    // freeze: the lanes stop, the path drains within the specified count, and nothing is lost
    build_pool(512, 6, pool, regions);
    feeding = 1;
    fork
      feed_pool(pool);
    join_none
    core_wait(600);
    csr_read(REG_STATUS, data);
    if (data[1]) fail("STATUS.drained is set during traffic");
    csr_write(REG_CONTROL, 32'h3);
    frozen = core_cycle;
    core_wait(4);
    if (sampled_ready[0] || sampled_ready[1]) fail("lanes ready after freeze");
    feeding = 0;
    core_wait_until(frozen + DRAIN_CYCLES);
    csr_read(REG_STATUS, data);
    if (!data[1]) fail($sformatf("STATUS.drained clear %0d cycles after freeze", DRAIN_CYCLES));
    check_regions(regions);
    check_counters();
    lane_queue[0].delete();
    lane_queue[1].delete();
    csr_write(REG_CONTROL, 32'h1);
    csr_check(REG_CONTROL);
    check_cold_done();

    // a time shift above the range is held at 19; accesses meanwhile see the init walk
    ahb_access(REG_TIME_SHIFT, 1'b1, 32'd25, status, data);
    if (status != STATUS_OKAY) fail("TIME_SHIFT write failed");
    track_epochs = 0;
    model.change_shift(19);
    wait_init();
    csr_check(REG_TIME_SHIFT);
  endtask

  // resets

  task automatic stream_random(int regions_count, ref bit [29:0] pool[$], ref int regions[$]);
    pool.delete();
    build_pool(512, regions_count, pool, regions, 1);
    feeding = 1;
    fork
      feed_pool(pool);
    join_none
  endtask

  task automatic configure_some();
    csr_write(REG_BUDGET + 4 * 7, 123);
    set_threshold(77);
  endtask

  task automatic check_configuration();
    csr_check(REG_BUDGET + 4 * 7);
    csr_check(REG_IDLE_THRESHOLD);
    csr_check(REG_CONTROL);
  endtask

  // the lanes stay valid across the reset end, so a sample waits in the first cycle after it
  task automatic core_reset_case(int length);
    int        status;
    bit [31:0] data;
    core_reset_pulse(length);
    after_core_reset();
    ahb_access(REG_STATUS, 1'b0, '0, status, data);
    if (status != STATUS_ERROR) fail($sformatf("STATUS read right after a core reset gave %s", status_name(status)));
    wait_init();
  endtask

  task automatic test_resets();
    bit [29:0] pool[$];
    int        regions[$];
    int        status;
    int        id;
    bit [31:0] data;
    bit [31:0] index_before;

    bench_start();
    sample_slack = 96;

    // core reset alone, at the minimum length, in mid-traffic
    configure_some();
    stream_random(4, pool, regions);
    core_wait(300 + $urandom % 300);
    core_reset_case(CORE_RESET_CYCLES);
    check_configuration();
    core_wait(400);
    feeding = 0;
    wait_lanes_empty();
    wait_drained();
    check_regions(regions);
    check_counters();

    // AHB reset alone in mid-traffic and mid-access; the core keeps configuration and traffic
    configure_some();
    stream_random(4, pool, regions);
    for (int k = 0; k < 12; k++) begin
      csr_read(REG_HIST_INDEX, index_before);
      id = ahb_push(REG_HIST_DATA, 1'b0, '0);
      fab_wait(1 + k);
      ahb_reset_pulse(AHB_RESET_CYCLES);
      ahb_wait(id, status, data);
      id = ahb_push(REG_ID, 1'b0, '0);
      ahb_wait(id, status, data);
      if (status != STATUS_OKAY || data != ID_VALUE)
        fail($sformatf("first access after AHB reset gave %s with 0x%08h", status_name(status), data));
      csr_read(REG_HIST_INDEX, data);
      if (data != index_before && data != (index_before + 1) % 2048)
        fail($sformatf("HIST_INDEX went from %0d to %0d over an AHB reset", index_before, data));
      model.hist_index = data;
      check_configuration();
    end
    feeding = 0;
    wait_lanes_empty();
    wait_drained();
    check_regions(regions);
    check_counters();

    // core reset in each cycle of a crossing write; the access ends and nothing runs twice
    for (int k = 0; k < 26; k++) begin
      id = ahb_push(REG_BUDGET + 4 * 9, 1'b1, 32'd500 + k);
      core_wait(k);
      core_reset_case(CORE_RESET_CYCLES);
      ahb_wait(id, status, data);
      if (status == STATUS_ABORTED) fail("access aborted without an AHB reset");
      check_configuration();
      csr_check(REG_BUDGET + 4 * 9);
    end

    // core reset from idle, with every gate closed and ready high
    set_sweep(1'b0);
    core_wait_until(next_epoch_cycle + 40);
    lone_sample(0, random_page($urandom % NUM_REGIONS), 1'b0);
    core_wait_until(next_epoch_cycle + 1500);
    if (!sampled_ready[0] || !sampled_ready[1]) fail("lanes not ready before the reset from idle");
    core_reset_case(CORE_RESET_CYCLES);
    check_configuration();

    // both resets together, from random traffic, with an access in the first cycle after
    stream_random(4, pool, regions);
    cold_ready_percent = 50;
    core_wait(200 + $urandom % 500);
    @(posedge fab_clk);
    ahb_reset_request = 1;
    core_reset_pulse(CORE_RESET_CYCLES);
    ahb_reset_request = 0;
    id = ahb_push(REG_ID, 1'b0, '0);
    ahb_wait(id, status, data);
    if (status != STATUS_OKAY || data != ID_VALUE)
      fail($sformatf("ID read right after both resets gave %s with 0x%08h", status_name(status), data));
    after_core_reset();
    wait_init();
    check_configuration();
    cold_ready_percent = 100;
    core_wait(300);
    feeding = 0;
    wait_lanes_empty();
    wait_drained();
    check_regions(regions);
    check_counters();
    check_cold_done();
  endtask
