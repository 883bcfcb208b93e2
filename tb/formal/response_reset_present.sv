// Top mutant 28 of --seed 3: bank 1's port 2 presenting in reset, seen through pipe 2's collector
module response_reset_present #(
  parameter int RESET_CYCLES = 48
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         write_offer,
  input  logic [31:0]  write_data,
  input  logic [7:0]   write_tag,
  input  logic [7:0]   other_valid,
  input  logic [255:0] other_data,
  input  logic [63:0]  other_tag,
  input  logic [2:0]   probe_read_pointer,
  input  logic [2:0]   probe_waiting,
  input  logic [15:0]  probe_fill,
  input  logic [15:0]  probe_read_slot,
  input  logic [15:0]  probe_write_slot,
  input  logic [7:0]   probe_push,
  input  logic [7:0]   probe_pop,
  input  logic [2:0]   probe_write_pointer,
  input  logic [2:0]   probe_slots
);

  logic       core_reset;
  logic       core_ready;
  logic [7:0] bank_reset_n;

  smu_reset_control u_reset_control (
    .clk_core(clk_core), .rst_n(rst_n), .core_reset(core_reset), .core_ready(core_ready),
    .bank_reset_n(bank_reset_n)
  );

  // Bank 1 sees rst_n = bank_reset_n[1] and registers it as reset (smu_bank). A port's response
  // is written three cycles after its grant took a slot (issue, exe and result members, each
  // cleared by reset), and a grant needs a free slot (smu_bank_arbiter, smu_bank_pipeline).
  logic bank_reset;
  logic gold_slot_free, mutant_slot_free;
  logic taken;
  logic issue_member, exe_member, result_member;
  logic write_valid;

  assign taken = write_offer & gold_slot_free;

  always @(posedge clk_core) begin
    bank_reset <= !bank_reset_n[1];
    issue_member <= bank_reset ? 1'b0 : taken;
    exe_member <= bank_reset ? 1'b0 : issue_member;
    result_member <= bank_reset ? 1'b0 : exe_member;
  end

  assign write_valid = result_member;

  logic        gold_rsp_valid, mutant_rsp_valid;
  logic [31:0] gold_rsp_data, mutant_rsp_data;
  logic [7:0]  gold_rsp_tag, mutant_rsp_tag;
  logic [7:0]  gold_credit, mutant_credit;
  logic        gold_pipe_valid, mutant_pipe_valid;
  logic [31:0] gold_pipe_data, mutant_pipe_data;
  logic [7:0]  gold_pipe_tag, mutant_pipe_tag;

  smu_bank_response gold_response (
    .clk(clk_core), .scan_en(1'b0), .rst_n(bank_reset_n[1]), .reset(bank_reset), .taken(taken),
    .slot_free(gold_slot_free), .write_valid(write_valid), .write_data(write_data), .write_tag(write_tag),
    .credit(gold_credit[1]), .rsp_valid(gold_rsp_valid), .rsp_data(gold_rsp_data), .rsp_tag(gold_rsp_tag)
  );

  smu_bank_response_mutant mutant_response (
    .clk(clk_core), .scan_en(1'b0), .rst_n(bank_reset_n[1]), .reset(bank_reset), .taken(taken),
    .slot_free(mutant_slot_free), .write_valid(write_valid), .write_data(write_data), .write_tag(write_tag),
    .credit(mutant_credit[1]), .rsp_valid(mutant_rsp_valid), .rsp_data(mutant_rsp_data), .rsp_tag(mutant_rsp_tag)
  );

  // pipe 2's collector; the other seven banks are free
  smu_collector gold_collector (
    .clk_core(clk_core), .core_reset(core_reset), .scan_en(1'b0),
    .bank_valid({other_valid[7:2], gold_rsp_valid, other_valid[0]}),
    .bank_data({other_data[255:64], gold_rsp_data, other_data[31:0]}),
    .bank_tag({other_tag[63:16], gold_rsp_tag, other_tag[7:0]}),
    .bank_credit(gold_credit), .pipe_valid(gold_pipe_valid), .pipe_data(gold_pipe_data), .pipe_tag(gold_pipe_tag)
  );

  smu_collector mutant_collector (
    .clk_core(clk_core), .core_reset(core_reset), .scan_en(1'b0),
    .bank_valid({other_valid[7:2], mutant_rsp_valid, other_valid[0]}),
    .bank_data({other_data[255:64], mutant_rsp_data, other_data[31:0]}),
    .bank_tag({other_tag[63:16], mutant_rsp_tag, other_tag[7:0]}),
    .bank_credit(mutant_credit), .pipe_valid(mutant_pipe_valid), .pipe_data(mutant_pipe_data), .pipe_tag(mutant_pipe_tag)
  );

  // rst_n low from the start and for at least RESET_CYCLES cycles before each rise
  reg [47:0] history = 48'hFFFF_FFFF_FFFF;
  reg        first = 1;
  reg        released = 0;
  reg        answered = 0;
  reg        bank_rst_n_q;

  always @(posedge clk_core) begin
    history <= {history[46:0], rst_n};
    first <= 0;
    bank_rst_n_q <= bank_reset_n[1];
    if (rst_n) released <= 1;
    if (!rst_n) answered <= 0;
    else if (gold_pipe_valid) answered <= 1;
  end

  always @(*) begin
    if (first) assume (!rst_n);
    if (rst_n && !history[0]) assume (history[RESET_CYCLES-1:0] == '0);
  end

  // conditions under which a pair of flops may differ
  (* keep *) wire always_on = 1'b1;
  (* keep *) wire bank_was_reset = !bank_rst_n_q;
  (* keep *) wire response_idle = !gold_rsp_valid;
  (* keep *) wire output_undefined = !(gold_pipe_valid || answered);

  // stored entries that no pointer reaches
  (* keep *) wire [4:0] queue_dead;
  (* keep *) wire [15:0] buffer_dead;
  (* keep *) wire [4:0] queue_free = queue_dead | {5{bank_was_reset}};

  for (genvar i = 0; i < 5; i++) begin : g_queue_dead
    wire [2:0] distance = (3'(i) >= probe_read_pointer) ? 3'(i) - probe_read_pointer : 3'(i) + 3'd5 - probe_read_pointer;
    assign queue_dead[i] = !(distance < probe_waiting);
  end

  for (genvar b = 0; b < 8; b++) begin : g_buffer_dead
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      assign buffer_dead[2 * b + slot] = !(probe_fill[2 * b +: 2] == 2'd2
                                          || (probe_fill[2 * b +: 2] == 2'd1 && probe_read_slot[2 * b + slot]));
    end
  end

  // The banks keep to their response credits, so no buffer overflows (smu_collector_buffer).
  for (genvar b = 0; b < 8; b++) begin : g_no_overflow
    always @(*) begin
      if (!core_reset) assume (!(probe_push[b] && !probe_pop[b] && probe_fill[2 * b +: 2] == 2'd2));
    end
  end

  // pointer invariants of the design, proved with the rest
  always @(*) begin
    if (released) begin
      assert (probe_read_pointer < 3'd5 && probe_write_pointer < 3'd5 && probe_waiting <= 3'd5);
      assert (4'(probe_slots) + 4'(probe_waiting) + 4'(issue_member) + 4'(exe_member) + 4'(result_member)
              + 4'(gold_rsp_valid) == 4'd5);
      assert ({1'b0, probe_write_pointer} == (({1'b0, probe_read_pointer} + probe_waiting >= 4'd5)
              ? {1'b0, probe_read_pointer} + probe_waiting - 4'd5 : {1'b0, probe_read_pointer} + probe_waiting));
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_pointers
    always @(*) begin
      if (released) begin
        assert (probe_read_slot[2 * b +: 2] == 2'b01 || probe_read_slot[2 * b +: 2] == 2'b10);
        assert (probe_write_slot[2 * b +: 2] == 2'b01 || probe_write_slot[2 * b +: 2] == 2'b10);
        assert (probe_fill[2 * b +: 2] <= 2'd2);
        assert ((probe_fill[2 * b +: 2] == 2'd1) == (probe_write_slot[2 * b +: 2] != probe_read_slot[2 * b +: 2]));
      end
    end
  end

  // pipe 2's response port (data and tag are undefined from rst_n falling until the first
  // response after it), bank 1's slot and credit inputs
  always @(*) begin
    if (released) begin
      assert (gold_pipe_valid == mutant_pipe_valid);
      if (gold_pipe_valid || answered) assert (gold_pipe_data == mutant_pipe_data && gold_pipe_tag == mutant_pipe_tag);
      assert (gold_credit == mutant_credit);
      assert (gold_slot_free == mutant_slot_free);
    end
  end
endmodule
