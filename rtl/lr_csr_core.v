module lr_csr_core #(
  parameter NUM_BANKS = 32
) (
  input  wire                 clk,
  input  wire                 free_clk,
  input  wire                 rst,

  input  wire                 cfg_req,
  input  wire [15:0]          cfg_addr,
  input  wire                 cfg_write,
  input  wire [31:0]          cfg_wdata,
  output wire                 cfg_ack,
  output wire [31:0]          cfg_rdata,
  output wire                 cfg_error,
  input  wire                 fab_reset,

  output wire                 request_seen,
  output wire                 busy,

  output wire [767:0]         budgets,
  output wire [4:0]           shift,
  output wire [11:0]          idle_threshold,
  output wire                 sweep_enable,
  output wire                 freeze,
  output wire                 force_pass,
  output wire                 init_request,
  output wire                 shift_pending,

  input  wire                 init_busy,
  input  wire                 catchup_busy,
  input  wire [1:0]           skip_count,
  input  wire                 drained,
  input  wire [12:0]          now,
  input  wire [7:0]           hist_overflow,
  input  wire [NUM_BANKS-1:0] parity_error,
  input  wire [31:0]          accepted_count0,
  input  wire [31:0]          accepted_count1,
  input  wire [31:0]          untracked_count0,
  input  wire [31:0]          untracked_count1,
  input  wire [31:0]          deferred_count,
  input  wire [31:0]          cold_count,

  output wire [7:0]           access_valid,
  output wire [1:0]           access_op,
  output wire [7:0]           access_address,
  input  wire [7:0]           access_done,
  input  wire [255:0]         access_data
);
endmodule
