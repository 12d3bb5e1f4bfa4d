// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int WINDOW = 256;
  localparam int MAX_CYCLES = 8192;

  logic        scan_clk = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  int          expected [2 * CHAINS];
  bit          sent [CHAINS][MAX_CYCLES];
  bit          seen [CHAINS][MAX_CYCLES];
  logic [30:0] lfsr [CHAINS];
  int          cycles;
  int          longest;
  int          failures;
  string       expect_file;

  scan_shift_dut dut (.scan_clk(scan_clk), .scan_in(scan_in), .scan_out(scan_out));

  // Find the shortest delay and inversion that explain the whole observed stream
  function automatic void measure(int chain, output int length, output int inversion);
    length = -1;
    inversion = 0;
    for (int delay = 0; delay + WINDOW <= cycles && length < 0; delay++) begin
      for (int flip = 0; flip < 2 && length < 0; flip++) begin
        bit match;
        match = 1'b1;
        for (int t = delay; t < cycles && match; t++) begin
          if (seen[chain][t] != (sent[chain][t - delay] ^ flip[0])) match = 1'b0;
        end
        if (match) begin
          length = delay;
          inversion = flip;
        end
      end
    end
  endfunction

  initial begin
    // Read the traced lengths and inversions
    if (!$value$plusargs("expect=%s", expect_file)) $fatal(1, "scan-sim: no +expect= file");
    foreach (expected[i]) expected[i] = -1;
    $readmemh(expect_file, expected);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected[2 * chain] < 0 || expected[2 * chain + 1] < 0) $fatal(1, "scan-sim: %s is incomplete", expect_file);
      if (expected[2 * chain] > longest) longest = expected[2 * chain];
      lfsr[chain] = 31'h1234_5678 ^ (31'(chain) * 31'h0101_0101) ^ 31'(chain + 1);
    end
    cycles = longest + WINDOW;
    if (cycles > MAX_CYCLES) $fatal(1, "scan-sim: chains of %0d flops exceed the testbench", longest);
    $display("scan-sim: shifting %0d cycles, longest chain %0d", cycles, longest);

    // Shift a pseudo-random stream into every chain and record scan_out before each edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][3], lfsr[chain][30:1]};
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      if ((cycle + 1) % 200 == 0) $display("scan-sim: cycle %0d of %0d", cycle + 1, cycles);
    end

    // Compare each chain with its traced length and inversion
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int inversion;
      int mismatches;
      int first;
      mismatches = 0;
      first = -1;
      for (int t = expected[2 * chain]; t < cycles; t++) begin
        if (seen[chain][t] != (sent[chain][t - expected[2 * chain]] ^ expected[2 * chain + 1][0])) begin
          mismatches++;
          if (first < 0) first = t;
        end
      end
      measure(chain, length, inversion);
      if (mismatches != 0 || length != expected[2 * chain] || inversion != expected[2 * chain + 1]) failures++;
      $display("scan-sim: chain %2d length %4d (traced %4d) inversion %0d (traced %0d) mismatches %0d%s %s",
               chain, length, expected[2 * chain], inversion, expected[2 * chain + 1], mismatches,
               first < 0 ? "" : $sformatf(" from cycle %0d", first),
               (mismatches == 0 && length == expected[2 * chain] && inversion == expected[2 * chain + 1]) ?
               "pass" : "FAIL");
    end

    if (failures == 0) $display("SCAN-SIM PASS: %0d chains shifted %0d cycles", CHAINS, cycles);
    else $display("SCAN-SIM FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
