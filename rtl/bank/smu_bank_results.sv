// Stage W response value of every member of a group, as each would have seen it in age order.
// For a merged group the member at position i sees the merged half after prefix[i-1] as its old
// value and after prefix[i] as its new one. The fourth member's new value is the result itself.
// A request that went alone takes the old and new entries of stage E unchanged.
module smu_bank_results
  import smu_pkg::*;
(
  input  logic [2*WORD_WIDTH-1:0]           old_entry,
  input  logic [2*WORD_WIDTH-1:0]           new_entry,
  input  logic                              holds,
  input  logic [2:0]                        ret,
  input  logic                              merged,
  input  logic                              merge_hi,
  input  logic [3:0]                        code,
  input  logic [PIPES-2:0][WORD_WIDTH-1:0]  prefix,
  input  logic [PIPES-1:0][1:0]             position,
  output logic [PIPES-1:0][WORD_WIDTH-1:0]  data
);

  // Merged half after each prefix
  // level[0] is the old half and level[i+1] the half after prefix[i].
  logic [WORD_WIDTH-1:0] base;
  logic [WORD_WIDTH-1:0] final_half;
  logic [WORD_WIDTH-1:0] level [PIPES+1];

  assign base = merge_hi ? old_entry[2*WORD_WIDTH-1:WORD_WIDTH] : old_entry[WORD_WIDTH-1:0];
  assign final_half = merge_hi ? new_entry[2*WORD_WIDTH-1:WORD_WIDTH] : new_entry[WORD_WIDTH-1:0];

  function automatic logic [WORD_WIDTH-1:0] apply(logic [WORD_WIDTH-1:0] operand, logic [WORD_WIDTH-1:0] sum,
                                                  logic operand_below);
    case (code)
      UPD_ADD: apply = sum;
      UPD_UMIN: apply = operand_below ? operand : base;
      UPD_UMAX: apply = operand_below ? base : operand;
      default: apply = base | operand;
    endcase
  endfunction

  assign level[0] = base;
  assign level[PIPES] = final_half;

  for (genvar i = 0; i < PIPES - 1; i++) begin : g_level
    logic [WORD_WIDTH-1:0] sum;
    logic                  prefix_below;

    smu_bank_adder u_sum (
      .a(base),
      .b(prefix[i]),
      .carry_in(1'b0),
      .sum(sum)
    );

    smu_bank_less u_below (
      .a(prefix[i]),
      .b(base),
      .less(prefix_below)
    );

    assign level[i+1] = apply(prefix[i], sum, prefix_below);
  end

  // Values for each member
  for (genvar p = 0; p < PIPES; p++) begin : g_member
    logic [2:0]              at;
    logic [WORD_WIDTH-1:0]   seen_old;
    logic [WORD_WIDTH-1:0]   seen_new;
    logic [2*WORD_WIDTH-1:0] old_value;
    logic [2*WORD_WIDTH-1:0] new_value;

    assign at = {1'b0, position[p]};
    assign seen_old = level[at];
    assign seen_new = level[at + 3'd1];

    always_comb begin
      if (!merged) begin
        old_value = old_entry;
        new_value = new_entry;
      end else if (merge_hi) begin
        old_value = {seen_old, old_entry[WORD_WIDTH-1:0]};
        new_value = {seen_new, old_entry[WORD_WIDTH-1:0]};
      end else begin
        old_value = {old_entry[2*WORD_WIDTH-1:WORD_WIDTH], seen_old};
        new_value = {old_entry[2*WORD_WIDTH-1:WORD_WIDTH], seen_new};
      end

      case (ret)
        RET_OLD_LO: data[p] = old_value[WORD_WIDTH-1:0];
        RET_OLD_HI: data[p] = old_value[2*WORD_WIDTH-1:WORD_WIDTH];
        RET_NEW_LO: data[p] = new_value[WORD_WIDTH-1:0];
        RET_NEW_HI: data[p] = new_value[2*WORD_WIDTH-1:WORD_WIDTH];
        RET_COND: data[p] = WORD_WIDTH'(holds);
        default: data[p] = '0;
      endcase
    end
  end

endmodule
