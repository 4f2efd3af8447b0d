module hist_bank_check (
  input wire       clk,
  input wire       rst,
  input wire       send,
  input wire [7:0] send_address,
  input wire [5:0] update_count,
  input wire       access_valid,
  input wire [1:0] access_op,
  input wire [7:0] access_address
);

  localparam [1:0] OP_READ      = 2'd0;
  localparam [1:0] OP_CLEAR_ONE = 2'd1;
  localparam [1:0] OP_CLEAR_ALL = 2'd2;

  localparam [31:0] COUNT_MAX = 32'hFFFF_FFFF;

  function [31:0] saturate;
    input [33:0] value;
    begin
      saturate = (value > {2'b00, COUNT_MAX}) ? COUNT_MAX : value[31:0];
    end
  endfunction

  // start and reset
  reg [1:0] cycle = 2'd0;

  always @(posedge clk) begin
    if (cycle != 2'd3)
      cycle <= cycle + 2'd1;
  end

  wire first = (cycle == 2'd0);

`ifdef PRESET
  wire checking = ~first;
`else
  wire checking = (cycle == 2'd3);
`endif

  // unit outputs
  wire        update_credit;
  wire        access_done;
  wire [31:0] access_data;
  wire        overflow;
  wire        busy;
  wire        clear_busy;

  // crossbar side, four credits as in the crossbar
  reg       rst_env;
  reg [2:0] credits;
  reg       update_valid;
  reg [7:0] update_address;

  always @(posedge clk) begin
    rst_env <= rst;
    if (rst_env) begin
      credits      <= 3'd4;
      update_valid <= 1'b0;
    end else begin
      credits      <= credits - {2'd0, send} + {2'd0, update_credit};
      update_valid <= send;
    end
    update_address <= send_address;
  end

  // unit
  lr_hist_bank u_hist (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .update_valid  (update_valid),
    .update_address(update_address),
    .update_count  (update_count),
    .update_credit (update_credit),
    .access_valid  (access_valid),
    .access_op     (access_op),
    .access_address(access_address),
    .access_done   (access_done),
    .access_data   (access_data),
    .overflow      (overflow),
    .busy          (busy),
    .clear_busy    (clear_busy)
  );

  // access requester, as the register block holds it
  reg       access_valid_past = 1'b0;
  reg       access_done_past  = 1'b0;
  reg [1:0] access_op_past;
  reg [7:0] access_address_past;

  always @(posedge clk) begin
    access_valid_past   <= access_valid;
    access_done_past    <= access_done;
    access_op_past      <= access_op;
    access_address_past <= access_address;
  end

  wire request_new = access_valid & ~access_valid_past;

  always @(posedge clk) begin
    assume (!send || (!rst_env && credits != 3'd0));
    assume (access_op != 2'd3);
    assume (!access_valid || (!rst && !rst_env));
    if (access_valid_past && !access_done_past)
      assume (access_valid && access_op == access_op_past && access_address == access_address_past);
    if (access_done_past)
      assume (!access_valid);
`ifdef PRESET
    assume (!rst);
`else
    assume (rst == (cycle < 2'd2));
`endif
  end

  // watched counter
  wire [7:0]  watch  = u_hist.u_sram.u_macro.watch_address;
  wire [31:0] stored = u_hist.u_sram.u_macro.watch_word;

  wire accept_watch = update_valid & ~u_hist.rst_local & (update_address == watch);
  wire clear_watch  = (access_op == OP_CLEAR_ALL) | ((access_op == OP_CLEAR_ONE) & (access_address == watch));

  // The sums are kept in 33 bits, and bit 32 holds them once they pass 2^32 - 1, from where every
  // sum saturates alike. Updates are ordered by the cycle in which they reach the unit and accesses
  // by the cycle in which their request rises, with an update in that same cycle ahead of the access.
  reg  [32:0] update_total;
  reg  [32:0] read_total;
  wire [32:0] total_after = (accept_watch & ~update_total[32]) ? update_total + {27'd0, update_count} : update_total;

  always @(posedge clk) begin
    if (u_hist.rst_local)
      update_total <= 33'd0;
    else if (request_new & clear_watch)
      update_total <= 33'd0;
    else
      update_total <= total_after;
    if (request_new)
      read_total <= total_after;
  end

  wire [31:0] expected_count = saturate({1'b0, update_total});
  wire [31:0] expected_read  = saturate({1'b0, read_total});

  // operations on the watched counter inside the unit
  wire add_watch   = u_hist.add_valid & (u_hist.add_address == watch);
  wire issue_watch = u_hist.issue_valid & (u_hist.issue_address == watch);

  wire [3:0] queue_watch;
  wire [3:0] barrier = u_hist.access_pending ? u_hist.access_barrier : 4'd0;
  wire [9:0] queue_ahead;
  wire [9:0] queue_behind;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_queue
      assign queue_watch[k] = u_hist.queue_valid[k] & (u_hist.queue_address[k] == watch);
    end
  endgenerate

  assign queue_ahead = (queue_watch[0] & barrier[0] ? {4'd0, u_hist.queue_count[0]} : 10'd0)
                     + (queue_watch[1] & barrier[1] ? {4'd0, u_hist.queue_count[1]} : 10'd0)
                     + (queue_watch[2] & barrier[2] ? {4'd0, u_hist.queue_count[2]} : 10'd0)
                     + (queue_watch[3] & barrier[3] ? {4'd0, u_hist.queue_count[3]} : 10'd0);
  assign queue_behind = (queue_watch[0] & ~barrier[0] ? {4'd0, u_hist.queue_count[0]} : 10'd0)
                      + (queue_watch[1] & ~barrier[1] ? {4'd0, u_hist.queue_count[1]} : 10'd0)
                      + (queue_watch[2] & ~barrier[2] ? {4'd0, u_hist.queue_count[2]} : 10'd0)
                      + (queue_watch[3] & ~barrier[3] ? {4'd0, u_hist.queue_count[3]} : 10'd0);

  wire [9:0] stage_sum = (issue_watch ? {4'd0, u_hist.issue_count} : 10'd0)
                       + (add_watch ? {4'd0, u_hist.add_count} + {4'd0, u_hist.add_join} : 10'd0);

  wire [32:0] pending_all   = {23'd0, queue_behind} + {23'd0, queue_ahead} + {23'd0, stage_sum};
  wire [32:0] pending_ahead = {23'd0, queue_ahead} + {23'd0, stage_sum};

  // sum of the counts that the unit has written, since the watched counter was last cleared
  reg  [32:0] written_total;
  wire        add_write   = add_watch & u_hist.u_sram.u_macro.ce_in & u_hist.u_sram.u_macro.we_in;
  wire        clear_write = ~u_hist.add_valid & u_hist.u_sram.u_macro.ce_in & u_hist.u_sram.u_macro.we_in
                          & (u_hist.u_sram.u_macro.addr_in == watch);

  always @(posedge clk) begin
    if (clear_write)
      written_total <= 33'd0;
    else if (add_write & ~written_total[32])
      written_total <= written_total + {27'd0, u_hist.add_count} + {27'd0, u_hist.add_join};
  end

  // a walk that has not yet written the watched address, and an accepted clear not yet done
  wire walk_before   = u_hist.walk_active & (u_hist.walk_address <= watch);
  wire walk_after    = u_hist.walk_active & u_hist.walk_for_access & ~walk_before;
  wire clear_pending = u_hist.access_pending
                     & (((u_hist.access_kind == OP_CLEAR_ONE) & (u_hist.access_target == watch))
                        | ((u_hist.access_kind == OP_CLEAR_ALL) & ~walk_after));
  wire read_pending  = u_hist.access_pending & (u_hist.access_kind == OP_READ) & (u_hist.access_target == watch);
  wire reset_walk    = walk_before & ~u_hist.walk_for_access;

  wire in_flight = (|queue_watch) | issue_watch | add_watch;

  wire [33:0] add_total = {2'b00, stored} + {28'd0, u_hist.add_count} + {28'd0, u_hist.add_join};
  reg         add_saturated = 1'b0;

  always @(posedge clk) begin
    add_saturated <= add_watch & ~u_hist.rst_local & (add_total > {2'b00, COUNT_MAX});
  end

  // properties
  always @(posedge clk) begin
`ifndef PRESET
    reset_seen: assert (cycle != 2'd2 || (u_hist.rst_local && rst_env));
`endif
    if (checking) begin
      // a counter is never written below its old value, so it cannot wrap
      no_wrap: assert (!add_watch || u_hist.u_sram.u_macro.wd_in >= stored);

      // the overflow output follows every write whose sum saturated
      overflow_set: assert (!add_saturated || overflow);

`ifdef COUNT
      // with nothing in flight, the counter holds the saturated sum of its updates
      final_count: assert (walk_before || clear_pending || in_flight || stored == expected_count);

      // a read returns every update that reached the unit before the request, and no later one
      read_count: assert (!(access_done && access_valid && access_op == OP_READ && access_address == watch)
                          || access_data == expected_read);
`endif

      // a clear has written the counter before it completes
      clear_done: assert (!(access_done && access_valid && access_op != OP_READ
                            && (access_op == OP_CLEAR_ALL || access_address == watch))
                          || stored == 32'd0);

      // completion only for a request that is still held
      done_held: assert (!access_done || access_valid);

`ifndef PRESET
      // lemmas for the induction
      credit_count: assert ({1'b0, credits} + {3'd0, u_hist.queue_valid[0]} + {3'd0, u_hist.queue_valid[1]}
                            + {3'd0, u_hist.queue_valid[2]} + {3'd0, u_hist.queue_valid[3]}
                            + {3'd0, u_hist.credit_reg} + {3'd0, update_valid} == 4'd4);
      queue_shape: assert (u_hist.queue_valid == 4'b0000 || u_hist.queue_valid == 4'b0001 || u_hist.queue_valid == 4'b0011
                           || u_hist.queue_valid == 4'b0111 || u_hist.queue_valid == 4'b1111);
      barrier_shape: assert (!u_hist.access_pending || (u_hist.access_barrier & ~u_hist.queue_valid) == 4'd0);
      barrier_order: assert (!u_hist.access_pending || u_hist.access_barrier == 4'b0000 || u_hist.access_barrier == 4'b0001
                             || u_hist.access_barrier == 4'b0011 || u_hist.access_barrier == 4'b0111
                             || u_hist.access_barrier == 4'b1111);
      walk_alone: assert (!u_hist.walk_active || (!u_hist.issue_valid && !u_hist.add_valid));
      access_walk_alone: assert (!(u_hist.walk_active && u_hist.walk_for_access) || (u_hist.access_pending
                                 && u_hist.access_kind == OP_CLEAR_ALL && u_hist.access_barrier == 4'd0));
      access_held: assert (!(u_hist.access_pending || u_hist.access_finish || u_hist.access_done_reg)
                           || (access_valid && access_op == u_hist.access_kind && access_address == u_hist.access_target));
      access_single: assert (!(u_hist.access_pending && u_hist.access_finish) && !(u_hist.access_pending && u_hist.access_done_reg)
                             && !(u_hist.access_finish && u_hist.access_done_reg));
      finish_kind: assert (!u_hist.access_finish || (u_hist.access_kind != OP_CLEAR_ALL && !u_hist.issue_forward));
      finish_quiet: assert (!u_hist.access_finish || (!u_hist.issue_valid && !u_hist.add_valid));
      done_quiet: assert (!u_hist.access_done_reg || !u_hist.add_valid);
      done_kind: assert (!u_hist.access_done_reg || u_hist.access_kind != OP_CLEAR_ALL || !u_hist.walk_active);
      request_start: assert (request_new == u_hist.access_start);
      request_live: assert (!access_valid_past || access_done_past
                            || u_hist.access_pending || u_hist.access_finish || u_hist.access_done_reg);
      request_idle: assert (access_valid_past || !(u_hist.access_pending || u_hist.access_finish || u_hist.access_done_reg));
      settled: assert (!rst_env && !u_hist.rst_local && !rst);
      join_alone: assert (u_hist.add_join == 6'd0 || u_hist.add_valid);
      stages_apart: assert (!(issue_watch && add_watch));
      issue_read: assert (!issue_watch || u_hist.issue_forward
                          || (u_hist.u_sram.u_macro.read_watch && u_hist.u_sram.u_macro.read_value == stored));
      issue_forward: assert (!issue_watch || !u_hist.issue_forward || u_hist.written_value == stored);
      add_read: assert (!add_watch || u_hist.add_data == stored);
      walk_cleared: assert (!u_hist.walk_active || walk_before || stored == 32'd0);
`ifdef COUNT
      written_count: assert (reset_walk || (written_total[32] ? stored == COUNT_MAX : stored == written_total[31:0]));
      count_clear: assert (!clear_pending || update_total == {23'd0, queue_behind});
      count_walk: assert (clear_pending || !reset_walk || update_total == {23'd0, queue_behind} + {23'd0, queue_ahead});
      count_sum: assert (clear_pending || reset_walk
                         || (update_total[32] ? (written_total[32] || written_total + pending_all > {1'b0, COUNT_MAX})
                                              : (!written_total[32] && update_total == written_total + pending_all)));
      read_walk: assert (!read_pending || !reset_walk || read_total == {23'd0, queue_ahead});
      read_sum: assert (!read_pending || reset_walk
                        || (read_total[32] ? (written_total[32] || written_total + pending_ahead > {1'b0, COUNT_MAX})
                                           : (!written_total[32] && read_total == written_total + pending_ahead)));
      read_data: assert (!(u_hist.access_finish && u_hist.access_kind == OP_READ && u_hist.access_target == watch)
                         || (u_hist.u_sram.u_macro.read_watch && u_hist.u_sram.u_macro.read_value == expected_read));
      read_result: assert (!(u_hist.access_done_reg && u_hist.access_kind == OP_READ && u_hist.access_target == watch)
                           || u_hist.add_data == expected_read);
`endif
      clear_result: assert (!((u_hist.access_finish || u_hist.access_done_reg) && u_hist.access_kind == OP_CLEAR_ONE
                              && u_hist.access_target == watch) || (stored == 32'd0 && !add_watch));
`endif
    end
  end

`ifdef PRESET
  // A start after the reset walk, with the counter at any value that enough updates can reach
  always @(posedge clk) begin
    if (first) begin
      assume (!u_hist.rst_local && !rst_env);
      assume (!u_hist.walk_active && !u_hist.access_pending && !u_hist.access_finish && !u_hist.access_done_reg);
      assume (u_hist.queue_valid == 4'd0 && !u_hist.issue_valid && !u_hist.add_valid && !u_hist.credit_reg);
      assume (!u_hist.overflow_reg && !access_valid);
      assume (credits == 3'd4 && !update_valid);
      assume (update_total == {1'b0, stored} && written_total == {1'b0, stored});
    end
  end
`endif

endmodule
