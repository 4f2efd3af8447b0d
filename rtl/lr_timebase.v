module lr_timebase (
  input  wire        clk,
  input  wire        rst,
  input  wire [4:0]  shift,
  output wire [12:0] now,
  output wire        tick,
  output wire        epoch_start
);
endmodule
