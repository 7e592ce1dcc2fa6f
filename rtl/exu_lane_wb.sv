// Write-back stage of one register-file bank
module exu_lane_wb
  import exu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic next_write,
  input  logic [4:0] next_vd,
  input  logic [2:0] next_source,
  input  rf_word_t next_word,
  input  logic next_fault,
  output logic write,
  output logic [4:0] vd,
  output logic [2:0] source,
  output rf_word_t word,
  output logic mismatch,
  output logic mismatch_q,
  output logic held_write,
  output logic [4:0] held_vd,
  output rf_word_t held_word,
  output rf_word_t sram_word
);

  logic fault;

  // The residue check compares one folded chunk sum with the prediction and the prediction plus the modulus, which
  // saves the final modulo step of res_of on the write path. A prediction equal to the modulus is not a residue.
  function automatic logic residue_ok(input logic [31:0] data, input res_t prediction);
    logic [8:0] sum63;
    logic [9:0] sum127;
    logic [6:0] folded63;
    logic [7:0] folded127;
    logic ok63;
    logic ok127;
    sum63 = {3'b0, data[5:0]} + {3'b0, data[11:6]} + {3'b0, data[17:12]} + {3'b0, data[23:18]}
          + {3'b0, data[29:24]} + {7'b0, data[31:30]};
    sum127 = {3'b0, data[6:0]} + {3'b0, data[13:7]} + {3'b0, data[20:14]} + {3'b0, data[27:21]}
           + {6'b0, data[31:28]};
    folded63 = {1'b0, sum63[5:0]} + {4'b0, sum63[8:6]};
    folded127 = {1'b0, sum127[6:0]} + {5'b0, sum127[9:7]};
    ok63 = prediction.r63 != 6'd63 && (folded63 == {1'b0, prediction.r63} || folded63 == {1'b0, prediction.r63} + 7'd63);
    ok127 = prediction.r127 != 7'd127
         && (folded127 == {1'b0, prediction.r127} || folded127 == {1'b0, prediction.r127} + 8'd127);
    return ok63 && ok127;
  endfunction

  // Write-back register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= next_write;
    end
  end

  always_ff @(posedge clk) begin
    vd <= next_vd;
    source <= next_source;
    word <= next_word;
    fault <= next_fault;
  end

  // Residue check
  assign mismatch = write && (!residue_ok(word.data, word.res) || fault);

  assign sram_word.poison = word.poison || mismatch;
  assign sram_word.res = word.res;
  assign sram_word.data = word.data;

  // Copy for the bypass one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_write <= 1'b0;
    end else begin
      held_write <= write;
    end
  end

  always_ff @(posedge clk) begin
    held_vd <= vd;
    held_word <= sram_word;
    mismatch_q <= mismatch;
  end

endmodule
