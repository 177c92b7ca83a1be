`timescale 1ns/1ps

module scan_tb;
  import scan_setup::*;

  logic shift_clock = 1'b0;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bit pattern [CHAINS][LONGEST + EXTRA + 1];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];

  scan_dut dut (.shift_clock, .scan_enable, .scan_in, .scan_out);

  initial begin
    forever begin
      #(PERIOD / 2) shift_clock = 1'b1;
      #(PERIOD / 2) shift_clock = 1'b0;
    end
  end

  // bit t of a chain's pattern is driven before rising edge t + 1 and is due at
  // scan_out after falling edge t + length
  initial begin
    int unsigned seed;
    int failed;
    int checked;
    int ungated;
    int weight;
    bit expected;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    weight = 0;
    foreach (pattern[chain, bit_index]) begin
      pattern[chain][bit_index] = 1'($urandom);
      weight += pattern[chain][bit_index];
    end
    foreach (first_bad[chain]) begin
      first_bad[chain] = -1;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int cycle = 1; cycle <= LONGEST + EXTRA; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] > 0 && cycle >= LENGTH[chain]) begin
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
          if (first_bad[chain] < 0 && unknown[chain] + mismatches[chain] > 0) begin
            first_bad[chain] = cycle;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // with scan_en low every scan_out must be 0, whatever the chains hold
    scan_enable = 1'b0;
    ungated = 0;
    repeat (2) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        ungated += scan_out[chain] !== 1'b0;
      end
    end
    if (ungated != 0) begin
      $error("scan gate: %0d samples of scan_out not 0 with scan_en low", ungated);
    end

    failed = 0;
    checked = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked += LENGTH[chain] > 0;
      $display("scan chain %0d: compared %0d, mismatches %0d, unknown %0d, first bad cycle %0d",
               chain, compared[chain], mismatches[chain], unknown[chain], first_bad[chain]);
      if (LENGTH[chain] > 0 && (mismatches[chain] != 0 || unknown[chain] != 0 || compared[chain] < EXTRA)) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains checked failed", failed, checked);
    end else begin
      $display("scan shift: %0d of %0d chains checked and passed, seed %0d, %0d ones in %0d pattern bits",
               checked, CHAINS, seed, weight, CHAINS * (LONGEST + EXTRA + 1));
    end
    if (ungated == 0) begin
      $display("scan gate: every scan_out 0 with scan_en low");
    end
    $finish;
  end
endmodule
