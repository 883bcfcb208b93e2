// Top mutant 103 of --seed 3: pipe 3's counter for bank 4 against the design
module ingress_bank_count #(
  parameter int RESET_CYCLES = 48
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        pipe_valid,
  input  logic [12:0] pipe_index,
  input  logic [3:0]  pipe_prog,
  input  logic [31:0] pipe_opa,
  input  logic [31:0] pipe_opb,
  input  logic [7:0]  pipe_tag,
  input  logic [7:0]  bank_pop
);

  logic       core_reset;
  logic       core_ready;
  logic [7:0] bank_reset_n;
  logic [7:0] bank_deq;

  smu_reset_control u_reset_control (
    .clk_core(clk_core), .rst_n(rst_n), .core_reset(core_reset), .core_ready(core_ready),
    .bank_reset_n(bank_reset_n)
  );

  // Each bank's req3_deq is a register of pop & rst_n (smu_bank_arbiter); pop is left free.
  always @(posedge clk_core) begin
    bank_deq <= bank_pop & bank_reset_n;
  end

  logic       gold_credit, mutant_credit;
  logic [7:0] gold_valid, mutant_valid;
  logic [9:0] gold_entry, mutant_entry;
  logic [3:0] gold_prog, mutant_prog;
  logic [31:0] gold_opa, mutant_opa, gold_opb, mutant_opb;
  logic [7:0] gold_tag, mutant_tag;

  smu_ingress gold (
    .clk_core(clk_core), .core_reset(core_reset), .core_ready(core_ready), .scan_en(1'b0),
    .pipe_valid(pipe_valid), .pipe_index(pipe_index), .pipe_prog(pipe_prog), .pipe_opa(pipe_opa),
    .pipe_opb(pipe_opb), .pipe_tag(pipe_tag), .pipe_credit(gold_credit), .bank_deq(bank_deq),
    .dispatch_valid(gold_valid), .dispatch_entry(gold_entry), .dispatch_prog(gold_prog),
    .dispatch_opa(gold_opa), .dispatch_opb(gold_opb), .dispatch_tag(gold_tag)
  );

  smu_ingress_mutant mutant (
    .clk_core(clk_core), .core_reset(core_reset), .core_ready(core_ready), .scan_en(1'b0),
    .pipe_valid(pipe_valid), .pipe_index(pipe_index), .pipe_prog(pipe_prog), .pipe_opa(pipe_opa),
    .pipe_opb(pipe_opb), .pipe_tag(pipe_tag), .pipe_credit(mutant_credit), .bank_deq(bank_deq),
    .dispatch_valid(mutant_valid), .dispatch_entry(mutant_entry), .dispatch_prog(mutant_prog),
    .dispatch_opa(mutant_opa), .dispatch_opb(mutant_opb), .dispatch_tag(mutant_tag)
  );

  // rst_n low from the start and for at least RESET_CYCLES cycles before each rise
  reg [47:0] history = 48'hFFFF_FFFF_FFFF;
  reg        released = 0;
  reg        first = 1;
  reg        core_reset_q;
  (* keep *) wire reset_held = core_reset & core_reset_q;
  (* keep *) wire always_on = 1'b1;

  always @(posedge clk_core) begin
    history <= {history[46:0], rst_n};
    first <= 0;
    core_reset_q <= core_reset;
    if (rst_n) released <= 1;
  end

  always @(*) begin
    if (first) assume (!rst_n);
    if (rst_n && !history[0]) assume (history[RESET_CYCLES-1:0] == '0);
  end

  // every output equal once the first reset has ended
  always @(*) begin
    if (released) begin
      assert (gold_credit == mutant_credit);
      assert (gold_valid == mutant_valid);
      assert (gold_valid == 8'd0 || (gold_entry == mutant_entry && gold_prog == mutant_prog
              && gold_opa == mutant_opa && gold_opb == mutant_opb && gold_tag == mutant_tag));
    end
  end
endmodule
