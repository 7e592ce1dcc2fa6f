module exu_cluster(core_clk, refill_in_data, refill_in_ctrl, refill_out_data, refill_out_ctrl);
  input core_clk;
  input [3:0] refill_in_data;
  input [1:0] refill_in_ctrl;
  output [3:0] refill_out_data;
  output [1:0] refill_out_ctrl;
  wire first_data0_qn;
  wire first_data0_q;
  wire second_data0_qn;
  wire second_data0_q;
  wire third_data0_qn;
  wire first_data1_qn;
  wire first_data1_q;
  wire second_data1_qn;
  wire second_data1_q;
  wire third_data1_qn;
  wire first_data2_qn;
  wire first_data2_q;
  wire second_data2_qn;
  wire second_data2_q;
  wire third_data2_qn;
  wire first_data3_qn;
  wire first_data3_q;
  wire second_data3_qn;
  wire second_data3_q;
  wire third_data3_qn;
  wire first_ctrl0_qn;
  wire first_ctrl0_q;
  wire second_ctrl0_qn;
  wire second_ctrl0_q;
  wire third_ctrl0_qn;
  wire first_ctrl1_qn;
  wire first_ctrl1_q;
  wire second_ctrl1_qn;
  wire second_ctrl1_q;
  wire third_ctrl1_qn;
  DFFHQNx1_ASAP7_75t_R \u_refill.first_data[0]  (
    .QN(first_data0_qn),
    .CLK(core_clk),
    .D(refill_in_data[0])
  );
  INVx1_ASAP7_75t_R first_data0_inv (
    .Y(first_data0_q),
    .A(first_data0_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_refill.second_data[0]  (
    .QN(second_data0_qn),
    .CLK(core_clk),
    .D(first_data0_q)
  );
  INVx1_ASAP7_75t_R second_data0_inv (
    .Y(second_data0_q),
    .A(second_data0_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_refill.third_data[0]  (
    .QN(third_data0_qn),
    .CLK(core_clk),
    .D(second_data0_q)
  );
  INVx1_ASAP7_75t_R third_data0_inv (
    .Y(refill_out_data[0]),
    .A(third_data0_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_refill.first_data[1]  (
    .QN(first_data1_qn),
    .CLK(core_clk),
    .D(refill_in_data[1])
  );
  INVx1_ASAP7_75t_R first_data1_inv (
    .Y(first_data1_q),
    .A(first_data1_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_refill.second_data[1]  (
    .QN(second_data1_qn),
    .CLK(core_clk),
    .D(first_data1_q)
  );
  INVx1_ASAP7_75t_R second_data1_inv (
    .Y(second_data1_q),
    .A(second_data1_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_refill.third_data[1]  (
    .QN(third_data1_qn),
    .CLK(core_clk),
    .D(second_data1_q)
  );
  INVx1_ASAP7_75t_R third_data1_inv (
    .Y(refill_out_data[1]),
    .A(third_data1_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_refill.first_data[2]  (
    .QN(first_data2_qn),
    .CLK(core_clk),
    .D(refill_in_data[2])
  );
  INVx1_ASAP7_75t_R first_data2_inv (
    .Y(first_data2_q),
    .A(first_data2_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_refill.second_data[2]  (
    .QN(second_data2_qn),
    .CLK(core_clk),
    .D(first_data2_q)
  );
  INVx1_ASAP7_75t_R second_data2_inv (
    .Y(second_data2_q),
    .A(second_data2_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_refill.third_data[2]  (
    .QN(third_data2_qn),
    .CLK(core_clk),
    .D(second_data2_q)
  );
  INVx1_ASAP7_75t_R third_data2_inv (
    .Y(refill_out_data[2]),
    .A(third_data2_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_refill.first_data[3]  (
    .QN(first_data3_qn),
    .CLK(core_clk),
    .D(refill_in_data[3])
  );
  INVx1_ASAP7_75t_R first_data3_inv (
    .Y(first_data3_q),
    .A(first_data3_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_refill.second_data[3]  (
    .QN(second_data3_qn),
    .CLK(core_clk),
    .D(first_data3_q)
  );
  INVx1_ASAP7_75t_R second_data3_inv (
    .Y(second_data3_q),
    .A(second_data3_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_refill.third_data[3]  (
    .QN(third_data3_qn),
    .CLK(core_clk),
    .D(second_data3_q)
  );
  INVx1_ASAP7_75t_R third_data3_inv (
    .Y(refill_out_data[3]),
    .A(third_data3_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_refill.first_ctrl[0]  (
    .QN(first_ctrl0_qn),
    .CLK(core_clk),
    .D(refill_in_ctrl[0])
  );
  INVx1_ASAP7_75t_R first_ctrl0_inv (
    .Y(first_ctrl0_q),
    .A(first_ctrl0_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_refill.second_ctrl[0]  (
    .QN(second_ctrl0_qn),
    .CLK(core_clk),
    .D(first_ctrl0_q)
  );
  INVx1_ASAP7_75t_R second_ctrl0_inv (
    .Y(second_ctrl0_q),
    .A(second_ctrl0_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_refill.third_ctrl[0]  (
    .QN(third_ctrl0_qn),
    .CLK(core_clk),
    .D(second_ctrl0_q)
  );
  INVx1_ASAP7_75t_R third_ctrl0_inv (
    .Y(refill_out_ctrl[0]),
    .A(third_ctrl0_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_refill.first_ctrl[1]  (
    .QN(first_ctrl1_qn),
    .CLK(core_clk),
    .D(refill_in_ctrl[1])
  );
  INVx1_ASAP7_75t_R first_ctrl1_inv (
    .Y(first_ctrl1_q),
    .A(first_ctrl1_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_refill.second_ctrl[1]  (
    .QN(second_ctrl1_qn),
    .CLK(core_clk),
    .D(first_ctrl1_q)
  );
  INVx1_ASAP7_75t_R second_ctrl1_inv (
    .Y(second_ctrl1_q),
    .A(second_ctrl1_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_refill.third_ctrl[1]  (
    .QN(third_ctrl1_qn),
    .CLK(core_clk),
    .D(second_ctrl1_q)
  );
  INVx1_ASAP7_75t_R third_ctrl1_inv (
    .Y(refill_out_ctrl[1]),
    .A(third_ctrl1_qn)
  );
endmodule
