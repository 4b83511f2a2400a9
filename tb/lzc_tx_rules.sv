// Transmit candidate rules at the unit boundaries

// Prefix inserts and check bits, at the candidate table's ports
module tx_probe_rules (
  input logic              clk,
  input logic              rst_n,
  input logic              hash_valid,
  input logic [127:0]      hash_data,
  input logic [15:0]       hash_pos,
  input logic              hash_first,
  input logic [15:0]       hash_probe,
  input logic [15:0][7:0]  hash_bank,
  input logic [15:0][6:0]  hash_row,
  input logic [15:0]       hash_half,
  input logic [15:0][15:0] hash_check,
  input logic              hash_clear,
  input logic [7:0]        table_write_enable,
  input logic [7:0][6:0]   table_write_row,
  input logic [7:0]        table_write_half,
  input logic [7:0][31:0]  table_write_entry,
  input logic              table_write_clear,
  input logic              probe_valid,
  input logic [7:0]        probe_bank_valid,
  input logic [7:0]        probe_half,
  input logic [7:0][15:0]  probe_check,
  input logic [7:0][3:0]   probe_index
);

  bit          primed;
  bit          previous_valid;
  logic [15:0] previous_pos;
  int          clear_cycles;
  bit          due_valid;
  bit   [7:0]  due_insert;
  logic [7:0][6:0]  due_row;
  logic [7:0]       due_half;
  logic [7:0][31:0] due_entry;
  bit   [7:0]  due_probe;
  logic [7:0][3:0]  due_index;
  logic [7:0]       due_probe_half;
  logic [7:0][15:0] due_probe_check;
  longint      beats_checked;
  longint      crossing_checked;

  function automatic int bank_of(int j);
    for (int b = 0; b < 8; b++)
      if (hash_bank[j][b])
        return b;
    return -1;
  endfunction

  // Sample on the falling edge, where the registered results of the last
  // rising edge and the inputs of the next one are both settled.
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      primed = 0;
      previous_valid = 0;
      due_valid = 0;
      clear_cycles = 0;
    end
    else begin
      // check what the last rising edge wrote and registered
      if (due_valid && primed) begin
        for (int b = 0; b < 8; b++) begin
          if (due_insert[b] && !(table_write_enable[b] === 1'b1 && table_write_clear === 1'b0 &&
                                 table_write_row[b] === due_row[b] && table_write_half[b] === due_half[b] &&
                                 table_write_entry[b] === due_entry[b]))
            $error("tx rule: bank %0d did not insert the crossing prefix at %04h with its own check bits (wrote %0b row %0d half %0b entry %08h)",
                   b, due_entry[b][31:16], table_write_enable[b], table_write_row[b], table_write_half[b],
                   table_write_entry[b]);
          if (due_probe[b] && !(probe_valid === 1'b1 && probe_bank_valid[b] === 1'b1 &&
                                probe_index[b] === due_index[b] && probe_half[b] === due_probe_half[b] &&
                                probe_check[b] === due_probe_check[b]))
            $error("tx rule: bank %0d probed prefix %0d with check %04h, expected prefix %0d with its own check %04h",
                   b, probe_index[b], probe_check[b], due_index[b], due_probe_check[b]);
        end
      end
      due_valid = 0;

      // The clear and the cycles round it change what a beat inserts, so
      // beats near it are not judged.
      clear_cycles = hash_clear ? 0 : clear_cycles + 1;
      if (clear_cycles > 2)
        primed = 1;

      // form the expected inserts and probes of this beat
      if (hash_valid === 1'b1) begin
        bit contiguous;
        contiguous = previous_valid && hash_pos == previous_pos + 16'd16;
        due_insert = '0;
        due_probe = '0;
        for (int j = 0; j < 3; j++) begin
          int b;
          b = bank_of(j);
          if (contiguous && b >= 0 && !due_insert[b]) begin
            due_insert[b] = 1;
            due_row[b] = hash_row[j];
            due_half[b] = hash_half[j];
            due_entry[b] = {hash_pos - 16'd3 + 16'(j), hash_check[j]};
            crossing_checked++;
          end
        end
        for (int j = 0; j < 16; j++) begin
          int b;
          b = bank_of(j);
          if (hash_probe[j] && b >= 0 && !due_probe[b]) begin
            due_probe[b] = 1;
            due_index[b] = 4'(j);
            due_probe_half[b] = hash_half[j];
            due_probe_check[b] = hash_check[j];
          end
        end
        // a probe winner is inserted in its bank unless a crossing prefix takes it
        for (int b = 0; b < 8; b++)
          if (due_probe[b] && !due_insert[b]) begin
            int j;
            j = due_index[b];
            due_insert[b] = 1;
            due_row[b] = hash_row[j];
            due_half[b] = hash_half[j];
            due_entry[b] = {hash_pos - 16'd3 + 16'(j), hash_check[j]};
          end
        if (hash_clear !== 1'b1)
          due_valid = 1;
        beats_checked++;
        previous_valid = 1;
        previous_pos = hash_pos;
      end
    end
  end

  final
    if (beats_checked > 0)
      $display("tx rules: %0d beats, %0d crossing prefixes checked at the candidate table", beats_checked,
               crossing_checked);

endmodule

// The continuation that each beat hands to the next, at the chosen copies
module tx_candidate_rules (
  input logic            clk,
  input logic            rst_n,
  input logic            verify_continue_valid,
  input logic [10:0]     verify_continue_dist,
  input logic            verify_continue_broken,
  input logic            pick_valid,
  input logic [15:0]     pick_pos,
  input logic [3:0]      pick_slot_valid,
  input logic [3:0][10:0] pick_dist,
  input logic [3:0][2:0] pick_shift,
  input logic [3:0]      pick_upper,
  input logic            pick_continue
);

  bit          previous_valid;
  logic [15:0] previous_pos;
  bit          carried;
  logic [10:0] carried_dist;
  bit          broken;
  logic [10:0] broken_dist;
  longint      continued;
  longint      refused;
  longint      jumps;

  // A new candidate can run into the next beat only if its read reaches byte 15
  function automatic bit reaches(int slot);
    return pick_slot_valid[slot] && (pick_shift[slot] == 3'd0 || pick_upper[slot]);
  endfunction

  // Sample on the falling edge. A beat shown at the chosen copies was in the
  // stage before them one cycle earlier, where the compare result of that
  // cycle judged it.
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      previous_valid = 0;
      carried = 0;
      broken = 0;
    end
    else begin
      if (pick_valid === 1'b1) begin
        bit follows;
        bit stale;
        bit expect_continue;
        follows = previous_valid && pick_pos == previous_pos + 16'd16;
        stale = broken && broken_dist == carried_dist;
        expect_continue = carried && follows && !stale;
        if (!follows)
          jumps++;
        if (carried && follows && stale)
          refused++;

        // check the continuation of this beat
        if (pick_continue !== expect_continue)
          $error("tx rule: beat at %04h %s the continuation at distance %0d (%s, %s, %s)",
                 pick_pos, pick_continue ? "used" : "did not use", carried_dist,
                 carried ? "carried" : "none carried", follows ? "follows" : "does not follow",
                 stale ? "compare broken" : "no broken compare");
        else if (expect_continue && pick_dist[0] !== carried_dist)
          $error("tx rule: beat at %04h continued at distance %0d, expected %0d", pick_pos, pick_dist[0],
                 carried_dist);
        if (expect_continue)
          continued++;

        // Form the continuation of the next beat. Of the new candidates read,
        // the highest-ranked one that reaches byte 15 is taken. A continuation
        // in use counts as reaching and yields to any such new candidate.
        if (expect_continue) begin
          carried = 1;
          if (reaches(3))
            carried_dist = pick_dist[3];
          else if (reaches(2))
            carried_dist = pick_dist[2];
        end
        else begin
          carried = 0;
          for (int slot = 0; slot < 4; slot++)
            if (reaches(slot)) begin
              carried = 1;
              carried_dist = pick_dist[slot];
            end
        end
        previous_valid = 1;
        previous_pos = pick_pos;
      end

      // keep this cycle's compare result for the beat shown next
      broken = verify_continue_valid === 1'b1 && verify_continue_broken === 1'b1;
      broken_dist = verify_continue_dist;
    end
  end

  final
    if (continued > 0)
      $display("tx rules: %0d continued copies, %0d refused after a broken compare, %0d position jumps", continued,
               refused, jumps);

endmodule

// A history word is withheld only while the same cycle's write overwrites it
module tx_history_rules (
  input logic            clk,
  input logic            rst_n,
  input logic            history_write_enable,
  input logic [6:0]      history_write_row,
  input logic [3:0]      history_read_enable,
  input logic [3:0][6:0] history_even_row,
  input logic [3:0][6:0] history_odd_row,
  input logic            pick_valid,
  input logic [3:0][1:0] read_conflict,
  input logic            read_valid
);

  bit             due_valid;
  logic [3:0][1:0] due_conflict;
  longint         reads_checked;

  always @(negedge clk) begin
    if (rst_n !== 1'b1)
      due_valid = 0;
    else begin
      if (due_valid && read_valid === 1'b1 && read_conflict !== due_conflict)
        $error("tx rule: history words marked overwritten %02h, expected %02h", read_conflict, due_conflict);
      due_valid = pick_valid === 1'b1;
      for (int c = 0; c < 4; c++) begin
        due_conflict[c][0] = history_read_enable[c] && history_write_enable && history_even_row[c] == history_write_row;
        due_conflict[c][1] = history_read_enable[c] && history_write_enable && history_odd_row[c] == history_write_row;
      end
      if (due_valid)
        reads_checked++;
    end
  end

  final
    if (reads_checked > 0)
      $display("tx rules: %0d history reads checked", reads_checked);

endmodule

// A continuation compare result stands for the one cycle after its read
module tx_verify_rules (
  input logic            clk,
  input logic            rst_n,
  input logic            read_valid,
  input logic            read_continue,
  input logic [3:0][10:0] read_dist,
  input logic            verify_continue_valid,
  input logic [10:0]     verify_continue_dist
);

  bit          due;
  logic [10:0] due_dist;
  longint      results;

  always @(negedge clk) begin
    if (rst_n !== 1'b1)
      due = 0;
    else begin
      if (verify_continue_valid !== due)
        $error("tx rule: continuation compare result %s in a cycle %s a continuation read",
               verify_continue_valid ? "valid" : "not valid", due ? "after" : "not after");
      else if (due && verify_continue_dist !== due_dist)
        $error("tx rule: continuation compare result for distance %0d, the read was at %0d",
               verify_continue_dist, due_dist);
      if (due)
        results++;
      due = read_valid === 1'b1 && read_continue === 1'b1;
      due_dist = read_dist[0];
    end
  end

  final
    if (results > 0)
      $display("tx rules: %0d continuation compare results checked", results);

endmodule

bind tx_probe tx_probe_rules u_rules (.*);
bind tx_candidate tx_candidate_rules u_rules (.*);
bind tx_history tx_history_rules u_rules (.*);
bind tx_verify tx_verify_rules u_rules (.*);
