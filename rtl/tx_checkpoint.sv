// Transmit checkpoint table
module tx_checkpoint (
  input  logic        clk,
  input  logic        rst_n,

  // link layer
  input  logic        ll_tx_ack,
  input  logic        ll_tx_retry,

  // ingress
  input  logic        alloc_valid,
  input  logic [15:0] alloc_pos,
  input  logic [15:0] next_pos,
  output logic        full,
  output logic        almost_full,
  output logic        rewind_valid,
  output logic [15:0] rewind_pos,
  output logic [1:0]  epoch,

  // lanes
  output logic        marker_req,
  output logic [15:0] marker_pos,

  // events
  output logic        ev_tx_retry,
  output logic        ev_tx_ack_underflow
);

  localparam int DEPTH = 64;

  // Every flit position is a multiple of 64, so an entry keeps bits 15:6 only.
  logic [9:0] entry [DEPTH];
  logic [5:0] head;
  logic [5:0] tail;
  logic [6:0] count;
  logic [9:0] rewind_flit;

  logic [6:0] total;
  logic       pop;
  logic       underflow;
  logic [5:0] tail_next;
  logic [9:0] first_flit;
  logic [9:0] second_flit;

  // The allocation of the previous cycle's first beat is older than this
  // cycle's acknowledge, so it counts before the pop.
  assign total = count + 7'(alloc_valid);
  assign pop = ll_tx_ack & (total != 7'd0);
  assign underflow = ll_tx_ack & (total == 7'd0);
  assign tail_next = tail + 6'(alloc_valid);

  // count outstanding flits, the allocation in flight included
  assign full = total[6];
  assign almost_full = total >= 7'd63;

  // Take the oldest outstanding flit without and with this cycle's pop.
  // Entries are allocated to consecutive flits and a retry empties the
  // table, so the entry behind the head always holds the head plus one flit.
  // That spares a second read port on the path from ll_tx_ack.
  always_comb begin
    if (count != 7'd0) begin
      first_flit = entry[head];
    end else if (alloc_valid) begin
      first_flit = alloc_pos[15:6];
    end else begin
      first_flit = next_pos[15:6];
    end

    if (count >= 7'd2) begin
      second_flit = entry[head] + 10'd1;
    end else if ((count == 7'd1) && alloc_valid) begin
      second_flit = alloc_pos[15:6];
    end else begin
      second_flit = next_pos[15:6];
    end
  end

  // write the allocation at the tail
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      entry[tail] <= alloc_pos[15:6];
    end
  end

  // move the pointers, take retries and raise events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      epoch <= '0;
      rewind_valid <= 1'b0;
      rewind_flit <= '0;
      ev_tx_ack_underflow <= 1'b0;
    end else begin
      rewind_valid <= ll_tx_retry;
      ev_tx_ack_underflow <= underflow;
      if (ll_tx_retry) begin
        rewind_flit <= pop ? second_flit : first_flit;
        epoch <= epoch + 2'd1;
        head <= tail_next;
        tail <= tail_next;
        count <= '0;
      end else begin
        head <= head + 6'(pop);
        tail <= tail_next;
        count <= total - 7'(pop);
      end
    end
  end

  assign rewind_pos = {rewind_flit, 6'd0};
  assign marker_req = rewind_valid;
  assign marker_pos = {rewind_flit, 6'd0};
  assign ev_tx_retry = rewind_valid;

  // check the consecutive entries that the rewind relies on
  property consecutive_entries;
    @(posedge clk) disable iff (!rst_n) (count >= 7'd2) |-> (entry[head + 6'd1] == entry[head] + 10'd1);
  endproperty
  assert property (consecutive_entries);

endmodule
