module lr_ahb_slave (
  input  wire        clk,
  input  wire        hresetn,

  input  wire        hsel,
  input  wire [15:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [2:0]  hburst,
  input  wire [3:0]  hprot,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire        hreadyout,
  output wire [31:0] hrdata,
  output wire        hresp,

  output wire        cfg_req,
  output wire [15:0] cfg_addr,
  output wire        cfg_write,
  output wire [31:0] cfg_wdata,
  input  wire        cfg_ack,
  input  wire [31:0] cfg_rdata,
  input  wire        cfg_error,

  output wire        fab_reset,
  input  wire        core_reset
);
endmodule
