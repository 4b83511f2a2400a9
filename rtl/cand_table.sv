// Candidate table, eight banks
module cand_table (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // table read and write ports
  input  logic [7:0]         table_read_enable,
  input  logic [7:0][6:0]    table_read_row,
  input  logic [7:0]         table_write_enable,
  input  logic [7:0][6:0]    table_write_row,
  input  logic [7:0]         table_write_half,
  input  logic [7:0][31:0]   table_write_entry,
  input  logic               table_write_clear,

  // granted probes
  input  logic               probe_valid,
  input  logic [127:0]       probe_data,
  input  logic [15:0]        probe_pos,
  input  logic               probe_first,
  input  logic               probe_last,
  input  logic               probe_try,
  input  logic [1:0]         probe_epoch,
  input  logic               probe_contiguous,
  input  logic [6:0]         probe_reach,
  input  logic [7:0]         probe_bank_valid,
  input  logic [7:0]         probe_half,
  input  logic [7:0][15:0]   probe_check,
  input  logic [7:0][3:0]    probe_index,
  input  logic [7:0]         probe_conflict,
  input  logic [7:0]         probe_forward,
  input  logic [7:0][15:0]   probe_forward_pos,

  // entries found
  output logic               table_valid,
  output logic [127:0]       table_data,
  output logic [15:0]        table_pos,
  output logic               table_first,
  output logic               table_last,
  output logic               table_try,
  output logic [1:0]         table_epoch,
  output logic               table_contiguous,
  output logic [6:0]         table_reach,
  output logic [7:0]         table_hit,
  output logic [7:0][15:0]   table_source,
  output logic [7:0][3:0]    table_index,
  output logic [7:0][7:0]    table_earlier
);

  localparam int BANKS = 8;

  logic                 gated_clk;
  logic [7:0][63:0]     read_data;
  logic [7:0][31:0]     entry;
  logic [7:0]           hit;
  logic [7:0][15:0]     source;
  logic [7:0][7:0]      earlier;

  // table macros, both halves written by the clear
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_128x64 u_ram (
      .clk     (clk),
      .rd_en   (table_read_enable[b]),
      .rd_addr (table_read_row[b]),
      .rd_data (read_data[b]),
      .wr_en   (table_write_enable[b]),
      .wr_addr (table_write_row[b]),
      .wr_data ({table_write_entry[b], table_write_entry[b]}),
      .wr_mask ({{32{table_write_half[b] | table_write_clear}}, {32{!table_write_half[b] | table_write_clear}}})
    );
  end

  // select the probed entry and compare its check
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      entry[b] = probe_half[b] ? read_data[b][63:32] : read_data[b][31:0];
      hit[b] = probe_bank_valid[b] & (probe_forward[b] | (!probe_conflict[b] & (entry[b][15:0] == probe_check[b])));
      source[b] = probe_forward[b] ? probe_forward_pos[b] : entry[b][31:16];
    end
  end

  // order the banks by the position of their probe
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < BANKS; c++) begin
        earlier[b][c] = probe_index[b] < probe_index[c];
      end
    end
  end

  // register the entries found
  clock_gate u_gate (
    .clk         (clk),
    .enable      (probe_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= probe_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    table_data <= probe_data;
    table_pos <= probe_pos;
    table_first <= probe_first;
    table_last <= probe_last;
    table_try <= probe_try;
    table_epoch <= probe_epoch;
    table_contiguous <= probe_contiguous;
    table_reach <= probe_reach;
    table_hit <= hit;
    table_source <= source;
    table_index <= probe_index;
    table_earlier <= earlier;
  end

endmodule
