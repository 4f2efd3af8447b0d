package lr_model_pkg;

  localparam int NUM_BANKS   = 18;
  localparam int NUM_SLOTS   = 16384;
  localparam int NUM_REGIONS = 64;
  localparam int NUM_BINS    = 32;
  localparam int SATURATED   = 4096;

  localparam bit [31:0] ID_VALUE = 32'h4C52_0100;

  localparam bit [15:0] REG_ID              = 16'h0000;
  localparam bit [15:0] REG_CONTROL         = 16'h0004;
  localparam bit [15:0] REG_STATUS          = 16'h0008;
  localparam bit [15:0] REG_STATUS_CLEAR    = 16'h000C;
  localparam bit [15:0] REG_TIME_SHIFT      = 16'h0010;
  localparam bit [15:0] REG_IDLE_THRESHOLD  = 16'h0014;
  localparam bit [15:0] REG_COARSE_TIME     = 16'h0018;
  localparam bit [15:0] REG_HIST_INDEX      = 16'h001C;
  localparam bit [15:0] REG_HIST_DATA       = 16'h0020;
  localparam bit [15:0] REG_HIST_CLEAR      = 16'h0024;
  localparam bit [15:0] REG_SAMPLE_COUNT    = 16'h0028;
  localparam bit [15:0] REG_UNTRACKED_COUNT = 16'h002C;
  localparam bit [15:0] REG_DEFERRED_COUNT  = 16'h0030;
  localparam bit [15:0] REG_COLD_COUNT      = 16'h0034;
  localparam bit [15:0] REG_BUDGET          = 16'h0100;

  localparam int CAUSE_REUSE = 0;
  localparam int CAUSE_IDLE  = 1;

  // page map up to 32 banks, where the rotation is zero

  function automatic bit [13:0] fold(bit [15:0] tag);
    return tag[13:0] ^ {tag[5:0], tag[15:8]};
  endfunction

  function automatic bit [13:0] slot_of(bit [29:0] page);
    return page[13:0] ^ fold(page[29:14]);
  endfunction

  function automatic bit [29:0] page_of(bit [15:0] tag, bit [13:0] slot);
    return {tag, slot ^ fold(tag)};
  endfunction

  function automatic int bank_of(bit [29:0] page);
    bit [13:0] slot = slot_of(page);
    return slot[13:9];
  endfunction

  function automatic bit tracked(bit [29:0] page);
    return bank_of(page) < NUM_BANKS;
  endfunction

  // coarse-time epochs that a range of times after reset release can fall in
  function automatic bit [3:0] epochs_between(longint low, longint high);
    bit [3:0] mask = '0;
    if (high - low >= 4 * 2048) return 4'hF;
    for (longint t = low; t <= high; t += 2048) mask[(t >> 11) & 3] = 1'b1;
    mask[(high >> 11) & 3] = 1'b1;
    return mask;
  endfunction

  function automatic int log2_floor(longint value);
    int result = 0;
    while (value > 1) begin
      value = value >> 1;
      result++;
    end
    return result;
  endfunction

  function automatic int bin_of(longint age, int shift);
    if (age == 0) return 0;
    if (age >= SATURATED) return 31;
    return shift + log2_floor(age);
  endfunction

  // every bin that an age in [low, high] can give
  function automatic bit [31:0] bins_between(longint low, longint high, int shift);
    bit [31:0] mask = '0;
    if (low <= 0) begin
      mask[0] = 1'b1;
      low = 1;
    end
    if (high >= SATURATED) mask[31] = 1'b1;
    if (low < SATURATED && high >= 1) begin
      longint top = (high >= SATURATED) ? SATURATED - 1 : high;
      for (int k = log2_floor(low); k <= log2_floor(top); k++) mask[shift + k] = 1'b1;
    end
    return mask;
  endfunction

  typedef struct {
    bit [29:0] page;
    bit        cause;
    bit        write;
    bit        must;
    bit        matched;
    bit [3:0]  epochs;
    int        generation;
  } report_t;

  typedef struct {
    int        region;
    bit [31:0] bin_set;
  } flexible_t;

  typedef struct {
    bit     open;
    longint low;
    int     threshold;
  } window_t;

  class lr_model;

    int errors;
    int error_limit = 30;

    // configuration as firmware last wrote it
    int unsigned budget[NUM_REGIONS];
    int unsigned idle_threshold;
    int          shift;
    bit          sweep_enable;
    bit          freeze;
    int unsigned hist_index;

    // last-touch table; cold is 0, 1 or 2 for unknown
    bit          valid[NUM_SLOTS];
    bit [15:0]   tag[NUM_SLOTS];
    byte         cold[NUM_SLOTS];
    longint      touch_low[NUM_SLOTS];
    longint      touch_high[NUM_SLOTS];

    // histogram: certain counts plus samples whose bin is one of several
    longint      hist_exact[2048];
    flexible_t   flexible[$];

    // cold reports
    report_t     expected[$];
    report_t     observed[$];
    bit          defer_possible;
    int          defer_events;
    window_t     windows[$];

    longint      samples;
    longint      hits;
    longint      misses;
    longint      untracked;

    // reset release, for the epoch field of cold records
    longint      origin;
    bit          epoch_known;
    int          generation;

    // read edges of each bank's samples, as early as the port rules allow
    longint      issue_history[NUM_BANKS][3];
    int          last_word[NUM_BANKS];
    longint      pair_time_low;
    longint      pair_time_high;

    function new();
      reset();
    endfunction

    function void error(string message);
      errors++;
      if (errors <= error_limit) $display("ERROR model at %0t: %s", $realtime, message);
    endfunction

    function void reset();
      for (int r = 0; r < NUM_REGIONS; r++) budget[r] = 4095;
      idle_threshold = 4095;
      shift          = 0;
      sweep_enable   = 1;
      freeze         = 0;
      hist_index     = 0;
      init_walk();
      for (int i = 0; i < 2048; i++) hist_exact[i] = 0;
      flexible.delete();
      foreach (expected[i]) expected[i].must = 0;
      windows.delete();
      samples     = 0;
      untracked   = 0;
      epoch_known = 0;
      generation++;
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int k = 0; k < 3; k++) issue_history[b][k] = -100;
        last_word[b] = -1;
      end
    endfunction

    function void release_at(longint cycle);
      origin      = cycle;
      epoch_known = 1;
    endfunction

    // The time base leaves reset up to three edges after the port does, behind the reset registers.
    function bit [3:0] epochs_of(longint low, longint high);
      if (!epoch_known || shift != 0) return 4'hF;
      return epochs_between(low - origin - 3, high - origin);
    endfunction

    function void init_walk();
      for (int s = 0; s < NUM_SLOTS; s++) begin
        valid[s] = 0;
        tag[s]   = '0;
        cold[s]  = 0;
      end
    endfunction

    function void change_shift(int value);
      shift = value;
      init_walk();
      epoch_known = 0;
    endfunction

    // ticks between two touches given as cycle ranges; the prescaler phase is unknown above shift 0
    function void ticks_between(longint from_low, longint from_high, longint to_low, longint to_high,
                                output longint low, output longint high);
      longint span_low  = to_low - from_high;
      longint span_high = to_high - from_low;
      longint unit      = longint'(1) << shift;
      if (span_low < 0) span_low = 0;
      if (span_high < 0) span_high = 0;
      low  = span_low >> shift;
      high = (span_high + unit - 1) >> shift;
    endfunction

    function void add_report(bit [29:0] page, bit cause, bit write, bit must, bit [3:0] epochs);
      report_t item;
      item.page       = page;
      item.cause      = cause;
      item.write      = write;
      item.must       = must;
      item.matched    = 0;
      item.epochs     = epochs;
      item.generation = generation;
      expected.push_back(item);
    endfunction

    // an idle report the sweep may make of slot s if it visits in [window_low, visit_high]
    function void idle_chance(int s, longint window_low, longint visit_high, int threshold, bit certain_allowed);
      longint age_low;
      longint age_high;
      bit     past_certain;
      if (!valid[s] || cold[s] == 1) return;
      if (!idle_possible(s, window_low, visit_high, threshold)) return;
      ticks_between(touch_low[s], touch_high[s], window_low, visit_high, age_low, age_high);
      past_certain = certain_allowed && (age_low > threshold || age_low >= SATURATED);
      if (past_certain && cold[s] == 0 && !defer_possible) begin
        add_report(page_of(tag[s], s[13:0]), CAUSE_IDLE, 1'b0, 1'b1, epochs_of(window_low, visit_high));
        cold[s] = 1;
      end else begin
        add_report(page_of(tag[s], s[13:0]), CAUSE_IDLE, 1'b0, 1'b0, epochs_of(window_low, visit_high));
        cold[s] = 2;
        defer_events++;
      end
    endfunction

    function bit idle_possible(int s, longint window_low, longint visit_high, int threshold);
      longint age_low;
      longint age_high;
      if (!valid[s] || cold[s] == 1) return 0;
      ticks_between(touch_low[s], touch_high[s], window_low, visit_high, age_low, age_high);
      return age_high > threshold || age_high >= SATURATED;
    endfunction

    // A bank's cold buffer holds two reports, so more candidates than that in one pass may be deferred.
    function bit bank_crowded(int bank, longint visit_high, int limit);
      int count = 0;
      foreach (windows[i]) begin
        if (!windows[i].open) continue;
        for (int s = bank * 512; s < bank * 512 + 512; s++)
          if (idle_possible(s, windows[i].low, visit_high, windows[i].threshold)) count++;
      end
      return count > limit;
    endfunction

    // a sweep pass with idle reports may visit any word from low until the window closes
    function int open_window(longint low);
      window_t item;
      item.open      = 1;
      item.low       = low;
      item.threshold = idle_threshold;
      windows.push_back(item);
      return windows.size() - 1;
    endfunction

    function void close_window(int handle, longint high);
      int crowd[NUM_BANKS];
      if (handle < 0 || handle >= windows.size() || !windows[handle].open) return;
      for (int b = 0; b < NUM_BANKS; b++) crowd[b] = 0;
      for (int s = 0; s < NUM_SLOTS; s++)
        if (idle_possible(s, windows[handle].low, high, windows[handle].threshold)) crowd[s >> 9]++;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (!valid[s]) continue;
        idle_chance(s, windows[handle].low, high, windows[handle].threshold,
                    touch_low[s] < windows[handle].low && crowd[s >> 9] <= 2);
      end
      windows[handle].open = 0;
    endfunction

    function void close_all_windows(longint high);
      for (int i = 0; i < windows.size(); i++) close_window(i, high);
    endfunction

    // earliest read edge of a sample at its bank, from its acceptance edge
    function longint issue_edge(int bank, int word, longint accept);
      longint read_edge = accept + 3;
      if (read_edge <= issue_history[bank][0]) read_edge = issue_history[bank][0] + 1;
      forever begin
        if (read_edge - 3 == issue_history[bank][0] || read_edge - 3 == issue_history[bank][1] ||
            read_edge - 3 == issue_history[bank][2]) read_edge++;
        else if (read_edge - 1 == issue_history[bank][0] && word == last_word[bank]) read_edge++;
        else break;
      end
      issue_history[bank][2] = issue_history[bank][1];
      issue_history[bank][1] = issue_history[bank][0];
      issue_history[bank][0] = read_edge;
      last_word[bank]        = word;
      return read_edge;
    endfunction

    // One accepted sample. The bank reads the time after the edge that follows its read, up to slack
    // cycles late. Lane 1 of a pair in one bank takes the time of lane 0.
    function void sample(bit [29:0] page, bit write, longint accept, int slack, bit paired);
      int        s        = slot_of(page);
      int        bank     = s[13:9];
      int        region   = page[29:24];
      bit [15:0] page_tag = page[29:14];
      longint    read_edge;
      longint    time_low;
      longint    time_high;
      longint    age_low;
      longint    age_high;
      bit [31:0] mask;
      bit        past_certain;
      bit        past_possible;
      bit        same_time;

      samples++;
      if (bank >= NUM_BANKS) begin
        untracked++;
        return;
      end

      read_edge = issue_edge(bank, s[8:1], accept);
      if (paired) begin
        time_low  = pair_time_low;
        time_high = pair_time_high;
      end else begin
        time_low  = read_edge + 1;
        time_high = read_edge + 1 + slack;
      end
      pair_time_low  = time_low;
      pair_time_high = time_high;
      same_time      = paired && valid[s] && touch_low[s] == time_low && touch_high[s] == time_high;

      // a pass in progress may have visited the old entry first
      foreach (windows[i]) begin
        if (windows[i].open) idle_chance(s, windows[i].low, time_high, windows[i].threshold, 1'b0);
      end

      if (!valid[s] || tag[s] != page_tag) begin
        misses++;
        valid[s]      = 1;
        tag[s]        = page_tag;
        cold[s]       = 0;
        touch_low[s]  = time_low;
        touch_high[s] = time_high;
        return;
      end

      hits++;
      if (same_time) begin
        age_low  = 0;
        age_high = 0;
      end else begin
        ticks_between(touch_low[s], touch_high[s], time_low, time_high, age_low, age_high);
      end
      mask = bins_between(age_low, age_high, shift);
      if ($countones(mask) == 1) begin
        for (int b = 0; b < NUM_BINS; b++) if (mask[b]) hist_exact[{region[5:0], b[4:0]}]++;
      end else begin
        flexible_t item;
        item.region  = region;
        item.bin_set = mask;
        flexible.push_back(item);
      end

      past_certain  = age_low > budget[region] || age_low >= SATURATED;
      past_possible = age_high > budget[region] || age_high >= SATURATED;
      if (!past_possible) begin
        cold[s] = 0;
      end else if (cold[s] == 1) begin
        if (!past_certain) cold[s] = 2;
      end else if (past_certain && cold[s] == 0 && !defer_possible && !bank_crowded(bank, time_high, 1)) begin
        add_report(page, CAUSE_REUSE, write, 1'b1, epochs_of(time_low, time_high));
        cold[s] = 1;
      end else begin
        add_report(page, CAUSE_REUSE, write, 1'b0, epochs_of(time_low, time_high));
        cold[s] = 2;
        defer_events++;
      end

      touch_low[s]  = time_low;
      touch_high[s] = time_high;
    endfunction

    // a record taken while the core reset is coming in may still be one made before it
    function void observe_report(bit [29:0] page, bit [5:0] region, bit cause, bit write, bit [1:0] epoch,
                                 bit in_reset, longint cycle);
      int      found = -1;
      report_t item;
      if (region != page[29:24]) error($sformatf("cold_region %0d differs from page 0x%08h", region, page));
      item.page    = page;
      item.cause   = cause;
      item.write   = write;
      item.must    = 0;

      // an optional record left from an earlier pass is the last choice
      for (int round = 0; round < 2 && found < 0; round++) begin
        foreach (expected[i]) begin
          if (expected[i].matched || expected[i].page != page || expected[i].cause != cause ||
              expected[i].write != write || !expected[i].epochs[epoch] || expected[i].must != (round == 0)) continue;
          if (expected[i].generation != generation && !(in_reset && expected[i].generation == generation - 1)) continue;
          found = i;
          break;
        end
        if (found < 0 && round == 0 && cause == CAUSE_IDLE && write == 0 && !in_reset)
          found = idle_in_window(page, epoch, cycle);
        if (found >= 0 && round == 1) stale_match(page);
      end
      item.matched = found >= 0;
      observed.push_back(item);
      if (found < 0) begin
        error($sformatf("unexpected cold report page 0x%08h cause %0d write %0d epoch %0d", page, cause, write, epoch));
        return;
      end
      expected[found].matched = 1;
    endfunction

    // the page may have been reported again since, so its cold bit is no longer known
    function void stale_match(bit [29:0] page);
      int s = slot_of(page);
      if (tracked(page) && valid[s] && tag[s] == page[29:14] && cold[s] == 0) cold[s] = 2;
    endfunction

    // an idle record of a pass that is still running is checked against its window before the window closes
    function int idle_in_window(bit [29:0] page, bit [1:0] epoch, longint cycle);
      int       s = slot_of(page);
      bit [3:0] epochs;
      if (!tracked(page) || !valid[s] || tag[s] != page[29:14] || cold[s] == 1) return -1;
      foreach (windows[i]) begin
        if (!windows[i].open || !idle_possible(s, windows[i].low, cycle, windows[i].threshold)) continue;
        epochs = epochs_of(windows[i].low, cycle);
        if (!epochs[epoch]) continue;
        add_report(page, CAUSE_IDLE, 1'b0, 1'b0, 4'hF);
        cold[s] = 1;
        return expected.size() - 1;
      end
      return -1;
    endfunction

    function int missing_reports(bit report_them);
      int count = 0;
      foreach (expected[i]) begin
        if (expected[i].must && !expected[i].matched) begin
          count++;
          if (report_them) error($sformatf("cold report of page 0x%08h cause %0d write %0d never came",
                                           expected[i].page, expected[i].cause, expected[i].write));
        end
      end
      return count;
    endfunction

    function int count_observed(bit [29:0] page, bit cause);
      int count = 0;
      foreach (observed[i]) if (observed[i].page == page && observed[i].cause == cause) count++;
      return count;
    endfunction

    function longint expected_total(int region);
      longint total = 0;
      for (int b = 0; b < NUM_BINS; b++) total += hist_exact[{region[5:0], b[4:0]}];
      foreach (flexible[i]) if (flexible[i].region == region) total++;
      return total;
    endfunction

    function bit counter_exact(int index, output longint value);
      value = hist_exact[index];
      foreach (flexible[i]) begin
        if (flexible[i].region == index[10:5] && flexible[i].bin_set[index[4:0]]) return 0;
      end
      return 1;
    endfunction

    // the flexible samples of a region must fill the excess over the certain counts exactly
    function bit check_region(int region, longint counts[NUM_BINS]);
      longint excess[NUM_BINS];
      int     items[$];
      int     owner[$];
      int     assigned[NUM_BINS][$];
      bit     ok = 1;

      for (int b = 0; b < NUM_BINS; b++) begin
        excess[b] = counts[b] - hist_exact[{region[5:0], b[4:0]}];
        if (excess[b] < 0) begin
          error($sformatf("region %0d bin %0d reads %0d, expected at least %0d", region, b, counts[b],
                          hist_exact[{region[5:0], b[4:0]}]));
          ok = 0;
        end
      end
      if (!ok) return 0;

      foreach (flexible[i]) if (flexible[i].region == region) items.push_back(i);
      foreach (items[k]) begin
        bit placed = 0;
        int visited[NUM_BINS];
        for (int b = 0; b < NUM_BINS; b++) visited[b] = 0;
        placed = place(k, items, assigned, excess, visited);
        if (!placed) begin
          error($sformatf("region %0d: a sample with bin_set 0x%08h finds no matching count", region,
                          flexible[items[k]].bin_set));
          return 0;
        end
      end
      for (int b = 0; b < NUM_BINS; b++) begin
        if (assigned[b].size() != excess[b]) begin
          error($sformatf("region %0d bin %0d reads %0d, expected %0d plus %0d uncertain", region, b,
                          counts[b], hist_exact[{region[5:0], b[4:0]}], assigned[b].size()));
          ok = 0;
        end
      end
      return ok;
    endfunction

    // augmenting path over bin_set with room for one more sample each
    function bit place(int k, ref int items[$], ref int assigned[NUM_BINS][$], ref longint excess[NUM_BINS],
                       ref int visited[NUM_BINS]);
      bit [31:0] bin_set = flexible[items[k]].bin_set;
      for (int b = 0; b < NUM_BINS; b++) begin
        if (!bin_set[b] || visited[b]) continue;
        visited[b] = 1;
        if (assigned[b].size() < excess[b]) begin
          assigned[b].push_back(k);
          return 1;
        end
        for (int j = 0; j < assigned[b].size(); j++) begin
          int other = assigned[b][j];
          assigned[b].delete(j);
          if (place(other, items, assigned, excess, visited)) begin
            assigned[b].push_back(k);
            return 1;
          end
          assigned[b].insert(j, other);
        end
      end
      return 0;
    endfunction

    function void clear_histogram();
      for (int i = 0; i < 2048; i++) hist_exact[i] = 0;
      flexible.delete();
    endfunction

    function void clear_counter(int index);
      longint value;
      if (!counter_exact(index, value)) error($sformatf("clear of counter %0d while its count is uncertain", index));
      hist_exact[index] = 0;
    endfunction

    // error response expected for an access, from the register map alone
    function bit access_error(bit [15:0] address, bit write, bit [2:0] size);
      if (size != 3'd2 || address[1:0] != 2'b00) return 1;
      if (address >= REG_BUDGET && address < REG_BUDGET + 16'h0100) return 0;
      case (address)
        REG_ID, REG_STATUS, REG_COARSE_TIME, REG_HIST_DATA, REG_SAMPLE_COUNT, REG_UNTRACKED_COUNT,
        REG_DEFERRED_COUNT, REG_COLD_COUNT: return write;
        REG_CONTROL, REG_TIME_SHIFT, REG_IDLE_THRESHOLD, REG_HIST_INDEX: return 0;
        REG_STATUS_CLEAR, REG_HIST_CLEAR: return 0;
        default: return 1;
      endcase
    endfunction

    // effect of a completed write on the configuration
    function void write_register(bit [15:0] address, bit [31:0] data);
      if (address >= REG_BUDGET && address < REG_BUDGET + 16'h0100) begin
        budget[(address - REG_BUDGET) >> 2] = data[11:0];
        return;
      end
      case (address)
        REG_CONTROL: begin
          sweep_enable = data[0];
          freeze       = data[1];
        end
        REG_IDLE_THRESHOLD: idle_threshold = data[11:0];
        REG_HIST_INDEX:     hist_index = data[10:0];
        REG_HIST_CLEAR: begin
          if (data[1]) clear_histogram();
          else if (data[0]) begin
            clear_counter(hist_index);
            hist_index = (hist_index + 1) % 2048;
          end
        end
        default: ;
      endcase
    endfunction

    // value and compared bits of a read; HIST_DATA is handled by the caller
    function void read_register(bit [15:0] address, output bit [31:0] value, output bit [31:0] mask);
      value = '0;
      mask  = '1;
      if (address >= REG_BUDGET && address < REG_BUDGET + 16'h0100) begin
        value = budget[(address - REG_BUDGET) >> 2];
        return;
      end
      case (address)
        REG_ID:             value = ID_VALUE;
        REG_CONTROL:        value = {29'd0, 1'b0, freeze, sweep_enable};
        REG_STATUS: begin
          value = '0;
          mask  = 32'hFFFF_FF00;
        end
        REG_TIME_SHIFT:     value = shift;
        REG_IDLE_THRESHOLD: value = idle_threshold;
        REG_HIST_INDEX:     value = hist_index;
        REG_STATUS_CLEAR, REG_HIST_CLEAR: value = 0;
        default:            mask = '0;
      endcase
    endfunction

  endclass

endpackage
