// Scan shift bench

`timescale 1ns/1ps

module scan_flush_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int PATTERN = 256;

  logic clock = 1'b0;

  always #(PERIOD_NS / 2) clock = ~clock;

  // Chain lengths and polarities traced in the database
  `include "scan_chains.svh"

  localparam int FILL = LONGEST + 8;
  localparam int TOTAL = FILL + PATTERN + LONGEST + 8;

  logic [CHAINS-1:0] scan_in_bits = '0;
  logic [CHAINS-1:0] scan_out_bits;
  logic [CHAINS-1:0] applied [TOTAL + 1];
  logic [CHAINS-1:0] observed [TOTAL + 1];
  logic [15:0]       lfsr [CHAINS];
  int                failures = 0;

  // Level under test, shift mode, every other input low
  `include "scan_dut.svh"

  // Delay of the pattern that best matches a chain's output
  function automatic int best_delay(input int chain, input logic invert);
    int best;
    int best_errors;
    int errors;
    best = -1;
    best_errors = TOTAL;
    for (int delay = 1; delay <= TOTAL - FILL - PATTERN; delay++) begin
      errors = 0;
      for (int shift = FILL + 1; shift <= FILL + PATTERN; shift++) begin
        if (observed[shift + delay][chain] !== (applied[shift][chain] ^ invert)) errors++;
      end
      if (errors < best_errors) begin
        best = delay;
        best_errors = errors;
      end
    end
    return best_errors == 0 ? best : -1;
  endfunction

  initial begin
    $display("Scan flush of %s: %0d chains, longest %0d flops, shift clock %0.1f ns", LEVEL, CHAINS, LONGEST, PERIOD_NS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1357);
    end

    // Shift zeros, then a pseudo-random pattern, then zeros again
    // Inputs change and outputs are sampled at the falling edge, so the bit
    // applied before shift j is seen before shift j + length.
    @(negedge clock);
    for (int shift = 1; shift <= TOTAL; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift > FILL && shift <= FILL + PATTERN) begin
          lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
          scan_in_bits[chain] = lfsr[chain][0];
        end else begin
          scan_in_bits[chain] = 1'b0;
        end
      end
      applied[shift] = scan_in_bits;
      observed[shift] = scan_out_bits;
      @(posedge clock);
      @(negedge clock);
      if (shift % 1000 == 0) $display("  %0d of %0d shifts", shift, TOTAL);
    end

    // Compare each chain against its length from the database
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int delay;
      errors = 0;
      for (int shift = LENGTH[chain] + 1; shift <= TOTAL; shift++) begin
        if (observed[shift][chain] !== (applied[shift - LENGTH[chain]][chain] ^ INVERTS[chain])) errors++;
      end
      if (errors == 0) begin
        $display("  chain %0d: pattern out after %0d shifts, %0s, as traced", chain, LENGTH[chain],
                 INVERTS[chain] ? "inverted" : "not inverted");
      end else begin
        failures++;
        delay = best_delay(chain, INVERTS[chain]);
        if (delay < 0) delay = best_delay(chain, !INVERTS[chain]);
        if (delay < 0) begin
          $display("  chain %0d: %0d wrong bits, and the pattern never came out (expected after %0d shifts)",
                   chain, errors, LENGTH[chain]);
        end else begin
          $display("  chain %0d: %0d wrong bits, pattern came out after %0d shifts (expected %0d)",
                   chain, errors, delay, LENGTH[chain]);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN FLUSH PASS: %0d chains of %s", CHAINS, LEVEL);
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains of %s", failures, CHAINS, LEVEL);
    end
    $finish;
  end

endmodule
