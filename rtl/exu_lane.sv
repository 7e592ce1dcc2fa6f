// Vector lane: register-file slice, operand collectors, the four unit types and the write-back checks
//
// We read bank k of a command's sources in t+k from three SRAM copies (vs2, vs1, vs3), so every unit port takes one
// element a cycle in bank order, through one bypass mux and one bank select into its operand registers. Units, loads
// and the divider write-back all put bank k into that bank's write-back register in t+k+4. Write-back checks the
// residue, writes all three copies and keeps the word one more cycle, so the bypass covers both w and w+1.
module exu_lane
  import exu_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out,
  input  logic seq_valid,
  input  logic [2:0] seq_unit,
  input  logic [4:0] seq_func,
  input  logic [4:0] seq_vd,
  input  logic [4:0] seq_vs1,
  input  logic [4:0] seq_vs2,
  input  logic [4:0] seq_vs3,
  input  logic [NB-1:0] seq_mask,
  input  logic seq_scalar_en,
  input  logic [31:0] seq_scalar,
  input  logic cg_en_alu,
  input  logic cg_en_mul,
  input  logic cg_en_fadd,
  input  logic cg_en_fmul,
  input  logic [31:0] ld_data,
  input  logic ld_poison,
  output logic [31:0] st_data,
  output logic st_err,
  output logic err_valid,
  output logic err_multi,
  output logic [2:0] err_unit,
  output logic [4:0] err_reg,
  output logic [BANK_W-1:0] err_bank
);

  // Copy 0 holds operand a (vs2), copy 1 operand b (vs1), copy 2 operand c (vs3)
  localparam int COPIES = 3;

  // Operand ports, one for each pipelined unit (the divider shares the multiplier's)
  localparam int PORTS = 4;
  localparam int P_ALU = 0;
  localparam int P_MUL = 1;
  localparam int P_FADD = 2;
  localparam int P_FMUL = 3;
  localparam logic [2:0] PORT_SOURCE [PORTS] = '{SRC_ALU, SRC_MUL, SRC_FADD, SRC_FMUL};

  typedef struct packed {
    logic [COPIES-1:0] read;
    logic [COPIES-1:0][4:0] addr;
  } read_ctl_t;

  // Test hooks
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  // Lane input registers
  logic in_valid;
  logic [2:0] in_unit;
  logic [4:0] in_func;
  logic [4:0] in_vd;
  logic [COPIES-1:0][4:0] in_src;
  logic [NB-1:0] in_mask;
  logic in_scalar_en;
  logic [31:0] in_scalar;
  logic [UNIT_TYPES-1:0] cg_en_q;
  logic [31:0] ld_data_q;
  logic ld_poison_q;

  // The gates are held open in reset so that the units see their reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
      cg_en_q <= '1;
    end else begin
      in_valid <= seq_valid;
      cg_en_q[UT_ALU] <= cg_en_alu;
      cg_en_q[UT_MUL] <= cg_en_mul;
      cg_en_q[UT_FADD] <= cg_en_fadd;
      cg_en_q[UT_FMUL] <= cg_en_fmul;
    end
  end

  always_ff @(posedge core_clk) begin
    in_unit <= seq_unit;
    in_func <= seq_func;
    in_vd <= seq_vd;
    in_src[0] <= seq_vs2;
    in_src[1] <= seq_vs1;
    in_src[2] <= seq_vs3;
    in_mask <= seq_mask;
    in_scalar_en <= seq_scalar_en;
    in_scalar <= seq_scalar;
    ld_data_q <= ld_data;
    ld_poison_q <= ld_poison;
  end

  // Read decode
  logic in_arith;
  logic in_macc;
  read_ctl_t read_ctl [NB];

  assign in_arith = in_unit inside {CMD_ALU, CMD_MUL, CMD_FADD, CMD_FMUL, CMD_DIV};
  assign in_macc = in_unit == CMD_MUL && in_func == F_MACC;

  assign read_ctl[0].read[0] = in_valid && in_arith;
  assign read_ctl[0].read[1] = in_valid && in_arith && !in_scalar_en;
  assign read_ctl[0].read[2] = in_valid && (in_unit == CMD_STORE || in_macc);
  assign read_ctl[0].addr = in_src;

  // Read control delay line, read_ctl[k] holds a command in t-2+k
  for (genvar k = 1; k < NB; k++) begin : g_read_line
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        read_ctl[k].read <= '0;
      end else begin
        read_ctl[k].read <= read_ctl[k-1].read;
      end
    end

    always_ff @(posedge core_clk) begin
      read_ctl[k].addr <= read_ctl[k-1].addr;
    end
  end

  // Command stage in t-1
  logic cmd_valid;
  logic [2:0] cmd_unit;
  logic [4:0] cmd_func;
  logic [4:0] cmd_vd;
  logic [NB-1:0] cmd_mask;
  logic cmd_scalar_en;
  rf_word_t cmd_scalar;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    cmd_unit <= in_unit;
    cmd_func <= in_func;
    cmd_vd <= in_vd;
    cmd_mask <= in_mask;
    cmd_scalar_en <= in_scalar_en;
    cmd_scalar.poison <= 1'b0;
    cmd_scalar.res <= res_of(in_scalar);
    cmd_scalar.data <= in_scalar;
  end

  logic [PORTS-1:0] start;
  logic start_macc;
  logic start_store;

  assign start[P_ALU] = cmd_valid && cmd_unit == CMD_ALU;
  assign start[P_MUL] = cmd_valid && (cmd_unit == CMD_MUL || cmd_unit == CMD_DIV);
  assign start[P_FADD] = cmd_valid && cmd_unit == CMD_FADD;
  assign start[P_FMUL] = cmd_valid && cmd_unit == CMD_FMUL;
  assign start_macc = cmd_valid && cmd_unit == CMD_MUL && cmd_func == F_MACC;
  assign start_store = cmd_valid && cmd_unit == CMD_STORE;

  // Port selects, bit k high in t+k
  logic [NB-1:0] phase [PORTS];
  logic [NB-1:0] select_b [PORTS];
  logic [PORTS-1:0] select_scalar;
  logic [NB-1:0] select_macc;
  logic [NB-1:0] select_store;
  logic [4:0] port_func [PORTS];
  logic [4:0] port_vd [PORTS];
  logic [NB-1:0] port_mask [PORTS];
  rf_word_t port_scalar [PORTS];
  logic port_div;
  logic [NB-1:0] store_mask;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        phase[p] <= '0;
        select_b[p] <= '0;
        select_scalar[p] <= 1'b0;
      end else begin
        phase[p] <= {phase[p][NB-2:0], start[p]};
        select_b[p] <= {select_b[p][NB-2:0], start[p] && !cmd_scalar_en};
        if (start[p]) begin
          select_scalar[p] <= cmd_scalar_en;
        end else if (phase[p][NB-1]) begin
          select_scalar[p] <= 1'b0;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (start[p]) begin
        port_func[p] <= cmd_func;
        port_vd[p] <= cmd_vd;
        port_mask[p] <= cmd_mask;
        port_scalar[p] <= cmd_scalar;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      select_macc <= '0;
      select_store <= '0;
    end else begin
      select_macc <= {select_macc[NB-2:0], start_macc};
      select_store <= {select_store[NB-2:0], start_store};
    end
  end

  always_ff @(posedge core_clk) begin
    if (start[P_MUL]) begin
      port_div <= cmd_unit == CMD_DIV;
    end
    if (start_store) begin
      store_mask <= cmd_mask;
    end
  end

  // Loads and divider write-back start in D+7, five cycles behind the operand ports
  logic [2:0] late_load;
  logic [2:0] late_divwb;
  logic [4:0] late_vd [3];
  logic [NB-1:0] late_mask [3];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      late_load <= '0;
      late_divwb <= '0;
    end else begin
      late_load <= {late_load[1:0], cmd_valid && cmd_unit == CMD_LOAD};
      late_divwb <= {late_divwb[1:0], cmd_valid && cmd_unit == CMD_DIVWB};
    end
  end

  always_ff @(posedge core_clk) begin
    late_vd[0] <= cmd_vd;
    late_mask[0] <= cmd_mask;
    late_vd[1] <= late_vd[0];
    late_mask[1] <= late_mask[0];
    late_vd[2] <= late_vd[1];
    late_mask[2] <= late_mask[1];
  end

  logic [NB-1:0] load_phase;
  logic [NB-1:0] divwb_phase;
  logic [4:0] load_vd;
  logic [NB-1:0] load_mask;
  logic [4:0] divwb_vd;
  logic [NB-1:0] divwb_mask;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      load_phase <= '0;
      divwb_phase <= '0;
    end else begin
      load_phase <= {load_phase[NB-2:0], late_load[2]};
      divwb_phase <= {divwb_phase[NB-2:0], late_divwb[2]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (late_load[2]) begin
      load_vd <= late_vd[2];
      load_mask <= late_mask[2];
    end
    if (late_divwb[2]) begin
      divwb_vd <= late_vd[2];
      divwb_mask <= late_mask[2];
    end
  end

  // Register file clear after reset
  logic clear_active;
  logic [4:0] clear_addr;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_active <= 1'b1;
      clear_addr <= '0;
    end else if (clear_active) begin
      clear_addr <= clear_addr + 5'd1;
      if (clear_addr == 5'(RF_WORDS - 1)) begin
        clear_active <= 1'b0;
      end
    end
  end

  // Unit results, driven by the unit instances below
  logic [31:0] out_data [PORTS];
  res_t out_res [PORTS];
  logic [PORTS-1:0] out_fault;
  logic [PORTS-1:0] out_valid;
  logic [31:0] div_data;
  res_t div_res;
  logic div_fault;
  logic div_busy;

  // Tag pipeline in stage C (t+k+3), beside the unit outputs
  logic [PORTS-1:0] tag_c_write;
  logic [NB-1:0] tag_c_bank [PORTS];
  logic [4:0] tag_c_vd [PORTS];
  logic [PORTS-1:0] tag_c_poison;
  logic [NB-1:0] div_poison;

  // Load element with its encoded residue
  logic [31:0] load_value;
  rf_word_t load_word;

  assign load_value = ld_poison_q ? 32'd0 : ld_data_q;
  assign load_word.poison = ld_poison_q;
  assign load_word.res = res_of(load_value);
  assign load_word.data = load_value;

  // Banks
  rf_word_t bypass [NB][COPIES];
  rf_word_t pick_a [NB][PORTS];
  rf_word_t pick_b [NB][PORTS];
  rf_word_t pick_macc [NB];
  rf_word_t pick_store [NB];
  logic [PORTS-1:0] late_pick [NB];
  logic [NB-1:0] late_pick_store;
  logic [NB-1:0] wb_write;
  logic [4:0] wb_vd [NB];
  logic [2:0] wb_source [NB];
  logic [NB-1:0] mismatch;
  logic [NB-1:0] mismatch_q;

  // Assertion state only. It starts clear and is set after 16 cycles in reset, by when a random start has left
  // the reset synchronizer, so that the checks never judge the state from before the first reset.
  logic [4:0] reset_cycles = 5'd0;
  logic checks_on = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      reset_cycles <= 5'd0;
    end else if (reset_cycles != 5'd16) begin
      reset_cycles <= reset_cycles + 5'd1;
    end
    if (reset_cycles == 5'd16) begin
      checks_on <= 1'b1;
    end
  end

  // Bank signals that the read timing assertions sample. They are lane-level arrays because Verilator 5.046 shares the
  // $past history of signals declared inside generate blocks between the blocks.
  rf_word_t wb_word [NB];
  logic [NB-1:0] held_write;
  logic [4:0] held_vd [NB];
  rf_word_t held_word [NB];
  rf_word_t rdata [NB][COPIES];

  for (genvar k = 0; k < NB; k++) begin : g_bank
    // SRAM address registers, holding bank k's read in t+k-1
    read_ctl_t address;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        address.read <= '0;
      end else begin
        address.read <= read_ctl[k].read;
      end
    end

    always_ff @(posedge core_clk) begin
      address.addr <= read_ctl[k].addr;
    end

    // Write-back source select
    logic next_write;
    logic [4:0] next_vd;
    logic [2:0] next_source;
    rf_word_t next_word;
    logic next_fault;

    always_comb begin
      next_write = clear_active;
      next_vd = clear_active ? clear_addr : 5'd0;
      next_source = 3'd0;
      next_word = '0;
      next_fault = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (tag_c_write[p] && tag_c_bank[p][k]) begin
          next_write = 1'b1;
          next_vd = next_vd | tag_c_vd[p];
          next_source = next_source | PORT_SOURCE[p];
          next_word.poison = next_word.poison | tag_c_poison[p];
          next_word.res = next_word.res | out_res[p];
          next_word.data = next_word.data | out_data[p];
          next_fault = next_fault | out_fault[p];
        end
      end
      if (load_phase[k] && load_mask[k]) begin
        next_write = 1'b1;
        next_vd = next_vd | load_vd;
        next_source = next_source | SRC_LOAD;
        next_word = next_word | load_word;
      end
      if (divwb_phase[k] && divwb_mask[k]) begin
        next_write = 1'b1;
        next_vd = next_vd | divwb_vd;
        next_source = next_source | SRC_DIV;
        next_word.poison = next_word.poison | div_poison[k];
        next_word.res = next_word.res | div_res;
        next_word.data = next_word.data | div_data;
        next_fault = next_fault | div_fault;
      end
    end

    // Write-back stage
    rf_word_t sram_word;

    exu_lane_wb u_wb (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .next_write(next_write),
      .next_vd(next_vd),
      .next_source(next_source),
      .next_word(next_word),
      .next_fault(next_fault),
      .write(wb_write[k]),
      .vd(wb_vd[k]),
      .source(wb_source[k]),
      .word(wb_word[k]),
      .mismatch(mismatch[k]),
      .mismatch_q(mismatch_q[k]),
      .held_write(held_write[k]),
      .held_vd(held_vd[k]),
      .held_word(held_word[k]),
      .sram_word(sram_word)
    );

    // SRAM copies
    logic [COPIES-1:0] from_wb;
    logic [COPIES-1:0] from_held;
    logic [COPIES-1:0] from_sram;

    for (genvar c = 0; c < COPIES; c++) begin : g_copy

      exu_rf_sram u_sram (
        .clk(core_clk),
        .ren(address.read[c]),
        .raddr(address.addr[c]),
        .rdata(rdata[k][c]),
        .wen(wb_write[k]),
        .waddr(wb_vd[k]),
        .wdata(sram_word)
      );

      // Bypass selects for the read in t+k, registered so that only the mux follows the SRAM
      logic match_next;
      logic match_wb;

      assign match_next = next_write && next_vd == address.addr[c];
      assign match_wb = wb_write[k] && wb_vd[k] == address.addr[c];

      always_ff @(posedge core_clk) begin
        from_wb[c] <= match_next;
        from_held[c] <= match_wb && !match_next;
        from_sram[c] <= !match_wb && !match_next;
      end

      assign bypass[k][c] = ({46{from_wb[c]}} & wb_word[k])
                          | ({46{from_held[c]}} & held_word[k])
                          | ({46{from_sram[c]}} & rdata[k][c]);
    end

    // Bank select terms for the ports
    for (genvar p = 0; p < PORTS; p++) begin : g_pick
      assign pick_a[k][p] = phase[p][k] ? bypass[k][0] : '0;
      assign pick_b[k][p] = select_b[p][k] ? bypass[k][1] : '0;
      assign late_pick[k][p] = (phase[p][k] && from_wb[0]) || (select_b[p][k] && from_wb[1])
                             || (p == P_MUL && select_macc[k] && from_wb[2]);
    end

    assign pick_macc[k] = select_macc[k] ? bypass[k][2] : '0;
    assign pick_store[k] = select_store[k] ? bypass[k][2] : '0;
    assign late_pick_store[k] = select_store[k] && from_wb[2];

    // Read timing: every SRAM read and every operand load is traced back to the lane input register
    for (genvar c = 0; c < COPIES; c++) begin : g_read_check
      assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
          address.read[c] |-> $past(read_ctl[0].read[c], k + 1) && address.addr[c] == $past(in_src[c], k + 1))
        else $error("bank %0d copy %0d: SRAM read address not taken in t+k", k, c);
    end

    for (genvar p = 0; p < PORTS; p++) begin : g_operand_check
      localparam logic [2:0] PORT_COMMAND = (p == P_ALU) ? CMD_ALU : (p == P_MUL) ? CMD_MUL
                                          : (p == P_FADD) ? CMD_FADD : CMD_FMUL;

      assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
          $past(phase[p][k])
          |-> $past(read_ctl[0].read[0] && (in_unit == PORT_COMMAND || (p == P_MUL && in_unit == CMD_DIV)), k + 3)
              && operand_a[p] == (($past(wb_write[k]) && $past(wb_vd[k]) == $past(in_src[0], k + 3)) ? $past(wb_word[k])
                                : ($past(held_write[k]) && $past(held_vd[k]) == $past(in_src[0], k + 3)) ? $past(held_word[k])
                                : $past(rdata[k][0])))
        else $error("bank %0d port %0d: operand a is not the read of t+k", k, p);

      assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
          $past(select_b[p][k])
          |-> $past(read_ctl[0].read[1] && (in_unit == PORT_COMMAND || (p == P_MUL && in_unit == CMD_DIV)), k + 3)
              && operand_b[p] == (($past(wb_write[k]) && $past(wb_vd[k]) == $past(in_src[1], k + 3)) ? $past(wb_word[k])
                                : ($past(held_write[k]) && $past(held_vd[k]) == $past(in_src[1], k + 3)) ? $past(held_word[k])
                                : $past(rdata[k][1])))
        else $error("bank %0d port %0d: operand b is not the read of t+k", k, p);
    end

    assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
        $past(select_macc[k])
        |-> $past(read_ctl[0].read[2] && in_unit == CMD_MUL, k + 3)
            && operand_c == (($past(wb_write[k]) && $past(wb_vd[k]) == $past(in_src[2], k + 3)) ? $past(wb_word[k])
                           : ($past(held_write[k]) && $past(held_vd[k]) == $past(in_src[2], k + 3)) ? $past(held_word[k])
                           : $past(rdata[k][2])))
      else $error("bank %0d: operand c is not the read of t+k", k);

    assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
        $past(select_store[k])
        |-> $past(read_ctl[0].read[2] && in_unit == CMD_STORE, k + 3)
            && store_operand == (($past(wb_write[k]) && $past(wb_vd[k]) == $past(in_src[2], k + 3)) ? $past(wb_word[k])
                               : ($past(held_write[k]) && $past(held_vd[k]) == $past(in_src[2], k + 3)) ? $past(held_word[k])
                               : $past(rdata[k][2])))
      else $error("bank %0d: store operand is not the read of t+k", k);

    // One writer a bank and cycle
    assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
        $onehot0({tag_c_write & {tag_c_bank[3][k], tag_c_bank[2][k], tag_c_bank[1][k], tag_c_bank[0][k]},
                  load_phase[k] && load_mask[k], divwb_phase[k] && divwb_mask[k], clear_active}))
      else $error("bank %0d: two results for one write-back slot", k);
  end

  // Operand registers, loaded at the end of t+k
  rf_word_t operand_a [PORTS];
  rf_word_t operand_b [PORTS];
  rf_word_t operand_c;
  rf_word_t store_operand;
  rf_word_t next_a [PORTS];
  rf_word_t next_b [PORTS];
  rf_word_t next_c;
  rf_word_t next_store;
  logic [PORTS-1:0] next_late;
  logic next_store_late;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      next_a[p] = '0;
      next_b[p] = select_scalar[p] ? port_scalar[p] : '0;
      next_late[p] = 1'b0;
      for (int k = 0; k < NB; k++) begin
        next_a[p] = next_a[p] | pick_a[k][p];
        next_b[p] = next_b[p] | pick_b[k][p];
        next_late[p] = next_late[p] | late_pick[k][p];
      end
    end
    next_c = '0;
    next_store = '0;
    for (int k = 0; k < NB; k++) begin
      next_c = next_c | pick_macc[k];
      next_store = next_store | pick_store[k];
    end
    next_store_late = |late_pick_store;
  end

  // Tag stage A (t+k+1), beside the operand registers
  logic [PORTS-1:0] tag_a_write;
  logic tag_a_div;
  logic [NB-1:0] tag_a_bank [PORTS];
  logic [4:0] tag_a_vd [PORTS];
  logic [4:0] tag_a_func [PORTS];
  logic [PORTS-1:0] tag_a_late;
  logic store_write;
  logic [NB-1:0] store_bank;
  logic store_late;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tag_a_write <= '0;
      tag_a_div <= 1'b0;
      store_write <= 1'b0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        tag_a_write[p] <= |(phase[p] & port_mask[p]) && !(p == P_MUL && port_div);
      end
      tag_a_div <= |phase[P_MUL] && port_div;
      store_write <= |(select_store & store_mask);
    end
  end

  always_ff @(posedge core_clk) begin
    operand_a <= next_a;
    operand_b <= next_b;
    operand_c <= next_c;
    store_operand <= next_store;
    tag_a_late <= next_late;
    store_late <= next_store_late;
    store_bank <= select_store;
    for (int p = 0; p < PORTS; p++) begin
      tag_a_bank[p] <= phase[p];
      tag_a_vd[p] <= port_vd[p];
      tag_a_func[p] <= port_func[p];
    end
  end

  // Poison of the sources, with the mismatch of a write-back that was bypassed in its own cycle
  logic [PORTS-1:0] tag_a_poison;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      tag_a_poison[p] = operand_a[p].poison || operand_b[p].poison
                      || (p == P_MUL && operand_c.poison)
                      || (tag_a_late[p] && |(tag_a_bank[p] & mismatch_q));
    end
  end

  // Tag stage B (t+k+2)
  logic [PORTS-1:0] tag_b_write;
  logic [NB-1:0] tag_b_bank [PORTS];
  logic [4:0] tag_b_vd [PORTS];
  logic [PORTS-1:0] tag_b_poison;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tag_b_write <= '0;
      tag_c_write <= '0;
    end else begin
      tag_b_write <= tag_a_write;
      tag_c_write <= tag_b_write;
    end
  end

  always_ff @(posedge core_clk) begin
    tag_b_bank <= tag_a_bank;
    tag_b_vd <= tag_a_vd;
    tag_b_poison <= tag_a_poison;
    tag_c_bank <= tag_b_bank;
    tag_c_vd <= tag_b_vd;
    tag_c_poison <= tag_b_poison;
  end

  // Divider operand poison, kept for its write-back
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < NB; k++) begin
      if (tag_a_div && tag_a_bank[P_MUL][k]) begin
        div_poison[k] <= tag_a_poison[P_MUL];
      end
    end
  end

  // Unit clock gates
  logic [UNIT_TYPES-1:0] unit_clk;

  for (genvar u = 0; u < UNIT_TYPES; u++) begin : g_gate
    exu_clock_gate u_gate (
      .clk(core_clk),
      .en(cg_en_q[u]),
      .test_en(scan_en),
      .gclk(unit_clk[u])
    );
  end

  // Units
  logic [BANK_W-1:0] div_in_bank;
  logic [BANK_W-1:0] divwb_bank;

  always_comb begin
    div_in_bank = '0;
    divwb_bank = '0;
    for (int k = 0; k < NB; k++) begin
      if (tag_a_bank[P_MUL][k]) begin
        div_in_bank = div_in_bank | BANK_W'(k);
      end
      if (divwb_phase[k]) begin
        divwb_bank = divwb_bank | BANK_W'(k);
      end
    end
  end

  exu_alu u_alu (
    .clk(unit_clk[UT_ALU]),
    .rst_n(core_rst_n),
    .in_valid(tag_a_write[P_ALU]),
    .in_func(tag_a_func[P_ALU]),
    .in_a(operand_a[P_ALU].data),
    .in_a_res(operand_a[P_ALU].res),
    .in_b(operand_b[P_ALU].data),
    .in_b_res(operand_b[P_ALU].res),
    .out_valid(out_valid[P_ALU]),
    .out_data(out_data[P_ALU]),
    .out_res(out_res[P_ALU]),
    .out_fault(out_fault[P_ALU])
  );

  exu_mul u_mul (
    .clk(unit_clk[UT_MUL]),
    .rst_n(core_rst_n),
    .in_valid(tag_a_write[P_MUL]),
    .in_func(tag_a_func[P_MUL]),
    .in_a(operand_a[P_MUL].data),
    .in_a_res(operand_a[P_MUL].res),
    .in_b(operand_b[P_MUL].data),
    .in_b_res(operand_b[P_MUL].res),
    .in_c(operand_c.data),
    .in_c_res(operand_c.res),
    .out_valid(out_valid[P_MUL]),
    .out_data(out_data[P_MUL]),
    .out_res(out_res[P_MUL]),
    .out_fault(out_fault[P_MUL])
  );

  exu_div u_div (
    .clk(unit_clk[UT_MUL]),
    .rst_n(core_rst_n),
    .in_valid(tag_a_div),
    .in_func(tag_a_func[P_MUL]),
    .in_bank(div_in_bank),
    .in_a(operand_a[P_MUL].data),
    .in_a_res(operand_a[P_MUL].res),
    .in_b(operand_b[P_MUL].data),
    .in_b_res(operand_b[P_MUL].res),
    .rd_bank(divwb_bank),
    .rd_data(div_data),
    .rd_res(div_res),
    .rd_fault(div_fault),
    .busy(div_busy)
  );

  exu_fadd u_fadd (
    .clk(unit_clk[UT_FADD]),
    .rst_n(core_rst_n),
    .in_valid(tag_a_write[P_FADD]),
    .in_func(tag_a_func[P_FADD]),
    .in_a(operand_a[P_FADD].data),
    .in_a_res(operand_a[P_FADD].res),
    .in_b(operand_b[P_FADD].data),
    .in_b_res(operand_b[P_FADD].res),
    .out_valid(out_valid[P_FADD]),
    .out_data(out_data[P_FADD]),
    .out_res(out_res[P_FADD]),
    .out_fault(out_fault[P_FADD])
  );

  exu_fmul u_fmul (
    .clk(unit_clk[UT_FMUL]),
    .rst_n(core_rst_n),
    .in_valid(tag_a_write[P_FMUL]),
    .in_func(tag_a_func[P_FMUL]),
    .in_a(operand_a[P_FMUL].data),
    .in_a_res(operand_a[P_FMUL].res),
    .in_b(operand_b[P_FMUL].data),
    .in_b_res(operand_b[P_FMUL].res),
    .out_valid(out_valid[P_FMUL]),
    .out_data(out_data[P_FMUL]),
    .out_res(out_res[P_FMUL]),
    .out_fault(out_fault[P_FMUL])
  );

  // Every tagged result has its unit's valid, and the divider is done before its write-back
  for (genvar p = 0; p < PORTS; p++) begin : g_unit_check
    assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on) tag_c_write[p] |-> out_valid[p])
      else $error("port %0d: result tag without unit output", p);
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on) |(divwb_phase & divwb_mask) |-> !div_busy)
    else $error("divider write-back while the divider is busy");

  // Store check, outputs in t+k+2
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      st_err <= 1'b0;
    end else begin
      st_err <= store_write && (res_of(store_operand.data) != store_operand.res || store_operand.poison
                                || (store_late && |(store_bank & mismatch_q)));
    end
  end

  always_ff @(posedge core_clk) begin
    st_data <= store_write ? store_operand.data : 32'd0;
  end

  // Error report of the lowest mismatching bank
  logic [BANK_W-1:0] first_bank;
  logic [4:0] first_vd;
  logic [2:0] first_source;

  always_comb begin
    first_bank = '0;
    first_vd = '0;
    first_source = '0;
    for (int k = NB - 1; k >= 0; k--) begin
      if (mismatch[k]) begin
        first_bank = BANK_W'(k);
        first_vd = wb_vd[k];
        first_source = wb_source[k];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      err_valid <= 1'b0;
      err_multi <= 1'b0;
    end else begin
      err_valid <= |mismatch;
      err_multi <= (mismatch & (mismatch - NB'(1))) != '0;
    end
  end

  always_ff @(posedge core_clk) begin
    err_bank <= first_bank;
    err_reg <= first_vd;
    err_unit <= first_source;
  end

endmodule
