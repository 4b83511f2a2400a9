// Transmit packer miter
module tx_packer_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ll_tx_retry,
  input  logic [1:0]   epoch,
  input  logic         ver_valid,
  input  logic [127:0] ver_data,
  input  logic [15:0]  ver_pos,
  input  logic         ver_first,
  input  logic         ver_last,
  input  logic         ver_try,
  input  logic [1:0]   ver_epoch,
  input  logic [3:0]   ver_cand_valid,
  input  logic [43:0]  ver_cand_dist,
  input  logic [63:0]  ver_cand_match
);

  typedef struct packed {
    logic         pk_valid;
    logic         pk_compressed;
    logic [1:0]   pk_beats;
    logic [511:0] pk_data;
    logic [1:0]   pk_epoch;
  } records_t;

  records_t base_out;
  records_t patched_out;
  logic     same_a;
  logic     same_b;
  logic     same_c;
  logic     same_state;
  logic     first = 1'b1;

  tx_packer_base base (
    .pk_valid      (base_out.pk_valid),
    .pk_compressed (base_out.pk_compressed),
    .pk_beats      (base_out.pk_beats),
    .pk_data       (base_out.pk_data),
    .pk_epoch      (base_out.pk_epoch),
    .*
  );

  tx_packer_patched patched (
    .scan_en       (1'b0),
    .pk_valid      (patched_out.pk_valid),
    .pk_compressed (patched_out.pk_compressed),
    .pk_beats      (patched_out.pk_beats),
    .pk_data       (patched_out.pk_data),
    .pk_epoch      (patched_out.pk_epoch),
    .*
  );

  // pair every register, stage by stage
  assign same_a = patched.drain == base.drain
               && patched.a_valid == base.a_valid
               && patched.a_follows == base.a_follows
               && patched.a_first == base.a_first
               && patched.a_last == base.a_last
               && patched.a_try == base.a_try
               && patched.a_beat == base.a_beat
               && patched.a_epoch == base.a_epoch
               && patched.a_data == base.a_data
               && patched.a_length == base.a_length
               && patched.a_starts == base.a_starts
               && patched.a_dist == base.a_dist
               && patched.a_two == base.a_two
               && patched.a_three == base.a_three
               && patched.a_eq_old == base.a_eq_old
               && patched.a_eq_prev == base.a_eq_prev
               && patched.a_ge == base.a_ge
               && patched.a_gt == base.a_gt
               && patched.a_ge_less_one == base.a_ge_less_one;

  assign same_b = patched.b_valid == base.b_valid
               && patched.b_chosen == base.b_chosen
               && patched.carry_valid == base.carry_valid
               && patched.b_first == base.b_first
               && patched.b_last == base.b_last
               && patched.b_try == base.b_try
               && patched.b_beat == base.b_beat
               && patched.b_epoch == base.b_epoch
               && patched.b_data == base.b_data
               && patched.b_choose == base.b_choose
               && patched.b_cont == base.b_cont
               && patched.b_length == base.b_length
               && patched.b_starts == base.b_starts
               && patched.b_dist == base.b_dist
               && patched.carry_dist == base.carry_dist;

  assign same_c = patched.c_valid == base.c_valid
               && patched.length == base.length
               && patched.c_first == base.c_first
               && patched.c_last == base.c_last
               && patched.c_try == base.c_try
               && patched.c_beat == base.c_beat
               && patched.c_epoch == base.c_epoch
               && patched.c_data == base.c_data
               && patched.c_token == base.c_token
               && patched.c_offset == base.c_offset;

  assign same_state = same_a && same_b && same_c
                   && patched.stream == base.stream
                   && patched.raw == base.raw
                   && patched.pk_valid == base.pk_valid
                   && patched.pk_compressed == base.pk_compressed
                   && patched.pk_beats == base.pk_beats
                   && patched.pk_epoch == base.pk_epoch;

  // start both copies from one power-up state
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (same_state);
    end
  end

  // compare the outputs and the registers
  always_comb begin
    assert (patched_out == base_out);
`ifndef OUTPUTS_ONLY
    assert (same_state);
`endif
  end

endmodule
