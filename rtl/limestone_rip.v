module limestone_rip #(
  parameter NUM_BANKS = 18
) (
  input  wire        core_clk,
  input  wire        fab_clk,
  input  wire        core_rst_n,
  input  wire        ahb_hresetn,

  input  wire        sample0_valid,
  output wire        sample0_ready,
  input  wire [29:0] sample0_page,
  input  wire        sample0_write,
  input  wire        sample1_valid,
  output wire        sample1_ready,
  input  wire [29:0] sample1_page,
  input  wire        sample1_write,

  output wire        cold_valid,
  input  wire        cold_ready,
  output wire [29:0] cold_page,
  output wire [5:0]  cold_region,
  output wire        cold_cause,
  output wire        cold_write,
  output wire [1:0]  cold_epoch,

  input  wire        ahb_hsel,
  input  wire [15:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [2:0]  ahb_hburst,
  input  wire [3:0]  ahb_hprot,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire        ahb_hreadyout,
  output wire [31:0] ahb_hrdata,
  output wire        ahb_hresp,

  input  wire        scan_en,
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out
);

  // three rows of banks fit the lower core of a small bank count
  localparam ROWS        = (NUM_BANKS <= 24) ? 3 : 4;
  localparam NUM_COLUMNS = (NUM_BANKS + ROWS - 1) / ROWS;
  localparam NUM_PAIRS   = (NUM_COLUMNS + 1) / 2;

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // clocks and resets
  wire                   reset_now = ~core_rst_n;
  wire                   rst_core;
  wire                   field_clk;
  wire [NUM_PAIRS-1:0]   pair_clk;
  wire                   hist_clk;
  wire                   cold_clk;
  wire                   cold_enable;
  wire                   config_clk;

  // lanes
  wire [1:0]             lane_accept;
  wire [1:0]             capture_valid;
  wire [NUM_PAIRS-1:0]   capture_pairs0;
  wire [NUM_PAIRS-1:0]   capture_pairs1;
  wire [31:0]            accepted_count0;
  wire [31:0]            accepted_count1;
  wire [31:0]            untracked_count0;
  wire [31:0]            untracked_count1;

  wire                   map0_valid;
  wire [5:0]             map0_bank;
  wire [7:0]             map0_word;
  wire                   map0_entry;
  wire [15:0]            map0_tag;
  wire [11:0]            map0_budget;
  wire                   map0_write;
  wire                   map1_valid;
  wire [5:0]             map1_bank;
  wire [7:0]             map1_word;
  wire                   map1_entry;
  wire [15:0]            map1_tag;
  wire [11:0]            map1_budget;
  wire                   map1_write;

  wire [NUM_COLUMNS-1:0]    column0_valid;
  wire [NUM_COLUMNS*6-1:0]  column0_bank;
  wire [NUM_COLUMNS*8-1:0]  column0_word;
  wire [NUM_COLUMNS-1:0]    column0_entry;
  wire [NUM_COLUMNS*16-1:0] column0_tag;
  wire [NUM_COLUMNS*12-1:0] column0_budget;
  wire [NUM_COLUMNS-1:0]    column0_write;
  wire [NUM_COLUMNS-1:0]    column1_valid;
  wire [NUM_COLUMNS*6-1:0]  column1_bank;
  wire [NUM_COLUMNS*8-1:0]  column1_word;
  wire [NUM_COLUMNS-1:0]    column1_entry;
  wire [NUM_COLUMNS*16-1:0] column1_tag;
  wire [NUM_COLUMNS*12-1:0] column1_budget;
  wire [NUM_COLUMNS-1:0]    column1_write;
  wire                      stop;

  // configuration
  wire [767:0]           budgets;
  wire [4:0]             shift;
  wire [11:0]            idle_threshold;
  wire                   sweep_enable;
  wire                   freeze;
  wire                   force_pass;
  wire                   init_request;
  wire                   shift_pending;
  wire                   request_seen;
  wire                   csr_busy;

  // time and sweep
  wire [12:0]            now;
  wire [12:0]            now_next;
  wire                   tick;
  wire                   epoch_start;
  wire                   pass_seq;
  wire [1:0]             pass_mode;
  wire                   sweep_urgent;
  wire                   report_idle;
  wire [12:0]            idle_ticks;
  wire                   sweep_active;
  wire                   init_busy;
  wire                   catchup_busy;
  wire [1:0]             skip_count;
  wire                   sweep_block;

  // banks
  wire [NUM_BANKS-1:0]    bank_pass_done;
  wire [NUM_BANKS-1:0]    bank_enable;
  wire [NUM_BANKS-1:0]    bank_busy;
  wire [NUM_BANKS-1:0]    bank_sample_busy;
  wire [NUM_BANKS-1:0]    queue_high;
  wire [NUM_BANKS-1:0]    result_valid;
  wire [NUM_BANKS*11-1:0] result_counter;
  wire [NUM_BANKS-1:0]    result_credit;
  wire [NUM_BANKS-1:0]    report_valid;
  wire [NUM_BANKS*30-1:0] report_page;
  wire [NUM_BANKS-1:0]    report_cause;
  wire [NUM_BANKS-1:0]    report_write;
  wire [NUM_BANKS*2-1:0]  report_epoch;
  wire [NUM_BANKS-1:0]    report_credit;
  wire [NUM_BANKS*2-1:0]  deferred;
  wire [NUM_BANKS-1:0]    parity_error;

  // histogram
  wire [7:0]             update_valid;
  wire [63:0]            update_address;
  wire [47:0]            update_count;
  wire [7:0]             update_credit;
  wire                   xbar_busy;
  wire [7:0]             access_valid;
  wire [1:0]             access_op;
  wire [7:0]             access_address;
  wire [7:0]             access_done;
  wire [255:0]           access_data;
  wire [7:0]             hist_overflow;
  wire [7:0]             hist_bank_busy;
  wire [7:0]             hist_clear_busy;

  // cold path
  wire                   push_valid;
  wire [33:0]            push_data;
  wire                   push_ready;
  wire [31:0]            deferred_count;
  wire [31:0]            cold_count;
  wire                   collect_busy;
  wire                   queue_busy;

  // fabric crossing
  wire                   cfg_req;
  wire [15:0]            cfg_addr;
  wire                   cfg_write;
  wire [31:0]            cfg_wdata;
  wire                   cfg_ack;
  wire [31:0]            cfg_rdata;
  wire                   cfg_error;
  wire                   fab_reset;

  // activity summaries
  wire field_busy      = |capture_valid | map0_valid | map1_valid | |column0_valid | |column1_valid | |bank_busy;
  wire sample_activity = |capture_valid | map0_valid | map1_valid | |column0_valid | |column1_valid | |bank_sample_busy;
  wire hist_busy       = xbar_busy | |hist_bank_busy | |hist_clear_busy | |access_valid;
  wire cold_busy       = collect_busy | queue_busy | cold_valid;
  wire drained         = ~(sample_activity | xbar_busy | |hist_bank_busy);
  wire lane_block      = sweep_block | freeze | shift_pending;

  lr_clock_control #(
    .NUM_BANKS  (NUM_BANKS),
    .ROWS       (ROWS),
    .NUM_COLUMNS(NUM_COLUMNS),
    .NUM_PAIRS  (NUM_PAIRS)
  ) u_clock_control (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .rst_core      (rst_core),
    .field_clk     (field_clk),
    .pair_clk      (pair_clk),
    .hist_clk      (hist_clk),
    .cold_clk      (cold_clk),
    .cold_enable   (cold_enable),
    .config_clk    (config_clk),
    .lane_accept   (lane_accept),
    .capture_valid (capture_valid),
    .capture_pairs0(capture_pairs0),
    .capture_pairs1(capture_pairs1),
    .map_valid     ({map1_valid, map0_valid}),
    .map0_bank     (map0_bank),
    .map1_bank     (map1_bank),
    .column_valid  (column0_valid | column1_valid),
    .bank_enable   (bank_enable),
    .bank_busy     (bank_busy),
    .sweep_active  (sweep_active),
    .hist_busy     (hist_busy | field_busy),
    .cold_busy     (cold_busy | field_busy),
    .config_busy   (request_seen | csr_busy)
  );

  lr_ingress #(
    .NUM_BANKS(NUM_BANKS),
    .ROWS     (ROWS),
    .NUM_PAIRS(NUM_PAIRS)
  ) u_ingress0 (
    .clk            (core_clk),
    .field_clk      (field_clk),
    .rst            (rst_core),
    .reset_now      (reset_now),
    .sample_valid   (sample0_valid),
    .sample_page    (sample0_page),
    .sample_write   (sample0_write),
    .sample_ready   (sample0_ready),
    .stop           (stop),
    .block          (lane_block),
    .budgets        (budgets),
    .accept         (lane_accept[0]),
    .capture_valid  (capture_valid[0]),
    .capture_pairs  (capture_pairs0),
    .map_valid      (map0_valid),
    .map_bank       (map0_bank),
    .map_word       (map0_word),
    .map_entry      (map0_entry),
    .map_tag        (map0_tag),
    .map_budget     (map0_budget),
    .map_write      (map0_write),
    .accepted_count (accepted_count0),
    .untracked_count(untracked_count0)
  );

  lr_ingress #(
    .NUM_BANKS(NUM_BANKS),
    .ROWS     (ROWS),
    .NUM_PAIRS(NUM_PAIRS)
  ) u_ingress1 (
    .clk            (core_clk),
    .field_clk      (field_clk),
    .rst            (rst_core),
    .reset_now      (reset_now),
    .sample_valid   (sample1_valid),
    .sample_page    (sample1_page),
    .sample_write   (sample1_write),
    .sample_ready   (sample1_ready),
    .stop           (stop),
    .block          (lane_block),
    .budgets        (budgets),
    .accept         (lane_accept[1]),
    .capture_valid  (capture_valid[1]),
    .capture_pairs  (capture_pairs1),
    .map_valid      (map1_valid),
    .map_bank       (map1_bank),
    .map_word       (map1_word),
    .map_entry      (map1_entry),
    .map_tag        (map1_tag),
    .map_budget     (map1_budget),
    .map_write      (map1_write),
    .accepted_count (accepted_count1),
    .untracked_count(untracked_count1)
  );

  lr_distribute #(
    .NUM_BANKS  (NUM_BANKS),
    .ROWS       (ROWS),
    .NUM_COLUMNS(NUM_COLUMNS),
    .NUM_PAIRS  (NUM_PAIRS)
  ) u_distribute (
    .pair_clk      (pair_clk),
    .rst           (rst_core),
    .map0_valid    (map0_valid),
    .map0_bank     (map0_bank),
    .map0_word     (map0_word),
    .map0_entry    (map0_entry),
    .map0_tag      (map0_tag),
    .map0_budget   (map0_budget),
    .map0_write    (map0_write),
    .map1_valid    (map1_valid),
    .map1_bank     (map1_bank),
    .map1_word     (map1_word),
    .map1_entry    (map1_entry),
    .map1_tag      (map1_tag),
    .map1_budget   (map1_budget),
    .map1_write    (map1_write),
    .column0_valid (column0_valid),
    .column0_bank  (column0_bank),
    .column0_word  (column0_word),
    .column0_entry (column0_entry),
    .column0_tag   (column0_tag),
    .column0_budget(column0_budget),
    .column0_write (column0_write),
    .column1_valid (column1_valid),
    .column1_bank  (column1_bank),
    .column1_word  (column1_word),
    .column1_entry (column1_entry),
    .column1_tag   (column1_tag),
    .column1_budget(column1_budget),
    .column1_write (column1_write),
    .queue_high    (queue_high),
    .stop          (stop)
  );

  genvar b;
  generate
    for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_bank
      localparam C = b / ROWS;

      lr_bank #(
        .NUM_BANKS (NUM_BANKS),
        .BANK_INDEX(b)
      ) u_bank (
        .pair_clk       (pair_clk[b / (2 * ROWS)]),
        .rst            (rst_core),
        .scan_en        (scan_en),
        .map0_valid     (map0_valid),
        .map0_bank      (map0_bank),
        .map1_valid     (map1_valid),
        .map1_bank      (map1_bank),
        .request0_valid (column0_valid[C]),
        .request0_bank  (column0_bank[C*6 +: 6]),
        .request0_word  (column0_word[C*8 +: 8]),
        .request0_entry (column0_entry[C]),
        .request0_tag   (column0_tag[C*16 +: 16]),
        .request0_budget(column0_budget[C*12 +: 12]),
        .request0_write (column0_write[C]),
        .request1_valid (column1_valid[C]),
        .request1_bank  (column1_bank[C*6 +: 6]),
        .request1_word  (column1_word[C*8 +: 8]),
        .request1_entry (column1_entry[C]),
        .request1_tag   (column1_tag[C*16 +: 16]),
        .request1_budget(column1_budget[C*12 +: 12]),
        .request1_write (column1_write[C]),
        .now_next       (now_next),
        .shift          (shift),
        .pass_seq       (pass_seq),
        .pass_mode      (pass_mode),
        .sweep_urgent   (sweep_urgent),
        .report_idle    (report_idle),
        .idle_threshold (idle_threshold),
        .idle_ticks     (idle_ticks),
        .pass_done      (bank_pass_done[b]),
        .enable         (bank_enable[b]),
        .busy           (bank_busy[b]),
        .sample_busy    (bank_sample_busy[b]),
        .queue_high     (queue_high[b]),
        .result_valid   (result_valid[b]),
        .result_counter (result_counter[b*11 +: 11]),
        .result_credit  (result_credit[b]),
        .cold_valid     (report_valid[b]),
        .cold_page      (report_page[b*30 +: 30]),
        .cold_cause     (report_cause[b]),
        .cold_write     (report_write[b]),
        .cold_epoch     (report_epoch[b*2 +: 2]),
        .cold_credit    (report_credit[b]),
        .deferred       (deferred[b*2 +: 2]),
        .parity_error   (parity_error[b])
      );
    end
  endgenerate

  lr_timebase u_timebase (
    .clk        (core_clk),
    .rst        (rst_core),
    .shift      (shift),
    .now        (now),
    .now_next   (now_next),
    .tick       (tick),
    .epoch_start(epoch_start)
  );

  lr_sweep #(
    .NUM_BANKS(NUM_BANKS)
  ) u_sweep (
    .clk            (core_clk),
    .rst            (rst_core),
    .now            (now),
    .tick           (tick),
    .epoch_start    (epoch_start),
    .sweep_enable   (sweep_enable),
    .force_pass     (force_pass),
    .init_request   (init_request),
    .sample_activity(sample_activity),
    .lane_valid     (sample0_valid | sample1_valid),
    .bank_pass_done (bank_pass_done),
    .hist_clear_busy(|hist_clear_busy),
    .pass_seq       (pass_seq),
    .pass_mode      (pass_mode),
    .sweep_urgent   (sweep_urgent),
    .report_idle    (report_idle),
    .idle_ticks     (idle_ticks),
    .sweep_active   (sweep_active),
    .init_busy      (init_busy),
    .catchup_busy   (catchup_busy),
    .skip_count     (skip_count),
    .block          (sweep_block)
  );

  lr_hist_xbar #(
    .NUM_BANKS(NUM_BANKS)
  ) u_hist_xbar (
    .clk           (hist_clk),
    .rst           (rst_core),
    .result_valid  (result_valid),
    .result_counter(result_counter),
    .result_credit (result_credit),
    .update_valid  (update_valid),
    .update_address(update_address),
    .update_count  (update_count),
    .update_credit (update_credit),
    .busy          (xbar_busy)
  );

  genvar h;
  generate
    for (h = 0; h < 8; h = h + 1) begin : g_hist
      lr_hist_bank u_hist_bank (
        .clk           (hist_clk),
        .rst           (rst_core),
        .scan_en       (scan_en),
        .update_valid  (update_valid[h]),
        .update_address(update_address[h*8 +: 8]),
        .update_count  (update_count[h*6 +: 6]),
        .update_credit (update_credit[h]),
        .access_valid  (access_valid[h]),
        .access_op     (access_op),
        .access_address(access_address),
        .access_done   (access_done[h]),
        .access_data   (access_data[h*32 +: 32]),
        .overflow      (hist_overflow[h]),
        .busy          (hist_bank_busy[h]),
        .clear_busy    (hist_clear_busy[h])
      );
    end
  endgenerate

  lr_cold_collect #(
    .NUM_BANKS(NUM_BANKS)
  ) u_cold_collect (
    .clk           (cold_clk),
    .rst           (rst_core),
    .report_valid  (report_valid),
    .report_page   (report_page),
    .report_cause  (report_cause),
    .report_write  (report_write),
    .report_epoch  (report_epoch),
    .report_credit (report_credit),
    .deferred      (deferred),
    .push_valid    (push_valid),
    .push_data     (push_data),
    .push_ready    (push_ready),
    .deferred_count(deferred_count),
    .cold_count    (cold_count),
    .busy          (collect_busy)
  );

  lr_cold_queue u_cold_queue (
    .clk        (cold_clk),
    .free_clk   (core_clk),
    .cold_enable(cold_enable),
    .rst        (rst_core),
    .reset_now  (reset_now),
    .scan_en    (scan_en),
    .push_valid (push_valid),
    .push_data  (push_data),
    .push_ready (push_ready),
    .cold_valid (cold_valid),
    .cold_ready (cold_ready),
    .cold_page  (cold_page),
    .cold_region(cold_region),
    .cold_cause (cold_cause),
    .cold_write (cold_write),
    .cold_epoch (cold_epoch),
    .busy       (queue_busy)
  );

  lr_csr_core #(
    .NUM_BANKS(NUM_BANKS)
  ) u_csr_core (
    .clk             (config_clk),
    .free_clk        (core_clk),
    .rst             (rst_core),
    .cfg_req         (cfg_req),
    .cfg_addr        (cfg_addr),
    .cfg_write       (cfg_write),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_error       (cfg_error),
    .fab_reset       (fab_reset),
    .request_seen    (request_seen),
    .busy            (csr_busy),
    .budgets         (budgets),
    .shift           (shift),
    .idle_threshold  (idle_threshold),
    .sweep_enable    (sweep_enable),
    .freeze          (freeze),
    .force_pass      (force_pass),
    .init_request    (init_request),
    .shift_pending   (shift_pending),
    .init_busy       (init_busy),
    .catchup_busy    (catchup_busy),
    .skip_count      (skip_count),
    .drained         (drained),
    .now             (now),
    .hist_overflow   (hist_overflow),
    .parity_error    (parity_error),
    .accepted_count0 (accepted_count0),
    .accepted_count1 (accepted_count1),
    .untracked_count0(untracked_count0),
    .untracked_count1(untracked_count1),
    .deferred_count  (deferred_count),
    .cold_count      (cold_count),
    .access_valid    (access_valid),
    .access_op       (access_op),
    .access_address  (access_address),
    .access_done     (access_done),
    .access_data     (access_data)
  );

  lr_ahb_slave u_ahb_slave (
    .clk       (fab_clk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp),
    .cfg_req   (cfg_req),
    .cfg_addr  (cfg_addr),
    .cfg_write (cfg_write),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .cfg_error (cfg_error),
    .fab_reset (fab_reset),
    .core_reset(rst_core)
  );

