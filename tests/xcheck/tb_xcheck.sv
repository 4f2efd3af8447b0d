`timescale 1ns/1ps

module tb_xcheck;

  reg core_clk = 1'b0;
  reg fab_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg ahb_hresetn = 1'b0;

  always #0.4345 core_clk = ~core_clk;
  always #1.0 fab_clk = ~fab_clk;

  wire        sample0_ready;
  wire        sample1_ready;
  wire        cold_valid;
  wire [29:0] cold_page;
  wire [5:0]  cold_region;
  wire        cold_cause;
  wire        cold_write;
  wire [1:0]  cold_epoch;
  wire        ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire        ahb_hresp;
  wire [15:0] scan_out;

  limestone_rip dut (
    .core_clk     (core_clk),
    .fab_clk      (fab_clk),
    .core_rst_n   (core_rst_n),
    .ahb_hresetn  (ahb_hresetn),
    .sample0_valid(1'b0),
    .sample0_ready(sample0_ready),
    .sample0_page (30'd0),
    .sample0_write(1'b0),
    .sample1_valid(1'b0),
    .sample1_ready(sample1_ready),
    .sample1_page (30'd0),
    .sample1_write(1'b0),
    .cold_valid   (cold_valid),
    .cold_ready   (1'b1),
    .cold_page    (cold_page),
    .cold_region  (cold_region),
    .cold_cause   (cold_cause),
    .cold_write   (cold_write),
    .cold_epoch   (cold_epoch),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (16'd0),
    .ahb_htrans   (2'd0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'd2),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'd0),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  wire [4:0] controls = {sample0_ready, sample1_ready, cold_valid, ahb_hreadyout, ahb_hresp};
  integer unknown = 0;
  integer cycle;

  // both resets at their specified minimum lengths, then 600 cycles of the init walk and idle
  initial begin
    // +no_core_reset leaves the core unreset, a bad input on which the check must fail
    if ($test$plusargs("no_core_reset")) core_rst_n = 1'b1;
    repeat (24) @(posedge core_clk);
    core_rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    repeat (4) @(posedge core_clk);
    for (cycle = 0; cycle < 600; cycle = cycle + 1) begin
      @(negedge core_clk);
      if ($isunknown(controls)) begin
        unknown = unknown + 1;
        if (unknown <= 5) $display("unknown control output %b at core cycle %0d after reset", controls, cycle);
      end
    end
    if (unknown == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
