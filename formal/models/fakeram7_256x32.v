module fakeram7_256x32 (
  output wire [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  // One word at a free address that never changes is stored. A read of any other word, or output
  // after a cycle without a read, is left undriven, which the proofs take as a new free value in
  // every cycle.
  reg  [7:0]  watch_address;
  reg  [31:0] watch_word;
  reg  [31:0] read_value;
  reg         read_watch;
  wire [31:0] free_data;

  always @(posedge clk) begin
    watch_address <= watch_address;
    if (ce_in && we_in && addr_in == watch_address)
      watch_word <= wd_in;
    read_watch <= ce_in && !we_in && addr_in == watch_address;
    read_value <= watch_word;
  end

  assign rd_out = read_watch ? read_value : free_data;

endmodule
