// Far continuation gates of release 1.5
module far_continuation (
  // found-stage registers of the candidate stage, from their inverting outputs
  input  logic [7:0]        found_n,
  input  logic [7:0][2:0]   found_shift_n,
  input  logic [7:0]        found_upper_n,
  input  logic [7:0][7:0]   found_earlier_n,
  input  logic [7:0][10:0]  found_dist_n,
  input  logic              found_valid_n,
  input  logic              found_contiguous_n,
  input  logic              continue_valid_n,
  input  logic [10:0]       continue_dist_n,

  // compare result of the last continuation, from the compare stage's registers
  input  logic              verify_continue_valid_n,
  input  logic              verify_continue_broken_n,
  input  logic [10:0]       verify_continue_dist_n,

  input  logic              rst_n,

  // next state of the continuation registers under the release 1.4 rule
  input  logic [10:0]       continue_dist_next_old,
  input  logic              continue_valid_next_old,

  output logic [10:0]       continue_dist_next,
  output logic              continue_valid_next
);

  logic [7:0]  reach;
  logic [7:0]  far;
  logic [10:0] far_dist;
  logic        stale;
  logic        use_continue;
  logic        take_far;

  // hits whose read covers byte 15
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      reach[b] = !found_n[b] & ((found_shift_n[b] == 3'b111) | !found_upper_n[b]);
    end
  end

  // pick the one with the highest index
  always_comb begin
    far_dist = '0;
    for (int b = 0; b < 8; b++) begin
      far[b] = reach[b];
      for (int c = 0; c < 8; c++) begin
        if (c != b) begin
          far[b] = far[b] & !(reach[c] & !found_earlier_n[b][c]);
        end
      end
      far_dist = far_dist | ({11{far[b]}} & ~found_dist_n[b]);
    end
  end

  // the continuation in use, as the candidate stage forms it
  assign stale = !verify_continue_valid_n & !verify_continue_broken_n & (verify_continue_dist_n == continue_dist_n);
  assign use_continue = !found_valid_n & !continue_valid_n & !found_contiguous_n & !stale;

  // a beat without a continuation in use hands on the far hit
  assign take_far = !found_valid_n & !use_continue;
  assign continue_dist_next = take_far ? far_dist : continue_dist_next_old;
  assign continue_valid_next = continue_valid_next_old | (rst_n & !found_valid_n & |reach);

endmodule
