// Receive token parser
module rx_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         lk_valid,
  input  logic [1:0]   lk_kind,
  input  logic [127:0] lk_data,
  input  logic         lk_cut,
  output logic         lk_ready,
  output logic         pr_valid,
  output logic         pr_first,
  output logic         pr_last,
  output logic         pr_error,
  output logic         pr_cut,
  output logic         pr_cut_started,
  output logic [6:0]   pr_beat,
  output logic [151:0] pr_window,
  output logic [1:0]   pr_skip,
  output logic         pr_copy,
  output logic [3:0]   pr_copy_first,
  output logic [3:0]   pr_copy_more,
  output logic [10:0]  pr_distance,
  output logic         ev_rx_marker,
  output logic         ev_rx_malformed
);

  localparam logic [1:0]  KIND_LATER   = 2'd0;
  localparam logic [1:0]  KIND_RAW     = 2'd1;
  localparam logic [1:0]  KIND_PACKED  = 2'd2;
  localparam logic [1:0]  KIND_MARKER  = 2'd3;
  localparam logic [10:0] DISTANCE_MIN = 11'd16;
  localparam logic [10:0] DISTANCE_MAX = 11'd1967;

  // link beat slots, a ring of 64 stream bytes
  logic [127:0] slot_data [4];
  logic [1:0]   slot_kind [4];
  logic [3:0]   slot_cut;
  logic [3:0]   slot_full;
  logic [3:0]   slot_old;
  logic         starved;
  logic         settle;
  logic         flit_go;
  logic [3:0]   slot_marker;
  logic [1:0]   tail;
  logic [1:0]   head;
  logic [3:0]   offset;
  logic [5:0]   pointer;
  logic [5:0]   turn;
  logic [1:0]   head_next;
  logic [3:0]   offset_next;
  logic         accept;
  logic [7:0]   ring [64];

  // flit state
  logic         hunting;
  logic         in_flit;
  logic         flit_raw;
  logic         at_start;
  logic [1:0]   flit_slot;
  logic [1:0]   beat_index;
  logic [6:0]   write_beat;
  logic [6:0]   marker_beats;
  logic         has_copy;
  logic [10:0]  last_distance;
  logic         abort;

  // descriptor lengths at every byte of the ring
  logic [3:0]   step_offset [64];
  logic [1:0]   step_slots [64];
  logic [1:0]   end_slots [64];

  // selected descriptor
  logic [3:0]   next_offset;
  logic [1:0]   next_slots;
  logic [1:0]   last_slots;
  logic [1:0]   head1;
  logic [1:0]   head2;
  logic         start_slot;
  logic [1:0]   head_index;
  logic         spent;
  logic         too_long;
  logic         current_ok;
  logic [3:0]   slot_later;
  logic         current_stop;
  logic         later1;
  logic         stop1;
  logic         later2;
  logic         stop2;
  logic         need1;
  logic         need2;
  logic         ready;
  logic         broken;
  logic         broken_by_cut;
  logic [3:0]   stale;
  logic [2:0]   stale_count;

  // decisions of the cycle
  logic         take_marker;
  logic         drop_slot;
  logic         emit_raw;
  logic         emit_packed;
  logic         emit;
  logic         give_up;
  logic         malformed;
  logic         cut;
  logic         cut_started;
  logic [2:0]   advance;
  logic [3:0]   released;

  // descriptor fields
  logic [7:0]   by32 [50];
  logic [7:0]   by16 [34];
  logic [7:0]   by8 [26];
  logic [7:0]   by4 [22];
  logic [7:0]   by2 [20];
  logic [7:0]   pointer_byte [19];
  logic [7:0]   code;
  logic [7:0]   param;
  logic         is_literal;
  logic         is_copy;
  logic         is_continued;
  logic         fits;
  logic         copy_known;
  logic [10:0]  new_distance;
  logic [10:0]  distance;
  logic         copy_error;
  logic         continued_error;
  logic [10:0]  reach;
  logic         error;
  logic [151:0] pointer_bytes;
  logic [1:0]   skip;

  // store the link beats
  assign lk_ready = ~slot_full[tail];
  assign accept   = lk_valid & lk_ready;

  for (genvar j = 0; j < 4; j++) begin : g_slot
    logic         slot_clk;
    logic [127:0] data;
    logic [1:0]   kind;
    logic         cut_mark;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && (tail == 2'(j))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data     <= lk_data;
      kind     <= lk_kind;
      cut_mark <= lk_cut;
    end

    assign slot_data[j] = data;
    assign slot_kind[j] = kind;
    assign slot_cut[j]  = cut_mark;

    for (genvar i = 0; i < 16; i++) begin : g_byte
      assign ring[16*j+i] = slot_data[j][8*i+:8];
    end
  end

  // The length of a descriptor is found at every byte before the pointer picks one, so that
  // the pointer loop is a select and a few gates. A first byte of no known form counts as one
  // byte long, so that it never waits for more beats. Other malformed fields keep the length
  // of their form and are caught on the selected descriptor.
  for (genvar k = 0; k < 64; k++) begin : g_length
    logic [7:0] head_byte;
    logic [3:0] next_byte;
    logic       literal;
    logic       copy;
    logic       continued;
    logic [4:0] length;
    logic [5:0] next;

    assign head_byte  = ring[k];
    assign next_byte  = ring[(k+1)%64][3:0];
    assign literal    = head_byte == 8'h00;
    assign copy       = head_byte[7:4] == 4'b1000;
    assign continued  = head_byte[7:4] == 4'b1100;

    always_comb begin
      if (literal) begin
        length = 5'd17;
      end else if (copy) begin
        length = 5'd18 - {1'b0, next_byte};
      end else if (continued) begin
        length = 5'd17 - {1'b0, next_byte};
      end else begin
        length = 5'd1;
      end
    end

    assign next = 6'(k % 16) + {1'b0, length};
    assign step_offset[k] = next[3:0];
    assign step_slots[k]  = next[5:4];
    assign end_slots[k]   = 2'((next - 6'd1) >> 4);
  end

  // select the descriptor at the pointer
  assign pointer     = {head, offset};
  assign next_offset = step_offset[pointer];
  assign next_slots  = step_slots[pointer];
  assign last_slots  = end_slots[pointer];

  // Check the slots that the descriptor needs. A later beat continues the flit, and anything
  // else (a start, a marker or a cut) ends it.
  for (genvar j = 0; j < 4; j++) begin : g_later
    assign slot_later[j]  = slot_full[j] & ~slot_cut[j] & (slot_kind[j] == KIND_LATER);
    assign slot_marker[j] = slot_full[j] & ~slot_cut[j] & (slot_kind[j] == KIND_MARKER);
  end

  // While hunting, every slot ahead of the next marker is dropped in one cycle. The parser
  // can then win back the cycles that a malformed or cut flit held it, because the link keeps
  // delivering one beat a cycle and the FIFOs cannot be read any faster.
  for (genvar i = 0; i < 4; i++) begin : g_stale
    assign stale[i] = slot_full[2'(head + 2'(i))] & ~slot_marker[2'(head + 2'(i))];
  end

  always_comb begin
    if (!stale[0]) begin
      stale_count = 3'd0;
    end else if (!stale[1]) begin
      stale_count = 3'd1;
    end else if (!stale[2]) begin
      stale_count = 3'd2;
    end else if (!stale[3]) begin
      stale_count = 3'd3;
    end else begin
      stale_count = 3'd4;
    end
  end

  assign head1         = head + 2'd1;
  assign head2         = head + 2'd2;
  assign start_slot    = ~in_flit | at_start;
  assign current_ok    = slot_full[head] & (start_slot | slot_later[head]);
  assign current_stop  = slot_full[head] & ~start_slot & ~slot_later[head];
  assign later1        = slot_later[head1];
  assign stop1         = slot_full[head1] & ~slot_later[head1];
  assign later2        = slot_later[head2];
  assign stop2         = slot_full[head2] & ~slot_later[head2];
  assign need1         = last_slots != 2'd0;
  assign need2         = last_slots[1];

  // A compressed flit carries at most three link beats, so a descriptor that reaches past
  // its third beat is malformed whatever follows, and so is a flit whose three beats are used
  // up before its fourth output beat. The length is trusted only once byte 1 is in, except in
  // the third beat, where every known form already runs past the end.
  assign head_index = in_flit ? flit_slot : 2'd0;
  assign spent      = head_index == 2'd3;
  assign too_long   = spent
                    | ((({1'b0, head_index} + {1'b0, last_slots}) > 3'd2)
                       & ((offset != 4'd15) | slot_full[head1] | head_index[1]));

  assign ready         = current_ok & ~too_long & (~need1 | later1) & (~need2 | later2);
  assign broken        = current_stop | spent | (current_ok & too_long)
                       | (current_ok & need1 & (stop1 | (later1 & need2 & stop2)));
  assign broken_by_cut = ~spent
                       & ((current_stop & slot_cut[head])
                          | (current_ok & ~too_long & need1 & ((stop1 & slot_cut[head1])
                                                               | (later1 & need2 & stop2 & slot_cut[head2]))));

  // A malformed beat sent out in the previous cycle stops the flit now.
  assign abort = pr_valid & pr_error;

  // decide the cycle
  always_comb begin
    take_marker = 1'b0;
    drop_slot   = 1'b0;
    emit_raw    = 1'b0;
    emit_packed = 1'b0;
    give_up     = 1'b0;
    malformed   = 1'b0;
    cut         = 1'b0;
    cut_started = 1'b0;
    if (hunting || abort) begin
      take_marker = slot_marker[head];
      drop_slot   = stale[0];
    end else if (!in_flit) begin
      if (slot_full[head] && slot_cut[head]) begin
        drop_slot = 1'b1;
        give_up   = 1'b1;
      end else if (slot_full[head]) begin
        case (slot_kind[head])
          KIND_MARKER: take_marker = 1'b1;
          // A later beat with no flit open means that a start beat was lost, so the history
          // is behind the transmitter's. Flag it and discard up to the next marker.
          KIND_LATER: begin
            drop_slot = 1'b1;
            give_up   = 1'b1;
            malformed = 1'b1;
          end
          KIND_RAW:    emit_raw    = flit_go;
          KIND_PACKED: begin
            emit_packed = ready & flit_go;
            give_up     = ~ready & broken;
            malformed   = ~ready & broken & ~broken_by_cut;
            cut         = ~ready & broken;
          end
        endcase
      end
    end else if (flit_raw) begin
      emit_raw    = slot_later[head];
      give_up     = slot_full[head] & ~slot_later[head];
      malformed   = slot_full[head] & ~slot_later[head] & ~slot_cut[head];
      cut         = give_up;
      cut_started = 1'b1;
    end else begin
      emit_packed = ready;
      give_up     = ~ready & broken;
      malformed   = ~ready & broken & ~broken_by_cut;
      cut         = ~ready & broken;
      cut_started = 1'b1;
    end
  end

  assign emit = emit_raw | emit_packed;

  // count the slots passed
  always_comb begin
    if (hunting || abort) begin
      advance = take_marker ? 3'd1 : stale_count;
    end else if (take_marker || drop_slot || emit_raw) begin
      advance = 3'd1;
    end else if (emit_packed && beat_index == 2'd3) begin
      advance = {1'b0, last_slots} + 3'd1;
    end else if (emit_packed) begin
      advance = {1'b0, next_slots};
    end else begin
      advance = 3'd0;
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_release
    logic [1:0] distance_from_head;

    assign distance_from_head = 2'(j) - head;
    assign released[j]        = {1'b0, distance_from_head} < advance;
  end

  // move the pointer
  assign head_next = head + advance[1:0];

  always_comb begin
    if (emit_packed && beat_index != 2'd3) begin
      offset_next = next_offset;
    end else if (advance != 3'd0) begin
      offset_next = '0;
    end else begin
      offset_next = offset;
    end
  end

  // After the pipeline has run dry, the next flit starts only from a slot that was already
  // full in the previous cycle. A flit whose first descriptor straddles two link beats needs
  // that cycle anyway, so every flit leaves at the same latency and back-to-back flits never
  // slip behind by a cycle. The cycle is taken once a burst, because the beats queued behind
  // it cannot be read out of the FIFOs any faster than the link brings them.
  assign starved = ~|slot_full & ~lk_valid;
  assign flit_go = slot_old[head] | ~settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 1'b1;
    end else if (starved) begin
      settle <= 1'b1;
    end else if (emit && beat_index == 2'd0) begin
      settle <= 1'b0;
    end
  end

  // A copy of the pointer steers the rotation, so that its load stays off the pointer loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
      slot_old  <= '0;
      tail      <= '0;
      head      <= '0;
      offset    <= '0;
      turn      <= '0;
    end else begin
      slot_full <= (slot_full & ~released) | ({3'b000, accept} << tail);
      slot_old  <= slot_full & ~released;
      if (accept) begin
        tail <= tail + 2'd1;
      end
      head   <= head_next;
      offset <= offset_next;
      turn   <= {head_next, offset_next};
    end
  end

  // track the flit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hunting    <= 1'b1;
      in_flit    <= 1'b0;
      beat_index <= '0;
    end else begin
      if (take_marker) begin
        hunting <= 1'b0;
      end else if (abort || give_up) begin
        hunting <= 1'b1;
      end
      if (hunting || abort || give_up) begin
        in_flit    <= 1'b0;
        beat_index <= '0;
      end else if (emit) begin
        in_flit    <= beat_index != 2'd3;
        beat_index <= beat_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit && beat_index == 2'd0) begin
      flit_raw <= emit_raw;
    end
    if (emit_packed) begin
      at_start  <= start_slot & (next_slots == 2'd0);
      flit_slot <= head_index + next_slots;
    end
  end

  // count the history position and the beats since the marker
  always_ff @(posedge clk) begin
    if (take_marker) begin
      write_beat <= {slot_data[head][10:6], 2'b00};
      marker_beats <= '0;
    end else if (emit) begin
      write_beat <= write_beat + 7'd1;
      if (marker_beats != 7'h7f) begin
        marker_beats <= marker_beats + 7'd1;
      end
    end
  end

  // rotate the ring to the pointer
  for (genvar i = 0; i < 50; i++) begin : g_by32
    assign by32[i] = turn[5] ? ring[(i+32)%64] : ring[i];
  end
  for (genvar i = 0; i < 34; i++) begin : g_by16
    assign by16[i] = turn[4] ? by32[i+16] : by32[i];
  end
  for (genvar i = 0; i < 26; i++) begin : g_by8
    assign by8[i] = turn[3] ? by16[i+8] : by16[i];
  end
  for (genvar i = 0; i < 22; i++) begin : g_by4
    assign by4[i] = turn[2] ? by8[i+4] : by8[i];
  end
  for (genvar i = 0; i < 20; i++) begin : g_by2
    assign by2[i] = turn[1] ? by4[i+2] : by4[i];
  end
  for (genvar i = 0; i < 19; i++) begin : g_by1
    assign pointer_byte[i] = turn[0] ? by2[i+1] : by2[i];
  end

  // decode the descriptor at the pointer
  assign code         = pointer_byte[0];
  assign param        = pointer_byte[1];
  assign is_literal   = code == 8'h00;
  assign is_copy      = code[7:4] == 4'b1000;
  assign is_continued = code[7:4] == 4'b1100;
  assign fits         = ({1'b0, code[3:0]} + {1'b0, param[3:0]}) < 5'd16;
  assign copy_known   = has_copy & in_flit;
  assign new_distance = {param[6:4], pointer_byte[2]};
  assign distance     = is_continued ? last_distance : new_distance;
  assign reach        = {marker_beats, code[3:0]};

  // Check the fields, and a new distance against its bounds and the bytes since the marker. A
  // continued copy needs no distance check, because its distance passed when its copy was
  // taken, and the bytes since the marker have grown by at least one since.
  assign copy_error = ~(~param[7] & fits) | (new_distance < DISTANCE_MIN)
                    | (new_distance > DISTANCE_MAX) | (new_distance > reach);
  assign continued_error = ~((param[7:4] == 4'b0000) & fits & copy_known);

  always_comb begin
    if (is_literal) begin
      error = 1'b0;
    end else if (is_copy) begin
      error = copy_error;
    end else if (is_continued) begin
      error = continued_error;
    end else begin
      error = 1'b1;
    end
  end

  // pass the bytes at the pointer on, with the descriptor length in front of the literals
  for (genvar i = 0; i < 19; i++) begin : g_pointer_byte
    assign pointer_bytes[8*i+:8] = pointer_byte[i];
  end

  always_comb begin
    if (emit_raw) begin
      skip = 2'd0;
    end else if (is_literal) begin
      skip = 2'd1;
    end else if (is_copy) begin
      skip = 2'd3;
    end else begin
      skip = 2'd2;
    end
  end

  // keep the distance for a continued copy
  always_ff @(posedge clk) begin
    if (emit_packed) begin
      has_copy <= (has_copy & in_flit) | is_copy;
      if (is_copy) begin
        last_distance <= distance;
      end
    end
  end

  // register the decoded beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pr_valid        <= 1'b0;
      pr_error        <= 1'b0;
      pr_cut          <= 1'b0;
      ev_rx_marker    <= 1'b0;
      ev_rx_malformed <= 1'b0;
    end else begin
      pr_valid        <= emit;
      pr_error        <= emit_packed & error;
      pr_cut          <= cut;
      ev_rx_marker    <= take_marker;
      ev_rx_malformed <= abort | malformed;
    end
  end

  always_ff @(posedge clk) begin
    pr_first       <= beat_index == 2'd0;
    pr_last        <= beat_index == 2'd3;
    pr_cut_started <= cut_started;
    pr_beat        <= write_beat;
    pr_window      <= pointer_bytes;
    pr_skip        <= skip;
    pr_copy        <= emit_packed & ~is_literal;
    pr_copy_first  <= code[3:0];
    pr_copy_more   <= param[3:0];
    pr_distance    <= distance;
  end

endmodule
