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
endmodule
