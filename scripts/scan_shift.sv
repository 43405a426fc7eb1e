// Scan shift through every chain of the ulladulla netlist.
module scan_shift;

  localparam int CHAINS = 16;
  localparam int MARGIN = 16;

  `include "netlist_ports.svh"

  initial rst_n = 1'b1;
  initial scan_enable = 1'b1;

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // CHAIN TABLE
  int length [CHAINS];
  int inversions [CHAINS];
  int flops [CHAINS];
  bit listed [CHAINS];
  int longest;

  task automatic read_chains(input string path);
    int file;
    int line_number;
    string line;
    int chain;
    int chain_length;
    int chain_inversions;
    int position;
    logic [8*512-1:0] first;
    logic [8*512-1:0] last;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN cannot open chain table %s", path);
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      // Each chain's flops may follow as 'flop N POSITION NAME'. Only their
      // count is used here.
      if ($sscanf(line, "flop %d %d %s", chain, position, first) == 3) begin
        if (chain < 0 || chain >= CHAINS) begin
          $fatal(1, "SCAN %s line %0d: chain %0d is outside 0 to %0d", path, line_number, chain, CHAINS - 1);
        end
        flops[chain]++;
        continue;
      end
      if ($sscanf(line, "chain %d length %d inversions %d first %s last %s",
                  chain, chain_length, chain_inversions, first, last) != 5) begin
        $fatal(1, "SCAN %s line %0d is not 'chain N length L inversions I first FLOP last FLOP'",
               path, line_number);
      end
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "SCAN %s line %0d: chain %0d is outside 0 to %0d", path, line_number, chain, CHAINS - 1);
      end
      if (listed[chain]) begin
        $fatal(1, "SCAN %s line %0d: chain %0d is listed twice", path, line_number, chain);
      end
      if (chain_length < 1 || chain_inversions < chain_length) begin
        $fatal(1, "SCAN %s line %0d: chain %0d has length %0d and %0d inversions",
               path, line_number, chain, chain_length, chain_inversions);
      end
      listed[chain] = 1'b1;
      length[chain] = chain_length;
      inversions[chain] = chain_inversions;
    end
    $fclose(file);
    for (int n = 0; n < CHAINS; n++) begin
      if (!listed[n]) begin
        $fatal(1, "SCAN %s has no line for chain %0d", path, n);
      end
      if (flops[n] != 0 && flops[n] != length[n]) begin
        $fatal(1, "SCAN %s lists %0d flops for chain %0d of length %0d", path, flops[n], n, length[n]);
      end
    end
  endtask

  // STIMULUS
  // Alternating bits with a phase that differs between neighbouring chains,
  // then zeros with one walking bit, placed so that no two chains release it
  // in the same cycle.
  int fill;
  int walk_start;
  int cycles;

  function automatic logic stimulus(int chain, int cycle);
    if (cycle < 0) begin
      return 1'bx;
    end
    if (cycle < fill) begin
      return logic'((cycle + chain) % 2);
    end
    return logic'(cycle == walk_start + 3 * chain);
  endfunction

  // SHIFT AND COMPARE
  int errors [CHAINS];
  int first_error [CHAINS];
  logic first_expected [CHAINS];
  logic first_seen [CHAINS];
  int walk_seen [CHAINS];
  logic previous [CHAINS];
  int steady [CHAINS];
  bit walk_measured [CHAINS];

  initial begin
    string path;
    string walk;
    int failed;
    logic expected;
    logic seen;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN no chain table given (+chains=FILE)");
    end
    read_chains(path);

    longest = 0;
    for (int n = 0; n < CHAINS; n++) begin
      longest = (length[n] > longest) ? length[n] : longest;
      errors[n] = 0;
      walk_seen[n] = -1;
      steady[n] = 0;
      walk_measured[n] = 1'b0;
    end
    fill = longest + MARGIN;
    walk_start = 2 * fill;
    cycles = walk_start + 3 * CHAINS + fill;

    for (int n = 0; n < CHAINS; n++) begin
      scan_in[n] = stimulus(n, 0);
    end
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      for (int n = 0; n < CHAINS; n++) begin
        seen = scan_out[n];
        // The walking bit is found by the change it makes, whatever the
        // polarity, and is measured only where the output had settled before.
        if (edge_count == walk_start + 3 * n) begin
          walk_measured[n] = steady[n] >= MARGIN;
        end
        if (edge_count > walk_start + 3 * n && walk_measured[n] && walk_seen[n] < 0 && seen !== previous[n]) begin
          walk_seen[n] = edge_count - (walk_start + 3 * n);
        end
        steady[n] = (seen === previous[n]) ? steady[n] + 1 : 0;
        previous[n] = seen;
        if (edge_count >= length[n]) begin
          expected = stimulus(n, edge_count - length[n]) ^ logic'(inversions[n] % 2);
          if (seen !== expected) begin
            if (errors[n] == 0) begin
              first_error[n] = edge_count;
              first_expected[n] = expected;
              first_seen[n] = seen;
            end
            errors[n]++;
          end
        end
        scan_in[n] = stimulus(n, edge_count);
      end
    end

    failed = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if (errors[n] == 0) begin
        $display("SCAN chain %0d length %0d inversions %0d: pass", n, length[n], inversions[n]);
      end else begin
        failed++;
        walk = "never seen";
        if (!walk_measured[n]) begin
          walk = "not measured, the output had not settled";
        end else if (walk_seen[n] >= 0) begin
          walk = $sformatf("seen after %0d edges", walk_seen[n]);
        end
        $display("SCAN chain %0d length %0d inversions %0d: FAIL, %0d wrong bits, first after edge %0d (expected %b, saw %b), walking bit %s",
                 n, length[n], inversions[n], errors[n], first_error[n], first_expected[n], first_seen[n], walk);
      end
    end
    $display("SCAN %0d cycles shifted, longest chain %0d", cycles, longest);
    if (failed != 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
