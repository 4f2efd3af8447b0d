module lr_hist_bank (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        update_valid,
  input  wire [7:0]  update_address,
  input  wire [5:0]  update_count,
  output wire        update_credit,

  input  wire        access_valid,
  input  wire [1:0]  access_op,
  input  wire [7:0]  access_address,
  output wire        access_done,
  output wire [31:0] access_data,

  output wire        overflow,
  output wire        busy,
  output wire        clear_busy
);

  localparam OP_READ      = 2'd0;
  localparam OP_CLEAR_ONE = 2'd1;
  localparam OP_CLEAR_ALL = 2'd2;

  integer k;

  reg rst_local;

  always @(posedge clk) begin
    rst_local <= rst;
  end

  // input queue
  reg [3:0] queue_valid;
  reg [7:0] queue_address [0:3];
  reg [5:0] queue_count [0:3];

  // op pipeline
  reg        issue_valid;
  reg        issue_forward;
  reg [7:0]  issue_address;
  reg [5:0]  issue_count;
  reg        add_valid;
  reg [7:0]  add_address;
  reg [5:0]  add_count;
  // a joined count comes straight from the crossbar adder late in the
  // cycle, so it is kept apart and added with the read data
  reg [5:0]  add_join;
  reg [31:0] add_data;
  reg [31:0] written_value;

  // counter walk and access port
  reg        walk_active;
  reg        walk_for_access;
  reg [7:0]  walk_address;
  reg        access_pending;
  reg [1:0]  access_kind;
  reg [7:0]  access_target;
  reg [3:0]  access_barrier;
  reg        access_finish;
  reg        access_done_reg;

  reg credit_reg;
  reg overflow_reg;

  wire [31:0] read_data;

  // candidate for issue
  wire       candidate_valid   = queue_valid[0] | update_valid;
  wire [7:0] candidate_address = queue_valid[0] ? queue_address[0] : update_address;
  wire [5:0] candidate_count   = queue_valid[0] ? queue_count[0] : update_count;

  // an access waits for the updates queued ahead of it, then holds every
  // newer update until it has run. a request still high while its result
  // is on the way back is not a new one.
  wire access_start    = access_valid & ~access_pending & ~access_finish & ~access_done_reg;
  wire access_blocking = access_pending & ~access_barrier[0];
  wire blocked         = rst_local | walk_active | access_blocking;
  wire access_run      = access_blocking & ~issue_valid & ~add_valid & ~walk_active & ~rst_local;

  wire match_issue = issue_valid & (issue_address == candidate_address);
  wire match_add   = add_valid & (add_address == candidate_address);

  wire go         = candidate_valid & ~blocked;
  wire do_join    = go & match_issue;
  wire do_forward = go & ~match_issue & match_add;
  wire do_read    = go & ~match_issue & ~add_valid;
  wire take       = do_join | do_forward | do_read;

  // queue movement
  wire       queue_pop  = take & queue_valid[0];
  wire       queue_push = update_valid & ~rst_local & ~(take & ~queue_valid[0]);
  wire [3:0] queue_kept = queue_pop ? {1'b0, queue_valid[3:1]} : queue_valid;
  wire [3:0] queue_slot = {4{queue_push}} & ~queue_kept & {queue_kept[2:0], 1'b1};
  wire [3:0] queue_next = queue_kept | queue_slot;

  // saturating sum
  wire [6:0]  add_total = {1'b0, add_count} + {1'b0, add_join};
  wire [32:0] add_sum   = {1'b0, add_data} + {26'd0, add_total};
  wire        saturate  = add_sum[32];
  wire [31:0] add_value = saturate ? 32'hFFFF_FFFF : add_sum[31:0];

  // macro port
  wire walk_write    = walk_active & ~rst_local;
  wire walk_last     = walk_active & (walk_address == 8'hFF);
  wire access_read   = access_run & (access_kind == OP_READ);
  wire access_clear  = access_run & (access_kind == OP_CLEAR_ONE);
  wire access_walk   = access_run & (access_kind == OP_CLEAR_ALL);
  wire access_single = access_run & ~access_walk;

  wire        sram_enable  = add_valid | walk_write | do_read | access_read | access_clear;
  wire        sram_write   = add_valid | walk_write | access_clear;
  wire [7:0]  sram_address = add_valid   ? add_address :
                             walk_active ? walk_address :
                             access_run  ? access_target :
                                           candidate_address;
  wire [31:0] sram_data    = add_valid ? add_value : 32'd0;

  lr_sram_256x32 u_sram (
    .clk         (clk),
    .test_hold   (scan_en),
    .chip_enable (sram_enable),
    .write_enable(sram_write),
    .address     (sram_address),
    .write_data  (sram_data),
    .read_data   (read_data)
  );

  // queue
  always @(posedge clk) begin
    if (rst_local)
      queue_valid <= 4'd0;
    else
      queue_valid <= queue_next;

    for (k = 0; k < 4; k = k + 1) begin
      if (queue_slot[k]) begin
        queue_address[k] <= update_address;
        queue_count[k]   <= update_count;
      end else if (queue_pop && k < 3) begin
        queue_address[k] <= queue_address[(k + 1) % 4];
        queue_count[k]   <= queue_count[(k + 1) % 4];
      end
    end
  end

  // pipeline
  always @(posedge clk) begin
    if (rst_local) begin
      issue_valid  <= 1'b0;
      add_valid    <= 1'b0;
      credit_reg   <= 1'b0;
      overflow_reg <= 1'b0;
    end else begin
      issue_valid  <= do_read | do_forward;
      add_valid    <= issue_valid;
      credit_reg   <= take;
      overflow_reg <= add_valid & saturate;
    end

    issue_forward <= do_forward;
    issue_address <= candidate_address;
    issue_count   <= candidate_count;

    add_address <= issue_address;
    add_count   <= issue_count;
    add_join    <= do_join ? candidate_count : 6'd0;
    add_data    <= issue_forward ? written_value : read_data;

    if (add_valid)
      written_value <= add_value;
  end

  // access port and clear walk
  always @(posedge clk) begin
    if (rst_local) begin
      walk_active     <= 1'b1;
      walk_for_access <= 1'b0;
      walk_address    <= 8'd0;
      access_pending  <= 1'b0;
      access_barrier  <= 4'd0;
      access_finish   <= 1'b0;
      access_done_reg <= 1'b0;
    end else begin
      access_finish   <= access_single;
      access_done_reg <= access_finish | (walk_last & walk_for_access);

      if (access_start) begin
        access_pending <= 1'b1;
        access_barrier <= queue_next;
      end else begin
        if (queue_pop)
          access_barrier <= {1'b0, access_barrier[3:1]};
        if (access_single | (walk_last & walk_for_access))
          access_pending <= 1'b0;
      end

      if (access_walk) begin
        walk_active     <= 1'b1;
        walk_for_access <= 1'b1;
        walk_address    <= 8'd0;
      end else if (walk_active) begin
        walk_address <= walk_address + 8'd1;
        if (walk_last)
          walk_active <= 1'b0;
      end
    end

    if (access_start) begin
      access_kind   <= access_op;
      access_target <= access_address;
    end
  end

  assign update_credit = credit_reg;
  assign access_done   = access_done_reg;
  assign access_data   = add_data;
  assign overflow      = overflow_reg;
  assign clear_busy    = walk_active & ~walk_for_access;
  assign busy          = |queue_valid | issue_valid | add_valid | credit_reg | overflow_reg | walk_active | access_finish;

`ifndef SYNTHESIS
  // count checks
  //
  // Every count that the pipeline takes, by a read, a join or a forward, is owed to its counter
  // until the next update write of that counter, which must hold the value last written plus all
  // counts owed (saturated). Every count taken at the port must be written by the time the queue and
  // the pipeline are empty.
  reg [31:0]  last_written [0:255];
  reg [31:0]  owed [0:255];
  reg [255:0] known;
  reg [31:0]  arrived_total;
  reg [31:0]  written_total;
  reg [32:0]  expected_sum;
  reg         checking;
  integer     index;

  initial checking = 1'b0;

  always @(posedge clk) begin
    if (checking & ~rst_local) begin
      if (add_valid & known[add_address]) begin
        expected_sum = {1'b0, last_written[add_address]} + {1'b0, owed[add_address]};
        assert (add_value == (expected_sum[32] ? 32'hFFFF_FFFF : expected_sum[31:0]))
          else $error("histogram counter %0d written as %0d, expected %0d plus %0d owed", add_address, add_value,
                      last_written[add_address], owed[add_address]);
      end

      if ((queue_valid == 4'd0) & ~issue_valid & ~add_valid)
        assert (arrived_total == written_total)
          else $error("histogram bank took %0d counts and wrote %0d", arrived_total, written_total);
    end

    if (rst_local) begin
      checking      <= 1'b1;
      known         <= 256'd0;
      arrived_total <= 32'd0;
      written_total <= 32'd0;
      for (index = 0; index < 256; index = index + 1)
        owed[index] <= 32'd0;
    end else begin
      if (sram_enable & sram_write & ~scan_en) begin
        last_written[sram_address] <= sram_data;
        known[sram_address]        <= 1'b1;
      end

      if (add_valid)
        owed[add_address] <= 32'd0;
      if (take)
        owed[candidate_address] <= (add_valid & (add_address == candidate_address) ? 32'd0 : owed[candidate_address])
                                 + {26'd0, candidate_count};

      if (update_valid)
        arrived_total <= arrived_total + {26'd0, update_count};
      if (add_valid)
        written_total <= written_total + {25'd0, add_total};
    end
  end
`endif

endmodule
