// Receive lane group capture
module rx_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] phy_data,
  input  logic        phy_valid,
  input  logic        phy_start,
  output logic [63:0] cap_data,
  output logic        cap_valid,
  output logic        cap_start
);

  // register the flags at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      cap_start <= 1'b0;
    end else begin
      cap_valid <= phy_valid;
      cap_start <= phy_start;
    end
  end

  // register the data at the pins
  always_ff @(posedge clk) begin
    cap_data <= phy_data;
  end

endmodule
