// Receive lane group FIFO
module rx_fifo (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        scan_en,
  input  logic [63:0] cap_data,
  input  logic        cap_valid,
  input  logic        cap_start,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_rst_n_core,
  input  logic        peer_rst_n_core,
  input  logic        rd_pop,
  output logic        rd_avail,
  output logic [63:0] rd_data,
  output logic        rd_valid,
  output logic        rd_start,
  output logic        ev_overflow
);

  localparam int DEPTH = 8;

  logic [65:0] entry [DEPTH];
  logic        beat;
  logic        write;
  logic        full;
  logic [3:0]  write_bin;
  logic [3:0]  write_next;
  logic [3:0]  write_gray;
  logic [3:0]  write_gray_core;
  logic [3:0]  read_bin;
  logic [3:0]  read_next;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_rx;
  logic        advance;
  logic        drain;
  logic        overflow_toggle;
  logic        overflow_core;
  logic        overflow_seen;

  // compare with the synchronized read pointer
  assign beat       = cap_valid | cap_start;
  assign full       = write_gray == {~read_gray_rx[3:2], read_gray_rx[1:0]};
  assign write      = beat & ~full;
  assign write_next = write_bin + 4'd1;

  // advance the write pointer, or toggle for a lost beat
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      write_bin       <= '0;
      write_gray      <= '0;
      overflow_toggle <= 1'b0;
    end else begin
      if (write) begin
        write_bin  <= write_next;
        write_gray <= write_next ^ (write_next >> 1);
      end
      if (beat && full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // store entries on gated clocks
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [65:0] stored;

    clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (write && (write_bin[2:0] == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {cap_start, cap_valid, cap_data};
    end

    assign entry[e] = stored;
  end

  // pass the pointers across
  synchronizer #(.WIDTH(4)) u_write_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  synchronizer #(.WIDTH(4)) u_read_sync (
    .clk (rx_clk),
    .d   (read_gray),
    .q   (read_gray_rx)
  );

  // offer the head entry
  assign rd_avail = read_gray != write_gray_core;
  assign {rd_start, rd_valid, rd_data} = entry[read_bin[2:0]];

  // Empty the FIFO one entry a cycle, so that the read pointer stays a Gray count that the
  // write side can follow. The lane group's own reset returns the pointer to zero instead,
  // because its write side is held in reset too.
  assign drain     = ~rst_n | ~peer_rst_n_core;
  assign advance   = rd_avail & (rd_pop | drain);
  assign read_next = read_bin + 4'd1;

  always_ff @(posedge clk) begin
    if (!rx_rst_n_core) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (advance) begin
      read_bin  <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // bring the overflow toggle across
  synchronizer #(.WIDTH(1)) u_overflow_sync (
    .clk (clk),
    .d   (overflow_toggle),
    .q   (overflow_core)
  );

  always_ff @(posedge clk) begin
    overflow_seen <= overflow_core;
  end

  // Report no change during either reset, because the toggle is reset with the write side.
  assign ev_overflow = (overflow_core ^ overflow_seen) & rst_n & rx_rst_n_core;

endmodule
