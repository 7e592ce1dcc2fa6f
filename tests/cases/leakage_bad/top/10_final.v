module top_case (clk,
    d,
    en,
    q,
    rdata);
 input clk;
 input d;
 input en;
 output q;
 output rdata;

 wire clk_buf;
 wire q0;
 wire q1;
 wire rdata0;
 wire rdata1;

 BUFx4_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clk_buf));
 lane_case \g_lane[0].u_lane  (.clk(clk_buf),
    .d(d),
    .en(en),
    .q(q0),
    .rdata(rdata0));
 lane_case \g_lane[1].u_lane  (.clk(clk_buf),
    .d(q0),
    .en(en),
    .q(q1),
    .rdata(rdata1));
 DFFHQNx1_ASAP7_75t_R flop (.CLK(clk_buf),
    .D(q1),
    .QN(q));
 AND2x2_ASAP7_75t_R read_gate (.A(rdata0),
    .B(rdata1),
    .Y(rdata));
endmodule
