// Stage E program execution on one entry: the condition and both half updates in parallel.
module smu_bank_alu
  import smu_pkg::*;
(
  input  logic [PW_RET_LSB-1:0]   program_word,
  input  logic [2*WORD_WIDTH-1:0] entry,
  input  logic [WORD_WIDTH-1:0]   opa,
  input  logic [WORD_WIDTH-1:0]   opb,
  output logic [2*WORD_WIDTH-1:0] result,
  output logic                    holds
);

  // Fields
  logic [2:0] cond;
  logic       cond_half;
  logic       cond_operand;
  logic [3:0] lo_true;
  logic [3:0] lo_false;
  logic [3:0] hi_true;
  logic [3:0] hi_false;
  logic       lo_operand;
  logic       hi_operand;

  assign cond = program_word[PW_COND_LSB +: 3];
  assign cond_half = program_word[PW_COND_HALF];
  assign cond_operand = program_word[PW_COND_OPERAND];
  assign lo_true = program_word[PW_LO_TRUE_LSB +: 4];
  assign lo_false = program_word[PW_LO_FALSE_LSB +: 4];
  assign hi_true = program_word[PW_HI_TRUE_LSB +: 4];
  assign hi_false = program_word[PW_HI_FALSE_LSB +: 4];
  assign lo_operand = program_word[PW_LO_OPERAND];
  assign hi_operand = program_word[PW_HI_OPERAND];

  // Condition
  logic [WORD_WIDTH-1:0] lo;
  logic [WORD_WIDTH-1:0] hi;
  logic [WORD_WIDTH-1:0] x;
  logic [WORD_WIDTH-1:0] y;
  logic                  equal;
  logic                  below;
  logic                  signed_below;

  assign lo = entry[WORD_WIDTH-1:0];
  assign hi = entry[2*WORD_WIDTH-1:WORD_WIDTH];
  assign x = cond_half ? hi : lo;
  assign y = cond_operand ? opb : opa;

  assign equal = x == y;
  smu_bank_less u_below (
    .a(x),
    .b(y),
    .less(below)
  );
  assign signed_below = (x[WORD_WIDTH-1] != y[WORD_WIDTH-1]) ? x[WORD_WIDTH-1] : below;

  always_comb begin
    case (cond)
      COND_ALWAYS: holds = 1'b1;
      COND_NEVER: holds = 1'b0;
      COND_EQ: holds = equal;
      COND_NE: holds = !equal;
      COND_ULT: holds = below;
      COND_UGE: holds = !below;
      COND_SLT: holds = signed_below;
      COND_SGE: holds = !signed_below;
    endcase
  end

  // Half updates
  smu_bank_update u_lo (
    .half(lo),
    .operand(lo_operand ? opb : opa),
    .true_code(lo_true),
    .false_code(lo_false),
    .holds(holds),
    .result(result[WORD_WIDTH-1:0])
  );

  smu_bank_update u_hi (
    .half(hi),
    .operand(hi_operand ? opb : opa),
    .true_code(hi_true),
    .false_code(hi_false),
    .holds(holds),
    .result(result[2*WORD_WIDTH-1:WORD_WIDTH])
  );

endmodule
