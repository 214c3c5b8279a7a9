// Chebba-PID scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam real PERIOD_NS = 40.0;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Hold every functional input low, because shifting ignores them.
  chebba_pid dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .trk_in_data  ('0),
    .trk_in_valid (1'b0),
    .trk_in_sop   (1'b0),
    .trk_in_last  (1'b0),
    .trk_in_ready (),
    .res_data     (),
    .res_valid    (),
    .evt_in       ('0),
    .evt_out      (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int unsigned length [CHAINS];
  bit          stream [CHAINS][$];
  int unsigned compared [CHAINS];
  int unsigned mismatches [CHAINS];
  int          first_bit [CHAINS];
  bit          first_got [CHAINS];
  int unsigned seed = 1;
  int unsigned cycles = 0;
  int unsigned passed = 0;
  int unsigned failed = 0;

  initial begin
    #(PERIOD_NS * 1.0e5);
    $display("BENCH FAIL watchdog expired");
    $fatal(1, "scan shift bench timed out");
  end

  initial begin
    // read the chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] == 0) begin
        $display("BENCH FAIL no length for chain %0d", chain);
        $fatal(1, "missing chain length");
      end
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Build each chain's stream: an alternating pattern, then a random one,
    // each the chain length plus a margin.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < length[chain] + MARGIN; bit_index++) begin
        stream[chain].push_back(bit_index % 2 == 0);
      end
      for (int bit_index = 0; bit_index < length[chain] + MARGIN; bit_index++) begin
        stream[chain].push_back(1'($urandom));
      end
      if (stream[chain].size() + length[chain] > cycles) begin
        cycles = stream[chain].size() + length[chain];
      end
    end
    $display("shifting %0d cycles at %0.1f ns with scan_en and test_mode high, seed %0d",
             cycles, PERIOD_NS, seed);

    // Compare, then drive, at every falling edge. The bit driven at cycle c
    // must reach scan_out at cycle c + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = cycle - int'(length[chain]);
        if (position >= 0 && position < stream[chain].size()) begin
          compared[chain]++;
          if (scan_out[chain] !== stream[chain][position]) begin
            if (mismatches[chain] == 0) begin
              first_bit[chain] = position;
              first_got[chain] = scan_out[chain];
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = cycle < stream[chain].size() ? stream[chain][cycle] : 1'b0;
      end
      if (cycle % 500 == 499) begin
        $display("  cycle %0d of %0d", cycle + 1, cycles);
      end
    end

    // per-chain results
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        passed++;
        $display("chain %0d: %0d flip-flops, %0d bits compared, PASS", chain, length[chain], compared[chain]);
      end else begin
        failed++;
        $display("chain %0d: %0d flip-flops, %0d bits compared, FAIL, %0d mismatches, first at bit %0d (%s pattern): expected %0d, got %0d",
                 chain, length[chain], compared[chain], mismatches[chain], first_bit[chain],
                 first_bit[chain] < int'(length[chain]) + MARGIN ? "alternating" : "random",
                 stream[chain][first_bit[chain]], first_got[chain]);
      end
    end
    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $display("BENCH FAIL");
      $fatal(1, "scan shift mismatch");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
