// Issue word decode for the sequencer's head register
module exu_seq_decode
  import exu_pkg::*;
(
  input  logic [73:0]         op,
  output logic [2:0]          cmd,
  output logic                is_load,
  output logic                is_store,
  output logic                is_div,
  output logic                is_hint,
  output logic [5:0]          resource,
  output logic [3:0]          unit_type,
  output logic [REGS-1:0]     src_mask,
  output logic [REGS-1:0]     dst_mask,
  output logic [LANES*NB-1:0] lane_mask,
  output logic [4:0]          length,
  output logic [2:0]          beats
);

  localparam int RES_ALU = 0;
  localparam int RES_MUL = 1;
  localparam int RES_FADD = 2;
  localparam int RES_FMUL = 3;
  localparam int RES_LOAD = 4;
  localparam int RES_STORE = 5;

  logic [2:0] unit;
  logic [4:0] func;
  logic [4:0] vd;
  logic [4:0] vs1;
  logic [4:0] vs2;
  logic [4:0] vs3;
  logic [4:0] vl;
  logic       scalar_en;

  assign unit = op[OP_UNIT_LO +: 3];
  assign func = op[OP_FUNC_LO +: 5];
  assign vd = op[OP_VD_LO +: 5];
  assign vs1 = op[OP_VS1_LO +: 5];
  assign vs2 = op[OP_VS2_LO +: 5];
  assign vs3 = op[OP_VS3_LO +: 5];
  assign vl = op[OP_VL_LO +: 5];
  assign scalar_en = op[OP_SCALAR_EN];

  // Operation class
  logic is_alu;
  logic is_mul;
  logic is_fadd;
  logic is_fmul;
  logic is_macc;

  always_comb begin
    is_alu = (unit == OP_ALU) && (func <= F_SLTU);
    is_mul = (unit == OP_MUL) && (func <= F_MACC);
    is_div = (unit == OP_MUL) && (func >= F_DIV) && (func <= F_REMU);
    is_fadd = (unit == OP_FADD) && (func <= F_FLE);
    is_fmul = (unit == OP_FMUL) && (func == F_FMUL);
    is_load = (unit == OP_LOAD);
    is_store = (unit == OP_STORE);
    is_macc = is_mul && (func == F_MACC);
    is_hint = !(is_alu || is_mul || is_div || is_fadd || is_fmul || is_load || is_store);
  end

  always_comb begin
    cmd = CMD_ALU;
    if (is_mul) begin
      cmd = CMD_MUL;
    end
    if (is_div) begin
      cmd = CMD_DIV;
    end
    if (is_fadd) begin
      cmd = CMD_FADD;
    end
    if (is_fmul) begin
      cmd = CMD_FMUL;
    end
    if (is_load) begin
      cmd = CMD_LOAD;
    end
    if (is_store) begin
      cmd = CMD_STORE;
    end
  end

  // Busy resource and sleep unit type
  always_comb begin
    resource = '0;
    resource[RES_ALU] = is_alu;
    resource[RES_MUL] = is_mul || is_div;
    resource[RES_FADD] = is_fadd;
    resource[RES_FMUL] = is_fmul;
    resource[RES_LOAD] = is_load;
    resource[RES_STORE] = is_store;
    unit_type = '0;
    unit_type[UT_ALU] = is_alu;
    unit_type[UT_MUL] = is_mul || is_div;
    unit_type[UT_FADD] = is_fadd;
    unit_type[UT_FMUL] = is_fmul;
  end

  // Registers read and written
  logic arith;

  assign arith = is_alu || is_mul || is_div || is_fadd || is_fmul;

  always_comb begin
    src_mask = '0;
    dst_mask = '0;
    if (arith) begin
      src_mask[vs2] = 1'b1;
      if (!scalar_en) begin
        src_mask[vs1] = 1'b1;
      end
    end
    if (is_macc || is_store) begin
      src_mask[vs3] = 1'b1;
    end
    if (arith || is_load) begin
      dst_mask[vd] = 1'b1;
    end
  end

  // Element masks and beat count
  always_comb begin
    length = (vl > 5'(ELEMS)) ? 5'(ELEMS) : vl;
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < NB; k++) begin
        lane_mask[l*NB+k] = (k * LANES + l) < int'(length);
      end
    end
    beats = 3'((length + 5'd3) >> 2);
  end

endmodule
