// Checkpoint table unit testbench
`timescale 1ns/1ps

module tx_checkpoint_tb;

  localparam int DEPTH = 64;
  localparam int RANDOM_ROUNDS = 3000;
  localparam int MAX_REPORTS = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        ll_tx_ack = 1'b0;
  logic        ll_tx_retry = 1'b0;
  logic        alloc_valid = 1'b0;
  logic [15:0] alloc_pos = '0;
  logic [15:0] next_pos = '0;
  logic        full;
  logic        almost_full;
  logic        rewind_valid;
  logic [15:0] rewind_pos;
  logic [1:0]  epoch;
  logic        marker_req;
  logic [15:0] marker_pos;
  logic        ev_tx_retry;
  logic        ev_tx_ack_underflow;

  always #1 clk = ~clk;

  tx_checkpoint u_checkpoint (
    .clk                 (clk),
    .rst_n               (rst_n),
`ifdef CHECKPOINT_SCAN_EN
    .scan_en             (scan_en),
`endif
    .ll_tx_ack           (ll_tx_ack),
    .ll_tx_retry         (ll_tx_retry),
    .alloc_valid         (alloc_valid),
    .alloc_pos           (alloc_pos),
    .next_pos            (next_pos),
    .full                (full),
    .almost_full         (almost_full),
    .rewind_valid        (rewind_valid),
    .rewind_pos          (rewind_pos),
    .epoch               (epoch),
    .marker_req          (marker_req),
    .marker_pos          (marker_pos),
    .ev_tx_retry         (ev_tx_retry),
    .ev_tx_ack_underflow (ev_tx_ack_underflow)
  );

  // Reference table: flit numbers (position bits 15:6) of the outstanding flits, oldest first.
  // The entry indices follow the table's own, so that coverage can name the entry read.
  logic [9:0] queue [$];
  int         head_entry;
  int         tail_entry;
  logic [9:0] next_flit;
  logic [1:0] model_epoch;
  logic       rewind_due;

  // Counts for the summary
  int errors;
  int cycles;
  int retries;
  int checked_rewinds;
  int allocations;
  int acks;
  int underflows;
  int head_wraps;
  int tail_wraps;
  int position_wraps;
  int retries_with_ack;
  int retries_with_alloc;
  int retries_back_to_back;
  int retries_at_full;
  int retries_empty;
  int full_cycles;
  int almost_full_cycles;
  bit last_retry;
  bit read_as_first [DEPTH];
  bit read_as_second [DEPTH];

  // Random numbers from a fixed xorshift, the same in every simulator
  logic [31:0] random_state = 32'h2545_f491;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("checkpoint unit: cycle %0d: %s", cycles, message);
    end
  endfunction

  // Run one cycle with the given inputs. Inputs change on the falling edge, the outputs that
  // follow the inputs are checked a quarter period later, and registered outputs are checked
  // after the rising edge.
  task automatic step(bit alloc, bit ack, bit retry);
    int  count;
    bit  pop;
    bit  underflow;
    bit  entry_read;
    logic [9:0] expected;
    int  old_head;

    // keep within 64 outstanding and allocate nothing while the rewind point is loaded
    count = queue.size();
    if (count == DEPTH || rewind_due) begin
      alloc = 1'b0;
    end

    // drive the inputs
    alloc_valid = alloc;
    alloc_pos = {next_flit, 6'd0};
    ll_tx_ack = ack;
    ll_tx_retry = retry;

    // allocate at the tail
    if (alloc) begin
      queue.push_back(next_flit);
      allocations++;
      if (tail_entry == DEPTH - 1) begin
        tail_wraps++;
      end
      tail_entry = (tail_entry + 1) % DEPTH;
      if (next_flit == 10'h3ff) begin
        position_wraps++;
      end
      next_flit = next_flit + 10'd1;
    end
    next_pos = {next_flit, 6'd0};

    // check full and almost_full against the flits outstanding
    #0.5;
    if (full !== (queue.size() >= DEPTH)) begin
      fail($sformatf("full %b with %0d outstanding", full, queue.size()));
    end
    if (almost_full !== (queue.size() >= DEPTH - 1)) begin
      fail($sformatf("almost_full %b with %0d outstanding", almost_full, queue.size()));
    end
    full_cycles += int'(queue.size() >= DEPTH);
    almost_full_cycles += int'(queue.size() >= DEPTH - 1);

    // pop the head, the allocation of this cycle counted first
    pop = ack && (queue.size() != 0);
    underflow = ack && (queue.size() == 0);
    old_head = head_entry;
    if (pop) begin
      void'(queue.pop_front());
      head_entry = (head_entry + 1) % DEPTH;
      acks++;
    end
    underflows += int'(underflow);

    // take the rewind point and empty the table
    if (retry) begin
      entry_read = 1'b0;
      if (pop && count >= 2) begin
        entry_read = 1'b1;
        read_as_second[old_head] = 1'b1;
      end else if (!pop && count >= 1) begin
        entry_read = 1'b1;
        read_as_first[old_head] = 1'b1;
      end
      expected = (queue.size() != 0) ? queue[0] : next_flit;
      queue.delete();
      head_entry = tail_entry;
      if (head_entry < old_head) begin
        head_wraps++;
      end
      next_flit = expected;
      model_epoch = model_epoch + 2'd1;
      retries++;
      retries_with_ack += int'(ack);
      retries_with_alloc += int'(alloc);
      retries_back_to_back += int'(last_retry);
      retries_at_full += int'(count == DEPTH);
      retries_empty += int'(count == 0);
    end else if (pop && head_entry == 0) begin
      head_wraps++;
    end

    // check the registered outputs after the edge
    @(posedge clk);
    cycles++;
    #0.5;
    if (rewind_valid !== retry) begin
      fail($sformatf("rewind_valid %b after retry %b", rewind_valid, retry));
    end
    if (retry) begin
      checked_rewinds++;
      if (rewind_pos !== {expected, 6'd0}) begin
        fail($sformatf("rewind_pos %h, expected %h (%0d outstanding, ack %b, alloc %b, head entry %0d%s)",
                       rewind_pos, {expected, 6'd0}, count, ack, alloc, old_head,
                       entry_read ? "" : ", not read from the table"));
      end
    end
    if (marker_req !== rewind_valid || ev_tx_retry !== rewind_valid) begin
      fail($sformatf("marker_req %b and ev_tx_retry %b with rewind_valid %b", marker_req, ev_tx_retry, rewind_valid));
    end
    if (rewind_valid === 1'b1 && marker_pos !== rewind_pos) begin
      fail($sformatf("marker_pos %h with rewind_pos %h", marker_pos, rewind_pos));
    end
    if (epoch !== model_epoch) begin
      fail($sformatf("epoch %0d, expected %0d", epoch, model_epoch));
    end
    if (ev_tx_ack_underflow !== underflow) begin
      fail($sformatf("ev_tx_ack_underflow %b after ack %b with nothing outstanding %b", ev_tx_ack_underflow, ack, underflow));
    end

    rewind_due = retry;
    last_retry = retry;
    @(negedge clk);
  endtask

  // Allocate count flits, each after a gap of up to max_gap idle cycles, with an acknowledge
  // in a cycle of the burst when ack_count asks for more.
  task automatic burst(int count, int ack_count, int max_gap);
    int given;
    given = 0;
    if (rewind_due) begin
      step(1'b0, 1'b0, 1'b0);
    end
    for (int i = 0; i < count; i++) begin
      repeat (max_gap == 0 ? 0 : random_below(max_gap + 1)) begin
        step(1'b0, given < ack_count && random_below(2) == 0, 1'b0);
        if (ll_tx_ack) given++;
      end
      step(1'b1, given < ack_count && random_below(3) == 0, 1'b0);
      if (ll_tx_ack) given++;
    end
    while (given < ack_count) begin
      step(1'b0, 1'b1, 1'b0);
      given++;
    end
  endtask

  function automatic int covered(input bit read [DEPTH]);
    int total;
    total = 0;
    foreach (read[e]) total += int'(read[e]);
    return total;
  endfunction

  function automatic string missing(input bit read [DEPTH]);
    string list;
    list = "";
    foreach (read[e]) begin
      if (!read[e]) list = {list, $sformatf(" %0d", e)};
    end
    return list;
  endfunction

  function automatic void report(string phase);
    $display("checkpoint unit: %s: %0d cycles, %0d retries, head entries read %0d/64 alone and %0d/64 with an ack, %0d errors",
             phase, cycles, retries, covered(read_as_first), covered(read_as_second), errors);
  endfunction

  initial begin
    int seed;

    // mix +seed=N into the random numbers
    if ($value$plusargs("seed=%d", seed)) begin
      random_state ^= 32'(seed) * 32'h9e37_79b9;
      if (random_state == 0) random_state = 32'd1;
    end
    $display("checkpoint unit: seed %0d", seed);

    head_entry = 0;
    tail_entry = 0;
    next_flit = '0;
    model_epoch = '0;
    rewind_due = 1'b0;
    last_retry = 1'b0;

    // hold the table in reset
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (full !== 1'b0 || almost_full !== 1'b0 || rewind_valid !== 1'b0 || epoch !== 2'd0
        || ev_tx_retry !== 1'b0 || ev_tx_ack_underflow !== 1'b0) begin
      fail("outputs not idle after reset");
    end
    report("reset");

    // retry with one flit outstanding, stepping three entries a round
    for (int e = 0; e < DEPTH; e++) begin
      burst(3, 2, 0);
      step(1'b0, 1'b0, 1'b1);
    end
    report("single");

    // retry with two outstanding and an ack, stepping three entries a round
    for (int e = 0; e < DEPTH; e++) begin
      burst(3, 1, 0);
      step(1'b0, 1'b1, 1'b1);
    end
    report("acked");

    // fill the table, drain it from full and retry at 64, 63 and 0 outstanding
    burst(DEPTH, 0, 0);
    step(1'b0, 1'b0, 1'b1);
    burst(DEPTH, 0, 0);
    step(1'b0, 1'b1, 1'b0);
    step(1'b1, 1'b0, 1'b0);
    step(1'b1, 1'b1, 1'b1);
    burst(DEPTH, DEPTH + 2, 0);
    step(1'b0, 1'b0, 1'b1);
    step(1'b0, 1'b1, 1'b1);
    burst(DEPTH - 1, 0, 1);
    step(1'b0, 1'b1, 1'b1);
    report("full");

    // random bursts, acks and retries, some back to back
    for (int round = 0; round < RANDOM_ROUNDS; round++) begin
      int outstanding;
      int ack_count;
      bit ack;

      case (random_below(8))
        0:       outstanding = 0;
        1:       outstanding = DEPTH - 2 + random_below(3);
        default: outstanding = 1 + random_below(12);
      endcase
      ack_count = (random_below(8) == 0) ? outstanding + random_below(3) : random_below(outstanding);
      burst(outstanding, ack_count, random_below(3));

      ack = random_below(2);
      step(random_below(3) == 0, ack, 1'b1);
      while (random_below(5) == 0) begin
        step(1'b0, random_below(2), 1'b1);
      end
      repeat (random_below(3)) step(1'b0, random_below(4) == 0, 1'b0);

      if ((round + 1) % 500 == 0) begin
        report($sformatf("random %0d", round + 1));
      end
    end

    // require every case to have been reached
    if (covered(read_as_first) != DEPTH) fail({"head entries never read alone at a retry:", missing(read_as_first)});
    if (covered(read_as_second) != DEPTH) fail({"head entries never read with an ack at a retry:", missing(read_as_second)});
    if (head_wraps < 2 || tail_wraps < 2) fail($sformatf("head wrapped %0d times and tail %0d", head_wraps, tail_wraps));
    if (position_wraps < 1) fail("flit positions never wrapped");
    if (retries_with_ack == 0 || retries_with_alloc == 0 || retries_back_to_back == 0 || retries_at_full == 0
        || retries_empty == 0 || underflows == 0 || full_cycles == 0) begin
      fail("a retry case was never reached");
    end

    $display("checkpoint unit: %0d allocations, %0d acks, %0d ack underflows, %0d cycles full, %0d almost full",
             allocations, acks, underflows, full_cycles, almost_full_cycles);
    $display("checkpoint unit: %0d retries checked, %0d with an ack, %0d with an allocation, %0d back to back, %0d at 64 outstanding, %0d with none",
             checked_rewinds, retries_with_ack, retries_with_alloc, retries_back_to_back, retries_at_full, retries_empty);
    $display("checkpoint unit: head wrapped %0d times, tail %0d times, flit positions %0d times",
             head_wraps, tail_wraps, position_wraps);
    if (errors == 0) begin
      $display("CHECKPOINT UNIT PASS");
    end else begin
      $display("CHECKPOINT UNIT FAIL: %0d errors", errors);
      $error("checkpoint unit test failed");
    end
    $finish;
  end

  // Turn the table's own assertions off with +no_rtl_asserts, so that a failure shows what
  // the testbench's checks alone catch.
  initial begin
    if ($test$plusargs("no_rtl_asserts")) begin
      $assertoff(0, u_checkpoint);
    end
  end

endmodule