`ifndef SYNTHESIS
  // lone sample latency
  //
  // A sample is lone when it is accepted on one lane at edge 0 while nothing is in the sample path
  // (lane capture, map record, column request, bank queue, bank read, bank result, crossbar or
  // histogram bank), and from edge 0 to edge 11 no other sample is accepted, no bank has a sweep pass
  // pending, no histogram access or clear runs and the core is not in reset. A lone sample whose bank
  // finds a hit must have its counter written by edge 11, and by then none of it may be left ahead of
  // the crossbar. Other samples are not checked here.
  wire [NUM_BANKS-1:0] bank_sample_ahead;
  wire [NUM_BANKS-1:0] bank_result_held;
  wire [NUM_BANKS-1:0] bank_counted;
  wire [7:0]           counter_write;

  genvar check_bank;
  genvar check_hist;

  for (check_bank = 0; check_bank < NUM_BANKS; check_bank = check_bank + 1) begin : g_bank_check
    assign bank_sample_ahead[check_bank] = g_bank[check_bank].u_bank.sample_waiting
                                         | (g_bank[check_bank].u_bank.samples_in_flight != 2'd0);
    assign bank_result_held[check_bank]  = g_bank[check_bank].u_bank.result_count != 3'd0;
    assign bank_counted[check_bank]      = g_bank[check_bank].u_bank.result_push;
  end

  for (check_hist = 0; check_hist < 8; check_hist = check_hist + 1) begin : g_hist_check
    assign counter_write[check_hist] = g_hist[check_hist].u_hist_bank.add_valid;
  end

  reg [31:0] cycle_count;
  reg [31:0] accept_cycle;
  reg [31:0] write_cycle;
  reg        lone_active;
  reg [3:0]  lone_age;
  reg        lone_counted;

  initial begin
    cycle_count = 32'd0;
    write_cycle = 32'd0;
    lone_active = 1'b0;
  end

  wire path_ahead = |capture_valid | map0_valid | map1_valid | |column0_valid | |column1_valid | |bank_sample_ahead;
  wire path_empty = ~path_ahead & ~|bank_result_held & ~xbar_busy & ~|hist_bank_busy;
  wire lone_quiet = &bank_pass_done & ~|access_valid & ~|hist_clear_busy & ~rst_core;

  // write edges are counted in core cycles, seen at the next core edge
  always @(posedge hist_clk) begin
    if (|counter_write)
      write_cycle <= cycle_count;
  end

  always @(posedge core_clk) begin
    cycle_count <= cycle_count + 32'd1;

    if (lone_active & (lone_age == 4'd12))
      assert (~(lone_counted | path_ahead) | (write_cycle > accept_cycle))
        else $error("lone sample accepted at core cycle %0d has no counter written by edge 11", accept_cycle);

    if (lone_active & (lone_age != 4'd12) & lone_quiet & ~|lane_accept) begin
      lone_age     <= lone_age + 4'd1;
      lone_counted <= lone_counted | |bank_counted;
    end else begin
      lone_active  <= ((lane_accept == 2'b01) | (lane_accept == 2'b10)) & path_empty & lone_quiet;
      lone_age     <= 4'd1;
      lone_counted <= 1'b0;
      accept_cycle <= cycle_count;
    end
  end
`endif

endmodule
