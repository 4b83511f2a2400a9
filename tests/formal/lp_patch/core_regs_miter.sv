// Core registers miter
module core_regs_miter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ev_tx_flit,
  input  logic       ev_tx_compressed,
  input  logic       ev_tx_retry,
  input  logic       ev_tx_framing,
  input  logic       ev_tx_ack_underflow,
  input  logic       ev_rx_flit,
  input  logic       ev_rx_dropped,
  input  logic       ev_rx_marker,
  input  logic       ev_rx_malformed,
  input  logic       ev_rx_overflow0,
  input  logic       ev_rx_overflow1,
  input  logic       ev_rx_align,
  input  logic       ev_rx_egress,
  input  logic       control_req,
  input  logic [1:0] control_value,
  input  logic [6:0] error_clear,
  input  logic       status_ack
);

  typedef struct packed {
    logic        ctl_compress;
    logic        ctl_raw;
    logic        control_ack;
    logic        status_req;
    logic [6:0]  status_error;
    logic [95:0] status_counters;
  } regs_t;

  regs_t base_out;
  regs_t patched_out;
  logic  same_state;
  logic  first = 1'b1;

  core_regs_base base (
    .ctl_compress    (base_out.ctl_compress),
    .ctl_raw         (base_out.ctl_raw),
    .control_ack     (base_out.control_ack),
    .status_req      (base_out.status_req),
    .status_error    (base_out.status_error),
    .status_counters (base_out.status_counters),
    .*
  );

  core_regs_patched patched (
    .scan_en         (1'b0),
    .ctl_compress    (patched_out.ctl_compress),
    .ctl_raw         (patched_out.ctl_raw),
    .control_ack     (patched_out.control_ack),
    .status_req      (patched_out.status_req),
    .status_error    (patched_out.status_error),
    .status_counters (patched_out.status_counters),
    .*
  );

  // pair every register
  assign same_state = patched.count_event == base.count_event
                   && patched.error_event == base.error_event
                   && patched.counter == base.counter
                   && patched.settle_count == base.settle_count
                   && patched.u_control_req_sync.stage1 == base.u_control_req_sync.stage1
                   && patched.u_control_req_sync.stage2 == base.u_control_req_sync.stage2
                   && patched.control_ack == base.control_ack
                   && patched.control == base.control
                   && patched.error_flags == base.error_flags
                   && patched.u_status_ack_sync.stage1 == base.u_status_ack_sync.stage1
                   && patched.u_status_ack_sync.stage2 == base.u_status_ack_sync.stage2
                   && patched.status_req == base.status_req
                   && patched.status_error == base.status_error
                   && patched.status_counters == base.status_counters;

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
