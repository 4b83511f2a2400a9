// History reads a beat
module reads_monitor;
  longint beats;
  longint reads;

  // count the copies that each chosen beat reads
  always @(posedge lzc_tb.dut.core_clk)
    if (lzc_tb.dut.u_tx_candidate.pick_valid) begin
      beats++;
      reads += $countones(lzc_tb.dut.u_tx_candidate.history_read_enable);
    end

  final
    $display("READS %0d beats, %0d copy reads, %0.3f a beat", beats, reads, real'(reads) / real'(beats));
endmodule
