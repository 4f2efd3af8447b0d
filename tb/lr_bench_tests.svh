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

    // budgets inside the spread of reuse intervals, so that reuse reports come from every bank
    foreach (regions[i]) csr_write(REG_BUDGET + 4 * regions[i], 1536 + $urandom % 512);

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

    // forced and back-to-back passes, then same-page pairs, from an empty table
    core_reset_case(CORE_RESET_CYCLES);
    regions.delete();
    sweep_passes(regions);
    same_page_pairs(regions);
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

    // budgets at their edges, from an empty table
    core_reset_case(CORE_RESET_CYCLES);
    regions.delete();
    exact_budgets(regions);
    queue_budgets(regions);
    wait_drained();
    check_regions(regions);
    check_counters();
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

    // single clears and clear all in every histogram bank, from an empty histogram
    core_reset_case(CORE_RESET_CYCLES);
    regions.delete();
    histogram_clears(regions);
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
    ahb_write_mix();
    ahb_write_phases();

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

  // budgets at their edges on both lanes in every bank, and bursts that fill a bank queue

  task automatic exact_budgets(ref int regions[$]);
    int        budget_values[5] = '{2730, 2731, 1365, 1366, 5};
    int        low_bits[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int        region[6];
    bit        used[NUM_SLOTS];
    timed_t    events[$];
    int        offsets[$];
    longint    start;
    longint    job;
    longint    last;
    bit [29:0] page;
    int        first;

    // one histogram bank per budget, so that the hits of one burst never wait for a read slot
    low_bits.shuffle();
    for (int g = 0; g < 6; g++) begin
      region[g] = {3'($urandom), low_bits[g][2:0]};
      add_region(regions, region[g]);
      if (g < 5) csr_write(REG_BUDGET + 4 * region[g], budget_values[g]);
    end

    // A paused sweep still ages each epoch but makes no idle report, so that no bank looks crowded
    // and every reuse report is certain.
    set_sweep(1'b0);
    lone_sample(0, untracked_page($urandom % NUM_REGIONS), 1'b0);
    core_wait_until(next_epoch_cycle + 100);
    start = core_cycle + 20;
    last  = start;

    // lone samples: a hit at the budget and one past it, on each lane in every bank
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int g = 0; g < 4; g += 2) begin
          for (int past = 0; past < 2; past++) begin
            int interval = budget_values[g] + past;
            page    = fresh_page(region[g], bank, used);
            offsets = '{0, interval};
            job     = reserve(start, offsets);
            add_timed(events, job, $urandom % 2, page);
            add_timed(events, job + interval, lane, page);
            if (job + interval > last) last = job + interval;
          end
        end
        page    = fresh_page(region[4], bank, used);
        offsets = '{0, 4, 9, 15};
        job     = reserve(start, offsets);
        add_timed(events, job, 1 - lane, page);
        foreach (offsets[k]) if (k > 0) add_timed(events, job + offsets[k], lane, page);
      end
    end

    // Bursts of nine pairs to one bank, hit at the budget or one past it. One past it, only two pages of
    // a burst carry the tighter budget and report, because a bank's cold buffer holds two reports.
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int g = 0; g < 4; g += 2) begin
        for (int past = 0; past < 2; past++) begin
          int interval = budget_values[g] + past;
          first = burst_pages.size();
          for (int k = 0; k < 18; k++)
            burst_pages.push_back(fresh_word_page((past == 0 || k == 3 || k == 12) ? region[g] : region[g + 1], bank, used));
          offsets = '{0, interval};
          job     = reserve(start, offsets, BURST_SPAN);
          foreach (offsets[k]) add_timed(events, job + offsets[k], LANE_BURST, '0, first, 18);
          if (job + interval > last) last = job + interval;
        end
      end
    end
    // Nine pages installed in one bank come back on both lanes at once, nine cycles in a row. Lane 1
    // takes lane 0's time wherever its request waits in the queue, so all nine count in bin 0.
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      first = burst_pages.size();
      for (int k = 0; k < 9; k++) burst_pages.push_back(fresh_word_page(region[5], bank, used));
      offsets = '{0, 300};
      job     = reserve(start, offsets, BURST_SPAN);
      add_timed(events, job, LANE_BURST, '0, first, 9);
      add_timed(events, job + 300, LANE_TWIN, '0, first, 9);
    end
    keep_active(events, start, last);
    stops_only = 1;
    run_timed(events);
    stops_only = 0;
    burst_pages.delete();

    core_wait(100);
    check_cold_done();
    set_sweep(1'b1);
  endtask

  // Six pages of one bank, each in a region of its own histogram bank, come round on both lanes in
  // turn six times. The bank then has a backlog, every request passes through a queue slot, the bank
  // serves three reads in every six cycles and lane 1 takes lane 0's time, so every reuse is 12 ticks
  // old at shift 0. Budgets of 12 to 15 have bit 2 set and leave their pages quiet, and budgets of 9 and
  // 11 report each of their pages once.
  task automatic queue_budgets(ref int regions[$]);
    int        budget_values[6] = '{12, 13, 14, 15, 9, 11};
    int        low_bits[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int        region[6];
    int        order[6] = '{0, 1, 2, 3, 4, 5};
    bit        used[NUM_SLOTS];
    bit [29:0] pages[6];

    low_bits.shuffle();
    for (int g = 0; g < 6; g++) begin
      region[g] = {3'($urandom), low_bits[g][2:0]};
      add_region(regions, region[g]);
      csr_write(REG_BUDGET + 4 * region[g], budget_values[g]);
    end

    // a paused sweep makes no idle report, and the streams keep every epoch active
    set_sweep(1'b0);
    stops_only = 1;
    for (int round = 0; round < 3; round++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        order.shuffle();
        foreach (pages[k]) pages[k] = fresh_word_page(region[order[k]], bank, used);
        while (!quiet_at(core_cycle + 2) || !quiet_at(core_cycle + 140)) @(posedge core_clk);
        for (int turn = 0; turn < 6; turn++)
          foreach (pages[k]) push_sample(k % 2, pages[k], $urandom);
        wait_lanes_empty();
        core_wait(40);
      end
    end
    stops_only = 0;
    core_wait(100);
    check_cold_done();
    set_sweep(1'b1);
  endtask

  // forced and back-to-back sweep passes

  task automatic wait_epoch_offset(int offset);
    longint target = next_epoch_cycle - EPOCH_CYCLES + offset;
    if (target <= core_cycle) target += EPOCH_CYCLES;
    core_wait_until(target);
  endtask

  // two pages in every bank, in the last quarter of the walk
  function automatic void late_pages(ref bit [29:0] pages[$], ref bit used[NUM_SLOTS]);
    pages.delete();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int k = 0; k < 2; k++) begin
        bit [29:0] page;
        do page = make_page($urandom % NUM_REGIONS, $urandom, {bank[4:0], 2'b11, 7'($urandom)});
        while (used[slot_of(page)]);
        used[slot_of(page)] = 1;
        pages.push_back(page);
      end
    end
  endfunction

  task automatic expect_idle(bit [29:0] pages[$], int count, string when);
    foreach (pages[i])
      if (model.count_observed(pages[i], CAUSE_IDLE) != count)
        fail($sformatf("page 0x%08h reported idle %0d times %s, expected %0d", pages[i],
                       model.count_observed(pages[i], CAUSE_IDLE), when, count));
  endtask

  // Forces a pass with the sweep enabled and checks that every page is reported idle within one pass
  // time of the write, before the next epoch start. A second force right behind the first is ignored.
  task automatic forced_pass(bit [29:0] pages[$], string when, bit twice = 0);
    int        handle = model.open_window(core_cycle);
    longint    edge_cycle = epoch_edge_after(core_cycle);
    bit [31:0] value = {29'd0, 1'b1, model.freeze, model.sweep_enable};
    int        ids[$];
    int        status;
    bit [31:0] data;
    longint    started;
    longint    finished;
    longint    forced;

    ids.push_back(ahb_push(REG_CONTROL, 1'b1, value));
    if (twice) ids.push_back(ahb_push(REG_CONTROL, 1'b1, value));
    foreach (ids[i]) begin
      ahb_wait_timed(ids[i], status, data, started, finished);
      if (status != STATUS_OKAY) fail($sformatf("force_pass write gave %s", status_name(status)));
      else model.write_register(REG_CONTROL, value);
      if (i == 0) forced = started;
    end
    sweep_busy_until = forced + 2 * PASS_CYCLES;
    csr_read(REG_STATUS, data);
    if (data[2] || data[4:3] != 0) fail($sformatf("STATUS 0x%02h during a forced pass", data[7:0]));

    core_wait_until(forced + FORCED_PASS_CYCLES);
    model.close_window(handle, core_cycle);
    if (core_cycle >= edge_cycle) fail("forced pass check ran into the next epoch");
    check_cold_done(0);
    expect_idle(pages, 1, when);
  endtask

  task automatic sweep_passes(ref int regions[$]);
    bit [29:0] pages[$];
    bit [29:0] pool[$];
    bit        used[NUM_SLOTS];
    bit [31:0] status_value;
    longint    edge_cycle;
    longint    low_before;
    longint    forced;

    // Pages are installed after the epoch's pass and idle past a low threshold. A CONTROL write
    // without force_pass leaves them alone, and a forced pass reports them.
    set_threshold(100);
    wait_epoch_offset(640);
    late_pages(pages, used);
    foreach (pages[i]) push_sample(i % 2, pages[i], 1'b0);
    wait_lanes_empty();
    wait_epoch_offset(800);
    csr_write(REG_CONTROL, 32'h1);
    wait_epoch_offset(1380);
    expect_idle(pages, 0, "after a CONTROL write without force_pass");
    forced_pass(pages, "by the forced pass");

    // A force written while the epoch's pass runs is ignored, and that pass still visits every word.
    late_pages(pages, used);
    foreach (pages[i]) push_sample(i % 2, pages[i], 1'b0);
    wait_lanes_empty();
    edge_cycle = next_epoch_cycle;
    core_wait_until(edge_cycle + 8);
    csr_write(REG_CONTROL, 32'h5);
    core_wait_until(edge_cycle + 800);
    expect_idle(pages, 1, "by the pass of the epoch with an ignored force");

    // A pass forced right after the epoch's pass has ended ignores a second force and still visits
    // every word.
    edge_cycle = next_epoch_cycle;
    core_wait_until(edge_cycle + 530);
    late_pages(pages, used);
    foreach (pages[i]) push_sample(i % 2, pages[i], 1'b0);
    wait_lanes_empty();
    core_wait_until(edge_cycle + 560);
    expect_idle(pages, 0, "before the forced pass");
    forced_pass(pages, "by a forced pass with a second force ignored", 1'b1);

    // A catch-up pass that runs across an epoch start is followed by that epoch's age pass.
    set_sweep(1'b0);
    late_pages(pages, used);
    foreach (pages[i]) push_sample(i % 2, pages[i], 1'b0);
    wait_lanes_empty();
    edge_cycle = next_epoch_cycle + 2 * EPOCH_CYCLES;
    core_wait_until(edge_cycle - 300);
    expect_idle(pages, 0, "while the sweep is paused");
    csr_write(REG_CONTROL, 32'h1);
    core_wait_until(edge_cycle + 1000);
    expect_idle(pages, 1, "by the age pass after a catch-up pass");

    // a pass forced while paused takes every bank port in the second half of an epoch
    set_sweep(1'b0);
    sample_slack = 600;
    // regions in distinct histogram banks, so that no histogram bank limits the lanes
    while (regions.size() < 4) begin
      int region = $urandom % NUM_REGIONS;
      bit clash  = 0;
      foreach (regions[i]) if (regions[i] % 8 == region % 8) clash = 1;
      if (!clash) add_region(regions, region);
    end
    build_pool(512, 4, pool, regions);
    feeding = 1;
    fork
      feed_pool(pool);
    join_none
    core_wait_until(next_epoch_cycle + 1040);
    csr_write(REG_CONTROL, 32'h0);
    low_before = ready_low_cycles;
    core_wait(250);
    if (ready_low_cycles - low_before > 30)
      fail($sformatf("lanes stalled %0d of 250 cycles after a CONTROL write without force_pass",
                     ready_low_cycles - low_before));

    // The forced pass is an age pass, so no catch-up runs and the lanes are only stopped, and only
    // for the time of one pass.
    csr_write(REG_CONTROL, 32'h4);
    forced     = core_cycle;
    low_before = ready_low_cycles;
    csr_read(REG_STATUS, status_value);
    if (status_value[2] || status_value[4:3] != 0)
      fail($sformatf("STATUS 0x%02h during a pass forced while paused", status_value[7:0]));
    core_wait_until(forced + 500);
    $display("forced pass while paused: lanes stalled %0d of %0d cycles", ready_low_cycles - low_before,
             core_cycle - forced);
    if (ready_low_cycles - low_before < 200)
      fail($sformatf("lanes stalled only %0d cycles after a pass was forced", ready_low_cycles - low_before));
    core_wait_until(forced + FORCED_PASS_CYCLES + 20);
    low_before = ready_low_cycles;
    core_wait(100);
    if (ready_low_cycles - low_before > 10)
      fail($sformatf("lanes stalled %0d of 100 cycles after the forced pass", ready_low_cycles - low_before));
    feeding = 0;
    wait_lanes_empty();
    set_sweep(1'b1);
    set_threshold(4095);
  endtask

  // the same page on both lanes in one cycle, in every bank, while passes run

  task automatic zero_pairs(ref int regions[$], input bit urgent);
    bit [29:0] pages[$];
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      pages.push_back(make_page($urandom % NUM_REGIONS, $urandom, random_slot(bank)));
      add_region(regions, pages[bank][29:24]);
      push_sample(bank % 2, pages[bank], 1'b0);
    end
    wait_lanes_empty();
    core_wait(700);
    csr_write(REG_CONTROL, {29'd0, 1'b1, 1'b0, model.sweep_enable});
    for (int round = 0; round < 3; round++) begin
      pages.shuffle();
      foreach (pages[i]) begin
        int gap = urgent ? 0 : $urandom % 8;
        push_sample(0, pages[i], $urandom, gap);
        push_sample(1, pages[i], $urandom, gap);
        wait_lanes_empty();
      end
    end
  endtask

  task automatic same_page_pairs(ref int regions[$]);
    int        status;
    bit [31:0] unused;

    // shift 0, a pass forced in the second half of an epoch is urgent from its start
    sample_slack = 600;
    wait_epoch_offset(1100);
    zero_pairs(regions, 1'b1);
    wait_epoch_offset(40);
    zero_pairs(regions, 1'b0);

    // a higher shift, where both lanes of a pair still share one time
    ahb_access(REG_TIME_SHIFT, 1'b1, 32'd3, status, unused);
    if (status != STATUS_OKAY) fail("TIME_SHIFT write failed");
    shift_armed_value = 3;
    shift_armed       = 1;
    while (shift_armed) @(posedge core_clk);
    wait_init();
    zero_pairs(regions, 1'b0);
    zero_pairs(regions, 1'b1);
  endtask

  // histogram clears against updates

  // pages whose hits are timed exactly, so that every counter of the histogram is known
  task automatic fill_counters(int regions[$], ref bit used[NUM_SLOTS]);
    timed_t    events[$];
    int        offsets[$];
    longint    start = core_cycle + 20;
    longint    job;
    bit [29:0] page;
    foreach (regions[i]) begin
      page    = fresh_page(regions[i], $urandom % NUM_BANKS, used);
      offsets = '{0, 20};
      job     = reserve(start, offsets);
      add_timed(events, job, $urandom % 2, page);
      add_timed(events, job + 20, LANE_PAIR, page);

      page    = fresh_page(regions[i], $urandom % NUM_BANKS, used);
      offsets = '{0, 4200};
      job     = reserve(start, offsets);
      add_timed(events, job, $urandom % 2, page);
      add_timed(events, job + 4200, $urandom % 2, page);

      for (int k = 0; k < 2; k++) begin
        int interval = 1 + $urandom % 2047;
        page    = fresh_page(regions[i], $urandom % NUM_BANKS, used);
        offsets = '{0, interval};
        job     = reserve(start, offsets);
        add_timed(events, job, $urandom % 2, page);
        add_timed(events, job + interval, $urandom % 2, page);
      end
    end
    run_timed(events);
  endtask

  task automatic histogram_clears(ref int regions[$]);
    bit        used[NUM_SLOTS];
    bit [29:0] pages[$];
    int        ids[$];
    int        status;
    bit [31:0] data;
    longint    value;
    longint    start;
    int        index;
    timed_t    events[$];
    int        offsets[$];

    // two regions in every histogram bank, with complementary address bits
    for (int k = 0; k < 8; k++) begin
      add_region(regions, {k[2:0], k[2:0]});
      add_region(regions, {~k[2:0], k[2:0]});
    end
    fill_counters(regions, used);
    wait_drained();
    check_all_counters();

    // single clears step the index and clear nothing else, while updates to other counters of the
    // same histogram banks are in flight
    while (!quiet_at(core_cycle) || !quiet_at(core_cycle + 500)) @(posedge core_clk);
    pages.delete();
    for (int i = 0; i < 32; i++) begin
      pages.push_back(fresh_page(regions[2 * (i % 8) + 1], $urandom % NUM_BANKS, used));
      push_sample(i % 2, pages[i], 1'b0);
    end
    wait_lanes_empty();
    core_wait(300);
    foreach (pages[i]) push_sample(i % 2, pages[i], 1'b1, $urandom % 16);
    for (int k = 0; k < 8; k++) begin
      index = {regions[2 * k][5:0], 5'd31};
      csr_write(REG_HIST_INDEX, index);
      csr_write(REG_HIST_CLEAR, 32'h1);
      csr_check(REG_HIST_INDEX);
    end
    wait_lanes_empty();
    wait_drained();
    check_all_counters();

    // Clear all leaves the index alone, a read and a single clear issued right behind it see the
    // cleared histogram, and hits taken after it are counted.
    index = {regions[11][5:0], 5'd31};
    csr_write(REG_HIST_INDEX, index);
    ids.delete();
    ids.push_back(ahb_push(REG_HIST_CLEAR, 1'b1, 32'h2));
    ids.push_back(ahb_push(REG_HIST_INDEX, 1'b0, '0));
    ids.push_back(ahb_push(REG_HIST_DATA, 1'b0, '0));
    ids.push_back(ahb_push(REG_HIST_CLEAR, 1'b1, 32'h1));
    ids.push_back(ahb_push(REG_HIST_INDEX, 1'b0, '0));
    ahb_wait(ids[0], status, data);
    if (status != STATUS_OKAY) fail($sformatf("clear all gave %s", status_name(status)));
    model.write_register(REG_HIST_CLEAR, 32'h2);
    pages.delete();
    start = core_cycle + 10;
    for (int k = 0; k < 8; k++) begin
      longint job;
      pages.push_back(fresh_page(regions[2 * k], k * 2, used));
      offsets = '{0, 300};
      job     = reserve(start, offsets);
      add_timed(events, job, k % 2, pages[k]);
      add_timed(events, job + 300, LANE_PAIR, pages[k]);
    end
    run_timed(events);
    for (int i = 1; i < 5; i++) begin
      ahb_wait(ids[i], status, data);
      if (status != STATUS_OKAY) fail($sformatf("access %0d behind clear all gave %s", i, status_name(status)));
      if (i == 1 && data != index) fail($sformatf("HIST_INDEX %0d after clear all, was %0d", data, index));
      if (i == 2 && data != 0) fail($sformatf("counter %0d reads %0d right after clear all", index, data));
      if (i == 4 && data != (index + 2) % 2048)
        fail($sformatf("HIST_INDEX %0d after a read and a clear, expected %0d", data, (index + 2) % 2048));
    end
    model.hist_index = (index + 2) % 2048;
    wait_lanes_empty();
    wait_drained();
    check_all_counters();

    clear_all_order(regions, used);
    clear_all_held(regions, used);

    // both bits set clear all and leave the index
    csr_write(REG_HIST_INDEX, 32'd77);
    csr_write(REG_HIST_CLEAR, 32'h3);
    csr_check(REG_HIST_INDEX);
    fill_counters(regions, used);
    wait_drained();
    csr_write(REG_HIST_CLEAR, 32'h3);
    check_all_counters();
  endtask

  // In each histogram bank a non-zero counter is read, the index is set back and a clear of all
  // counters is issued with a read of the same counter right behind it. The read waits for the walk,
  // returns 0 and steps the index once more.
  task automatic clear_all_order(int regions[$], ref bit used[NUM_SLOTS]);
    int        ids[$];
    int        status;
    bit [31:0] data;
    longint    expected;
    longint    started;
    longint    finished;

    for (int bank = 0; bank < 8; bank++) begin
      int        region = regions[2 * bank];
      int        index  = {region[5:0], 5'd0};
      bit [29:0] page   = fresh_page(region, $urandom % NUM_BANKS, used);

      // one page on both lanes at once counts in bin 0
      pair_at(page, 1'b0, page, 1'b1, core_cycle + 4);
      wait_drained();
      if (!model.counter_exact(index, expected) || expected == 0)
        fail($sformatf("counter %0d is not a known non-zero count", index));
      csr_write(REG_HIST_INDEX, index);
      csr_read(REG_HIST_DATA, data);
      if (data != expected) fail($sformatf("counter %0d reads %0d, expected %0d", index, data, expected));
      model.hist_index = (index + 1) % 2048;

      ids.delete();
      ids.push_back(ahb_push(REG_HIST_INDEX, 1'b1, index));
      ids.push_back(ahb_push(REG_HIST_CLEAR, 1'b1, 32'h2));
      ids.push_back(ahb_push(REG_HIST_DATA, 1'b0, '0));
      ids.push_back(ahb_push(REG_HIST_INDEX, 1'b0, '0));
      foreach (ids[i]) begin
        ahb_wait_timed(ids[i], status, data, started, finished);
        if (status != STATUS_OKAY) begin
          fail($sformatf("access %0d of the clear sequence in histogram bank %0d gave %s", i, bank,
                         status_name(status)));
          continue;
        end
        case (i)
          0: model.write_register(REG_HIST_INDEX, index);
          1: begin
            model.write_register(REG_HIST_CLEAR, 32'h2);
            check_clear_span(finished - started);
          end
          2: if (data != 0) fail($sformatf("counter %0d reads %0d right behind a clear of all counters", index, data));
          default: if (data != (index + 1) % 2048)
            fail($sformatf("HIST_INDEX reads %0d after a clear of all and a read at %0d", data, index));
        endcase
      end
      model.hist_index = (index + 1) % 2048;
    end
  endtask

  // Same-page pairs in every histogram bank are taken while a clear of all counters walks. Their
  // updates arrive during the walk, are held, and count after it.
  task automatic clear_all_held(int regions[$], ref bit used[NUM_SLOTS]);
    int        id;
    int        status;
    bit [31:0] data;
    longint    started;
    longint    finished;
    bit [29:0] page;

    wait_drained();
    id = ahb_push(REG_HIST_CLEAR, 1'b1, 32'h2);
    while (!ahb_data_cycle.exists(id) && !ahb_result_status.exists(id)) @(posedge core_clk);
    started = ahb_data_cycle.exists(id) ? ahb_data_cycle[id] : core_cycle;
    model.write_register(REG_HIST_CLEAR, 32'h2);

    // the walk starts within a few cycles of the data phase and lasts 256 cycles
    core_wait_until(started + 40);
    foreach (regions[k]) begin
      page = fresh_page(regions[k], $urandom % NUM_BANKS, used);
      push_sample(0, page, 1'b0);
      push_sample(1, page, 1'b1);
    end
    wait_lanes_empty();
    if (core_cycle > started + HIST_WALK_CYCLES - 56) fail("pairs behind a clear of all counters taken too late");

    ahb_wait_timed(id, status, data, started, finished);
    if (status != STATUS_OKAY) fail($sformatf("clear of all counters gave %s", status_name(status)));
    else check_clear_span(finished - started);
    wait_drained();
    check_all_counters();
  endtask

  // AHB write data under pipelined, interleaved and foreign transfers

  typedef struct {
    int        id;
    bit [15:0] address;
    bit        write;
    bit [31:0] wdata;
    bit        counted;
  } issued_t;

  function automatic bit [15:0] mix_address();
    case ($urandom % 8)
      0:       return REG_IDLE_THRESHOLD;
      1:       return REG_HIST_INDEX;
      default: return REG_BUDGET + 4 * ($urandom % NUM_REGIONS);
    endcase
  endfunction

  // transfers that the slave must ignore: IDLE, BUSY inside a burst, or a transfer to another slave
  function automatic void push_ignored(ref issued_t issued[$], input int kind);
    issued_t item;
    item.address = 16'($urandom) & 16'hFFFC;
    item.write   = $urandom;
    item.wdata   = $urandom;
    item.counted = 0;
    case (kind)
      0:       item.id = ahb_push(item.address, item.write, item.wdata, 3'd2, HTRANS_IDLE, 3'd0, 0, $urandom);
      1:       item.id = ahb_push(item.address, item.write, item.wdata, 3'd2, 2'b01, 3'd1);
      default: item.id = ahb_push(item.address, item.write, item.wdata, 3'd2, HTRANS_NONSEQ, 3'd0, 0, 1'b0);
    endcase
    issued.push_back(item);
  endfunction

  function automatic void push_counted(ref issued_t issued[$], input bit [15:0] address, bit write,
                                       bit [1:0] trans, bit [2:0] burst);
    issued_t item;
    item.address = address;
    item.write   = write;
    item.wdata   = $urandom;
    item.counted = 1;
    item.id      = ahb_push(address, write, item.wdata, 3'd2, trans, burst);
    issued.push_back(item);
  endfunction

  // Every budget, the idle threshold and the index are written alone after a random gap, so that the
  // writes land at every phase of the two clocks, and each round is read back in full.
  task automatic ahb_write_phases();
    bit [15:0] addresses[$];
    for (int r = 0; r < NUM_REGIONS; r++) addresses.push_back(REG_BUDGET + 4 * r);
    addresses.push_back(REG_IDLE_THRESHOLD);
    addresses.push_back(REG_HIST_INDEX);
    for (int round = 0; round < 3; round++) begin
      addresses.shuffle();
      foreach (addresses[i]) begin
        if ($urandom % 2) fab_wait($urandom % 4);
        else core_wait($urandom % 5);
        csr_write(addresses[i], $urandom);
      end
      foreach (addresses[i]) csr_check(addresses[i]);
    end
    csr_write(REG_IDLE_THRESHOLD, 4095);
  endtask

  task automatic ahb_write_mix();
    issued_t   issued[$];
    int        status;
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] mask;

    for (int batch = 0; batch < 16; batch++) begin
      issued.delete();
      for (int n = 0; n < 12; n++) begin
        case ($urandom % 6)
          0, 1: begin
            // single writes and reads back to back, with their address and data phases overlapped
            bit [15:0] address = mix_address();
            push_counted(issued, address, 1'b1, HTRANS_NONSEQ, 3'd0);
            if ($urandom % 2) push_counted(issued, mix_address(), 1'b1, HTRANS_NONSEQ, 3'd0);
            if ($urandom % 2) push_counted(issued, address, 1'b0, HTRANS_NONSEQ, 3'd0);
            if ($urandom % 2) push_counted(issued, mix_address(), 1'b1, HTRANS_NONSEQ, 3'd0);
          end
          2: begin
            // a write right after a read
            push_counted(issued, mix_address(), 1'b0, HTRANS_NONSEQ, 3'd0);
            push_counted(issued, mix_address(), 1'b1, HTRANS_NONSEQ, 3'd0);
          end
          3, 4: begin
            // INCR4 or INCR writes over the budget table, with BUSY beats between them
            int        length = ($urandom % 2) ? 4 : 2 + $urandom % 6;
            bit [2:0]  burst  = (length == 4) ? 3'd3 : 3'd1;
            bit [15:0] base   = REG_BUDGET + 4 * ($urandom % (NUM_REGIONS - length));
            for (int beat = 0; beat < length; beat++) begin
              if (beat > 0 && $urandom % 3 == 0) push_ignored(issued, 1);
              push_counted(issued, base + 4 * beat, 1'b1, beat == 0 ? HTRANS_NONSEQ : HTRANS_SEQ, burst);
            end
          end
          default: push_ignored(issued, $urandom % 3);
        endcase
      end

      // completions come in bus order, so the model follows them one by one
      foreach (issued[i]) begin
        ahb_wait(issued[i].id, status, data);
        if (status != STATUS_OKAY) begin
          fail($sformatf("mixed transfer %0d to 0x%04h gave %s", i, issued[i].address, status_name(status)));
          continue;
        end
        if (!issued[i].counted) continue;
        if (issued[i].write) model.write_register(issued[i].address, issued[i].wdata);
        else begin
          model.read_register(issued[i].address, value, mask);
          if ((data & mask) != (value & mask))
            fail($sformatf("read of 0x%04h in a mixed sequence gave 0x%08h, expected 0x%08h", issued[i].address,
                           data, value));
        end
      end
    end

    for (int r = 0; r < NUM_REGIONS; r++) csr_check(REG_BUDGET + 4 * r);
    csr_check(REG_IDLE_THRESHOLD);
    csr_check(REG_HIST_INDEX);
    csr_write(REG_IDLE_THRESHOLD, 4095);
  endtask
