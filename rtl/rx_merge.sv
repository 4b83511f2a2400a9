// Receive lane merge
module rx_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rx0_rst_n_core,
  input  logic         rx1_rst_n_core,
  input  logic         fifo0_avail,
  input  logic [63:0]  fifo0_data,
  input  logic         fifo0_valid,
  input  logic         fifo0_start,
  input  logic         fifo0_overflow,
  output logic         fifo0_pop,
  input  logic         fifo1_avail,
  input  logic [63:0]  fifo1_data,
  input  logic         fifo1_valid,
  input  logic         fifo1_start,
  input  logic         fifo1_overflow,
  output logic         fifo1_pop,
  output logic         lk_valid,
  output logic [1:0]   lk_kind,
  output logic [127:0] lk_data,
  output logic         lk_cut,
  input  logic         lk_ready,
  output logic         ev_rx_align
);

  localparam logic [1:0] KIND_LATER  = 2'd0;
  localparam logic [1:0] KIND_RAW    = 2'd1;
  localparam logic [1:0] KIND_PACKED = 2'd2;
  localparam logic [1:0] KIND_MARKER = 2'd3;

  logic       hunting;
  logic       marker0;
  logic       marker1;
  logic       paired;
  logic       room;
  logic       pair_marker;
  logic       pair_raw;
  logic       pair_packed;
  logic       pair_later;
  logic       aligned;
  logic       stop;
  logic       lane_reset;
  logic       lane_reset_seen;
  logic       cut_pending;
  logic       cut_now;
  logic       load;
  logic       misaligned;
  logic [1:0] kind;
  logic       data_clk;

  // classify the two heads
  assign marker0     = fifo0_start & ~fifo0_valid;
  assign marker1     = fifo1_start & ~fifo1_valid;
  assign paired      = fifo0_avail & fifo1_avail;
  assign room        = ~lk_valid | lk_ready;
  assign pair_marker = marker0 & marker1;
  assign pair_raw    = fifo0_valid & fifo0_start & fifo1_valid & ~fifo1_start;
  assign pair_packed = fifo0_valid & ~fifo0_start & fifo1_valid & fifo1_start;
  assign pair_later  = fifo0_valid & ~fifo0_start & fifo1_valid & ~fifo1_start;
  assign aligned     = pair_marker | pair_raw | pair_packed | pair_later;

  always_comb begin
    if (pair_marker) begin
      kind = KIND_MARKER;
    end else if (pair_raw) begin
      kind = KIND_RAW;
    end else if (pair_packed) begin
      kind = KIND_PACKED;
    end else begin
      kind = KIND_LATER;
    end
  end

  // A lane group reset or an overflow stops the reads and restarts the search for a marker.
  assign lane_reset = ~rx0_rst_n_core | ~rx1_rst_n_core;
  assign stop       = lane_reset | fifo0_overflow | fifo1_overflow;

  // The cut goes to the parser behind the beats already read, so a flit read whole before the
  // fault is still decoded whole.
  assign cut_now = rst_n & cut_pending & room;

  // pop and load
  always_comb begin
    fifo0_pop  = 1'b0;
    fifo1_pop  = 1'b0;
    load       = 1'b0;
    misaligned = 1'b0;
    if (rst_n && !stop && !cut_pending) begin
      if (hunting) begin
        // Each lane group drops entries until its own half of a marker is at the head.
        fifo0_pop = fifo0_avail & ~marker0;
        fifo1_pop = fifo1_avail & ~marker1;
        if (paired && pair_marker && room) begin
          fifo0_pop = 1'b1;
          fifo1_pop = 1'b1;
          load      = 1'b1;
        end
      end else if (paired && room) begin
        if (aligned) begin
          fifo0_pop = 1'b1;
          fifo1_pop = 1'b1;
          load      = 1'b1;
        end else begin
          // Marker halves stay at the head, so the search can pair them at once.
          misaligned = 1'b1;
          fifo0_pop  = ~marker0;
          fifo1_pop  = ~marker1;
        end
      end
    end
  end

  // track state and output beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hunting         <= 1'b1;
      lane_reset_seen <= 1'b0;
      cut_pending     <= 1'b0;
      lk_valid        <= 1'b0;
      lk_cut          <= 1'b0;
      ev_rx_align     <= 1'b0;
    end else begin
      lane_reset_seen <= lane_reset;
      ev_rx_align     <= misaligned;
      if (stop || misaligned) begin
        hunting <= 1'b1;
      end else if (load) begin
        hunting <= 1'b0;
      end
      if ((lane_reset && !lane_reset_seen) || fifo0_overflow || fifo1_overflow || misaligned) begin
        cut_pending <= 1'b1;
      end else if (cut_now) begin
        cut_pending <= 1'b0;
      end
      if (cut_now || load) begin
        lk_valid <= 1'b1;
        lk_cut   <= cut_now;
      end else if (lk_ready) begin
        lk_valid <= 1'b0;
      end
    end
  end

  // join the halves
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    lk_kind <= kind;
    lk_data <= {fifo1_data, fifo0_data};
  end

endmodule
