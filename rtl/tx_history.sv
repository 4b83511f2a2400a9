// Transmit history, four copies
module tx_history #(
  parameter int POSITIONS = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // history write, all copies
  input  logic               history_write_enable,
  input  logic [6:0]         history_write_row,
  input  logic [127:0]       history_write_data,

  // history read addresses, one per copy
  input  logic [3:0]         history_read_enable,
  input  logic [3:0][6:0]    history_even_row,
  input  logic [3:0][6:0]    history_odd_row,

  // chosen candidates
  input  logic               pick_valid,
  input  logic [127:0]       pick_data,
  input  logic [15:0]        pick_pos,
  input  logic               pick_first,
  input  logic               pick_last,
  input  logic               pick_try,
  input  logic [1:0]         pick_epoch,
  input  logic [6:0]         pick_reach,
  input  logic [3:0]         pick_slot_valid,
  input  logic [3:0][10:0]   pick_dist,
  input  logic [3:0][2:0]    pick_shift,
  input  logic [3:0]         pick_upper,
  input  logic [3:0]         pick_first_odd,
  input  logic               pick_continue,

  // history words read and their use
  output logic [3:0][63:0]   read_even,
  output logic [3:0][63:0]   read_odd,
  output logic [3:0][1:0]    read_conflict,
  output logic               read_valid,
  output logic [127:0]       read_data,
  output logic [15:0]        read_pos,
  output logic               read_first,
  output logic               read_last,
  output logic               read_try,
  output logic [1:0]         read_epoch,
  output logic               read_continue,
  output logic [3:0]         read_slot_valid,
  output logic [3:0][10:0]   read_dist,
  output logic [3:0][7:0]    read_shift,
  output logic [3:0][15:0]   read_legal,
  output logic [3:0][15:0]   read_upper_word,
  output logic [3:0][2:0]    read_word_cover,
  output logic [3:0][2:0]    read_word_odd
);

  localparam int COPIES = 4;

  logic              gated_clk;
  logic [3:0][1:0][63:0] read_word;
  logic [3:0][1:0]   conflict;
  logic [3:0][11:0]  excess;
  logic [3:0][15:0]  legal;
  logic [3:0][7:0]   shift;
  logic [3:0][15:0]  upper_word;
  logic [3:0][2:0]   word_cover;
  logic [3:0][2:0]   word_odd;

  // history macros, even and odd 8-byte words of each copy
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    for (genvar h = 0; h < 2; h++) begin : g_half
      sram_128x64 u_ram (
        .clk     (clk),
        .rd_en   (history_read_enable[c]),
        .rd_addr (h == 0 ? history_even_row[c] : history_odd_row[c]),
        .rd_data (read_word[c][h]),
        .wr_en   (history_write_enable),
        .wr_addr (history_write_row),
        .wr_data (history_write_data[64*h +: 64]),
        .wr_mask ({64{1'b1}})
      );
    end
    assign read_even[c] = read_word[c][0];
    assign read_odd[c] = read_word[c][1];
  end

  // A read of the row that the beat at +1 writes in the same cycle returns unknown data, so no
  // byte of that word may match. The copy rule keeps every beat that is sent from reading that
  // row, but a beat that a rewind discards can still read it.
  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      conflict[c][0] = history_read_enable[c] & history_write_enable & (history_even_row[c] == history_write_row);
      conflict[c][1] = history_read_enable[c] & history_write_enable & (history_odd_row[c] == history_write_row);
    end
  end

  // apply the copy rule to every byte of every candidate
  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      excess[c] = {1'b0, pick_dist[c]} - {1'b0, pick_reach, 4'd0};
      for (int i = 0; i < POSITIONS; i++) begin
        legal[c][i] = pick_slot_valid[c] & (excess[c][11] | (excess[c][10:0] <= 11'(i)));
      end
    end
  end

  // Place each read in a 24-byte window that starts at the word of byte 0's source. A new
  // candidate fills words 0 and 1, or 1 and 2 when it reads from the next word, and the
  // continuation fills all three from copies 0 and 1.
  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      for (int s = 0; s < 8; s++) begin
        shift[c][s] = (pick_shift[c] == 3'(s));
      end
      for (int i = 0; i < POSITIONS; i++) begin
        upper_word[c][i] = (4'(pick_shift[c]) + 4'(i % 8)) >= 4'd8;
      end
      word_cover[c][0] = !pick_upper[c];
      word_cover[c][1] = 1'b1;
      word_cover[c][2] = pick_upper[c];
      word_odd[c][0] = pick_first_odd[c];
      word_odd[c][1] = pick_upper[c] == pick_first_odd[c];
      word_odd[c][2] = !pick_first_odd[c];
    end
    if (pick_continue) begin
      word_cover[0] = 3'b111;
      word_odd[0][2] = pick_first_odd[0];
    end
  end

  // register the read's use beside the macro output
  clock_gate u_gate (
    .clk         (clk),
    .enable      (pick_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pick_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_conflict <= conflict;
    read_data <= pick_data;
    read_pos <= pick_pos;
    read_first <= pick_first;
    read_last <= pick_last;
    read_try <= pick_try;
    read_epoch <= pick_epoch;
    read_continue <= pick_continue;
    read_slot_valid <= pick_slot_valid;
    read_dist <= pick_dist;
    read_shift <= shift;
    read_legal <= legal;
    read_upper_word <= upper_word;
    read_word_cover <= word_cover;
    read_word_odd <= word_odd;
  end

endmodule
