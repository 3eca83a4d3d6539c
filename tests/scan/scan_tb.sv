`timescale 1ns / 1ps

module scan_tb;

  parameter int CHAINS = 4;
  localparam real PERIOD = 10.0;             // 100 MHz shift clock
  localparam int MAX_LENGTH = 1 << 16;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // CHAIN TABLE
  // One line a chain: its length in flops and whether it inverts.
  logic [31:0] table_words[2*CHAINS];
  int length[CHAINS];
  bit inverts[CHAINS];
  int longest;

  // PATTERN
  // Each chain gets 0011 repeated over its own length, which gives every flop
  // both transitions, then a pseudo-random stretch, which shows a wrong
  // length or a skipped flop.
  bit pattern[CHAINS][];

  function automatic bit pattern_bit(int chain, int cycle, int chain_length, ref logic [31:0] state);
    state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    if (cycle < chain_length + 4)
      return cycle[1];
    return state[0];
  endfunction

  int mismatches[CHAINS];
  int first_mismatch[CHAINS];

  initial begin
    string table_file;
    int cycles;
    int failed;
    logic [31:0] state[CHAINS];

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("ERROR no +chains= table given");
      $finish;
    end
    $readmemh(table_file, table_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = table_words[2*chain];
      inverts[chain] = table_words[2*chain + 1][0];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH || $isunknown(table_words[2*chain + 1])) begin
        $display("ERROR chain %0d: table entry not readable", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = 2 * longest + 256;

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      state[chain] = 32'h1 + 32'(chain) * 32'h9e37_79b9;
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain][cycle] = pattern_bit(chain, cycle, length[chain], state[chain]);
    end

    // SHIFT
    // Outputs are sampled and inputs driven at the falling edge. The bit
    // driven before rising edge t leaves a chain of L flops before edge t+L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverts[chain])) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // VERDICT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0) begin
        failed++;
        $display("ERROR chain %0d: %0d wrong bits of %0d, the first in shift cycle %0d",
                 chain, mismatches[chain], cycles - length[chain], first_mismatch[chain]);
      end else begin
        $display("chain %0d: %0d bits flushed through %0d flops", chain, cycles - length[chain], length[chain]);
      end
    end
    if (failed == 0)
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
