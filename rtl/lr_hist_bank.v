module lr_hist_bank (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        update_valid,
  input  wire [7:0]  update_address,
  input  wire [5:0]  update_count,
  output wire        update_credit,

  input  wire        access_valid,
  input  wire [1:0]  access_op,
  input  wire [7:0]  access_address,
  output wire        access_done,
  output wire [31:0] access_data,

  output wire        overflow,
  output wire        busy,
  output wire        clear_busy
);
endmodule
