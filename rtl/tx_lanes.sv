// Transmit lane registers
module tx_lanes (
  input  logic         clk,
  input  logic         rst_n,

  // retry and current epoch
  input  logic         ll_tx_retry,
  input  logic [1:0]   epoch,

  // flit records from the packer
  input  logic         pk_valid,
  input  logic         pk_compressed,
  input  logic [1:0]   pk_beats,
  input  logic [511:0] pk_data,
  input  logic [1:0]   pk_epoch,

  // rewind marker from the checkpoint
  input  logic         marker_req,
  input  logic [15:0]  marker_pos,

  // lane groups
  output logic [63:0]  phy_tx0_data,
  output logic         phy_tx0_valid,
  output logic         phy_tx0_start,
  output logic [63:0]  phy_tx1_data,
  output logic         phy_tx1_valid,
  output logic         phy_tx1_start,
  output logic         tx_fclk0,
  output logic         tx_fclk1,

  // events
  output logic         ev_tx_flit,
  output logic         ev_tx_compressed
);

  logic [1:0]   remaining;
  logic [383:0] later_beats;
  logic         marker_pending;
  logic [15:0]  marker_hold;

  logic         record;
  logic         sending;
  logic         marker_due;
  logic         start_free;
  logic         marker_free;
  logic         start_flit;
  logic         send_marker;
  logic [15:0]  marker_now;
  logic [127:0] held_data;
  logic [127:0] new_data;
  logic [127:0] beat_data;

  // Each record starts in the cycle it arrives. Records leave the packer at
  // least four cycles apart, a flit takes at most four beats, and after a
  // retry the marker goes out long before the first record of the replay.
  assign record = pk_valid & (pk_epoch == epoch);
  assign sending = remaining != 2'd0;
  assign marker_due = marker_pending | marker_req;
  assign marker_now = marker_req ? marker_pos : marker_hold;

  assign marker_free = ~sending & marker_due;
  assign start_free = ~sending & ~marker_due & record;

  // A retry stops any start in its own cycle, while a flit already on the
  // link is finished. The retry arrives late, so it only masks the new beat
  // at the last gate before the lane registers.
  assign send_marker = marker_free & ~ll_tx_retry;
  assign start_flit = start_free & ~ll_tx_retry;

  always_comb begin
    held_data = sending ? later_beats[127:0] : 128'd0;
    if (start_free) begin
      new_data = pk_data[127:0];
    end else if (marker_free) begin
      new_data = {48'd0, marker_now, 48'd0, marker_now};
    end else begin
      new_data = '0;
    end
    beat_data = held_data | (new_data & {128{~ll_tx_retry}});
  end

  // load the lane registers at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_tx0_data <= '0;
      phy_tx1_data <= '0;
      phy_tx0_valid <= 1'b0;
      phy_tx1_valid <= 1'b0;
      phy_tx0_start <= 1'b0;
      phy_tx1_start <= 1'b0;
      ev_tx_flit <= 1'b0;
      ev_tx_compressed <= 1'b0;
    end else begin
      phy_tx0_data <= beat_data[63:0];
      phy_tx1_data <= beat_data[127:64];
      phy_tx0_valid <= sending | start_flit;
      phy_tx1_valid <= sending | start_flit;
      phy_tx0_start <= (marker_free | (start_free & ~pk_compressed)) & ~ll_tx_retry;
      phy_tx1_start <= (marker_free | (start_free & pk_compressed)) & ~ll_tx_retry;
      ev_tx_flit <= start_flit;
      ev_tx_compressed <= start_flit & pk_compressed;
    end
  end

  // count the remaining beats and hold the pending marker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      marker_pending <= 1'b1;
      marker_hold <= '0;
    end else begin
      if (sending) begin
        remaining <= remaining - 2'd1;
      end else if (start_flit) begin
        remaining <= pk_beats;
      end

      if (send_marker) begin
        marker_pending <= 1'b0;
      end else if (marker_req) begin
        marker_pending <= 1'b1;
      end
      if (marker_req) begin
        marker_hold <= marker_pos;
      end
    end
  end

  // shift out the beats after the first
  always_ff @(posedge clk) begin
    later_beats <= sending ? {128'd0, later_beats[383:128]} : pk_data[511:128];
  end

  // check that a record always finds the lanes free
  property record_starts;
    @(posedge clk) disable iff (!rst_n) record |-> !sending && !marker_due;
  endproperty
  assert property (record_starts);

  // forward the clock, one inverter per lane group
  clock_inverter u_fclk0_inv (
    .clk   (clk),
    .clk_n (tx_fclk0)
  );

  clock_inverter u_fclk1_inv (
    .clk   (clk),
    .clk_n (tx_fclk1)
  );

endmodule
