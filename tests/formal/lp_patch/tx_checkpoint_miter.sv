// Transmit checkpoint miter
module tx_checkpoint_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ll_tx_ack,
  input  logic        ll_tx_retry,
  input  logic        alloc_valid,
  input  logic [15:0] alloc_pos,
  input  logic [15:0] next_pos
);

  typedef struct packed {
    logic        full;
    logic        almost_full;
    logic        rewind_valid;
    logic [15:0] rewind_pos;
    logic [1:0]  epoch;
    logic        marker_req;
    logic [15:0] marker_pos;
    logic        ev_tx_retry;
    logic        ev_tx_ack_underflow;
  } checkpoint_t;

  checkpoint_t base_out;
  checkpoint_t patched_out;
  logic        same_state;
  logic        first = 1'b1;

  tx_checkpoint_base base (
    .full                (base_out.full),
    .almost_full         (base_out.almost_full),
    .rewind_valid        (base_out.rewind_valid),
    .rewind_pos          (base_out.rewind_pos),
    .epoch               (base_out.epoch),
    .marker_req          (base_out.marker_req),
    .marker_pos          (base_out.marker_pos),
    .ev_tx_retry         (base_out.ev_tx_retry),
    .ev_tx_ack_underflow (base_out.ev_tx_ack_underflow),
    .*
  );

  tx_checkpoint_patched patched (
    .scan_en             (1'b0),
    .full                (patched_out.full),
    .almost_full         (patched_out.almost_full),
    .rewind_valid        (patched_out.rewind_valid),
    .rewind_pos          (patched_out.rewind_pos),
    .epoch               (patched_out.epoch),
    .marker_req          (patched_out.marker_req),
    .marker_pos          (patched_out.marker_pos),
    .ev_tx_retry         (patched_out.ev_tx_retry),
    .ev_tx_ack_underflow (patched_out.ev_tx_ack_underflow),
    .*
  );

  // pair every register
  assign same_state = patched.entry == base.entry
                   && patched.head == base.head
                   && patched.tail == base.tail
                   && patched.count == base.count
                   && patched.epoch == base.epoch
                   && patched.rewind_valid == base.rewind_valid
                   && patched.rewind_flit == base.rewind_flit
                   && patched.ev_tx_ack_underflow == base.ev_tx_ack_underflow;

  // start both copies from one power-up state
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (same_state);
    end
  end

  // compare the outputs and the registers
  always_comb begin
    assert (patched_out == base_out);
`ifndef OUTPUTS_ONLY
    assert (same_state);
`endif
  end

endmodule
