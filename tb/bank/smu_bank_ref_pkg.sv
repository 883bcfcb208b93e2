// Program semantics for the bank testbench
package smu_bank_ref_pkg;

  import smu_pkg::*;

  function automatic logic [31:0] half_update(input logic [3:0] code, input logic [31:0] value,
                                              input logic [31:0] operand);
    case (code)
      UPD_SET: return operand;
      UPD_ADD: return value + operand;
      UPD_SUB: return value - operand;
      UPD_UMIN: return (value < operand) ? value : operand;
      UPD_UMAX: return (value > operand) ? value : operand;
      UPD_OR: return value | operand;
      UPD_AND: return value & operand;
      UPD_XOR: return value ^ operand;
      UPD_CLEAR: return 32'd0;
      default: return value;
    endcase
  endfunction

  function automatic bit condition_holds(input logic [31:0] word, input logic [63:0] entry,
                                         input logic [31:0] opa, input logic [31:0] opb);
    logic [31:0] x;
    logic [31:0] y;
    x = word[PW_COND_HALF] ? entry[63:32] : entry[31:0];
    y = word[PW_COND_OPERAND] ? opb : opa;
    case (word[PW_COND_LSB +: 3])
      COND_ALWAYS: return 1'b1;
      COND_NEVER: return 1'b0;
      COND_EQ: return x == y;
      COND_NE: return x != y;
      COND_ULT: return x < y;
      COND_UGE: return x >= y;
      COND_SLT: return $signed(x) < $signed(y);
      default: return $signed(x) >= $signed(y);
    endcase
  endfunction

  // One read-modify-write, returns the response value
  function automatic logic [31:0] run_program(input logic [31:0] word, input logic [63:0] entry,
                                              input logic [31:0] opa, input logic [31:0] opb,
                                              output logic [63:0] updated);
    bit holds;
    logic [3:0] lo_code;
    logic [3:0] hi_code;
    logic [31:0] lo_new;
    logic [31:0] hi_new;
    holds = condition_holds(word, entry, opa, opb);
    lo_code = holds ? word[PW_LO_TRUE_LSB +: 4] : word[PW_LO_FALSE_LSB +: 4];
    hi_code = holds ? word[PW_HI_TRUE_LSB +: 4] : word[PW_HI_FALSE_LSB +: 4];
    lo_new = half_update(lo_code, entry[31:0], word[PW_LO_OPERAND] ? opb : opa);
    hi_new = half_update(hi_code, entry[63:32], word[PW_HI_OPERAND] ? opb : opa);
    updated = {hi_new, lo_new};
    case (word[PW_RET_LSB +: 3])
      RET_OLD_LO: return entry[31:0];
      RET_OLD_HI: return entry[63:32];
      RET_NEW_LO: return lo_new;
      RET_NEW_HI: return hi_new;
      RET_COND: return {31'd0, holds};
      default: return 32'd0;
    endcase
  endfunction

  function automatic bit is_merge_update(input logic [3:0] code);
    return code == UPD_ADD || code == UPD_UMIN || code == UPD_UMAX || code == UPD_OR;
  endfunction

  // Codes 10 to 15 keep the half too, but only code 0 lets the other half merge
  function automatic bit is_mergeable(input logic [31:0] word);
    logic [3:0] lo_true;
    logic [3:0] hi_true;
    lo_true = word[PW_LO_TRUE_LSB +: 4];
    hi_true = word[PW_HI_TRUE_LSB +: 4];
    if (word[PW_COND_LSB +: 3] != COND_ALWAYS) return 1'b0;
    return (is_merge_update(lo_true) && hi_true == UPD_KEEP) || (is_merge_update(hi_true) && lo_true == UPD_KEEP);
  endfunction

  function automatic logic [31:0] make_program(input logic [2:0] cond, input bit cond_half, input bit cond_operand,
                                               input logic [3:0] lo_true, input logic [3:0] lo_false,
                                               input logic [3:0] hi_true, input logic [3:0] hi_false,
                                               input bit lo_operand, input bit hi_operand,
                                               input logic [2:0] ret);
    logic [31:0] word;
    word = '0;
    word[PW_COND_LSB +: 3] = cond;
    word[PW_COND_HALF] = cond_half;
    word[PW_COND_OPERAND] = cond_operand;
    word[PW_LO_TRUE_LSB +: 4] = lo_true;
    word[PW_LO_FALSE_LSB +: 4] = lo_false;
    word[PW_HI_TRUE_LSB +: 4] = hi_true;
    word[PW_HI_FALSE_LSB +: 4] = hi_false;
    word[PW_LO_OPERAND] = lo_operand;
    word[PW_HI_OPERAND] = hi_operand;
    word[PW_RET_LSB +: 3] = ret;
    return word;
  endfunction

endpackage
