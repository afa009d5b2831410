// Scan chain shifter and checker

`timescale 1ns / 1ps

module scan_shifter #(
  parameter int CHAINS = 1,
  parameter int MAX_LENGTH = 4096
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit inverts [CHAINS];
  bit pattern [CHAINS][];
  int mismatches [CHAINS];
  int compared [CHAINS];

  initial begin
    string path;
    int file;
    int seed;
    int index;
    int chain_length;
    int chain_inverts;
    int longest;
    int cycles;
    int failed;
    bit expected;

    scan_in = '0;

    // read each chain's length and inversion, as the netlist has them
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan: no +chains=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d", index, chain_length, chain_inverts) != 3 || index != chain) begin
        $fatal(1, "scan: %s gives no line for chain %0d", path, chain);
      end
      if (chain_length < 1 || chain_length > MAX_LENGTH) begin
        $fatal(1, "scan: chain %0d has a length of %0d", chain, chain_length);
      end
      length[chain] = chain_length;
      inverts[chain] = chain_inverts != 0;
    end
    $fclose(file);

    // draw a pattern for every chain, long enough to fill the longest and then empty it
    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = 2 * longest + 16;
    void'($urandom(seed));
    foreach (pattern[chain]) begin
      pattern[chain] = new[cycles];
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom_range(0, 1));
      end
    end
    $display("scan: %0d chains, longest %0d flops, shifting %0d cycles with scan_en high", CHAINS, longest,
             cycles);

    // Drive each bit on the falling edge, and compare each output bit there with the bit driven
    // a chain length earlier, inverted where the chain inverts.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ inverts[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan: chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 256 == 255) begin
        $display("scan: %0d of %0d cycles shifted", cycle + 1, cycles);
      end
    end

    // report every chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %s, %0d bits compared, %0d wrong", chain, length[chain],
               inverts[chain] ? "inverting" : "not inverting", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < length[chain]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains gave back a wrong pattern", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains gave back their patterns", CHAINS);
    end
    $finish;
  end

endmodule
