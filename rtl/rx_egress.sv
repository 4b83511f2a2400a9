// Receive egress
module rx_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cp_valid,
  input  logic         cp_first,
  input  logic         cp_last,
  input  logic         cp_cut,
  input  logic         cp_cut_started,
  input  logic [6:0]   cp_beat,
  input  logic [127:0] cp_data,
  output logic [3:0]   hist_wr_en,
  output logic [5:0]   hist_wr_addr,
  output logic [127:0] hist_wr_data,
  output logic         pl_rx_valid,
  input  logic         pl_rx_ready,
  output logic [127:0] pl_rx_data,
  output logic         pl_rx_first,
  output logic         pl_rx_last,
  output logic         ev_rx_flit,
  output logic         ev_rx_dropped,
  output logic         ev_rx_egress
);

  // The pl_rx register is one of the 16 beat places, and the other 15 are entries. A first
  // beat is dropped when more than 12 places are in use, that is when fewer than 4 are free.
  localparam int          ENTRIES  = 15;
  localparam logic [4:0]  DROP_USE = 5'd12;

  logic [129:0] entry [ENTRIES];
  logic [129:0] entry_read;
  logic [3:0]   write_index;
  logic [3:0]   read_index;
  logic [3:0]   stored;
  logic         out_valid;
  logic [4:0]   used;
  logic         dropping;
  logic         drop_now;
  logic         keep;
  logic         any_stored;
  logic         load_taken;
  logic         stash_taken;
  logic         load_held;
  logic         stash_held;
  logic         load;
  logic         stash;
  logic         pull;
  logic [3:0]   stored_taken;
  logic [3:0]   stored_held;
  logic [3:0]   write_next;
  logic [3:0]   read_next;
  logic         out_clk;
  logic [129:0] out_next;

  // write the history, two words of one row
  assign hist_wr_en   = {{2{cp_valid & cp_beat[0]}}, {2{cp_valid & ~cp_beat[0]}}};
  assign hist_wr_addr = cp_beat[6:1];
  assign hist_wr_data = cp_data;

  // drop a whole flit that cannot fit
  assign used     = {1'b0, stored} + {4'b0000, out_valid};
  assign drop_now = cp_valid & cp_first & (used > DROP_USE);
  assign keep     = cp_valid & (cp_first ? ~drop_now : ~dropping);

  // The outcomes with the output beat taken and with it held are formed apart, so that
  // pl_rx_ready only picks between them at the end of the path. An empty output register
  // means that no entry is stored either, so both outcomes agree then.
  assign any_stored  = stored != 4'd0;
  assign load_taken  = any_stored | keep;
  assign stash_taken = keep & any_stored;
  assign load_held   = ~out_valid & keep;
  assign stash_held  = keep & out_valid;
  assign load        = pl_rx_ready ? load_taken : load_held;
  assign stash       = pl_rx_ready ? stash_taken : stash_held;
  assign pull        = pl_rx_ready & any_stored;

  // count the entries and step the indexes
  assign stored_taken = stored - {3'b000, any_stored} + {3'b000, stash_taken};
  assign stored_held  = stored + {3'b000, stash_held};
  assign write_next   = (write_index == 4'(ENTRIES - 1)) ? 4'd0 : write_index + 4'd1;
  assign read_next    = (read_index == 4'(ENTRIES - 1)) ? 4'd0 : read_index + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      stored        <= '0;
      write_index   <= '0;
      read_index    <= '0;
      dropping      <= 1'b0;
      ev_rx_flit    <= 1'b0;
      ev_rx_dropped <= 1'b0;
      ev_rx_egress  <= 1'b0;
    end else begin
      out_valid <= pl_rx_ready ? load_taken : (out_valid | load_held);
      stored    <= pl_rx_ready ? stored_taken : stored_held;
      if (stash) begin
        write_index <= write_next;
      end
      if (pull) begin
        read_index <= read_next;
      end
      if (cp_valid && cp_first) begin
        dropping <= drop_now;
      end
      ev_rx_flit    <= out_valid & pl_rx_ready & pl_rx_last;
      // A cut flit already dropped here was counted at its first beat.
      ev_rx_dropped <= drop_now | (cp_cut & (~cp_cut_started | ~dropping));
      ev_rx_egress  <= drop_now;
    end
  end

  // store entries, each on its own gated clock
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         entry_clk;
    logic [129:0] held;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stash && (write_index == 4'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= {cp_last, cp_first, cp_data};
    end

    assign entry[e] = held;
  end

  // load the output register
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // The read is an AND-OR over the 15 entries, so that read_index 15, which the wrap at 14 never
  // gives, reads zero in simulation and in the netlist alike.
  always_comb begin
    entry_read = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_read |= {130{read_index == 4'(e)}} & entry[e];
    end
  end

  assign out_next = any_stored ? entry_read : {cp_last, cp_first, cp_data};

  always_ff @(posedge out_clk) begin
    pl_rx_data <= out_next[127:0];
  end

  // The framing flags take the reset, so that they are never unknown once it has acted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pl_rx_first <= 1'b0;
      pl_rx_last  <= 1'b0;
    end else if (load) begin
      {pl_rx_last, pl_rx_first} <= out_next[129:128];
    end
  end

  // Valid is gated by the synchronized reset, so no beat is taken while the core is in reset.
  assign pl_rx_valid = out_valid & rst_n;

  // The indexes are checked step by step, so that a random start state before the first reset
  // cannot fail the check. They reset to 0, which is inside the table.
  property indexes_stay_inside;
    @(posedge clk) disable iff (!rst_n)
      (read_index < 4'(ENTRIES)) && (write_index < 4'(ENTRIES))
      |=> (read_index < 4'(ENTRIES)) && (write_index < 4'(ENTRIES));
  endproperty
  assert property (indexes_stay_inside);

endmodule
