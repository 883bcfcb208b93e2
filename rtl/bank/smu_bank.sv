// One bank partition of Kaolin-SMU: 1,024 entries of 64 bits and the read-modify-write pipeline
// in front of them. Requests from the four ports wait in their port queues, and each cycle the
// arbiter starts one update, or one merged group of updates to one entry, or a configuration
// operation. The update passes stages R, E and W, and each requester's response leaves through
// its port's response queue under the top's response credits.
module smu_bank
  import smu_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic [2:0]             bank_id,

  input  logic                   req0_valid,
  input  logic [ENTRY_WIDTH-1:0] req0_index,
  input  logic [PROG_WIDTH-1:0]  req0_prog,
  input  logic [WORD_WIDTH-1:0]  req0_opa,
  input  logic [WORD_WIDTH-1:0]  req0_opb,
  input  logic [TAG_WIDTH-1:0]   req0_tag,
  output logic                   req0_deq,

  input  logic                   req1_valid,
  input  logic [ENTRY_WIDTH-1:0] req1_index,
  input  logic [PROG_WIDTH-1:0]  req1_prog,
  input  logic [WORD_WIDTH-1:0]  req1_opa,
  input  logic [WORD_WIDTH-1:0]  req1_opb,
  input  logic [TAG_WIDTH-1:0]   req1_tag,
  output logic                   req1_deq,

  input  logic                   req2_valid,
  input  logic [ENTRY_WIDTH-1:0] req2_index,
  input  logic [PROG_WIDTH-1:0]  req2_prog,
  input  logic [WORD_WIDTH-1:0]  req2_opa,
  input  logic [WORD_WIDTH-1:0]  req2_opb,
  input  logic [TAG_WIDTH-1:0]   req2_tag,
  output logic                   req2_deq,

  input  logic                   req3_valid,
  input  logic [ENTRY_WIDTH-1:0] req3_index,
  input  logic [PROG_WIDTH-1:0]  req3_prog,
  input  logic [WORD_WIDTH-1:0]  req3_opa,
  input  logic [WORD_WIDTH-1:0]  req3_opb,
  input  logic [TAG_WIDTH-1:0]   req3_tag,
  output logic                   req3_deq,

  output logic                   rsp0_valid,
  output logic [WORD_WIDTH-1:0]  rsp0_data,
  output logic [TAG_WIDTH-1:0]   rsp0_tag,
  input  logic                   rsp0_credit,

  output logic                   rsp1_valid,
  output logic [WORD_WIDTH-1:0]  rsp1_data,
  output logic [TAG_WIDTH-1:0]   rsp1_tag,
  input  logic                   rsp1_credit,

  output logic                   rsp2_valid,
  output logic [WORD_WIDTH-1:0]  rsp2_data,
  output logic [TAG_WIDTH-1:0]   rsp2_tag,
  input  logic                   rsp2_credit,

  output logic                   rsp3_valid,
  output logic [WORD_WIDTH-1:0]  rsp3_data,
  output logic [TAG_WIDTH-1:0]   rsp3_tag,
  input  logic                   rsp3_credit,

  input  logic                   cfg_valid,
  input  logic [2:0]             cfg_bank,
  input  logic [1:0]             cfg_op,
  input  logic [ENTRY_WIDTH-1:0] cfg_addr,
  input  logic [WORD_WIDTH-1:0]  cfg_wdata,
  output logic                   cfg_rvalid,
  output logic [WORD_WIDTH-1:0]  cfg_rdata,

  input  logic                   scan_en,
  // scan_in stays open until the flow stitches the chains.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  logic clk;

  assign clk = clk_core;
  assign scan_out = '0;

  // Reset
  // The registered copy drives the bank. Input captures and the output pulses also look at rst_n
  // itself, so inputs are ignored from its first low cycle and outputs drop one cycle later.
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Port buses
  logic [PIPES-1:0]                  in_valid;
  logic [PIPES-1:0][ENTRY_WIDTH-1:0] in_entry;
  logic [PIPES-1:0][PROG_WIDTH-1:0]  in_prog;
  logic [PIPES-1:0][WORD_WIDTH-1:0]  in_opa;
  logic [PIPES-1:0][WORD_WIDTH-1:0]  in_opb;
  logic [PIPES-1:0][TAG_WIDTH-1:0]   in_tag;
  logic [PIPES-1:0]                  deq;
  logic [PIPES-1:0]                  rsp_credit;
  logic [PIPES-1:0]                  rsp_valid;
  logic [PIPES-1:0][WORD_WIDTH-1:0]  rsp_data;
  logic [PIPES-1:0][TAG_WIDTH-1:0]   rsp_tag;

  assign in_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign in_entry = {req3_index, req2_index, req1_index, req0_index};
  assign in_prog = {req3_prog, req2_prog, req1_prog, req0_prog};
  assign in_opa = {req3_opa, req2_opa, req1_opa, req0_opa};
  assign in_opb = {req3_opb, req2_opb, req1_opb, req0_opb};
  assign in_tag = {req3_tag, req2_tag, req1_tag, req0_tag};
  assign rsp_credit = {rsp3_credit, rsp2_credit, rsp1_credit, rsp0_credit};

  assign {req3_deq, req2_deq, req1_deq, req0_deq} = deq;
  assign {rsp3_valid, rsp2_valid, rsp1_valid, rsp0_valid} = rsp_valid;
  assign {rsp3_data, rsp2_data, rsp1_data, rsp0_data} = rsp_data;
  assign {rsp3_tag, rsp2_tag, rsp1_tag, rsp0_tag} = rsp_tag;

  // Configuration register
  // Every operation on the bus takes the cycle after its arrival in every bank, addressed or not,
  // so all eight banks stay in step with the configuration stream.
  logic                   config_pending;
  logic                   config_here;
  logic [1:0]             config_op;
  logic [ENTRY_WIDTH-1:0] config_addr;
  logic [WORD_WIDTH-1:0]  config_wdata;
  logic                   config_capture;
  logic                   config_clk;

  assign config_capture = rst_n && cfg_valid;

  always_ff @(posedge clk) begin
    config_pending <= config_capture;
  end

  smu_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_capture),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_here <= cfg_bank == bank_id;
    config_op <= cfg_op;
    config_addr <= cfg_addr;
    config_wdata <= cfg_wdata;
  end

  logic                  program_write;
  logic [PROG_WIDTH-1:0] write_prog;
  logic                  config_issue;

  assign program_write = config_pending && config_op == CFG_PROG_WRITE;
  assign write_prog = config_addr[PROG_WIDTH-1:0];
  assign config_issue = config_pending && config_here && config_op != CFG_PROG_WRITE;

  // Programs
  logic [PIPES-1:0][PROG_WIDTH-1:0] head_prog;
  logic [PIPES-1:0]                 head_merge_opb;
  logic [PROG_WIDTH-1:0]            program_prog;
  logic [PW_RET_LSB+2:0]            program_word;
  logic [PIPES-1:0]                 in_mergeable;

  smu_bank_programs u_programs (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .write_valid(program_write),
    .write_prog(write_prog),
    .write_word(config_wdata[PW_RET_LSB+2:0]),
    .read_prog(program_prog),
    .read_word(program_word),
    .lookup_prog(in_prog),
    .lookup_mergeable(in_mergeable),
    .head_prog(head_prog),
    .head_merge_opb(head_merge_opb)
  );

  // Port queues
  logic [PIPES-1:0]                  head_valid;
  logic [PIPES-1:0]                  head_valid_next;
  logic [PIPES-1:0][ENTRY_WIDTH-1:0] head_entry;
  logic [PIPES-1:0]                  head_mergeable;
  logic [PIPES-1:0][WORD_WIDTH-1:0]  head_opa;
  logic [PIPES-1:0][WORD_WIDTH-1:0]  head_opb;
  logic [PIPES-1:0][TAG_WIDTH-1:0]   head_tag;
  logic [PIPES-1:0]                  pop;

  for (genvar p = 0; p < PIPES; p++) begin : g_port
    smu_bank_queue u_queue (
      .clk(clk),
      .scan_en(scan_en),
      .rst_n(rst_n),
      .reset(reset),
      .in_valid(in_valid[p]),
      .in_entry(in_entry[p]),
      .in_prog(in_prog[p]),
      .in_opa(in_opa[p]),
      .in_opb(in_opb[p]),
      .in_tag(in_tag[p]),
      .in_mergeable(in_mergeable[p]),
      .clear_valid(program_write),
      .clear_prog(write_prog),
      .pop(pop[p]),
      .head_valid(head_valid[p]),
      .head_valid_next(head_valid_next[p]),
      .head_entry(head_entry[p]),
      .head_prog(head_prog[p]),
      .head_mergeable(head_mergeable[p]),
      .head_opa(head_opa[p]),
      .head_opb(head_opb[p]),
      .head_tag(head_tag[p])
    );
  end

  // Arbiter
  logic [PIPES-1:0]      grant;
  logic [PIPES-1:0][1:0] position;
  logic [PIPES-1:0]      slot_free;

  smu_bank_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset),
    .config_pending(config_pending),
    .head_valid(head_valid),
    .head_valid_next(head_valid_next),
    .head_entry(head_entry),
    .head_prog(head_prog),
    .head_mergeable(head_mergeable),
    .slot_free(slot_free),
    .grant(grant),
    .pop(pop),
    .position(position),
    .deq(deq)
  );

  // Update pipeline
  logic [PIPES-1:0]                 response_valid;
  logic [PIPES-1:0][WORD_WIDTH-1:0] response_data;
  logic [PIPES-1:0][TAG_WIDTH-1:0]  response_tag;

  smu_bank_pipeline u_pipeline (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .reset(reset),
    .grant(grant),
    .pop(pop),
    .position(position),
    .head_valid(head_valid),
    .head_entry(head_entry),
    .head_prog(head_prog),
    .head_opa(head_opa),
    .head_opb(head_opb),
    .head_tag(head_tag),
    .head_merge_opb(head_merge_opb),
    .config_issue(config_issue),
    .config_op(config_op),
    .config_entry(config_addr),
    .config_data(config_wdata),
    .program_prog(program_prog),
    .program_word(program_word),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_tag(response_tag),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata)
  );

  // Response queues
  for (genvar p = 0; p < PIPES; p++) begin : g_response
    smu_bank_response u_response (
      .clk(clk),
      .scan_en(scan_en),
      .rst_n(rst_n),
      .reset(reset),
      .taken(pop[p]),
      .slot_free(slot_free[p]),
      .write_valid(response_valid[p]),
      .write_data(response_data[p]),
      .write_tag(response_tag[p]),
      .credit(rsp_credit[p]),
      .rsp_valid(rsp_valid[p]),
      .rsp_data(rsp_data[p]),
      .rsp_tag(rsp_tag[p])
    );
  end

endmodule
