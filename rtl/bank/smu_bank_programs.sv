// The bank's copy of the sixteen programs, with the merge class looked up for each arriving request
// and the merge operand for each queue head. A program write lands in the table at its grant. The
// loaded mask and the class bits are reset and never gated, so a program that was not loaded since
// reset reads as PROG_UNLOADED and never merges.
module smu_bank_programs
  import smu_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               reset,

  input  logic                               write_valid,
  input  logic [PROG_WIDTH-1:0]              write_prog,
  input  logic [PW_RET_LSB+2:0]              write_word,

  input  logic [PROG_WIDTH-1:0]              read_prog,
  output logic [PW_RET_LSB+2:0]              read_word,

  input  logic [PIPES-1:0][PROG_WIDTH-1:0]   lookup_prog,
  output logic [PIPES-1:0]                   lookup_mergeable,

  input  logic [PIPES-1:0][PROG_WIDTH-1:0]   head_prog,
  output logic [PIPES-1:0]                   head_merge_opb
);

  // Bits 31:26 of a program word are unused and are not stored.
  localparam int STORED_BITS = PW_RET_LSB + 3;

  logic [STORED_BITS-1:0] words [PROGRAMS];
  logic [PROGRAMS-1:0]    loaded;
  logic [PROGRAMS-1:0]    mergeable;
  logic [PROGRAMS-1:0]    merge_opb;

  // Merge class of the written word
  logic [2:0] write_cond;
  logic [3:0] write_lo_true;
  logic [3:0] write_hi_true;
  logic       write_lo_merges;
  logic       write_hi_merges;
  logic       write_mergeable;
  logic       write_merge_opb;

  assign write_cond = write_word[PW_COND_LSB +: 3];
  assign write_lo_true = write_word[PW_LO_TRUE_LSB +: 4];
  assign write_hi_true = write_word[PW_HI_TRUE_LSB +: 4];

  function automatic logic merges(logic [3:0] code);
    return code == UPD_ADD || code == UPD_UMIN || code == UPD_UMAX || code == UPD_OR;
  endfunction

  assign write_lo_merges = merges(write_lo_true);
  assign write_hi_merges = merges(write_hi_true);

  // Only code 0 counts as keep here. Codes 10 to 15 act as keep but leave the program unmergeable.
  assign write_mergeable = write_cond == COND_ALWAYS
      && ((write_lo_merges && write_hi_true == UPD_KEEP) || (write_hi_merges && write_lo_true == UPD_KEEP));

  // The operand that a mergeable program folds, opa or opb of its updated half
  assign write_merge_opb = write_lo_merges ? write_word[PW_LO_OPERAND] : write_word[PW_HI_OPERAND];

  // Table
  for (genvar n = 0; n < PROGRAMS; n++) begin : g_program
    logic word_clk;
    logic selected;

    assign selected = write_valid && write_prog == PROG_WIDTH'(n);

    smu_clock_gate u_word_gate (
      .clk(clk),
      .enable(selected),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    logic [STORED_BITS-1:0] stored;

    always_ff @(posedge word_clk) begin
      stored <= write_word;
    end

    assign words[n] = stored;

    always_ff @(posedge clk) begin
      if (reset) begin
        loaded[n] <= 1'b0;
        mergeable[n] <= 1'b0;
        merge_opb[n] <= 1'b0;
      end else if (selected) begin
        loaded[n] <= 1'b1;
        mergeable[n] <= write_mergeable;
        merge_opb[n] <= write_merge_opb;
      end
    end
  end

  // Read for stage R
  assign read_word = loaded[read_prog] ? words[read_prog] : PROG_UNLOADED[STORED_BITS-1:0];

  // Lookups for the ports
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      lookup_mergeable[p] = mergeable[lookup_prog[p]];
      head_merge_opb[p] = merge_opb[head_prog[p]];
    end
  end

endmodule
