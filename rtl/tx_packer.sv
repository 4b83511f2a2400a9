// Transmit packer
module tx_packer (
  input  logic         clk,
  input  logic         rst_n,

  // retry and current epoch
  input  logic         ll_tx_retry,
  input  logic [1:0]   epoch,

  // match engine
  input  logic         ver_valid,
  input  logic [127:0] ver_data,
  input  logic [15:0]  ver_pos,
  input  logic         ver_first,
  input  logic         ver_last,
  input  logic         ver_try,
  input  logic [1:0]   ver_epoch,
  input  logic [3:0]   ver_cand_valid,
  input  logic [43:0]  ver_cand_dist,
  input  logic [63:0]  ver_cand_match,

  // flit records to the lanes
  output logic         pk_valid,
  output logic         pk_compressed,
  output logic [1:0]   pk_beats,
  output logic [511:0] pk_data,
  output logic [1:0]   pk_epoch
);

  localparam int CANDIDATES = 4;
  localparam int PAIRS = 6;
  localparam int STREAM_BYTES = 48;

  // Beats that reach the packer within this many cycles of a retry were
  // taken before it, whatever their epoch says after a wrap.
  localparam logic [3:0] RETRY_DRAIN = 4'd8;

  // number the six pairs of candidates, low one first
  function automatic int pair_low(input int p);
    int low;
    case (p)
      0, 1, 2: low = 0;
      3, 4:    low = 1;
      default: low = 2;
    endcase
    return low;
  endfunction

  function automatic int pair_high(input int p);
    int high;
    case (p)
      0:       high = 1;
      1, 3:    high = 2;
      default: high = 3;
    endcase
    return high;
  endfunction

  function automatic int pair_of(input int low, input int high);
    return (low == 0) ? high - 1 : (low == 1) ? high + 1 : 5;
  endfunction

  // take the exponent of the largest power of two up to a run length
  function automatic int span_log(input int len);
    return (len >= 16) ? 4 : (len >= 8) ? 3 : (len >= 4) ? 2 : (len >= 2) ? 1 : 0;
  endfunction

  typedef struct packed {
    logic [16:1] found;
    logic [15:0] starts;
  } runs_t;

  // Find which run lengths occur and where the longest runs start. A run of
  // len ones at byte i is the AND of two power-of-two blocks, which may overlap.
  function automatic runs_t longest_runs(input logic [15:0] match);
    logic [15:0] block [5];
    logic [16:1] found;
    logic [17:1] longest;
    logic [15:0] starts;
    logic        run;
    int          size;

    block[0] = match;
    for (int k = 1; k < 5; k++) begin
      block[k] = '0;
      for (int i = 0; i + (1 << k) <= 16; i++) begin
        block[k][i] = block[k-1][i] & block[k-1][i + (1 << (k - 1))];
      end
    end

    found = '0;
    for (int len = 1; len <= 16; len++) begin
      size = 1 << span_log(len);
      for (int i = 0; i + len <= 16; i++) begin
        found[len] = found[len] | (block[span_log(len)][i] & block[span_log(len)][i + len - size]);
      end
    end

    longest = {1'b0, found} & ~{1'b0, 1'b0, found[16:2]};
    starts = '0;
    for (int len = 1; len <= 16; len++) begin
      size = 1 << span_log(len);
      for (int i = 0; i + len <= 16; i++) begin
        run = block[span_log(len)][i] & block[span_log(len)][i + len - size];
        starts[i] = starts[i] | (longest[len] & run);
      end
    end

    return '{found: found, starts: starts};
  endfunction

  // count the longest run from its thermometer
  function automatic logic [4:0] run_count(input logic [16:1] found);
    logic [16:1] exact;
    logic [4:0]  length;
    exact = found & ~{1'b0, found[16:2]};
    length = '0;
    for (int len = 1; len <= 16; len++) begin
      length = length | ({5{exact[len]}} & 5'(len));
    end
    return length;
  endfunction

  logic        live;
  logic [3:0]  drain;

  logic                  keep;
  logic [3:0]            usable;
  logic [10:0]           distance [CANDIDATES];
  runs_t                 runs [CANDIDATES];
  logic [PAIRS-1:0]      cmp_ge;
  logic [PAIRS-1:0]      cmp_gt;
  logic [PAIRS-1:0]      cmp_ge_less_one;
  logic [CANDIDATES-1:0] eq_old;
  logic [CANDIDATES-1:0] eq_prev [CANDIDATES];
  logic                  carry_live;

  // stage A registers
  logic                  a_valid;
  logic                  a_follows;
  logic                  a_first;
  logic                  a_last;
  logic                  a_try;
  logic [1:0]            a_beat;
  logic [1:0]            a_epoch;
  logic [127:0]          a_data;
  logic [4:0]            a_length [CANDIDATES];
  logic [15:0]           a_starts [CANDIDATES];
  logic [10:0]           a_dist [CANDIDATES];
  logic [CANDIDATES-1:0] a_two;
  logic [CANDIDATES-1:0] a_three;
  logic [PAIRS-1:0]      a_ge;
  logic [PAIRS-1:0]      a_gt;
  logic [PAIRS-1:0]      a_ge_less_one;
  logic [CANDIDATES-1:0] a_eq_old;
  logic [CANDIDATES-1:0] a_eq_prev [CANDIDATES];

  // choice
  logic [CANDIDATES-1:0] bonus;
  logic [PAIRS-1:0]      wins;
  logic [CANDIDATES-1:0] best;
  logic [CANDIDATES-1:0] choose;
  logic                  chosen;
  logic                  chosen_cont;
  logic [4:0]            chosen_length;
  logic [15:0]           chosen_starts;
  logic [10:0]           chosen_dist;

  // stage B registers
  logic                  b_valid;
  logic                  b_first;
  logic                  b_last;
  logic                  b_try;
  logic [1:0]            b_beat;
  logic [1:0]            b_epoch;
  logic [127:0]          b_data;
  logic [CANDIDATES-1:0] b_choose;
  logic                  b_chosen;
  logic                  b_cont;
  logic [4:0]            b_length;
  logic [15:0]           b_starts;
  logic [10:0]           b_dist;
  logic                  carry_valid;
  logic [10:0]           carry_dist;

  // token of a beat
  logic [127:0]          shifted;
  logic                  seen;
  logic [15:0]           below_copy;
  logic [3:0]            copy_start;
  logic [3:0]            copy_last;
  logic [127:0]          literals;
  logic [135:0]          token;
  logic [4:0]            token_length;
  logic [6:0]            offset;
  logic [6:0]            length;

  // stage C registers
  logic                  c_valid;
  logic                  c_first;
  logic                  c_last;
  logic                  c_try;
  logic [1:0]            c_beat;
  logic [1:0]            c_epoch;
  logic [127:0]          c_data;
  logic [135:0]          c_token;
  logic [6:0]            c_offset;

  // flit buffers
  logic [383:0]          placed;
  logic [383:0]          stream;
  logic [127:0]          raw [4];

  // Drop beats of an earlier epoch and beats still draining after a retry.
  assign live = drain == 4'd0;
  assign keep = ver_valid & live & (ver_epoch == epoch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (ll_tx_retry) begin
      drain <= RETRY_DRAIN;
    end else if (!live) begin
      drain <= drain - 4'd1;
    end
  end

  // Find each candidate's longest run in stage A and precompare the lengths.
  // Distances outside 16 to 1967 are refused here as well as in the engine,
  // after the run search so that the compare stays off its path.
  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      distance[c] = ver_cand_dist[11*c +: 11];
      usable[c] = ver_cand_valid[c] & (distance[c] >= 11'd16) & (distance[c] <= 11'd1967);
      runs[c] = longest_runs(ver_cand_match[16*c +: 16]);
      runs[c].found = usable[c] ? runs[c].found : 16'd0;
    end

    for (int p = 0; p < PAIRS; p++) begin
      cmp_ge[p] = ~|(runs[pair_high(p)].found & ~runs[pair_low(p)].found);
      cmp_gt[p] = |(runs[pair_low(p)].found & ~runs[pair_high(p)].found);
      cmp_ge_less_one[p] = ~|(runs[pair_high(p)].found[16:2] & ~runs[pair_low(p)].found[15:1]);
    end
  end

  // Compare distances with the carry and with the beat now being chosen,
  // so that the choice of the next cycle only selects among them. A first
  // beat in stage A ends the carry of the flit before it.
  assign carry_live = carry_valid & ~(a_valid & a_first);

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      eq_old[c] = carry_live & (distance[c] == carry_dist);
      for (int j = 0; j < CANDIDATES; j++) begin
        eq_prev[c][j] = distance[c] == a_dist[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= keep & ~ll_tx_retry;
    end
  end

  always_ff @(posedge clk) begin
    a_follows <= a_valid;
    a_first <= ver_first;
    a_last <= ver_last;
    a_try <= ver_try;
    a_beat <= ver_pos[5:4];
    a_epoch <= ver_epoch;
    a_data <= ver_data;
    for (int c = 0; c < CANDIDATES; c++) begin
      a_length[c] <= run_count(runs[c].found);
      a_starts[c] <= runs[c].starts;
      a_dist[c] <= distance[c];
      a_two[c] <= runs[c].found[2];
      a_three[c] <= runs[c].found[3];
      a_eq_old[c] <= eq_old[c];
      a_eq_prev[c] <= eq_prev[c];
    end
    a_ge <= cmp_ge;
    a_gt <= cmp_gt;
    a_ge_less_one <= cmp_ge_less_one;
  end

  // Close the carry in stage B. A candidate at the carry's distance makes a
  // continued copy and gains one byte. The lowest candidate of the highest
  // gain is taken, if it saves anything.
  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      if (a_first) begin
        bonus[c] = 1'b0;
      end else if (a_follows && b_chosen) begin
        bonus[c] = |(a_eq_prev[c] & b_choose);
      end else begin
        bonus[c] = a_eq_old[c];
      end
    end

    for (int p = 0; p < PAIRS; p++) begin
      case ({bonus[pair_low(p)], bonus[pair_high(p)]})
        2'b10:   wins[p] = a_ge_less_one[p];
        2'b01:   wins[p] = a_gt[p];
        default: wins[p] = a_ge[p];
      endcase
    end

    for (int c = 0; c < CANDIDATES; c++) begin
      best[c] = 1'b1;
      for (int other = 0; other < CANDIDATES; other++) begin
        if (other < c) begin
          best[c] = best[c] & ~wins[pair_of(other, c)];
        end else if (other > c) begin
          best[c] = best[c] & wins[pair_of(c, other)];
        end
      end
      choose[c] = best[c] & (bonus[c] ? a_two[c] : a_three[c]);
    end

    chosen = |choose;
    chosen_cont = |(choose & bonus);
    chosen_length = '0;
    chosen_starts = '0;
    chosen_dist = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      chosen_length = chosen_length | ({5{choose[c]}} & a_length[c]);
      chosen_starts = chosen_starts | ({16{choose[c]}} & a_starts[c]);
      chosen_dist = chosen_dist | ({11{choose[c]}} & a_dist[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_chosen <= 1'b0;
      carry_valid <= 1'b0;
    end else begin
      b_valid <= a_valid & ~ll_tx_retry;
      b_chosen <= a_valid & chosen;
      if (a_valid && chosen) begin
        carry_valid <= 1'b1;
      end else if (a_valid && a_first) begin
        carry_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    b_first <= a_first;
    b_last <= a_last;
    b_try <= a_try;
    b_beat <= a_beat;
    b_epoch <= a_epoch;
    b_data <= a_data;
    b_choose <= choose;
    b_cont <= chosen_cont;
    b_length <= chosen_length;
    b_starts <= chosen_starts;
    b_dist <= chosen_dist;
    if (a_valid && chosen) begin
      carry_dist <= chosen_dist;
    end
  end

  // Build the beat's descriptor and literals in stage C. The literals are
  // the bytes ahead of the copy, then the bytes after it moved down by its
  // length.
  always_comb begin
    shifted = b_data;
    for (int k = 0; k < 5; k++) begin
      if (b_length[k]) begin
        shifted = shifted >> (8 << k);
      end
    end

    seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      seen = seen | b_starts[i];
      below_copy[i] = ~seen;
      literals[8*i +: 8] = below_copy[i] ? b_data[8*i +: 8] : shifted[8*i +: 8];
    end

    copy_start = '0;
    for (int i = 15; i >= 0; i--) begin
      if (b_starts[i]) begin
        copy_start = 4'(i);
      end
    end
    copy_last = b_length[3:0] - 4'd1;

    if (!b_chosen) begin
      token = {literals, 8'h00};
      token_length = 5'd17;
    end else if (b_cont) begin
      token = {8'h00, literals[111:0], 4'b0000, copy_last, 4'b1100, copy_start};
      token_length = 5'd18 - b_length;
    end else begin
      token = {8'h00, literals[103:0], b_dist[7:0], 1'b0, b_dist[10:8], copy_last, 4'b1000, copy_start};
      token_length = 5'd19 - b_length;
    end

    offset = b_first ? 7'd0 : length;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      length <= '0;
    end else begin
      c_valid <= b_valid & ~ll_tx_retry;
      if (b_valid) begin
        length <= offset + 7'(token_length);
      end
    end
  end

  always_ff @(posedge clk) begin
    c_first <= b_first;
    c_last <= b_last;
    c_try <= b_try;
    c_beat <= b_beat;
    c_epoch <= b_epoch;
    c_data <= b_data;
    c_token <= token;
    c_offset <= offset;
  end

  // Append the token to the flit's stream in stage D and keep the raw beat.
  // Bytes past the 48th are dropped, since such a flit goes raw.
  always_comb begin
    placed = 384'(c_token);
    for (int k = 0; k < 6; k++) begin
      if (c_offset[k]) begin
        placed = placed << (8 << k);
      end
    end
    if (c_offset[6]) begin
      placed = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      stream <= (c_first ? 384'd0 : stream) | placed;
      raw[c_beat] <= c_data;
    end
  end

  // Decide raw or compressed at the fourth beat. The length register holds
  // the flit's total by then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
      pk_compressed <= 1'b0;
      pk_beats <= '0;
      pk_epoch <= '0;
    end else begin
      pk_valid <= c_valid & c_last & ~ll_tx_retry;
      if (c_valid && c_last) begin
        pk_compressed <= c_try & (length <= 7'(STREAM_BYTES));
        pk_beats <= (c_try & (length <= 7'(STREAM_BYTES))) ? 2'((length - 7'd1) >> 4) : 2'd3;
        pk_epoch <= c_epoch;
      end
    end
  end

  assign pk_data = pk_compressed ? {128'd0, stream} : {raw[3], raw[2], raw[1], raw[0]};

endmodule
