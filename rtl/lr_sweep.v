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
endmodule
