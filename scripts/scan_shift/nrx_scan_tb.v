`timescale 1ns/1ps

`ifndef SCAN_TOP
`define SCAN_TOP nrx_lane
`endif
`ifndef SCAN_CHAINS
`define SCAN_CHAINS 4
`endif

module nrx_scan_tb;

  localparam integer CHAINS = `SCAN_CHAINS;     // width of scan_in and scan_out
  localparam integer EXTRA = 16;                // pattern bits beyond the chain length
  localparam integer DEPTH = 32768;             // longest shift the bench can hold
  localparam integer REPORT_LIMIT = 4;          // mismatches printed per chain

  // DUT
  // Functional inputs stay open: with scan_en high every flop loads SI, whatever D is.
  reg clk = 1'b0;
  reg scan_en = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (
    .clk      (clk),
    .rst_n    (1'b0),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock, 200 MHz
  always #2.5 clk = ~clk;

  // CHAIN DESCRIPTION
  reg [8*32-1:0] level;
  reg [8*16-1:0] plusarg;
  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  integer given;
  integer chain;
  integer steps;
  reg found;

  initial begin
    found = 1'b1;
    if (!$value$plusargs("level=%s", level))
      level = "unknown";
    if (!$value$plusargs("chains=%d", given) || given != CHAINS)
      found = 1'b0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(plusarg, "length%0d=%%d", chain);
      found = found & $value$plusargs(plusarg, given);
      length[chain] = given;
      $sformat(plusarg, "invert%0d=%%d", chain);
      found = found & $value$plusargs(plusarg, given);
      invert[chain] = given;
    end
  end

  // PATTERNS
  // One 32-bit xorshift sequence a chain, each from its own seed.
  reg [CHAINS-1:0] pattern [0:DEPTH-1];
  reg [31:0] state [0:CHAINS-1];
  integer step;

  task fill_patterns;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        state[chain] = 32'h9E37_79B9 * (chain + 1);
      for (step = 0; step < steps; step = step + 1) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          state[chain] = state[chain] ^ (state[chain] << 13);
          state[chain] = state[chain] ^ (state[chain] >> 17);
          state[chain] = state[chain] ^ (state[chain] << 5);
          pattern[step][chain] = state[chain][0];
        end
      end
    end
  endtask

  // SHIFT AND CHECK
  // After n rising edges scan_out[k] must still be unknown while n is below the chain length,
  // because every flop powers up unknown, and from then on show bit n - length of the pattern,
  // inverted when the chain has an odd number of inversions.
  integer errors [0:CHAINS-1];
  integer total_errors;
  reg expected;

  initial begin
    #1;
    if (!found) begin
      $display("SCAN FAIL %0s chain count, lengths and inversions not given for %0d chains", level, CHAINS);
      $fatal(1, "missing plusargs");
    end

    steps = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors[chain] = 0;
      if (length[chain] < 1 || 2 * length[chain] + EXTRA > DEPTH) begin
        $display("SCAN FAIL %0s chain %0d length %0d out of range", level, chain, length[chain]);
        $fatal(1, "bad chain length");
      end
      if (2 * length[chain] + EXTRA > steps)
        steps = 2 * length[chain] + EXTRA;
    end
    fill_patterns;

    scan_en = 1'b1;
    scan_in = pattern[0];
    for (step = 1; step < steps; step = step + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (step < length[chain]) begin
          if (scan_out[chain] !== 1'bx) begin
            if (errors[chain] < REPORT_LIMIT)
              $display("chain %0d: scan_out is %b after %0d shifts, before the chain is flushed", chain,
                       scan_out[chain], step);
            errors[chain] = errors[chain] + 1;
          end
        end else if (step < 2 * length[chain] + EXTRA) begin
          expected = pattern[step - length[chain]][chain] ^ invert[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < REPORT_LIMIT)
              $display("chain %0d: scan_out is %b after %0d shifts, %b expected (pattern bit %0d)", chain,
                       scan_out[chain], step, expected, step - length[chain]);
            errors[chain] = errors[chain] + 1;
          end
        end
      end
      scan_in = pattern[step];
    end

    // RESULT
    total_errors = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (errors[chain] > 0)
        $display("chain %0d: %0d wrong samples", chain, errors[chain]);
      total_errors = total_errors + errors[chain];
    end

    if (total_errors == 0) begin
      $write("SCAN PASS %0s chains %0d lengths", level, CHAINS);
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        $write(" %0d", length[chain]);
      $write("\n");
      $finish;
    end
    $write("SCAN FAIL %0s wrong samples", level);
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      $write(" %0d", errors[chain]);
    $write(" on chains 0 to %0d\n", CHAINS - 1);
    $fatal(1, "scan shift failed");
  end

endmodule
