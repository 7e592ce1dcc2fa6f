// Lane integer divider with a checked result buffer
//
// The NB elements of a burst are stored as they arrive and divided one after another on magnitudes by a
// radix-2 restoring loop, DIV_ELEM_CYCLES cycles each: a setup cycle, 32 iterations, and a cycle that
// restores the signs and encodes quotient and remainder. The following cycle, which overlaps the next
// element's setup, writes the result and its residue over the element's dividend, where they wait for
// write-back, and starts the check of the signed results against the operands' stored residues and signs
// and against the division-by-zero and overflow constants. One cycle later the outcome joins them.
module exu_div
  import exu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [4:0] in_func,
  input  logic [BANK_W-1:0] in_bank,
  input  logic [31:0] in_a,
  input  res_t in_a_res,
  input  logic [31:0] in_b,
  input  res_t in_b_res,
  input  logic [BANK_W-1:0] rd_bank,
  output logic [31:0] rd_data,
  output res_t rd_res,
  output logic rd_fault,
  output logic busy
);

  localparam int STEP_W = $clog2(DIV_ELEM_CYCLES);
  localparam logic [STEP_W-1:0] LAST_ITERATION = STEP_W'(32);
  localparam logic [STEP_W-1:0] FINISH_STEP = STEP_W'(DIV_ELEM_CYCLES - 1);
  localparam logic [BANK_W-1:0] LAST_ELEMENT = BANK_W'(NB - 1);

  // Residue of the magnitude of a word that is read as negative: r(2^32 - x) = r(2^32) - r(x)
  function automatic res_t magnitude_res(input res_t x, input logic negative);
    return negative ? res_sub(RES_2_32, x) : x;
  endfunction

  // Element buffer: dividend and divisor on arrival, then the result in place of the dividend
  logic [31:0] word [NB];
  res_t word_res [NB];
  logic word_fault [NB];
  logic [31:0] divisor [NB];
  res_t divisor_res [NB];
  logic [4:0] func;

  // Element sequence
  logic start;
  logic running;
  logic [BANK_W-1:0] element;
  logic [STEP_W-1:0] step;
  assign start = in_valid & (in_bank == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      step <= '0;
    end else if (start) begin
      running <= 1'b1;
      element <= '0;
      step <= '0;
    end else if (running) begin
      if (step == FINISH_STEP) begin
        step <= '0;
        element <= element + 1'b1;
        if (element == LAST_ELEMENT) begin
          running <= 1'b0;
        end
      end else begin
        step <= step + 1'b1;
      end
    end
  end

  logic setup;
  logic iterate;
  logic finish;
  assign setup = running & (step == '0);
  assign iterate = running & (step != '0) & (step <= LAST_ITERATION);
  assign finish = running & (step == FINISH_STEP);

  // Setup: magnitudes, signs and source checks
  logic signed_op;
  logic remainder_op;
  logic [31:0] setup_dividend;
  logic [31:0] setup_divisor;
  logic setup_dividend_negative;
  logic setup_divisor_negative;
  logic setup_fault;
  assign signed_op = (func == F_DIV) | (func == F_REM);
  assign remainder_op = (func == F_REM) | (func == F_REMU);
  assign setup_dividend = word[element];
  assign setup_divisor = divisor[element];
  assign setup_dividend_negative = signed_op & setup_dividend[31];
  assign setup_divisor_negative = signed_op & setup_divisor[31];
  assign setup_fault = (res_of(setup_dividend) != word_res[element])
                     | (res_of(setup_divisor) != divisor_res[element]);

  // Restoring iteration: the dividend shifts out of the quotient register as quotient bits shift in
  logic [31:0] quotient;
  logic [31:0] remainder;
  logic [31:0] divisor_magnitude;
  logic dividend_negative;
  logic divisor_negative;
  logic divide_by_zero;
  logic source_fault;
  logic [32:0] shifted;
  logic [32:0] trial;
  logic fits;
  assign shifted = {remainder, quotient[31]};
  assign trial = {1'b0, shifted[31:0]} - {1'b0, divisor_magnitude};
  assign fits = shifted[32] | ~trial[32];

  always_ff @(posedge clk) begin
    if (setup) begin
      quotient <= setup_dividend_negative ? -setup_dividend : setup_dividend;
      remainder <= '0;
      divisor_magnitude <= setup_divisor_negative ? -setup_divisor : setup_divisor;
      dividend_negative <= setup_dividend_negative;
      divisor_negative <= setup_divisor_negative;
      divide_by_zero <= setup_divisor == '0;
      source_fault <= setup_fault;
    end else if (iterate) begin
      quotient <= {quotient[30:0], fits};
      remainder <= fits ? trial[31:0] : shifted[31:0];
    end
  end

  // Finish: signs restored and results encoded
  // Division by zero keeps the all-ones quotient of the loop unnegated. Overflow needs no case of its own,
  // because the loop already returns 2^31 and a remainder of 0 with positive signs.
  logic negate_quotient;
  logic negate_remainder;
  logic [31:0] quotient_result;
  logic [31:0] remainder_result;
  assign negate_quotient = (dividend_negative ^ divisor_negative) & ~divide_by_zero;
  assign negate_remainder = dividend_negative;
  assign quotient_result = negate_quotient ? -quotient : quotient;
  assign remainder_result = negate_remainder ? -remainder : remainder;

  logic finish_valid;
  logic [BANK_W-1:0] finish_element;
  logic finish_signed;
  logic finish_remainder_op;
  logic [31:0] finish_quotient;
  logic [31:0] finish_remainder;
  res_t finish_quotient_res;
  res_t finish_remainder_res;
  logic finish_remainder_small;
  logic finish_source_fault;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      finish_element <= element;
      finish_signed <= signed_op;
      finish_remainder_op <= remainder_op;
      finish_quotient <= quotient_result;
      finish_remainder <= remainder_result;
      finish_quotient_res <= res_of(quotient_result);
      finish_remainder_res <= res_of(remainder_result);
      finish_remainder_small <= remainder < divisor_magnitude;
      finish_source_fault <= source_fault;
    end
  end

  // Result check, first half
  // Signs are taken again from the stored operands, not from the loop's flags, so that a wrong sign
  // decision in setup or finish cannot also bend the check.
  logic [31:0] check_dividend;
  logic [31:0] check_divisor;
  logic check_dividend_negative;
  logic check_divisor_negative;
  logic quotient_sign_ok;
  logic remainder_sign_ok;
  logic zero_divisor;
  logic overflow;
  assign check_dividend = word[finish_element];
  assign check_divisor = divisor[finish_element];
  assign check_dividend_negative = finish_signed & check_dividend[31];
  assign check_divisor_negative = finish_signed & check_divisor[31];
  assign quotient_sign_ok = ~finish_signed | (finish_quotient == '0)
                          | (finish_quotient[31] == (check_dividend_negative ^ check_divisor_negative));
  assign remainder_sign_ok = ~finish_signed | (finish_remainder == '0)
                           | (finish_remainder[31] == check_dividend_negative);
  assign zero_divisor = check_divisor == '0;
  assign overflow = finish_signed & (check_dividend == 32'h8000_0000) & (check_divisor == 32'hFFFF_FFFF);

  logic check_valid;
  logic [BANK_W-1:0] check_element;
  res_t check_quotient_res;
  res_t check_divisor_res;
  res_t check_target_res;
  logic check_constant;
  logic check_constant_ok;
  logic check_others_ok;
  logic check_source_fault;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= finish_valid;
    end
  end

  // The relation r(|q|) r(|d|) + r(|rem|) = r(|a|) is split as r(|q|) r(|d|) = r(|a|) - r(|rem|)
  always_ff @(posedge clk) begin
    if (finish_valid) begin
      check_element <= finish_element;
      check_quotient_res <= magnitude_res(finish_quotient_res, finish_signed & finish_quotient[31]);
      check_divisor_res <= magnitude_res(divisor_res[finish_element], check_divisor_negative);
      check_target_res <= res_sub(magnitude_res(word_res[finish_element], check_dividend_negative),
                                  magnitude_res(finish_remainder_res, finish_signed & finish_remainder[31]));
      check_constant <= zero_divisor | overflow;
      check_constant_ok <= zero_divisor ? (finish_quotient == 32'hFFFF_FFFF) & (finish_remainder == check_dividend)
                                        : (finish_quotient == 32'h8000_0000) & (finish_remainder == '0);
      check_others_ok <= finish_remainder_small & quotient_sign_ok & remainder_sign_ok;
      check_source_fault <= finish_source_fault;
    end
  end

  // Result check, second half
  logic check_pass;
  assign check_pass = check_constant ? check_constant_ok
                    : check_others_ok & (res_mul(check_quotient_res, check_divisor_res) == check_target_res);

  // Element buffer writes: the result after the first half of the check, its outcome after the second
  always_ff @(posedge clk) begin
    if (finish_valid) begin
      word[finish_element] <= finish_remainder_op ? finish_remainder : finish_quotient;
      word_res[finish_element] <= finish_remainder_op ? finish_remainder_res : finish_quotient_res;
    end
    if (check_valid) begin
      word_fault[check_element] <= ~check_pass | check_source_fault;
    end
    if (in_valid) begin
      word[in_bank] <= in_a;
      word_res[in_bank] <= in_a_res;
      divisor[in_bank] <= in_b;
      divisor_res[in_bank] <= in_b_res;
      func <= in_func;
    end
  end

  assign rd_data = word[rd_bank];
  assign rd_res = word_res[rd_bank];
  assign rd_fault = word_fault[rd_bank];
  assign busy = running | finish_valid | check_valid;

  // Assertion state only. It starts clear and is set after 16 cycles in reset, by when a random start has left
  // the reset synchronizer, so that the checks never judge the state from before the first reset.
  logic [4:0] reset_cycles = 5'd0;
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 5'd0;
    end else if (reset_cycles != 5'd16) begin
      reset_cycles <= reset_cycles + 5'd1;
    end
    if (reset_cycles == 5'd16) begin
      checks_on <= 1'b1;
    end
  end

  // A burst must not arrive before the previous one has been divided and read
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && start) begin
      assert (!busy)
      else $error("exu_div: new burst while the divider is busy");
    end
  end

endmodule
