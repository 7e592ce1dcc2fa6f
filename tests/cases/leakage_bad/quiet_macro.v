module lane_case (clk,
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
 wire q_n;

 BUFx2_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clk_buf));
 DFFHQNx1_ASAP7_75t_R flop (.CLK(clk_buf),
    .D(d),
    .QN(q_n));
 INVx1_ASAP7_75t_R output_inverter (.A(q_n),
    .Y(q));
 quiet_macro monitor (.CLK(clk_buf),
    .A(en),
    .Y(rdata));
endmodule
