module lr_timebase (
  input  wire        clk,
  input  wire        rst,
  input  wire [4:0]  shift,
  output wire [12:0] now,
  output wire [12:0] now_next,
  output wire        tick,
  output wire        epoch_start
);

  localparam MAX_SHIFT = 19;

  reg        rst_q;
  reg [18:0] prescaler;
  reg        advance;
  reg [12:0] time_now;
  reg [12:0] time_plus;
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

  // The advance is decided a cycle ahead and time_now + 1 is held in a register, so that the
  // next time that every bank registers leaves through one mux. A new shift therefore takes
  // effect one cycle after it is written.
  wire [18:0] prescaler_next = rst_q ? 19'd0 : prescaler + 19'd1;
  wire [12:0] time_next      = rst_q ? 13'd0 : advance ? time_plus : time_now;

  always @(posedge clk) begin
    prescaler <= prescaler_next;
    advance   <= &(prescaler_next | ~shift_mask);
    time_now  <= time_next;
    time_plus <= rst_q ? 13'd1 : advance ? time_plus + 13'd1 : time_plus;
  end

  always @(posedge clk) begin
    if (rst_q) begin
      tick_q        <= 1'b0;
      epoch_start_q <= 1'b0;
    end else begin
      tick_q        <= advance;
      epoch_start_q <= advance & (&time_now[10:0]);
    end
  end

  assign now         = time_now;
  assign now_next    = time_next;
  assign tick        = tick_q;
  assign epoch_start = epoch_start_q;

endmodule
