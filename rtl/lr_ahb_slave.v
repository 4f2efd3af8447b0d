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

  localparam [31:0] ID_VALUE = 32'h4C520100;

  localparam [1:0] STATE_IDLE  = 2'd0;
  localparam [1:0] STATE_START = 2'd1;
  localparam [1:0] STATE_WAIT  = 2'd2;
  localparam [1:0] STATE_ERROR = 2'd3;

  reg        reset_q;
  reg [1:0]  state;
  reg        hreadyout_q;
  reg        hresp_q;
  reg [31:0] hrdata_q;
  reg        request_q;
  reg [15:0] address_q;
  reg        write_q;
  reg [31:0] wdata_q;

  wire       ack_sync;
  wire       core_reset_sync;

  // reset and synchronizers
  always @(posedge clk) begin
    reset_q <= ~hresetn;
  end

  lr_sync u_ack_sync (
    .clk(clk),
    .d  (cfg_ack),
    .q  (ack_sync)
  );

  lr_sync u_core_reset_sync (
    .clk(clk),
    .d  (core_reset),
    .q  (core_reset_sync)
  );

  // address phase
  wire transfer    = hsel & hready & htrans[1];
  wire bad_format  = (hsize != 3'b010) | (haddr[1:0] != 2'b00);
  wire id_access   = (haddr == 16'h0000);
  wire local_error = bad_format | (id_access & hwrite);

  // The port level ends the reset at the first edge that samples it high, so
  // that a transfer in the first cycle after the reset is taken.
  wire reset_active = reset_q & ~hresetn;

  // transfer control
  always @(posedge clk) begin
    if (reset_active) begin
      state       <= STATE_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
      hrdata_q    <= 32'd0;
      request_q   <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b0;
          if (transfer) begin
            if (local_error) begin
              hreadyout_q <= 1'b0;
              hresp_q     <= 1'b1;
              state       <= STATE_ERROR;
            end else if (id_access) begin
              hrdata_q <= ID_VALUE;
            end else begin
              hreadyout_q <= 1'b0;
              state       <= STATE_START;
            end
          end
        end

        // the previous handshake must be complete before req rises again
        STATE_START: begin
          if (core_reset_sync) begin
            hresp_q <= 1'b1;
            state   <= STATE_ERROR;
          end else if (~ack_sync) begin
            request_q <= 1'b1;
            state     <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (core_reset_sync) begin
            request_q <= 1'b0;
            hresp_q   <= 1'b1;
            state     <= STATE_ERROR;
          end else if (ack_sync) begin
            request_q <= 1'b0;
            if (cfg_error) begin
              hresp_q <= 1'b1;
              state   <= STATE_ERROR;
            end else begin
              hrdata_q    <= cfg_rdata;
              hreadyout_q <= 1'b1;
              state       <= STATE_IDLE;
            end
          end
        end

        default: begin
          hreadyout_q <= 1'b1;
          state       <= STATE_IDLE;
        end
      endcase
    end
  end

  // request fields, held while req is high
  always @(posedge clk) begin
    if (state == STATE_IDLE && transfer) begin
      address_q <= haddr;
      write_q   <= hwrite;
    end
    if (state == STATE_START) begin
      wdata_q <= hwdata;
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp     = hresp_q;
  assign hrdata    = hrdata_q;

  assign cfg_req   = request_q;
  assign cfg_addr  = address_q;
  assign cfg_write = write_q;
  assign cfg_wdata = wdata_q;

  assign fab_reset = reset_q;

endmodule
