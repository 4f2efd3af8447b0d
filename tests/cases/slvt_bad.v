module limestone_rip (core_clk, fab_clk, sample0_valid, sample0_ready);
 input core_clk;
 input fab_clk;
 input sample0_valid;
 output sample0_ready;
 wire valid_q;
 wire valid_n;
 wire ready_n;

 DFFHQNx1_ASAP7_75t_L valid_reg (.CLK(core_clk), .D(sample0_valid), .QN(valid_q));
 INVx1_ASAP7_75t_SL valid_inv (.A(valid_q), .Y(valid_n));
 BUFx2_ASAP7_75t_SL valid_buf (.A(valid_n), .Y(ready_n));
 INVx2_ASAP7_75t_L ready_inv (.A(ready_n), .Y(sample0_ready));
 TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
