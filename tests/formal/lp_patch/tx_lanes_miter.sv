// Transmit lanes miter
module tx_lanes_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ll_tx_retry,
  input  logic [1:0]   epoch,
  input  logic         pk_valid,
  input  logic         pk_compressed,
  input  logic [1:0]   pk_beats,
  input  logic [511:0] pk_data,
  input  logic [1:0]   pk_epoch,
  input  logic         marker_req,
  input  logic [15:0]  marker_pos
);

  typedef struct packed {
    logic [63:0] phy_tx0_data;
    logic        phy_tx0_valid;
    logic        phy_tx0_start;
    logic [63:0] phy_tx1_data;
    logic        phy_tx1_valid;
    logic        phy_tx1_start;
    logic        tx_fclk0;
    logic        tx_fclk1;
    logic        ev_tx_flit;
    logic        ev_tx_compressed;
  } lanes_t;

  lanes_t base_out;
  lanes_t patched_out;
  logic   same_registers;
  logic   same_beats;
  logic   first = 1'b1;

  tx_lanes_base base (
    .phy_tx0_data     (base_out.phy_tx0_data),
    .phy_tx0_valid    (base_out.phy_tx0_valid),
    .phy_tx0_start    (base_out.phy_tx0_start),
    .phy_tx1_data     (base_out.phy_tx1_data),
    .phy_tx1_valid    (base_out.phy_tx1_valid),
    .phy_tx1_start    (base_out.phy_tx1_start),
    .tx_fclk0         (base_out.tx_fclk0),
    .tx_fclk1         (base_out.tx_fclk1),
    .ev_tx_flit       (base_out.ev_tx_flit),
    .ev_tx_compressed (base_out.ev_tx_compressed),
    .*
  );

  tx_lanes_patched patched (
    .scan_en          (1'b0),
    .phy_tx0_data     (patched_out.phy_tx0_data),
    .phy_tx0_valid    (patched_out.phy_tx0_valid),
    .phy_tx0_start    (patched_out.phy_tx0_start),
    .phy_tx1_data     (patched_out.phy_tx1_data),
    .phy_tx1_valid    (patched_out.phy_tx1_valid),
    .phy_tx1_start    (patched_out.phy_tx1_start),
    .tx_fclk0         (patched_out.tx_fclk0),
    .tx_fclk1         (patched_out.tx_fclk1),
    .ev_tx_flit       (patched_out.ev_tx_flit),
    .ev_tx_compressed (patched_out.ev_tx_compressed),
    .*
  );

  // pair every register but later_beats
  assign same_registers = patched.remaining == base.remaining
                       && patched.marker_pending == base.marker_pending
                       && patched.marker_hold == base.marker_hold
                       && patched_out == base_out;

  assign same_beats = patched.later_beats == base.later_beats;

  // start both copies from one power-up state
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (same_registers && same_beats);
    end
  end

  // The patched copy keeps later_beats between flits, so the two copies
  // need to agree on it only while a flit is being sent.
  always_comb begin
    assert (patched_out == base_out);
`ifndef OUTPUTS_ONLY
    assert (same_registers);
    assert (!base.sending || same_beats);
`endif
  end

endmodule
