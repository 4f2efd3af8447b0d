module lr_timebase (
  input  wire        clk,
  input  wire        rst,
  input  wire [4:0]  shift,
  output wire [12:0] now,
  output wire        tick,
  output wire        epoch_start
);

  localparam MAX_SHIFT = 19;

  reg        rst_q;
  reg [18:0] prescaler;
  reg [12:0] time_now;
  reg        tick_q;
  reg        epoch_start_q;

  always @(posedge clk) begin
    rst_q <= rst;
  end

  // low shift bits of the prescaler that must all be one
  reg [18:0] shift_mask;
  integer i;
  always @* begin
    for (i = 0; i < MAX_SHIFT; i = i + 1) begin
      shift_mask[i] = (i < shift);
    end
  end

  wire advance = &(prescaler | ~shift_mask);

  always @(posedge clk) begin
    if (rst_q) begin
      prescaler     <= 19'd0;
      time_now      <= 13'd0;
      tick_q        <= 1'b0;
      epoch_start_q <= 1'b0;
    end else begin
      prescaler     <= prescaler + 19'd1;
      tick_q        <= advance;
      epoch_start_q <= advance & (&time_now[10:0]);
      if (advance) begin
        time_now <= time_now + 13'd1;
      end
    end
  end

  assign now         = time_now;
  assign tick        = tick_q;
  assign epoch_start = epoch_start_q;

endmodule
