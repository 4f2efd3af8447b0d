module lr_distribute #(
  parameter NUM_BANKS   = 32,
  parameter ROWS        = 4,
  parameter NUM_COLUMNS = 8,
  parameter NUM_PAIRS   = 4
) (
  input  wire [NUM_PAIRS-1:0]      pair_clk,
  input  wire                      rst,

  input  wire                      map0_valid,
  input  wire [5:0]                map0_bank,
  input  wire [7:0]                map0_word,
  input  wire                      map0_entry,
  input  wire [15:0]               map0_tag,
  input  wire [11:0]               map0_budget,
  input  wire                      map0_write,
  input  wire                      map1_valid,
  input  wire [5:0]                map1_bank,
  input  wire [7:0]                map1_word,
  input  wire                      map1_entry,
  input  wire [15:0]               map1_tag,
  input  wire [11:0]               map1_budget,
  input  wire                      map1_write,

  output wire [NUM_COLUMNS-1:0]    column0_valid,
  output wire [NUM_COLUMNS*6-1:0]  column0_bank,
  output wire [NUM_COLUMNS*8-1:0]  column0_word,
  output wire [NUM_COLUMNS-1:0]    column0_entry,
  output wire [NUM_COLUMNS*16-1:0] column0_tag,
  output wire [NUM_COLUMNS*12-1:0] column0_budget,
  output wire [NUM_COLUMNS-1:0]    column0_write,
  output wire [NUM_COLUMNS-1:0]    column1_valid,
  output wire [NUM_COLUMNS*6-1:0]  column1_bank,
  output wire [NUM_COLUMNS*8-1:0]  column1_word,
  output wire [NUM_COLUMNS-1:0]    column1_entry,
  output wire [NUM_COLUMNS*16-1:0] column1_tag,
  output wire [NUM_COLUMNS*12-1:0] column1_budget,
  output wire [NUM_COLUMNS-1:0]    column1_write,

  input  wire [NUM_BANKS-1:0]      queue_high,
  output wire                      stop
);

  // one reset register per pair clock
  reg [NUM_PAIRS-1:0] rst_q;

  genvar p;
  generate
    for (p = 0; p < NUM_PAIRS; p = p + 1) begin : g_reset
      always @(posedge pair_clk[p]) begin
        rst_q[p] <= rst;
      end
    end
  endgenerate

  // column request registers
  genvar c;
  generate
    for (c = 0; c < NUM_COLUMNS; c = c + 1) begin : g_column
      localparam PAIR = c / 2;

      localparam [5:0] COLUMN_BANKS = ROWS;
      localparam [5:0] COLUMN       = c;

      wire hit0 = map0_valid & (map0_bank / COLUMN_BANKS == COLUMN);
      wire hit1 = map1_valid & (map1_bank / COLUMN_BANKS == COLUMN);

      reg        valid0_q;
      reg [5:0]  bank0_q;
      reg [7:0]  word0_q;
      reg        entry0_q;
      reg [15:0] tag0_q;
      reg [11:0] budget0_q;
      reg        write0_q;
      reg        valid1_q;
      reg [5:0]  bank1_q;
      reg [7:0]  word1_q;
      reg        entry1_q;
      reg [15:0] tag1_q;
      reg [11:0] budget1_q;
      reg        write1_q;

      always @(posedge pair_clk[PAIR]) begin
        if (rst_q[PAIR]) begin
          valid0_q <= 1'b0;
          valid1_q <= 1'b0;
        end else begin
          valid0_q <= hit0;
          valid1_q <= hit1;
        end
      end

      always @(posedge pair_clk[PAIR]) begin
        if (hit0) begin
          bank0_q   <= map0_bank;
          word0_q   <= map0_word;
          entry0_q  <= map0_entry;
          tag0_q    <= map0_tag;
          budget0_q <= map0_budget;
          write0_q  <= map0_write;
        end
        if (hit1) begin
          bank1_q   <= map1_bank;
          word1_q   <= map1_word;
          entry1_q  <= map1_entry;
          tag1_q    <= map1_tag;
          budget1_q <= map1_budget;
          write1_q  <= map1_write;
        end
      end

      assign column0_valid[c]           = valid0_q;
      assign column0_bank[c*6 +: 6]     = bank0_q;
      assign column0_word[c*8 +: 8]     = word0_q;
      assign column0_entry[c]           = entry0_q;
      assign column0_tag[c*16 +: 16]    = tag0_q;
      assign column0_budget[c*12 +: 12] = budget0_q;
      assign column0_write[c]           = write0_q;
      assign column1_valid[c]           = valid1_q;
      assign column1_bank[c*6 +: 6]     = bank1_q;
      assign column1_word[c*8 +: 8]     = word1_q;
      assign column1_entry[c]           = entry1_q;
      assign column1_tag[c*16 +: 16]    = tag1_q;
      assign column1_budget[c*12 +: 12] = budget1_q;
      assign column1_write[c]           = write1_q;
    end
  endgenerate

  assign stop = |queue_high;

endmodule
