// LZC top-level testbench

module lzc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import lzc_model::*;

  // ---------------------------------------------------------------------------
  // Ports

  logic         core_clk;
  logic         core_rst_n;
  logic         pl_tx_valid;
  logic         pl_tx_ready;
  logic [127:0] pl_tx_data;
  logic         pl_tx_first;
  logic         pl_tx_last;
  logic         pl_rx_valid;
  logic         pl_rx_ready;
  logic [127:0] pl_rx_data;
  logic         pl_rx_first;
  logic         pl_rx_last;
  logic         ll_tx_ack;
  logic         ll_tx_retry;
  logic [63:0]  phy_tx0_data;
  logic         phy_tx0_valid;
  logic         phy_tx0_start;
  logic         tx_fclk0;
  logic [63:0]  phy_tx1_data;
  logic         phy_tx1_valid;
  logic         phy_tx1_start;
  logic         tx_fclk1;
  logic [63:0]  phy_rx0_data;
  logic         phy_rx0_valid;
  logic         phy_rx0_start;
  logic         rx_fclk0;
  logic         rx0_rst_n;
  logic [63:0]  phy_rx1_data;
  logic         phy_rx1_valid;
  logic         phy_rx1_start;
  logic         rx_fclk1;
  logic         rx1_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in;
  logic [7:0]   ring_out;
  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  lzc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pl_tx_valid   (pl_tx_valid),
    .pl_tx_ready   (pl_tx_ready),
    .pl_tx_data    (pl_tx_data),
    .pl_tx_first   (pl_tx_first),
    .pl_tx_last    (pl_tx_last),
    .pl_rx_valid   (pl_rx_valid),
    .pl_rx_ready   (pl_rx_ready),
    .pl_rx_data    (pl_rx_data),
    .pl_rx_first   (pl_rx_first),
    .pl_rx_last    (pl_rx_last),
    .ll_tx_ack     (ll_tx_ack),
    .ll_tx_retry   (ll_tx_retry),
    .phy_tx0_data  (phy_tx0_data),
    .phy_tx0_valid (phy_tx0_valid),
    .phy_tx0_start (phy_tx0_start),
    .tx_fclk0      (tx_fclk0),
    .phy_tx1_data  (phy_tx1_data),
    .phy_tx1_valid (phy_tx1_valid),
    .phy_tx1_start (phy_tx1_start),
    .tx_fclk1      (tx_fclk1),
    .phy_rx0_data  (phy_rx0_data),
    .phy_rx0_valid (phy_rx0_valid),
    .phy_rx0_start (phy_rx0_start),
    .rx_fclk0      (rx_fclk0),
    .rx0_rst_n     (rx0_rst_n),
    .phy_rx1_data  (phy_rx1_data),
    .phy_rx1_valid (phy_rx1_valid),
    .phy_rx1_start (phy_rx1_start),
    .rx_fclk1      (rx_fclk1),
    .rx1_rst_n     (rx1_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run settings and reporting

  string     test_name;
  int        seed;
  real       period_ns;
  real       ring_period_ns;
  realtime   clock_start;
  lzc_random rng;
  lzc_random rng_drive;
  int        watchdog_cycles;

  bit failed;
  bit trace;

  // $finish ends the run only after the current time step, so a failure is
  // latched here and nothing more is printed after it.
  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1;
    $display("%t ERROR %s", $realtime, message);
    $display("BENCH FAIL %s", message);
    $finish;
  endfunction

  function automatic void note(string message);
    if (!failed)
      $display("%t %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Reset state seen by the checkers

  bit      started;
  bit      core_in_reset;
  bit      core_acted;
  longint  core_reset_cycle;
  longint  core_release_cycle;
  bit      lane_in_reset [2];
  bit      ring_in_reset;
  bit      ring_acted;
  longint  ring_reset_cycle;
  longint  ring_release_cycle;

  // A reset reaches the registers behind its two synchronizer flops on the
  // third edge after assertion. Until the first reset of a domain has done
  // so, that domain's outputs follow the simulator's start state, so no
  // check looks at them.
  localparam int RESET_EDGES = 3;

  // ---------------------------------------------------------------------------
  // Clocks

  longint core_cycle;
  longint ring_cycle;
  logic [1:0] rx_clock;
  real    rx_phase [2];
  real    rx_center [2];
  real    rx_wander;
  real    rx_slew [2];
  int     rx_slew_cycles [2];
  real    rx_extra [2];
  int     rx_offset [2];

  assign rx_fclk0 = rx_clock[0];
  assign rx_fclk1 = rx_clock[1];

  task automatic run_core_clock();
    realtime next;
    next = clock_start;
    forever begin
      #(next - $realtime);
      core_cycle = core_cycle + 1;
      if (core_in_reset && core_cycle > core_reset_cycle + RESET_EDGES)
        core_acted = 1;
      core_clk = 1'b1;
      #(next + period_ns / 2.0 - $realtime);
      core_clk = 1'b0;
      next = next + period_ns;
    end
  endtask

  // Receive clocks keep core_clk's frequency; only their phase moves, as a
  // triangle of rx_wander either side of a centre over DRIFT_PERIOD cycles,
  // plus any slew a test adds on purpose.
  localparam int DRIFT_PERIOD = 600;

  function automatic real triangle(longint k);
    real u;
    u = real'(k % DRIFT_PERIOD) / DRIFT_PERIOD;
    return (u < 0.5) ? 4.0 * u - 1.0 : 3.0 - 4.0 * u;
  endfunction

  task automatic run_rx_clock(int n);
    realtime next;
    longint  k;
    k = 0;
    forever begin
      next = clock_start + k * period_ns + rx_phase[n];
      if (next <= $realtime)
        next = $realtime + 0.001;
      #(next - $realtime);
      rx_clock[n] = 1'b1;
      #(period_ns / 2.0);
      rx_clock[n] = 1'b0;
      k++;
      if (rx_slew_cycles[n] > 0) begin
        rx_extra[n] = rx_extra[n] + rx_slew[n];
        rx_slew_cycles[n]--;
      end
      rx_phase[n] = rx_center[n] + rx_extra[n] + rx_wander * triangle(k + rx_offset[n]);
    end
  endtask

  task automatic run_ring_clock();
    realtime next;
    next = clock_start + 0.37;
    forever begin
      #(next - $realtime);
      ring_cycle = ring_cycle + 1;
      if (ring_in_reset && ring_cycle > ring_reset_cycle + RESET_EDGES)
        ring_acted = 1;
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      next = next + ring_period_ns;
    end
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_ring_cycles(int n);
    repeat (n) @(posedge ring_clk);
  endtask

  // Core cycles that cover n ring cycles
  function automatic int ring_in_core(int n);
    return int'($ceil(n * ring_period_ns / period_ns)) + 2;
  endfunction

  // ---------------------------------------------------------------------------
  // Transmit flits, link layer and the transmitter's bookkeeping

  typedef struct {
    bit [511:0] data;
    int         gap;
    int         last_beat;
    int         extra_first;
    bit         raw_required;
    bit         compress_required;
    bit         measure;
  } tx_item_t;

  typedef struct {
    bit [15:0] position;
    int        item;
  } checkpoint_t;

  typedef struct {
    bit [511:0] data;
    int         item;
    int         epoch;
    longint     accept_cycle;
    bit         raw_required;
    bit         compress_required;
    bit         measure;
  } tx_expect_t;

  typedef struct {
    bit [15:0] position;
    int        epoch;
    longint    cycle;
  } marker_expect_t;

  tx_item_t       tx_items [$];
  int             tx_next;
  bit             tx_busy;
  int             tx_item;
  int             tx_beat;
  bit             tx_discard;
  int             tx_gap_count;
  bit             tx_hold;
  bit             tx_continue_after_reset;
  int             tx_beat_gap_percent;
  bit             tx_gap_now;

  checkpoint_t    checkpoints [$];
  bit [15:0]      next_position;
  int             tx_epoch;
  int             outstanding_before [2];
  longint         last_retry_cycle;
  int             retries_taken;
  int             ack_underflows;

  // link layer
  bit             auto_ack;
  int             ack_delay;
  longint         ack_due [$];
  int             ack_force;
  bit             retry_force;

  // control as the core sees it
  bit [15:0]      control_node;
  bit [15:0]      control_core;
  longint         control_settles;

  // link checker
  lzc_decoder     tx_decoder;
  tx_expect_t     tx_expect [$];
  marker_expect_t pending_markers [$];
  int             link_epoch;
  bit             expect_reset_marker;
  longint         last_start_cycle;
  bit             duplicate_marker_allowed;
  bit [15:0]      duplicate_marker_position;
  lane_t          tx_lane [2];
  bit             tx_sampled [2];
  lane_t          link_queue0 [$];
  lane_t          link_queue1 [$];
  bit             loopback;
  int             link_flits;
  int             link_compressed;
  int             link_markers;
  int             link_one_beat;
  longint         link_start_cycles [$];
  int             item_link_beats [int];
  int             tx_latencies [$];
  bit [511:0]     measured_data [$];
  longint         last_marker_cycle;

  // A flit may still start this many cycles after the retry edge, and a marker
  // may still answer an earlier retry this many cycles after a later one,
  // because ll_tx_retry is registered and the lane registers trail the decision.
  localparam int RETRY_FLIT_SLACK   = 1;
  localparam int RETRY_MARKER_SLACK = 4;

  function automatic int add_flit(bit [511:0] data, int gap = 0);
    tx_item_t item;
    item.data         = data;
    item.gap          = gap;
    item.last_beat    = 3;
    item.extra_first  = -1;
    item.raw_required = 0;
    item.compress_required = 0;
    item.measure      = 0;
    tx_items.push_back(item);
    return tx_items.size() - 1;
  endfunction

  // Control in force for a flit accepted now; 0 while a change is travelling
  function automatic bit raw_in_force();
    if (core_cycle <= control_settles)
      return 0;
    return control_core[1] || !control_core[0];
  endfunction

  function automatic bit compress_in_force();
    return core_cycle > control_settles && control_core == CONTROL_RESET;
  endfunction

  function automatic void ack_applied();
    if (checkpoints.size() == 0)
      ack_underflows++;
    else
      void'(checkpoints.pop_front());
  endfunction

  function automatic void retry_applied();
    marker_expect_t m;
    m.position = (checkpoints.size() > 0) ? checkpoints[0].position : next_position;
    if (checkpoints.size() > 0)
      tx_next = checkpoints[0].item;
    else if (tx_busy && !tx_discard)
      tx_next = tx_item;
    checkpoints.delete();
    next_position = m.position;
    tx_epoch++;
    if (tx_busy)
      tx_discard = 1;
    m.epoch = tx_epoch;
    m.cycle = core_cycle;
    pending_markers.push_back(m);
    retries_taken++;
    last_retry_cycle = core_cycle;
    ack_due.delete();
  endfunction

  function automatic void beat_accepted();
    if (tx_beat == 0) begin
      if (core_in_reset)
        tx_discard = 1;
      if (!tx_discard) begin
        tx_expect_t e;
        checkpoint_t cp;
        if (checkpoints.size() >= 64)
          fail("first beat taken with 64 flits outstanding");
        cp.position = next_position;
        cp.item     = tx_item;
        checkpoints.push_back(cp);
        next_position = next_position + 64;
        e.data         = tx_items[tx_item].data;
        e.item         = tx_item;
        e.epoch        = tx_epoch;
        e.accept_cycle = core_cycle;
        e.raw_required = tx_items[tx_item].raw_required || raw_in_force();
        e.compress_required = tx_items[tx_item].compress_required && compress_in_force();
        e.measure      = tx_items[tx_item].measure;
        tx_expect.push_back(e);
      end
    end
    tx_beat++;
    tx_gap_now = (tx_beat < 4) && (tx_beat_gap_percent > 0) && rng_drive.chance(tx_beat_gap_percent);
    if (tx_beat == 4)
      tx_busy = 0;
  endfunction

  // pl_tx_ready may be low only in the cases the interface lists
  function automatic void check_ready_low();
    if (core_in_reset || core_cycle <= core_release_cycle + 9)
      return;
    if (outstanding_before[0] >= 64 || outstanding_before[1] >= 64)
      return;
    if (core_cycle <= last_retry_cycle + 9)
      return;
    fail($sformatf("pl_tx_ready low with %0d flits outstanding, no reset and no retry since cycle %0d",
                   checkpoints.size(), last_retry_cycle));
  endfunction

  function automatic void tx_edge();
    bit accepted;

    if (!core_in_reset && core_cycle > core_release_cycle + RESET_EDGES && $isunknown(pl_tx_ready))
      fail("pl_tx_ready unknown");
    if (ll_tx_ack === 1'b1)
      ack_applied();
    if (pl_tx_ready === 1'b0)
      check_ready_low();
    accepted = core_acted && (pl_tx_valid === 1'b1) && (pl_tx_ready === 1'b1);
    if (accepted)
      beat_accepted();
    if (ll_tx_retry === 1'b1)
      retry_applied();
    outstanding_before[1] = outstanding_before[0];
    outstanding_before[0] = checkpoints.size();

    // next flit
    if (!tx_busy) begin
      tx_discard = 0;
      if (!tx_hold && tx_next < tx_items.size()) begin
        if (tx_gap_count < tx_items[tx_next].gap)
          tx_gap_count++;
        else begin
          tx_gap_count = 0;
          tx_item = tx_next;
          tx_next++;
          tx_busy = 1;
          tx_beat = 0;
          tx_gap_now = 0;
        end
      end
    end

    // drive the beat on offer
    if (tx_busy && !(tx_gap_now && !(pl_tx_valid === 1'b1 && !accepted))) begin
      tx_item_t item;
      item = tx_items[tx_item];
      pl_tx_valid <= 1'b1;
      pl_tx_data  <= item.data[128*tx_beat +: 128];
      pl_tx_first <= (tx_beat == 0) || (tx_beat == item.extra_first);
      pl_tx_last  <= (tx_beat == item.last_beat);
    end
    else begin
      tx_gap_now = 0;
      pl_tx_valid <= 1'b0;
      pl_tx_data  <= {rng_drive.next(), rng_drive.next(), rng_drive.next(), rng_drive.next()};
      pl_tx_first <= rng_drive.chance(50);
      pl_tx_last  <= rng_drive.chance(50);
    end

    // link layer
    ll_tx_ack   <= 1'b0;
    ll_tx_retry <= 1'b0;
    if (!core_in_reset && core_cycle > core_release_cycle + 8) begin
      if (ack_force > 0) begin
        ll_tx_ack <= 1'b1;
        ack_force--;
      end
      else if (auto_ack && ack_due.size() > 0 && ack_due[0] <= core_cycle) begin
        ll_tx_ack <= 1'b1;
        void'(ack_due.pop_front());
      end
      if (retry_force) begin
        ll_tx_retry <= 1'b1;
        retry_force = 0;
      end
    end
  endfunction

  always @(posedge core_clk)
    if (started)
      tx_edge();

  // ---------------------------------------------------------------------------
  // Transmit link checker, on the forwarded clocks

  function automatic void tx_marker(bit [15:0] position, longint cycle);
    int last;
    int j;
    last = -1;
    j = -1;
    for (int i = 0; i < pending_markers.size(); i++)
      if (pending_markers[i].cycle <= cycle) begin
        last = i;
        if (pending_markers[i].position == position)
          j = i;
      end
    if (last < 0) begin
      if (duplicate_marker_allowed && position == duplicate_marker_position) begin
        duplicate_marker_allowed = 0;
        link_markers++;
        return;
      end
      fail($sformatf("marker with position %0d and no retry or reset before it", position));
    end
    if (j < 0)
      fail($sformatf("marker with position %0d, expected %0d", position, pending_markers[last].position));
    for (int i = j + 1; i <= last; i++)
      if (cycle - pending_markers[i].cycle > RETRY_MARKER_SLACK)
        fail($sformatf("marker %0d at cycle %0d misses the retry at cycle %0d",
                       position, cycle, pending_markers[i].cycle));
    duplicate_marker_allowed = (j > 0) && (cycle - pending_markers[j].cycle <= RETRY_MARKER_SLACK);
    duplicate_marker_position = position;
    link_epoch = pending_markers[j].epoch;
    last_marker_cycle = cycle;
    for (int i = 0; i <= j; i++)
      void'(pending_markers.pop_front());
    while (tx_expect.size() > 0 && tx_expect[0].epoch < link_epoch)
      void'(tx_expect.pop_front());
    link_markers++;
  endfunction

  function automatic void tx_flit_start(longint cycle);
    if (last_start_cycle >= 0 && cycle - last_start_cycle < 4)
      fail($sformatf("flit starts %0d cycles apart on the link", cycle - last_start_cycle));
    last_start_cycle = cycle;
    duplicate_marker_allowed = 0;
    if (pending_markers.size() > 0 && cycle > pending_markers[0].cycle + RETRY_FLIT_SLACK)
      fail($sformatf("flit started on the link at cycle %0d after the retry at cycle %0d and before its marker",
                     cycle, pending_markers[0].cycle));
  endfunction

  function automatic void tx_flit_done(lzc_flit f);
    tx_expect_t e;
    if (!f.whole)
      return;
    if (tx_expect.size() == 0)
      fail("flit on the link that was never offered");
    e = tx_expect.pop_front();
    if (e.epoch != link_epoch && pending_markers.size() == 0)
      fail($sformatf("flit of item %0d from before the last marker", e.item));
    if (f.data != e.data) begin
      int b;
      b = 0;
      while (b < 63 && f.data[8*b +: 8] == e.data[8*b +: 8])
        b++;
      fail($sformatf("flit of item %0d differs on the link at byte %0d: %02h, expected %02h (%s, %0d link beats)",
                     e.item, b, f.data[8*b +: 8], e.data[8*b +: 8],
                     f.compressed ? "compressed" : "raw", f.link_beats));
    end
    if (e.raw_required && f.compressed)
      fail($sformatf("item %0d sent compressed where it must be raw", e.item));
    if (e.compress_required && !f.compressed)
      fail($sformatf("item %0d repeats the flit before it and was sent raw", e.item));
    link_flits++;
    if (f.compressed)
      link_compressed++;
    if (f.compressed && f.link_beats == 1)
      link_one_beat++;
    link_start_cycles.push_back(f.first_cycle);
    item_link_beats[e.item] = f.compressed ? f.link_beats : 0;
    if (auto_ack && e.epoch == tx_epoch)
      ack_due.push_back(core_cycle + ack_delay);
    if (e.measure) begin
      tx_latencies.push_back(int'(f.first_cycle - e.accept_cycle));
      measured_data.push_back(e.data);
      note($sformatf("uncontended %s flit: accepted at cycle %0d, first link beat after cycle %0d",
                     f.compressed ? "compressed" : "raw", e.accept_cycle, f.first_cycle));
    end
  endfunction

  function automatic void tx_link_beat();
    beat_t      b;
    beat_kind_e kind;
    longint     cycle;

    tx_sampled[0] = 0;
    tx_sampled[1] = 0;
    b.lane0 = tx_lane[0];
    b.lane1 = tx_lane[1];
    cycle = core_cycle;
    kind = beat_kind(b);

    if (trace && kind != BEAT_IDLE)
      $display("%t trace link %0d %s", $realtime, cycle, beat_text(b));
    if (core_in_reset) begin
      if (cycle > core_reset_cycle + RESET_EDGES && kind != BEAT_IDLE)
        fail($sformatf("link not idle during core reset: %s", beat_text(b)));
      return;
    end
    if (kind == BEAT_ILLEGAL)
      fail($sformatf("illegal link beat %s", beat_text(b)));
    if (expect_reset_marker && kind != BEAT_IDLE) begin
      if (kind != BEAT_MARKER || b.lane0.data[15:0] != 0)
        fail($sformatf("first beat after core reset is not a marker with position 0: %s", beat_text(b)));
      expect_reset_marker = 0;
    end
    if (kind == BEAT_MARKER)
      tx_marker(b.lane0.data[15:0], cycle);
    if (kind == BEAT_RAW_FIRST || kind == BEAT_COMP_FIRST)
      tx_flit_start(cycle);
    tx_decoder.push(b, $realtime, cycle);
    if (tx_decoder.error != "")
      fail($sformatf("transmit link: %s", tx_decoder.error));
    while (tx_decoder.done.size() > 0)
      tx_flit_done(tx_decoder.done.pop_front());
  endfunction

  function automatic void tx_lane_sample(int n, logic valid, logic start, logic [63:0] data);
    if (!started)
      return;
    if (!core_in_reset && core_cycle > core_release_cycle + RESET_EDGES && $isunknown({valid, start, data}))
      fail($sformatf("unknown on transmit lane group %0d", n));
    tx_lane[n].valid = (valid === 1'b1);
    tx_lane[n].start = (start === 1'b1);
    tx_lane[n].data  = data;
    tx_sampled[n] = 1;
    if (loopback && n == 0)
      link_queue0.push_back(tx_lane[n]);
    if (loopback && n == 1)
      link_queue1.push_back(tx_lane[n]);
    if (tx_sampled[0] && tx_sampled[1])
      tx_link_beat();
  endfunction

  always @(posedge tx_fclk0)
    tx_lane_sample(0, phy_tx0_valid, phy_tx0_start, phy_tx0_data);

  always @(posedge tx_fclk1)
    tx_lane_sample(1, phy_tx1_valid, phy_tx1_start, phy_tx1_data);

  // Check that the forwarded clocks are core_clk inverted, away from the edges
  always @(posedge core_clk)
    if (started) begin
      #(period_ns / 4.0);
      if (tx_fclk0 !== 1'b0 || tx_fclk1 !== 1'b0)
        fail("forwarded clock not low while core_clk is high");
      #(period_ns / 2.0);
      if (tx_fclk0 !== 1'b1 || tx_fclk1 !== 1'b1)
        fail("forwarded clock not high while core_clk is low");
    end

  // ---------------------------------------------------------------------------
  // Receive lanes: loopback through the bench link, or a stream made here

  typedef struct {
    beat_t    beat;
    bit [1:0] blank;
  } stream_beat_t;

  typedef struct {
    realtime from_time;
    realtime to_time;
    bit      no_cut;
  } window_t;

  bit             link_primed [2];
  int             marker_corrupt [2];
  stream_beat_t   rx_stream [$];
  longint         stream_base;
  longint         lane_index [2];
  lane_t          lane_driven [2];
  lzc_receiver    rx_model;
  lzc_encoder     rx_encoder;
  bit             rx_flushing;
  window_t        windows [$];

  // receive scoreboard
  lzc_flit        rx_expect [$];
  bit             rx_held;
  logic [129:0]   rx_held_beat;
  longint         rx_visible_cycle;
  bit [511:0]     rx_open_data;
  int             rx_open_beats;
  longint         rx_open_cycle;
  int             rx_ready_mode;
  int             rx_whole;
  int             rx_cut;
  int             rx_lost;
  longint         rx_first_cycles [$];
  realtime        rx_capture_times [$];
  int             rx_latencies [$];

  localparam int READY_HIGH    = 0;
  localparam int READY_PATTERN = 1;
  localparam int READY_LOW     = 2;
  localparam int READY_TAKES   = 3;
  localparam int READY_RANDOM  = 4;

  int             rx_takes_left;
  int             rx_ready_percent;

  function automatic void stream_push(beat_t b, bit [1:0] blank = 2'b00);
    stream_beat_t s;
    s.beat  = b;
    s.blank = blank;
    rx_stream.push_back(s);
  endfunction

  function automatic int stream_pending();
    longint low;
    low = (lane_index[0] < lane_index[1]) ? lane_index[0] : lane_index[1];
    return int'(stream_base + rx_stream.size() - low);
  endfunction

  function automatic bit in_window(realtime t, output bit no_cut);
    no_cut = 0;
    foreach (windows[i])
      if (t >= windows[i].from_time && t <= windows[i].to_time) begin
        no_cut = no_cut | windows[i].no_cut;
        return 1;
      end
    return 0;
  endfunction

  // Flits decoded from from_time on may be lost; a closed window gets to_time
  function automatic int open_window(realtime from_time, bit no_cut);
    window_t w;
    w.from_time = from_time;
    w.to_time   = 1.0e12;
    w.no_cut    = no_cut;
    windows.push_back(w);
    foreach (rx_expect[i])
      if (rx_expect[i].first_time >= from_time) begin
        rx_expect[i].must = 0;
        rx_expect[i].no_cut |= no_cut;
      end
    return windows.size() - 1;
  endfunction

  function automatic void close_window(int index, realtime to_time);
    windows[index].to_time = to_time;
  endfunction

  // Once pl_rx has drained, flits of a closed window that never came out are
  // lost for good. Forget them, or a replay of the same data would be
  // matched against them and the replayed flit taken as missing.
  function automatic void forget_lost();
    if (pl_rx_valid === 1'b1 || rx_open_beats > 0)
      fail("forget_lost called while a pl_rx flit is open");
    while (rx_expect.size() > 0 && !rx_expect[0].must) begin
      void'(rx_expect.pop_front());
      rx_lost++;
    end
  endfunction

  function automatic void rx_collect();
    while (rx_model.decoder.done.size() > 0) begin
      lzc_flit f;
      bit      no_cut;
      f = rx_model.decoder.done.pop_front();
      f.must = 1;
      if (f.malformed) begin
        if (f.beats == 0)
          continue;
      end
      else if (!f.whole)
        f.must = 0;
      if (f.uncertain)
        f.must = 0;
      if (in_window(f.first_time, no_cut)) begin
        f.must = 0;
        f.no_cut = no_cut;
      end
      if (trace)
        $display("%t trace decoded %0d beats%s%s %032h", $realtime, f.beats, f.whole ? "" : " cut",
                 f.must ? "" : " may", f.data[127:0]);
      rx_expect.push_back(f);
    end
  endfunction

  function automatic void drive_lane(int n);
    lane_t l;
    l = '0;
    if (loopback) begin
      if (n == 0) begin
        if (!link_primed[0] && link_queue0.size() >= 2)
          link_primed[0] = 1;
        if (link_primed[0] && link_queue0.size() > 0)
          l = link_queue0.pop_front();
      end
      else begin
        if (!link_primed[1] && link_queue1.size() >= 2)
          link_primed[1] = 1;
        if (link_primed[1] && link_queue1.size() > 0)
          l = link_queue1.pop_front();
      end
      if (marker_corrupt[n] > 0 && is_marker_half(l)) begin
        l.data[15:0] = l.data[15:0] ^ 16'hA5C0;
        marker_corrupt[n]--;
      end
    end
    else begin
      longint index;
      index = lane_index[n] - stream_base;
      if (index < rx_stream.size()) begin
        l = (n == 0) ? rx_stream[index].beat.lane0 : rx_stream[index].beat.lane1;
        if (rx_stream[index].blank[n])
          l = '0;
        lane_index[n]++;
        while (rx_stream.size() > 0 && lane_index[0] > stream_base && lane_index[1] > stream_base) begin
          void'(rx_stream.pop_front());
          stream_base++;
        end
      end
    end
    lane_driven[n] = l;
    if (n == 0) begin
      phy_rx0_valid = l.valid;
      phy_rx0_start = l.start;
      phy_rx0_data  = l.data;
    end
    else begin
      phy_rx1_valid = l.valid;
      phy_rx1_start = l.start;
      phy_rx1_data  = l.data;
    end
  endfunction

  function automatic void capture_lane(int n);
    lane_t l;
    l = lane_driven[n];
    if (!l.valid && !l.start)
      return;
    if (trace)
      $display("%t trace capture %0d v%0d s%0d %016h%s", $realtime, n, l.valid, l.start, l.data,
               (lane_in_reset[n] || rx_flushing) ? " dropped" : "");
    if (lane_in_reset[n] || rx_flushing)
      return;
    rx_model.push(n, l, $realtime);
    rx_collect();
  endfunction

  always @(negedge rx_clock[0])
    if (started)
      drive_lane(0);

  always @(negedge rx_clock[1])
    if (started)
      drive_lane(1);

  always @(posedge rx_clock[0])
    if (started)
      capture_lane(0);

  always @(posedge rx_clock[1])
    if (started)
      capture_lane(1);

  // ---------------------------------------------------------------------------
  // Receive flit scoreboard

  function automatic realtime edge_time(longint cycle);
    return clock_start + (cycle - 1) * period_ns;
  endfunction

  // Cycles from a first beat's capture to the edge after which it is on pl_rx
  function automatic int receive_cycles(longint cycle, realtime captured);
    return int'($ceil((edge_time(cycle) - captured) / period_ns - 0.002));
  endfunction

  function automatic bit prefix_equal(bit [511:0] a, bit [511:0] b, int beats);
    for (int k = 0; k < beats; k++)
      if (a[128*k +: 128] != b[128*k +: 128])
        return 0;
    return 1;
  endfunction

  function automatic void whole_delivered();
    while (rx_expect.size() > 0) begin
      lzc_flit e;
      e = rx_expect[0];
      if (e.whole && e.data == rx_open_data) begin
        void'(rx_expect.pop_front());
        rx_whole++;
        rx_first_cycles.push_back(rx_open_cycle);
        rx_capture_times.push_back(e.first_time);
        foreach (measured_data[i])
          if (measured_data[i] == e.data) begin
            int cycles;
            cycles = receive_cycles(rx_open_cycle, e.first_time);
            rx_latencies.push_back(cycles);
            note($sformatf("uncontended flit out on pl_rx after cycle %0d, %0d cycles after its capture",
                           rx_open_cycle, cycles));
            measured_data.delete(i);
            break;
          end
        return;
      end
      if (e.must) begin
        int b;
        b = 0;
        while (b < 63 && e.data[8*b +: 8] == rx_open_data[8*b +: 8])
          b++;
        fail($sformatf("pl_rx flit from cycle %0d differs at byte %0d: %02h, expected %02h%s",
                       rx_open_cycle, b, rx_open_data[8*b +: 8], e.data[8*b +: 8],
                       e.whole ? "" : $sformatf(" (expected a flit cut after %0d beats)", e.beats)));
      end
      void'(rx_expect.pop_front());
      rx_lost++;
    end
    fail($sformatf("pl_rx flit from cycle %0d that was never sent", rx_open_cycle));
  endfunction

  function automatic void cut_delivered();
    rx_cut++;
    while (rx_expect.size() > 0) begin
      lzc_flit e;
      e = rx_expect[0];
      if (!e.whole && e.beats == rx_open_beats && prefix_equal(e.data, rx_open_data, rx_open_beats)) begin
        void'(rx_expect.pop_front());
        return;
      end
      if (e.must)
        fail($sformatf("pl_rx flit from cycle %0d cut after %0d beats, expected %s", rx_open_cycle,
                       rx_open_beats, e.whole ? "a whole flit" : $sformatf("%0d beats", e.beats)));
      if (!e.no_cut && rx_open_beats <= e.beats && prefix_equal(e.data, rx_open_data, rx_open_beats)) begin
        void'(rx_expect.pop_front());
        return;
      end
      void'(rx_expect.pop_front());
      rx_lost++;
    end
    fail($sformatf("cut pl_rx flit from cycle %0d that was never sent", rx_open_cycle));
  endfunction

  function automatic void rx_take();
    if (trace)
      $display("%t trace pl_rx %0d%0d %032h", $realtime, pl_rx_first, pl_rx_last, pl_rx_data);
    if (pl_rx_first) begin
      if (rx_open_beats > 0)
        cut_delivered();
      rx_open_beats = 0;
      rx_open_data  = '0;
      rx_open_cycle = rx_visible_cycle;
    end
    else if (rx_open_beats == 0)
      fail("pl_rx beat without pl_rx_first");
    rx_open_data[128*rx_open_beats +: 128] = pl_rx_data;
    rx_open_beats++;
    if (rx_ready_mode == READY_TAKES && rx_takes_left > 0)
      rx_takes_left--;
    if (pl_rx_last && rx_open_beats != 4)
      fail($sformatf("pl_rx_last on beat %0d", rx_open_beats));
    if (rx_open_beats == 4) begin
      if (!pl_rx_last)
        fail("fourth pl_rx beat without pl_rx_last");
      whole_delivered();
      rx_open_beats = 0;
    end
  endfunction

  function automatic void rx_judge();
    bit was_held;
    was_held = rx_held;
    if (rx_held) begin
      if (pl_rx_valid !== 1'b1) begin
        if (!core_in_reset)
          fail("pl_rx_valid fell before the beat was taken");
      end
      else if ({pl_rx_first, pl_rx_last, pl_rx_data} !== rx_held_beat)
        fail("pl_rx beat changed before it was taken");
    end
    rx_held = 0;
    if (core_in_reset && core_cycle > core_reset_cycle + RESET_EDGES && pl_rx_valid !== 1'b0)
      fail("pl_rx_valid not low during core reset");
    if (!core_in_reset && core_cycle > core_release_cycle + RESET_EDGES && $isunknown(pl_rx_valid))
      fail("pl_rx_valid unknown");
    if (pl_rx_valid === 1'b1) begin
      if ($isunknown({pl_rx_first, pl_rx_last, pl_rx_data}))
        fail("pl_rx beat unknown while pl_rx_valid is high");
      if (!was_held)
        rx_visible_cycle = core_cycle - 1;
      if (pl_rx_ready === 1'b1)
        rx_take();
      else begin
        rx_held = 1;
        rx_held_beat = {pl_rx_first, pl_rx_last, pl_rx_data};
      end
    end
  endfunction

  function automatic void rx_edge();
    if (core_acted)
      rx_judge();
    case (rx_ready_mode)
      READY_PATTERN: pl_rx_ready <= (core_cycle % 4) != 1;
      READY_LOW:     pl_rx_ready <= 1'b0;
      READY_TAKES:   pl_rx_ready <= rx_takes_left > 0;
      READY_RANDOM:  pl_rx_ready <= rng_drive.chance(rx_ready_percent);
      default:       pl_rx_ready <= 1'b1;
    endcase
  endfunction

  always @(posedge core_clk)
    if (started)
      rx_edge();

  // Handshake outputs may move only with a core_clk rising edge
  realtime last_core_rise;

  always @(posedge core_clk)
    last_core_rise = $realtime;

  always @(pl_tx_ready or pl_rx_valid)
    if (core_acted && $realtime != last_core_rise && test_mode !== 1'b1)
      fail($sformatf("pl_tx_ready or pl_rx_valid changed %0.3f ns after the core_clk edge",
                     $realtime - last_core_rise));

  // ---------------------------------------------------------------------------
  // Register ring

  typedef struct {
    bit        write;
    bit [7:0]  address;
    bit [15:0] data_in;
    bit [15:0] data_out;
  } ring_response_t;

  bit [7:0]        ring_send_queue [$];
  ring_response_t  ring_responses [$];
  bit [7:0]        ring_last_in;
  int              node_count;
  bit              node_mine;
  bit              node_write;
  bit [7:0]        node_address;
  bit [15:0]       node_data_in;
  bit [15:0]       node_data_out;
  bit              node_dropped;
  int              ring_forwarded;
  longint          ring_lenient_until;

  // Expected data of a response, or -1 where only the test can judge it
  function automatic int known_value(bit write, bit [7:0] address, bit [15:0] data_in);
    case (address)
      REG_ID:      return ID_VALUE;
      REG_CONTROL: return write ? {14'b0, data_in[1:0]} : control_node;
      REG_ERROR, REG_TX_FLITS, REG_TX_COMPRESSED, REG_TX_RETRIES,
      REG_RX_FLITS, REG_RX_DROPPED, REG_RX_MARKERS:
        return -1;
      default:     return 0;
    endcase
  endfunction

  function automatic void ring_check(bit [7:0] got, bit [7:0] expected, bit known, string what);
    if (ring_cycle <= ring_lenient_until) begin
      if (known && got != expected && got != 8'h00)
        fail($sformatf("ring_out %02h after ring reset, expected %02h or idle (%s)", got, expected, what));
      if (got == 8'h00 && expected != 8'h00)
        node_dropped = 1;
      return;
    end
    if (node_dropped) begin
      if (got != 8'h00)
        fail($sformatf("ring_out %02h for a packet lost in the ring reset (%s)", got, what));
      return;
    end
    if (known && got != expected)
      fail($sformatf("ring_out %02h, expected %02h (%s)", got, expected, what));
  endfunction

  // ring_out now carries the node's answer to the symbol taken one edge ago
  function automatic void ring_edge();
    bit [7:0] got;
    bit [7:0] symbol;
    int       known;

    got = ring_out;
    symbol = ring_last_in;
    ring_last_in = ring_in;
    if (!ring_acted)
      return;
    if ($isunknown(ring_out)) begin
      if (!ring_in_reset && ring_cycle > ring_release_cycle + RESET_EDGES)
        fail("ring_out unknown");
      return;
    end
    if (ring_in_reset) begin
      node_count = 0;
      if (ring_cycle > ring_reset_cycle + RESET_EDGES && got != 8'h00)
        fail($sformatf("ring_out %02h during ring reset", got));
      return;
    end

    case (node_count)
      0: begin
        node_dropped = 0;
        if (symbol == 8'h00)
          ring_check(got, 8'h00, 1, "idle");
        else if (symbol[7]) begin
          node_write = symbol[5];
          node_mine  = !symbol[6] && symbol[4:0] == 0;
          if (symbol[6])
            ring_check(got, symbol, 1, "response passing through");
          else if (symbol[4:0] != 0)
            ring_check(got, {symbol[7:5], symbol[4:0] - 5'd1}, 1, "request for another node");
          else
            ring_check(got, ring_header(1'b1, symbol[5], 5'd0), 1, "response header");
          node_count = 1;
        end
      end
      1: begin
        node_address = symbol;
        ring_check(got, symbol, 1, "address");
        node_count = 2;
      end
      2: begin
        node_data_in[7:0] = symbol;
        node_data_out[7:0] = got;
        known = known_value(node_write, node_address, {8'h00, symbol});
        if (node_mine)
          ring_check(got, known[7:0], known >= 0 && !(node_write && node_address == REG_CONTROL),
                     $sformatf("%s low byte", register_name(node_address)));
        else
          ring_check(got, symbol, 1, "data low");
        node_count = 3;
      end
      default: begin
        node_data_in[15:8] = symbol;
        node_data_out[15:8] = got;
        known = known_value(node_write, node_address, node_data_in);
        if (node_mine) begin
          ring_check(got, known[15:8], known >= 0, $sformatf("%s high byte", register_name(node_address)));
          if (known >= 0 && node_data_out != known[15:0] && !node_dropped)
            fail($sformatf("%s reads %04h, expected %04h", register_name(node_address), node_data_out, known[15:0]));
          if (!node_dropped) begin
            ring_response_t r;
            r.write    = node_write;
            r.address  = node_address;
            r.data_in  = node_data_in;
            r.data_out = node_data_out;
            ring_responses.push_back(r);
            if (node_write && node_address == REG_CONTROL)
              control_written(node_data_in);
          end
        end
        else begin
          ring_check(got, symbol, 1, "data high");
          if (!node_dropped)
            ring_forwarded++;
        end
        node_count = 0;
      end
    endcase
  endfunction

  // A CONTROL write reaches the core within 64 ring cycles of its response
  function automatic void control_written(bit [15:0] value);
    control_node = {14'b0, value[1:0]};
    control_core = control_node;
    control_settles = core_cycle + ring_in_core(66);
  endfunction

  always @(posedge ring_clk)
    if (started)
      ring_edge();

  always @(negedge ring_clk)
    if (started)
      ring_in <= (ring_send_queue.size() > 0) ? ring_send_queue.pop_front() : 8'h00;

  function automatic void ring_send(bit response, bit write, bit [4:0] hops, bit [7:0] address, bit [15:0] data);
    bit [31:0] packet;
    packet = ring_packet(response, write, hops, address, data);
    for (int i = 0; i < 4; i++)
      ring_send_queue.push_back(packet[8*i +: 8]);
  endfunction

  task automatic ring_access(bit write, bit [7:0] address, bit [15:0] data, output bit [15:0] value);
    int waited;
    ring_responses.delete();
    ring_send(1'b0, write, 5'd0, address, data);
    waited = 0;
    while (ring_responses.size() == 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 40)
        fail($sformatf("no ring response to the %s of %s", write ? "write" : "read", register_name(address)));
    end
    value = ring_responses[0].data_out;
    void'(ring_responses.pop_front());
  endtask

  task automatic ring_write(bit [7:0] address, bit [15:0] data);
    bit [15:0] value;
    ring_access(1'b1, address, data, value);
  endtask

  task automatic ring_read(bit [7:0] address, output bit [15:0] value);
    ring_access(1'b0, address, 16'h0000, value);
  endtask

  // Status may be 64 ring cycles old, so wait that long before a read that counts
  task automatic ring_read_settled(bit [7:0] address, output bit [15:0] value);
    wait_ring_cycles(70);
    ring_read(address, value);
  endtask

  // ---------------------------------------------------------------------------
  // Register checks

  int expect_error;
  int allow_error;

  task automatic check_error_register(string where);
    bit [15:0] value;
    ring_read_settled(REG_ERROR, value);
    if (((value & ~allow_error[15:0]) != expect_error[15:0]) || ((value & expect_error[15:0]) != expect_error[15:0]))
      fail($sformatf("%s: ERROR reads %04h, expected %04h (bits %04h free)", where, value,
                     expect_error[15:0], allow_error[15:0]));
    note($sformatf("%s: ERROR %04h", where, value));
  endtask

  task automatic check_counter(bit [7:0] address, int low, int high);
    bit [15:0] value;
    int        lo16;
    int        hi16;
    ring_read(address, value);
    lo16 = low % 65536;
    hi16 = high % 65536;
    if (high - low >= 65535)
      return;
    if ((lo16 <= hi16 && (value < lo16 || value > hi16)) || (lo16 > hi16 && value < lo16 && value > hi16))
      fail($sformatf("%s reads %0d, expected %0d to %0d", register_name(address), value, low, high));
    note($sformatf("%s %0d", register_name(address), value));
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Assert core_rst_n a fraction of a cycle after a rising edge
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_in_reset = 1;
    core_reset_cycle = core_cycle;
    rx_flushing = 1;
    rx_model.core_reset();
    rx_collect();
    foreach (rx_expect[i])
      rx_expect[i].must = 0;
    ack_due.delete();
    ack_force = 0;
    retry_force = 0;
  endtask

  task automatic core_reset_release();
    marker_expect_t m;
    core_rst_n = 1'b1;
    core_in_reset = 0;
    core_release_cycle = core_cycle;

    // transmitter starts over at position 0 with a marker
    checkpoints.delete();
    next_position = 0;
    tx_epoch++;
    tx_expect.delete();
    pending_markers.delete();
    m.position = 0;
    m.epoch = tx_epoch;
    m.cycle = core_cycle;
    pending_markers.push_back(m);
    expect_reset_marker = 1;
    duplicate_marker_allowed = 0;
    last_start_cycle = -1;
    tx_decoder.reset();
    if (tx_busy && tx_beat > 0)
      tx_discard = 1;
    link_flits = 0;
    link_compressed = 0;
    link_markers = 0;
    retries_taken = 0;
    ack_underflows = 0;
    // the ring node sends its CONTROL again after a core reset
    control_core = control_node;
    if (control_node != CONTROL_RESET)
      control_settles = core_cycle + ring_in_core(70);

    // receiver: a flit cut on pl_rx ends here, and nothing from before the
    // reset can follow
    if (rx_open_beats > 0) begin
      cut_delivered();
      rx_open_beats = 0;
    end
    rx_expect.delete();
    rx_held = 0;
    rx_whole = 0;
    rx_model.markers = 0;
    rx_model.decoder.malformed_count = 0;
    rx_lost = 0;
    rx_cut = 0;
    // With test_mode set the release reaches the receive FIFOs at once, and
    // the marker that follows can arrive within the usual three cycles.
    fork
      begin
        if (test_mode !== 1'b1)
          wait_cycles(3);
        rx_flushing = 0;
      end
    join_none
  endtask

  // Offer the next flit now, between edges, so it is on pl_tx at the next edge
  function automatic void tx_edge_offer();
    if (!tx_busy && tx_next < tx_items.size()) begin
      tx_item = tx_next;
      tx_next++;
      tx_busy = 1;
      tx_beat = 0;
      tx_discard = 0;
      tx_gap_count = 0;
      pl_tx_valid = 1'b1;
      pl_tx_data  = tx_items[tx_item].data[127:0];
      pl_tx_first = 1'b1;
      pl_tx_last  = 1'b0;
    end
  endfunction

  task automatic lane_reset_assert(int n);
    if (n == 0)
      rx0_rst_n = 1'b0;
    else
      rx1_rst_n = 1'b0;
    lane_in_reset[n] = 1;
    void'(open_window($realtime - 14.0 * period_ns, 0));
    close_window(windows.size() - 1, $realtime + period_ns);
    rx_model.resync();
    rx_collect();
  endtask

  task automatic lane_reset_release(int n);
    if (n == 0)
      rx0_rst_n = 1'b1;
    else
      rx1_rst_n = 1'b1;
    lane_in_reset[n] = 0;
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    ring_in_reset = 1;
    ring_reset_cycle = ring_cycle;
    ring_send_queue.delete();
    // the core may take CONTROL's reset value from now on
    if (control_core != CONTROL_RESET)
      control_settles = core_cycle + 1000000;
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1'b1;
    ring_in_reset = 0;
    ring_release_cycle = ring_cycle;
    ring_lenient_until = ring_cycle + 4;
    node_count = 0;
    control_node = CONTROL_RESET;
    if (control_core != CONTROL_RESET) begin
      control_core = CONTROL_RESET;
      control_settles = core_cycle + ring_in_core(70);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Flit data

  localparam int KIND_RANDOM = 0;
  localparam int KIND_ZERO   = 1;
  localparam int KIND_REPEAT = 2;
  localparam int KIND_TEXT   = 3;
  localparam int KIND_EQUAL  = 4;

  bit [511:0] recent [$];

  function automatic bit [511:0] make_flit(int kind);
    bit [511:0] f;
    case (kind)
      KIND_ZERO:
        f = '0;
      KIND_REPEAT:
        f = (recent.size() > 0) ? recent[rng.range(0, recent.size() - 1)] : rng.flit();
      KIND_TEXT: begin
        // 16-byte pieces copied from recent flits at any offset, or a small alphabet
        for (int k = 0; k < 4; k++) begin
          if (recent.size() > 0 && rng.chance(60)) begin
            bit [511:0] source;
            int         offset;
            source = recent[rng.range(0, recent.size() - 1)];
            offset = rng.range(0, 48);
            f[128*k +: 128] = source[8*offset +: 128];
          end
          else
            for (int j = 0; j < 16; j++)
              f[128*k + 8*j +: 8] = 8'h61 + 8'(rng.range(0, 5));
        end
      end
      KIND_EQUAL:
        f = {64{8'(rng.next())}};
      default:
        f = rng.flit();
    endcase
    recent.push_back(f);
    if (recent.size() > 24)
      void'(recent.pop_front());
    return f;
  endfunction

  function automatic bit [511:0] mixed_flit();
    int pick;
    pick = rng.range(0, 99);
    if (pick < 30)
      return make_flit(KIND_TEXT);
    if (pick < 55)
      return make_flit(KIND_REPEAT);
    if (pick < 70)
      return make_flit(KIND_ZERO);
    return make_flit(KIND_RANDOM);
  endfunction

  // ---------------------------------------------------------------------------
  // Waiting for the bench to settle

  function automatic bit must_pending();
    foreach (rx_expect[i])
      if (rx_expect[i].must)
        return 1;
    return 0;
  endfunction

  function automatic string pending_text();
    return $sformatf("%0d flits to offer, %0d expected on the link, %0d markers due, %0d stream beats, %0d flits due on pl_rx",
                     tx_items.size() - tx_next + tx_busy, tx_expect.size(), pending_markers.size(),
                     stream_pending(), rx_expect.size());
  endfunction

  task automatic wait_transmit(int limit = 4000);
    int waited;
    waited = 0;
    while (tx_next < tx_items.size() || tx_busy || tx_expect.size() > 0 || pending_markers.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("transmit stalled: %s", pending_text()));
    end
  endtask

  task automatic drain(int limit = 4000);
    int waited;
    wait_transmit(limit);
    waited = 0;
    while (stream_pending() > 0 || must_pending() ||
           link_queue0.size() > 4 || link_queue1.size() > 4) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("receive stalled: %s", pending_text()));
    end
    wait_cycles(40);
    if (must_pending())
      fail($sformatf("flit never delivered on pl_rx: %s", pending_text()));
  endtask

  task automatic wait_acked(int limit = 2000);
    int waited;
    waited = 0;
    while (checkpoints.size() > 0 || ack_due.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%0d flits still outstanding", checkpoints.size()));
    end
    wait_cycles(2);
  endtask

  // Counters and flags after traffic, as the transmitter and receiver saw it
  task automatic check_counters(string where, bit exact_rx = 1);
    note($sformatf("%s: registers", where));
    check_error_register(where);
    check_counter(REG_TX_FLITS, link_flits, link_flits);
    check_counter(REG_TX_COMPRESSED, link_compressed, link_compressed);
    check_counter(REG_TX_RETRIES, link_markers - 1, retries_taken);
    check_counter(REG_RX_FLITS, rx_whole, rx_whole);
    if (exact_rx) begin
      check_counter(REG_RX_DROPPED, rx_model.decoder.malformed_count + rx_lost,
                    rx_model.decoder.malformed_count + rx_lost);
      check_counter(REG_RX_MARKERS, rx_model.markers, rx_model.markers);
    end
    else
      check_counter(REG_RX_DROPPED, rx_model.decoder.malformed_count, 65535 * 2);
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload

  // Cycles per flit between two flits of a list of start cycles
  function automatic real rate(longint cycles [$], int first, int last);
    if (last <= first || last >= cycles.size())
      return 99.0;
    return real'(cycles[last] - cycles[first]) / real'(last - first);
  endfunction

  // The receive side keeps one flit every four cycles if each flit leaves
  // pl_rx at most four cycles after the flit before it, or later only while
  // it is still within the receive latency of its own capture. A late capture
  // on a drifting receive clock can then cost the output a cycle for good,
  // but a receiver that loses cycles runs past the latency by its third lost
  // cycle at the latest. Returns the cycles taken up by late captures.
  function automatic int receive_pacing(int first, int last);
    int taken;
    taken = 0;
    if (last >= rx_first_cycles.size())
      fail($sformatf("%0d flits delivered on pl_rx, expected %0d", rx_first_cycles.size(), last + 1));
    for (int k = first + 1; k <= last && !failed; k++) begin
      longint gap;
      int     cycles;
      gap = rx_first_cycles[k] - rx_first_cycles[k - 1];
      if (gap > 4) begin
        cycles = receive_cycles(rx_first_cycles[k], rx_capture_times[k]);
        if (cycles > 12)
          fail($sformatf("pl_rx flit from cycle %0d came %0d cycles after the flit before it and %0d cycles after its capture, over 12",
                         rx_first_cycles[k], gap, cycles));
        taken = taken + int'(gap) - 4;
      end
    end
    return taken;
  endfunction

  function automatic int max_of(int values [$]);
    int result;
    result = -1;
    foreach (values[i])
      if (values[i] > result)
        result = values[i];
    return result;
  endfunction

  task automatic test_workload();
    int  count;
    int  tx_base;
    int  rx_base;
    real tx_rate;
    real rx_rate;
    int  tx_latency;
    int  rx_latency;
    int  rx_taken;
    int  window;

    note("workload: uncontended flits");
    for (int i = 0; i < 6; i++) begin
      int item;
      item = add_flit(make_flit((i % 2) ? KIND_TEXT : KIND_RANDOM), 40);
      tx_items[item].measure = 1;
    end

    // New bytes in the first beat and the flit before in the rest, so the
    // literal first beat runs into the second link beat
    begin
      bit [511:0] f;
      int         item;
      f = recent[recent.size() - 1];
      f[127:0] = {rng.next(), rng.next(), rng.next(), rng.next()};
      item = add_flit(f, 40);
      tx_items[item].measure = 1;
    end
    drain();

    note("workload: back-to-back flits of mixed data");
    count = 3800;
    tx_base = link_start_cycles.size();
    rx_base = rx_first_cycles.size();
    for (int i = 0; i < count; i++)
      void'(add_flit(mixed_flit()));
    drain(count * 8);
    rx_taken = receive_pacing(rx_base, rx_base + count - 1);

    // Take the figures over whole drift periods, so that the receive clocks
    // stand at the same phase at both ends.
    window = 24 * DRIFT_PERIOD / 4;
    tx_rate = rate(link_start_cycles, tx_base + 100, tx_base + 100 + window);
    rx_rate = rate(rx_first_cycles, rx_base + 100, rx_base + 100 + window);
    note($sformatf("workload: %0d flits, %0d compressed, %0d in one beat", link_flits, link_compressed, link_one_beat));
    note($sformatf("workload: pl_rx lost %0d cycles to late captures, each within the receive latency", rx_taken));

    note("workload: gaps inside flits and pl_rx_ready low one cycle in four");
    tx_beat_gap_percent = 25;
    rx_ready_mode = READY_PATTERN;
    for (int i = 0; i < 150; i++)
      void'(add_flit(mixed_flit(), rng.range(2, 6)));
    drain();
    tx_beat_gap_percent = 0;
    rx_ready_mode = READY_HIGH;

    tx_latency = max_of(tx_latencies);
    rx_latency = max_of(rx_latencies);
    $display("FIGURE tx_cycles_per_flit %0.3f", tx_rate);
    $display("FIGURE rx_cycles_per_flit %0.3f", rx_rate);
    $display("FIGURE tx_latency_cycles %0d", tx_latency);
    $display("FIGURE rx_latency_cycles %0d", rx_latency);
    if (tx_latencies.size() != 7 || rx_latencies.size() != 7)
      fail($sformatf("measured %0d transmit and %0d receive latencies of 7", tx_latencies.size(), rx_latencies.size()));
    if (tx_rate > 4.0)
      fail($sformatf("transmit rate %0.4f cycles per flit, over 4", tx_rate));
    if (tx_latency > 17)
      fail($sformatf("transmit latency %0d cycles, over 17", tx_latency));
    if (rx_latency > 12)
      fail($sformatf("receive latency %0d cycles, over 12", rx_latency));
    check_counters("workload");
  endtask

  // ---------------------------------------------------------------------------
  // Run: sizes

  function automatic real share(int items [$], int min_beats, int max_beats);
    int hits;
    hits = 0;
    foreach (items[i])
      if (item_link_beats.exists(items[i]) &&
          item_link_beats[items[i]] >= min_beats && item_link_beats[items[i]] <= max_beats)
        hits++;
    return (items.size() > 0) ? real'(hits) / real'(items.size()) : 0.0;
  endfunction

  task automatic test_sizes();
    int  random_items [$];
    int  equal_items [$];
    int  repeat_items [$];
    int  periods [$];
    int  period_items [int][$];
    int  sparse_items [$];
    int  place_items [64][$];
    int  all_place_items [$];
    real value;
    real lowest;

    note("sizes: random flits");
    for (int i = 0; i < 40; i++) begin
      int item;
      item = add_flit(make_flit(KIND_RANDOM));
      tx_items[item].raw_required = 1;
      random_items.push_back(item);
    end

    note("sizes: equal-byte flits");
    for (int i = 0; i < 20; i++) begin
      bit [511:0] f;
      f = make_flit(KIND_EQUAL);
      void'(add_flit(f));
      equal_items.push_back(add_flit(f));
    end

    note("sizes: repeated flits");
    for (int i = 0; i < 40; i++) begin
      bit [511:0] f;
      int         item;
      f = make_flit(KIND_RANDOM);
      void'(add_flit(f));
      item = add_flit(f);
      tx_items[item].compress_required = 1;
      repeat_items.push_back(item);
    end

    note("sizes: periodic data");
    periods = '{16, 17, 18, 19, 20, 21, 22, 23, 24, 64, 1024};
    foreach (periods[p]) begin
      bit [7:0] pattern [];
      int       warm;
      int       position;
      pattern = new[periods[p]];
      foreach (pattern[i])
        pattern[i] = 8'(rng.next());
      warm = (periods[p] + 64 + 63) / 64;
      position = 0;
      for (int f = 0; f < warm + 20; f++) begin
        bit [511:0] flit;
        int         item;
        for (int j = 0; j < 64; j++) begin
          flit[8*j +: 8] = pattern[position % periods[p]];
          position++;
        end
        item = add_flit(flit);
        if (f >= warm)
          period_items[periods[p]].push_back(item);
      end
    end

    // With few distinct prefixes the transmitter finds little in a beat but
    // the copy it continues from the beat before.
    note("sizes: repeated flits of two byte values, in halves and with one other byte at place 63");
    for (int shape = 0; shape < 2; shape++) begin
      bit [511:0] flit;
      bit [7:0]   low;
      bit [7:0]   high;
      low = 8'(rng.next());
      high = low ^ 8'(rng.range(1, 255));
      for (int j = 0; j < 64; j++)
        flit[8*j +: 8] = ((shape == 0) ? (j >= 32) : (j == 63)) ? high : low;
      for (int f = 0; f < 22; f++) begin
        int item;
        item = add_flit(flit);
        if (f >= 2)
          sparse_items.push_back(item);
      end
    end

    add_shifted_repeats(4);
    add_crossing_flits(30);
    drain(6000);
    check_counters("sizes, before the place sweep");

    note("sizes: repeated flits of one byte value and another byte at each place");
    for (int place = 0; place < 64; place++) begin
      bit [511:0] flit;
      bit [7:0]   low;
      bit [7:0]   high;
      low = 8'(rng.next());
      high = low ^ 8'(rng.range(1, 255));
      for (int j = 0; j < 64; j++)
        flit[8*j +: 8] = (j == place) ? high : low;
      for (int f = 0; f < 8; f++) begin
        int item;
        item = add_flit(flit);
        if (f >= 2) begin
          place_items[place].push_back(item);
          all_place_items.push_back(item);
        end
      end
      for (int f = 0; f < 4; f++) begin
        int item;
        item = add_flit(make_flit(KIND_RANDOM));
        tx_items[item].raw_required = 1;
        random_items.push_back(item);
      end
    end
    add_wrap_flits(0, random_items);
    drain(12000);

    value = share(random_items, 0, 0);
    $display("FIGURE size_random_raw_share %0.3f", value);
    if (value < 1.0)
      fail("a random flit was sent compressed");
    value = share(equal_items, 1, 1);
    $display("FIGURE size_equal_one_beat_share %0.3f", value);
    if (value < 1.0)
      fail($sformatf("equal-byte flits after equal-byte flits in one beat: %0.3f", value));
    value = share(repeat_items, 1, 3);
    $display("FIGURE size_repeat_compressed_share %0.3f", value);
    if (value < 1.0)
      fail($sformatf("repeated flits compressed: %0.3f", value));
    value = share(repeat_items, 1, 1);
    $display("FIGURE size_repeat_one_beat_share %0.3f", value);
    if (value < 0.9)
      fail($sformatf("repeated flits in one beat: %0.3f, under 0.9", value));
    lowest = 1.0;
    foreach (periods[p]) begin
      value = share(period_items[periods[p]], 1, 3);
      $display("FIGURE size_period_%0d_compressed_share %0.3f", periods[p], value);
      note($sformatf("sizes: period %0d in one beat %0.3f", periods[p], share(period_items[periods[p]], 1, 1)));
      if (value < lowest)
        lowest = value;
    end
    $display("FIGURE size_periodic_compressed_share %0.3f", lowest);
    if (lowest < 0.9)
      fail($sformatf("periodic data compressed in %0.3f of flits at the worst period, under 0.9", lowest));

    // One copy and three continued copies carry every period of 16 to 24
    // bytes in 9 token bytes, and the speculative continuation of the
    // design review (O3) is there so that the transmitter finds them.
    lowest = 1.0;
    foreach (periods[p]) begin
      value = share(period_items[periods[p]], 1, 1);
      if (value < lowest)
        lowest = value;
      if (value < 0.9)
        fail($sformatf("flits of period %0d in one beat: %0.3f, under 0.9", periods[p], value));
    end
    $display("FIGURE size_periodic_one_beat_share %0.3f", lowest);

    // At a period of 64 bytes every flit repeats the flit before it
    value = share(period_items[64], 1, 1);
    if (value < 0.9)
      fail($sformatf("flits of period 64 in one beat: %0.3f, under 0.9", value));
    value = share(sparse_items, 1, 3);
    if (value < 1.0)
      fail($sformatf("repeated flits of two byte values in halves or at place 63 compressed: %0.3f", value));
    value = share(sparse_items, 1, 1);
    $display("FIGURE size_two_value_one_beat_share %0.3f", value);
    if (value < 0.9)
      fail($sformatf("repeated flits of two byte values in halves or at place 63 in one beat: %0.3f, under 0.9", value));
    value = share(all_place_items, 1, 3);
    if (value < 1.0)
      fail($sformatf("repeated flits with one other byte compressed: %0.3f", value));
    judge_candidate_flits();
    judge_wrap_flits();
    check_counters("sizes");

    // Judge the one-beat share over every place last, so that every other
    // check of the run has been made when it fails.
    begin
      string two_beat_places;
      int    hits;
      two_beat_places = "";
      foreach (place_items[place])
        if (share(place_items[place], 1, 1) < 1.0)
          two_beat_places = {two_beat_places, $sformatf(" %0d", place)};
      hits = 0;
      foreach (all_place_items[i])
        if (item_link_beats.exists(all_place_items[i]) && item_link_beats[all_place_items[i]] == 1)
          hits++;
      note($sformatf("sizes: other byte at places%s not always in one beat", two_beat_places));
      note($sformatf("sizes: %0d of %0d repeated flits with one other byte in one beat", hits, all_place_items.size()));
      value = share(all_place_items, 1, 1);
      $display("FIGURE size_sparse_one_beat_share %0.3f", value);
      if (value < 0.9)
        fail($sformatf("repeated flits with one other byte in one beat: %0.3f over the 64 places, under 0.9", value));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Candidate rules seen at the link

  int crossing_items [$];
  int crossing_prefix [$];
  int shifted_items [$];

  // Four bytes S that start at byte 61 + j of one flit and run into the
  // next, so only crossing prefix j of the next flit's first beat holds
  // them. Flit C starts with S and repeats flit E's
  // first 38 bytes after it: a copy of S (15 bytes), a copy (3), a
  // continued copy (2) and a continued copy of six bytes (12) make 32 bytes,
  // two link beats. Without the copy of S the first beat is a literal and
  // the flit takes three.
  task automatic add_crossing_flits(int cases);
    for (int c = 0; c < cases; c++)
      for (int j = 0; j < 3; j++) begin
        bit [511:0] ahead;
        bit [511:0] behind;
        bit [511:0] source;
        bit [511:0] target;
        bit [31:0]  s;
        bit [1023:0] pair;
        ahead = rng.flit();
        behind = rng.flit();
        source = rng.flit();
        target = rng.flit();
        pair = {behind, ahead};
        s = pair[8*(61 + j) +: 32];
        target[31:0] = s;
        if (target[39:32] == pair[8*(65 + j) +: 8])
          target[39:32] = ~target[39:32];
        target[128 +: 304] = source[0 +: 304];
        if (target[432 +: 8] == source[304 +: 8])
          target[432 +: 8] = ~target[432 +: 8];
        void'(add_flit(ahead));
        void'(add_flit(behind));
        void'(add_flit(source));
        crossing_items.push_back(add_flit(target));
        crossing_prefix.push_back(j);
      end
  endtask

  // Flits that repeat the 64 bytes written d = 65 to 80 bytes before them,
  // so the source of byte 0 takes every offset in both words of a 16-byte
  // row. Only a continued copy, which reads three words, covers a whole beat
  // at an offset that is not a multiple of eight.
  task automatic add_shifted_repeats(int rounds);
    for (int r = 0; r < rounds; r++)
      for (int d = 65; d <= 80; d++) begin
        bit [1023:0] pair;
        bit [511:0]  target;
        pair[511:0] = rng.flit();
        pair[1023:512] = rng.flit();
        target = pair[8*(128 - d) +: 512];
        void'(add_flit(pair[511:0]));
        void'(add_flit(pair[1023:512]));
        shifted_items.push_back(add_flit(target));
      end
  endtask

  function automatic string beat_counts(int items [$]);
    int counts [4];
    foreach (counts[k])
      counts[k] = 0;
    foreach (items[i])
      if (item_link_beats.exists(items[i]))
        counts[item_link_beats[items[i]]]++;
    return $sformatf("%0d in one beat, %0d in two, %0d in three, %0d raw", counts[1], counts[2], counts[3], counts[0]);
  endfunction

  // Prefixes 1 and 2 lose their insert where an earlier crossing prefix
  // falls in the same bank, one chance in eight for each, and any entry can
  // be overwritten before flit C probes it, so a third of each is enough.
  // A prefix that is never inserted leaves none.
  task automatic judge_candidate_flits();
    real value;
    for (int j = 0; j < 3; j++) begin
      int items [$];
      foreach (crossing_items[i])
        if (crossing_prefix[i] == j)
          items.push_back(crossing_items[i]);
      note($sformatf("sizes: copies of crossing prefix %0d, %s", j, beat_counts(items)));
      value = share(items, 1, 2);
      $display("FIGURE size_crossing_%0d_two_beat_share %0.3f", j, value);
      if (value < 0.333)
        fail($sformatf("flits that copy four bytes held only by crossing prefix %0d in two beats: %0.3f, under a third",
                       j, value));
    end
    note({"sizes: repeats from 65 to 80 bytes back, ", beat_counts(shifted_items)});
    value = share(shifted_items, 1, 3);
    $display("FIGURE size_shifted_repeat_compressed_share %0.3f", value);
    if (value < 1.0)
      fail($sformatf("flits that repeat the 64 bytes from 65 to 80 bytes back compressed: %0.3f", value));
    value = share(shifted_items, 1, 1);
    $display("FIGURE size_shifted_repeat_one_beat_share %0.3f", value);
    if (value < 0.9)
      fail($sformatf("flits that repeat the 64 bytes from 65 to 80 bytes back in one beat: %0.3f, under 0.9", value));
  endtask

  // ---------------------------------------------------------------------------
  // Position wrap

  localparam int WRAP_FLITS = 1024;
  localparam int WRAP_WARM_FLITS = 18;
  localparam int WRAP_JUDGED_FLITS = 31;

  int wrap_period_items [$];
  int wrap_repeat_items [$];

  // Data of period 1,024 bytes across the next position wrap after the marker
  // at item first. Each 16-flit period holds five flits that repeat the 64
  // bytes from 65 to 80 bytes back, and one that repeats the flit before. The
  // flit at the wrap is the first of those repeats, and the others reach back
  // up to 1,024 bytes, so every one needs the full count of beats since the
  // marker. Random flits, which must go raw, fill the gap up to the data.
  task automatic add_wrap_flits(int first, ref int random_items [$]);
    bit [511:0] period [16];
    int         distances [5];
    int         wrap;
    int         start;

    // draw one period
    distances = '{65, 69, 72, 76, 80};
    for (int g = 0; g < 5; g++) begin
      bit [1023:0] pair;
      pair[511:0] = rng.flit();
      pair[1023:512] = rng.flit();
      period[3*g] = pair[511:0];
      period[3*g + 1] = pair[1023:512];
      period[3*g + 2] = pair[8*(128 - distances[g]) +: 512];
    end
    period[15] = period[14];

    // fill up to the warm-up before the next wrap
    wrap = WRAP_FLITS;
    while (first + wrap - WRAP_WARM_FLITS < tx_items.size())
      wrap += WRAP_FLITS;
    start = first + wrap - WRAP_WARM_FLITS;
    note($sformatf("sizes: %0d random flits, then period 1024 across the wrap at flit %0d after the marker",
                   start - tx_items.size(), wrap));
    while (tx_items.size() < start) begin
      int item;
      item = add_flit(make_flit(KIND_RANDOM));
      tx_items[item].raw_required = 1;
      random_items.push_back(item);
    end

    // send the periods, judging the wrap flit and the 30 after it
    for (int f = 0; f < WRAP_WARM_FLITS + WRAP_JUDGED_FLITS; f++) begin
      int item;
      item = add_flit(period[f % 16]);
      if (f >= WRAP_WARM_FLITS) begin
        wrap_period_items.push_back(item);
        if (f % 16 % 3 == 2 || f % 16 == 15)
          wrap_repeat_items.push_back(item);
      end
    end
  endtask

  task automatic judge_wrap_flits();
    real value;
    note({"sizes: repeats at and after the wrap, ", beat_counts(wrap_repeat_items)});
    note({"sizes: period 1024 at and after the wrap, ", beat_counts(wrap_period_items)});
    value = share(wrap_repeat_items, 1, 3);
    $display("FIGURE size_wrap_repeat_compressed_share %0.3f", value);
    if (value < 1.0)
      fail($sformatf("flits that repeat recent data at and after the position wrap compressed: %0.3f", value));
    value = share(wrap_repeat_items, 1, 1);
    $display("FIGURE size_wrap_repeat_one_beat_share %0.3f", value);
    if (value < 0.9)
      fail($sformatf("flits that repeat recent data at and after the position wrap in one beat: %0.3f, under 0.9", value));
    value = share(wrap_period_items, 1, 3);
    $display("FIGURE size_wrap_period_compressed_share %0.3f", value);
    if (value < 0.9)
      fail($sformatf("flits of period 1024 at and after the position wrap compressed: %0.3f, under 0.9", value));
  endtask

  // ---------------------------------------------------------------------------
  // Run: window

  // Near misses. Each group is a random flit and a target flit that repeats
  // the 64 bytes from d = 64 to 71 bytes back, so the source of byte 0 takes
  // every offset s in an 8-byte word. Each target beat differs from its
  // source in one bit of byte i, whose source level is set, and in byte
  // 16 - s or 7 - s, just outside one of the two 16-byte reads that a
  // candidate at offset s can make. A compare that misses the bit at byte i
  // then finds the longest run through i, and the link checker sees the
  // source byte on the link. A pass of 1,024 groups takes every byte, bit,
  // level, offset and read once, and each pass moves the cases on by one beat.
  // A source byte inside the previous target keeps the level it has.
  int near_miss_items [$];

  task automatic near_misses(int groups);
    bit [7:0]   bytes [192];
    bit [511:0] flit;

    // lead in with a random flit
    foreach (bytes[k])
      bytes[k] = 8'(rng.next());
    for (int k = 0; k < 64; k++)
      flit[8*k +: 8] = bytes[128 + k];
    void'(add_flit(flit));

    for (int g = 0; g < groups; g++) begin
      int s;
      int d;
      int i [4];
      int j [4];
      int bit_index [4];
      s = g % 8;
      d = 64 + (8 - s) % 8;

      // move the last target back and draw a random flit
      for (int k = 0; k < 64; k++) begin
        bytes[k] = bytes[128 + k];
        bytes[64 + k] = 8'(rng.next());
      end

      // In odd passes the random flit ends with a beat from d back, so the
      // target's first beat continues a copy as its later beats do.
      if ((g / 1024) % 2)
        for (int k = 112; k < 128; k++)
          bytes[k] = bytes[k - d];

      // pick each beat's case and set its source level
      for (int b = 0; b < 4; b++) begin
        int choice;
        int source;
        choice = ((g % 1024) / 8) * 4 + (b + g / 1024) % 4;
        i[b] = choice % 16;
        bit_index[b] = (choice / 16) % 8;
        j[b] = (choice / 256) ? 7 - s : 16 - s;
        source = 128 - d + 16 * b + i[b];
        if (source >= 64)
          bytes[source][bit_index[b]] = (choice / 128) % 2;
      end

      // copy the source and flip the chosen bits
      for (int k = 0; k < 64; k++)
        bytes[128 + k] = bytes[128 - d + k];
      for (int b = 0; b < 4; b++) begin
        bytes[128 + 16 * b + i[b]] ^= 8'(1 << bit_index[b]);
        if (j[b] <= 15 && j[b] != i[b])
          bytes[128 + 16 * b + j[b]] ^= 8'(1 << rng.range(0, 7));
      end

      // offer the random flit and the target
      for (int f = 1; f < 3; f++) begin
        int item;
        for (int k = 0; k < 64; k++)
          flit[8*k +: 8] = bytes[64 * f + k];
        item = add_flit(flit);
        if (f == 2)
          near_miss_items.push_back(item);
      end
    end
  endtask

  task automatic test_window();
    int       flits;
    bit [7:0] stream [];
    int       cases;
    int       edge_cases;

    flits = 1100;
    stream = new[flits * 64];

    // Filler repeats the flit before it, with new data every eight flits, so
    // flits are sent compressed and a far copy shows in the token stream.
    foreach (stream[i])
      stream[i] = (i % 512 < 64) ? 8'(rng.next()) : stream[i - 64];

    // Each case puts a 4-byte key at t and t - d, in a beat of bytes found
    // nowhere else, with different bytes after the key at the source. Where
    // d leaves the source slot overwritten by the time the transmitter reads
    // it, the overwriting bytes equal the bytes at t, so a compare against
    // the wrong slot would pass.
    cases = 0;
    edge_cases = 0;
    for (int t = 2240; t + 256 < flits * 64; t += 384) begin
      int offset;
      int d;
      int source;
      int beat;
      offset = cases % 16;
      case (cases % 4)
        0: begin
          d = 1952 + offset + (cases / 4) % 3 - 1;
          edge_cases++;
        end
        1: d = rng.range(1940, 2048);
        2: begin
          offset = 13 + (cases / 4) % 3;
          d = 1952 + 13 + rng.range(0, 8);
        end
        default: d = rng.range(1990, 2048);
      endcase
      beat = t + offset - (t + offset) % 16;
      for (int j = 0; j < 16; j++)
        stream[beat + j] = 8'(rng.next());
      source = t + offset - d;
      for (int j = 0; j < 16; j++)
        stream[source + j] = 8'(rng.next());
      for (int j = 0; j < 4; j++)
        stream[t + offset + j] = stream[source + j];
      for (int j = 4; j < 16; j++)
        if (stream[t + offset + j] == stream[source + j])
          stream[t + offset + j] = stream[source + j] ^ 8'h5A;
      if (d <= 2032)
        for (int j = 0; j < 16; j++)
          stream[t + offset + 2048 - d + j] = stream[t + offset + j];
      cases++;
    end

    // all-zero flits after nonzero flits
    for (int f = 40; f < flits; f += 23) begin
      for (int j = 0; j < 64; j++)
        stream[64 * f + j] = 8'h00;
      if ((f / 23) % 2 == 0)
        for (int j = 0; j < 64; j++)
          stream[64 * (f + 1) + j] = 8'h00;
    end

    note($sformatf("window: %0d flits, %0d far-source cases, %0d at the 1952 + i edge", flits, cases, edge_cases));
    for (int f = 0; f < flits; f++) begin
      bit [511:0] flit;
      for (int j = 0; j < 64; j++)
        flit[8*j +: 8] = stream[64 * f + j];
      void'(add_flit(flit));
    end
    drain(flits * 10);
    note($sformatf("window: %0d copies from 1,940 bytes or more, longest %0d, positions wrapped %0d times",
                   tx_decoder.far_copies, tx_decoder.max_distance, flits * 64 / 65536));
    $display("FIGURE window_far_copies %0d", tx_decoder.far_copies);
    $display("FIGURE window_max_distance %0d", tx_decoder.max_distance);

    note("window: near misses, one bit off in each beat");
    near_misses(10240);
    drain(10240 * 2 * 8);
    note($sformatf("window: %0d near-miss flits, %0d sent compressed", near_miss_items.size(),
                   int'(share(near_miss_items, 1, 3) * near_miss_items.size())));
    check_counters("window");
  endtask

  // ---------------------------------------------------------------------------
  // Run: rx_tokens

  bit copy_seen [16][17];
  bit continue_seen [16][17];
  int compressed_beats_seen [4];
  int raw_seen;
  int distance_seen [3];

  task automatic send_marker(bit lane1_differs = 0);
    bit [15:0] position;
    position = 16'(rng.next());
    stream_push(rx_encoder.marker(position, lane1_differs ? 16'(rng.next()) : position));
  endtask

  // Flit starts are four beats apart on a legal link, so short flits are
  // followed by idle beats
  task automatic send_flit_beats(beat_t beats_out [$], bit [1:0] blank = 2'b00);
    foreach (beats_out[i])
      stream_push(beats_out[i], blank);
    for (int i = beats_out.size(); i < 4; i++)
      stream_push(idle_beat());
  endtask

  task automatic send_raw(bit [511:0] data, int beats = 4);
    beat_t beats_out [$];
    rx_encoder.raw(data, beats_out, beats);
    send_flit_beats(beats_out);
  endtask

  task automatic send_plan(desc_t plan [4], bad_e bad = BAD_NONE, int bad_beat = 0);
    beat_t      beats_out [$];
    bit [511:0] flit;
    int         good;
    int         bytes;
    rx_encoder.compressed(plan, beats_out, bad, bad_beat, flit, good, bytes);
    send_flit_beats(beats_out);
    if (bad == BAD_NONE) begin
      compressed_beats_seen[beats_out.size()]++;
      foreach (plan[k]) begin
        if (plan[k].kind == DESC_COPY) begin
          copy_seen[plan[k].start][plan[k].length] = 1;
          if (plan[k].distance == MIN_DISTANCE)
            distance_seen[0]++;
          if (plan[k].distance == MIN_DISTANCE + 1)
            distance_seen[1]++;
          if (plan[k].distance == MAX_DISTANCE)
            distance_seen[2]++;
        end
        if (plan[k].kind == DESC_CONTINUE)
          continue_seen[plan[k].start][plan[k].length] = 1;
      end
    end
  endtask

  task automatic stream_wait(int ahead);
    int waited;
    waited = 0;
    while (stream_pending() > ahead) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000)
        fail("receive stream not consumed");
    end
  endtask

  function automatic int uncovered(bit copy, output int s, output int n);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++)
      for (int j = 1; i + j <= 16; j++)
        if (copy ? !copy_seen[i][j] : !continue_seen[i][j]) begin
          if (count == 0 || rng.chance(10)) begin
            s = i;
            n = j;
          end
          count++;
        end
    return count;
  endfunction

  // Legal plan that takes one uncovered copy and one uncovered continued copy.
  // Later attempts shorten the other beats to full-beat copies so the plan
  // fits in three link beats.
  task automatic targeted_plan(ref desc_t plan [4]);
    int s;
    int n;
    for (int attempt = 0; attempt < 40; attempt++) begin
      int copy_beat;
      int limit;
      rx_encoder.plan_random(plan, 70);
      copy_beat = rng.range(0, 2);
      limit = rx_encoder.distance_limit(copy_beat);
      if (limit >= MIN_DISTANCE) begin
        if (uncovered(1, s, n) == 0) begin
          s = 0;
          n = 16;
        end
        plan[copy_beat].kind = DESC_COPY;
        plan[copy_beat].start = s;
        plan[copy_beat].length = n;
        if (distance_seen[2] == 0 && limit >= MAX_DISTANCE)
          plan[copy_beat].distance = MAX_DISTANCE;
        else if (distance_seen[0] == 0)
          plan[copy_beat].distance = MIN_DISTANCE;
        else if (distance_seen[1] == 0 && limit > MIN_DISTANCE)
          plan[copy_beat].distance = MIN_DISTANCE + 1;
        else
          plan[copy_beat].distance = rx_encoder.random_distance(limit);
        if (uncovered(0, s, n) > 0) begin
          plan[copy_beat + 1].kind = DESC_CONTINUE;
          plan[copy_beat + 1].start = s;
          plan[copy_beat + 1].length = n;
        end
        if (attempt >= 10)
          for (int k = 0; k < 4; k++)
            if (k > copy_beat + 1) begin
              plan[k].kind = DESC_CONTINUE;
              plan[k].start = 0;
              plan[k].length = 16;
            end
            else if (k < copy_beat && rx_encoder.distance_limit(k) >= MIN_DISTANCE) begin
              plan[k].kind = DESC_COPY;
              plan[k].start = 0;
              plan[k].length = 16;
              plan[k].distance = MIN_DISTANCE;
            end
      end
      if (rx_encoder.plan_length(plan) <= 48)
        return;
    end
    // fall back to a short plan
    foreach (plan[k]) begin
      plan[k].kind = (k == 0) ? DESC_COPY : DESC_CONTINUE;
      plan[k].start = 0;
      plan[k].length = 16;
      plan[k].distance = MIN_DISTANCE;
    end
  endtask

  // Receive latency of uncontended flits whose first output beat needs the
  // second link beat: a literal (17 token bytes), or a copy of one or two
  // bytes with its literals (17 or 18). Flits whose first output beat fits
  // in the first link beat are measured beside them. The flits are spread
  // over several periods of the receive clock drift.
  task automatic straddle_latency();
    int straddled [$];
    int fitting [$];
    int worst;

    send_marker();
    send_raw(rng.flit());
    send_raw(rng.flit());
    stream_wait(0);
    drain();
    for (int i = 0; i < 24; i++) begin
      desc_t      plan [4];
      beat_t      beats_out [$];
      bit [511:0] flit;
      int         good;
      int         bytes;
      int         measured;
      int         first_bytes;

      for (int k = 0; k < 4; k++) begin
        plan[k].kind = DESC_CONTINUE;
        plan[k].start = 0;
        plan[k].length = 16;
        plan[k].distance = 0;
      end
      case (i % 4)
        0: plan[0].kind = DESC_LITERAL;
        1: begin
          plan[0].kind = DESC_COPY;
          plan[0].start = (i / 4) % 2 ? 15 : 0;
          plan[0].length = 1;
        end
        2: begin
          plan[0].kind = DESC_COPY;
          plan[0].start = rng.range(0, 14);
          plan[0].length = 2;
        end
        default: begin
          plan[0].kind = DESC_COPY;
          plan[0].start = 0;
          plan[0].length = 16;
        end
      endcase
      if (plan[0].kind == DESC_COPY)
        plan[0].distance = rng.range(MIN_DISTANCE, rx_encoder.distance_limit(0));
      else begin
        plan[1].kind = DESC_COPY;
        plan[1].distance = rng.range(MIN_DISTANCE, rx_encoder.distance_limit(1));
      end
      first_bytes = (plan[0].kind == DESC_LITERAL) ? 17 : 19 - plan[0].length;

      rx_encoder.compressed(plan, beats_out, BAD_NONE, 0, flit, good, bytes);
      measured_data.push_back(flit);
      measured = rx_latencies.size();
      send_flit_beats(beats_out);
      for (int k = 0; k < 44; k++)
        stream_push(idle_beat());
      stream_wait(0);
      drain();
      if (rx_latencies.size() != measured + 1)
        fail($sformatf("no receive latency measured for the flit with %0d bytes in its first token", first_bytes));
      if (first_bytes > 16)
        straddled.push_back(rx_latencies[measured]);
      else
        fitting.push_back(rx_latencies[measured]);
    end

    worst = max_of(straddled);
    note($sformatf("rx_tokens: %0d straddling flits out within %0d cycles of capture, %0d others within %0d",
                   straddled.size(), worst, fitting.size(), max_of(fitting)));
    $display("FIGURE rx_straddle_latency_cycles %0d", worst);
    if (worst > 12)
      fail($sformatf("receive latency %0d cycles for a first output beat across two link beats, over 12", worst));
  endtask

  task automatic test_rx_tokens();
    desc_t plan [4];
    int    flits_since_marker;
    int    s;
    int    n;
    int    cases;
    int    discarded;


    note("rx_tokens: every descriptor kind, every s and n");
    send_marker();
    flits_since_marker = 0;
    for (int f = 0; f < 700; f++) begin
      if (uncovered(1, s, n) == 0 && uncovered(0, s, n) == 0 && distance_seen[2] > 0 && raw_seen > 10 &&
          compressed_beats_seen[1] > 4 && compressed_beats_seen[2] > 4 && compressed_beats_seen[3] > 4)
        break;
      if (flits_since_marker >= 60) begin
        send_marker(rng.chance(50));
        flits_since_marker = 0;
      end
      if (rng.chance(8) || flits_since_marker == 0) begin
        send_raw(rng.flit());
        raw_seen++;
      end
      else if (compressed_beats_seen[1] < 6 && rx_encoder.since >= 16 && rng.chance(30)) begin
        foreach (plan[k]) begin
          plan[k].kind = (k == 0) ? DESC_COPY : DESC_CONTINUE;
          plan[k].start = 0;
          plan[k].length = 16;
          plan[k].distance = rng.range(MIN_DISTANCE, rx_encoder.distance_limit(0));
        end
        send_plan(plan);
      end
      else begin
        targeted_plan(plan);
        send_plan(plan);
      end
      if (rng.chance(5))
        stream_push(idle_beat());
      flits_since_marker++;
      stream_wait(24);
    end
    note($sformatf("rx_tokens: copies %0d of 136 (s, n) pairs left, continued %0d left, distances 16/17/1967 seen %0d/%0d/%0d",
                   uncovered(1, s, n), uncovered(0, s, n), distance_seen[0], distance_seen[1], distance_seen[2]));
    note($sformatf("rx_tokens: raw %0d, compressed in 1/2/3 beats %0d/%0d/%0d, descriptors across beats %0d",
                   raw_seen, compressed_beats_seen[1], compressed_beats_seen[2], compressed_beats_seen[3],
                   rx_model.decoder.straddles));
    if (uncovered(1, s, n) > 0 || uncovered(0, s, n) > 0 || distance_seen[2] == 0 || rx_model.decoder.straddles < 10)
      fail("descriptor coverage not reached");
    stream_wait(0);
    drain();

    note("rx_tokens: malformed flits");
    cases = 0;
    discarded = 0;
    // each kind at each output beat four times, with new bytes each time
    for (int bad = BAD_BYTE0; bad <= BAD_CUT_BY_START; bad++) begin
      for (int pass = 0; pass < 16; pass++) begin
        bad_e fault;
        int   k;
        k = pass % 4;
        fault = bad_e'(bad);
        if ((fault == BAD_TOO_LONG && k > 0) || (fault == BAD_CONTINUE_FIRST && k == 3) ||
            (fault == BAD_CUT_BY_START && (k == 0 || k == 3)))
          continue;
        if (trace)
          note($sformatf("trace case %s at output beat %0d", fault.name(), k));
        send_marker();
        send_raw(rng.flit());
        if (fault == BAD_TOO_LONG) begin
          foreach (plan[j]) begin
            plan[j].kind = DESC_LITERAL;
            plan[j].start = 0;
            plan[j].length = 16;
          end
        end
        else if (fault == BAD_CUT_BY_START) begin
          do
            rx_encoder.plan_random(plan, 20);
          while (rx_encoder.plan_length(plan) <= 16 * k || rx_encoder.plan_length(plan) > 48);
        end
        else
          rx_encoder.plan_bad(plan, fault, k);
        send_plan(plan, fault, k);
        // the start that cuts the flit, and a flit inside the discard
        send_raw(rng.flit());
        discarded++;
        if (rng.chance(50))
          stream_push(idle_beat());
        send_marker();
        send_raw(rng.flit());
        targeted_plan(plan);
        send_plan(plan);
        cases++;
        stream_wait(16);
      end
    end

    // a raw flit cut by the next flit's start
    for (int k = 1; k < 4; k++) begin
      if (trace)
        note($sformatf("trace case raw flit cut after %0d beats", k));
      send_marker();
      send_raw(rng.flit());
      send_raw(rng.flit(), k);
      send_raw(rng.flit());
      discarded++;
      send_marker();
      send_raw(rng.flit());
      cases++;
    end
    stream_wait(0);
    drain();
    note($sformatf("rx_tokens: %0d malformed cases, %0d flits cut by the model", cases, rx_model.decoder.malformed_count));
    if (rx_model.decoder.malformed_count != cases)
      fail($sformatf("model found %0d malformed flits of %0d", rx_model.decoder.malformed_count, cases));

    expect_error = 1 << ERR_RX_MALFORMED;
    check_error_register("rx_tokens");
    check_counter(REG_RX_FLITS, rx_whole, rx_whole);
    check_counter(REG_RX_DROPPED, cases, cases + discarded);
    check_counter(REG_RX_MARKERS, rx_model.markers, rx_model.markers);

    // Last, so that the data of the phases above stays as it was
    note("rx_tokens: uncontended flits whose first output beat crosses a link beat");
    straddle_latency();
  endtask

  // ---------------------------------------------------------------------------
  // Run: retry

  task automatic retry_now();
    int count_before;
    int waited;
    count_before = retries_taken;
    retry_force = 1;
    waited = 0;
    while (retries_taken == count_before) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20)
        fail("retry not taken");
    end
  endtask

  task automatic add_mixed(int count, int gap = 0);
    for (int i = 0; i < count; i++)
      void'(add_flit(mixed_flit(), gap));
  endtask

  task automatic wait_outstanding(int count, int limit = 2000);
    int waited;
    waited = 0;
    while (checkpoints.size() != count || (count < 64 && tx_expect.size() > 0)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%0d flits outstanding, expected %0d (%s)", checkpoints.size(), count, pending_text()));
    end
  endtask

  task automatic test_retry();
    int     latency;
    longint first;
    int     counts [$];

    note("retry: warm-up");
    add_mixed(16);
    drain();
    wait_acked();

    note("retry: none outstanding");
    retry_now();
    add_mixed(4);
    drain();
    latency = int'(last_marker_cycle - last_retry_cycle);
    note($sformatf("retry: marker on the link %0d cycles after the retry", latency));
    wait_acked();

    counts = '{1, 32, 33};
    foreach (counts[i]) begin
      note($sformatf("retry: %0d outstanding", counts[i]));
      auto_ack = 0;
      add_mixed(counts[i]);
      wait_outstanding(counts[i]);
      retry_now();
      auto_ack = 1;
      drain();
      wait_acked();
    end

    note("retry: 64 outstanding with pl_tx_ready low");
    auto_ack = 0;
    add_mixed(70);
    wait_outstanding(64);
    wait_cycles(40);
    if (checkpoints.size() != 64)
      fail($sformatf("%0d flits outstanding, expected 64", checkpoints.size()));
    retry_now();
    auto_ack = 1;
    drain();
    wait_acked();

    note("retry: during a flit on the link");
    for (int i = 0; i < 10; i++)
      void'(add_flit(make_flit(KIND_RANDOM)));
    first = core_cycle;
    while (!(tx_decoder.state == 1 && tx_decoder.link_beats == 1)) begin
      @(negedge core_clk);
      if (core_cycle > first + 200)
        fail("no raw flit on the link");
    end
    retry_force = 1;
    drain();
    wait_acked();

    for (int offset = -2; offset <= 1; offset++) begin
      longint retry_cycle;
      note($sformatf("retry: second retry %0d cycles from the first marker", offset));
      add_mixed(12);
      wait_cycles(12);
      retry_now();
      retry_cycle = last_retry_cycle;
      while (core_cycle < retry_cycle + latency + offset - 1)
        @(posedge core_clk);
      #0.001;
      retry_force = 1;
      drain();
      wait_acked();
    end

    note("retry: two retries in a row");
    add_mixed(12);
    wait_cycles(20);
    retry_now();
    retry_now();
    wait_cycles(1);
    retry_now();
    drain();
    wait_acked();

    note("retry: acknowledge in the retry cycle");
    auto_ack = 0;
    add_mixed(6);
    wait_outstanding(6);
    ack_force = 1;
    retry_force = 1;
    wait_cycles(3);
    auto_ack = 1;
    drain();
    wait_acked();

    note("retry: flit taken in part");
    tx_beat_gap_percent = 60;
    add_mixed(8);
    first = core_cycle;
    while (!(tx_busy && tx_beat == 2)) begin
      @(negedge core_clk);
      if (core_cycle > first + 200)
        fail("no flit taken in part");
    end
    retry_force = 1;
    drain();
    tx_beat_gap_percent = 0;
    wait_acked();

    note("retry: corrupted marker position");
    marker_corrupt[0] = 1;
    marker_corrupt[1] = 1;
    add_mixed(8);
    wait_cycles(30);
    retry_now();
    drain();
    wait_acked();

    note("retry: zero flits behind the rewind point");
    auto_ack = 0;
    for (int i = 0; i < 12; i++)
      void'(add_flit(make_flit(KIND_ZERO)));
    wait_outstanding(12);
    ack_force = 5;
    wait_cycles(8);
    retry_now();
    auto_ack = 1;
    drain();
    wait_acked();

    // The first retry holds pl_tx_ready low in the next cycle, so the flit
    // offered then is refused while the second retry arrives.
    note("retry: second retry in the next cycle, with a first beat offered and refused");
    tx_hold = 1;
    add_mixed(6);
    @(posedge core_clk);
    #0.001;
    retry_force = 1;
    @(posedge core_clk);
    #0.001;
    retry_force = 1;
    tx_hold = 0;
    drain();
    wait_acked();

    note("retry: acknowledge with nothing outstanding");
    ack_force = 1;
    wait_cycles(4);
    if (ack_underflows != 1)
      fail($sformatf("%0d acknowledges without a flit outstanding, expected 1", ack_underflows));
    expect_error = 1 << ERR_TX_ACK_UNDERFLOW;
    note($sformatf("retry: %0d retries, %0d markers", retries_taken, link_markers));
    check_counters("retry");
  endtask

  // ---------------------------------------------------------------------------
  // Run: rx_faults

  task automatic wait_pl_rx_idle();
    int waited;
    waited = 0;
    while (pl_rx_valid === 1'b1 || stream_pending() > 0 || must_pending()) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000)
        fail($sformatf("receive side never went idle (%s)", pending_text()));
    end
    wait_cycles(20);
  endtask

  task automatic one_beat_flit();
    desc_t plan [4];
    foreach (plan[k]) begin
      plan[k].kind = (k == 0) ? DESC_COPY : DESC_CONTINUE;
      plan[k].start = 0;
      plan[k].length = 16;
      plan[k].distance = MIN_DISTANCE;
    end
    send_plan(plan);
  endtask

  task automatic send_mixed_stream(int count);
    desc_t plan [4];
    for (int i = 0; i < count; i++) begin
      if (rx_encoder.since < 16 || rng.chance(40))
        send_raw(rng.flit());
      else begin
        rx_encoder.plan_random(plan, 70);
        while (rx_encoder.plan_length(plan) > 48)
          rx_encoder.plan_random(plan, 100);
        send_plan(plan);
      end
    end
  endtask

  // Run lane group n's clock 10% fast for 100 cycles during raw traffic, so
  // that its FIFO overflows, then bring it back to its phase
  task automatic overflow_lane(int n);
    int window;
    send_marker();
    send_mixed_stream(4);
    stream_wait(0);
    wait_cycles(10);
    window = open_window($realtime, 0);
    rx_slew[n] = -0.1 * period_ns;
    rx_slew_cycles[n] = 100;
    for (int i = 0; i < 30; i++)
      send_raw(rng.flit());
    wait_cycles(100);
    rx_model.resync();
    rx_collect();
    rx_slew[n] = 0.1 * period_ns;
    rx_slew_cycles[n] = 100;
    wait_cycles(130);
    close_window(window, $realtime);
    stream_wait(0);
    wait_cycles(10);
    send_marker();
    send_mixed_stream(8);
    drain();
  endtask

  // Output buffer at each occupancy. Four flits fill all 16 beat places
  // while pl_rx_ready is low, exactly 16 - t beats are taken, and two more
  // flits arrive with t places in use. The first must be kept if t is 12 or
  // less and the second if t + 4 is, and the rest dropped whole. Then eight
  // flits arrive back to back with pl_rx_ready low one cycle in four or at
  // random, which holds the buffer at its drop threshold. Every fill writes
  // all 15 entries, so the indexes wrap in each case.
  int egress_sent;
  int egress_delivered;

  task automatic take_beats(int count);
    int waited;
    rx_takes_left = count;
    rx_ready_mode = READY_TAKES;
    waited = 0;
    while (rx_takes_left > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 100)
        fail($sformatf("%0d of %0d beats taken from a full output buffer", count - rx_takes_left, count));
    end
    rx_ready_mode = READY_LOW;
  endtask

  task automatic egress_case(int used, int pattern);
    int window;
    int start_count;
    int kept;

    wait_pl_rx_idle();
    rx_ready_mode = READY_LOW;
    wait_cycles(2);
    start_count = rx_whole;
    send_mixed_stream(4);
    stream_wait(0);
    wait_cycles(30);
    take_beats(16 - used);
    wait_cycles(4);

    window = open_window($realtime, 1);
    send_mixed_stream(2);
    stream_wait(0);
    wait_cycles(30);
    close_window(window, $realtime);
    kept = 4 + (used <= 12) + (used <= 8);
    rx_ready_mode = READY_HIGH;
    wait_pl_rx_idle();
    if (rx_whole - start_count != kept)
      fail($sformatf("%0d of 6 flits kept with %0d of 16 output beat places in use, expected %0d",
                     rx_whole - start_count, used, kept));
    egress_sent += 6;
    egress_delivered += rx_whole - start_count;

    rx_ready_mode = READY_LOW;
    wait_cycles(2);
    start_count = rx_whole;
    send_mixed_stream(4);
    stream_wait(0);
    wait_cycles(30);
    take_beats(16 - used);
    window = open_window($realtime, 1);
    rx_ready_percent = 60 + 10 * (used % 4);
    rx_ready_mode = pattern ? READY_RANDOM : READY_PATTERN;
    send_mixed_stream(8);
    stream_wait(0);
    wait_cycles(30);
    rx_ready_mode = READY_HIGH;
    wait_pl_rx_idle();
    close_window(window, $realtime);
    forget_lost();
    if (rx_whole - start_count < 4)
      fail($sformatf("%0d flits delivered of the four that filled the output buffer", rx_whole - start_count));
    egress_sent += 12;
    egress_delivered += rx_whole - start_count;
  endtask

  task automatic egress_occupancy();
    bit [15:0] dropped_before;
    bit [15:0] dropped_after;
    ring_read_settled(REG_RX_DROPPED, dropped_before);
    egress_sent = 0;
    egress_delivered = 0;
    send_marker();
    for (int pattern = 0; pattern < 2; pattern++)
      for (int used = 0; used <= 16; used++)
        egress_case(used, pattern);
    note($sformatf("rx_faults: %0d of %0d flits through the output buffer at every occupancy", egress_delivered, egress_sent));
    ring_read_settled(REG_RX_DROPPED, dropped_after);
    if (16'(dropped_after - dropped_before) != egress_sent - egress_delivered)
      fail($sformatf("RX_DROPPED rose by %0d, but %0d flits were not delivered", 16'(dropped_after - dropped_before),
                     egress_sent - egress_delivered));
  endtask

  task automatic test_rx_faults();
    int window;
    int count_before;
    int delivered;
    bit [15:0] value;

    // A later beat with no flit open is dropped without a flag before the
    // first marker after a reset.
    note("rx_faults: later beats before the first marker");
    stream_push(data_beat({rng.next(), rng.next(), rng.next(), rng.next()}, 1'b0, 1'b0));
    stream_push(idle_beat());
    stream_push(data_beat('0, 1'b0, 1'b0));
    stream_wait(0);
    wait_cycles(10);
    if (rx_model.decoder.quiet_beats != 2)
      fail($sformatf("model dropped %0d later beats before the first marker, expected 2", rx_model.decoder.quiet_beats));
    check_error_register("rx_faults before the first marker");

    note("rx_faults: pl_rx_ready low one cycle in four");
    rx_ready_mode = READY_PATTERN;
    send_marker();
    for (int i = 0; i < 30; i++) begin
      send_mixed_stream(1);
      for (int j = 0; j < 4; j++)
        stream_push(idle_beat());
      stream_wait(16);
    end
    drain();
    rx_ready_mode = READY_HIGH;

    note("rx_faults: pl_rx_ready held low past the output buffer");
    wait_pl_rx_idle();
    rx_ready_mode = READY_LOW;
    wait_cycles(2);
    window = open_window($realtime, 1);
    count_before = rx_whole;
    for (int i = 0; i < 16; i++)
      send_raw(rng.flit());
    stream_wait(0);
    wait_cycles(60);
    rx_ready_mode = READY_HIGH;
    wait_cycles(80);
    close_window(window, $realtime);
    delivered = rx_whole - count_before;
    note($sformatf("rx_faults: %0d of 16 flits delivered with pl_rx_ready low, %0d dropped", delivered, 16 - delivered));
    if (delivered < 4 || delivered > 5)
      fail($sformatf("%0d flits kept with pl_rx_ready low, expected the four of the output buffer", delivered));
    expect_error |= 1 << ERR_RX_EGRESS;
    wait_ring_cycles(70);
    check_counter(REG_RX_DROPPED, 16 - delivered, 16 - delivered);
    send_marker();
    send_mixed_stream(6);
    drain();

    note("rx_faults: output buffer held at each occupancy");
    egress_occupancy();

    note("rx_faults: receive FIFO overflow, lane group 0 running fast");
    overflow_lane(0);
    expect_error |= 1 << ERR_RX_OVERFLOW0;
    allow_error |= 1 << ERR_RX_OVERFLOW1;
    check_error_register("rx_faults after the lane group 0 overflow");

    // The lane group 0 overflow may take lane group 1 past its depth as well,
    // so the flags are cleared before lane group 1 overflows alone.
    note("rx_faults: ERROR cleared");
    ring_write(REG_ERROR, 16'hFFFF);
    expect_error = 0;
    allow_error = 0;
    check_error_register("rx_faults after the clear");

    note("rx_faults: receive FIFO overflow, lane group 1 running fast");
    overflow_lane(1);
    expect_error |= 1 << ERR_RX_OVERFLOW1;
    allow_error |= 1 << ERR_RX_OVERFLOW0;
    check_error_register("rx_faults after the lane group 1 overflow");

    note("rx_faults: lane misalignment, lane group 1 loses a raw flit");
    send_marker();
    send_mixed_stream(3);
    begin
      beat_t beats_out [$];
      rx_encoder.raw(rng.flit(), beats_out);
      send_flit_beats(beats_out, 2'b10);
    end
    one_beat_flit();
    send_mixed_stream(2);
    send_marker();
    send_mixed_stream(4);
    drain();

    note("rx_faults: lane misalignment, lane group 0 loses a compressed flit");
    send_marker();
    send_mixed_stream(3);
    begin
      beat_t beats_out [$];
      desc_t plan [4];
      bit [511:0] flit;
      int good;
      int bytes;
      foreach (plan[k]) begin
        plan[k].kind = (k == 0) ? DESC_COPY : DESC_CONTINUE;
        plan[k].start = 0;
        plan[k].length = 16;
        plan[k].distance = MIN_DISTANCE;
      end
      rx_encoder.compressed(plan, beats_out, BAD_NONE, 0, flit, good, bytes);
      send_flit_beats(beats_out, 2'b01);
    end
    send_raw(rng.flit());
    send_mixed_stream(2);
    send_marker();
    send_mixed_stream(4);
    drain();

    // A later beat with no flit open sets RX_MALFORMED once a marker has been
    // taken. Whether the receiver then waits for the next marker is open, so
    // the flits up to it may be lost.
    note("rx_faults: later beats with no flit open");
    send_marker();
    send_mixed_stream(3);
    stream_wait(0);
    wait_cycles(10);
    window = open_window($realtime, 0);
    send_raw(rng.flit());
    stream_push(data_beat({rng.next(), rng.next(), rng.next(), rng.next()}, 1'b0, 1'b0));
    send_mixed_stream(2);
    one_beat_flit();
    stream_push(data_beat('0, 1'b0, 1'b0));
    send_mixed_stream(2);
    stream_wait(0);
    wait_cycles(10);
    close_window(window, $realtime);
    send_marker();
    send_mixed_stream(4);
    drain();
    if (rx_model.decoder.stray_beats != 2)
      fail($sformatf("model saw %0d later beats with no flit open, expected 2", rx_model.decoder.stray_beats));
    expect_error |= 1 << ERR_RX_MALFORMED;

    ring_read_settled(REG_ERROR, value);
    if (!value[ERR_RX_MALFORMED])
      fail($sformatf("later beats with no flit open after a marker left RX_MALFORMED clear, ERROR reads %04h", value));

    if (rx_model.align_errors != 2)
      fail($sformatf("model saw %0d misaligned pairs, expected 2", rx_model.align_errors));
    expect_error |= 1 << ERR_RX_ALIGN;
    check_error_register("rx_faults");
    check_counter(REG_RX_FLITS, rx_whole, rx_whole);
  endtask

  // ---------------------------------------------------------------------------
  // Runs: resets

  // Wait for an edge after which both flit handshakes are high mid-flit
  task automatic wait_both_handshakes();
    int waited;
    waited = 0;
    forever begin
      @(posedge core_clk);
      #(0.3 * period_ns);
      if (pl_tx_valid === 1'b1 && pl_tx_ready === 1'b1 && pl_tx_first === 1'b0 &&
          pl_rx_valid === 1'b1 && pl_rx_ready === 1'b1 && pl_rx_first === 1'b0)
        return;
      waited++;
      if (waited > 2000)
        fail("both flit handshakes never high together");
    end
  endtask

  task automatic test_reset_core();
    note("reset_core: warm-up");
    add_mixed(30);
    drain();

    // The last two resets come while the output buffer holds beats, because
    // pl_rx_ready is low one cycle in four, and traffic goes on that way after.
    for (int i = 0; i < 6; i++) begin
      bit    paced;
      string how;
      paced = i >= 4;
      how = (i % 2) ? "new flit in the first cycle after" : "cut flit continued after";
      if (paced)
        how = {how, ", pl_rx_ready low one cycle in four"};
      note({"reset_core: core_rst_n in mid-traffic, ", how});
      rx_ready_mode = paced ? READY_PATTERN : READY_HIGH;
      if (paced)
        add_mixed(80, 3);
      else
        add_mixed(80);
      wait_both_handshakes();
      core_reset_assert();
      #((16.0 - 0.3 - 0.1 * i) * period_ns);
      if (i % 2) begin
        // drop the flit on offer and offer a new one in the first cycle after
        tx_hold = 1;
        tx_busy = 0;
        tx_discard = 0;
        #(0.1 * period_ns);
        @(posedge core_clk);
        #0.001;
        tx_hold = 0;
        tx_edge_offer();
        #((0.3 + 0.1 * i) * period_ns - 0.002);
      end
      else
        #((0.3 + 0.1 * i) * period_ns);
      core_reset_release();
      drain();
      check_counters($sformatf("reset_core %0d", i));
    end
    rx_ready_mode = READY_HIGH;

    // With test_mode set the reset reaches the handshakes without the two
    // synchronizer flops, so both fall before the next core_clk edge.
    note("reset_core: core_rst_n in mid-traffic with test_mode set");
    add_mixed(80);
    wait_both_handshakes();
    test_mode = 1'b1;
    core_reset_assert();
    #(0.1 * period_ns);
    if (pl_tx_ready !== 1'b0 || pl_rx_valid !== 1'b0)
      fail("pl_tx_ready or pl_rx_valid still high in a core reset with test_mode set");
    #((16.0 - 0.1) * period_ns);
    core_reset_release();
    wait_cycles(3);
    test_mode = 1'b0;
    drain();
    check_counters("reset_core with test_mode set");

    note("reset_core: CONTROL.RAW kept across a core reset");
    ring_write(REG_CONTROL, 16'h0003);
    wait_cycles(ring_in_core(70));
    add_mixed(10);
    drain();
    @(posedge core_clk);
    #(0.4 * period_ns);
    core_reset_assert();
    #(16.0 * period_ns);
    core_reset_release();
    wait_cycles(ring_in_core(70));
    for (int i = 0; i < 10; i++) begin
      bit [511:0] f;
      f = make_flit(KIND_RANDOM);
      void'(add_flit(f));
      void'(add_flit(f));
    end
    drain();
    if (link_compressed != 0)
      fail("flits compressed after a core reset with CONTROL.RAW set");
    ring_write(REG_CONTROL, CONTROL_RESET);
    wait_cycles(ring_in_core(70));
    check_counters("reset_core");
  endtask

  task automatic test_reset_rx();
    for (int n = 0; n < 2; n++)
      for (int step = 0; step < 12; step++) begin
        longint target;
        if (step % 4 == 0)
          note($sformatf("reset_rx: rx%0d_rst_n, %0d half cycles after a flit reaches the pins", n, step));
        stream_wait(0);
        wait_cycles(4);
        send_marker();
        send_mixed_stream(3);
        target = stream_base + rx_stream.size();
        for (int i = 0; i < 10; i++)
          send_raw(rng.flit());
        while (lane_index[n] <= target)
          @(posedge rx_clock[n]);
        #((0.5 * step + 0.05 + 0.07 * (step % 3)) * period_ns);
        lane_reset_assert(n);
        #(16.0 * period_ns + 0.02);
        lane_reset_release(n);
        wait_cycles(8);
        send_marker(step % 2);
        send_mixed_stream(3);
      end
    lane_reset_leaves_no_delay();
    lane_resets_in_test_mode();
    stream_wait(0);
    drain();
    check_error_register("reset_rx");
    check_counter(REG_RX_FLITS, rx_whole, rx_whole);
  endtask

  // ---------------------------------------------------------------------------
  // Settled outcomes: cleared flags, lane group reset timing

  lzc_error_flags error_flags = new();

  // Read ERROR back to back for 80 ring cycles after a clear
  task automatic read_after_clear(bit [15:0] written, string where);
    bit [15:0] value;
    longint    end_cycle;
    int        reads;
    error_flags.write_clear(written);
    end_cycle = ring_cycle + 80;
    reads = 0;
    while (ring_cycle < end_cycle) begin
      longint asked;
      asked = ring_cycle;
      ring_read(REG_ERROR, value);
      reads++;
      if (error_flags.stale(value) != 0)
        fail($sformatf("%s: ERROR reads %04h in read %0d, %0d ring cycles after the clear, with flags %02h cleared and not set since",
                       where, value, reads, asked - (end_cycle - 80), error_flags.cleared));
    end
    note($sformatf("%s: %0d reads of ERROR after the clear, none with a cleared flag", where, reads));
  endtask

  // pl_rx beats of one watched flit, counted up to the next first beat
  bit         watch_on;
  bit [127:0] watch_first;
  bit         watch_open;
  int         watch_beats;

  always @(posedge core_clk)
    if (watch_on && pl_rx_valid === 1'b1 && pl_rx_ready === 1'b1) begin
      if (pl_rx_first === 1'b1) begin
        watch_open = pl_rx_data === watch_first;
        if (watch_open)
          watch_beats = 1;
      end
      else if (watch_open)
        watch_beats++;
    end

  // Receive latency of a flit that follows a marker on lanes that were
  // busy up to the marker, after a reset of lane group n or with none
  task automatic latency_after_marker(int n, bit with_reset, output int cycles);
    bit [511:0] flit;
    int         count;
    stream_wait(0);
    wait_cycles(8);
    send_marker();
    for (int i = 0; i < 12; i++)
      send_raw(rng.flit());
    if (with_reset) begin
      stream_wait(36);
      lane_reset_assert(n);
      #(16.0 * period_ns + 0.02);
      lane_reset_release(n);
      if (stream_pending() < 8)
        fail($sformatf("only %0d beats left on the lanes at the release", stream_pending()));
    end
    else
      stream_wait(16);
    send_marker();
    flit = rng.flit();
    count = rx_latencies.size();
    measured_data.push_back(flit);
    send_raw(flit);
    send_raw(rng.flit());
    stream_wait(0);
    wait_cycles(30);
    if (rx_latencies.size() != count + 1)
      fail($sformatf("flit after the marker %s never came out whole", with_reset ? "after the lane reset" : "of the baseline"));
    cycles = rx_latencies[$];
  endtask

  // A lane group reset adds no delay to the marker and flits after it
  task automatic lane_reset_leaves_no_delay();
    real wander;
    wander = rx_wander;
    rx_wander = 0.0;
    for (int n = 0; n < 2; n++) begin
      int baseline;
      int after_reset;
      note($sformatf("reset_rx: receive latency after a marker, with and without an rx%0d_rst_n before it", n));
      latency_after_marker(n, 0, baseline);
      latency_after_marker(n, 1, after_reset);
      note($sformatf("reset_rx: %0d cycles without the reset, %0d after it", baseline, after_reset));
      if (after_reset != baseline)
        fail($sformatf("flit after rx%0d_rst_n and a marker took %0d cycles from capture to pl_rx, %0d without the reset",
                       n, after_reset, baseline));
    end
    rx_wander = wander;
  endtask

  // Capture times of each stream beat on each lane group while watched
  realtime lane_capture [2][longint];

  always @(posedge rx_clock[0])
    if (watch_on && !lane_capture[0].exists(lane_index[0] - 1))
      lane_capture[0][lane_index[0] - 1] = $realtime;

  always @(posedge rx_clock[1])
    if (watch_on && !lane_capture[1].exists(lane_index[1] - 1))
      lane_capture[1][lane_index[1] - 1] = $realtime;

  // With test_mode set, reset lane group n 0.3 cycle after the later half of
  // beat k of a raw flit was captured, and count the flit's beats on pl_rx
  task automatic lane_reset_in_test_mode(int n, int k);
    bit [511:0] flit;
    longint     first;
    realtime    captured [$];
    realtime    fall;
    int         kept;
    stream_wait(0);
    wait_cycles(8);
    send_marker();
    send_raw(rng.flit());
    send_raw(rng.flit());
    flit = rng.flit();
    first = stream_base + rx_stream.size();
    send_raw(flit);
    send_raw(rng.flit());
    send_raw(rng.flit());
    watch_first = flit[127:0];
    watch_open = 0;
    watch_beats = 0;
    lane_capture[0].delete();
    lane_capture[1].delete();
    watch_on = 1;
    while (!lane_capture[0].exists(first + k) || !lane_capture[1].exists(first + k)) begin
      @(posedge rx_clock[0] or posedge rx_clock[1]);
      #0.001;
    end
    for (int j = 0; j <= k; j++)
      captured.push_back((lane_capture[0][first + j] > lane_capture[1][first + j]) ?
                         lane_capture[0][first + j] : lane_capture[1][first + j]);
    #(captured[k] + 0.3 * period_ns - $realtime);
    fall = $realtime;
    lane_reset_assert(n);
    #(16.0 * period_ns + 0.02);
    lane_reset_release(n);
    wait_cycles(20);
    watch_on = 0;
    kept = beats_kept_by_test_mode_reset(captured, fall, period_ns);
    note($sformatf("reset_rx: test_mode, rx%0d_rst_n 0.3 cycle after beat %0d, %0d beats on pl_rx, at most %0d",
                   n, k, watch_beats, kept));
    if (watch_beats > kept)
      fail($sformatf("rx%0d_rst_n with test_mode set: %0d beats of the cut flit on pl_rx, but beat %0d was captured %0.2f cycles before the reset",
                     n, watch_beats, kept, (fall - captured[kept]) / period_ns));
    send_marker();
    send_mixed_stream(3);
  endtask

  task automatic lane_resets_in_test_mode();
    real wander;
    wander = rx_wander;
    rx_wander = 0.0;
    stream_wait(0);
    wait_cycles(8);
    test_mode = 1'b1;
    for (int n = 0; n < 2; n++)
      for (int k = 2; k < 4; k++)
        lane_reset_in_test_mode(n, k);
    stream_wait(0);
    wait_cycles(8);
    test_mode = 1'b0;
    rx_wander = wander;
  endtask

  // Ring packets: requests for this node and the next ones, and responses
  task automatic ring_traffic(int packets);
    for (int i = 0; i < packets; i++) begin
      case (rng.range(0, 3))
        0: ring_send(1'b0, 1'b0, 5'd0, REG_ID, 16'h0000);
        1: ring_send(1'b0, rng.chance(50), 5'(rng.range(1, 31)), 8'(rng.range(0, 8)), 16'(rng.next()));
        2: ring_send(1'b1, rng.chance(50), 5'(rng.range(0, 31)), 8'(rng.range(0, 8)), 16'(rng.next()));
        default: ring_send(1'b0, 1'b0, 5'd0, REG_CONTROL, 16'h0000);
      endcase
    end
  endtask

  // Release a ring reset with a read of ID taken in the first ring cycle after
  task automatic ring_release_with_access();
    @(posedge ring_clk);
    #0.1;
    ring_send(1'b0, 1'b0, 5'd0, REG_ID, 16'h0000);
    @(negedge ring_clk);
    #0.2;
    ring_reset_release();
  endtask

  task automatic test_reset_ring();
    bit [15:0] value;

    note("reset_ring: CONTROL.RAW set, traffic on the link and the ring");
    ring_write(REG_CONTROL, 16'h0003);
    add_mixed(400);
    for (int i = 0; i < 2; i++) begin
      ring_traffic(12);
      wait_ring_cycles(18 + 5 * i);
      #(0.7 + 0.9 * i);
      note($sformatf("reset_ring: ring_rst_n %0d", i));
      ring_reset_assert();
      #(16 * ring_period_ns + 0.05);
      ring_release_with_access();
      wait_ring_cycles(6);
      ring_responses.delete();
      ring_read(REG_CONTROL, value);
      ring_traffic(8);
      wait_ring_cycles(40);
      if (ring_forwarded == 0)
        fail("no packet passed through the node");
      wait_cycles(ring_in_core(70));
      for (int j = 0; j < 4; j++) begin
        bit [511:0] f;
        int         item;
        f = make_flit(KIND_RANDOM);
        void'(add_flit(f));
        item = add_flit(f);
        tx_items[item].compress_required = 1;
      end
      if (i == 0) begin
        ring_write(REG_CONTROL, 16'h0003);
        wait_cycles(ring_in_core(70));
      end
    end
    drain(6000);
    check_counters("reset_ring");
  endtask

  task automatic test_reset_all();
    for (int i = 0; i < 3; i++) begin
      note($sformatf("reset_all: every reset at once in mid-traffic, %0d", i));
      add_mixed(60);
      ring_traffic(6);
      wait_cycles(40 + 7 * i);
      #((0.2 + 0.25 * i) * period_ns);
      core_reset_assert();
      lane_reset_assert(0);
      lane_reset_assert(1);
      ring_reset_assert();
      fork
        begin
          #(16.0 * period_ns - 0.2 * period_ns);
          tx_hold = 1;
          tx_busy = 0;
          tx_discard = 0;
          @(posedge core_clk);
          #0.001;
          tx_hold = 0;
          tx_edge_offer();
          #(0.1 * period_ns);
          lane_reset_release(0);
          lane_reset_release(1);
          core_reset_release();
        end
        begin
          #(16 * ring_period_ns);
          ring_release_with_access();
        end
      join
      add_mixed(20);
      ring_traffic(6);
      drain();
      check_counters($sformatf("reset_all %0d", i), 0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset_cross

  // Wait for the response to the access sent last, and return its data
  task automatic access_response(string what, output bit [15:0] value);
    int waited;
    waited = 0;
    while (ring_responses.size() == 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 12)
        fail($sformatf("no ring response to the %s", what));
    end
    value = ring_responses[0].data_out;
    void'(ring_responses.pop_front());
  endtask

  // Repeated flits after CONTROL has settled; the link checker holds them to
  // the CONTROL value that the core must have taken
  task automatic control_traffic();
    wait_cycles(ring_in_core(70));
    for (int i = 0; i < 2; i++) begin
      bit [511:0] f;
      int         item;
      f = make_flit(KIND_RANDOM);
      void'(add_flit(f));
      item = add_flit(f);
      tx_items[item].compress_required = 1;
    end
    wait_transmit();
    wait_acked();
  endtask

  // ring_rst_n alone, asserted k ring cycles after a CONTROL write. The two
  // handshakes between the ring node and the core run all the time, and one
  // four-phase round of either takes about six ring cycles, so twelve steps
  // put the reset into every ring cycle of one round. The access is taken on
  // the third ring_clk edge after the release, the first at which the node
  // is out of reset behind its two synchronizer flops.
  task automatic ring_reset_in_handshake(int k);
    bit [15:0] value;
    int        access;
    string     what;

    access = k % 3;
    ring_write(REG_CONTROL, 16'h0003);
    wait_ring_cycles(k);
    #(0.3 + 0.29 * (k % 7));
    ring_reset_assert();
    #(16.0 * ring_period_ns);
    ring_reset_release();
    @(posedge ring_clk);
    @(posedge ring_clk);
    #0.1;
    ring_responses.delete();
    case (access)
      0: begin
        what = "read of CONTROL after a ring reset";
        ring_send(1'b0, 1'b0, 5'd0, REG_CONTROL, 16'h0000);
      end
      1: begin
        what = "write of CONTROL after a ring reset";
        ring_send(1'b0, 1'b1, 5'd0, REG_CONTROL, 16'h0003);
      end
      default: begin
        what = "read of ERROR after a ring reset";
        ring_send(1'b0, 1'b0, 5'd0, REG_ERROR, 16'h0000);
      end
    endcase
    access_response(what, value);
    if (access == 0 && value != CONTROL_RESET)
      fail($sformatf("%s: %04h, expected %04h", what, value, CONTROL_RESET));
    if (access == 1 && value != 16'h0003)
      fail($sformatf("%s: %04h, expected 0003", what, value));
    // The copy of the status is cleared by the reset and refreshed later
    if (access == 2 && value != 16'h0000 && value != expect_error[15:0])
      fail($sformatf("%s: %04h, expected 0000 or %04h", what, value, expect_error[15:0]));
    note($sformatf("reset_cross: ring reset %0d ring cycles after a CONTROL write, %s reads %04h", k, what, value));
    control_traffic();
    check_counters($sformatf("reset_cross ring %0d", k), 0);
  endtask

  // core_rst_n alone, in the same steps. The ring holds CONTROL.RAW, and the
  // access is a ring request whose header is taken on the first ring_clk
  // edge at least half a ring cycle after the release: a read of CONTROL,
  // after which the core must take RAW again, or a write of COMPRESS, which
  // the core must take instead.
  task automatic core_reset_in_handshake(int k);
    bit [15:0] value;
    bit        write_after;
    string     what;

    write_after = k % 2;
    ring_write(REG_CONTROL, 16'h0003);
    wait_cycles(ring_in_core(70));
    ack_force = 1;
    wait_cycles(4);
    wait_ring_cycles(k);
    #(0.25 * ring_period_ns * (k % 4));
    @(posedge core_clk);
    #((0.2 + 0.1 * (k % 6)) * period_ns);
    core_reset_assert();
    #(16.0 * period_ns);
    core_reset_release();
    if (ring_clk === 1'b0)
      @(posedge ring_clk);
    #0.1;
    ring_responses.delete();
    what = write_after ? "write of CONTROL after a core reset" : "read of CONTROL after a core reset";
    ring_send(1'b0, write_after, 5'd0, REG_CONTROL, write_after ? CONTROL_RESET : 16'h0000);
    access_response(what, value);
    if (value != (write_after ? CONTROL_RESET : 16'h0003))
      fail($sformatf("%s: %04h, expected %04h", what, value, write_after ? CONTROL_RESET : 16'h0003));
    note($sformatf("reset_cross: core reset %0d ring cycles after a CONTROL write, %s", k, what));
    control_traffic();
    check_counters($sformatf("reset_cross core %0d", k), 0);
  endtask

  // rx0_rst_n or rx1_rst_n in each core cycle around a FIFO write, as in
  // reset_rx, from this run's random start
  task automatic lane_reset_steps(int n, int steps);
    for (int step = 0; step < steps; step++) begin
      longint target;
      stream_wait(0);
      wait_cycles(4);
      send_marker();
      send_mixed_stream(3);
      target = stream_base + rx_stream.size();
      for (int i = 0; i < 6; i++)
        send_raw(rng.flit());
      while (lane_index[n] <= target)
        @(posedge rx_clock[n]);
      #((step + 0.1 + 0.13 * (step % 4)) * period_ns);
      lane_reset_assert(n);
      #(16.0 * period_ns + 0.02);
      lane_reset_release(n);
      wait_cycles(8);
      send_marker(step % 2);
      send_mixed_stream(3);
    end
    stream_wait(0);
    drain();
  endtask

  task automatic test_reset_cross();
    note("reset_cross: ring_rst_n alone in each ring cycle of the handshakes");
    ack_force = 1;
    wait_cycles(4);
    expect_error = 1 << ERR_TX_ACK_UNDERFLOW;
    for (int k = 0; k < 12; k++)
      ring_reset_in_handshake(k);

    note("reset_cross: core_rst_n alone in each ring cycle of the handshakes");
    expect_error = 0;
    for (int k = 0; k < 12; k++)
      core_reset_in_handshake(k);
    ring_write(REG_CONTROL, CONTROL_RESET);
    control_traffic();

    for (int n = 0; n < 2; n++) begin
      note($sformatf("reset_cross: rx%0d_rst_n in each core cycle around a FIFO write", n));
      lane_reset_steps(n, 8);
    end
    check_error_register("reset_cross");
    check_counter(REG_RX_FLITS, rx_whole, rx_whole);
  endtask

  // ---------------------------------------------------------------------------
  // Run: ring

  task automatic test_ring();
    bit [15:0] value;
    int        count_before;
    int        item;

    note("ring: reset values");
    wait_ring_cycles(70);
    ring_read(REG_ID, value);
    ring_read(REG_CONTROL, value);
    check_counters("ring after reset");
    ring_read(8'h09, value);
    ring_read(8'h7F, value);
    ring_read(8'hFF, value);

    note("ring: writes to every register");
    for (int a = 0; a <= 8; a++)
      if (a != REG_CONTROL && a != REG_ERROR)
        ring_write(8'(a), 16'(rng.next()));
    ring_write(8'h10, 16'hFFFF);
    for (int v = 0; v < 4; v++) begin
      ring_write(REG_CONTROL, 16'(v));
      ring_read(REG_CONTROL, value);
    end
    ring_write(REG_CONTROL, CONTROL_RESET);
    ring_write(REG_ERROR, 16'hFFFF);
    for (int a = 0; a <= 8; a++)
      ring_read(8'(a), value);
    ring_read(8'h10, value);

    note("ring: hop counts and responses passing through");
    for (int h = 1; h < 32; h++)
      ring_send(1'b0, h % 2, 5'(h), 8'(rng.range(0, 8)), 16'(rng.next()));
    for (int h = 0; h < 8; h++)
      ring_send(1'b1, h % 2, 5'(rng.range(0, 31)), 8'(rng.range(0, 8)), 16'(rng.next()));
    wait_ring_cycles(200);
    if (ring_forwarded != 39)
      fail($sformatf("%0d packets passed through, expected 39", ring_forwarded));

    note("ring: back-to-back packets");
    ring_responses.delete();
    ring_send(1'b0, 1'b0, 5'd0, REG_ID, 0);
    ring_send(1'b0, 1'b0, 5'd3, REG_ID, 16'h1234);
    ring_send(1'b0, 1'b1, 5'd0, REG_CONTROL, 16'h0001);
    ring_send(1'b1, 1'b0, 5'd7, REG_CONTROL, 16'h0002);
    ring_send(1'b0, 1'b0, 5'd0, REG_CONTROL, 0);
    ring_send(1'b0, 1'b0, 5'd0, REG_ERROR, 0);
    wait_ring_cycles(40);
    if (ring_responses.size() != 4)
      fail($sformatf("%0d responses to 4 back-to-back requests", ring_responses.size()));

    note("ring: traffic and counters");
    add_mixed(40);
    drain();
    wait_acked();
    check_counters("ring traffic");

    note("ring: CONTROL.RAW forces raw flits");
    ring_write(REG_CONTROL, 16'h0003);
    wait_cycles(ring_in_core(70));
    count_before = link_compressed;
    for (int i = 0; i < 10; i++) begin
      bit [511:0] f;
      f = make_flit(KIND_TEXT);
      void'(add_flit(f));
      void'(add_flit(f));
    end
    drain();
    if (link_compressed != count_before)
      fail("compressed flits with CONTROL.RAW set");

    note("ring: CONTROL.COMPRESS = 0");
    ring_write(REG_CONTROL, 16'h0000);
    wait_cycles(ring_in_core(70));
    for (int i = 0; i < 10; i++) begin
      bit [511:0] f;
      f = make_flit(KIND_TEXT);
      void'(add_flit(f));
      void'(add_flit(f));
    end
    drain();
    if (link_compressed != count_before)
      fail("compressed flits with CONTROL.COMPRESS clear");

    note("ring: two CONTROL writes close together");
    ring_send(1'b0, 1'b1, 5'd0, REG_CONTROL, 16'h0001);
    ring_send(1'b0, 1'b1, 5'd0, REG_CONTROL, 16'h0003);
    wait_ring_cycles(12);
    wait_cycles(ring_in_core(70));
    for (int i = 0; i < 6; i++)
      void'(add_flit(make_flit(KIND_ZERO)));
    drain();
    if (link_compressed != count_before)
      fail("the earlier of two CONTROL writes won");
    ring_write(REG_CONTROL, CONTROL_RESET);
    wait_cycles(ring_in_core(70));
    for (int i = 0; i < 4; i++) begin
      bit [511:0] f;
      f = make_flit(KIND_RANDOM);
      void'(add_flit(f));
      item = add_flit(f);
      tx_items[item].compress_required = 1;
    end
    drain();

    note("ring: error flags and write 1 to clear");
    item = add_flit(make_flit(KIND_TEXT));
    tx_items[item].last_beat = 2;
    item = add_flit(make_flit(KIND_TEXT));
    tx_items[item].extra_first = 2;
    drain();
    wait_acked();
    ack_force = 1;
    wait_cycles(4);
    rx_ready_mode = READY_LOW;
    begin
      int window;
      window = open_window($realtime, 1);
      for (int i = 0; i < 12; i++)
        void'(add_flit(make_flit(KIND_RANDOM)));
      wait_transmit();
      wait_cycles(60);
      rx_ready_mode = READY_HIGH;
      wait_cycles(60);
      close_window(window, $realtime);
      forget_lost();
    end
    wait_acked();
    retry_now();
    add_mixed(4);
    drain();
    retry_now();
    drain();
    wait_acked();
    expect_error = (1 << ERR_TX_FRAMING) | (1 << ERR_TX_ACK_UNDERFLOW) | (1 << ERR_RX_EGRESS);
    check_counters("ring flags");
    ring_write(REG_ERROR, 16'(1 << ERR_TX_FRAMING));
    read_after_clear(16'(1 << ERR_TX_FRAMING), "ring after clearing TX_FRAMING");
    expect_error = (1 << ERR_TX_ACK_UNDERFLOW) | (1 << ERR_RX_EGRESS);
    wait_ring_cycles(70);
    check_error_register("ring after clearing TX_FRAMING");
    ring_write(REG_ERROR, 16'hFFFF);
    read_after_clear(16'hFFFF, "ring after clearing every flag");
    expect_error = 0;
    wait_ring_cycles(70);
    check_error_register("ring after clearing every flag");

    note("ring: flags set again after their clear");
    error_flags.event_set(ERR_TX_FRAMING);
    error_flags.event_set(ERR_TX_ACK_UNDERFLOW);
    item = add_flit(make_flit(KIND_TEXT));
    tx_items[item].last_beat = 2;
    drain();
    wait_acked();
    ack_force = 1;
    wait_cycles(4);
    expect_error = (1 << ERR_TX_FRAMING) | (1 << ERR_TX_ACK_UNDERFLOW);
    check_error_register("ring after a second framing error and underflow");
    ring_write(REG_ERROR, 16'(1 << ERR_TX_ACK_UNDERFLOW));
    read_after_clear(16'(1 << ERR_TX_ACK_UNDERFLOW), "ring after clearing TX_ACK_UNDERFLOW again");
    expect_error = 1 << ERR_TX_FRAMING;
    wait_ring_cycles(70);
    check_error_register("ring after clearing TX_ACK_UNDERFLOW again");
  endtask

  // ---------------------------------------------------------------------------
  // Start-up, dispatch and verdict

  function automatic int name_hash(string text);
    int h;
    h = 17;
    for (int i = 0; i < text.len(); i++)
      h = (h * 31 + int'(text[i])) & 32'h00FF_FFFF;
    return h;
  endfunction

  initial begin : main
    int        hash;
    bit [63:0] seed_main;
    bit [63:0] seed_drive;

    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6779;
    ring_period_ns = 4.0;
    clock_start = 2.0;
    // Form the seeds first, because a concatenation with a call in it, given
    // to new() directly, is garbled by Verilator.
    hash = name_hash(test_name);
    seed_main = {32'(seed), 32'(hash)};
    seed_drive = {32'(hash), 32'(seed)};
    rng = new(seed_main);
    rng_drive = new(seed_drive);

    // ports
    core_clk    = 1'b0;
    ring_clk    = 1'b0;
    rx_clock    = 2'b00;
    core_rst_n  = 1'b0;
    rx0_rst_n   = 1'b0;
    rx1_rst_n   = 1'b0;
    ring_rst_n  = 1'b0;
    pl_tx_valid = 1'b0;
    pl_tx_data  = '0;
    pl_tx_first = 1'b0;
    pl_tx_last  = 1'b0;
    pl_rx_ready = 1'b1;
    ll_tx_ack   = 1'b0;
    ll_tx_retry = 1'b0;
    phy_rx0_data  = '0;
    phy_rx0_valid = 1'b0;
    phy_rx0_start = 1'b0;
    phy_rx1_data  = '0;
    phy_rx1_valid = 1'b0;
    phy_rx1_start = 1'b0;
    ring_in     = 8'h00;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;

    // bench state
    failed = 0;
    core_cycle = 0;
    ring_cycle = 0;
    core_in_reset = 1;
    core_acted = 0;
    core_reset_cycle = 0;
    core_release_cycle = 0;
    lane_in_reset[0] = 1;
    lane_in_reset[1] = 1;
    ring_in_reset = 1;
    ring_acted = 0;
    ring_reset_cycle = 0;
    ring_release_cycle = 0;
    ring_lenient_until = 0;
    tx_next = 0;
    tx_busy = 0;
    tx_item = 0;
    tx_beat = 0;
    tx_discard = 0;
    tx_gap_count = 0;
    tx_hold = 0;
    tx_beat_gap_percent = 0;
    tx_gap_now = 0;
    next_position = 0;
    tx_epoch = 0;
    outstanding_before[0] = 0;
    outstanding_before[1] = 0;
    last_retry_cycle = -100;
    retries_taken = 0;
    ack_underflows = 0;
    auto_ack = 1;
    ack_delay = 8;
    ack_force = 0;
    retry_force = 0;
    control_node = CONTROL_RESET;
    control_core = CONTROL_RESET;
    control_settles = 0;
    link_epoch = 0;
    expect_reset_marker = 0;
    last_start_cycle = -1;
    last_marker_cycle = 0;
    duplicate_marker_allowed = 0;
    duplicate_marker_position = 0;
    tx_sampled[0] = 0;
    tx_sampled[1] = 0;
    link_flits = 0;
    link_compressed = 0;
    link_markers = 0;
    link_one_beat = 0;
    loopback = 1;
    link_primed[0] = 0;
    link_primed[1] = 0;
    marker_corrupt[0] = 0;
    marker_corrupt[1] = 0;
    stream_base = 0;
    lane_index[0] = 0;
    lane_index[1] = 0;
    lane_driven[0] = '0;
    lane_driven[1] = '0;
    rx_flushing = 1;
    rx_held = 0;
    rx_held_beat = '0;
    rx_visible_cycle = 0;
    rx_open_data = '0;
    rx_open_beats = 0;
    rx_open_cycle = 0;
    rx_ready_mode = READY_HIGH;
    rx_takes_left = 0;
    rx_ready_percent = 100;
    rx_whole = 0;
    rx_cut = 0;
    rx_lost = 0;
    ring_last_in = 8'h00;
    node_count = 0;
    node_mine = 0;
    node_write = 0;
    node_address = 0;
    node_data_in = 0;
    node_data_out = 0;
    node_dropped = 0;
    ring_forwarded = 0;
    expect_error = 0;
    allow_error = 0;
    raw_seen = 0;
    foreach (distance_seen[i])
      distance_seen[i] = 0;
    foreach (compressed_beats_seen[i])
      compressed_beats_seen[i] = 0;
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 17; j++) begin
        copy_seen[i][j] = 0;
        continue_seen[i][j] = 0;
      end
    last_core_rise = 0;
    tx_decoder = new(1);
    rx_model   = new();
    rx_encoder = new(rng);

    // receive clock phases, in nanoseconds after core_clk's edge
    rx_wander = (test_name == "rx_faults") ? 0.25 : 0.15;
    rx_center[0] = period_ns * (0.2 + 0.2 * (rng.range(0, 99) / 100.0));
    rx_center[1] = period_ns * (0.55 + 0.3 * (rng.range(0, 99) / 100.0));
    for (int n = 0; n < 2; n++) begin
      rx_offset[n] = rng.range(0, DRIFT_PERIOD - 1);
      rx_extra[n] = 0.0;
      rx_phase[n] = rx_center[n] + rx_wander * triangle(rx_offset[n]);
      rx_slew[n] = 0.0;
      rx_slew_cycles[n] = 0;
    end
    if (test_name == "rx_tokens" || test_name == "rx_faults" || test_name == "reset_rx" || test_name == "reset_cross")
      loopback = 0;

    watchdog_cycles = 150000;
    note($sformatf("test %s, seed %0d, core_clk period %0.4f ns, receive clocks at +%0.3f and +%0.3f ns",
                   test_name, seed, period_ns, rx_center[0], rx_center[1]));
    started = 1;
    fork
      run_core_clock();
      run_rx_clock(0);
      run_rx_clock(1);
      run_ring_clock();
      begin
        #(watchdog_cycles * period_ns);
        fail("watchdog: run did not finish");
      end
    join_none

    // every reset from time zero, for at least 16 ring cycles
    #(17 * ring_period_ns);
    lane_reset_release(0);
    lane_reset_release(1);
    @(posedge core_clk);
    #(0.4 * period_ns);
    core_reset_release();
    ring_reset_release();
    wait_ring_cycles(8);

    case (test_name)
      "workload":    test_workload();
      "sizes":       test_sizes();
      "window":      test_window();
      "rx_tokens":   test_rx_tokens();
      "retry":       test_retry();
      "rx_faults":   test_rx_faults();
      "reset_core":  test_reset_core();
      "reset_rx":    test_reset_rx();
      "reset_ring":  test_reset_ring();
      "reset_all":   test_reset_all();
      "reset_cross": test_reset_cross();
      "ring":        test_ring();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    if (!failed) begin
      $display("FIGURE cycles %0d", core_cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
