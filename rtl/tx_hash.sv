// Transmit prefix hash
module tx_hash #(
  parameter int POSITIONS = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // registered beat from ingress
  input  logic               in_valid,
  input  logic [127:0]       in_data,
  input  logic [15:0]        in_pos,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_try,
  input  logic [1:0]         in_epoch,
  input  logic [15:0]        window_base,

  // history write, all copies
  output logic               history_write_enable,
  output logic [6:0]         history_write_row,
  output logic [127:0]       history_write_data,

  // hashed window
  output logic               hash_valid,
  output logic [127:0]       hash_data,
  output logic [15:0]        hash_pos,
  output logic               hash_first,
  output logic               hash_last,
  output logic               hash_try,
  output logic [1:0]         hash_epoch,
  output logic               hash_contiguous,
  output logic [15:4]        hash_window_base,
  output logic [15:0]        hash_probe,
  output logic [15:0]        hash_insert,
  output logic [15:0][7:0]   hash_bank,
  output logic [15:0][6:0]   hash_row,
  output logic [15:0]        hash_half,
  output logic [15:0][15:0]  hash_check,

  // table clear after reset
  output logic               hash_clear,
  output logic [6:0]         hash_clear_row
);

  localparam int CROSSING = 3;

  // The hash is a GF(2) map of rank 27. Each index bit is the parity of six prefix bits, at
  // least one from every byte, and the index gives the bank (bits 2:0), row (9:3) and half
  // (10). Each check bit is the parity of two prefix bits. Prefixes that agree on all 27 bits
  // differ by one of 32 fixed patterns.
  localparam logic [10:0][31:0] INDEX_TAPS = {
    32'h80041029,
    32'h14028140,
    32'h08214404,
    32'h42802030,
    32'h0110028a,
    32'ha0480804,
    32'h28800112,
    32'h01214840,
    32'h100a3001,
    32'h444004a0,
    32'h02148208
  };

  logic         gated_clk;
  logic         previous_valid;
  logic [15:0]  previous_pos;
  logic [23:0]  previous_tail;
  logic         contiguous;
  logic [151:0] window;
  logic [15:0]  probe;
  logic [15:0]  insert;
  logic [15:0][31:0] prefix;
  logic [15:0][10:0] index;
  logic [15:0][15:0] check;
  logic [15:0][7:0]  bank;
  logic         clearing;
  logic [6:0]   clear_row;
  logic         settling;
  logic         quiet_flit;
  logic         quiet;

  // write the beat into every history copy
  assign history_write_enable = in_valid;
  assign history_write_row = in_pos[10:4];
  assign history_write_data = in_data;

  // join the last three bytes of the previous beat
  assign contiguous = previous_valid & (in_pos == previous_pos + 16'd16);
  assign window = {in_data, previous_tail};

  // walk every table row once after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
      settling <= 1'b1;
    end else begin
      if (clearing) begin
        clear_row <= clear_row + 7'd1;
      end
      if (clear_row == 7'd127) begin
        clearing <= 1'b0;
      end
      settling <= clearing;
    end
  end

  assign hash_clear = clearing;
  assign hash_clear_row = clear_row;

  // A beat that reaches this stage while the clear runs would read rows that are not yet
  // cleared, so it neither probes nor inserts. A flit whose first beat was accepted in the 128
  // cycles after reset probes nothing in any beat, so that it goes raw. Its first beat arrives
  // here a cycle after the accept, so the flit is judged by the delayed clear flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_flit <= 1'b1;
    end else if (in_valid & in_first) begin
      quiet_flit <= settling;
    end
  end

  assign quiet = in_first ? settling : (quiet_flit | clearing);

  // Positions that cross from the previous beat are probed only inside a flit, because no copy
  // crosses a flit. They are still inserted, and neither happens after a position jump.
  always_comb begin
    for (int j = 0; j < POSITIONS; j++) begin
      if (j < CROSSING) begin
        probe[j] = contiguous & !in_first & !quiet;
        insert[j] = contiguous & !clearing;
      end else begin
        probe[j] = !quiet;
        insert[j] = !clearing;
      end
    end
  end

  // hash every prefix
  always_comb begin
    for (int j = 0; j < POSITIONS; j++) begin
      prefix[j] = window[8*j +: 32];
      for (int k = 0; k < 11; k++) begin
        index[j][k] = ^(prefix[j] & INDEX_TAPS[k]);
      end
      for (int k = 0; k < 16; k++) begin
        check[j][k] = prefix[j][k] ^ prefix[j][16 + (k + 5) % 16];
      end
      for (int b = 0; b < 8; b++) begin
        bank[j][b] = (index[j][2:0] == 3'(b));
      end
    end
  end

  // keep the tail for the next beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else if (in_valid) begin
      previous_valid <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    previous_pos <= in_pos;
    previous_tail <= in_data[127:104];
  end

  // register the hashed window
  clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    hash_data <= in_data;
    hash_pos <= in_pos;
    hash_first <= in_first;
    hash_last <= in_last;
    hash_try <= in_try;
    hash_epoch <= in_epoch;
    hash_contiguous <= contiguous;
    hash_window_base <= window_base[15:4];
    hash_probe <= probe;
    hash_insert <= insert;
    hash_bank <= bank;
    for (int j = 0; j < POSITIONS; j++) begin
      hash_row[j] <= index[j][9:3];
      hash_half[j] <= index[j][10];
      hash_check[j] <= check[j];
    end
  end

  // Beats and markers are 16-byte aligned, so a beat fills exactly one row of each history
  // macro pair and the window never ends inside a beat.
  assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> in_pos[3:0] == 4'd0 && window_base[3:0] == 4'd0);

endmodule
