module lr_cold_collect #(
  parameter NUM_BANKS = 32
) (
  input  wire                    clk,
  input  wire                    rst,

  input  wire [NUM_BANKS-1:0]    report_valid,
  input  wire [NUM_BANKS*30-1:0] report_page,
  input  wire [NUM_BANKS-1:0]    report_cause,
  input  wire [NUM_BANKS-1:0]    report_write,
  input  wire [NUM_BANKS*2-1:0]  report_epoch,
  output wire [NUM_BANKS-1:0]    report_credit,
  input  wire [NUM_BANKS*2-1:0]  deferred,

  output wire                    push_valid,
  output wire [33:0]             push_data,
  input  wire                    push_ready,

  output wire [31:0]             deferred_count,
  output wire [31:0]             cold_count,
  output wire                    busy
);

  localparam GROUPS = (NUM_BANKS + 3) / 4;

  integer i;
  integer j;
  genvar b;
  genvar g;

  reg rst_local;

  always @(posedge clk) begin
    rst_local <= rst;
  end

  function [NUM_BANKS-1:0] prefix_or;
    input [NUM_BANKS-1:0] value;
    integer step;
    begin
      prefix_or = value;
      for (step = 1; step < NUM_BANKS; step = step * 2)
        prefix_or = prefix_or | (prefix_or << step);
    end
  endfunction

  // input registers, one report per bank
  reg [NUM_BANKS-1:0]    held_valid;
  reg [NUM_BANKS*34-1:0] held_record;
  reg [NUM_BANKS-1:0]    credit_reg;
  reg [NUM_BANKS-1:0]    priority_mask;

  reg                 grant_valid;
  reg [NUM_BANKS-1:0] grant_reg;

  reg        push_valid_reg;
  reg [33:0] push_record;
  reg [31:0] pushed_count;

  // The grant is registered and the record is muxed from its input register a cycle later. The
  // credit returns only when the record leaves, so that the bank cannot overwrite it earlier.
  wire                 load    = ~push_valid_reg | push_ready;
  wire                 advance = grant_valid & load;
  wire [NUM_BANKS-1:0] release_bank = {NUM_BANKS{advance}} & grant_reg;

  // round-robin pick into the grant register
  wire [NUM_BANKS-1:0] masked  = held_valid & priority_mask;
  wire [NUM_BANKS-1:0] covered = |masked ? prefix_or(masked) : prefix_or(held_valid);
  wire [NUM_BANKS-1:0] grant   = covered & ~(covered << 1);
  wire                 take    = (~grant_valid | load) & |held_valid;

  reg [33:0] picked_record;

  always @* begin
    picked_record = 34'd0;
    for (i = 0; i < NUM_BANKS; i = i + 1)
      picked_record = picked_record | ({34{grant_reg[i]}} & held_record[i*34 +: 34]);
  end

  generate
    for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_input
      always @(posedge clk) begin
        if (rst_local) begin
          held_valid[b] <= 1'b0;
          credit_reg[b] <= 1'b0;
        end else begin
          held_valid[b] <= (held_valid[b] & ~(take & grant[b])) | report_valid[b];
          credit_reg[b] <= release_bank[b];
        end

        if (report_valid[b])
          held_record[b*34 +: 34] <= {report_epoch[b*2 +: 2], report_write[b], report_cause[b], report_page[b*30 +: 30]};
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst_local) begin
      priority_mask  <= {NUM_BANKS{1'b0}};
      grant_valid    <= 1'b0;
      push_valid_reg <= 1'b0;
      pushed_count   <= 32'd0;
    end else begin
      if (take)
        priority_mask <= covered << 1;
      if (~grant_valid | load)
        grant_valid <= take;
      if (load)
        push_valid_reg <= grant_valid;
      if (push_valid_reg & push_ready)
        pushed_count <= pushed_count + 32'd1;
    end

    if (take)
      grant_reg <= grant;
    if (advance)
      push_record <= picked_record;
  end

  // deferral adder tree
  reg [GROUPS*4-1:0] group_sum;
  reg [6:0]          deferred_total;
  reg [31:0]         deferred_accumulator;
  reg [6:0]          total_next;
  reg [GROUPS*8-1:0] deferred_padded;

  wire [32:0] accumulated = {1'b0, deferred_accumulator} + {26'd0, deferred_total};

  always @* begin
    deferred_padded = {GROUPS*8{1'b0}};
    deferred_padded[NUM_BANKS*2-1:0] = deferred;
  end

  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : g_group
      wire [7:0] pairs = deferred_padded[g*8 +: 8];

      always @(posedge clk) begin
        if (rst_local)
          group_sum[g*4 +: 4] <= 4'd0;
        else
          group_sum[g*4 +: 4] <= ({2'b00, pairs[1:0]} + {2'b00, pairs[3:2]}) + ({2'b00, pairs[5:4]} + {2'b00, pairs[7:6]});
      end
    end
  endgenerate

  // groups summed in pairs
  reg [63:0] group_padded;
  reg [39:0] sum_pairs;
  reg [23:0] sum_quads;
  reg [13:0] sum_halves;

  always @* begin
    group_padded = 64'd0;
    group_padded[GROUPS*4-1:0] = group_sum;
    for (j = 0; j < 8; j = j + 1)
      sum_pairs[j*5 +: 5] = {1'b0, group_padded[j*8 +: 4]} + {1'b0, group_padded[j*8+4 +: 4]};
    for (j = 0; j < 4; j = j + 1)
      sum_quads[j*6 +: 6] = {1'b0, sum_pairs[j*10 +: 5]} + {1'b0, sum_pairs[j*10+5 +: 5]};
    for (j = 0; j < 2; j = j + 1)
      sum_halves[j*7 +: 7] = {1'b0, sum_quads[j*12 +: 6]} + {1'b0, sum_quads[j*12+6 +: 6]};
    total_next = sum_halves[6:0] + sum_halves[13:7];
  end

  always @(posedge clk) begin
    if (rst_local) begin
      deferred_total       <= 7'd0;
      deferred_accumulator <= 32'd0;
    end else begin
      deferred_total       <= total_next;
      deferred_accumulator <= accumulated[32] ? 32'hFFFF_FFFF : accumulated[31:0];
    end
  end

  assign report_credit  = credit_reg;
  assign push_valid     = push_valid_reg;
  assign push_data      = push_record;
  assign deferred_count = deferred_accumulator;
  assign cold_count     = pushed_count;
  assign busy           = |held_valid | grant_valid | push_valid_reg | |credit_reg | |group_sum | |deferred_total;

endmodule
