// Scan shift through every chain of the routed netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int WINDOW = 300;
  localparam int DEFAULT_LIMIT = 4096;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs are left open on purpose. Only the scan path may
  // reach scan_out in shift, so an unknown from them is a fault.
  metadata_unit dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // Expected lengths
  int expected [CHAINS];
  int scan_flops;
  int limit;
  string lengths_file;

  initial begin
    int file;
    int chain;
    int length;
    int fields;
    int found;

    foreach (expected[k])
      expected[k] = -1;
    if (!$value$plusargs("scan_flops=%d", scan_flops))
      scan_flops = -1;

    limit = DEFAULT_LIMIT;
    if ($value$plusargs("scan_lengths=%s", lengths_file)) begin
      file = $fopen(lengths_file, "r");
      if (file == 0)
        $fatal(1, "SCAN FAIL: cannot read %s", lengths_file);
      found = 0;
      while (!$feof(file)) begin
        fields = $fscanf(file, "%d %d\n", chain, length);
        if (fields != 2)
          break;
        if (chain < 0 || chain >= CHAINS || length < 1)
          $fatal(1, "SCAN FAIL: bad line in %s (chain %0d, length %0d)", lengths_file, chain, length);
        expected[chain] = length;
        found++;
      end
      $fclose(file);
      if (found != CHAINS)
        $fatal(1, "SCAN FAIL: %s gives %0d chains, not %0d", lengths_file, found, CHAINS);
      limit = 0;
      foreach (expected[k])
        if (expected[k] > limit)
          limit = expected[k];
      limit += 64;
    end
  end

  // Shift
  // Each negedge first samples scan_out and then drives the next bit, so
  // out_bits[t] is the output just before the rising edge that takes
  // in_bits[t]. A chain of length L then gives out_bits[t] == in_bits[t - L],
  // inverted for odd L.
  logic in_bits [CHAINS][];
  logic out_bits [CHAINS][];
  int cycles;

  initial begin
    int measured [CHAINS];
    int total;
    int errors;
    bit matched;

    #1;
    cycles = limit + WINDOW;
    foreach (in_bits[k]) begin
      in_bits[k] = new[cycles];
      out_bits[k] = new[cycles];
    end

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        out_bits[k][t] = scan_out[k];
        in_bits[k][t] = $urandom_range(1, 0);
      end
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = in_bits[k][t];
    end

    // Lag of each chain
    errors = 0;
    total = 0;
    for (int k = 0; k < CHAINS; k++) begin
      measured[k] = -1;
      for (int lag = 1; lag <= limit && measured[k] < 0; lag++) begin
        matched = 1'b1;
        for (int t = lag; t < cycles && matched; t++)
          if (out_bits[k][t] !== (in_bits[k][t - lag] ^ lag[0]))
            matched = 1'b0;
        if (matched)
          measured[k] = lag;
      end

      if (measured[k] < 0) begin
        $display("chain %0d: no lag up to %0d gives the shifted input (broken, stuck or swapped)", k, limit);
        errors++;
      end else begin
        total += measured[k];
        $display("chain %0d: length %0d, %0d bits checked, output %s", k, measured[k],
                 cycles - measured[k], measured[k] % 2 ? "inverted" : "true");
        if (expected[k] >= 0 && measured[k] != expected[k]) begin
          $display("chain %0d: expected length %0d", k, expected[k]);
          errors++;
        end
      end
    end

    // Every scan flop on some chain
    if (errors == 0)
      $display("scan flops in chains: %0d", total);
    if (errors == 0 && scan_flops >= 0 && total != scan_flops) begin
      $display("chains hold %0d flops, the netlist has %0d", total, scan_flops);
      errors++;
    end

    if (errors != 0) begin
      $display("SCAN FAIL: %0d errors", errors);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
