module lr_ingress #(
  parameter NUM_BANKS = 32,
  parameter NUM_PAIRS = 4
) (
  input  wire                 clk,
  input  wire                 field_clk,
  input  wire                 rst,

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
endmodule
