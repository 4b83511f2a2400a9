// Core registers
module core_regs (
  input  logic        clk,
  input  logic        rst_n,

  // transmit events
  input  logic        ev_tx_flit,
  input  logic        ev_tx_compressed,
  input  logic        ev_tx_retry,
  input  logic        ev_tx_framing,
  input  logic        ev_tx_ack_underflow,

  // receive events
  input  logic        ev_rx_flit,
  input  logic        ev_rx_dropped,
  input  logic        ev_rx_marker,
  input  logic        ev_rx_malformed,
  input  logic        ev_rx_overflow0,
  input  logic        ev_rx_overflow1,
  input  logic        ev_rx_align,
  input  logic        ev_rx_egress,

  // control levels
  output logic        ctl_compress,
  output logic        ctl_raw,

  // control from the ring node
  input  logic        control_req,
  input  logic [1:0]  control_value,
  input  logic [6:0]  error_clear,
  output logic        control_ack,

  // status to the ring node
  output logic        status_req,
  output logic [6:0]  status_error,
  output logic [95:0] status_counters,
  input  logic        status_ack
);

  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0] count_event;
  logic [6:0]          error_event;
  logic [15:0]         counter [COUNTERS];
  logic [6:0]          error_flags;
  logic [1:0]          control;

  logic [4:0]          settle_count;
  logic                settled;
  logic                control_req_sync;
  logic                control_take;
  logic                status_ack_sync;
  logic                status_launch;

  // register the event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_event <= '0;
      error_event <= '0;
    end else begin
      count_event <= {ev_rx_marker, ev_rx_dropped, ev_rx_flit, ev_tx_retry, ev_tx_compressed, ev_tx_flit};
      error_event <= {ev_rx_egress, ev_rx_align, ev_rx_overflow1, ev_rx_overflow0, ev_rx_malformed, ev_tx_ack_underflow, ev_tx_framing};
    end
  end

  // event counters
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[k] <= 16'd0;
      end else if (count_event[k]) begin
        counter[k] <= counter[k] + 16'd1;
      end
    end
  end

  // Hold both handshakes for 31 cycles after reset. A request that the
  // reset cut short may still be taken by the ring node during that time,
  // and the next snapshot must not overwrite it before then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 5'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  assign settled = &settle_count;

  // take CONTROL and clears from the ring node
  synchronizer #(
    .WIDTH (1)
  ) u_control_req_sync (
    .clk (clk),
    .d   (control_req),
    .q   (control_req_sync)
  );

  assign control_take = rst_n && settled && control_req_sync != control_ack;

  // Acknowledge follows the request while held as well, so the ring node
  // keeps sending and the next request carries its latest value.
  always_ff @(posedge clk) begin
    control_ack <= control_req_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= 2'b01;
    end else if (control_take) begin
      control <= control_value;
    end
  end

  assign ctl_compress = control[0];
  assign ctl_raw = control[1];

  // sticky flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= 7'd0;
    end else if (control_take) begin
      error_flags <= (error_flags & ~error_clear) | error_event;
    end else begin
      error_flags <= error_flags | error_event;
    end
  end

  // send status snapshots to the ring node
  synchronizer #(
    .WIDTH (1)
  ) u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  assign status_launch = rst_n && settled && status_ack_sync == status_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_req <= 1'b0;
    end else if (status_launch) begin
      status_req <= !status_req;
    end
  end

  // The snapshot has no reset, for the same reason as the hold above.
  always_ff @(posedge clk) begin
    if (status_launch) begin
      status_error <= error_flags;
      status_counters <= {counter[5], counter[4], counter[3], counter[2], counter[1], counter[0]};
    end
  end

endmodule
