// Bank mutant 4 of --seed 3: the reset value of merge_opb[2], against smu_bank
module bank_merge_operand #(
  parameter int RESET_CYCLES = 8
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [2:0]   bank_id,
  input  logic [3:0]   req_valid,
  input  logic [39:0]  req_index,
  input  logic [15:0]  req_prog,
  input  logic [127:0] req_opa,
  input  logic [127:0] req_opb,
  input  logic [31:0]  req_tag,
  input  logic [3:0]   rsp_credit,
  input  logic         cfg_valid,
  input  logic [2:0]   cfg_bank,
  input  logic [1:0]   cfg_op,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic         probe_reset,
  input  logic         probe_result_valid,
  input  logic         probe_result_merged,
  input  logic [11:0]  probe_read_pointer,
  input  logic [11:0]  probe_write_pointer,
  input  logic [15:0]  probe_loaded,
  input  logic [15:0]  probe_mergeable,
  input  logic [3:0]   probe_issue_member,
  input  logic [3:0]   probe_issue_first,
  input  logic [3:0]   probe_port_valid,
  input  logic [3:0]   probe_port_mergeable,
  input  logic [343:0] probe_port_request,
  input  logic [11:0]  probe_slot_valid,
  input  logic [11:0]  probe_slot_mergeable,
  input  logic [47:0]  probe_slot_prog
);

  logic [3:0]   gold_deq, mutant_deq;
  logic [3:0]   gold_rsp_valid, mutant_rsp_valid;
  logic [127:0] gold_rsp_data, mutant_rsp_data;
  logic [31:0]  gold_rsp_tag, mutant_rsp_tag;
  logic         gold_cfg_rvalid, mutant_cfg_rvalid;
  logic [31:0]  gold_cfg_rdata, mutant_cfg_rdata;
  logic [11:0]  gold_scan_out, mutant_scan_out;

