module lr_sweep #(
  parameter NUM_BANKS = 32
) (
  input  wire                 clk,
  input  wire                 rst,

  input  wire [12:0]          now,
  input  wire                 tick,
  input  wire                 epoch_start,

  input  wire                 sweep_enable,
  input  wire                 force_pass,
  input  wire                 init_request,
  input  wire                 sample_activity,
  input  wire                 lane_valid,

  input  wire [NUM_BANKS-1:0] bank_pass_done,
  input  wire                 hist_clear_busy,

  output wire                 pass_seq,
  output wire [1:0]           pass_mode,
  output wire                 sweep_urgent,
  output wire                 report_idle,
  output wire [12:0]          idle_ticks,

  output wire                 sweep_active,
  output wire                 init_busy,
  output wire                 catchup_busy,
  output wire [1:0]           skip_count,
  output wire                 block
);

  localparam [1:0] MODE_AGE     = 2'd0;
  localparam [1:0] MODE_CATCHUP = 2'd1;
  localparam [1:0] MODE_INIT    = 2'd2;

  // A bank copies pass_seq at its first pair clock edge after the toggle, which comes at the third
  // edge when the field and pair gates start closed. The AND registered at the fourth edge is then
  // clear, so a guard of 4 has no cycle to spare.
  localparam [2:0] GUARD_CYCLES = 3'd4;

  reg        rst_q;

  reg        sequence_q;
  reg [1:0]  mode_q;
  reg        report_idle_q;
  reg        active_q;
  reg [2:0]  guard_q;
  reg        all_done_q;
  reg        urgent_q;

  reg        init_pending_q;
  reg        init_busy_q;
  reg        init_after_reset_q;
  reg        catchup_pending_q;
  reg        catchup_busy_q;
  reg        age_pending_q;

  reg [1:0]  skip_q;
  reg        activity_q;
  reg [12:0] idle_q;
  reg        force_last_q;
  reg        init_request_last_q;

  always @(posedge clk) begin
    rst_q <= rst;
  end

  // request edges
  wire force_edge = force_pass & ~force_last_q;
  wire init_edge  = init_request & ~init_request_last_q;

  // pass completion
  wire mode_init    = (mode_q == MODE_INIT);
  wire mode_catchup = (mode_q == MODE_CATCHUP);
  wire pass_end     = active_q & (guard_q == 3'd0) & all_done_q;
  wire init_end     = pass_end & mode_init;
  wire catchup_end  = pass_end & mode_catchup;

  // catch-up trigger
  wire skipped         = (skip_q != 2'd0);
  wire catchup_trigger = (lane_valid | sweep_enable) & skipped & ~catchup_busy_q & ~init_busy_q;

  // epoch schedule
  // An epoch start during a catch-up schedules an age pass and counts no skip,
  // because words visited before the boundary could otherwise wait three epochs.
  wire epoch_decide = epoch_start & ~init_busy_q;
  wire epoch_quiet  = ~catchup_busy_q & ~sweep_enable & ~activity_q;
  wire epoch_pass   = ~epoch_quiet | catchup_trigger | sample_activity | lane_valid;
  wire age_request  = epoch_decide & epoch_pass;
  wire skip_event   = epoch_decide & ~epoch_pass;

  // Hold the lanes for one cycle at an epoch start that may skip, so that no
  // sample clears idle_ticks before the catch-up reads it. A sample accepted at
  // that edge counts as activity of the epoch that ended.
  wire skip_hold = epoch_decide & epoch_quiet;

  // forced pass
  wire any_pending  = init_pending_q | catchup_pending_q | age_pending_q;
  wire force_accept = force_edge & ~active_q & ~any_pending;

  // pass start, init first
  wire start_init    = ~active_q & init_pending_q;
  wire start_catchup = ~active_q & ~init_pending_q & catchup_pending_q;
  wire start_age     = ~active_q & ~init_pending_q & ~catchup_pending_q & age_pending_q;
  wire start         = start_init | start_catchup | start_age;

  reg [1:0] start_mode;
  always @* begin
    if (start_init) begin
      start_mode = MODE_INIT;
    end else if (start_catchup) begin
      start_mode = MODE_CATCHUP;
    end else begin
      start_mode = MODE_AGE;
    end
  end

  wire       active_next = start | (active_q & ~pass_end);
  wire [1:0] mode_next   = start ? start_mode : mode_q;

  wire init_busy_next = init_edge
                      | (init_busy_q & (init_pending_q
                                        | (active_q & mode_init)
                                        | (init_after_reset_q & hist_clear_busy)));

  // pass control
  always @(posedge clk) begin
    if (rst_q) begin
      sequence_q    <= 1'b0;
      mode_q        <= MODE_INIT;
      report_idle_q <= 1'b0;
      active_q      <= 1'b0;
      guard_q       <= 3'd0;
      all_done_q    <= 1'b0;
      urgent_q      <= 1'b0;
    end else begin
      all_done_q <= &bank_pass_done;
      active_q   <= active_next;
      mode_q     <= mode_next;
      urgent_q   <= active_next & (now[10] | (mode_next != MODE_AGE));
      if (start) begin
        sequence_q    <= ~sequence_q;
        report_idle_q <= start_age & sweep_enable;
        guard_q       <= GUARD_CYCLES;
      end else if (guard_q != 3'd0) begin
        guard_q <= guard_q - 3'd1;
      end
    end
  end

  // pending passes
  always @(posedge clk) begin
    if (rst_q) begin
      init_pending_q     <= 1'b1;
      init_busy_q        <= 1'b1;
      init_after_reset_q <= 1'b1;
      catchup_pending_q  <= 1'b0;
      catchup_busy_q     <= 1'b0;
      age_pending_q      <= 1'b0;
    end else begin
      init_pending_q     <= init_edge | (init_pending_q & ~start_init);
      init_busy_q        <= init_busy_next;
      init_after_reset_q <= init_after_reset_q & init_busy_next;
      age_pending_q      <= age_request | force_accept | (age_pending_q & ~start_age);
      if (init_end) begin
        catchup_pending_q <= 1'b0;
        catchup_busy_q    <= 1'b0;
      end else begin
        catchup_pending_q <= catchup_trigger | (catchup_pending_q & ~start_catchup);
        catchup_busy_q    <= catchup_trigger | (catchup_busy_q & ~catchup_end);
      end
    end
  end

  // skipped epochs and idle time
  always @(posedge clk) begin
    if (rst_q) begin
      skip_q              <= 2'd0;
      activity_q          <= 1'b0;
      idle_q              <= 13'd0;
      force_last_q        <= 1'b1;
      init_request_last_q <= 1'b1;
    end else begin
      force_last_q        <= force_pass;
      init_request_last_q <= init_request;

      if (init_end | catchup_end) begin
        skip_q <= 2'd0;
      end else if (skip_event & (skip_q != 2'd3)) begin
        skip_q <= skip_q + 2'd1;
      end

      if (epoch_start) begin
        activity_q <= sample_activity;
      end else begin
        activity_q <= activity_q | sample_activity;
      end

      if (sample_activity) begin
        idle_q <= 13'd0;
      end else if (tick & ~idle_q[12]) begin
        idle_q <= idle_q + 13'd1;
      end
    end
  end

  assign pass_seq     = sequence_q;
  assign pass_mode    = mode_q;
  assign sweep_urgent = urgent_q;
  assign report_idle  = report_idle_q;
  assign idle_ticks   = idle_q;
  assign sweep_active = active_q;
  assign init_busy    = init_busy_q;
  assign catchup_busy = catchup_busy_q;
  assign skip_count   = skip_q;
  assign block        = init_busy_q | catchup_busy_q | skipped | skip_hold;

endmodule
