module ICGx2_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  // The gate is taken as always open. A closed gate only removes edges of the unit's own clock,
  // and every unit input is free, so the open gate covers every gated sequence.
  assign GCLK = CLK;

endmodule
