module lr_clock_control #(
  parameter NUM_BANKS   = 32,
  parameter NUM_COLUMNS = 8,
  parameter NUM_PAIRS   = 4
) (
  input  wire                   clk,
  input  wire                   core_rst_n,
  input  wire                   scan_en,

  output wire                   rst_core,
  output wire                   field_clk,
  output wire [NUM_PAIRS-1:0]   pair_clk,
  output wire                   hist_clk,
  output wire                   cold_clk,
  output wire                   config_clk,

  input  wire [1:0]             lane_accept,
  input  wire [1:0]             capture_valid,
  input  wire [NUM_PAIRS-1:0]   capture_pairs0,
  input  wire [NUM_PAIRS-1:0]   capture_pairs1,
  input  wire [1:0]             map_valid,
  input  wire [5:0]             map0_bank,
  input  wire [5:0]             map1_bank,
  input  wire [NUM_COLUMNS-1:0] column_valid,
  input  wire [NUM_BANKS-1:0]   bank_enable,
  input  wire [NUM_BANKS-1:0]   bank_busy,
  input  wire                   sweep_active,

  input  wire                   hist_busy,
  input  wire                   cold_busy,
  input  wire                   config_busy
);
endmodule
