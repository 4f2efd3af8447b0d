`timescale 1ns/1ps

module tb_limestone_rip;

  import lr_model_pkg::*;

  localparam real DRIVE_DELAY       = 0.08;
  localparam real SAMPLE_SKEW       = 0.05;
  localparam int  CORE_RESET_CYCLES = 24;
  localparam int  AHB_RESET_CYCLES  = 8;
  localparam int  EPOCH_CYCLES      = 2048;
  localparam int  INIT_LIMIT        = 1200;
  localparam int  AHB_LIMIT         = 4000;

  localparam int  DRAIN_CYCLES      = 2048;
  localparam int  SWEEP_DELAY       = 3;
  localparam int  PASS_CYCLES       = 640;
  localparam int  HIST_WALK_CYCLES  = 256;
  // 256 words at one read-modify-write every two cycles, plus the crossing, the bank and the cold path
  localparam int  FORCED_PASS_CYCLES = 560;

  localparam bit [1:0] HTRANS_IDLE   = 2'b00;
  localparam bit [1:0] HTRANS_NONSEQ = 2'b10;
  localparam bit [1:0] HTRANS_SEQ    = 2'b11;

  real   core_period;
  real   fab_period;
  real   fab_phase;
  string test_name;
  int    seed;
  int    bench_errors;
  bit    started;

  // ports
  logic        core_clk;
  logic        fab_clk;
  logic        core_rst_n;
  logic        ahb_hresetn;
  logic        sample0_valid;
  logic        sample0_ready;
  logic [29:0] sample0_page;
  logic        sample0_write;
  logic        sample1_valid;
  logic        sample1_ready;
  logic [29:0] sample1_page;
  logic        sample1_write;
  logic        cold_valid;
  logic        cold_ready;
  logic [29:0] cold_page;
  logic [5:0]  cold_region;
  logic        cold_cause;
  logic        cold_write;
  logic [1:0]  cold_epoch;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  limestone_rip dut (
    .core_clk     (core_clk),
    .fab_clk      (fab_clk),
    .core_rst_n   (core_rst_n),
    .ahb_hresetn  (ahb_hresetn),
    .sample0_valid(sample0_valid),
    .sample0_ready(sample0_ready),
    .sample0_page (sample0_page),
    .sample0_write(sample0_write),
    .sample1_valid(sample1_valid),
    .sample1_ready(sample1_ready),
    .sample1_page (sample1_page),
    .sample1_write(sample1_write),
    .cold_valid   (cold_valid),
    .cold_ready   (cold_ready),
    .cold_page    (cold_page),
    .cold_region  (cold_region),
    .cold_cause   (cold_cause),
    .cold_write   (cold_write),
    .cold_epoch   (cold_epoch),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (ahb_hburst),
    .ahb_hprot    (ahb_hprot),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  lr_model model;

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= 30) $display("ERROR %0t core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  // core side state
  typedef struct {
    bit [29:0] page;
    bit        write;
    int        gap;
  } lane_item_t;

  lane_item_t lane_queue[2][$];
  lane_item_t lane_current[2];
  bit         lane_presenting[2];
  int         lane_gap[2];
  bit         lane_hold_valid[2];

  longint core_cycle;
  longint release_cycle;
  bit     core_reset_level;
  bit     core_reset_request;
  bit     core_in_reset;
  bit     released_once;
  longint reset_edges;
  int     sample_slack;
  bit     lanes_were_ready[2];
  bit     sampled_ready[2];
  bit     sampled_valid[2];
  bit     lane_fire[2];
  bit     sampled_cold_valid;
  bit     cold_fire;
  bit [39:0] sampled_cold;
  bit [39:0] held_cold;
  bit     cold_held;
  int     cold_ready_percent;
  longint accepted;
  longint accepted_since_reset;
  longint ready_low_cycles;
  longint last_accept_cycle[2];
  longint cold_seen;
  longint cold_seen_since_reset;
  bit     watch_ready;
  longint ready_drops;

  // sweep windows follow the epoch from reset release at shift 0
  bit     track_epochs;
  int     epoch_window[$];
  longint next_epoch_cycle;
  bit     shift_armed;
  int     shift_armed_value;

  // samples read the time up to SWEEP_DELAY cycles late while a pass may hold their bank port
  longint sweep_busy_until;
  int     ready_low_run;
  // set by a test in which only the stop loop can hold the lanes, so a ready gap is no pass
  bit     stops_only;
  longint ready_fall_cycle;
  longint epoch_offset;

  // fab side state
  typedef struct {
    int        id;
    bit [15:0] address;
    bit        write;
    bit [31:0] wdata;
    bit [2:0]  size;
    bit [1:0]  trans;
    bit [2:0]  burst;
    bit        select;
    bit        cancel_on_error;
  } ahb_item_t;

  ahb_item_t ahb_queue[$];
  ahb_item_t ahb_address_item;
  ahb_item_t ahb_data_item;
  bit        ahb_address_valid;
  bit        ahb_data_valid;
  int        ahb_next_id;
  bit [31:0] ahb_result_data[int];
  int        ahb_result_status[int];
  longint    ahb_result_cycle[int];
  longint    ahb_data_cycle[int];
  longint    fab_cycle;
  bit        ahb_reset_level;
  bit        ahb_reset_request;
  longint    ahb_reset_edges;
  bit        sampled_hready;
  bit        sampled_hresp;
  bit [31:0] sampled_hrdata;
  bit        error_first;
  int        data_wait;

  localparam int STATUS_OKAY      = 0;
  localparam int STATUS_ERROR     = 1;
  localparam int STATUS_ABORTED   = 2;
  localparam int STATUS_CANCELLED = 3;

  // clocks
  initial begin : core_clock
    core_clk = 1'b0;
    wait (started);
    forever begin
      #(core_period / 2.0 - SAMPLE_SKEW);
      core_sample();
      #(SAMPLE_SKEW);
      core_clk = 1'b1;
      core_cycle++;
      core_commit();
      #(DRIVE_DELAY);
      core_drive();
      #(core_period / 2.0 - DRIVE_DELAY);
      core_clk = 1'b0;
    end
  end

  initial begin : fab_clock
    fab_clk = 1'b0;
    wait (started);
    #(fab_phase);
    forever begin
      #(fab_period / 2.0 - SAMPLE_SKEW);
      fab_sample();
      #(SAMPLE_SKEW);
      fab_clk = 1'b1;
      fab_cycle++;
      fab_commit();
      #(DRIVE_DELAY);
      fab_drive();
      #(fab_period / 2.0 - DRIVE_DELAY);
      fab_clk = 1'b0;
    end
  end

  // core agent
  function automatic void core_sample();
    for (int i = 0; i < 2; i++) begin
      sampled_valid[i] = lane_presenting[i];
      sampled_ready[i] = (i == 0) ? (sample0_ready === 1'b1) : (sample1_ready === 1'b1);
      lane_fire[i]     = sampled_valid[i] && sampled_ready[i];
    end
    sampled_cold_valid = cold_valid === 1'b1;
    sampled_cold       = {cold_page, cold_region, cold_cause, cold_write, cold_epoch};
    cold_fire          = sampled_cold_valid && cold_ready === 1'b1;
  endfunction

  function automatic void core_commit();
    core_in_reset = !core_reset_level;
    if (core_in_reset) begin
      // ready and cold_valid are low from the edge after the first one that samples the reset
      reset_edges++;
      if (reset_edges >= 2 && (sampled_ready[0] || sampled_ready[1]))
        fail($sformatf("a lane is ready at edge %0d of the core reset", reset_edges - 1));
      if (reset_edges >= 2 && sampled_cold_valid)
        fail($sformatf("cold_valid is high at edge %0d of the core reset", reset_edges - 1));
      // before R0 of the power-on reset the outputs are undefined (interface, Resets at the ports)
      if (cold_fire && released_once) begin
        cold_seen++;
        model.observe_report(sampled_cold[39:10], sampled_cold[9:4], sampled_cold[3], sampled_cold[2],
                             sampled_cold[1:0], 1'b1, core_cycle);
      end
      if (reset_edges == 1) begin
        model.reset();
        epoch_window.delete();
      end
      cold_seen_since_reset = 0;
      accepted_since_reset = 0;
      release_cycle        = -1;
      for (int i = 0; i < 2; i++) begin
        if (lane_fire[i]) begin
          lane_presenting[i] = 0;
          accepted++;
        end
      end
      cold_held = 0;
      return;
    end

    if (release_cycle < 0) begin
      released_once    = 1;
      release_cycle    = core_cycle;
      reset_edges      = 0;
      next_epoch_cycle = release_cycle + EPOCH_CYCLES;
      model.release_at(core_cycle);
    end

    // accepted samples go to the model in lane order
    for (int i = 0; i < 2; i++) begin
      if (lane_fire[i]) begin
        bit paired = i == 1 && lane_fire[0] && tracked(lane_current[0].page) && tracked(lane_current[1].page) &&
                     bank_of(lane_current[0].page) == bank_of(lane_current[1].page);
        model.sample(lane_current[i].page, lane_current[i].write, core_cycle, current_slack(), paired);
        lane_presenting[i]   = 0;
        last_accept_cycle[i] = core_cycle;
        accepted++;
        accepted_since_reset++;
      end
    end

    if (!(sampled_ready[0] || sampled_ready[1]) && ready_low_run == 0) ready_fall_cycle = core_cycle;

    // a pass may follow a catch-up pass or start right after an init walk
    if (!(sampled_ready[0] && sampled_ready[1])) ready_low_run++;
    else begin
      if (ready_low_run > 1 && !stops_only && sweep_busy_until < core_cycle + PASS_CYCLES)
        sweep_busy_until = core_cycle + PASS_CYCLES;
      ready_low_run = 0;
    end
    if (!(sampled_ready[0] && sampled_ready[1])) ready_low_cycles++;
    if (watch_ready && !(sampled_ready[0] && sampled_ready[1])) ready_drops++;

    // held cold record must not change until taken
    if (cold_held && !sampled_cold_valid) fail("cold_valid fell before the record was taken");
    if (cold_held && sampled_cold_valid && sampled_cold != held_cold) fail("cold record changed while waiting");
    if (cold_fire) begin
      cold_seen++;
      cold_seen_since_reset++;
      model.observe_report(sampled_cold[39:10], sampled_cold[9:4], sampled_cold[3], sampled_cold[2],
                           sampled_cold[1:0], 1'b0, core_cycle);
    end
    cold_held = sampled_cold_valid && !cold_fire;
    held_cold = sampled_cold;

    if (shift_armed && !sampled_ready[0] && !sampled_ready[1]) begin
      model.change_shift(shift_armed_value);
      model.close_all_windows(core_cycle);
      shift_armed  = 0;
      track_epochs = 0;
      if (model.sweep_enable) epoch_window.push_back(model.open_window(core_cycle));
    end

    if (track_epochs) epoch_bookkeeping();
  endfunction

  function automatic int current_slack();
    if (!track_epochs || core_cycle < sweep_busy_until) return (sample_slack > SWEEP_DELAY) ? sample_slack : SWEEP_DELAY;
    return sample_slack;
  endfunction

  // A pass starts within a few cycles of the epoch start and ends inside the epoch.
  function automatic void epoch_bookkeeping();
    if (core_cycle == next_epoch_cycle - 8) begin
      sweep_busy_until = next_epoch_cycle + PASS_CYCLES;
      if (epoch_window.size() > 0) begin
        model.close_window(epoch_window[0], core_cycle + 24);
        void'(epoch_window.pop_front());
      end
      if (model.sweep_enable) epoch_window.push_back(model.open_window(core_cycle));
      next_epoch_cycle += EPOCH_CYCLES;
    end
  endfunction

  function automatic void core_drive();
    core_reset_level = !core_reset_request;
    core_rst_n       = core_reset_level;
    for (int i = 0; i < 2; i++) begin
      if (!lane_presenting[i] && lane_queue[i].size() > 0) begin
        if (lane_gap[i] < 0) lane_gap[i] = lane_queue[i][0].gap;
        if (lane_gap[i] > 0) lane_gap[i]--;
        else begin
          lane_current[i]    = lane_queue[i].pop_front();
          lane_presenting[i] = 1;
          lane_gap[i]        = -1;
        end
      end
    end
    sample0_valid = lane_presenting[0];
    sample1_valid = lane_presenting[1];
    sample0_page  = lane_presenting[0] ? lane_current[0].page : 30'($urandom);
    sample1_page  = lane_presenting[1] ? lane_current[1].page : 30'($urandom);
    sample0_write = lane_presenting[0] ? lane_current[0].write : 1'($urandom);
    sample1_write = lane_presenting[1] ? lane_current[1].write : 1'($urandom);
    cold_ready    = ($urandom % 100) < cold_ready_percent;
  endfunction

  // fab agent
  function automatic void fab_sample();
    sampled_hready = ahb_hreadyout === 1'b1;
    sampled_hresp  = ahb_hresp === 1'b1;
    sampled_hrdata = ahb_hrdata;
  endfunction

  function automatic void ahb_finish(ahb_item_t item, int status, bit [31:0] data);
    ahb_result_status[item.id] = status;
    ahb_result_data[item.id]   = data;
    ahb_result_cycle[item.id]  = core_cycle;
  endfunction

  function automatic void fab_commit();
    if (!ahb_reset_level) begin
      ahb_reset_edges++;
      if (ahb_address_valid) ahb_finish(ahb_address_item, STATUS_ABORTED, '0);
      if (ahb_data_valid) ahb_finish(ahb_data_item, STATUS_ABORTED, '0);
      ahb_address_valid = 0;
      ahb_data_valid    = 0;
      error_first       = 0;
      if (ahb_reset_edges > 2 && !sampled_hready) fail("ahb_hreadyout is low during AHB reset");
      return;
    end
    ahb_reset_edges = 0;

    // two-cycle error response
    if (sampled_hresp && !sampled_hready) begin
      if (!ahb_data_valid) fail("ERROR response without a transfer");
      if (error_first) fail("error response longer than two cycles");
      error_first = 1;
    end else if (sampled_hresp && sampled_hready) begin
      if (!error_first) fail("one-cycle ERROR response");
      error_first = 0;
    end else begin
      if (error_first) fail("ERROR response not completed in its second cycle");
      error_first = 0;
    end
    if (!ahb_data_valid && !sampled_hready) fail("wait state without a transfer in its data phase");

    if (sampled_hready) begin
      data_wait = 0;
      if (ahb_data_valid) ahb_finish(ahb_data_item, sampled_hresp ? STATUS_ERROR : STATUS_OKAY, sampled_hrdata);
      if (ahb_address_valid) ahb_data_cycle[ahb_address_item.id] = core_cycle;
      ahb_data_valid    = ahb_address_valid;
      ahb_data_item     = ahb_address_item;
      ahb_address_valid = 0;
    end else begin
      data_wait++;
      if (data_wait == AHB_LIMIT) fail("AHB transfer never completes");
      if (error_first && ahb_address_valid && ahb_address_item.cancel_on_error) begin
        ahb_finish(ahb_address_item, STATUS_CANCELLED, '0);
        ahb_address_valid = 0;
      end
    end
  endfunction

  function automatic void fab_drive();
    ahb_reset_level = !ahb_reset_request;
    ahb_hresetn     = ahb_reset_level;
    if (!ahb_reset_level) begin
      ahb_queue_flush();
    end else if (!ahb_address_valid && sampled_hready && ahb_queue.size() > 0) begin
      ahb_address_item  = ahb_queue.pop_front();
      ahb_address_valid = 1;
    end
    if (ahb_address_valid) begin
      ahb_hsel   = ahb_address_item.select;
      ahb_haddr  = ahb_address_item.address;
      ahb_htrans = ahb_address_item.trans;
      ahb_hwrite = ahb_address_item.write;
      ahb_hsize  = ahb_address_item.size;
      ahb_hburst = ahb_address_item.burst;
      ahb_hprot  = 4'b0011;
    end else begin
      ahb_hsel   = 1'($urandom);
      ahb_haddr  = 16'($urandom);
      ahb_htrans = HTRANS_IDLE;
      ahb_hwrite = 1'($urandom);
      ahb_hsize  = 3'd2;
      ahb_hburst = 3'd0;
      ahb_hprot  = 4'b0011;
    end
    // HWDATA holds its value only in the data phase of a write, and a write's address phase never
    // carries that write's data, so a slave that samples it in the wrong cycle takes a wrong word.
    if (ahb_data_valid && ahb_data_item.write) begin
      ahb_hwdata = ahb_data_item.wdata;
    end else begin
      ahb_hwdata = $urandom;
      if (ahb_address_valid && ahb_address_item.write && ahb_hwdata == ahb_address_item.wdata) ahb_hwdata = ~ahb_hwdata;
    end
  endfunction

  function automatic void ahb_queue_flush();
    foreach (ahb_queue[i]) ahb_finish(ahb_queue[i], STATUS_ABORTED, '0);
    ahb_queue.delete();
  endfunction

  `include "lr_bench_tasks.svh"
  `include "lr_bench_tests.svh"

  real limit_us;

  initial begin : watchdog
    wait (started);
    #(limit_us * 1000.0);
    fail($sformatf("watchdog after %.0f us", limit_us));
    finish_run();
  end

  initial begin : run
    bench_errors       = 0;
    started            = 0;
    released_once      = 0;
    core_cycle         = 0;
    fab_cycle          = 0;
    release_cycle      = -1;
    reset_edges        = 0;
    ahb_reset_edges    = 0;
    sample_slack       = 0;
    sweep_busy_until   = 0;
    ready_low_run      = 0;
    stops_only         = 0;
    ready_fall_cycle   = -1;
    epoch_offset       = 0;
    cold_ready_percent = 100;
    core_reset_request = 1;
    core_reset_level   = 0;
    ahb_reset_request  = 1;
    ahb_reset_level    = 0;
    ahb_next_id        = 0;
    track_epochs       = 0;
    shift_armed        = 0;
    watch_ready        = 0;
    cold_held          = 0;
    error_first        = 0;
    data_wait          = 0;
    accepted           = 0;
    cold_seen          = 0;
    cold_seen_since_reset = 0;
    accepted_since_reset  = 0;
    ready_drops        = 0;
    ready_low_cycles   = 0;
    last_accept_cycle[0] = -1;
    last_accept_cycle[1] = -1;
    for (int i = 0; i < 2; i++) begin
      lane_presenting[i] = 0;
      lane_gap[i]        = -1;
      sampled_ready[i]   = 0;
      lane_fire[i]       = 0;
    end
    ahb_address_valid = 0;
    ahb_data_valid    = 0;
    sampled_hready    = 1;
    sampled_hresp     = 0;

    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.869;
    if (!$value$plusargs("fab_period_ns=%f", fab_period)) fab_period = 2.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    fab_phase = ($urandom % 1000) * fab_period / 1000.0;
    model = new();

    core_rst_n    = 1'b0;
    ahb_hresetn   = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    sample0_valid = 1'b0;
    sample1_valid = 1'b0;
    sample0_page  = '0;
    sample1_page  = '0;
    sample0_write = 1'b0;
    sample1_write = 1'b0;
    cold_ready    = 1'b1;
    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = HTRANS_IDLE;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = 3'd2;
    ahb_hburst    = 3'd0;
    ahb_hprot     = 4'b0011;
    ahb_hwdata    = '0;

    case (test_name)
      "workload":   limit_us = 400.0;
      "idle":       limit_us = 200.0;
      "latency":    limit_us = 200.0;
      "forwarding": limit_us = 400.0;
      "aging":      limit_us = 400.0;
      "cold":       limit_us = 400.0;
      "ahb":        limit_us = 200.0;
      "resets":     limit_us = 300.0;
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    $display("test %s seed %0d core period %.3f ns fab period %.3f ns fab phase %.3f ns", test_name, seed, core_period,
             fab_period, fab_phase);
    started = 1;

    case (test_name)
      "workload":   test_workload();
      "idle":       test_idle();
      "latency":    test_latency();
      "forwarding": test_forwarding();
      "aging":      test_aging();
      "cold":       test_cold();
      "ahb":        test_ahb();
      "resets":     test_resets();
      default: ;
    endcase
    finish_run();
  end

  function automatic void finish_run();
    int total = bench_errors + model.errors;
    $display("samples %0d hits %0d misses %0d cold reports %0d core cycles %0d", model.samples, model.hits,
             model.misses, cold_seen, core_cycle);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", total);
    $finish;
  endfunction

endmodule
