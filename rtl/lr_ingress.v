module lr_ingress #(
  parameter NUM_BANKS = 32,
  parameter ROWS      = 4,
  parameter NUM_PAIRS = 4
) (
  input  wire                 clk,
  input  wire                 field_clk,
  input  wire                 rst,
  input  wire                 reset_now,

  input  wire                 sample_valid,
  input  wire [29:0]          sample_page,
  input  wire                 sample_write,
  output wire                 sample_ready,

  input  wire                 stop,
  input  wire                 block,
  input  wire [767:0]         budgets,

  output wire                 accept,
  output wire                 capture_valid,
  output wire [NUM_PAIRS-1:0] capture_pairs,

  output wire                 map_valid,
  output wire [5:0]           map_bank,
  output wire [7:0]           map_word,
  output wire                 map_entry,
  output wire [15:0]          map_tag,
  output wire [11:0]          map_budget,
  output wire                 map_write,

  output wire [31:0]          accepted_count,
  output wire [31:0]          untracked_count
);

  // banks in the map, at least 32 so that every slot has a bank
  localparam ROTATE    = (NUM_BANKS > 32);
  localparam MAP_BANKS = ROTATE ? NUM_BANKS : 32;

  reg        rst_q;
  reg        ready_q;
  reg        capture_valid_q;
  reg [29:0] capture_page;
  reg        capture_write;

  always @(posedge clk) begin
    rst_q <= rst;
  end

  // lane capture, free running
  wire accepted = sample_valid & ready_q;

  always @(posedge clk) begin
    // the raw reset drops ready at the first edge that samples it, ahead of the reset tree
    if (rst_q | reset_now) begin
      ready_q         <= 1'b0;
      capture_valid_q <= 1'b0;
    end else begin
      ready_q         <= ~(stop | block);
      capture_valid_q <= accepted;
    end
  end

  always @(posedge clk) begin
    if (accepted) begin
      capture_page  <= sample_page;
      capture_write <= sample_write;
    end
  end

  // page map
  wire [15:0] tag    = capture_page[29:14];
  wire [5:0]  region = tag[15:10];
  wire [13:0] fold   = tag[13:0] ^ {tag[5:0], tag[15:8]};
  wire [13:0] slot   = capture_page[13:0] ^ fold;

  wire [31:0] rotation;
  generate
    if (ROTATE) begin : g_rotate
      wire [31:0] region_wide = {26'd0, region};
      assign rotation = (region_wide >= MAP_BANKS) ? region_wide - MAP_BANKS : region_wide;
    end else begin : g_no_rotate
      assign rotation = 32'd0;
    end
  endgenerate

  wire [31:0] bank_sum = {27'd0, slot[13:9]} + rotation;
  wire [31:0] bank     = (bank_sum >= MAP_BANKS) ? bank_sum - MAP_BANKS : bank_sum;
  wire        tracked  = (bank < NUM_BANKS);

  wire [11:0] budget = budgets[region * 12 +: 12];

  // pair of the captured sample for the gate look-ahead
  genvar p;
  generate
    for (p = 0; p < NUM_PAIRS; p = p + 1) begin : g_pair
      localparam [5:0] PAIR_BANKS = 2 * ROWS;
      localparam [5:0] PAIR       = p;

      assign capture_pairs[p] = capture_valid_q & tracked & (bank[5:0] / PAIR_BANKS == PAIR);
    end
  endgenerate

  // map record, edge 1
  reg        map_valid_q;
  reg [5:0]  map_bank_q;
  reg [7:0]  map_word_q;
  reg        map_entry_q;
  reg [15:0] map_tag_q;
  reg [11:0] map_budget_q;
  reg        map_write_q;
  reg [31:0] accepted_q;
  reg [31:0] untracked_q;

  always @(posedge field_clk) begin
    if (rst_q) begin
      map_valid_q <= 1'b0;
      accepted_q  <= 32'd0;
      untracked_q <= 32'd0;
    end else begin
      map_valid_q <= capture_valid_q & tracked;
      if (capture_valid_q) begin
        accepted_q <= accepted_q + 32'd1;
      end
      if (capture_valid_q & ~tracked) begin
        untracked_q <= untracked_q + 32'd1;
      end
    end
  end

  always @(posedge field_clk) begin
    if (capture_valid_q) begin
      map_bank_q   <= bank[5:0];
      map_word_q   <= slot[8:1];
      map_entry_q  <= slot[0];
      map_tag_q    <= tag;
      map_budget_q <= budget;
      map_write_q  <= capture_write;
    end
  end

  assign sample_ready    = ready_q;
  assign accept          = accepted;
  assign capture_valid   = capture_valid_q;
  assign map_valid       = map_valid_q;
  assign map_bank        = map_bank_q;
  assign map_word        = map_word_q;
  assign map_entry       = map_entry_q;
  assign map_tag         = map_tag_q;
  assign map_budget      = map_budget_q;
  assign map_write       = map_write_q;
  assign accepted_count  = accepted_q;
  assign untracked_count = untracked_q;

endmodule
