// Reset from unknown state testbench

module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 256;

  // clocks and resets
  logic         core_clk = 1'b0;
  logic         rx_fclk0 = 1'b0;
  logic         rx_fclk1 = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rx0_rst_n = 1'b0;
  logic         rx1_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  // outputs
  logic         pl_tx_ready;
  logic         pl_rx_valid;
  logic [127:0] pl_rx_data;
  logic         pl_rx_first;
  logic         pl_rx_last;
  logic [63:0]  phy_tx0_data;
  logic         phy_tx0_valid;
  logic         phy_tx0_start;
  logic         tx_fclk0;
  logic [63:0]  phy_tx1_data;
  logic         phy_tx1_valid;
  logic         phy_tx1_start;
  logic         tx_fclk1;
  logic [7:0]   ring_out;
  logic [19:0]  scan_out;

  real          period_ns;
  real          ring_period_ns;

  // Inputs stay at their idle values: no flit offered, every beat taken, idle lanes and
  // idle ring symbols, functional mode.
  lzc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pl_tx_valid   (1'b0),
    .pl_tx_ready   (pl_tx_ready),
    .pl_tx_data    ('0),
    .pl_tx_first   (1'b0),
    .pl_tx_last    (1'b0),
    .pl_rx_valid   (pl_rx_valid),
    .pl_rx_ready   (1'b1),
    .pl_rx_data    (pl_rx_data),
    .pl_rx_first   (pl_rx_first),
    .pl_rx_last    (pl_rx_last),
    .ll_tx_ack     (1'b0),
    .ll_tx_retry   (1'b0),
    .phy_tx0_data  (phy_tx0_data),
    .phy_tx0_valid (phy_tx0_valid),
    .phy_tx0_start (phy_tx0_start),
    .tx_fclk0      (tx_fclk0),
    .phy_tx1_data  (phy_tx1_data),
    .phy_tx1_valid (phy_tx1_valid),
    .phy_tx1_start (phy_tx1_start),
    .tx_fclk1      (tx_fclk1),
    .phy_rx0_data  ('0),
    .phy_rx0_valid (1'b0),
    .phy_rx0_start (1'b0),
    .rx_fclk0      (rx_fclk0),
    .rx0_rst_n     (rx0_rst_n),
    .phy_rx1_data  ('0),
    .phy_rx1_valid (1'b0),
    .phy_rx1_start (1'b0),
    .rx_fclk1      (rx_fclk1),
    .rx1_rst_n     (rx1_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (8'h00),
    .ring_out      (ring_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // The receive clocks run at the core clock's rate, a third and two thirds of a period late.
  task automatic run_clock(ref logic clock, input real period, input real offset);
    #(offset);
    forever begin
      clock = 1'b1;
      #(period / 2.0);
      clock = 1'b0;
      #(period / 2.0);
    end
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6779;
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns))
      ring_period_ns = 4.0;
    fork
      run_clock(core_clk, period_ns, period_ns / 2.0);
      run_clock(rx_fclk0, period_ns, period_ns * 5.0 / 6.0);
      run_clock(rx_fclk1, period_ns, period_ns * 7.0 / 6.0);
      run_clock(ring_clk, ring_period_ns, ring_period_ns / 2.0);
    join_none
  end

  // control outputs under check
  typedef struct {
    string name;
    string clock;
    int    samples;
    int    unknowns;
    real   first_unknown;
  } port_record_t;

  port_record_t ports [$];

  function automatic logic [127:0] port_value(int index);
    case (ports[index].name)
      "pl_tx_ready":   return 128'(pl_tx_ready);
      "pl_rx_valid":   return 128'(pl_rx_valid);
      "pl_rx_first":   return 128'(pl_rx_first);
      "pl_rx_last":    return 128'(pl_rx_last);
      "phy_tx0_valid": return 128'(phy_tx0_valid);
      "phy_tx0_start": return 128'(phy_tx0_start);
      "phy_tx0_data":  return 128'(phy_tx0_data);
      "phy_tx1_valid": return 128'(phy_tx1_valid);
      "phy_tx1_start": return 128'(phy_tx1_start);
      "phy_tx1_data":  return 128'(phy_tx1_data);
      "tx_fclk0":      return 128'(tx_fclk0);
      "tx_fclk1":      return 128'(tx_fclk1);
      "ring_out":      return 128'(ring_out);
      default:         $fatal(1, "no port %s", ports[index].name);
    endcase
  endfunction

  function automatic void add_port(string name, string clock);
    port_record_t record;
    record.name = name;
    record.clock = clock;
    record.samples = 0;
    record.unknowns = 0;
    record.first_unknown = 0.0;
    ports.push_back(record);
  endfunction

  // Sample every port of a clock domain.
  function automatic void sample(string clock);
    foreach (ports[index]) begin
      if (ports[index].clock != clock)
        continue;
      ports[index].samples++;
      if ($isunknown(port_value(index))) begin
        if (ports[index].unknowns == 0)
          ports[index].first_unknown = $realtime;
        ports[index].unknowns++;
      end
    end
  endfunction

  task automatic wait_edges(string clock, int edges);
    case (clock)
      "core_clk": repeat (edges) @(posedge core_clk);
      "rx_fclk0": repeat (edges) @(posedge rx_fclk0);
      "rx_fclk1": repeat (edges) @(posedge rx_fclk1);
      "ring_clk": repeat (edges) @(posedge ring_clk);
      default:    $fatal(1, "no clock %s", clock);
    endcase
  endtask

  // Hold a reset for its minimum length in both of its clocks, then release it between
  // edges. A reset named by +skip_reset is never asserted.
  task automatic release_reset(ref logic reset_n, input string name, input string clock,
                               input string other_clock);
    string skipped;
    if ($value$plusargs("skip_reset=%s", skipped) && skipped == name) begin
      reset_n = 1'b1;
      $display("%9.3f ns  %s never asserted", $realtime, name);
      return;
    end
    fork
      wait_edges(clock, RESET_CYCLES);
      wait_edges(other_clock, RESET_CYCLES);
    join
    #(period_ns / 4.0);
    reset_n = 1'b1;
    if (clock == other_clock)
      $display("%9.3f ns  %s released after %0d cycles of %s", $realtime, name, RESET_CYCLES, clock);
    else
      $display("%9.3f ns  %s released after %0d cycles of %s and %s", $realtime, name, RESET_CYCLES,
               clock, other_clock);
  endtask

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  task automatic report();
    int failed = 0;
    foreach (ports[index]) begin
      if (ports[index].unknowns == 0) begin
        $display("%s %s %5d samples  known", padded(ports[index].name, 14), padded(ports[index].clock, 9),
                 ports[index].samples);
      end else begin
        $display("%s %s %5d samples  X in %0d, first at %.3f ns", padded(ports[index].name, 14),
                 padded(ports[index].clock, 9), ports[index].samples, ports[index].unknowns,
                 ports[index].first_unknown);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", ports.size() - failed, failed);
    if (failed > 0)
      $fatal(1, "%0d control outputs unknown after reset", failed);
  endtask

  initial begin
    add_port("pl_tx_ready", "core_clk");
    add_port("pl_rx_valid", "core_clk");
    add_port("pl_rx_first", "core_clk");
    add_port("pl_rx_last", "core_clk");
    add_port("phy_tx0_valid", "core_clk");
    add_port("phy_tx0_start", "core_clk");
    add_port("phy_tx0_data", "core_clk");
    add_port("phy_tx1_valid", "core_clk");
    add_port("phy_tx1_start", "core_clk");
    add_port("phy_tx1_data", "core_clk");
    add_port("tx_fclk0", "core_clk");
    add_port("tx_fclk1", "core_clk");
    add_port("ring_out", "ring_clk");

    #0;
    fork
      release_reset(core_rst_n, "core_rst_n", "core_clk", "core_clk");
      release_reset(rx0_rst_n, "rx0_rst_n", "rx_fclk0", "core_clk");
      release_reset(rx1_rst_n, "rx1_rst_n", "rx_fclk1", "core_clk");
      release_reset(ring_rst_n, "ring_rst_n", "ring_clk", "ring_clk");
    join

    // Sample each domain between its edges until the ring clock has run the window.
    $display("%9.3f ns  checking for %0d ring_clk cycles", $realtime, CHECK_CYCLES);
    fork
      forever begin
        @(negedge core_clk);
        sample("core_clk");
      end
      repeat (CHECK_CYCLES) begin
        @(negedge ring_clk);
        sample("ring_clk");
      end
    join_any
    disable fork;
    report();
    $finish;
  end

endmodule
