// Unknown-state check of the bank's control outputs after reset
`timescale 1ns/1ps
module smu_bank_xprop;

  parameter integer RESET_CYCLES = 8;
  parameter integer CHECK_CYCLES = 400;

  reg clk_core = 1'b0;
  reg rst_n = 1'b0;

  always #0.588 clk_core = !clk_core;

  wire [3:0] req_deq;
  wire [3:0] rsp_valid;
  wire [31:0] rsp_data [0:3];
  wire [7:0] rsp_tag [0:3];
  wire cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire [11:0] scan_out;

  // Only the valid and enable inputs are known. The bank number is a tie at the top.
  smu_bank dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .bank_id(3'd5),
    .req0_valid(1'b0),
    .req0_index(10'bx),
    .req0_prog(4'bx),
    .req0_opa(32'bx),
    .req0_opb(32'bx),
    .req0_tag(8'bx),
    .req0_deq(req_deq[0]),
    .req1_valid(1'b0),
    .req1_index(10'bx),
    .req1_prog(4'bx),
    .req1_opa(32'bx),
    .req1_opb(32'bx),
    .req1_tag(8'bx),
    .req1_deq(req_deq[1]),
    .req2_valid(1'b0),
    .req2_index(10'bx),
    .req2_prog(4'bx),
    .req2_opa(32'bx),
    .req2_opb(32'bx),
    .req2_tag(8'bx),
    .req2_deq(req_deq[2]),
    .req3_valid(1'b0),
    .req3_index(10'bx),
    .req3_prog(4'bx),
    .req3_opa(32'bx),
    .req3_opb(32'bx),
    .req3_tag(8'bx),
    .req3_deq(req_deq[3]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_data(rsp_data[0]),
    .rsp0_tag(rsp_tag[0]),
    .rsp0_credit(1'b0),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_data(rsp_data[1]),
    .rsp1_tag(rsp_tag[1]),
    .rsp1_credit(1'b0),
    .rsp2_valid(rsp_valid[2]),
    .rsp2_data(rsp_data[2]),
    .rsp2_tag(rsp_tag[2]),
    .rsp2_credit(1'b0),
    .rsp3_valid(rsp_valid[3]),
    .rsp3_data(rsp_data[3]),
    .rsp3_tag(rsp_tag[3]),
    .rsp3_credit(1'b0),
    .cfg_valid(1'b0),
    .cfg_bank(3'bx),
    .cfg_op(2'bx),
    .cfg_addr(10'bx),
    .cfg_wdata(32'bx),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .scan_in(12'bx),
    .scan_out(scan_out)
  );

  // Control outputs
  integer errors = 0;
  integer cycle;

  task check;
    input [8*16-1:0] name;
    input [31:0] value;
    input integer width;
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          errors = errors + 1;
          if (errors <= 10) begin
            $display("unknown %0s[%0d] = %b in cycle %0d after reset", name, bit_index, value[bit_index], cycle);
          end
        end
      end
    end
  endtask

  // Reset and checks
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.2 rst_n = 1'b1;

    for (cycle = 1; cycle <= CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge clk_core);
      check("req_deq", req_deq, 4);
      check("rsp_valid", rsp_valid, 4);
      check("cfg_rvalid", cfg_rvalid, 1);
      check("cfg_rdata", cfg_rdata, 32);
      check("scan_out", scan_out, 12);
    end

    if (errors == 0) begin
      $display("XPROP PASS smu_bank: control outputs known for %0d cycles after %0d reset cycles", CHECK_CYCLES, RESET_CYCLES);
    end else begin
      $display("XPROP FAIL smu_bank: %0d unknown control output bits", errors);
    end
    $finish;
  end

endmodule
