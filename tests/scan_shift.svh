  // the including bench declares CHAINS, scan_clk, scan_in and scan_out

  int chain_length [CHAINS];
  int longest = 0;
  int pattern_bits;
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic [CHAINS-1:0] stimulus [$];

  always #25 scan_clk = ~scan_clk;

  task automatic read_chain_lengths();
    string chain_file;
    int file;
    int index;
    int length;
    int found = 0;

    if (!$value$plusargs("chain_file=%s", chain_file))
      $fatal(1, "scan: no +chain_file given");
    file = $fopen(chain_file, "r");
    if (file == 0)
      $fatal(1, "scan: cannot read %s", chain_file);
    while ($fscanf(file, "%d %d", index, length) == 2) begin
      if (index < 0 || index >= CHAINS || length <= 0)
        $fatal(1, "scan: bad line %0d %0d in %s", index, length, chain_file);
      chain_length[index] = length;
      found++;
    end
    $fclose(file);
    if (found != CHAINS)
      $fatal(1, "scan: %0d chains in %s, the design has %0d", found, chain_file, CHAINS);
    foreach (chain_length[i])
      if (chain_length[i] > longest)
        longest = chain_length[i];
  endtask

  // 0011 repeated over the longest chain, then as many random bits
  task automatic make_stimulus();
    pattern_bits = 2 * longest;
    for (int t = 0; t < pattern_bits; t++) begin
      logic [CHAINS-1:0] word;
      if (t < longest)
        word = (t % 4) < 2 ? '0 : '1;
      else
        for (int i = 0; i < CHAINS; i++)
          word[i] = 1'($urandom);
      stimulus.push_back(word);
    end
  endtask

  // after rising edge k the last flop of a chain of length L holds the bit that was
  // driven before edge k - L + 1
  task automatic shift_and_compare();
    scan_in = stimulus[0];
    for (int k = 0; k < pattern_bits + longest; k++) begin
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int i = 0; i < CHAINS; i++) begin
        int j = k - chain_length[i] + 1;
        if (j >= 0 && j < pattern_bits) begin
          compared[i]++;
          if (scan_out[i] !== stimulus[j][i]) begin
            mismatches[i]++;
            if (mismatches[i] <= 3)
              $display("scan: chain %0d bit %0d came out as %b, expected %b", i, j, scan_out[i], stimulus[j][i]);
          end
        end
      end
      scan_in = (k + 1 < pattern_bits) ? stimulus[k + 1] : '0;
    end
  endtask

  task automatic report();
    int failed = 0;
    int flops = 0;
    foreach (chain_length[i]) begin
      $display("scan: chain %0d, %0d flops, %0d bits compared, %0d mismatches",
               i, chain_length[i], compared[i], mismatches[i]);
      flops += chain_length[i];
      if (mismatches[i] != 0 || compared[i] != pattern_bits)
        failed++;
    end
    $display("scan: %0d chains, %0d flops, %0d shift cycles, %0d chains failed",
             CHAINS, flops, pattern_bits + longest, failed);
    if (failed == 0) begin
      $display("scan PASS");
      $finish;
    end else begin
      $fatal(1, "scan FAIL");
    end
  endtask
