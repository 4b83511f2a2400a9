// Clock inverter wrapper
module clock_inverter (
  input  logic clk,
  output logic clk_n
);

  CKINVDCx5p33_ASAP7_75t_R u_inv (
    .A (clk),
    .Y (clk_n)
  );

endmodule
