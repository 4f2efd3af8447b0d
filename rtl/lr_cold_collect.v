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
endmodule
