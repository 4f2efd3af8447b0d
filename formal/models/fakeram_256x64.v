module fakeram_256x64 (
  output wire [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  // read data is left undriven, so every read returns a free word, bad parity included
  wire [63:0] free_data;

  assign rd_out = free_data;

endmodule
