module lr_hist_xbar #(
  parameter NUM_BANKS = 32
) (
  input  wire                    clk,
  input  wire                    rst,

  input  wire [NUM_BANKS-1:0]    result_valid,
  input  wire [NUM_BANKS*11-1:0] result_counter,
  output wire [NUM_BANKS-1:0]    result_credit,

  output wire [7:0]              update_valid,
  output wire [63:0]             update_address,
  output wire [47:0]             update_count,
  input  wire [7:0]              update_credit,

  output wire                    busy
);

  localparam [2:0] HIST_CREDITS = 3'd4;

  genvar b;
  genvar h;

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

  function [7:0] decode_bank;
    input [2:0] index;
    begin
      decode_bank = 8'd1 << index;
    end
  endfunction

  // the count is summed after the merge register and reaches the
  // histogram bank late in the cycle, so the bank registers it at once
  function [5:0] count_ones;
    input [NUM_BANKS-1:0] value;
    reg [63:0] padded;
    reg [47:0] sum_by_4;
    reg [31:0] sum_by_8;
    reg [19:0] sum_by_16;
    reg [11:0] sum_by_32;
    reg [6:0]  total;
    integer i;
    begin
      padded = 64'd0;
      padded[NUM_BANKS-1:0] = value;
      for (i = 0; i < 16; i = i + 1)
        sum_by_4[i*3 +: 3] = {2'b00, padded[i*4]} + {2'b00, padded[i*4+1]} + {2'b00, padded[i*4+2]} + {2'b00, padded[i*4+3]};
      for (i = 0; i < 8; i = i + 1)
        sum_by_8[i*4 +: 4] = {1'b0, sum_by_4[i*6 +: 3]} + {1'b0, sum_by_4[i*6+3 +: 3]};
      for (i = 0; i < 4; i = i + 1)
        sum_by_16[i*5 +: 5] = {1'b0, sum_by_8[i*8 +: 4]} + {1'b0, sum_by_8[i*8+4 +: 4]};
      for (i = 0; i < 2; i = i + 1)
        sum_by_32[i*6 +: 6] = {1'b0, sum_by_16[i*10 +: 5]} + {1'b0, sum_by_16[i*10+5 +: 5]};
      total = {1'b0, sum_by_32[5:0]} + {1'b0, sum_by_32[11:6]};
      count_ones = total[5:0];
    end
  endfunction

  // input buffers, two entries per bank
  reg [NUM_BANKS-1:0]    head_valid;
  reg [NUM_BANKS*8-1:0]  head_select;
  reg [NUM_BANKS*11-1:0] head_counter;
  reg [NUM_BANKS-1:0]    tail_valid;
  reg [NUM_BANKS*11-1:0] tail_counter;
  reg [NUM_BANKS-1:0]    credit_reg;
  reg [NUM_BANKS*3-1:0]  merged_bank;

  // per histogram bank pick
  wire [7:0]           send;
  wire [63:0]          picked;
  wire [NUM_BANKS-1:0] pop;

  reg [7:0]  update_valid_reg;
  reg [63:0] update_address_reg;
  reg [23:0] credit_count;

  generate
    for (h = 0; h < 8; h = h + 1) begin : g_pick
      wire [NUM_BANKS-1:0] request;
      wire [NUM_BANKS-1:0] masked;
      wire [NUM_BANKS-1:0] covered;
      wire [NUM_BANKS-1:0] grant;
      wire [NUM_BANKS-1:0] merged;
      wire                 credit_held = credit_count[h*3 +: 3] != 3'd0;
      reg  [NUM_BANKS-1:0] priority_mask;
      reg  [7:0]           picked_address;
      integer i;

      for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_request
        assign request[b] = head_select[b*8 + h] & credit_held;
        assign merged[b]  = credit_reg[b] & (merged_bank[b*3 +: 3] == h);
      end

      // round robin, from the bank after the last grant
      assign masked  = request & priority_mask;
      assign covered = |masked ? prefix_or(masked) : prefix_or(request);
      assign grant   = covered & ~(covered << 1);

      always @* begin
        picked_address = 8'd0;
        for (i = 0; i < NUM_BANKS; i = i + 1)
          picked_address = picked_address | ({8{grant[i]}} & {head_counter[i*11+8 +: 3], head_counter[i*11 +: 5]});
      end

      assign send[h]          = |request;
      assign picked[h*8 +: 8] = picked_address;

      always @(posedge clk) begin
        if (rst_local) begin
          priority_mask          <= {NUM_BANKS{1'b0}};
          update_valid_reg[h]    <= 1'b0;
          credit_count[h*3 +: 3] <= HIST_CREDITS;
        end else begin
          if (send[h])
            priority_mask <= covered << 1;
          update_valid_reg[h]    <= send[h];
          credit_count[h*3 +: 3] <= credit_count[h*3 +: 3] - {2'b00, send[h]} + {2'b00, update_credit[h]};
        end
        update_address_reg[h*8 +: 8] <= picked_address;
      end

      assign update_count[h*6 +: 6] = count_ones(merged);
    end
  endgenerate

  // merge and buffer update per source bank
  generate
    for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_source
      wire [7:0]  select      = head_select[b*8 +: 8];
      wire [7:0]  address     = {head_counter[b*11+8 +: 3], head_counter[b*11 +: 5]};
      wire [10:0] incoming    = result_counter[b*11 +: 11];
      wire        arriving    = result_valid[b] & ~rst_local;
      wire        hold_head   = head_valid[b] & ~pop[b];
      wire        hold_tail   = tail_valid[b] & ~pop[b];
      wire [10:0] head_source = hold_head ? head_counter[b*11 +: 11] : tail_valid[b] ? tail_counter[b*11 +: 11] : incoming;
      reg  [7:0]  target;
      integer j;

      always @* begin
        target = 8'd0;
        for (j = 0; j < 8; j = j + 1)
          target = target | ({8{select[j]}} & picked[j*8 +: 8]);
      end

      assign pop[b] = |(select & send) & (address == target);

      always @(posedge clk) begin
        if (rst_local) begin
          head_valid[b]         <= 1'b0;
          head_select[b*8 +: 8] <= 8'd0;
          tail_valid[b]         <= 1'b0;
          credit_reg[b]         <= 1'b0;
        end else begin
          credit_reg[b] <= pop[b];
          if (!hold_head) begin
            head_valid[b]         <= tail_valid[b] | arriving;
            head_select[b*8 +: 8] <= tail_valid[b] ? decode_bank(tail_counter[b*11+5 +: 3]) :
                                     arriving      ? decode_bank(incoming[7:5]) : 8'd0;
            tail_valid[b]         <= tail_valid[b] & arriving;
          end else if (!tail_valid[b]) begin
            tail_valid[b] <= arriving;
          end
        end

        head_counter[b*11 +: 11] <= head_source;
        if (!hold_tail)
          tail_counter[b*11 +: 11] <= incoming;
        merged_bank[b*3 +: 3] <= head_counter[b*11+5 +: 3];
      end
    end
  endgenerate

  assign result_credit  = credit_reg;
  assign update_valid   = update_valid_reg;
  assign update_address = update_address_reg;
  assign busy           = |head_valid | |update_valid_reg | |credit_reg | (credit_count != {8{HIST_CREDITS}});

`ifndef SYNTHESIS
  // count check
  //
  // Each result leaves in the count of exactly one update, so the results taken and the counts sent
  // agree whenever the buffers are empty and no update is on its way.
  reg [31:0] results_total;
  reg [31:0] sent_total;
  reg [31:0] results_now;
  reg [31:0] sent_now;
  reg        checking;
  integer    index;

  initial checking = 1'b0;

  always @(posedge clk) begin
    if (checking & ~rst_local & ~|head_valid & ~|tail_valid & ~|update_valid_reg)
      assert (results_total == sent_total)
        else $error("crossbar took %0d results and sent %0d counts", results_total, sent_total);

    results_now = 32'd0;
    for (index = 0; index < NUM_BANKS; index = index + 1)
      results_now = results_now + {31'd0, result_valid[index]};
    sent_now = 32'd0;
    for (index = 0; index < 8; index = index + 1)
      if (update_valid_reg[index])
        sent_now = sent_now + {26'd0, update_count[index*6 +: 6]};

    if (rst_local) begin
      checking      <= 1'b1;
      results_total <= 32'd0;
      sent_total    <= 32'd0;
    end else begin
      results_total <= results_total + results_now;
      sent_total    <= sent_total + sent_now;
    end
  end
`endif

endmodule
