// Scan shift through every chain of the stitched bank netlist
`timescale 1ns/1ps
module smu_bank_shift;

  parameter integer CHAINS = 12;
  parameter integer MAX_CYCLES = 1024;
  parameter integer EXTRA_CYCLES = 64;

  reg clk_core = 1'b0;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  always #5.0 clk_core = !clk_core;

  // Functional inputs are left open, because shift must not depend on them.
  smu_bank dut (
    .clk_core(clk_core),
    .rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain lengths from the stitch
  reg [31:0] chain_length [0:CHAINS-1];
  reg [8*256-1:0] length_file;
  integer longest;
  integer total_flops;
  integer chain;

  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("SCAN FAIL smu_bank: no +lengths file");
      $finish;
    end
    $readmemh(length_file, chain_length);
    longest = 0;
    total_flops = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_length[chain] === 32'bx || chain_length[chain] == 0) begin
        $display("SCAN FAIL smu_bank: no length for chain %0d", chain);
        $finish;
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
      total_flops = total_flops + chain_length[chain];
    end
    if (longest + EXTRA_CYCLES > MAX_CYCLES) begin
      $display("SCAN FAIL smu_bank: chain of %0d flops is longer than the bench holds", longest);
      $finish;
    end
  end

  // Patterns
  // Every chain gets its own pseudo-random sequence, so swapped or crossed
  // chains show up as a mismatch.
  reg [15:0] lfsr [0:CHAINS-1];
  reg sent [0:CHAINS*MAX_CYCLES-1];
  integer errors [0:CHAINS-1];
  integer failed_chains;
  integer cycle;
  integer length;
  reg expected;

  initial begin
    #1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 16'hace1 ^ (chain * 16'h1357);
      errors[chain] = 0;
    end

    for (cycle = 0; cycle < longest + EXTRA_CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        sent[chain * MAX_CYCLES + cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end

      @(posedge clk_core);
      @(negedge clk_core);

      // Each SDFH stage inverts. Before the first bit arrives the output must
      // still be unknown, which shows the chain is not shorter than listed.
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = chain_length[chain];
        if (cycle >= length - 1) begin
          expected = sent[chain * MAX_CYCLES + cycle - length + 1] ^ length[0];
        end else begin
          expected = 1'bx;
        end
        if (scan_out[chain] !== expected) begin
          errors[chain] = errors[chain] + 1;
          if (errors[chain] <= 3) begin
            $display("chain %0d: scan_out %b after %0d shifts, %b expected", chain, scan_out[chain], cycle + 1, expected);
          end
        end
      end
    end

    // Verdict
    failed_chains = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %2d: %3d flops, %0s, %0d mismatches", chain, chain_length[chain],
        chain_length[chain] % 2 ? "inverting" : "non-inverting", errors[chain]);
      if (errors[chain] != 0) begin
        failed_chains = failed_chains + 1;
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS smu_bank: %0d chains, %0d flops, %0d shifts", CHAINS, total_flops, longest + EXTRA_CYCLES);
    end else begin
      $display("SCAN FAIL smu_bank: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
