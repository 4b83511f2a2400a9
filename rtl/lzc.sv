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
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .*
  );

  tx_checkpoint u_tx_checkpoint (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .*
  );

  // match engine
  tx_hash u_tx_hash (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .*
  );

  tx_probe u_tx_probe (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .*
  );

  cand_table u_cand_table (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .*
  );

  tx_candidate u_tx_candidate (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .*
  );

  tx_history u_tx_history (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .*
  );

  tx_verify u_tx_verify (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .*
  );

  // packer and lanes
  tx_packer u_tx_packer (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .*
  );

  tx_lanes u_tx_lanes (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .*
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
    .fifo0_overflow (ev_rx_overflow0),
    .fifo1_overflow (ev_rx_overflow1),
    .*
  );

  rx_parser u_rx_parser (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .*
  );

  rx_copy u_rx_copy (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .*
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

  rx_egress u_rx_egress (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .*
  );

  // register ring
  ring_node u_ring_node (
    .clk   (ring_clk),
    .rst_n (ring_rst_sync_n),
    .*
  );

  core_regs u_core_regs (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .*
  );

  // Scan chains are stitched in the layout, which replaces this tie.
  assign scan_out = '0;

endmodule
