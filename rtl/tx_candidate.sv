// Candidate check and choice
module tx_candidate (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // entries found
  input  logic               table_valid,
  input  logic [127:0]       table_data,
  input  logic [15:0]        table_pos,
  input  logic               table_first,
  input  logic               table_last,
  input  logic               table_try,
  input  logic [1:0]         table_epoch,
  input  logic               table_contiguous,
  input  logic [6:0]         table_reach,
  input  logic [7:0]         table_hit,
  input  logic [7:0][15:0]   table_source,
  input  logic [7:0][3:0]    table_index,
  input  logic [7:0][7:0]    table_earlier,

  // compare result of the last continuation
  input  logic               verify_continue_valid,
  input  logic [10:0]        verify_continue_dist,
  input  logic               verify_continue_broken,

  // history read addresses, one per copy
  output logic [3:0]         history_read_enable,
  output logic [3:0][6:0]    history_even_row,
  output logic [3:0][6:0]    history_odd_row,

  // chosen candidates
  output logic               pick_valid,
  output logic [127:0]       pick_data,
  output logic [15:0]        pick_pos,
  output logic               pick_first,
  output logic               pick_last,
  output logic               pick_try,
  output logic [1:0]         pick_epoch,
  output logic [6:0]         pick_reach,
  output logic [3:0]         pick_slot_valid,
  output logic [3:0][10:0]   pick_dist,
  output logic [3:0][2:0]    pick_shift,
  output logic [3:0]         pick_upper,
  output logic [3:0]         pick_first_odd,
  output logic               pick_continue
);

  localparam int BANKS = 8;
  localparam int SLOTS = 4;
  localparam int CROSSING = 3;

  logic                 found_clk;
  logic                 pick_clk;

  // distance and read window of each bank
  logic [7:0][15:0]     query;
  logic [7:0][15:0]     distance;
  logic [7:0]           legal;
  logic [7:0][10:0]     start;
  logic [7:0][3:0]      offset;
  logic [7:0]           upper;
  logic [7:0][7:0]      read_word;
  logic [11:0]          distance_limit;
  logic [11:0]          query_high_previous;

  logic                 found_valid;
  logic [127:0]         found_data;
  logic [15:0]          found_pos;
  logic                 found_first;
  logic                 found_last;
  logic                 found_try;
  logic [1:0]           found_epoch;
  logic                 found_contiguous;
  logic [6:0]           found_reach;
  logic [7:0]           found;
  logic [7:0][10:0]     found_dist;
  logic [7:0][2:0]      found_shift;
  logic [7:0]           found_upper;
  logic [7:0]           found_first_odd;
  logic [7:0][6:0]      found_even_row;
  logic [7:0][6:0]      found_odd_row;
  logic [7:0][7:0]      found_earlier;

  // ranking and continuation
  logic [7:0][2:0]      below;
  logic [3:0][7:0]      select;
  logic [3:0]           new_valid;
  logic [3:0][10:0]     new_dist;
  logic [3:0][2:0]      new_shift;
  logic [3:0]           new_upper;
  logic [3:0]           new_first_odd;
  logic [3:0][6:0]      new_even_row;
  logic [3:0][6:0]      new_odd_row;
  logic [7:0]           whole;
  logic [3:0]           new_whole;
  logic                 continue_valid;
  logic [10:0]          continue_dist;
  logic                 next_valid;
  logic [10:0]          next_dist;
  logic                 stale;
  logic                 use_continue;
  logic [10:0]          continue_start;
  logic [7:0]           continue_word;
  logic [1:0][6:0]      continue_even_row;
  logic [1:0][6:0]      continue_odd_row;

  // form the distance of each probe that found an entry
  assign query_high_previous = table_pos[15:4] - 12'd1;
  assign distance_limit = {1'b0, table_reach, 4'hf};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (table_index[b] < 4'(CROSSING)) begin
        query[b] = {query_high_previous, table_index[b] - 4'(CROSSING)};
      end else begin
        query[b] = {table_pos[15:4], table_index[b] - 4'(CROSSING)};
      end
      distance[b] = query[b] - table_source[b];
      legal[b] = table_hit[b] & (distance[b] >= 16'd16) & (distance[b] <= 16'(distance_limit));
    end
  end

  // Read from the word that holds the source of the probe, or of byte 0 for a probe that
  // crosses from the previous beat. A distance that is a multiple of 8 reads from the word of
  // byte 0, because that read covers the whole beat.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      start[b] = table_source[b][10:0] + 11'd3 - 11'(table_index[b]);
      offset[b] = (table_index[b] < 4'(CROSSING)) ? 4'd0 : table_index[b] - 4'(CROSSING);
      upper[b] = (start[b][2:0] != 3'd0) & ((offset[b] + 4'(start[b][2:0])) >= 4'd8);
      read_word[b] = start[b][10:3] + 8'(upper[b]);
    end
  end

  // register the legal candidates
  clock_gate u_found_gate (
    .clk         (clk),
    .enable      (table_valid),
    .test_enable (scan_en),
    .gated_clk   (found_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
    end else begin
      found_valid <= table_valid;
    end
  end

  always_ff @(posedge found_clk) begin
    found_data <= table_data;
    found_pos <= table_pos;
    found_first <= table_first;
    found_last <= table_last;
    found_try <= table_try;
    found_epoch <= table_epoch;
    found_contiguous <= table_contiguous;
    found_reach <= table_reach;
    found <= legal;
    found_earlier <= table_earlier;
    for (int b = 0; b < BANKS; b++) begin
      found_dist[b] <= distance[b][10:0];
      found_shift[b] <= start[b][2:0];
      found_upper[b] <= upper[b];
      found_first_odd[b] <= read_word[b][0];
      found_even_row[b] <= read_word[b][7:1] + 7'(read_word[b][0]);
      found_odd_row[b] <= read_word[b][7:1];
    end
  end

  // rank the candidates by probe index, lowest first
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      below[b] = '0;
      for (int c = 0; c < BANKS; c++) begin
        if (c != b) begin
          below[b] = below[b] + 3'(found[c] & found_earlier[c][b]);
        end
      end
    end
    for (int r = 0; r < SLOTS; r++) begin
      for (int b = 0; b < BANKS; b++) begin
        select[r][b] = found[b] & (below[b] == 3'(r));
      end
    end
  end

  // find the reads that cover byte 15
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      whole[b] = (found_shift[b] == 3'd0) | found_upper[b];
    end
  end

  // take the four lowest
  always_comb begin
    for (int r = 0; r < SLOTS; r++) begin
      new_valid[r] = |select[r];
      new_whole[r] = |(select[r] & whole);
      new_dist[r] = '0;
      new_shift[r] = '0;
      new_upper[r] = 1'b0;
      new_first_odd[r] = 1'b0;
      new_even_row[r] = '0;
      new_odd_row[r] = '0;
      for (int b = 0; b < BANKS; b++) begin
        new_dist[r] = new_dist[r] | ({11{select[r][b]}} & found_dist[b]);
        new_shift[r] = new_shift[r] | ({3{select[r][b]}} & found_shift[b]);
        new_upper[r] = new_upper[r] | (select[r][b] & found_upper[b]);
        new_first_odd[r] = new_first_odd[r] | (select[r][b] & found_first_odd[b]);
        new_even_row[r] = new_even_row[r] | ({7{select[r][b]}} & found_even_row[b]);
        new_odd_row[r] = new_odd_row[r] | ({7{select[r][b]}} & found_odd_row[b]);
      end
    end
  end

  // The continuation rereads the source of a candidate of the previous beat at the same
  // distance, 24 bytes from two copies. A compare that shows it broken at byte 15 drops it
  // from the beat in this stage in the next cycle, three beats on when beats are back to
  // back, so that a new candidate can take its place. Later beats may continue it again.
  assign stale = verify_continue_valid & verify_continue_broken & (verify_continue_dist == continue_dist);
  assign use_continue = found_valid & continue_valid & found_contiguous & !stale;
  assign continue_start = found_pos[10:0] - continue_dist;
  assign continue_word = continue_start[10:3];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      continue_even_row[c] = 7'((continue_word + 8'(2 * c + 1)) >> 1);
      continue_odd_row[c] = 7'((continue_word + 8'(2 * c)) >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      continue_valid <= 1'b0;
    end else if (found_valid) begin
      continue_valid <= next_valid;
    end
  end

  // Continue the read candidate probed nearest the end of the beat whose read covers byte 15,
  // because only such a copy can run into the next beat. A continuation in use covers the
  // whole beat and yields only to such a new candidate. It is in use when the previous beat
  // chose it and the stale check does not refuse it, both from registers, so no compare of
  // this beat enters the choice.
  always_comb begin
    if (use_continue) begin
      next_valid = 1'b1;
      next_dist = new_whole[1] ? new_dist[1] : new_whole[0] ? new_dist[0] : continue_dist;
    end else begin
      next_valid = |new_whole;
      next_dist = new_dist[0];
      for (int r = 1; r < SLOTS; r++) begin
        if (new_whole[r]) begin
          next_dist = new_dist[r];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (found_valid) begin
      continue_dist <= next_dist;
    end
  end

  // assign copies: continuation in copies 0 and 1 and two new candidates, or four new ones
  clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (found_valid),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      history_read_enable <= '0;
    end else begin
      pick_valid <= found_valid;
      if (use_continue) begin
        history_read_enable <= {new_valid[1], new_valid[0], 2'b11};
      end else begin
        history_read_enable <= new_valid & {4{found_valid}};
      end
    end
  end

  always_ff @(posedge pick_clk) begin
    pick_data <= found_data;
    pick_pos <= found_pos;
    pick_first <= found_first;
    pick_last <= found_last;
    pick_try <= found_try;
    pick_epoch <= found_epoch;
    pick_reach <= found_reach;
    pick_continue <= use_continue;
    if (use_continue) begin
      pick_slot_valid <= {new_valid[1], new_valid[0], 2'b01};
      pick_dist <= {new_dist[1], new_dist[0], 11'd0, continue_dist};
      pick_shift <= {new_shift[1], new_shift[0], 3'd0, continue_start[2:0]};
      pick_upper <= {new_upper[1], new_upper[0], 2'b00};
      pick_first_odd <= {new_first_odd[1], new_first_odd[0], continue_word[0], continue_word[0]};
      history_even_row <= {new_even_row[1], new_even_row[0], continue_even_row[1], continue_even_row[0]};
      history_odd_row <= {new_odd_row[1], new_odd_row[0], continue_odd_row[1], continue_odd_row[0]};
    end else begin
      pick_slot_valid <= new_valid;
      pick_dist <= new_dist;
      pick_shift <= new_shift;
      pick_upper <= new_upper;
      pick_first_odd <= new_first_odd;
      history_even_row <= new_even_row;
      history_odd_row <= new_odd_row;
    end
  end

endmodule
