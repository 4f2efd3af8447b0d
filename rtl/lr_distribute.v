module lr_distribute #(
  parameter NUM_BANKS   = 32,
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
endmodule
