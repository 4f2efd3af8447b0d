module lr_cold_queue (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        push_valid,
  input  wire [33:0] push_data,
  output wire        push_ready,

  output wire        cold_valid,
  input  wire        cold_ready,
  output wire [29:0] cold_page,
  output wire [5:0]  cold_region,
  output wire        cold_cause,
  output wire        cold_write,
  output wire [1:0]  cold_epoch,

  output wire        busy
);
endmodule
