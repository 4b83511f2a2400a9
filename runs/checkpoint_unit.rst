Checkpoint table unit test
==========================

The sign-off mutant check of release 1.3 left a mutant alive in
``tx_checkpoint``: the clock pin of ``g_entry[51].u_gate`` held at 0, so
entry 51 is never written. ``lzc_tb`` passes with it because none of its
retries rewinds to a flit held in entry 51, and the rewind point is read
from the head entry only. The unit testbench tests/unit/tx_checkpoint_tb.sv
makes every entry the head at a retry, alone and with an acknowledge in the
retry cycle, and checks each rewind point against its own queue.

With seed 1 the unit test passes on both releases with the same traffic:

.. list-table::
   :header-rows: 1

   * - Table
     - Result
     - Time
   * - release 1.3 (``GRADE=1600_lp``), gated entries and the kit's ICG model
     - CHECKPOINT UNIT PASS
     - 3.5 s
   * - release 1.1 (``GRADE=1600``), one array on ``clk``
     - CHECKPOINT UNIT PASS
     - 0.1 s

Both runs printed::

    checkpoint unit: 40191 allocations, 21205 acks, 2522 ack underflows, 17 cycles full, 36 almost full
    checkpoint unit: 3888 retries checked, 1963 with an ack, 999 with an allocation, 756 back to back, 7 at 64 outstanding, 1406 with none
    checkpoint unit: head wrapped 619 times, tail 627 times, flit positions 33 times

Seeds 2 to 7 also passed on release 1.3, each reaching every entry in both
ways. Release 1.1's table also passed in Verilator, with the same counts as
the simulator gives it with no seed.

``make GRADE=1600_lp checkpoint-unit-selftest`` ran the mutant and two
more, each with the table's own assertions off, in 33 s. Every run failed
at the first retry that read its entry, in the sweep with one flit
outstanding:

.. list-table::
   :header-rows: 1

   * - Entry held
     - Start state
     - First failure
     - Errors
   * - 51
     - X
     - cycle 368: rewind_pos xxX0, expected 1e00 (1 outstanding, ack 0,
       alloc 0, head entry 51)
     - 35
   * - 51
     - random
     - cycle 368: rewind_pos 7680, expected 1e00
     - 35
   * - 0
     - X
     - cycle 259: rewind_pos xxX0, expected 1580
     - 36
   * - 0
     - random
     - cycle 259: rewind_pos 02c0, expected 1580
     - 36
   * - 63
     - X
     - cycle 389: rewind_pos xxX0, expected 2000
     - 41
   * - 63
     - random
     - cycle 389: rewind_pos 3e00, expected 2000
     - 41

With its assertions on, the table's check of consecutive entries also
fails on the entry 51 copy. Six logic changes made by hand to a copy of
release 1.1's table outside the repository were also caught: the rewind
point taken without the pop, ``almost_full`` at 62, the allocation left out
of the count, ``next_pos`` in place of ``alloc_pos`` for the first or the
second flit, and an epoch that never steps.

The test runs neither in ``make ci`` nor in the sign-off command, so the
sign-off mutant check still lists the mutant as a survivor. The clock gate
is simulated in RTL with the kit's cell model only, so a fault in the gate's
timing is not covered.
