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

  // bypass for test
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
