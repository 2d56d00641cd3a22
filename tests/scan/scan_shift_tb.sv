// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;
  `include "scan_chains.svh"

  localparam int MARGIN = 16;
  localparam int CYCLES = 4 * MAX_LENGTH + 3 * MARGIN;
  localparam real PERIOD = 10.0;

  logic test_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  bit pattern [CHAINS][CYCLES];
  int length [CHAINS];
  bit parity [CHAINS];
  int segment_length [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int walking_one_out [CHAINS];
  string first_detail [CHAINS];

  // Name the pattern segment of a shifted-in bit
  function automatic string segment_name(int chain, int bit_index);
    case (bit_index / segment_length[chain])
      0: return "walking one";
      1: return "walking zero";
      2: return "random";
      default: return "drain";
    endcase
  endfunction

  // Build each chain's stimulus
  // A single one in zeros, a single zero in ones and random bits, each segment the chain's length plus a
  // margin, then zeros until the random bits have left the chain.
  task automatic build_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state;
      length[chain] = chain_length(chain);
      parity[chain] = chain_parity(chain);
      segment_length[chain] = length[chain] + MARGIN;
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        int position;
        position = cycle % segment_length[chain];
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        case (cycle / segment_length[chain])
          0: pattern[chain][cycle] = position == 0;
          1: pattern[chain][cycle] = position != 0;
          2: pattern[chain][cycle] = state[31];
          default: pattern[chain][cycle] = 1'b0;
        endcase
      end
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      walking_one_out[chain] = -1;
      first_detail[chain] = "";
    end
  endtask

  // Run the test clock
  always #(PERIOD / 2) test_clock = !test_clock;

  // Shift and compare
  // Inputs change 1 ns after the falling edge, and scan_out is sampled 1 ns before the rising edge, so a
  // chain of N flops shows bit n of its pattern at cycle n + N. The walking one's last appearance before
  // the walking zero arrives gives the measured length.
  initial begin
    int total_errors;
    build_patterns();
    $display("scan: %0d chains, %0d cycles of %0.1f ns", CHAINS, CYCLES, PERIOD);
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan: chain %0d expects %0d flops, parity %0d", chain, length[chain], parity[chain]);
    for (int cycle = 0; cycle < CYCLES + 1; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < CYCLES ? pattern[chain][cycle] : 1'b0;
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        logic actual;
        actual = scan_out[chain];
        if (cycle < segment_length[chain] + length[chain] && actual === (1'b1 ^ parity[chain]))
          walking_one_out[chain] = cycle;
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ parity[chain];
          if ($isunknown(actual))
            unknowns[chain]++;
          if (actual !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] == 1) begin
              first_detail[chain] = $sformatf("cycle %0d, bit %0d of %s, expected %b, got %b", cycle,
                                              cycle - length[chain], segment_name(chain, cycle - length[chain]),
                                              expected, actual);
              $display("scan: chain %0d first mismatch at %s", chain, first_detail[chain]);
              $fflush();
            end
          end
        end
      end
      #6;
      if (cycle > 0 && cycle % 2000 == 0) begin
        total_errors = 0;
        for (int chain = 0; chain < CHAINS; chain++)
          total_errors += mismatches[chain];
        $display("scan: cycle %0d of %0d, %0d mismatches so far", cycle, CYCLES, total_errors);
        $fflush();
      end
    end

    // Report each chain
    total_errors = 0;
    $display("scan: chain  length  parity  walking one out  mismatches  unknown  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: %5d  %6d  %6d  %15d  %10d  %7d  %s", chain, length[chain], parity[chain],
               walking_one_out[chain], mismatches[chain], unknowns[chain], mismatches[chain] ? "FAIL" : "pass");
      total_errors += mismatches[chain];
    end
    for (int chain = 0; chain < CHAINS; chain++)
      if (mismatches[chain])
        $display("scan: chain %0d first mismatch at %s", chain, first_detail[chain]);
    if (total_errors)
      $display("scan: FAIL %0d mismatches", total_errors);
    else
      $display("scan: PASS");
    $finish;
  end
endmodule