`define BANK_PORTS(copy) \
    .clk_core(clk_core), .rst_n(rst_n), .bank_id(bank_id), \
    .req0_valid(req_valid[0]), .req0_index(req_index[9:0]), .req0_prog(req_prog[3:0]), \
    .req0_opa(req_opa[31:0]), .req0_opb(req_opb[31:0]), .req0_tag(req_tag[7:0]), .req0_deq(copy``_deq[0]), \
    .req1_valid(req_valid[1]), .req1_index(req_index[19:10]), .req1_prog(req_prog[7:4]), \
    .req1_opa(req_opa[63:32]), .req1_opb(req_opb[63:32]), .req1_tag(req_tag[15:8]), .req1_deq(copy``_deq[1]), \
    .req2_valid(req_valid[2]), .req2_index(req_index[29:20]), .req2_prog(req_prog[11:8]), \
    .req2_opa(req_opa[95:64]), .req2_opb(req_opb[95:64]), .req2_tag(req_tag[23:16]), .req2_deq(copy``_deq[2]), \
    .req3_valid(req_valid[3]), .req3_index(req_index[39:30]), .req3_prog(req_prog[15:12]), \
    .req3_opa(req_opa[127:96]), .req3_opb(req_opb[127:96]), .req3_tag(req_tag[31:24]), .req3_deq(copy``_deq[3]), \
    .rsp0_valid(copy``_rsp_valid[0]), .rsp0_data(copy``_rsp_data[31:0]), .rsp0_tag(copy``_rsp_tag[7:0]), .rsp0_credit(rsp_credit[0]), \
    .rsp1_valid(copy``_rsp_valid[1]), .rsp1_data(copy``_rsp_data[63:32]), .rsp1_tag(copy``_rsp_tag[15:8]), .rsp1_credit(rsp_credit[1]), \
    .rsp2_valid(copy``_rsp_valid[2]), .rsp2_data(copy``_rsp_data[95:64]), .rsp2_tag(copy``_rsp_tag[23:16]), .rsp2_credit(rsp_credit[2]), \
    .rsp3_valid(copy``_rsp_valid[3]), .rsp3_data(copy``_rsp_data[127:96]), .rsp3_tag(copy``_rsp_tag[31:24]), .rsp3_credit(rsp_credit[3]), \
    .cfg_valid(cfg_valid), .cfg_bank(cfg_bank), .cfg_op(cfg_op), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), \
    .cfg_rvalid(copy``_cfg_rvalid), .cfg_rdata(copy``_cfg_rdata), \
    .scan_en(1'b0), .scan_in(12'd0), .scan_out(copy``_scan_out)

  smu_bank gold (`BANK_PORTS(gold));
  smu_bank_mutant mutant (`BANK_PORTS(mutant));

  // rst_n low from the start and for at least RESET_CYCLES cycles before each rise
  reg [7:0] history = 8'hFF;
  reg       first = 1;
  reg       released = 0;
  reg       reset_prev;

  always @(posedge clk_core) begin
    history <= {history[6:0], rst_n};
    first <= 0;
    reset_prev <= probe_reset;
    if (rst_n) released <= 1;
  end

  always @(*) begin
    if (first) assume (!rst_n);
    if (rst_n && !history[0]) assume (history[RESET_CYCLES-1:0] == '0);
  end

  // conditions under which a pair of flops may differ
  (* keep *) wire always_on = 1'b1;
  (* keep *) wire after_reset_edge = reset_prev;
  (* keep *) wire result_empty = !probe_result_valid;
  (* keep *) wire prefix_unused = !probe_result_valid || !probe_result_merged;

  // response queue pointers stay below its depth (smu_bank_response), proved with the rest
  always @(*) begin
    for (int p = 0; p < 4; p++) begin
      if (released) assert (probe_read_pointer[3 * p +: 3] < 3'd5 && probe_write_pointer[3 * p +: 3] < 3'd5);
    end
  end

  // A request keeps a merge class only for a loaded program (smu_bank_programs, smu_bank_queue),
  // proved with the rest for program 2. Slot 0 of the unpacked slot_prog is its top nibble.
  always @(*) begin
    if (released) begin
      assert (!probe_mergeable[2] || probe_loaded[2]);
      for (int p = 0; p < 4; p++) begin
        assert (probe_slot_valid[3 * p +: 3] == 3'b000 || probe_slot_valid[3 * p +: 3] == 3'b001
                || probe_slot_valid[3 * p +: 3] == 3'b011 || probe_slot_valid[3 * p +: 3] == 3'b111);
        assert (!(probe_port_valid[p] && probe_port_mergeable[p] && probe_port_request[86 * p + 72 +: 4] == 4'd2)
                || probe_loaded[2]);
        for (int i = 0; i < 3; i++) begin
          assert (!(probe_slot_valid[3 * p + i] && probe_slot_mergeable[3 * p + i]
                    && probe_slot_prog[12 * p + 4 * (2 - i) +: 4] == 4'd2) || probe_loaded[2]);
        end
      end
    end
  end

  // conditions for the mutant's differences: program 2's merge operand while it is unloaded, and
  // a lane's operand unless it is folded into a merged group
  (* keep *) wire unloaded_2 = !probe_loaded[2];
  (* keep *) wire merged_now = |(probe_issue_member & ~probe_issue_first);
  (* keep *) wire [3:0] lane_unused = ~(probe_issue_member & {4{merged_now}});

  // every output, after the first reset
  always @(*) begin
    if (released) begin
      assert (gold_deq == mutant_deq);
      assert (gold_rsp_valid == mutant_rsp_valid);
      assert (gold_rsp_data == mutant_rsp_data);
      assert (gold_rsp_tag == mutant_rsp_tag);
      assert (gold_cfg_rvalid == mutant_cfg_rvalid);
      assert (gold_cfg_rdata == mutant_cfg_rdata);
      assert (gold_scan_out == mutant_scan_out);
    end
  end
endmodule
