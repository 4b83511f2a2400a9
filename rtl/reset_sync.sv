// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Assertion is synchronized as well as release, so that handshake outputs
  // gated by this reset only change after a clock edge.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Select the raw reset in test mode with kit cells of its own. Synthesis otherwise builds the
  // select with a consensus term that joins the raw reset to the output in functional mode.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst_n_out)
  );

endmodule
