// Unknown-state check of the unit's control outputs after both resets
`timescale 1ns/1ps
module kaolin_smu_xprop;

  parameter integer CORE_RESET_CYCLES = 48;
  parameter integer APB_RESET_CYCLES = 4;
  parameter integer CORE_CHECK_CYCLES = 600;
  parameter integer APB_CHECK_CYCLES = 100;

  reg clk_core = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;

  always #0.588 clk_core = !clk_core;
  always #5.0 pclk = !pclk;

  wire [3:0] req_credit;
  wire [3:0] rsp_valid;
  wire [31:0] rsp_data [0:3];
  wire [7:0] rsp_tag [0:3];
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [112:0] scan_out;

  // Only the valid and select inputs are known
  kaolin_smu dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .pipe0_req_valid(1'b0),
    .pipe0_req_index(13'bx),
    .pipe0_req_prog(4'bx),
    .pipe0_req_opa(32'bx),
    .pipe0_req_opb(32'bx),
    .pipe0_req_tag(8'bx),
    .pipe0_req_credit(req_credit[0]),
    .pipe0_rsp_valid(rsp_valid[0]),
    .pipe0_rsp_data(rsp_data[0]),
    .pipe0_rsp_tag(rsp_tag[0]),
    .pipe1_req_valid(1'b0),
    .pipe1_req_index(13'bx),
    .pipe1_req_prog(4'bx),
    .pipe1_req_opa(32'bx),
    .pipe1_req_opb(32'bx),
    .pipe1_req_tag(8'bx),
    .pipe1_req_credit(req_credit[1]),
    .pipe1_rsp_valid(rsp_valid[1]),
    .pipe1_rsp_data(rsp_data[1]),
    .pipe1_rsp_tag(rsp_tag[1]),
    .pipe2_req_valid(1'b0),
    .pipe2_req_index(13'bx),
    .pipe2_req_prog(4'bx),
    .pipe2_req_opa(32'bx),
    .pipe2_req_opb(32'bx),
    .pipe2_req_tag(8'bx),
    .pipe2_req_credit(req_credit[2]),
    .pipe2_rsp_valid(rsp_valid[2]),
    .pipe2_rsp_data(rsp_data[2]),
    .pipe2_rsp_tag(rsp_tag[2]),
    .pipe3_req_valid(1'b0),
    .pipe3_req_index(13'bx),
    .pipe3_req_prog(4'bx),
    .pipe3_req_opa(32'bx),
    .pipe3_req_opb(32'bx),
    .pipe3_req_tag(8'bx),
    .pipe3_req_credit(req_credit[3]),
    .pipe3_rsp_valid(rsp_valid[3]),
    .pipe3_rsp_data(rsp_data[3]),
    .pipe3_rsp_tag(rsp_tag[3]),
    .pclk(pclk),
    .presetn(presetn),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'bx),
    .paddr(12'bx),
    .pwdata(32'bx),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(1'b0),
    .scan_in(113'bx),
    .scan_out(scan_out)
  );

  // Control outputs
  integer errors = 0;
  integer credits = 0;

  task check;
    input [8*16-1:0] name;
    input [3:0] value;
    input integer width;
    input integer cycle;
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          errors = errors + 1;
          if (errors <= 10) begin
            $display("unknown %0s[%0d] = %b in cycle %0d after its reset", name, bit_index, value[bit_index], cycle);
          end
        end
      end
    end
  endtask

  // Core side
  integer core_cycle;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #0.2 rst_n = 1'b1;

    for (core_cycle = 1; core_cycle <= CORE_CHECK_CYCLES; core_cycle = core_cycle + 1) begin
      @(negedge clk_core);
      check("pipe_req_credit", req_credit, 4, core_cycle);
      check("pipe_rsp_valid", rsp_valid, 4, core_cycle);
      if (req_credit[0] === 1'b1) begin
        credits = credits + 1;
      end
    end
  end

  // APB side
  integer apb_cycle;

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    #1.0 presetn = 1'b1;

    for (apb_cycle = 1; apb_cycle <= APB_CHECK_CYCLES; apb_cycle = apb_cycle + 1) begin
      @(negedge pclk);
      check("pready", pready, 1, apb_cycle);
      check("pslverr", pslverr, 1, apb_cycle);
    end
  end

  // Verdict
  // The initial credits are counted as well, because a core that never leaves reset
  // would also keep its outputs known.
  initial begin
    wait (core_cycle > CORE_CHECK_CYCLES && apb_cycle > APB_CHECK_CYCLES);
    if (credits != 6) begin
      $display("pipe_req_credit[0] gave %0d initial credits, 6 expected", credits);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("XPROP PASS kaolin_smu: control outputs known for %0d clk_core and %0d pclk cycles after reset", CORE_CHECK_CYCLES, APB_CHECK_CYCLES);
    end else begin
      $display("XPROP FAIL kaolin_smu: %0d unknown control output bits", errors);
    end
    $finish;
  end

endmodule
