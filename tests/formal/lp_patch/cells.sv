// Clock cell models for the proofs

// The gate latches its enable while the clock is low and passes the clock
// while the latched enable is high.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module CKINVDCx5p33_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
