// Scan shift testbench

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 20;
  localparam realtime PERIOD = 4.0;
  localparam int MARGIN_BITS = 64;
  localparam int RANDOM_BITS = 128;

  // clocks and scan ports
  logic              core_clk = 1'b0;
  logic              rx_fclk0 = 1'b0;
  logic              rx_fclk1 = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // chain table
  string clock_name [CHAINS];
  int    length     [CHAINS];
  bit    inverted   [CHAINS];
  bit    pattern    [CHAINS][$];
  int    longest;
  int    pattern_bits;

  // results
  int    mismatches [CHAINS];
  int    unknowns   [CHAINS];
  int    first_bad  [CHAINS];
  int    flushed_at [CHAINS];
  int    passed;
  int    failed;

  lzc dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .pl_tx_valid   (1'b0),
    .pl_tx_ready   (),
    .pl_tx_data    ('0),
    .pl_tx_first   (1'b0),
    .pl_tx_last    (1'b0),
    .pl_rx_valid   (),
    .pl_rx_ready   (1'b0),
    .pl_rx_data    (),
    .pl_rx_first   (),
    .pl_rx_last    (),
    .ll_tx_ack     (1'b0),
    .ll_tx_retry   (1'b0),
    .phy_tx0_data  (),
    .phy_tx0_valid (),
    .phy_tx0_start (),
    .tx_fclk0      (),
    .phy_tx1_data  (),
    .phy_tx1_valid (),
    .phy_tx1_start (),
    .tx_fclk1      (),
    .phy_rx0_data  ('0),
    .phy_rx0_valid (1'b0),
    .phy_rx0_start (1'b0),
    .rx_fclk0      (rx_fclk0),
    .rx0_rst_n     (1'b1),
    .phy_rx1_data  ('0),
    .phy_rx1_valid (1'b0),
    .phy_rx1_start (1'b0),
    .rx_fclk1      (rx_fclk1),
    .rx1_rst_n     (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .ring_in       ('0),
    .ring_out      (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Give each clock its own phase inside the period. The domains are asynchronous, so a
  // chain that crosses from an earlier to a later edge then moves a bit two stages at once.
  task automatic run_clock(ref logic clock, input realtime offset);
    #(offset);
    forever begin
      clock = 1'b1;
      #(PERIOD / 2);
      clock = 1'b0;
      #(PERIOD / 2);
    end
  endtask

  initial run_clock(core_clk, 1.0);
  initial run_clock(rx_fclk0, 1.25);
  initial run_clock(rx_fclk1, 1.5);
  initial run_clock(ring_clk, 1.75);

  // Read the chain table: index, clock, length and inversions on each line.
  task automatic read_table();
    string path;
    int    file;
    int    index;
    string clock;
    int    flops;
    int    inversions;
    int    rows = 0;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no chain table given (+chains=FILE)");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read chain table %s", path);
    while ($fscanf(file, "%d %s %d %d\n", index, clock, flops, inversions) == 4) begin
      if (index != rows || index >= CHAINS || flops < 1)
        $fatal(1, "chain table %s: bad row for chain %0d", path, index);
      clock_name[index] = clock;
      length[index] = flops;
      inverted[index] = inversions % 2;
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS)
      $fatal(1, "chain table %s lists %0d chains, expected %0d", path, rows, CHAINS);
  endtask

  // Build each chain's pattern: 0011 past the longest chain, then random bits.
  task automatic make_patterns();
    longest = 0;
    foreach (length[chain])
      if (length[chain] > longest)
        longest = length[chain];
    pattern_bits = longest + MARGIN_BITS + RANDOM_BITS;
    foreach (pattern[chain]) begin
      for (int bit_index = 0; bit_index < pattern_bits - RANDOM_BITS; bit_index++)
        pattern[chain].push_back((bit_index / 2) % 2);
      for (int bit_index = 0; bit_index < RANDOM_BITS; bit_index++)
        pattern[chain].push_back($urandom_range(1));
    end
  endtask

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  function automatic void report_chain(int chain);
    string verdict;
    if (mismatches[chain] == 0 && flushed_at[chain] == length[chain]) begin
      verdict = "pass";
      passed++;
    end else begin
      verdict = $sformatf("FAIL  %0d of %0d bits wrong (%0d unknown), first at bit %0d, flushed after %0d cycles",
                          mismatches[chain], pattern_bits, unknowns[chain], first_bad[chain], flushed_at[chain]);
      failed++;
    end
    $display("chain %2d  %s  %4d flops  %s polarity  %s", chain, padded(clock_name[chain], 8), length[chain],
             padded(inverted[chain] ? "inverted" : "true", 8), verdict);
  endfunction

  // Compare each scan_out with the bit that entered its chain length cycles earlier.
  task automatic check_outputs(int cycle);
    foreach (length[chain]) begin
      int  position = cycle - length[chain];
      bit  expected;
      if (flushed_at[chain] < 0 && !$isunknown(scan_out[chain]))
        flushed_at[chain] = cycle;
      if (position < 0 || position >= pattern_bits)
        continue;
      expected = pattern[chain][position] ^ inverted[chain];
      if (scan_out[chain] !== expected) begin
        if (mismatches[chain] == 0)
          first_bad[chain] = position;
        mismatches[chain]++;
        if ($isunknown(scan_out[chain]))
          unknowns[chain]++;
      end
      if (position == pattern_bits - 1)
        report_chain(chain);
    end
  endtask

  initial begin
    read_table();
    make_patterns();
    foreach (flushed_at[chain])
      flushed_at[chain] = -1;
    $display("shifting %0d bits through %0d chains of up to %0d flops, %0d cycles at %.0f MHz",
             pattern_bits, CHAINS, longest, longest + pattern_bits, 1000.0 / PERIOD);

    // Check the state left by the last edges, then drive the next bit.
    for (int cycle = 0; cycle <= longest + pattern_bits; cycle++) begin
      check_outputs(cycle);
      foreach (pattern[chain])
        scan_in[chain] = cycle < pattern_bits ? pattern[chain][cycle] : 1'b0;
      if (cycle > 0 && cycle % 256 == 0)
        $display("cycle %0d", cycle);
      #(PERIOD);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0 || passed != CHAINS)
      $fatal(1, "scan shift failed on %0d chains", CHAINS - passed);
    $finish;
  end

endmodule
