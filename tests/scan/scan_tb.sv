// Scan shift through every chain of a level's netlist

// Chains below BLOCK_CHAINS run through hardened blocks.
module scan_tb #(
  parameter int CHAINS = 4,
  parameter int BLOCK_CHAINS = 0,
  parameter int OWN_FLOPS = 1,
  parameter int BLOCK_FLOPS = 0,
  parameter int PATTERN_BITS = 64
);

  // The pattern is followed by as many cycles again, so that it leaves a
  // chain of up to PATTERN_BITS flops completely.
  localparam int CYCLES = 2 * PATTERN_BITS;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];

  `DUT dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // Shift
  // Bits go in and are sampled at the falling edge, so a bit sent in cycle
  // t leaves a chain of n flops in cycle t + n, inverted when n is odd.
  initial begin
    int length [CHAINS];
    int own_total;
    int block_total;
    int failures;
    bit match;

    void'($urandom(1));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // Chain lengths
    failures = 0;
    own_total = 0;
    block_total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      for (int delay = 1; delay <= CYCLES - PATTERN_BITS && length[chain] == 0; delay++) begin
        match = 1'b1;
        for (int bit_index = 0; bit_index < PATTERN_BITS && match; bit_index++) begin
          match = seen[chain][bit_index + delay] == (sent[chain][bit_index] ^ delay[0]);
        end
        if (match) begin
          length[chain] = delay;
        end
      end
      if (length[chain] == 0) begin
        $display("FAIL chain %0d: the %0d-bit pattern from scan_in[%0d] does not come back on scan_out[%0d]",
                 chain, PATTERN_BITS, chain, chain);
        failures++;
      end else begin
        $display("chain %0d: %0d flops", chain, length[chain]);
      end
      if (chain < BLOCK_CHAINS) begin
        block_total += length[chain];
      end else begin
        own_total += length[chain];
      end
    end

    // Every flop on a chain
    if (failures == 0 && own_total != OWN_FLOPS) begin
      $display("FAIL own chains hold %0d flops, the netlist has %0d", own_total, OWN_FLOPS);
      failures++;
    end
    if (failures == 0 && block_total != BLOCK_FLOPS) begin
      $display("FAIL chains through blocks hold %0d flops, the block netlists have %0d", block_total, BLOCK_FLOPS);
      failures++;
    end

    if (failures) begin
      $display("FAIL scan: %0d failures", failures);
      $fatal(1);
    end
    $display("PASS scan: %0d chains, %0d own flops, %0d flops in blocks", CHAINS, own_total, block_total);
    $finish;
  end

endmodule
