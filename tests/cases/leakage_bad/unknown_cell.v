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
 wire clk_gated;
 wire low;
 wire d_n;
 wire q_n;
 wire [45:0] sram_data;

 BUFx2_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clk_buf));
 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_buf),
    .ENA(en),
    .SE(low),
    .GCLK(clk_gated));
 NOSUCHx1_ASAP7_75t_R data_inverter (.A(d),
    .Y(d_n));
 DFFHQNx1_ASAP7_75t_R flop (.CLK(clk_gated),
    .D(d_n),
    .QN(q_n));
 NAND2xp5_ASAP7_75t_L output_gate (.A(q_n),
    .B(en),
    .Y(q));
 fakeregfile_32x46 \register_file[0]  (.rclk(clk_buf),
    .wclk(clk_buf),
    .ren_in(en),
    .wen_in(low),
    .rdata_out(sram_data));
 INVx2_ASAP7_75t_L read_inverter (.A(sram_data[0]),
    .Y(rdata));
endmodule
