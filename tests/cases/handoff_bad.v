module small_block (clk,
    lane_valid,
    lane_data,
    lane_ready);
 input clk;
 input lane_valid;
 input [1:0] lane_data;
 output lane_ready;

 DFFHQNx1_ASAP7_75t_L ready_q (.CLK(clk),
    .D(lane_valid),
    .QN(lane_ready));
endmodule
