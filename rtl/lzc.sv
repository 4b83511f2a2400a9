// LZC link compression engine, top level
module lzc #(
  parameter int POSITIONS = 16
) (
  // core clock and reset, north
  input  logic         core_clk,
  input  logic         core_rst_n,

  // transmit flits from the protocol layer, north
  input  logic         pl_tx_valid,
  output logic         pl_tx_ready,
  input  logic [127:0] pl_tx_data,
  input  logic         pl_tx_first,
  input  logic         pl_tx_last,

  // receive flits to the protocol layer, north
  output logic         pl_rx_valid,
  input  logic         pl_rx_ready,
  output logic [127:0] pl_rx_data,
  output logic         pl_rx_first,
  output logic         pl_rx_last,

  // link layer, north
  input  logic         ll_tx_ack,
  input  logic         ll_tx_retry,

  // transmit lane groups, south
  output logic [63:0]  phy_tx0_data,
  output logic         phy_tx0_valid,
  output logic         phy_tx0_start,
  output logic         tx_fclk0,
  output logic [63:0]  phy_tx1_data,
  output logic         phy_tx1_valid,
  output logic         phy_tx1_start,
  output logic         tx_fclk1,

  // receive lane groups, south
  input  logic [63:0]  phy_rx0_data,
  input  logic         phy_rx0_valid,
  input  logic         phy_rx0_start,
  input  logic         rx_fclk0,
  input  logic         rx0_rst_n,
  input  logic [63:0]  phy_rx1_data,
  input  logic         phy_rx1_valid,
  input  logic         phy_rx1_start,
  input  logic         rx_fclk1,
  input  logic         rx1_rst_n,

  // register ring, west
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,

  // test, west
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Stop elaboration at any other value, because the ports, the history read and the packer
  // take one 16-byte beat a cycle and nothing spreads a beat over several cycles.
  if (POSITIONS != 16) begin : g_positions
    $fatal(1, "lzc: POSITIONS = %0d is not built, only 16", POSITIONS);
  end

  // synchronized resets
  logic core_rst_sync_n;
  logic rx0_rst_sync_n;
  logic rx1_rst_sync_n;
  logic rx0_rst_n_core;
  logic rx1_rst_n_core;
  logic ring_rst_sync_n;

  // control and events
  logic ctl_compress;
  logic ctl_raw;
  logic ev_tx_flit;
  logic ev_tx_compressed;
  logic ev_tx_retry;
  logic ev_tx_framing;
  logic ev_tx_ack_underflow;
  logic ev_rx_flit;
  logic ev_rx_dropped;
  logic ev_rx_marker;
  logic ev_rx_malformed;
  logic ev_rx_overflow0;
  logic ev_rx_overflow1;
  logic ev_rx_align;
  logic ev_rx_egress;

  // ingress and checkpoint
  logic         full;
  logic         almost_full;
  logic         rewind_valid;
  logic [15:0]  rewind_pos;
  logic [1:0]   epoch;
  logic         alloc_valid;
  logic [15:0]  alloc_pos;
  logic [15:0]  next_pos;
  logic         marker_req;
  logic [15:0]  marker_pos;
  logic         in_valid;
  logic [127:0] in_data;
  logic [15:0]  in_pos;
  logic         in_first;
  logic         in_last;
  logic         in_try;
  logic [1:0]   in_epoch;
  logic [15:0]  window_base;

  // hash
  logic               history_write_enable;
  logic [6:0]         history_write_row;
  logic [127:0]       history_write_data;
  logic               hash_valid;
  logic [127:0]       hash_data;
  logic [15:0]        hash_pos;
  logic               hash_first;
  logic               hash_last;
  logic               hash_try;
  logic [1:0]         hash_epoch;
  logic               hash_contiguous;
  logic [15:4]        hash_window_base;
  logic [15:0]        hash_probe;
  logic [15:0]        hash_insert;
  logic [15:0][7:0]   hash_bank;
  logic [15:0][6:0]   hash_row;
  logic [15:0]        hash_half;
  logic [15:0][15:0]  hash_check;
  logic               hash_clear;
  logic [6:0]         hash_clear_row;

  // probe
  logic [7:0]         table_read_enable;
  logic [7:0][6:0]    table_read_row;
  logic [7:0]         table_write_enable;
  logic [7:0][6:0]    table_write_row;
  logic [7:0]         table_write_half;
  logic [7:0][31:0]   table_write_entry;
  logic               table_write_clear;
  logic               probe_valid;
  logic [127:0]       probe_data;
  logic [15:0]        probe_pos;
  logic               probe_first;
  logic               probe_last;
  logic               probe_try;
  logic [1:0]         probe_epoch;
  logic               probe_contiguous;
  logic [6:0]         probe_reach;
  logic [7:0]         probe_bank_valid;
  logic [7:0]         probe_half;
  logic [7:0][15:0]   probe_check;
  logic [7:0][3:0]    probe_index;
  logic [7:0]         probe_conflict;
  logic [7:0]         probe_forward;
  logic [7:0][15:0]   probe_forward_pos;

  // table
  logic               table_valid;
  logic [127:0]       table_data;
  logic [15:0]        table_pos;
  logic               table_first;
  logic               table_last;
  logic               table_try;
  logic [1:0]         table_epoch;
  logic               table_contiguous;
  logic [6:0]         table_reach;
  logic [7:0]         table_hit;
  logic [7:0][15:0]   table_source;
  logic [7:0][3:0]    table_index;
  logic [7:0][7:0]    table_earlier;

  // candidates
  logic [3:0]         history_read_enable;
  logic [3:0][6:0]    history_even_row;
  logic [3:0][6:0]    history_odd_row;
  logic               pick_valid;
  logic [127:0]       pick_data;
  logic [15:0]        pick_pos;
  logic               pick_first;
  logic               pick_last;
  logic               pick_try;
  logic [1:0]         pick_epoch;
  logic [6:0]         pick_reach;
  logic [3:0]         pick_slot_valid;
  logic [3:0][10:0]   pick_dist;
  logic [3:0][2:0]    pick_shift;
  logic [3:0]         pick_upper;
  logic [3:0]         pick_first_odd;
  logic               pick_continue;

  // history read
  logic [3:0][63:0]   read_even;
  logic [3:0][63:0]   read_odd;
  logic [3:0][1:0]    read_conflict;
  logic               read_valid;
  logic [127:0]       read_data;
  logic [15:0]        read_pos;
  logic               read_first;
  logic               read_last;
  logic               read_try;
  logic [1:0]         read_epoch;
  logic               read_continue;
  logic [3:0]         read_slot_valid;
  logic [3:0][10:0]   read_dist;
  logic [3:0][7:0]    read_shift;
  logic [3:0][15:0]   read_legal;
  logic [3:0][15:0]   read_upper_word;
  logic [3:0][2:0]    read_word_cover;
  logic [3:0][2:0]    read_word_odd;

  // verified candidates
  logic               ver_valid;
  logic [127:0]       ver_data;
  logic [15:0]        ver_pos;
  logic               ver_first;
  logic               ver_last;
  logic               ver_try;
  logic [1:0]         ver_epoch;
  logic [3:0]         ver_cand_valid;
  logic [43:0]        ver_cand_dist;
  logic [63:0]        ver_cand_match;
  logic               verify_continue_valid;
  logic [10:0]        verify_continue_dist;
  logic               verify_continue_broken;

  // packed flits
  logic         pk_valid;
  logic         pk_compressed;
  logic [1:0]   pk_beats;
  logic [511:0] pk_data;
  logic [1:0]   pk_epoch;

  // receive capture and FIFOs
  logic [63:0]  cap0_data;
  logic         cap0_valid;
  logic         cap0_start;
  logic [63:0]  cap1_data;
  logic         cap1_valid;
  logic         cap1_start;
  logic         fifo0_avail;
  logic [63:0]  fifo0_data;
  logic         fifo0_valid;
  logic         fifo0_start;
  logic         fifo0_pop;
  logic         fifo1_avail;
  logic [63:0]  fifo1_data;
  logic         fifo1_valid;
  logic         fifo1_start;
  logic         fifo1_pop;

  // link beats
  logic         lk_valid;
  logic [1:0]   lk_kind;
  logic [127:0] lk_data;
  logic         lk_cut;
  logic         lk_ready;

  // parsed output beats
  logic         pr_valid;
  logic         pr_first;
  logic         pr_last;
  logic         pr_error;
  logic         pr_cut;
  logic         pr_cut_started;
  logic [6:0]   pr_beat;
  logic [151:0] pr_window;
  logic [1:0]   pr_skip;
  logic         pr_copy;
  logic [3:0]   pr_copy_first;
  logic [3:0]   pr_copy_more;
  logic [10:0]  pr_distance;

  // copied output beats and receive history
  logic [3:0]   hist_rd_en;
  logic [23:0]  hist_rd_addr;
  logic [255:0] hist_rd_data;
  logic [3:0]   hist_wr_en;
  logic [5:0]   hist_wr_addr;
  logic [127:0] hist_wr_data;
  logic         cp_valid;
  logic         cp_first;
  logic         cp_last;
  logic         cp_cut;
  logic         cp_cut_started;
  logic [6:0]   cp_beat;
  logic [127:0] cp_data;

  // ring handshakes
  logic         control_req;
  logic [1:0]   control_value;
  logic [6:0]   error_clear;
  logic         control_ack;
  logic         status_req;
  logic [6:0]   status_error;
  logic [95:0]  status_counters;
  logic         status_ack;

  // reset synchronizers
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_rx0_reset (
    .clk       (rx_fclk0),
    .rst_n_in  (rx0_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx0_rst_sync_n)
  );

  reset_sync u_rx1_reset (
    .clk       (rx_fclk1),
    .rst_n_in  (rx1_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx1_rst_sync_n)
  );

  reset_sync u_rx0_reset_core (
    .clk       (core_clk),
    .rst_n_in  (rx0_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx0_rst_n_core)
  );

  reset_sync u_rx1_reset_core (
    .clk       (core_clk),
    .rst_n_in  (rx1_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx1_rst_n_core)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // transmit ingress and checkpoint table
  tx_ingress u_tx_ingress (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .pl_tx_valid   (pl_tx_valid),
    .pl_tx_ready   (pl_tx_ready),
    .pl_tx_data    (pl_tx_data),
    .pl_tx_first   (pl_tx_first),
    .pl_tx_last    (pl_tx_last),
    .ll_tx_ack     (ll_tx_ack),
    .ll_tx_retry   (ll_tx_retry),
    .ctl_compress  (ctl_compress),
    .ctl_raw       (ctl_raw),
    .full          (full),
    .almost_full   (almost_full),
    .rewind_valid  (rewind_valid),
    .rewind_pos    (rewind_pos),
    .epoch         (epoch),
    .alloc_valid   (alloc_valid),
    .alloc_pos     (alloc_pos),
    .next_pos      (next_pos),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_pos        (in_pos),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_try        (in_try),
    .in_epoch      (in_epoch),
    .window_base   (window_base),
    .ev_tx_framing (ev_tx_framing)
  );

  tx_checkpoint u_tx_checkpoint (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .ll_tx_ack           (ll_tx_ack),
    .ll_tx_retry         (ll_tx_retry),
    .alloc_valid         (alloc_valid),
    .alloc_pos           (alloc_pos),
    .next_pos            (next_pos),
    .full                (full),
    .almost_full         (almost_full),
    .rewind_valid        (rewind_valid),
    .rewind_pos          (rewind_pos),
    .epoch               (epoch),
    .marker_req          (marker_req),
    .marker_pos          (marker_pos),
    .ev_tx_retry         (ev_tx_retry),
    .ev_tx_ack_underflow (ev_tx_ack_underflow)
  );

  // match engine
  tx_hash #(
    .POSITIONS (POSITIONS)
  ) u_tx_hash (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .scan_en              (scan_en),
    .in_valid             (in_valid),
    .in_data              (in_data),
    .in_pos               (in_pos),
    .in_first             (in_first),
    .in_last              (in_last),
    .in_try               (in_try),
    .in_epoch             (in_epoch),
    .window_base          (window_base),
    .history_write_enable (history_write_enable),
    .history_write_row    (history_write_row),
    .history_write_data   (history_write_data),
    .hash_valid           (hash_valid),
    .hash_data            (hash_data),
    .hash_pos             (hash_pos),
    .hash_first           (hash_first),
    .hash_last            (hash_last),
    .hash_try             (hash_try),
    .hash_epoch           (hash_epoch),
    .hash_contiguous      (hash_contiguous),
    .hash_window_base     (hash_window_base),
    .hash_probe           (hash_probe),
    .hash_insert          (hash_insert),
    .hash_bank            (hash_bank),
    .hash_row             (hash_row),
    .hash_half            (hash_half),
    .hash_check           (hash_check),
    .hash_clear           (hash_clear),
    .hash_clear_row       (hash_clear_row)
  );

  tx_probe #(
    .POSITIONS (POSITIONS)
  ) u_tx_probe (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .hash_valid         (hash_valid),
    .hash_data          (hash_data),
    .hash_pos           (hash_pos),
    .hash_first         (hash_first),
    .hash_last          (hash_last),
    .hash_try           (hash_try),
    .hash_epoch         (hash_epoch),
    .hash_contiguous    (hash_contiguous),
    .hash_window_base   (hash_window_base),
    .hash_probe         (hash_probe),
    .hash_insert        (hash_insert),
    .hash_bank          (hash_bank),
    .hash_row           (hash_row),
    .hash_half          (hash_half),
    .hash_check         (hash_check),
    .hash_clear         (hash_clear),
    .hash_clear_row     (hash_clear_row),
    .table_read_enable  (table_read_enable),
    .table_read_row     (table_read_row),
    .table_write_enable (table_write_enable),
    .table_write_row    (table_write_row),
    .table_write_half   (table_write_half),
    .table_write_entry  (table_write_entry),
    .table_write_clear  (table_write_clear),
    .probe_valid        (probe_valid),
    .probe_data         (probe_data),
    .probe_pos          (probe_pos),
    .probe_first        (probe_first),
    .probe_last         (probe_last),
    .probe_try          (probe_try),
    .probe_epoch        (probe_epoch),
    .probe_contiguous   (probe_contiguous),
    .probe_reach        (probe_reach),
    .probe_bank_valid   (probe_bank_valid),
    .probe_half         (probe_half),
    .probe_check        (probe_check),
    .probe_index        (probe_index),
    .probe_conflict     (probe_conflict),
    .probe_forward      (probe_forward),
    .probe_forward_pos  (probe_forward_pos)
  );

  cand_table u_cand_table (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .table_read_enable  (table_read_enable),
    .table_read_row     (table_read_row),
    .table_write_enable (table_write_enable),
    .table_write_row    (table_write_row),
    .table_write_half   (table_write_half),
    .table_write_entry  (table_write_entry),
    .table_write_clear  (table_write_clear),
    .probe_valid        (probe_valid),
    .probe_data         (probe_data),
    .probe_pos          (probe_pos),
    .probe_first        (probe_first),
    .probe_last         (probe_last),
    .probe_try          (probe_try),
    .probe_epoch        (probe_epoch),
    .probe_contiguous   (probe_contiguous),
    .probe_reach        (probe_reach),
    .probe_bank_valid   (probe_bank_valid),
    .probe_half         (probe_half),
    .probe_check        (probe_check),
    .probe_index        (probe_index),
    .probe_conflict     (probe_conflict),
    .probe_forward      (probe_forward),
    .probe_forward_pos  (probe_forward_pos),
    .table_valid        (table_valid),
    .table_data         (table_data),
    .table_pos          (table_pos),
    .table_first        (table_first),
    .table_last         (table_last),
    .table_try          (table_try),
    .table_epoch        (table_epoch),
    .table_contiguous   (table_contiguous),
    .table_reach        (table_reach),
    .table_hit          (table_hit),
    .table_source       (table_source),
    .table_index        (table_index),
    .table_earlier      (table_earlier)
  );

  tx_candidate u_tx_candidate (
    .clk                    (core_clk),
    .rst_n                  (core_rst_sync_n),
    .scan_en                (scan_en),
    .table_valid            (table_valid),
    .table_data             (table_data),
    .table_pos              (table_pos),
    .table_first            (table_first),
    .table_last             (table_last),
    .table_try              (table_try),
    .table_epoch            (table_epoch),
    .table_contiguous       (table_contiguous),
    .table_reach            (table_reach),
    .table_hit              (table_hit),
    .table_source           (table_source),
    .table_index            (table_index),
    .table_earlier          (table_earlier),
    .verify_continue_valid  (verify_continue_valid),
    .verify_continue_dist   (verify_continue_dist),
    .verify_continue_broken (verify_continue_broken),
    .history_read_enable    (history_read_enable),
    .history_even_row       (history_even_row),
    .history_odd_row        (history_odd_row),
    .pick_valid             (pick_valid),
    .pick_data              (pick_data),
    .pick_pos               (pick_pos),
    .pick_first             (pick_first),
    .pick_last              (pick_last),
    .pick_try               (pick_try),
    .pick_epoch             (pick_epoch),
    .pick_reach             (pick_reach),
    .pick_slot_valid        (pick_slot_valid),
    .pick_dist              (pick_dist),
    .pick_shift             (pick_shift),
    .pick_upper             (pick_upper),
    .pick_first_odd         (pick_first_odd),
    .pick_continue          (pick_continue)
  );

  tx_history #(
    .POSITIONS (POSITIONS)
  ) u_tx_history (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .scan_en              (scan_en),
    .history_write_enable (history_write_enable),
    .history_write_row    (history_write_row),
    .history_write_data   (history_write_data),
    .history_read_enable  (history_read_enable),
    .history_even_row     (history_even_row),
    .history_odd_row      (history_odd_row),
    .pick_valid           (pick_valid),
    .pick_data            (pick_data),
    .pick_pos             (pick_pos),
    .pick_first           (pick_first),
    .pick_last            (pick_last),
    .pick_try             (pick_try),
    .pick_epoch           (pick_epoch),
    .pick_reach           (pick_reach),
    .pick_slot_valid      (pick_slot_valid),
    .pick_dist            (pick_dist),
    .pick_shift           (pick_shift),
    .pick_upper           (pick_upper),
    .pick_first_odd       (pick_first_odd),
    .pick_continue        (pick_continue),
    .read_even            (read_even),
    .read_odd             (read_odd),
    .read_conflict        (read_conflict),
    .read_valid           (read_valid),
    .read_data            (read_data),
    .read_pos             (read_pos),
    .read_first           (read_first),
    .read_last            (read_last),
    .read_try             (read_try),
    .read_epoch           (read_epoch),
    .read_continue        (read_continue),
    .read_slot_valid      (read_slot_valid),
    .read_dist            (read_dist),
    .read_shift           (read_shift),
    .read_legal           (read_legal),
    .read_upper_word      (read_upper_word),
    .read_word_cover      (read_word_cover),
    .read_word_odd        (read_word_odd)
  );

  tx_verify #(
    .POSITIONS (POSITIONS)
  ) u_tx_verify (
    .clk                    (core_clk),
    .rst_n                  (core_rst_sync_n),
    .scan_en                (scan_en),
    .read_even              (read_even),
    .read_odd               (read_odd),
    .read_conflict          (read_conflict),
    .read_valid             (read_valid),
    .read_data              (read_data),
    .read_pos               (read_pos),
    .read_first             (read_first),
    .read_last              (read_last),
    .read_try               (read_try),
    .read_epoch             (read_epoch),
    .read_continue          (read_continue),
    .read_slot_valid        (read_slot_valid),
    .read_dist              (read_dist),
    .read_shift             (read_shift),
    .read_legal             (read_legal),
    .read_upper_word        (read_upper_word),
    .read_word_cover        (read_word_cover),
    .read_word_odd          (read_word_odd),
    .ver_valid              (ver_valid),
    .ver_data               (ver_data),
    .ver_pos                (ver_pos),
    .ver_first              (ver_first),
    .ver_last               (ver_last),
    .ver_try                (ver_try),
    .ver_epoch              (ver_epoch),
    .ver_cand_valid         (ver_cand_valid),
    .ver_cand_dist          (ver_cand_dist),
    .ver_cand_match         (ver_cand_match),
    .verify_continue_valid  (verify_continue_valid),
    .verify_continue_dist   (verify_continue_dist),
    .verify_continue_broken (verify_continue_broken)
  );

  // packer and lanes
  tx_packer u_tx_packer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .ll_tx_retry    (ll_tx_retry),
    .epoch          (epoch),
    .ver_valid      (ver_valid),
    .ver_data       (ver_data),
    .ver_pos        (ver_pos),
    .ver_first      (ver_first),
    .ver_last       (ver_last),
    .ver_try        (ver_try),
    .ver_epoch      (ver_epoch),
    .ver_cand_valid (ver_cand_valid),
    .ver_cand_dist  (ver_cand_dist),
    .ver_cand_match (ver_cand_match),
    .pk_valid       (pk_valid),
    .pk_compressed  (pk_compressed),
    .pk_beats       (pk_beats),
    .pk_data        (pk_data),
    .pk_epoch       (pk_epoch)
  );

  tx_lanes u_tx_lanes (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .ll_tx_retry      (ll_tx_retry),
    .epoch            (epoch),
    .pk_valid         (pk_valid),
    .pk_compressed    (pk_compressed),
    .pk_beats         (pk_beats),
    .pk_data          (pk_data),
    .pk_epoch         (pk_epoch),
    .marker_req       (marker_req),
    .marker_pos       (marker_pos),
    .phy_tx0_data     (phy_tx0_data),
    .phy_tx0_valid    (phy_tx0_valid),
    .phy_tx0_start    (phy_tx0_start),
    .phy_tx1_data     (phy_tx1_data),
    .phy_tx1_valid    (phy_tx1_valid),
    .phy_tx1_start    (phy_tx1_start),
    .tx_fclk0         (tx_fclk0),
    .tx_fclk1         (tx_fclk1),
    .ev_tx_flit       (ev_tx_flit),
    .ev_tx_compressed (ev_tx_compressed)
  );

  // receive capture
  rx_capture u_rx_capture0 (
    .clk       (rx_fclk0),
    .rst_n     (rx0_rst_sync_n),
    .phy_data  (phy_rx0_data),
    .phy_valid (phy_rx0_valid),
    .phy_start (phy_rx0_start),
    .cap_data  (cap0_data),
    .cap_valid (cap0_valid),
    .cap_start (cap0_start)
  );

  rx_capture u_rx_capture1 (
    .clk       (rx_fclk1),
    .rst_n     (rx1_rst_sync_n),
    .phy_data  (phy_rx1_data),
    .phy_valid (phy_rx1_valid),
    .phy_start (phy_rx1_start),
    .cap_data  (cap1_data),
    .cap_valid (cap1_valid),
    .cap_start (cap1_start)
  );

  // receive FIFOs
  rx_fifo u_rx_fifo0 (
    .rx_clk          (rx_fclk0),
    .rx_rst_n        (rx0_rst_sync_n),
    .scan_en         (scan_en),
    .cap_data        (cap0_data),
    .cap_valid       (cap0_valid),
    .cap_start       (cap0_start),
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .rx_rst_n_core   (rx0_rst_n_core),
    .peer_rst_n_core (rx1_rst_n_core),
    .rd_pop          (fifo0_pop),
    .rd_avail        (fifo0_avail),
    .rd_data         (fifo0_data),
    .rd_valid        (fifo0_valid),
    .rd_start        (fifo0_start),
    .ev_overflow     (ev_rx_overflow0)
  );

  rx_fifo u_rx_fifo1 (
    .rx_clk          (rx_fclk1),
    .rx_rst_n        (rx1_rst_sync_n),
    .scan_en         (scan_en),
    .cap_data        (cap1_data),
    .cap_valid       (cap1_valid),
    .cap_start       (cap1_start),
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .rx_rst_n_core   (rx1_rst_n_core),
    .peer_rst_n_core (rx0_rst_n_core),
    .rd_pop          (fifo1_pop),
    .rd_avail        (fifo1_avail),
    .rd_data         (fifo1_data),
    .rd_valid        (fifo1_valid),
    .rd_start        (fifo1_start),
    .ev_overflow     (ev_rx_overflow1)
  );

  // lane merge, parser and copy engine
  rx_merge u_rx_merge (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .rx0_rst_n_core (rx0_rst_n_core),
    .rx1_rst_n_core (rx1_rst_n_core),
    .fifo0_avail    (fifo0_avail),
    .fifo0_data     (fifo0_data),
    .fifo0_valid    (fifo0_valid),
    .fifo0_start    (fifo0_start),
    .fifo0_overflow (ev_rx_overflow0),
    .fifo0_pop      (fifo0_pop),
    .fifo1_avail    (fifo1_avail),
    .fifo1_data     (fifo1_data),
    .fifo1_valid    (fifo1_valid),
    .fifo1_start    (fifo1_start),
    .fifo1_overflow (ev_rx_overflow1),
    .fifo1_pop      (fifo1_pop),
    .lk_valid       (lk_valid),
    .lk_kind        (lk_kind),
    .lk_data        (lk_data),
    .lk_cut         (lk_cut),
    .lk_ready       (lk_ready),
    .ev_rx_align    (ev_rx_align)
  );

  rx_parser u_rx_parser (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .lk_valid        (lk_valid),
    .lk_kind         (lk_kind),
    .lk_data         (lk_data),
    .lk_cut          (lk_cut),
    .lk_ready        (lk_ready),
    .pr_valid        (pr_valid),
    .pr_first        (pr_first),
    .pr_last         (pr_last),
    .pr_error        (pr_error),
    .pr_cut          (pr_cut),
    .pr_cut_started  (pr_cut_started),
    .pr_beat         (pr_beat),
    .pr_window       (pr_window),
    .pr_skip         (pr_skip),
    .pr_copy         (pr_copy),
    .pr_copy_first   (pr_copy_first),
    .pr_copy_more    (pr_copy_more),
    .pr_distance     (pr_distance),
    .ev_rx_marker    (ev_rx_marker),
    .ev_rx_malformed (ev_rx_malformed)
  );

  rx_copy u_rx_copy (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .pr_valid       (pr_valid),
    .pr_first       (pr_first),
    .pr_last        (pr_last),
    .pr_error       (pr_error),
    .pr_cut         (pr_cut),
    .pr_cut_started (pr_cut_started),
    .pr_beat        (pr_beat),
    .pr_window      (pr_window),
    .pr_skip        (pr_skip),
    .pr_copy        (pr_copy),
    .pr_copy_first  (pr_copy_first),
    .pr_copy_more   (pr_copy_more),
    .pr_distance    (pr_distance),
    .hist_rd_en     (hist_rd_en),
    .hist_rd_addr   (hist_rd_addr),
    .hist_rd_data   (hist_rd_data),
    .cp_valid       (cp_valid),
    .cp_first       (cp_first),
    .cp_last        (cp_last),
    .cp_cut         (cp_cut),
    .cp_cut_started (cp_cut_started),
    .cp_beat        (cp_beat),
    .cp_data        (cp_data)
  );

  rx_history u_rx_history (
    .clk     (core_clk),
    .rd_en   (hist_rd_en),
    .rd_addr (hist_rd_addr),
    .rd_data (hist_rd_data),
    .wr_en   (hist_wr_en),
    .wr_addr (hist_wr_addr),
    .wr_data (hist_wr_data)
  );

  // output buffer
  rx_egress u_rx_egress (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .cp_valid       (cp_valid),
    .cp_first       (cp_first),
    .cp_last        (cp_last),
    .cp_cut         (cp_cut),
    .cp_cut_started (cp_cut_started),
    .cp_beat        (cp_beat),
    .cp_data        (cp_data),
    .hist_wr_en     (hist_wr_en),
    .hist_wr_addr   (hist_wr_addr),
    .hist_wr_data   (hist_wr_data),
    .pl_rx_valid    (pl_rx_valid),
    .pl_rx_ready    (pl_rx_ready),
    .pl_rx_data     (pl_rx_data),
    .pl_rx_first    (pl_rx_first),
    .pl_rx_last     (pl_rx_last),
    .ev_rx_flit     (ev_rx_flit),
    .ev_rx_dropped  (ev_rx_dropped),
    .ev_rx_egress   (ev_rx_egress)
  );

  // register ring
  ring_node u_ring_node (
    .clk             (ring_clk),
    .rst_n           (ring_rst_sync_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .control_req     (control_req),
    .control_value   (control_value),
    .error_clear     (error_clear),
    .control_ack     (control_ack),
    .status_req      (status_req),
    .status_error    (status_error),
    .status_counters (status_counters),
    .status_ack      (status_ack)
  );

  core_regs u_core_regs (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .ev_tx_flit          (ev_tx_flit),
    .ev_tx_compressed    (ev_tx_compressed),
    .ev_tx_retry         (ev_tx_retry),
    .ev_tx_framing       (ev_tx_framing),
    .ev_tx_ack_underflow (ev_tx_ack_underflow),
    .ev_rx_flit          (ev_rx_flit),
    .ev_rx_dropped       (ev_rx_dropped),
    .ev_rx_marker        (ev_rx_marker),
    .ev_rx_malformed     (ev_rx_malformed),
    .ev_rx_overflow0     (ev_rx_overflow0),
    .ev_rx_overflow1     (ev_rx_overflow1),
    .ev_rx_align         (ev_rx_align),
    .ev_rx_egress        (ev_rx_egress),
    .ctl_compress        (ctl_compress),
    .ctl_raw             (ctl_raw),
    .control_req         (control_req),
    .control_value       (control_value),
    .error_clear         (error_clear),
    .control_ack         (control_ack),
    .status_req          (status_req),
    .status_error        (status_error),
    .status_counters     (status_counters),
    .status_ack          (status_ack)
  );

  // Scan chains are stitched in the layout, which replaces this tie.
  assign scan_out = '0;

endmodule
