module exu_lane(core_clk, seq_valid, ld_valid);
  input core_clk;
  input seq_valid;
  output ld_valid;
  wire first_qn;
  wire sum_n;
  wire sum;
  SDFHx1_ASAP7_75t_R first_q (
    .CLK(core_clk),
    .D(seq_valid),
    .QN(first_qn)
  );
  NAND2x1_ASAP7_75t_SL sum_nand (
    .A(first_qn),
    .B(sum),
    .Y(sum_n)
  );
  INVx1_ASAP7_75t_R sum_inv (
    .A(sum_n),
    .Y(sum)
  );
  SDFHx1_ASAP7_75t_R second_q (
    .CLK(core_clk),
    .D(sum),
    .QN(ld_valid)
  );
endmodule
