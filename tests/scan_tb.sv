`timescale 1ns/1ps

// Scan shift through every chain of the placed top and its partitions
module scan_tb;

  // chain lengths and polarities traced from the netlists
  `include "scan_chains.svh"

  // shift mode with both resets released, both clocks at 100 MHz and in phase
  localparam logic RESET_START = 1'b1;
  localparam logic OPND_READY_START = 1'b0;
  localparam logic SHIFT_START = 1'b1;

  // scan_in starts unknown, so the first known bit at scan_out comes exactly
  // one chain length after the first pattern bit
  localparam logic [20:0] SCAN_IN_START = 'x;
  `include "eu_regfile_ports.svh"

  eu_regfile dut (.*);

  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  // Pseudo-random bit per chain and cycle. Every chain gets its own stream,
  // so two chains swapped at the ports are caught as well.
  function automatic logic pattern(input int chain, input int cycle);
    logic [31:0] hash;
    hash = cycle * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b3c6d;
    hash = hash ^ (hash >> 12);
    return hash[7];
  endfunction

  int length [CHAINS];
  int longest = 0;
  int cycles;
  int first_known [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  int failed = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = LENGTHS[16*chain +: 16];
      longest = length[chain] > longest ? length[chain] : longest;
      first_known[chain] = -1;
      errors[chain] = 0;
      checked[chain] = 0;
    end
    cycles = longest + 128;

    // scan_out is read on the falling edge after edge k, then bit k goes in
    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && (^scan_out[chain]) !== 1'bx)
          first_known[chain] = edge_count;
        if (edge_count >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern(chain, edge_count - length[chain]) ^ INVERTS[chain])) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("chain %0d edge %0d: scan_out %b, expected %b", chain, edge_count, scan_out[chain],
                       pattern(chain, edge_count - length[chain]) ^ INVERTS[chain]);
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, edge_count);
    end

    $display("chain  length  first known  inverted  checked  errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %11d  %8s  %7d  %6d  %s", chain, length[chain], first_known[chain],
               INVERTS[chain] ? "yes" : "no", checked[chain], errors[chain],
               errors[chain] == 0 && first_known[chain] == length[chain] ? "ok" : "FAIL");
      if (errors[chain] != 0 || first_known[chain] != length[chain])
        failed++;
    end

    // With scan_en low the functional interface holds scan_out at zero.
    scan_en = 1'b0;
    repeat (2) @(negedge clk);
    if (scan_out !== '0) begin
      $display("scan_out %b with scan_en low, expected zero", scan_out);
      failed++;
    end else
      $display("scan_out at zero with scan_en low");

    if (failed == 0)
      $display("SCAN PASS, %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("SCAN FAIL, %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
