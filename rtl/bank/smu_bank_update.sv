// Both candidate updates of one entry half, chosen by the condition at the very end.
// Every operation is computed once from the half and its operand, the true and false codes each
// pick one, and the condition only drives the last select, because it settles about as late as
// the adders do.
module smu_bank_update
  import smu_pkg::*;
(
  input  logic [WORD_WIDTH-1:0] half,
  input  logic [WORD_WIDTH-1:0] operand,
  input  logic [3:0]            true_code,
  input  logic [3:0]            false_code,
  input  logic                  holds,
  output logic [WORD_WIDTH-1:0] result
);

  // Operations
  logic [WORD_WIDTH-1:0] sum;
  logic [WORD_WIDTH-1:0] difference;
  logic                  half_below;
  logic [WORD_WIDTH-1:0] least;
  logic [WORD_WIDTH-1:0] most;

  smu_bank_adder u_sum (
    .a(half),
    .b(operand),
    .carry_in(1'b0),
    .sum(sum)
  );

  smu_bank_adder u_difference (
    .a(half),
    .b(~operand),
    .carry_in(1'b1),
    .sum(difference)
  );

  smu_bank_less u_below (
    .a(half),
    .b(operand),
    .less(half_below)
  );
  assign least = half_below ? half : operand;
  assign most = half_below ? operand : half;

  function automatic logic [WORD_WIDTH-1:0] pick(logic [3:0] code);
    case (code)
      UPD_SET: pick = operand;
      UPD_ADD: pick = sum;
      UPD_SUB: pick = difference;
      UPD_UMIN: pick = least;
      UPD_UMAX: pick = most;
      UPD_OR: pick = half | operand;
      UPD_AND: pick = half & operand;
      UPD_XOR: pick = half ^ operand;
      UPD_CLEAR: pick = '0;
      default: pick = half;
    endcase
  endfunction

  // Outcomes
  logic [WORD_WIDTH-1:0] if_true;
  logic [WORD_WIDTH-1:0] if_false;

  assign if_true = pick(true_code);
  assign if_false = pick(false_code);
  assign result = holds ? if_true : if_false;

endmodule
