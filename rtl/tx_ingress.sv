// Transmit ingress
module tx_ingress (
  input  logic         clk,
  input  logic         rst_n,

  // protocol layer
  input  logic         pl_tx_valid,
  output logic         pl_tx_ready,
  input  logic [127:0] pl_tx_data,
  input  logic         pl_tx_first,
  input  logic         pl_tx_last,

  // link layer
  input  logic         ll_tx_ack,
  input  logic         ll_tx_retry,

  // control levels
  input  logic         ctl_compress,
  input  logic         ctl_raw,

  // checkpoint
  input  logic         full,
  input  logic         almost_full,
  input  logic         rewind_valid,
  input  logic [15:0]  rewind_pos,
  input  logic [1:0]   epoch,
  output logic         alloc_valid,
  output logic [15:0]  alloc_pos,
  output logic [15:0]  next_pos,

  // match engine
  output logic         in_valid,
  output logic [127:0] in_data,
  output logic [15:0]  in_pos,
  output logic         in_first,
  output logic         in_last,
  output logic         in_try,
  output logic [1:0]   in_epoch,
  output logic [15:0]  window_base,

  // events
  output logic         ev_tx_framing
);

  localparam logic [15:0] REACH_BYTES = 16'd1968;

  logic        ready;
  logic [1:0]  count;
  logic        hunting;
  logic        discard;
  logic        discard_next;
  logic [15:0] pos;
  logic        try_flit;

  logic        accept;
  logic        idle;
  logic        start;
  logic        framed;
  logic        keep;
  logic        allocate;
  logic        misframed;
  logic        try_now;
  logic        ready_next;
  logic [1:0]  count_next;

  // The handshake is gated by the synchronized reset so that no beat is
  // taken in the cycle the reset arrives.
  assign pl_tx_ready = ready & rst_n;

  assign accept = pl_tx_valid & ready;
  assign idle = count == 2'd0;
  assign start = accept & idle & (pl_tx_first | ~hunting);
  assign framed = start | (accept & ~idle);
  assign keep = (start & ~discard_next) | (accept & ~idle & ~discard);
  assign allocate = start & ~discard_next;
  assign count_next = framed ? count + 2'd1 : count;
  assign try_now = ctl_compress & ~ctl_raw;

  // Flits are framed by the count alone once the first flit after reset has
  // been found, so a misplaced flag only raises the error.
  always_comb begin
    misframed = 1'b0;
    if (start) begin
      misframed = ~pl_tx_first | pl_tx_last;
    end else if (accept && !idle) begin
      if (count == 2'd3) begin
        misframed = pl_tx_first | ~pl_tx_last;
      end else begin
        misframed = pl_tx_first | pl_tx_last;
      end
    end
  end

  // Ready falls for one cycle after a retry, while the rewind point is
  // loaded, and while 64 flits are outstanding after this edge.
  assign ready_next = ~ll_tx_retry & ~(~ll_tx_ack & (full | (almost_full & allocate)));

  // give the position of the next flit to start
  always_comb begin
    if (rewind_valid) begin
      next_pos = rewind_pos;
    end else if (pos[5:4] == 2'd0) begin
      next_pos = pos;
    end else begin
      next_pos = {pos[15:6] + 10'd1, 6'd0};
    end
  end

  // track framing, discard and position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      count <= '0;
      hunting <= 1'b1;
      discard <= 1'b0;
      discard_next <= 1'b0;
      pos <= '0;
      window_base <= '0;
      try_flit <= 1'b0;
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_try <= 1'b0;
      in_epoch <= '0;
      alloc_valid <= 1'b0;
      ev_tx_framing <= 1'b0;
    end else begin
      ready <= ready_next;
      count <= count_next;
      if (start) begin
        hunting <= 1'b0;
        try_flit <= try_now;
      end

      // A retry discards the flit in progress, or the flit whose first beat
      // is offered but not taken, through its fourth beat.
      if (ll_tx_retry && (count_next != 2'd0)) begin
        discard <= 1'b1;
      end else if (start) begin
        discard <= discard_next;
      end
      if (ll_tx_retry && idle && pl_tx_valid && !ready && (pl_tx_first || !hunting)) begin
        discard_next <= 1'b1;
      end else if (start) begin
        discard_next <= 1'b0;
      end

      // Slide the window base behind the position once it trails by 123 beats, so that the
      // count of beats since the marker saturates and never wraps at 64 KB. The hash stage
      // pairs the new base with the position before it, which still sees the full 122 beats.
      if (rewind_valid) begin
        pos <= rewind_pos;
        window_base <= rewind_pos;
      end else if (keep) begin
        pos <= pos + 16'd16;
        if (16'(pos - window_base) >= REACH_BYTES) begin
          window_base <= window_base + 16'd16;
        end
      end

      in_valid <= keep;
      in_first <= idle;
      in_last <= count == 2'd3;
      in_try <= idle ? try_now : try_flit;
      in_epoch <= epoch;
      alloc_valid <= allocate & ~ll_tx_retry;
      ev_tx_framing <= misframed;
    end
  end

  // register the beat, guarded by in_valid and alloc_valid
  always_ff @(posedge clk) begin
    in_data <= pl_tx_data;
    in_pos <= pos;
    alloc_pos <= pos;
  end

endmodule
