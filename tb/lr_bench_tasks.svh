  // waiting

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic core_wait_until(longint cycle);
    while (core_cycle < cycle) @(posedge core_clk);
  endtask

  task automatic fab_wait(int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  // AHB transfers

  function automatic int ahb_push(bit [15:0] address, bit write, bit [31:0] wdata, bit [2:0] size = 3'd2,
                                  bit [1:0] trans = HTRANS_NONSEQ, bit [2:0] burst = 3'd0, bit cancel = 0,
                                  bit select = 1);
    ahb_item_t item;
    item.id              = ahb_next_id++;
    item.address         = address;
    item.write           = write;
    item.wdata           = wdata;
    item.size            = size;
    item.trans           = trans;
    item.burst           = burst;
    item.select          = select;
    item.cancel_on_error = cancel;
    ahb_queue.push_back(item);
    return item.id;
  endfunction

  task automatic ahb_wait(int id, output int status, output bit [31:0] data);
    while (!ahb_result_status.exists(id)) @(posedge fab_clk);
    status = ahb_result_status[id];
    data   = ahb_result_data[id];
    ahb_result_status.delete(id);
    ahb_result_data.delete(id);
    ahb_result_cycle.delete(id);
    if (ahb_data_cycle.exists(id)) ahb_data_cycle.delete(id);
  endtask

  // also returns the core cycles at which the data phase began and the transfer completed
  task automatic ahb_wait_timed(int id, output int status, output bit [31:0] data, output longint started,
                                output longint finished);
    while (!ahb_result_status.exists(id)) @(posedge fab_clk);
    finished = ahb_result_cycle[id];
    started  = ahb_data_cycle.exists(id) ? ahb_data_cycle[id] : finished;
    ahb_wait(id, status, data);
  endtask

  task automatic ahb_access(bit [15:0] address, bit write, bit [31:0] wdata, output int status,
                            output bit [31:0] data, input bit [2:0] size = 3'd2);
    int id = ahb_push(address, write, wdata, size);
    ahb_wait(id, status, data);
  endtask

  function automatic string status_name(int status);
    case (status)
      STATUS_OKAY:    return "OKAY";
      STATUS_ERROR:   return "ERROR";
      STATUS_ABORTED: return "aborted by reset";
      default:        return "cancelled";
    endcase
  endfunction

  // register access that must succeed; the model follows every completed write

  task automatic csr_write(bit [15:0] address, bit [31:0] data);
    int        status;
    bit [31:0] unused;
    longint    started;
    longint    finished;
    ahb_wait_timed(ahb_push(address, 1'b1, data), status, unused, started, finished);
    if (status != STATUS_OKAY) fail($sformatf("write of 0x%04h gave %s", address, status_name(status)));
    else model.write_register(address, data);
    if (status == STATUS_OKAY && address == REG_HIST_CLEAR && data[1]) check_clear_span(finished - started);
    if (address == REG_CONTROL && data[2]) sweep_busy_until = core_cycle + 2 * PASS_CYCLES;
  endtask

  // a clear of all counters completes only after the 256-word walk of every histogram bank
  function automatic void check_clear_span(longint span);
    if (span < HIST_WALK_CYCLES)
      fail($sformatf("clear of all counters completed %0d core cycles after its data phase began", span));
  endfunction

  task automatic csr_read(bit [15:0] address, output bit [31:0] data);
    int status;
    ahb_access(address, 1'b0, '0, status, data);
    if (status != STATUS_OKAY) fail($sformatf("read of 0x%04h gave %s", address, status_name(status)));
  endtask

  task automatic csr_check(bit [15:0] address);
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] mask;
    csr_read(address, data);
    model.read_register(address, value, mask);
    if ((data & mask) != (value & mask))
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data, value, mask));
  endtask

  task automatic csr_expect(bit [15:0] address, bit [31:0] value, string what);
    bit [31:0] data;
    csr_read(address, data);
    if (data != value) fail($sformatf("%s reads %0d, expected %0d", what, data, value));
  endtask

  // a running pass may see either threshold, so it is changed only between passes
  task automatic set_threshold(int value);
    while (!quiet_at(core_cycle) || !quiet_at(core_cycle + 200)) @(posedge core_clk);
    csr_write(REG_IDLE_THRESHOLD, value);
  endtask

  // keep sweep changes away from epoch starts, where the pass kind is decided
  task automatic set_sweep(bit enable);
    while (track_epochs && (next_epoch_cycle - core_cycle < 120 || core_cycle - (next_epoch_cycle - EPOCH_CYCLES) < 60))
      @(posedge core_clk);
    csr_write(REG_CONTROL, {30'd0, model.freeze, enable});
  endtask

  // start and reset

  task automatic wait_init();
    bit [31:0] status_value;
    int        status;
    longint    limit = core_cycle + INIT_LIMIT;
    forever begin
      ahb_access(REG_STATUS, 1'b0, '0, status, status_value);
      if (status == STATUS_OKAY && !status_value[0]) break;
      if (core_cycle > limit) begin
        fail("init walk does not finish");
        break;
      end
    end
    while (!(sampled_ready[0] && sampled_ready[1]) && core_cycle < limit + 200) @(posedge core_clk);
    if (!(sampled_ready[0] && sampled_ready[1])) fail("lanes not ready after the init walk");
  endtask

  task automatic bench_start();
    core_reset_request = 1;
    ahb_reset_request  = 1;
    core_wait(CORE_RESET_CYCLES + $urandom % 8);
    fab_wait(AHB_RESET_CYCLES + $urandom % 4);
    @(posedge core_clk);
    core_reset_request = 0;
    fab_wait(1 + $urandom % 3);
    ahb_reset_request = 0;
    wait_init();
    track_epochs = 1;
  endtask

  // core_rst_n is sampled low at exactly the given number of core edges
  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    core_reset_request = 1;
    repeat (cycles) @(posedge core_clk);
    core_reset_request = 0;
  endtask

  task automatic ahb_reset_pulse(int cycles);
    @(posedge fab_clk);
    ahb_reset_request = 1;
    repeat (cycles) @(posedge fab_clk);
    ahb_reset_request = 0;
  endtask

  // no pass can hold a bank port at this edge, so a sample taken here reads the time without delay
  function automatic bit quiet_at(longint cycle);
    longint offset;
    if (!track_epochs || cycle < sweep_busy_until + 8) return 0;
    offset = (cycle - release_cycle) % EPOCH_CYCLES;
    return offset > PASS_CYCLES + 8 && offset < EPOCH_CYCLES - 16;
  endfunction

  // both samples of an interval away from any pass, with room for the plan to move them a little
  function automatic longint quiet_pair(longint earliest, int interval);
    longint first = earliest;
    while (!quiet_at(first - 40) || !quiet_at(first + 40) || !quiet_at(first + interval - 40) ||
           !quiet_at(first + interval + 40))
      first++;
    return first;
  endfunction

  // the edge at which now[10:0] next becomes 0, once an epoch start has been measured at the ports
  function automatic longint epoch_edge_after(longint cycle);
    longint edge_cycle = release_cycle + epoch_offset;
    while (edge_cycle <= cycle) edge_cycle += EPOCH_CYCLES;
    return edge_cycle;
  endfunction

  task automatic after_core_reset();
    while (release_cycle < 0) @(posedge core_clk);
  endtask

  // pages

  function automatic bit [29:0] make_page(int region, int tag_low, int slot);
    bit [15:0] tag = {region[5:0], tag_low[9:0]};
    return page_of(tag, slot[13:0]);
  endfunction

  function automatic int random_slot(int bank);
    return {bank[4:0], 9'($urandom)};
  endfunction

  // stimulus stays in tracked banks unless a test asks for untracked pages
  function automatic bit [29:0] random_page(int region);
    return make_page(region, $urandom, random_slot($urandom % NUM_BANKS));
  endfunction

  // a page in a slot that no earlier page of the test has used
  function automatic bit [29:0] fresh_page(int region, int bank, ref bit used[NUM_SLOTS]);
    bit [29:0] page;
    do page = make_page(region, $urandom, random_slot(bank)); while (used[slot_of(page)]);
    used[slot_of(page)] = 1;
    return page;
  endfunction

  function automatic bit [29:0] untracked_page(int region);
    return make_page(region, $urandom, random_slot(NUM_BANKS + $urandom % (32 - NUM_BANKS)));
  endfunction

  // lanes

  task automatic push_sample(int lane, bit [29:0] page, bit write, int gap = 0);
    lane_item_t item;
    item.page  = page;
    item.write = write;
    item.gap   = gap;
    lane_queue[lane].push_back(item);
  endtask

  task automatic wait_lanes_empty();
    longint limit = core_cycle + 20000;
    while ((lane_queue[0].size() > 0 || lane_queue[1].size() > 0 || lane_presenting[0] || lane_presenting[1]) &&
           core_cycle < limit)
      @(posedge core_clk);
    if (core_cycle >= limit) fail("lanes never took their samples");
  endtask

  // presents the sample for the edge given and returns the edge that took it
  task automatic sample_at(int lane, bit [29:0] page, bit write, longint target, output longint taken);
    longint earlier = last_accept_cycle[lane];
    if (core_cycle >= target) fail($sformatf("sample for target %0d scheduled late", target));
    core_wait_until(target - 1);
    push_sample(lane, page, write);
    while (last_accept_cycle[lane] == earlier) @(posedge core_clk);
    taken = last_accept_cycle[lane];
  endtask

  task automatic pair_at(bit [29:0] page0, bit write0, bit [29:0] page1, bit write1, longint target);
    core_wait_until(target - 1);
    push_sample(0, page0, write0);
    push_sample(1, page1, write1);
    wait_lanes_empty();
  endtask

  task automatic lone_sample(int lane, bit [29:0] page, bit write, int spacing = 24);
    longint taken;
    sample_at(lane, page, write, core_cycle + 2, taken);
    core_wait(spacing);
  endtask

  // drain and readout

  task automatic wait_drained(int limit = 4000);
    bit [31:0] value;
    longint    end_cycle = core_cycle + limit;
    forever begin
      csr_read(REG_STATUS, value);
      if (value[1]) break;
      if (core_cycle > end_cycle) begin
        fail("STATUS.drained never set");
        break;
      end
    end
  endtask

  task automatic read_region(int region, output longint counts[NUM_BINS]);
    int        ids[NUM_BINS];
    int        status;
    bit [31:0] data;
    csr_write(REG_HIST_INDEX, region * NUM_BINS);
    for (int b = 0; b < NUM_BINS; b++) ids[b] = ahb_push(REG_HIST_DATA, 1'b0, '0);
    for (int b = 0; b < NUM_BINS; b++) begin
      ahb_wait(ids[b], status, data);
      if (status != STATUS_OKAY) fail($sformatf("HIST_DATA read gave %s", status_name(status)));
      counts[b] = data;
    end
    model.hist_index = (region * NUM_BINS + NUM_BINS) % 2048;
  endtask

  task automatic check_region(int region);
    longint counts[NUM_BINS];
    read_region(region, counts);
    void'(model.check_region(region, counts));
  endtask

  task automatic check_regions(int regions[$]);
    foreach (regions[i]) check_region(regions[i]);
  endtask

  task automatic check_counters();
    bit [31:0] value;
    csr_expect(REG_SAMPLE_COUNT, 32'(accepted_since_reset), "SAMPLE_COUNT");
    csr_expect(REG_UNTRACKED_COUNT, 32'(model.untracked), "UNTRACKED_COUNT");
    csr_read(REG_DEFERRED_COUNT, value);
    if (value > model.defer_events) fail($sformatf("DEFERRED_COUNT %0d exceeds the %0d possible", value, model.defer_events));
  endtask

  // every certain report must have come out once the path is drained
  task automatic check_cold_done(int wait_cycles = 600);
    longint limit = core_cycle + wait_cycles;
    while (model.missing_reports(0) > 0 && core_cycle < limit) @(posedge core_clk);
    void'(model.missing_reports(1));
  endtask

  task automatic wait_cold_quiet(int cycles, int limit = 20000);
    longint end_cycle = core_cycle + limit;
    int     quiet = 0;
    while (quiet < cycles && core_cycle < end_cycle) begin
      @(posedge core_clk);
      quiet = sampled_cold_valid ? 0 : quiet + 1;
    end
    if (quiet < cycles) fail("cold output never went quiet");
  endtask

  function automatic void add_region(ref int regions[$], input int region);
    foreach (regions[i]) if (regions[i] == region) return;
    regions.push_back(region);
  endfunction

  // exactly timed samples

  typedef struct {
    longint    target;
    int        lane;
    bit [29:0] page;
    bit        write;
    int        first;
    int        count;
  } timed_t;

  localparam int LANE_PAIR  = 2;
  localparam int LANE_BURST = 3;
  localparam int LANE_TWIN  = 4;
  localparam int BURST_SPAN = 64;

  bit        reserved[longint];
  bit [29:0] burst_pages[$];

  // Every offset must land on a quiet edge with no other reserved edge within eight cycles, because a
  // sample reads the time up to five edges after it is taken and a pair or burst stalls its bank longer.
  function automatic longint reserve(longint earliest, int offsets[$], int span = 1);
    longint start = earliest;
    forever begin
      longint next = start;
      foreach (offsets[i]) begin
        for (longint c = start + offsets[i] - 8; c < start + offsets[i] + span + 8; c++)
          if ((reserved.exists(c) || !quiet_at(c)) && c + 9 - offsets[i] > next) next = c + 9 - offsets[i];
      end
      if (next == start) break;
      start = next;
      if (start > earliest + 16 * EPOCH_CYCLES) begin
        fail("no quiet edges for a timed sample");
        break;
      end
    end
    foreach (offsets[i])
      for (longint c = start + offsets[i]; c < start + offsets[i] + span; c++) reserved[c] = 1;
    return start;
  endfunction

  function automatic void add_timed(ref timed_t events[$], input longint target, int lane, bit [29:0] page,
                                    int first = 0, int count = 0);
    timed_t item;
    item.target = target;
    item.lane   = lane;
    item.page   = page;
    item.write  = $urandom;
    item.first  = first;
    item.count  = count;
    events.push_back(item);
  endfunction

  // both lanes carry the pages of a burst in turn, lane 0 first, or each page on both lanes at once
  task automatic run_timed(ref timed_t events[$]);
    longint taken;
    events.sort() with (item.target);
    foreach (events[i]) begin
      if (core_cycle >= events[i].target) begin
        fail($sformatf("timed sample for %0d is late, core cycle %0d", events[i].target, core_cycle));
        continue;
      end
      case (events[i].lane)
        LANE_PAIR: begin
          pair_at(events[i].page, events[i].write, events[i].page, !events[i].write, events[i].target);
          if (last_accept_cycle[0] != events[i].target || last_accept_cycle[1] != events[i].target)
            fail($sformatf("pair for %0d taken at %0d and %0d", events[i].target, last_accept_cycle[0],
                           last_accept_cycle[1]));
        end
        LANE_BURST, LANE_TWIN: begin
          core_wait_until(events[i].target - 1);
          for (int k = 0; k < events[i].count; k++) begin
            if (events[i].lane == LANE_TWIN) begin
              push_sample(0, burst_pages[events[i].first + k], $urandom);
              push_sample(1, burst_pages[events[i].first + k], $urandom);
            end else begin
              push_sample(k % 2, burst_pages[events[i].first + k], $urandom);
            end
          end
          @(posedge core_clk);
          if (last_accept_cycle[0] != events[i].target || last_accept_cycle[1] != events[i].target)
            fail($sformatf("burst for %0d not taken at once", events[i].target));
          wait_lanes_empty();
          if (core_cycle > events[i].target + BURST_SPAN - 8)
            fail($sformatf("burst for %0d took until %0d", events[i].target, core_cycle));
        end
        default: begin
          sample_at(events[i].lane, events[i].page, events[i].write, events[i].target, taken);
          if (taken != events[i].target)
            fail($sformatf("timed sample for %0d taken at %0d", events[i].target, taken));
        end
      endcase
    end
    events.delete();
    reserved.delete();
  endtask

  // an untracked sample in every epoch keeps a paused sweep from counting skips
  function automatic void keep_active(ref timed_t events[$], input longint from_cycle, longint to_cycle);
    int offsets[$] = '{0};
    for (longint c = from_cycle; c < to_cycle; c += EPOCH_CYCLES / 2)
      add_timed(events, reserve(c, offsets), $urandom % 2, untracked_page($urandom % NUM_REGIONS));
  endfunction

  // a page in a word of the bank that no earlier page of the test has used
  function automatic bit [29:0] fresh_word_page(int region, int bank, ref bit used[NUM_SLOTS]);
    bit [29:0] page;
    bit [13:0] slot;
    do page = make_page(region, $urandom, random_slot(bank));
    while (used[slot_of(page) & 14'h3FFE] || used[slot_of(page) | 14'h0001]);
    slot = slot_of(page);
    used[slot & 14'h3FFE] = 1;
    used[slot | 14'h0001] = 1;
    return page;
  endfunction

  // histogram readout of every counter against the model, which must know each one exactly
  task automatic check_all_counters();
    int        ids[$];
    int        status;
    bit [31:0] data;
    longint    expected;
    csr_write(REG_HIST_INDEX, 0);
    for (int base = 0; base < 2048; base += 64) begin
      ids.delete();
      for (int k = 0; k < 64; k++) ids.push_back(ahb_push(REG_HIST_DATA, 1'b0, '0));
      foreach (ids[k]) begin
        ahb_wait(ids[k], status, data);
        if (!model.counter_exact(base + k, expected)) fail($sformatf("counter %0d is not known exactly", base + k));
        else if (status != STATUS_OKAY || data != expected)
          fail($sformatf("counter %0d (region %0d bin %0d) reads %0d (%s), expected %0d", base + k, (base + k) >> 5,
                         (base + k) % 32, data, status_name(status), expected));
      end
    end
    model.hist_index = 0;
    csr_check(REG_HIST_INDEX);
  endtask
