// Stage R operand fold of a merged group.
// The members' operands are sorted by position, and prefix[i] combines positions 0 to i with the
// group's add, minimum, maximum or OR. The last member's fold is the total of the whole group.
// The minimum and maximum share one set of six comparators. Ties go to the lower position for
// the minimum and to the higher for the maximum, so every prefix is one comparator deep.
module smu_bank_fold
  import smu_pkg::*;
(
  input  logic [3:0]                        code,
  input  logic [PIPES-1:0]                  member,
  input  logic [PIPES-1:0][1:0]             position,
  input  logic [PIPES-1:0][WORD_WIDTH-1:0]  value,
  output logic [PIPES-2:0][WORD_WIDTH-1:0]  prefix,
  output logic [WORD_WIDTH-1:0]             total
);

  // Operands by position
  logic [PIPES-1:0][WORD_WIDTH-1:0] sorted;
  logic [PIPES-1:0]                 occupied;
  logic [PIPES-1:0]                 last;

  for (genvar j = 0; j < PIPES; j++) begin : g_position
    logic [PIPES-1:0]      here;
    logic [WORD_WIDTH-1:0] picked [PIPES];
    logic [WORD_WIDTH-1:0] gathered;

    for (genvar p = 0; p < PIPES; p++) begin : g_lane
      assign here[p] = member[p] && position[p] == 2'(j);
      assign picked[p] = here[p] ? value[p] : '0;
    end

    always_comb begin
      gathered = '0;
      for (int p = 0; p < PIPES; p++) begin
        gathered = gathered | picked[p];
      end
    end

    assign sorted[j] = gathered;
    assign occupied[j] = |here;

    if (j == PIPES - 1) begin : g_end
      assign last[j] = occupied[j];
    end else begin : g_inner
      assign last[j] = occupied[j] && !occupied[j+1];
    end
  end

  // Sums, through carry-save stages
  logic [WORD_WIDTH-1:0]            save_sum;
  logic [WORD_WIDTH-1:0]            save_carry;
  logic [WORD_WIDTH-1:0]            four_sum;
  logic [WORD_WIDTH-1:0]            four_carry;
  logic [PIPES-1:0][WORD_WIDTH-1:0] sum;

  assign save_sum = sorted[0] ^ sorted[1] ^ sorted[2];
  assign save_carry = {(sorted[0][WORD_WIDTH-2:0] & sorted[1][WORD_WIDTH-2:0])
      | (sorted[0][WORD_WIDTH-2:0] & sorted[2][WORD_WIDTH-2:0])
      | (sorted[1][WORD_WIDTH-2:0] & sorted[2][WORD_WIDTH-2:0]), 1'b0};
  assign four_sum = save_sum ^ save_carry ^ sorted[3];
  assign four_carry = {(save_sum[WORD_WIDTH-2:0] & save_carry[WORD_WIDTH-2:0])
      | (save_sum[WORD_WIDTH-2:0] & sorted[3][WORD_WIDTH-2:0])
      | (save_carry[WORD_WIDTH-2:0] & sorted[3][WORD_WIDTH-2:0]), 1'b0};

  assign sum[0] = sorted[0];

  smu_bank_adder u_sum_two (
    .a(sorted[0]),
    .b(sorted[1]),
    .carry_in(1'b0),
    .sum(sum[1])
  );

  smu_bank_adder u_sum_three (
    .a(save_sum),
    .b(save_carry),
    .carry_in(1'b0),
    .sum(sum[2])
  );

  smu_bank_adder u_sum_four (
    .a(four_sum),
    .b(four_carry),
    .carry_in(1'b0),
    .sum(sum[3])
  );

  // ORs
  logic [PIPES-1:0][WORD_WIDTH-1:0] combined;

  assign combined[0] = sorted[0];
  assign combined[1] = sorted[0] | sorted[1];
  assign combined[2] = sorted[0] | sorted[1] | sorted[2];
  assign combined[3] = sorted[0] | sorted[1] | sorted[2] | sorted[3];

  // Minimum and maximum
  // lower[i][j], for i < j, is set when position j holds a strictly smaller value than position i.
  logic [PIPES-2:0][PIPES-1:0] lower;

  for (genvar i = 0; i < PIPES - 1; i++) begin : g_row
    for (genvar j = 0; j < PIPES; j++) begin : g_column
      if (i < j) begin : g_compare
        smu_bank_less u_less (
          .a(sorted[j]),
          .b(sorted[i]),
          .less(lower[i][j])
        );
      end else begin : g_none
        assign lower[i][j] = 1'b0;
      end
    end
  end

  // least[k] and most[k] pick the one position of 0 to k that wins against all the others.
  logic [PIPES-1:0][WORD_WIDTH-1:0] least;
  logic [PIPES-1:0][WORD_WIDTH-1:0] most;

  for (genvar k = 0; k < PIPES; k++) begin : g_prefix
    logic [WORD_WIDTH-1:0] least_pick [k+1];
    logic [WORD_WIDTH-1:0] most_pick [k+1];
    logic [WORD_WIDTH-1:0] least_value;
    logic [WORD_WIDTH-1:0] most_value;

    for (genvar i = 0; i <= k; i++) begin : g_candidate
      logic [PIPES-1:0] least_beats;
      logic [PIPES-1:0] most_beats;

      for (genvar j = 0; j < PIPES; j++) begin : g_rival
        if (j > k || j == i) begin : g_none
          assign least_beats[j] = 1'b1;
          assign most_beats[j] = 1'b1;
        end else if (j > i) begin : g_later
          assign least_beats[j] = !lower[i][j];
          assign most_beats[j] = lower[i][j];
        end else begin : g_earlier
          assign least_beats[j] = lower[j][i];
          assign most_beats[j] = !lower[j][i];
        end
      end

      assign least_pick[i] = (&least_beats) ? sorted[i] : '0;
      assign most_pick[i] = (&most_beats) ? sorted[i] : '0;
    end

    always_comb begin
      least_value = '0;
      most_value = '0;
      for (int i = 0; i <= k; i++) begin
        least_value = least_value | least_pick[i];
        most_value = most_value | most_pick[i];
      end
    end

    assign least[k] = least_value;
    assign most[k] = most_value;
  end

  // Operation and the whole group
  logic [PIPES-1:0][WORD_WIDTH-1:0] folds;
  logic [WORD_WIDTH-1:0]            ends [PIPES];

  for (genvar k = 0; k < PIPES; k++) begin : g_fold
    always_comb begin
      case (code)
        UPD_ADD: folds[k] = sum[k];
        UPD_UMIN: folds[k] = least[k];
        UPD_UMAX: folds[k] = most[k];
        default: folds[k] = combined[k];
      endcase
    end

    assign ends[k] = last[k] ? folds[k] : '0;
  end

  always_comb begin
    total = '0;
    for (int k = 0; k < PIPES; k++) begin
      total = total | ends[k];
    end
  end

  assign prefix = folds[PIPES-2:0];

endmodule
