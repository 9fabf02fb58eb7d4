// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam realtime PERIOD = 10ns;
  localparam int MARGIN = 32;

  // Longest chain and the length of every pattern
  function automatic int longest();
    int length = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      length = CHAIN_LENGTH[chain] > length ? CHAIN_LENGTH[chain] : length;
    end
    return length;
  endfunction

  localparam int PATTERN = longest() + 64;
  localparam int CYCLES = longest() + PATTERN;

  logic scan_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `SCAN_DUT dut (
    .core_clk   (scan_clock),
    .core_rst_n (1'b0),
`ifdef SCAN_AXI_CLOCK
    .axi_clk    (scan_clock),
    .axi_rst_n  (1'b0),
`endif
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) scan_clock = ~scan_clock;

  bit pattern [CHAINS][PATTERN];
  logic observed [CHAINS][CYCLES];

  // Build each chain's pattern: a walking 1, a walking 0, then a sequence of its own
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'hace1_0001 ^ (32'h9e37_79b9 * (chain + 1));
      for (int position = 0; position < PATTERN; position++) begin
        if (position < 16) begin
          pattern[chain][position] = position == 7;
        end else if (position < 32) begin
          pattern[chain][position] = position != 23;
        end else begin
          state = {state[30:0], 1'b0} ^ (state[31] ? 32'h0040_0007 : 32'h0);
          pattern[chain][position] = state[0];
        end
      end
    end
  end

  // Expected bit at scan_out in a cycle, or X before the pattern arrives
  function automatic logic expected(int chain, int cycle);
    int position = cycle - CHAIN_LENGTH[chain];
    if (position < 0 || position >= PATTERN) begin
      return 1'bx;
    end
    return pattern[chain][position] ^ CHAIN_INVERTS[chain];
  endfunction

  // Count mismatches of a chain against its pattern delayed by a given shift
  function automatic int mismatches(int chain, int shift, bit inverts);
    int count = 0;
    for (int position = 0; position < PATTERN && position + shift < CYCLES; position++) begin
      if (observed[chain][position + shift] !== (pattern[chain][position] ^ inverts)) begin
        count++;
      end
    end
    return count;
  endfunction

  int failed = 0;

  initial begin
    $display("scan: %0d chains, %0d shifts, pattern of %0d bits", CHAINS, CYCLES, PATTERN);

    // Shift in at the falling edge and look just before the rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
      #(PERIOD / 2 - 1ns);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      if (cycle % 1000 == 999) begin
        $display("scan: %0d shifts done", cycle + 1);
      end
    end

    // Compare each chain and name the shift that fits where it fails
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int first;
      errors = 0;
      first = -1;
      for (int cycle = CHAIN_LENGTH[chain]; cycle < CHAIN_LENGTH[chain] + PATTERN; cycle++) begin
        if (observed[chain][cycle] !== expected(chain, cycle)) begin
          errors++;
          if (first < 0) begin
            first = cycle;
          end
        end
      end
      if (errors == 0) begin
        $display("scan: chain %0d length %0d %s pass", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTS[chain] ? "inverting" : "true");
        continue;
      end
      failed++;
      $display("scan: chain %0d length %0d %s FAIL, %0d of %0d bits wrong, first at shift %0d (%b, expected %b)",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "true", errors, PATTERN,
               first, observed[chain][first], expected(chain, first));
      for (int shift = CHAIN_LENGTH[chain] - MARGIN; shift <= CHAIN_LENGTH[chain] + MARGIN; shift++) begin
        for (int inverts = 0; inverts < 2; inverts++) begin
          if (shift >= 0 && mismatches(chain, shift, inverts) == 0) begin
            $display("scan: chain %0d returns the pattern after %0d shifts, %s", chain, shift,
                     inverts ? "inverted" : "true");
          end
        end
      end
    end

    $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0) begin
      $error("scan: %0d chains fail", failed);
    end
    $finish;
  end

endmodule
