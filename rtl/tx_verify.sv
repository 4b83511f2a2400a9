// Candidate byte compare
module tx_verify #(
  parameter int POSITIONS = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // history words read and their use
  input  logic [3:0][63:0]   read_even,
  input  logic [3:0][63:0]   read_odd,
  input  logic [3:0][1:0]    read_conflict,
  input  logic               read_valid,
  input  logic [127:0]       read_data,
  input  logic [15:0]        read_pos,
  input  logic               read_first,
  input  logic               read_last,
  input  logic               read_try,
  input  logic [1:0]         read_epoch,
  input  logic               read_continue,
  input  logic [3:0]         read_slot_valid,
  input  logic [3:0][10:0]   read_dist,
  input  logic [3:0][7:0]    read_shift,
  input  logic [3:0][15:0]   read_legal,
  input  logic [3:0][15:0]   read_upper_word,
  input  logic [3:0][2:0]    read_word_cover,
  input  logic [3:0][2:0]    read_word_odd,

  // verified beat to the packer
  output logic               ver_valid,
  output logic [127:0]       ver_data,
  output logic [15:0]        ver_pos,
  output logic               ver_first,
  output logic               ver_last,
  output logic               ver_try,
  output logic [1:0]         ver_epoch,
  output logic [3:0]         ver_cand_valid,
  output logic [43:0]        ver_cand_dist,
  output logic [63:0]        ver_cand_match,

  // compare result of the last continuation
  output logic               verify_continue_valid,
  output logic [10:0]        verify_continue_dist,
  output logic               verify_continue_broken
);

  localparam int COPIES = 4;

  logic              gated_clk;
  logic [3:0][2:0][63:0]  word;
  logic [3:0][2:0]        word_usable;
  logic [3:0][191:0]      window;
  logic [3:0][127:0]      source;
  logic [3:0][15:0]       match;

  // gather the three window words of each candidate
  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      for (int w = 0; w < 3; w++) begin
        if (c == 0 && w == 2 && read_continue) begin
          word[c][w] = read_word_odd[c][w] ? read_odd[1] : read_even[1];
          word_usable[c][w] = read_word_cover[c][w] & !read_conflict[1][read_word_odd[c][w]];
        end else begin
          word[c][w] = read_word_odd[c][w] ? read_odd[c] : read_even[c];
          word_usable[c][w] = read_word_cover[c][w] & !read_conflict[c][read_word_odd[c][w]];
        end
      end
      window[c] = {word[c][2], word[c][1], word[c][0]};
    end
  end

  // align the window to the beat and compare every byte
  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      for (int i = 0; i < POSITIONS; i++) begin
        source[c][8*i +: 8] = '0;
        for (int s = 0; s < 8; s++) begin
          source[c][8*i +: 8] = source[c][8*i +: 8] | ({8{read_shift[c][s]}} & window[c][8*(i+s) +: 8]);
        end
        match[c][i] = (source[c][8*i +: 8] == read_data[8*i +: 8]) & read_legal[c][i] & word_usable[c][i/8 + 32'(read_upper_word[c][i])];
      end
    end
  end

  // register the verified beat
  clock_gate u_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The continuation result is valid for one cycle only, so it judges the one beat then in
  // the candidate stage. Held until the next continuation compare, it could refuse its
  // distance for good, because a refused continuation is never compared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ver_valid <= 1'b0;
      verify_continue_valid <= 1'b0;
    end else begin
      ver_valid <= read_valid;
      verify_continue_valid <= read_valid & read_continue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid & read_continue) begin
      verify_continue_dist <= read_dist[0];
      verify_continue_broken <= !match[0][15];
    end
  end

  always_ff @(posedge gated_clk) begin
    ver_data <= read_data;
    ver_pos <= read_pos;
    ver_first <= read_first;
    ver_last <= read_last;
    ver_try <= read_try;
    ver_epoch <= read_epoch;
    ver_cand_valid <= read_slot_valid;
    for (int c = 0; c < COPIES; c++) begin
      ver_cand_dist[11*c +: 11] <= read_dist[c];
      ver_cand_match[16*c +: 16] <= match[c];
    end
  end

endmodule
