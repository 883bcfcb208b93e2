// Scan shift through every chain of the stitched kaolin_smu netlist, each on its own clock
`timescale 1ns/1ps
module kaolin_smu_shift;

  parameter integer CHAINS = 113;
  parameter integer MAX_CYCLES = 1024;
  // Sixteen bits past the longest chain are enough to tell the chains'
  // sequences apart, and every extra cycle costs a full shift of the unit.
  parameter integer EXTRA_CYCLES = 16;

  localparam integer CLK_CORE = 0;
  localparam integer PCLK = 1;

  reg clk_core = 1'b0;
  reg pclk = 1'b0;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs are left open, because shift must not depend on them.
  kaolin_smu dut (
    .clk_core(clk_core),
    .pclk(pclk),
    .rst_n(1'b0),
    .presetn(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain table from the stitch
  reg [31:0] chain_length [0:CHAINS-1];
  reg [31:0] chain_clock [0:CHAINS-1];
  reg [8*256-1:0] length_file;
  reg [8*256-1:0] clock_file;
  reg [8*256-1:0] report_file;
  integer total_flops;
  integer chain;

  initial begin
    if (!$value$plusargs("lengths=%s", length_file) || !$value$plusargs("clocks=%s", clock_file)
        || !$value$plusargs("report=%s", report_file)) begin
      $display("SCAN FAIL kaolin_smu: +lengths, +clocks or +report missing");
      $finish;
    end
    $readmemh(length_file, chain_length);
    $readmemh(clock_file, chain_clock);
    total_flops = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_length[chain] === 32'bx || chain_length[chain] == 0 || chain_length[chain] + EXTRA_CYCLES > MAX_CYCLES) begin
        $display("SCAN FAIL kaolin_smu: chain %0d has no usable length", chain);
        $finish;
      end
      if (chain_clock[chain] !== CLK_CORE && chain_clock[chain] !== PCLK) begin
        $display("SCAN FAIL kaolin_smu: chain %0d has no clock", chain);
        $finish;
      end
      total_flops = total_flops + chain_length[chain];
    end
  end

  // Patterns and results
  // Every chain gets its own pseudo-random sequence, so swapped or crossed
  // chains show up as a mismatch even when their lengths are equal.
  reg [15:0] lfsr [0:CHAINS-1];
  reg sent [0:CHAINS*MAX_CYCLES-1];
  reg held [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer first_shift [0:CHAINS-1];
  reg first_seen [0:CHAINS-1];
  reg first_expected [0:CHAINS-1];
  integer shifts [0:1];

  // One clock shifts its own chains while the other clock stays low. The
  // other clock's chains must then hold their outputs, which shows that no
  // chain is clocked by the wrong clock.
  task shift_chains(input integer clock);
    integer cycle;
    integer index;
    integer length;
    integer longest;
    reg expected;
    begin
      longest = 0;
      for (index = 0; index < CHAINS; index = index + 1) begin
        held[index] = scan_out[index];
        if (chain_clock[index] == clock && chain_length[index] > longest) begin
          longest = chain_length[index];
        end
      end
      shifts[clock] = longest == 0 ? 0 : longest + EXTRA_CYCLES;

      for (cycle = 0; cycle < shifts[clock]; cycle = cycle + 1) begin
        for (index = 0; index < CHAINS; index = index + 1) begin
          if (chain_clock[index] == clock) begin
            lfsr[index] = {lfsr[index][14:0], lfsr[index][15] ^ lfsr[index][13] ^ lfsr[index][12] ^ lfsr[index][10]};
            sent[index * MAX_CYCLES + cycle] = lfsr[index][0];
            scan_in[index] = lfsr[index][0];
          end
        end

        #2.5;
        if (clock == CLK_CORE) clk_core = 1'b1; else pclk = 1'b1;
        #5.0;
        if (clock == CLK_CORE) clk_core = 1'b0; else pclk = 1'b0;
        #1.5;

        // Each SDFH stage inverts. Before the first bit arrives the output
        // must still be unknown, which shows the chain is not shorter than listed.
        for (index = 0; index < CHAINS; index = index + 1) begin
          length = chain_length[index];
          if (chain_clock[index] != clock) begin
            expected = held[index];
          end else if (cycle >= length - 1) begin
            expected = sent[index * MAX_CYCLES + cycle - length + 1] ^ length[0];
          end else begin
            expected = 1'bx;
          end
          if (scan_out[index] !== expected) begin
            if (errors[index] == 0) begin
              first_shift[index] = chain_clock[index] == clock ? cycle + 1 : -(cycle + 1);
              first_seen[index] = scan_out[index];
              first_expected[index] = expected;
            end
            errors[index] = errors[index] + 1;
          end
        end
        #1.0;
      end
    end
  endtask

  // Run
  integer report;
  integer failed_chains;

  initial begin
    #1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 16'hace1 ^ (chain * 16'h1357);
      errors[chain] = 0;
      scan_in[chain] = 1'b0;
    end

    shift_chains(CLK_CORE);
    shift_chains(PCLK);

    // Verdict
    report = $fopen(report_file, "w");
    failed_chains = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $fdisplay(report, "chain %3d: %-8s %3d flops, %0s, %0d mismatches", chain,
        chain_clock[chain] == CLK_CORE ? "clk_core" : "pclk", chain_length[chain],
        chain_length[chain] % 2 ? "inverting" : "non-inverting", errors[chain]);
      if (errors[chain] != 0) begin
        failed_chains = failed_chains + 1;
        if (first_shift[chain] > 0) begin
          $display("chain %3d: %-8s %3d flops, %0d mismatches, first after %0d shifts (scan_out %b, %b expected)",
            chain, chain_clock[chain] == CLK_CORE ? "clk_core" : "pclk", chain_length[chain], errors[chain],
            first_shift[chain], first_seen[chain], first_expected[chain]);
        end else begin
          $display("chain %3d: %-8s %3d flops, scan_out moved from %b to %b after %0d shifts of the other clock",
            chain, chain_clock[chain] == CLK_CORE ? "clk_core" : "pclk", chain_length[chain],
            first_expected[chain], first_seen[chain], -first_shift[chain]);
        end
      end
    end
    $fclose(report);
    if (failed_chains == 0) begin
      $display("SCAN PASS kaolin_smu: %0d chains, %0d flops, %0d clk_core and %0d pclk shifts",
        CHAINS, total_flops, shifts[CLK_CORE], shifts[PCLK]);
    end else begin
      $display("SCAN FAIL kaolin_smu: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
