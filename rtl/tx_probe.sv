// Candidate table bank arbitration
module tx_probe #(
  parameter int POSITIONS = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // hashed window
  input  logic               hash_valid,
  input  logic [127:0]       hash_data,
  input  logic [15:0]        hash_pos,
  input  logic               hash_first,
  input  logic               hash_last,
  input  logic               hash_try,
  input  logic [1:0]         hash_epoch,
  input  logic               hash_contiguous,
  input  logic [15:4]        hash_window_base,
  input  logic [15:0]        hash_probe,
  input  logic [15:0]        hash_insert,
  input  logic [15:0][7:0]   hash_bank,
  input  logic [15:0][6:0]   hash_row,
  input  logic [15:0]        hash_half,
  input  logic [15:0][15:0]  hash_check,
  input  logic               hash_clear,
  input  logic [6:0]         hash_clear_row,

  // table read and write ports
  output logic [7:0]         table_read_enable,
  output logic [7:0][6:0]    table_read_row,
  output logic [7:0]         table_write_enable,
  output logic [7:0][6:0]    table_write_row,
  output logic [7:0]         table_write_half,
  output logic [7:0][31:0]   table_write_entry,
  output logic               table_write_clear,

  // granted probes
  output logic               probe_valid,
  output logic [127:0]       probe_data,
  output logic [15:0]        probe_pos,
  output logic               probe_first,
  output logic               probe_last,
  output logic               probe_try,
  output logic [1:0]         probe_epoch,
  output logic               probe_contiguous,
  output logic [6:0]         probe_reach,
  output logic [7:0]         probe_bank_valid,
  output logic [7:0]         probe_half,
  output logic [7:0][15:0]   probe_check,
  output logic [7:0][3:0]    probe_index,
  output logic [7:0]         probe_conflict,
  output logic [7:0]         probe_forward,
  output logic [7:0][15:0]   probe_forward_pos
);

  localparam int BANKS = 8;
  localparam int CROSSING = 3;
  localparam int REACH_MAX = 122;

  logic                   gated_clk;
  logic [7:0][15:0]       probe_request;
  logic [7:0][15:0]       probe_taken;
  logic [7:0][15:0]       probe_grant;
  logic [7:0][2:0]        cross_request;
  logic [7:0][2:0]        cross_grant;
  logic [7:0]             cross_insert;
  logic [7:0]             read_half;
  logic [7:0][15:0]       read_check;
  logic [7:0][3:0]        read_index;
  logic [7:0][6:0]        cross_row;
  logic [7:0]             cross_half;
  logic [7:0][15:0]       cross_check;
  logic [7:0][3:0]        cross_index;
  logic [7:0]             insert_enable;
  logic [7:0][6:0]        insert_row;
  logic [7:0]             insert_half;
  logic [7:0][15:0]       insert_check;
  logic [7:0][3:0]        insert_index;
  logic [7:0][15:0]       insert_pos;
  logic [11:0]            previous_beat;
  logic [7:0]             conflict;
  logic [7:0]             forward;
  logic [11:0]            since_marker;
  logic [6:0]             reach;

  // Limit the distance by the beats written since the marker, and by the 122 beats (1,952
  // bytes) that the history still holds when a candidate is read. Positions and markers are
  // multiples of 16, so the byte count since the marker never wraps inside a beat.
  assign since_marker = hash_pos[15:4] - hash_window_base;
  assign reach = (since_marker >= 12'(REACH_MAX)) ? 7'(REACH_MAX) : since_marker[6:0];

  // request the bank of every prefix
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < POSITIONS; j++) begin
        probe_request[b][j] = hash_probe[j] & hash_bank[j][b];
      end
      for (int j = 0; j < CROSSING; j++) begin
        cross_request[b][j] = hash_insert[j] & hash_bank[j][b];
      end
    end
  end

  // grant the lowest position of each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      probe_taken[b][0] = 1'b0;
      for (int j = 1; j < POSITIONS; j++) begin
        probe_taken[b][j] = probe_taken[b][j-1] | probe_request[b][j-1];
      end
      probe_grant[b] = probe_request[b] & ~probe_taken[b];
      cross_grant[b][0] = cross_request[b][0];
      cross_grant[b][1] = cross_request[b][1] & !cross_request[b][0];
      cross_grant[b][2] = cross_request[b][2] & !cross_request[b][1] & !cross_request[b][0];
    end
  end

  // steer the granted prefixes to their banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      table_read_enable[b] = hash_valid & (|probe_request[b]);
      table_read_row[b] = '0;
      read_half[b] = 1'b0;
      read_check[b] = '0;
      read_index[b] = '0;
      for (int j = 0; j < POSITIONS; j++) begin
        table_read_row[b] = table_read_row[b] | ({7{probe_grant[b][j]}} & hash_row[j]);
        read_half[b] = read_half[b] | (probe_grant[b][j] & hash_half[j]);
        read_check[b] = read_check[b] | ({16{probe_grant[b][j]}} & hash_check[j]);
        read_index[b] = read_index[b] | ({4{probe_grant[b][j]}} & 4'(j));
      end
    end
  end

  // Inserts take the lowest position of each bank too. They differ from the probes only where
  // a flit starts, when the crossing positions are inserted but not probed, so a crossing
  // insert replaces the probe winner of its bank.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      cross_insert[b] = |cross_request[b];
      cross_row[b] = '0;
      cross_half[b] = 1'b0;
      cross_check[b] = '0;
      cross_index[b] = '0;
      for (int j = 0; j < CROSSING; j++) begin
        cross_row[b] = cross_row[b] | ({7{cross_grant[b][j]}} & hash_row[j]);
        cross_half[b] = cross_half[b] | (cross_grant[b][j] & hash_half[j]);
        cross_check[b] = cross_check[b] | ({16{cross_grant[b][j]}} & hash_check[j]);
        cross_index[b] = cross_index[b] | ({4{cross_grant[b][j]}} & 4'(j));
      end
      insert_enable[b] = table_read_enable[b] | (hash_valid & cross_insert[b]);
      insert_row[b] = cross_insert[b] ? cross_row[b] : table_read_row[b];
      insert_half[b] = cross_insert[b] ? cross_half[b] : read_half[b];
      insert_check[b] = cross_insert[b] ? cross_check[b] : read_check[b];
      insert_index[b] = cross_insert[b] ? cross_index[b] : read_index[b];
    end
  end

  // form the position of each insert
  assign previous_beat = hash_pos[15:4] - 12'd1;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (insert_index[b] < 4'(CROSSING)) begin
        insert_pos[b] = {previous_beat, insert_index[b] - 4'(CROSSING)};
      end else begin
        insert_pos[b] = {hash_pos[15:4], insert_index[b] - 4'(CROSSING)};
      end
    end
  end

  // Inserts are written one cycle after the probes of their window, so the probes of the next
  // window meet them in the same cycle and cannot read them. Such a probe takes the insert
  // when it is the same entry, and finds nothing when it is the other entry of the row.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      conflict[b] = table_write_enable[b] & table_read_enable[b] & (table_write_row[b] == table_read_row[b]);
      forward[b] = conflict[b] & (table_write_half[b] == read_half[b]) & (table_write_entry[b][15:0] == read_check[b]);
    end
  end

  // register the grants and the inserts
  clock_gate u_gate (
    .clk         (clk),
    .enable      (hash_valid | hash_clear),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
      table_write_enable <= '0;
      table_write_clear <= 1'b0;
    end else begin
      probe_valid <= hash_valid;
      table_write_enable <= insert_enable | {8{hash_clear}};
      table_write_clear <= hash_clear;
    end
  end

  always_ff @(posedge gated_clk) begin
    probe_data <= hash_data;
    probe_pos <= hash_pos;
    probe_first <= hash_first;
    probe_last <= hash_last;
    probe_try <= hash_try;
    probe_epoch <= hash_epoch;
    probe_contiguous <= hash_contiguous;
    probe_reach <= reach;
    probe_bank_valid <= table_read_enable;
    probe_half <= read_half;
    probe_check <= read_check;
    probe_index <= read_index;
    probe_conflict <= conflict;
    probe_forward <= forward;
    for (int b = 0; b < BANKS; b++) begin
      probe_forward_pos[b] <= table_write_entry[b][31:16];
      table_write_half[b] <= insert_half[b];
    end

    // write zero entries while the table is cleared
    for (int b = 0; b < BANKS; b++) begin
      if (hash_clear) begin
        table_write_row[b] <= hash_clear_row;
        table_write_entry[b] <= '0;
      end else begin
        table_write_row[b] <= insert_row[b];
        table_write_entry[b] <= {insert_pos[b], insert_check[b]};
      end
    end
  end

  // Beats that reach the probe while the clear runs carry no probes, so no row is read before
  // it is cleared.
  assert property (@(posedge clk) disable iff (!rst_n) hash_clear |-> table_read_enable == '0);

endmodule
