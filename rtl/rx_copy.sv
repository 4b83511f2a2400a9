// Receive copy engine
module rx_copy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pr_valid,
  input  logic         pr_first,
  input  logic         pr_last,
  input  logic         pr_error,
  input  logic         pr_cut,
  input  logic         pr_cut_started,
  input  logic [6:0]   pr_beat,
  input  logic [151:0] pr_window,
  input  logic [1:0]   pr_skip,
  input  logic         pr_copy,
  input  logic [3:0]   pr_copy_first,
  input  logic [3:0]   pr_copy_more,
  input  logic [10:0]  pr_distance,
  output logic [3:0]   hist_rd_en,
  output logic [23:0]  hist_rd_addr,
  input  logic [255:0] hist_rd_data,
  output logic         cp_valid,
  output logic         cp_first,
  output logic         cp_last,
  output logic         cp_cut,
  output logic         cp_cut_started,
  output logic [6:0]   cp_beat,
  output logic [127:0] cp_data
);

  // address stage
  logic         address_valid;
  logic         address_first;
  logic         address_last;
  logic         address_cut;
  logic         address_cut_started;
  logic [6:0]   address_beat;
  logic [127:0] address_data;
  logic         address_copy;
  logic [3:0]   address_copy_first;
  logic [3:0]   address_copy_last;
  logic [3:0]   address_copy_more;
  logic [2:0]   address_rotate;
  logic [7:0]   address_choice [3];

  // read stage
  logic         read_valid;
  logic         read_first;
  logic         read_last;
  logic         read_cut;
  logic         read_cut_started;
  logic [6:0]   read_beat;
  logic [127:0] read_literals;
  logic [15:0]  read_mask;
  logic [2:0]   read_rotate;
  logic [7:0]   read_choice [3];

  // source of the copy
  logic [127:0] beat_data;
  logic [4:0]   low_source;
  logic         borrow;
  logic [5:0]   row_base;
  logic [5:0]   row_first;
  logic [5:0]   row_after;
  logic [3:0]   lower_banks;
  logic [6:0]   beyond;
  logic [2:0]   needed;
  logic [2:0]   forward;
  logic [7:0]   choice [3];
  logic [3:0]   bank_enable;
  logic [23:0]  bank_row;
  logic [127:0] shifted;
  logic [127:0] literals;
  logic [15:0]  mask;
  logic [15:0]  from_first;
  logic [15:0]  to_last;
  logic [63:0]  source_word [8];
  logic [63:0]  span_word [3];
  logic [191:0] span;
  logic [127:0] merged;
  logic [127:0] recent_data;
  logic [127:0] older_data;
  logic         out_clk;

  // Locate the 16 source bytes that line up with the beat. The row of the first source word
  // and the row after it are both taken from a 6-bit difference and the borrow of the low
  // bits, so that no long subtraction sits in front of the address register.
  assign low_source  = {pr_beat[0], 4'b0000} - pr_distance[4:0];
  assign borrow      = pr_distance[4:0] > {pr_beat[0], 4'b0000};
  assign row_base    = pr_beat[6:1] - pr_distance[10:5];
  assign row_first   = borrow ? row_base - 6'd1 : row_base;
  assign row_after   = borrow ? row_base : row_base + 6'd1;
  assign lower_banks = (4'b0001 << low_source[4:3]) - 4'b0001;

  // compare the distance with whole words, beyond[c] meaning more than 8c bytes
  for (genvar c = 0; c < 7; c++) begin : g_beyond
    assign beyond[c] = (pr_distance[10:3] > 8'(c))
                     || ((pr_distance[10:3] == 8'(c)) && (pr_distance[2:0] != 3'd0));
  end

  // Words one to four back are still in flight to the history, so they come from the two
  // most recent output beats. The choice lists the four banks, then the low and high words
  // of the most recent beat, then those of the beat before it.
  for (genvar k = 0; k < 3; k++) begin : g_word
    logic [1:0] bank;

    assign bank       = low_source[4:3] + 2'(k);
    assign needed[k]  = (k != 2) || (pr_distance[2:0] != 3'd0);
    assign forward[k] = beyond[k] & ~beyond[k+4];

    always_comb begin
      choice[k] = '0;
      if (beyond[k] && !beyond[k+1]) begin
        choice[k][5] = 1'b1;
      end else if (beyond[k+1] && !beyond[k+2]) begin
        choice[k][4] = 1'b1;
      end else if (beyond[k+2] && !beyond[k+3]) begin
        choice[k][7] = 1'b1;
      end else if (beyond[k+3] && !beyond[k+4]) begin
        choice[k][6] = 1'b1;
      end else begin
        choice[k][{1'b0, bank}] = 1'b1;
      end
    end
  end

  // A bank below the first word's bank holds its word in the next row.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] pick;

    assign pick = 2'(b) - low_source[4:3];
    assign bank_enable[b]   = ((pick == 2'd0) && needed[0] && !forward[0])
                            | ((pick == 2'd1) && needed[1] && !forward[1])
                            | ((pick == 2'd2) && needed[2] && !forward[2]);
    assign bank_row[6*b+:6] = lower_banks[b] ? row_after : row_first;
  end

  // read only the banks whose words are not forwarded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_rd_en    <= '0;
      address_valid <= 1'b0;
      address_cut   <= 1'b0;
    end else begin
      hist_rd_en    <= bank_enable & {4{pr_valid & ~pr_error & pr_copy}};
      address_valid <= pr_valid & ~pr_error;
      address_cut   <= pr_cut | (pr_valid & pr_error);
    end
  end

  // drop the descriptor in front of the literals
  for (genvar i = 0; i < 16; i++) begin : g_skip
    assign beat_data[8*i+:8] = pr_window[8*(i+int'(pr_skip))+:8];
  end

  // Register the address stage. A malformed beat goes on as the cut of its flit, started if
  // an earlier beat of the flit went out.
  always_ff @(posedge clk) begin
    hist_rd_addr        <= bank_row;
    address_first       <= pr_first;
    address_last        <= pr_last;
    address_cut_started <= pr_cut ? pr_cut_started : ~pr_first;
    address_beat        <= pr_beat;
    address_data        <= beat_data;
    address_copy        <= pr_copy;
    address_copy_first  <= pr_copy_first;
    address_copy_last   <= pr_copy_first + pr_copy_more;
    address_copy_more   <= pr_copy_more;
    address_rotate      <= low_source[2:0];
    address_choice      <= choice;
  end

  // shift the literals behind the copy into place
  assign from_first = {16{address_copy}} & (16'hffff << address_copy_first);
  assign to_last    = 16'hffff >> (4'd15 - address_copy_last);
  assign mask       = from_first & to_last;

  for (genvar i = 0; i < 16; i++) begin : g_literal
    logic [3:0] from;

    assign from             = 4'(i) - address_copy_more - 4'd1;
    assign shifted[8*i+:8]  = address_data[8*from+:8];
    assign literals[8*i+:8] = from_first[i] ? shifted[8*i+:8] : address_data[8*i+:8];
  end

  // register the read stage, which waits for the history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_cut   <= 1'b0;
    end else begin
      read_valid <= address_valid;
      read_cut   <= address_cut;
    end
  end

  always_ff @(posedge clk) begin
    read_first       <= address_first;
    read_last        <= address_last;
    read_cut_started <= address_cut_started;
    read_beat        <= address_beat;
    read_literals    <= literals;
    read_mask        <= mask;
    read_rotate      <= address_rotate;
    read_choice      <= address_choice;
  end

  // choose each source word from the banks or the recent beats
  for (genvar b = 0; b < 4; b++) begin : g_bank_word
    assign source_word[b] = hist_rd_data[64*b+:64];
  end
  assign source_word[4] = recent_data[63:0];
  assign source_word[5] = recent_data[127:64];
  assign source_word[6] = older_data[63:0];
  assign source_word[7] = older_data[127:64];

  for (genvar k = 0; k < 3; k++) begin : g_span
    always_comb begin
      span_word[k] = '0;
      for (int j = 0; j < 8; j++) begin
        span_word[k] = span_word[k] | ({64{read_choice[k][j]}} & source_word[j]);
      end
    end
  end

  assign span = {span_word[2], span_word[1], span_word[0]};

  // rotate the source and merge the literals
  for (genvar i = 0; i < 16; i++) begin : g_merge
    logic [7:0] copied;

    assign copied = span[8*(i+read_rotate)+:8];
    assign merged[8*i+:8] = read_mask[i] ? copied : read_literals[8*i+:8];
  end

  // register the output beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cp_valid <= 1'b0;
      cp_cut   <= 1'b0;
    end else begin
      cp_valid <= read_valid;
      cp_cut   <= read_cut;
    end
  end

  always_ff @(posedge clk) begin
    cp_first       <= read_first;
    cp_last        <= read_last;
    cp_cut_started <= read_cut_started;
  end

  // Keep the two most recent output beats. The most recent is held twice, so that the copy
  // feeding the forwarding select does not also carry the load of the egress.
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    cp_data     <= merged;
    cp_beat     <= read_beat;
    recent_data <= merged;
    older_data  <= recent_data;
  end

endmodule
