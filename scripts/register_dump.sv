// Value dump of the bench's design
module register_dump;

  string file;

  // dump every signal of the design from time zero, arrays included
  initial begin
    if (!$value$plusargs("register_vcd=%s", file))
      file = "registers.vcd";
    $dumpfile(file);
    $dumpvars(0, lzc_tb.dut);
  end

endmodule
