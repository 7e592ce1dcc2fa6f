// Creedite-EXU shared sizes, encodings, pipeline offsets and residue arithmetic
package exu_pkg;

  // Sizes. The lane count is a build option: EXU_LANES, or 2 where the build defines none.
`ifdef EXU_LANES
  localparam int LANES = `EXU_LANES;
`else
  localparam int LANES = 2;
`endif
  localparam int ELEMS = 16;
  localparam int NB = ELEMS / LANES;
  localparam int BANK_W = (NB > 1) ? $clog2(NB) : 1;
  localparam int REGS = 32;
  localparam int CHAINS = 8;
  localparam int LANE_CHAINS = CHAINS / LANES;

  // Issue word fields
  localparam int OP_UNIT_LO = 0;
  localparam int OP_FUNC_LO = 3;
  localparam int OP_VD_LO = 8;
  localparam int OP_VS1_LO = 13;
  localparam int OP_VS2_LO = 18;
  localparam int OP_VS3_LO = 23;
  localparam int OP_VL_LO = 28;
  localparam int OP_SCALAR_EN = 33;
  localparam int OP_SCALAR_LO = 34;
  localparam int OP_SLEEP_LO = 66;
  localparam int OP_WAKE_LO = 70;

  // Unit field of the issue word
  localparam logic [2:0] OP_ALU = 3'd0;
  localparam logic [2:0] OP_MUL = 3'd1;
  localparam logic [2:0] OP_FADD = 3'd2;
  localparam logic [2:0] OP_FMUL = 3'd3;
  localparam logic [2:0] OP_LOAD = 3'd4;
  localparam logic [2:0] OP_STORE = 3'd5;
  localparam logic [2:0] OP_HINT = 3'd6;

  // ALU functions
  localparam logic [4:0] F_ADD = 5'd0;
  localparam logic [4:0] F_SUB = 5'd1;
  localparam logic [4:0] F_AND = 5'd2;
  localparam logic [4:0] F_OR = 5'd3;
  localparam logic [4:0] F_XOR = 5'd4;
  localparam logic [4:0] F_SLL = 5'd5;
  localparam logic [4:0] F_SRL = 5'd6;
  localparam logic [4:0] F_SRA = 5'd7;
  localparam logic [4:0] F_MIN = 5'd8;
  localparam logic [4:0] F_MAX = 5'd9;
  localparam logic [4:0] F_MINU = 5'd10;
  localparam logic [4:0] F_MAXU = 5'd11;
  localparam logic [4:0] F_SLT = 5'd12;
  localparam logic [4:0] F_SLTU = 5'd13;

  // Multiplier and divider functions
  localparam logic [4:0] F_MUL = 5'd0;
  localparam logic [4:0] F_MULH = 5'd1;
  localparam logic [4:0] F_MULHU = 5'd2;
  localparam logic [4:0] F_MULHSU = 5'd3;
  localparam logic [4:0] F_MACC = 5'd4;
  localparam logic [4:0] F_DIV = 5'd8;
  localparam logic [4:0] F_DIVU = 5'd9;
  localparam logic [4:0] F_REM = 5'd10;
  localparam logic [4:0] F_REMU = 5'd11;

  // FP adder functions
  localparam logic [4:0] F_FADD = 5'd0;
  localparam logic [4:0] F_FSUB = 5'd1;
  localparam logic [4:0] F_FMIN = 5'd2;
  localparam logic [4:0] F_FMAX = 5'd3;
  localparam logic [4:0] F_FEQ = 5'd4;
  localparam logic [4:0] F_FLT = 5'd5;
  localparam logic [4:0] F_FLE = 5'd6;

  // FP multiplier functions
  localparam logic [4:0] F_FMUL = 5'd0;

  // Unit types for sleep, clock gates and pm_pdn_req
  localparam int UT_ALU = 0;
  localparam int UT_MUL = 1;
  localparam int UT_FADD = 2;
  localparam int UT_FMUL = 3;
  localparam int UNIT_TYPES = 4;

  // Lane command kinds on seq_unit
  localparam logic [2:0] CMD_ALU = 3'd0;
  localparam logic [2:0] CMD_MUL = 3'd1;
  localparam logic [2:0] CMD_FADD = 3'd2;
  localparam logic [2:0] CMD_FMUL = 3'd3;
  localparam logic [2:0] CMD_LOAD = 3'd4;
  localparam logic [2:0] CMD_STORE = 3'd5;
  localparam logic [2:0] CMD_DIV = 3'd6;
  localparam logic [2:0] CMD_DIVWB = 3'd7;

  // Error sources on err_unit and iss_err_info
  localparam logic [2:0] SRC_ALU = 3'd0;
  localparam logic [2:0] SRC_MUL = 3'd1;
  localparam logic [2:0] SRC_FADD = 3'd2;
  localparam logic [2:0] SRC_FMUL = 3'd3;
  localparam logic [2:0] SRC_DIV = 3'd4;
  localparam logic [2:0] SRC_LOAD = 3'd5;
  localparam logic [2:0] SRC_STORE = 3'd6;

  // Pipeline offsets in core_clk cycles, counted from dispatch in cycle D.
  // Lane input register holds the command in D+2, first read (issue) is D+4,
  // and every unit and the load path start write-back of bank 0 in D+8.
  localparam int LAT_UNIT = 3;
  localparam int OFS_LANE_IN = 2;
  localparam int OFS_ISSUE = 4;
  localparam int OFS_WB = OFS_ISSUE + 1 + LAT_UNIT;
  localparam int OFS_LD_LANE_IN = OFS_WB - 1;
  localparam int OFS_ST_LANE_OUT = OFS_ISSUE + 2;
  localparam int OFS_ERR_LANE_OUT = OFS_WB + 1;
  localparam int RAW_DISTANCE = OFS_WB - OFS_ISSUE;

  // Divider
  localparam int DIV_ELEM_CYCLES = 34;
  localparam int DIV_WB_MIN = NB * DIV_ELEM_CYCLES + 4;
  localparam int DIV_REISSUE_GAP = NB + 4;

  // Register file clear after core reset, in cycles after the lane leaves reset
  localparam int RF_WORDS = 32;
  localparam int RF_CLEAR_CYCLES = RF_WORDS + 2;

  // Load and store links. At four lanes a beat moves every cycle, so the load buffer must cover a 9-cycle credit
  // loop and the store buffer the 12 places that back-to-back stores reserve. Both are 16 deep there and 8 at two
  // lanes, powers of two because the pointers wrap.
  localparam int LD_BUF_BEATS = (LANES >= 4) ? 16 : 8;
  localparam int ST_CREDITS = (LANES >= 4) ? 16 : 8;
  localparam int ST_BUF_BEATS = (LANES >= 4) ? 16 : 8;

  // Ring
  localparam logic [5:0] RING_NODE_ID = 6'h11;
  localparam logic [1:0] RING_WRITE = 2'd0;
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_READ_RESP = 2'd2;
  localparam logic [1:0] RING_WRITE_ACK = 2'd3;

  // Ring register map and reset values
  localparam logic [7:0] RING_ADDR_ID = 8'h00;
  localparam logic [7:0] RING_ADDR_SLEEP_EN = 8'h01;
  localparam logic [7:0] RING_ADDR_MISS_WEIGHT = 8'h02;
  localparam logic [7:0] RING_ADDR_BREAK_EVEN = 8'h04;
  localparam logic [7:0] RING_ADDR_RAMP = 8'h08;
  localparam logic [7:0] RING_ADDR_ERR_COUNT = 8'h0C;
  localparam logic [15:0] RING_ID_VALUE = 16'h0E12;
  localparam logic [3:0] SLEEP_EN_RESET = 4'hF;
  localparam logic [7:0] MISS_WEIGHT_RESET = 8'd16;
  localparam logic [11:0] BREAK_EVEN_RESET = 12'd64;
  localparam logic [3:0] RAMP_RESET = 4'd2;

  // Residue word: {mod 127, mod 63}, stored in SRAM bits [44:32]
  typedef struct packed {
    logic [6:0] r127;
    logic [5:0] r63;
  } res_t;

  // Register-file word: [31:0] data, [44:32] residue, [45] poison
  typedef struct packed {
    logic poison;
    res_t res;
    logic [31:0] data;
  } rf_word_t;

  // 2^32 modulo 63 and 127
  localparam logic [5:0] R32_63 = 6'd4;
  localparam logic [6:0] R32_127 = 7'd16;

  function automatic logic [5:0] fold63(input logic [8:0] s);
    logic [6:0] t;
    t = {1'b0, s[5:0]} + {4'b0, s[8:6]};
    if (t >= 7'd63) begin
      t = t - 7'd63;
    end
    return t[5:0];
  endfunction

  function automatic logic [6:0] fold127(input logic [9:0] s);
    logic [7:0] t;
    t = {1'b0, s[6:0]} + {5'b0, s[9:7]};
    if (t >= 8'd127) begin
      t = t - 8'd127;
    end
    return t[6:0];
  endfunction

  function automatic logic [5:0] mod63_32(input logic [31:0] x);
    logic [8:0] s;
    s = {3'b0, x[5:0]} + {3'b0, x[11:6]} + {3'b0, x[17:12]} + {3'b0, x[23:18]} + {3'b0, x[29:24]} + {7'b0, x[31:30]};
    return fold63(s);
  endfunction

  function automatic logic [6:0] mod127_32(input logic [31:0] x);
    logic [9:0] s;
    s = {3'b0, x[6:0]} + {3'b0, x[13:7]} + {3'b0, x[20:14]} + {3'b0, x[27:21]} + {6'b0, x[31:28]};
    return fold127(s);
  endfunction

  function automatic res_t res_of(input logic [31:0] x);
    res_t r;
    r.r127 = mod127_32(x);
    r.r63 = mod63_32(x);
    return r;
  endfunction

  function automatic logic [5:0] add63(input logic [5:0] a, input logic [5:0] b);
    return fold63({3'b0, a} + {3'b0, b});
  endfunction

  function automatic logic [6:0] add127(input logic [6:0] a, input logic [6:0] b);
    return fold127({3'b0, a} + {3'b0, b});
  endfunction

  function automatic logic [5:0] sub63(input logic [5:0] a, input logic [5:0] b);
    return fold63({3'b0, a} + {3'b0, 6'd63 - b});
  endfunction

  function automatic logic [6:0] sub127(input logic [6:0] a, input logic [6:0] b);
    return fold127({3'b0, a} + {3'b0, 7'd127 - b});
  endfunction

  function automatic logic [5:0] mul63(input logic [5:0] a, input logic [5:0] b);
    logic [11:0] p;
    p = a * b;
    return fold63({3'b0, p[11:6]} + {3'b0, p[5:0]});
  endfunction

  function automatic logic [6:0] mul127(input logic [6:0] a, input logic [6:0] b);
    logic [13:0] p;
    p = a * b;
    return fold127({3'b0, p[13:7]} + {3'b0, p[6:0]});
  endfunction

  function automatic res_t res_add(input res_t a, input res_t b);
    res_t r;
    r.r127 = add127(a.r127, b.r127);
    r.r63 = add63(a.r63, b.r63);
    return r;
  endfunction

  function automatic res_t res_sub(input res_t a, input res_t b);
    res_t r;
    r.r127 = sub127(a.r127, b.r127);
    r.r63 = sub63(a.r63, b.r63);
    return r;
  endfunction

  function automatic res_t res_mul(input res_t a, input res_t b);
    res_t r;
    r.r127 = mul127(a.r127, b.r127);
    r.r63 = mul63(a.r63, b.r63);
    return r;
  endfunction

  // Residue of 2^32, the wrap term of adds, subtracts and products
  localparam res_t RES_2_32 = res_t'({R32_127, R32_63});

  // Residue times 2^k, a rotation because 2^6 = 1 mod 63 and 2^7 = 1 mod 127.
  // The amounts are k mod 6 and k mod 7.
  function automatic res_t res_rotate(input res_t x, input logic [2:0] k63, input logic [2:0] k127);
    res_t r;
    r.r63 = 6'(({x.r63, x.r63} << k63) >> 6);
    r.r127 = 7'(({x.r127, x.r127} << k127) >> 7);
    return r;
  endfunction

  // Residue times 2^n for a constant n, which may be negative
  function automatic res_t res_shift(input res_t x, input int n);
    return res_rotate(x, 3'(((n % 6) + 6) % 6), 3'(((n % 7) + 7) % 7));
  endfunction

endpackage
