`timescale 1ns/1ps

module scan_shift_check #(
  parameter int CHAINS = 8,
  parameter int EXTRA_CYCLES = 256
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int failures;

  // chain description: a header line, then chain, flops, first, last, inverted
  task automatic read_chains(input string file);
    int handle;
    int lines;
    int chain;
    int flops;
    int flip;
    string line;
    string first;
    string last;
    bit seen [CHAINS];
    handle = $fopen(file, "r");
    if (handle == 0)
      $fatal(1, "SCAN FAIL: cannot open the chain description %s", file);
    while ($fgets(line, handle) > 0) begin
      lines++;
      if (lines == 1) begin
        if (line.substr(0, 4) != "chain")
          $fatal(1, "SCAN FAIL: %s has no header line", file);
        continue;
      end
      if (line == "\n")
        continue;
      if ($sscanf(line, "%d %d %s %s %d", chain, flops, first, last, flip) != 5)
        $fatal(1, "SCAN FAIL: unparsed line %0d of %s: %s", lines, file, line);
      if (chain < 0 || chain >= CHAINS || seen[chain] || flops < 1 || flip > 1 || flip < 0)
        $fatal(1, "SCAN FAIL: line %0d of %s is out of range: %s", lines, file, line);
      seen[chain] = 1'b1;
      length[chain] = flops;
      inverted[chain] = flip[0];
    end
    $fclose(handle);
    for (int c = 0; c < CHAINS; c++)
      if (!seen[c])
        $fatal(1, "SCAN FAIL: %s does not describe chain %0d", file, c);
  endtask

  // one 32-bit Galois LFSR for each chain, each from its own seed
  task automatic make_patterns(input int cycles);
    logic [31:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'hACE1_2461 ^ (32'h9E37_79B9 * (c + 1));
      for (int k = 0; k < cycles; k++) begin
        pattern[c].push_back(state[0]);
        state = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
      end
    end
  endtask

  initial begin
    string file;
    int cycles;
    int longest;
    int total;
    scan_in = '0;
    if (!$value$plusargs("chains=%s", file))
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    read_chains(file);
    for (int c = 0; c < CHAINS; c++) begin
      longest = length[c] > longest ? length[c] : longest;
      total += length[c];
    end
    cycles = longest + EXTRA_CYCLES;
    make_patterns(cycles);
    $display("SCAN %0d chains, %0d flops, %0d shift cycles", CHAINS, total, cycles);

    // Inputs change and outputs are sampled on the falling edge, away from
    // the shifting edge. After edge k-1 the last flop of a chain of length L
    // holds the bit driven before edge k-L, inverted where the description
    // says so.
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== (pattern[c][k - length[c]] ^ inverted[c])) begin
            mismatches[c]++;
            if (mismatches[c] <= 3)
              $display("SCAN chain %0d: cycle %0d gives %b, expected %b", c, k, scan_out[c],
                       pattern[c][k - length[c]] ^ inverted[c]);
          end
        end
        scan_in[c] = pattern[c][k];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d: %0d flops, inverted %0d, %0d bits checked, %0d wrong: %s", c, length[c],
               inverted[c], checked[c], mismatches[c], mismatches[c] == 0 && checked[c] > 0 ? "pass" : "FAIL");
      if (mismatches[c] != 0 || checked[c] == 0)
        failures++;
    end
    if (failures != 0)
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    else
      $display("SCAN PASS: %0d chains, %0d flops", CHAINS, total);
    $finish;
  end

endmodule
