// Receive history
module rx_history (
  input  logic         clk,
  input  logic [3:0]   rd_en,
  input  logic [23:0]  rd_addr,
  output logic [255:0] rd_data,
  input  logic [3:0]   wr_en,
  input  logic [5:0]   wr_addr,
  input  logic [127:0] wr_data
);

  // Word w of the history is in bank w mod 4, row w / 4. An output beat is two words, so
  // even banks take its low half and odd banks its high half.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_64x64 u_ram (
      .clk     (clk),
      .rd_en   (rd_en[b]),
      .rd_addr (rd_addr[6*b+:6]),
      .rd_data (rd_data[64*b+:64]),
      .wr_en   (wr_en[b]),
      .wr_addr (wr_addr),
      .wr_data (wr_data[64*(b%2)+:64]),
      .wr_mask ({64{1'b1}})
    );
  end

endmodule
