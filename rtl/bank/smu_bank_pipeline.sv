// Stages R, E and W of the bank: one read-modify-write of one entry per cycle.
// R reads the macro and the program and folds a merged group's operands into one, E executes the
// program on the entry with forwarding from the two writes still ahead of it, and W writes the
// entry back and hands every member its own response. Configuration reads and writes of an entry
// run through the same stages as fixed programs, so they are ordered and forwarded like requests.
module smu_bank_pipeline
  import smu_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               rst_n,
  input  logic                               reset,

  input  logic [PIPES-1:0]                   grant,
  input  logic [PIPES-1:0]                   pop,
  input  logic [PIPES-1:0][1:0]              position,
  input  logic [PIPES-1:0]                   head_valid,
  input  logic [PIPES-1:0][ENTRY_WIDTH-1:0]  head_entry,
  input  logic [PIPES-1:0][PROG_WIDTH-1:0]   head_prog,
  input  logic [PIPES-1:0][WORD_WIDTH-1:0]   head_opa,
  input  logic [PIPES-1:0][WORD_WIDTH-1:0]   head_opb,
  input  logic [PIPES-1:0][TAG_WIDTH-1:0]    head_tag,
  input  logic [PIPES-1:0]                   head_merge_opb,

  input  logic                               config_issue,
  input  logic [1:0]                         config_op,
  input  logic [ENTRY_WIDTH-1:0]             config_entry,
  input  logic [WORD_WIDTH-1:0]              config_data,

  output logic [PROG_WIDTH-1:0]              program_prog,
  input  logic [PW_RET_LSB+2:0]              program_word,

  output logic [PIPES-1:0]                   response_valid,
  output logic [PIPES-1:0][WORD_WIDTH-1:0]   response_data,
  output logic [PIPES-1:0][TAG_WIDTH-1:0]    response_tag,

  output logic                               cfg_rvalid,
  output logic [WORD_WIDTH-1:0]              cfg_rdata
);

  localparam int ENTRY_BITS = 2 * WORD_WIDTH;
  localparam int WORD_BITS = PW_RET_LSB + 3;

  // Issue register

  logic                              issue_valid;
  logic                              issue_config;
  logic [PIPES-1:0]                  issue_member;
  logic [PIPES-1:0]                  issue_first;
  logic [1:0]                        issue_op;
  logic [ENTRY_WIDTH-1:0]            issue_entry;
  logic [PROG_WIDTH-1:0]             issue_prog;
  logic [WORD_WIDTH-1:0]             issue_opa;
  logic [WORD_WIDTH-1:0]             issue_opb;
  logic [PIPES-1:0][WORD_WIDTH-1:0]  issue_value;
  logic [PIPES-1:0][TAG_WIDTH-1:0]   issue_tag;
  logic [PIPES-1:0][1:0]             issue_position;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_config <= 1'b0;
      issue_member <= '0;
    end else begin
      issue_valid <= (|grant) || config_issue;
      issue_config <= config_issue;
      issue_member <= pop;
    end
  end

  // Group fields, from the granted head
  // The gate opens on any head rather than on a grant, to keep it off the arbiter loop.
  logic                   group_clk;
  logic [ENTRY_WIDTH-1:0] granted_entry;
  logic [PROG_WIDTH-1:0]  granted_prog;
  logic [WORD_WIDTH-1:0]  granted_opa;
  logic [WORD_WIDTH-1:0]  granted_opb;

  always_comb begin
    granted_entry = '0;
    granted_prog = '0;
    granted_opa = '0;
    granted_opb = '0;
    for (int p = 0; p < PIPES; p++) begin
      granted_entry = granted_entry | (grant[p] ? head_entry[p] : '0);
      granted_prog = granted_prog | (grant[p] ? head_prog[p] : '0);
      granted_opa = granted_opa | (grant[p] ? head_opa[p] : '0);
      granted_opb = granted_opb | (grant[p] ? head_opb[p] : '0);
    end
  end

  smu_clock_gate u_group_gate (
    .clk(clk),
    .enable((|head_valid) || config_issue),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk) begin
    issue_first <= grant;
    issue_op <= config_op;
    issue_entry <= config_issue ? config_entry : granted_entry;
    issue_prog <= granted_prog;
    issue_opa <= config_issue ? config_data : granted_opa;
    issue_opb <= granted_opb;
  end

  // Lanes, one for each port
  // A lane loads whenever its port has a head, and keeps the operand that a merge would fold.
  for (genvar p = 0; p < PIPES; p++) begin : g_issue_lane
    logic                  lane_clk;
    logic [WORD_WIDTH-1:0] value;
    logic [TAG_WIDTH-1:0]  tag;
    logic [1:0]            at;

    smu_clock_gate u_lane_gate (
      .clk(clk),
      .enable(head_valid[p]),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      value <= head_merge_opb[p] ? head_opb[p] : head_opa[p];
      tag <= head_tag[p];
      at <= position[p];
    end

    assign issue_value[p] = value;
    assign issue_tag[p] = tag;
    assign issue_position[p] = at;
  end

  // Stage R

  // Program
  logic [WORD_BITS-1:0] config_word;
  logic [WORD_BITS-1:0] word;

  always_comb begin
    config_word = '0;
    case (issue_op)
      CFG_WRITE_LO: config_word[PW_LO_TRUE_LSB +: 4] = UPD_SET;
      CFG_WRITE_HI: config_word[PW_HI_TRUE_LSB +: 4] = UPD_SET;
      default: config_word = '0;
    endcase
  end

  assign program_prog = issue_prog;
  assign word = issue_config ? config_word : program_word;

  // Merge fold
  logic                             merged;
  logic                             merge_hi;
  logic [3:0]                       merge_code;
  logic [PIPES-2:0][WORD_WIDTH-1:0] prefix;
  logic [WORD_WIDTH-1:0]            folded;

  assign merged = |(issue_member & ~issue_first);
  assign merge_hi = word[PW_LO_TRUE_LSB +: 4] == UPD_KEEP;
  assign merge_code = merge_hi ? word[PW_HI_TRUE_LSB +: 4] : word[PW_LO_TRUE_LSB +: 4];

  smu_bank_fold u_fold (
    .code(merge_code),
    .member(issue_member),
    .position(issue_position),
    .value(issue_value),
    .prefix(prefix),
    .total(folded)
  );

  // Read and forwarding select
  // Both entry compares are made here, a cycle ahead, and stage E gets one select bit for each of
  // its ten sources: the eight macros, the result register (near) and the last write (far).
  localparam int MACROS = 8;

  logic                   exe_valid;
  logic [ENTRY_WIDTH-1:0] exe_entry;
  logic                   result_valid;
  logic [ENTRY_WIDTH-1:0] result_entry;
  logic                   near_match;
  logic                   far_match;
  logic [MACROS-1:0]      macro_pick;

  assign near_match = exe_valid && exe_entry == issue_entry;
  assign far_match = result_valid && result_entry == issue_entry && !near_match;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      macro_pick[m] = !near_match && !far_match && issue_entry[9:7] == 3'(m);
    end
  end

  // R to E register
  logic                             exe_config_read;
  logic [PIPES-1:0]                 exe_member;
  logic [WORD_BITS-1:0]             exe_word;
  logic [WORD_WIDTH-1:0]            exe_opa;
  logic [WORD_WIDTH-1:0]            exe_opb;
  logic                             exe_near;
  logic                             exe_far;
  logic [MACROS-1:0]                exe_macro_pick;
  logic                             exe_merged;
  logic                             exe_merge_hi;
  logic [3:0]                       exe_merge_code;
  logic [PIPES-1:0][TAG_WIDTH-1:0]  exe_tag;
  logic [PIPES-1:0][1:0]            exe_position;
  logic [PIPES-2:0][WORD_WIDTH-1:0] exe_prefix;

  always_ff @(posedge clk) begin
    if (reset) begin
      exe_valid <= 1'b0;
      exe_config_read <= 1'b0;
      exe_member <= '0;
    end else begin
      exe_valid <= issue_valid;
      exe_config_read <= issue_config && issue_op == CFG_READ;
      exe_member <= issue_member;
    end
  end

  logic exe_clk;

  smu_clock_gate u_exe_gate (
    .clk(clk),
    .enable(issue_valid),
    .test_enable(scan_en),
    .gated_clk(exe_clk)
  );

  always_ff @(posedge exe_clk) begin
    exe_entry <= issue_entry;
    exe_word <= word;
    exe_opa <= merged ? folded : issue_opa;
    exe_opb <= merged ? folded : issue_opb;
    exe_near <= near_match;
    exe_far <= far_match;
    exe_macro_pick <= macro_pick;
    exe_merged <= merged;
    exe_merge_hi <= merge_hi;
    exe_merge_code <= merge_code;
    exe_tag <= issue_tag;
    exe_position <= issue_position;
  end

  logic exe_prefix_clk;

  smu_clock_gate u_exe_prefix_gate (
    .clk(clk),
    .enable(issue_valid && merged),
    .test_enable(scan_en),
    .gated_clk(exe_prefix_clk)
  );

  always_ff @(posedge exe_prefix_clk) begin
    exe_prefix <= prefix;
  end

  // Stage E

  logic [ENTRY_BITS-1:0] read_data;
  logic [ENTRY_BITS-1:0] result_data;
  logic [ENTRY_BITS-1:0] written_data;
  logic                  result_config_read;

  smu_bank_memory u_memory (
    .clk(clk),
    .scan_en(scan_en),
    .read_valid(issue_valid),
    .read_entry(issue_entry),
    .select(exe_macro_pick),
    .read_data(read_data),
    .write_valid(result_valid && !result_config_read),
    .write_entry(result_entry),
    .write_data(result_data)
  );

  // Forwarding
  // The macro returned the old row if the entry was written at the edge of this read (far), and the
  // result register holds a write that has not happened yet (near).
  logic [ENTRY_BITS-1:0] entry_value;

  assign entry_value = read_data | (exe_near ? result_data : '0) | (exe_far ? written_data : '0);

  // Program execution
  logic [ENTRY_BITS-1:0] new_value;
  logic                  holds;

  smu_bank_alu u_alu (
    .program_word(exe_word[PW_RET_LSB-1:0]),
    .entry(entry_value),
    .opa(exe_opa),
    .opb(exe_opb),
    .result(new_value),
    .holds(holds)
  );

  // E to W register
  logic [PIPES-1:0]                 result_member;
  logic [ENTRY_BITS-1:0]            result_old;
  logic                             result_holds;
  logic [2:0]                       result_ret;
  logic                             result_merged;
  logic                             result_merge_hi;
  logic [3:0]                       result_merge_code;
  logic [PIPES-1:0][TAG_WIDTH-1:0]  result_tag;
  logic [PIPES-1:0][1:0]            result_position;
  logic [PIPES-2:0][WORD_WIDTH-1:0] result_prefix;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_config_read <= 1'b0;
      result_member <= '0;
    end else begin
      result_valid <= exe_valid;
      result_config_read <= exe_config_read;
      result_member <= exe_member;
    end
  end

  logic result_clk;

  smu_clock_gate u_result_gate (
    .clk(clk),
    .enable(exe_valid),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_entry <= exe_entry;
    result_data <= new_value;
    result_old <= entry_value;
    result_holds <= holds;
    result_ret <= exe_word[PW_RET_LSB +: 3];
    result_merged <= exe_merged;
    result_merge_hi <= exe_merge_hi;
    result_merge_code <= exe_merge_code;
    result_tag <= exe_tag;
    result_position <= exe_position;
  end

  logic result_prefix_clk;

  smu_clock_gate u_result_prefix_gate (
    .clk(clk),
    .enable(exe_valid && exe_merged),
    .test_enable(scan_en),
    .gated_clk(result_prefix_clk)
  );

  always_ff @(posedge result_prefix_clk) begin
    result_prefix <= exe_prefix;
  end

  // Stage W

  // Last write, for the far forward
  logic written_clk;

  smu_clock_gate u_written_gate (
    .clk(clk),
    .enable(result_valid),
    .test_enable(scan_en),
    .gated_clk(written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_data <= result_data;
  end

  // Responses
  smu_bank_results u_results (
    .old_entry(result_old),
    .new_entry(result_data),
    .holds(result_holds),
    .ret(result_ret),
    .merged(result_merged),
    .merge_hi(result_merge_hi),
    .code(result_merge_code),
    .prefix(result_prefix),
    .position(result_position),
    .data(response_data)
  );

  assign response_valid = result_member & {PIPES{result_valid}};
  assign response_tag = result_tag;

  // Configuration read beats
  // An entry read holds the return for two cycles, so two reads must arrive at least two cycles apart.
  logic                  beat_lo;
  logic                  beat_hi;
  logic                  high_pending;
  logic [WORD_WIDTH-1:0] config_high;

  assign beat_lo = rst_n && !reset && result_valid && result_config_read;
  assign beat_hi = rst_n && !reset && high_pending;

  always_ff @(posedge clk) begin
    high_pending <= beat_lo;
    cfg_rvalid <= beat_lo || beat_hi;
  end

  logic high_clk;

  smu_clock_gate u_high_gate (
    .clk(clk),
    .enable(beat_lo),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge high_clk) begin
    config_high <= result_data[ENTRY_BITS-1:WORD_WIDTH];
  end

  // Clear cfg_rdata after the last beat and in reset, because the top ORs all eight banks' returns.
  logic rdata_clk;

  smu_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(beat_lo || beat_hi || cfg_rvalid || reset),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (beat_lo) begin
      cfg_rdata <= result_data[WORD_WIDTH-1:0];
    end else if (beat_hi) begin
      cfg_rdata <= config_high;
    end else begin
      cfg_rdata <= '0;
    end
  end

endmodule
