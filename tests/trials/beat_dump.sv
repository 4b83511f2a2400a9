// Beat dump at the probe stage
module beat_dump;
  int    file;
  string name;

  // open the dump that +beat_file names
  initial begin
    if (!$value$plusargs("beat_file=%s", name))
      $fatal(1, "beat dump: no +beat_file");
    file = $fopen(name, "w");
  end

  // time, position, data, first beat, follows the beat before, marker position
  always @(posedge lzc_tb.dut.core_clk)
    if (lzc_tb.dut.u_tx_probe.hash_valid)
      $fdisplay(file, "%0t %0d %h %0d %0d %0d", $time, lzc_tb.dut.u_tx_probe.hash_pos,
                lzc_tb.dut.u_tx_probe.hash_data, lzc_tb.dut.u_tx_probe.hash_first,
                lzc_tb.dut.u_tx_probe.hash_contiguous, lzc_tb.dut.u_tx_probe.hash_window_base);
endmodule
