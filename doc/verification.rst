LZC verification
================

The block is verified by one self-checking testbench, ``lzc_tb``
(tb/lzc_tb.sv), and a reference model in SystemVerilog, the package
``lzc_model`` (tb/lzc_model.sv). Their checks were written from the LZC
interface document alone. The bench drives every port of ``lzc`` and judges
only what the specification says can be seen at the ports and registers. The
data of a few phases is shaped to reach parts of the design that the mutant
check found untested (see `Mutation check`_), and their outcome is still
judged from the specification.

Testbench
---------

The bench instantiates ``lzc`` once, with its default parameters. Its main
parts are:

* Clocks. ``core_clk`` runs at the period given by ``+period_ns`` (0.6779 ns
  by default) and ``ring_clk`` at 4 ns. The receive clocks ``rx_fclk0`` and
  ``rx_fclk1`` have ``core_clk``'s period, each at its own phase, and the
  phase of each moves as a triangle of ±150 ps around its centre over 600
  cycles (±250 ps in ``rx_faults``). A run may add a slew to one of them on
  purpose.
* The protocol layer. A transmit driver offers flits on ``pl_tx`` from a
  list that each run builds, replays from the oldest unacknowledged flit
  after a retry, and can leave gaps between and inside flits. A receive
  driver holds ``pl_rx_ready`` high, low one cycle in four, low for a period,
  or random.
* The link layer. An acknowledger pulses ``ll_tx_ack`` for each flit eight
  cycles after the flit has left the link. Runs also force acknowledges and
  retries in chosen cycles.
* The bench link. The transmit lanes are sampled on the forwarded clocks and
  loop back to the receive lanes through one queue per lane group, which
  re-times each beat to the receive clock's falling edge so that it is
  centred on the rising edge. Runs that test the receiver alone drive the
  receive lanes from a stream made by the model's encoder instead. Either
  source can blank chosen beats on one lane group or corrupt marker
  positions.
* The register ring driver sends packets on ``ring_in`` on the falling edge
  of ``ring_clk`` and checks every symbol on ``ring_out``.

Reference model
~~~~~~~~~~~~~~~

The package holds:

* ``lzc_decoder``, which decodes link beats and the token stream of
  "Transmit link" and "Token stream" into flits against its own 64 KB
  history, with the window restarted at each marker. On the receive side it
  cuts a flit at each malformed descriptor and then waits for a marker. It
  counts a later beat outside a flit as flagged once a marker has been
  taken, and as dropped without a flag before the first marker and while
  it waits for one. In
  transmit mode it also applies the copy rule to every copied byte
  (``16 <= d``, ``d <= 1952 + i``, source at or after the last marker), and
  checks padding, marker format and framing.
* ``lzc_receiver``, which pairs the entries of the two lane groups as the
  receive FIFOs do, flags misaligned pairs, and makes each lane group
  discard up to its own half of the next marker after a lane reset, an
  overflow or a misalignment.
* ``lzc_encoder``, which makes legal compressed flits from a descriptor
  plan, and malformed ones of every kind on request. It keeps the history
  the receiver will hold, so the flit that a plan stands for is known.
* Ring packet helpers and a random number generator that gives the same
  sequence in every simulator.

The model was tested against itself before the RTL existed: 3,000 random
flits round trip from encoder to decoder, each malformed kind is cut at the
expected output beat, the transmit rules reject a copy one byte past
``1952 + i``, a distance of 15, a source before the marker, nonzero padding
and a flit before the first marker, and a misaligned lane pair is found.

Checks in every run
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Where
     - Check
   * - transmit link
     - Every flit on the link is the next flit accepted on ``pl_tx`` since
       the last marker, byte for byte, and obeys the copy rule, the beat
       table, zero padding and consecutive beats. Flit starts are at least
       four cycles apart. Every marker carries the rewind point of a retry
       (or 0 after a core reset) and both halves agree. No flit starts more
       than one cycle after a retry and before its marker.
   * - transmit link
     - A later retry is answered by a later marker, unless it came within
       four cycles of the marker, when one more marker may follow.
       Forwarded clocks are ``core_clk`` inverted.
   * - ``pl_tx``
     - No first beat is taken while 64 flits are outstanding.
       ``pl_tx_ready`` is low only during a core reset and up to nine cycles
       after its release, with 64 flits outstanding, or up to nine cycles
       after a retry.
   * - ``pl_rx``
     - Every flit the model decodes from the receive lanes comes out whole
       and in order, unless a reset, overflow or full output buffer allows
       its loss. A cut flit matches its decoded beats and is followed by
       ``pl_rx_first``. ``pl_rx_last`` is on the fourth beat only. A beat
       stays unchanged until taken.
   * - handshakes
     - ``pl_tx_ready`` and ``pl_rx_valid`` change only at a ``core_clk``
       rising edge, unless ``test_mode`` is set.
   * - register ring
     - Each symbol on ``ring_out`` follows the node rules one cycle after
       its input: hop counts, responses in place, responses passing
       unchanged, ``ID``, ``CONTROL`` and unused addresses read back exactly.
   * - registers
     - At the end of each run, ``ERROR`` and the counters are read through
       the ring, 70 ring cycles after the traffic, and compared with the
       bench's own counts.
   * - outputs
     - No control output is unknown after its domain's reset has been
       released for three cycles (in the four-state simulator).
   * - start-up
     - No check looks at a domain's outputs before the first reset of that
       domain has acted, on the third edge of its clock after assertion
       (two synchronizer flops, then the registers behind them). Until then
       the outputs hold whatever state the simulator started from. From
       that edge on every check applies, idle outputs during the reset
       included.

Unit rule checks
~~~~~~~~~~~~~~~~

Some candidate rules of the interface ("Candidates") cannot be seen at the
ports on every kind of data, because they decide only which copies exist
and the hash that steers a prefix is not given. tb/lzc_tx_rules.sv holds
checkers that are bound into four transmit units and judge those rules at
the units' ports, sampling on the falling edge of ``core_clk``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Check
   * - ``tx_probe``
     - Every beat that follows the one before in position inserts its
       crossing prefixes, the lowest of each bank, with the prefix's position
       and check bits. Every other insert is the bank's lowest probe, and
       every probe carries the check bits of its own prefix. Beats within
       two cycles of the table clear are not judged.
   * - ``tx_candidate``
     - From the copies chosen for each beat, the continuation that the beat
       hands on: the highest-ranked new candidate whose read reaches byte
       15 (a source offset of 0, or a read from the upper word), or else
       the continuation that the beat used. The next beat must use exactly
       that continuation, at that distance, if its position is 16 more and
       the compare result of the cycle before does not show byte 15 of the
       same distance broken, and must use none otherwise.
   * - ``tx_history``
     - A history word is marked overwritten only when the write of the
       same cycle hits its row.
   * - ``tx_verify``
     - The compare result of a continuation is valid in exactly the cycle
       after its read, with the distance that was read.

They join the RTL runs of ``make sim`` and ``make sim-verilator``
(tools/sim.mk) and print how many beats, crossing prefixes, continued
copies and reads they checked. design.json does not list the file, because
the sign-off bench may not reach inside the design: with the file listed,
its design check failed with "bench/inside: 3 places where the bench
reaches inside the design". The sign-off gate-level check runs the bench on
flat netlists, where the units no longer exist, and its mutant check
simulates a flattened netlist of each mutant, so the unit checks cannot act
in either. In every run of ``workload``, ``sizes``, ``window``, ``retry``,
``reset_core``, ``reset_ring``, ``reset_all`` and ``ring`` they pass on the
RTL (``workload`` alone checks 15,828 beats, 37,315 crossing prefixes,
11,324 continued copies and 1,095 continuations refused after a broken
compare, in Verilator with seed 1). Each was seen to fail on the mutant it
targets (see `Mutation check`_).

The ``tx_candidate`` check takes the ranking of the new candidates from the
order of the chosen copies, which it does not check itself. It was seen to
fail on three copies of ``tx_candidate`` outside the repository, in
``sizes`` with seed 1 in the four-state simulator:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - First failure
   * - the unit as it was before the continuation change, which continues
       the lowest candidate
     - tx rule: beat at 0ca0 continued at distance 16, expected 288
   * - a continuation in use that never yields to a new candidate
     - tx rule: beat at 0ca0 continued at distance 16, expected 288
   * - the stale check left out of ``use_continue``
     - tx rule: beat at 0ab0 used the continuation at distance 16 (carried,
       follows, compare broken)

The ``tx_verify`` check failed on a copy of ``tx_verify`` that holds the
result until the next continuation compare, as the unit did before the
continuation change, with "tx rule: continuation compare result valid in a
cycle not after a continuation read" in ``sizes``. Every run of the bench
passes with that copy, so only the unit check sees it.

Runs
----

The rate figures are taken between flit 100 and flit 3,700 of the
back-to-back phase, from the first link beat of each flit and from its first
beat on ``pl_rx``. That window is 24 periods of the receive clock drift, so
the clocks stand at the same phase at both ends. The transmit figure must be
at most 4.0.

The receive figure is printed but not judged. ``pl_rx`` carries a beat in
every cycle of that phase, so when the drifting receive clock captures a
flit a cycle late, the output stays a cycle behind for good, which the
interface allows. With seeds 4, 8, 9 and 10 this happened inside the window
and the figure read 4.0003. Instead, every flit of the phase must leave
``pl_rx`` at most four cycles after the flit before it, or, if later, at
most 12 cycles after its own capture, the receive latency limit. A receiver
that loses cycles falls behind its captures, so it fails by its third lost
cycle at the latest. The run prints the cycles that late captures cost.

The latencies are the largest over seven uncontended flits, each sent after
40 idle cycles: three random flits, three text-like flits, and a flit whose
first beat is new and whose other beats repeat the flit before, so that its
literal first beat runs into the second link beat.

You select a run with ``+test=NAME``. ``+seed=N`` changes the data and the
receive clock phases, and ``+trace`` prints every link beat, captured lane
entry, decoded flit and ``pl_rx`` beat. Each run prints a line per phase,
and its last line is ``BENCH PASS`` or ``BENCH FAIL`` with the reason. A
watchdog ends a run that has not finished after 150,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 38 30 20

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - Loopback. Seven uncontended flits, 3,800 flits back to back of mixed
       data (30% text-like, 25% repeats of recent flits, 15% zero, 30%
       random), then 150 flits with gaps inside flits and ``pl_rx_ready``
       low one cycle in four.
     - ``tx_cycles_per_flit`` at most 4.0, receive pacing as above,
       ``tx_latency_cycles`` at most 17, ``rx_latency_cycles`` at most 12,
       ``ERROR`` zero, counters exact.
     - Rate and latency, O4 (drifting phase), B1, B3 (latency figures).
       Activity for power.
   * - ``sizes``
     - Loopback. 40 random flits, 20 equal-byte pairs, 40 repeated pairs,
       periodic data at periods 16 to 24, 64 and 1,024 after a warm-up of
       one period plus 64 bytes. Then two runs of 22 equal flits of two
       byte values, one in halves of 32 bytes and one with 63 equal bytes
       and another at byte 63. Then 64 flits that repeat the 64 bytes from
       65 to 80 bytes back, and 90 flits that start with four bytes found
       earlier only across a flit boundary, 30 for each crossing prefix.
       Then for each place from 0 to 63, eight equal flits of 63 equal
       bytes and another byte at that place, followed by four random flits
       (tests/cases/sparse_repeats.md). The first position wrap falls in
       this sweep. Then random flits up to 18 flits before the second
       wrap, and 49 flits of a 16-flit pattern of period 1,024 bytes that
       holds five repeats from 65 to 80 bytes back and a repeat of the
       flit before, with a repeat at the wrap
       (tests/cases/position_wrap.md). The bench of release 1.1
       (``eco/eco1.patch``) then sends data of bytes ``b`` and ``~b``,
       with ``b`` 0x00 in half of it and random in the rest: 40 repeated
       pairs of flits of eight 8-byte fields, 48 flits that repeat such
       fields from 65 to 80 bytes back, and runs of 1 to 8 bytes at the
       periods above, each period twice with five judged flits after the
       warm-up. All 2,487 flits (2,079 in release 1.0) follow one marker.
     - Random flits always raw, equal-byte repeats in one beat, repeats
       compressed every time and in one beat in 9 of 10, each period
       compressed in 9 of 10 and in one beat in 9 of 10. The interface asks
       one beat only of period 64, where each flit repeats the one before,
       and the other periods are held to the design review's claim for O3.
       The two runs of two byte values after their first two flits, and
       the flits of one other byte from the third of each eight on,
       compressed every time and in one beat in 9 of 10, the latter over
       all 64 places together. The repeats from 65 to 80 bytes back
       compressed every time and in one beat in 9 of 10, and the flits of
       each crossing prefix in two beats in at least a third. Prefixes 1
       and 2 lose their insert where an earlier crossing prefix falls in
       their bank, and any entry can be overwritten before it is probed,
       but a prefix that is never inserted leaves none. Prints each
       period's share in one beat and the places whose flits went in two
       beats. Of the flit at the second wrap and the 30 after it, the
       twelve repeats compressed every time and in one beat in 9 of 10,
       and all 31 compressed in 9 of 10. From release 1.1 on, the data of
       ``b`` and ``~b`` is judged last, so that every other check has been
       made: the run fails unless its repeats and its repeats from 65 to 80
       bytes back are compressed every time. Their one-beat shares and the
       worst period's compressed share are printed as figures, which the
       sign-off configuration of release 1.1 holds to 9 of 10 as goals.
     - Sizes, O3, candidate rules, position wrap
   * - ``window``
     - Loopback. 1,100 flits (positions wrap) of compressible filler with
       177 cases of a key whose source is 1,940 to 2,048 bytes back, bytes
       after the key that differ between source and target, and the
       overwriting bytes equal to the target. A quarter sit at
       ``1952 + i - 1`` to ``+ 1``, a quarter start at bytes 13 to 15 with
       distances from 1,965. All-zero flits follow nonzero flits. Then
       10,240 near misses: a random flit, and a flit that repeats the 64
       bytes from 64 to 71 bytes back with one bit of one byte changed in
       each beat, and a second byte changed just outside the 16-byte read
       that covers the first. Each group of 1,024 takes every byte, bit,
       source bit level, word offset and read once, in a new beat position.
     - Copy rule on every copied byte, exact decode at both ends, so a
       near miss taken as a copy shows as a wrong byte. Prints
       ``window_far_copies`` and ``window_max_distance``.
     - O1, O2, S1, L2 (wrap), candidate byte compare
   * - ``rx_tokens``
     - Receive stream from the encoder. Flits until every ``(s, n)`` pair
       of copies and continued copies, distances 16, 17 and 1,967, raw
       flits and 1, 2 and 3-beat compressed flits are covered, with markers
       whose low bits and lane group 1 half differ. Then each malformed
       kind at each output beat, a raw flit cut by a start, each followed
       by a discarded flit, a marker and good flits. Each malformed kind is
       sent four times at each output beat with new bytes, 155 cases in
       all. The run ends with 24 flits, each 44 idle beats after the one
       before, whose first output beat takes 17 or 18 token bytes (a
       literal, or a copy of one or two bytes with its literals) in 18 of
       them and 3 bytes in the other six.
     - Every good flit whole and exact, malformed flits cut after the good
       beats, nothing until the next marker, ``RX_MALFORMED`` set,
       ``RX_DROPPED`` at least the malformed count, ``RX_MARKERS`` exact.
       ``rx_straddle_latency_cycles``, the largest latency of the 18 flits
       whose first output beat needs the second link beat, at most 12.
     - Token stream, malformed descriptors, receive decoding, B1
   * - ``retry``
     - Loopback. Retries with 0, 1, 32, 33 and 64 outstanding (the 64th
       flit held after its first beat), during a raw flit on the link, four
       timings around the first marker, three in a row, with an acknowledge
       in the same cycle, with a flit taken in part, with corrupted marker
       positions on both lane groups, with zero flits behind the rewind
       point, with a second retry in the next cycle while a first beat is
       offered and refused, and an acknowledge with nothing outstanding.
     - Rewind point of every marker, replay accepted and decoded at the
       receiver, ``TX_ACK_UNDERFLOW``, ``TX_RETRIES`` between the markers
       seen and the retries sent.
     - Retry, L1, L2, S2, S5
   * - ``rx_faults``
     - Receive stream. Two later beats before the first marker. Then
       ``pl_rx_ready`` low one cycle in four, then held low for 16 raw
       flits. Then the output buffer at each occupancy (below). The lane
       group 0 clock runs 10% fast for 100 cycles (150 in release 1.7)
       during raw traffic and then returns. ``ERROR`` is cleared, and the
       lane group 1 clock does the same. Lane group 1 loses a raw flit
       before a compressed flit, and lane group 0 a compressed flit before a
       raw flit. A later beat follows a raw flit, and a zero later beat a
       one-beat compressed flit, with no flit open.
     - ``ERROR`` zero after the beats before the first marker. No loss
       under the pattern, four or five flits kept when held low and the
       rest dropped whole with ``RX_DROPPED`` exact, ``RX_EGRESS``,
       ``RX_OVERFLOW0`` after the first overflow, ``RX_OVERFLOW1`` after the
       second, ``RX_ALIGN``, decoding resumed at the next marker.
       ``RX_MALFORMED`` set by the later beats with no flit open. Whether
       the receiver then waits for a marker is open, so the flits up to the
       next marker may be lost.
     - Output buffer, O4, lane alignment, receive decoding
   * - ``reset_core``
     - Loopback. ``core_rst_n`` for 16 cycles, six times, while both
       ``pl_tx`` and ``pl_rx`` take mid-flit beats, alternately continuing
       the cut flit and offering a new flit in the first cycle after. In the
       last two, ``pl_rx_ready`` is low one cycle in four before and after
       the reset, so the output buffer holds beats when it comes. Then the
       same in mid-traffic with ``test_mode`` set, and a core reset with
       ``CONTROL.RAW`` set.
     - Link idle in reset then marker 0, first whole flit sent, cut
       ``pl_rx`` flit followed by ``pl_rx_first``, handshakes low in reset
       and changing only at clock edges, counters from zero, ``RAW`` still
       in force after the reset. With ``test_mode`` set, both handshakes
       low 0.1 cycle after ``core_rst_n`` falls, before any clock edge.
     - L4, S3, S4, S6, core reset, reset bypass
   * - ``reset_rx``
     - Receive stream. ``rx0_rst_n`` and then ``rx1_rst_n`` for 16 cycles,
       each asserted at 12 points half a cycle apart after a flit reaches the
       pins, with beats arriving in the first cycle after the release and a
       marker eight cycles later. Then, with the receive clocks held at their
       centres, raw flits on both lane groups through a lane group reset and
       a marker 20 beats after the release, and the same with no reset.
       Last, with ``test_mode`` set, each lane group reset 0.3 cycle after
       beat 2 or 3 of a raw flit was captured.
     - Flits before the reset whole or lost, cut flits exact as far as they
       go, every flit after the next marker delivered, ``ERROR`` zero. The
       flit after the marker as many cycles from capture to ``pl_rx`` with
       the reset as without it. With ``test_mode`` set, no beat of the cut
       flit on ``pl_rx`` whose later half was captured less than three
       cycles before the reset.
     - L3, S3, receive lane group reset, reset bypass
   * - ``reset_ring``
     - Loopback traffic with ``CONTROL.RAW`` set and ring packets. Two
       ``ring_rst_n`` pulses of 16 ring cycles in mid-packet, each released
       with a read arriving in the first ring cycle after.
     - ``ring_out`` idle in reset, the first read answered or lost whole,
       ``CONTROL`` back to 1 and repeated flits compressed again, link
       traffic unaffected.
     - Ring reset
   * - ``reset_all``
     - Loopback traffic and ring packets. All four resets together, three
       times, at their minimum lengths, with a flit offered and a ring read
       arriving in the first cycle after.
     - As for the single resets, with traffic resuming at once.
     - Resets together
   * - ``reset_cross``
     - Receive stream, transmit traffic judged at the link. ``ring_rst_n``
       alone, then ``core_rst_n`` alone, each at its minimum length, 0 to 11
       ring cycles after a write of ``CONTROL.RAW``, with a ring access
       taken in the first ring cycle after the release (below). Then
       ``rx0_rst_n`` and ``rx1_rst_n``, each at eight points one core cycle
       apart after a flit reaches the pins, with beats in the first cycle
       after the release.
     - Each access answered with the right value, ``CONTROL`` in the core
       as the ring holds it (repeated flits compressed or raw as required),
       ``ERROR`` and the counters exact after each reset, every flit after
       the next marker delivered.
     - L3, handshakes between clocks, resets alone
   * - ``ring``
     - Reads and writes of every register and of unused addresses, requests
       for hop counts 1 to 31, responses passing through, six packets back
       to back, ``CONTROL.RAW``, ``CONTROL.COMPRESS = 0``, two ``CONTROL``
       writes back to back, ``TX_FRAMING`` by a misplaced ``pl_tx_last``
       and ``pl_tx_first``, ``TX_ACK_UNDERFLOW``, ``RX_EGRESS``, two retries.
     - Register contents, forwarding, raw flits while forced, the later
       write winning, each flag set and cleared by writing 1, and set again
       after its clear. ``ERROR`` read back to back for 80 ring cycles after
       each clear, with no cleared flag set in any read.
     - Register ring

Output buffer at each occupancy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rx_faults`` holds the output buffer at each occupancy from 0 to 16 beat
places (15 entries and the ``pl_rx`` register). With ``pl_rx_ready`` low,
four flits fill all 16 places, and then exactly ``16 - t`` beats are taken,
one a cycle. Two more flits then arrive while ``t`` places are in use. The
first must be kept if ``t`` is 12 or less, and the second if ``t + 4`` is,
and the bench counts the flits that come out once ``pl_rx_ready`` is high
again. Then the buffer is filled to ``t`` the same way and eight flits
arrive back to back, with ``pl_rx_ready`` low one cycle in four in the
first pass over ``t`` and high with a chance of 60% to 90% in the second,
so the buffer sits at its drop threshold and drops some of them whole.
Every beat out is checked in order, no flit may be cut, and at the end the
rise of ``RX_DROPPED`` must equal the flits not delivered. Every fill
writes all 15 entries, so the write index wraps from the last entry to the
first in each of the 34 cases, and because each flit moves the indexes by
four entries, the cases start at many index values.

Resets between clocks
~~~~~~~~~~~~~~~~~~~~~

``CONTROL`` and its clears go from the ring node to the core, and a status
snapshot from the core to the node, by handshakes that run all the time.
One round of a request and its acknowledge takes about six ring cycles,
because each side synchronizes the other's signal in two flops.
``reset_cross`` writes ``CONTROL.RAW`` and then asserts one reset alone k
ring cycles later, for k from 0 to 11, each time at another fraction of
the cycle, so the resets fall into each ring cycle of a round. The bench
cannot see the handshakes. A copy of the bench, not kept, printed the
handshake registers at each reset (four-state simulator, seed 1): in both
sweeps the resets met each of the six ring cycles of a ``CONTROL`` round,
either level of the request and each of the three cycles after its
toggle, and the core resets met status snapshots 1 to 17 core cycles
after their launch. The core sweep first met only four of the six, and the
quarter ring cycle steps that it now takes were added for that.

A ring reset lasts 16 ring cycles. The access after it is taken on the
third ``ring_clk`` edge after ``ring_rst_n`` rises, the first at which the
node is out of reset behind its two synchronizer flops. It is in turn a
read of ``CONTROL``, which must give 0x0001, a write of ``CONTROL.RAW``,
which the core must then take, or a read of ``ERROR``, which must give 0 or
the core's flags. Before the sweep ``TX_ACK_UNDERFLOW`` is set, and
``ERROR`` must show it again after each ring reset.

A core reset lasts 16 core cycles. The access after it is a ring request
taken on the first ``ring_clk`` edge at least half a ring cycle after the
release: a read of ``CONTROL``, which must give 0x0003, after which the core
must take ``RAW`` again, or a write of ``COMPRESS``, which the core must take
instead. ``TX_ACK_UNDERFLOW`` is set before each core reset, and ``ERROR``
must read 0 after it.

After each reset the bench waits 70 ring cycles, sends two pairs of equal
random flits, and holds them at the link to the ``CONTROL`` value that the
core must have taken (raw, or the second of each pair compressed), then
reads ``ERROR`` and the counters. ``reset_rx`` already asserts each lane
group reset at 12 points half a core cycle apart after a flit reaches the
pins, which covers every core cycle of a receive FIFO pointer crossing (a
write, two synchronizer flops and the read). ``reset_cross`` repeats that at
eight points one core cycle apart, so the lane group resets also run from
a random start state.

Running
-------

The make include tools/sim.mk runs every run listed in design.json:
``make sim`` in the four-state simulator and again from a random start
state of the design, and ``make sim-verilator`` as the sign-off bench check
builds it, which also fails when the runs take 40 seconds or more together.
Logs go to build/sim/. tools/README.rst names the simulators.

The sign-off bench check runs every run from a start state of zeros. Its
Verilator build takes ``--x-initial unique``, so a run could ask for a
random start with ``+verilator+rand+reset+2`` among its plusargs. The RTL's
assertion ``consecutive_entries`` in tx_checkpoint.sv then fails at the
first ``core_clk`` edge, before the reset has acted, because it is disabled
only by the synchronized reset, which starts at a random value too. So the
sign-off cannot run ``reset_cross`` from a random start, and the random
starts are run in the simulator instead: ``make sim`` runs it from a random
start state, and Verilator by hand with ``+verilator+rand+reset+2
+verilator+noassert``.

Before the RTL existed the bench was brought up against a behavioural
stand-in of the ports, kept outside the repository, in both simulators. Faults
put into the stand-in were caught as follows, and one that was not caught
led to the compressible filler of ``window``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Fault
     - Run
     - Failure
   * - copies allowed to 2,040 bytes
     - ``window``
     - distance 1971 out of range
   * - first link beat two cycles later
     - ``workload``
     - transmit latency 18 cycles, over 17
   * - marker position one flit late
     - ``retry``
     - marker with position 1088, expected 1024
   * - one bit flipped on ``pl_rx``
     - ``workload``
     - pl_rx flit differs at byte 32
   * - no drop when the output buffer is full
     - ``rx_faults``
     - 16 flits kept with pl_rx_ready low
   * - hop count not decremented
     - ``ring``
     - ring_out a1, expected a0
   * - beats discarded up to ``pl_tx_last`` after reset
     - ``reset_core``
     - flit of item 0 differs on the link

Results
-------

The runs below were made on the current RTL, which includes the receive
parser fix described at the end of this section, with the bench's default
seed, in both simulators and from a random start state. Both
simulators give the same result for each run. The eleven runs took 3.0
seconds together in Verilator as the sign-off bench check runs them (5.2
seconds with start-up in ``make sim-verilator``), against the 40 seconds
allowed. ``window`` takes 1.5 of them, with 87,265 cycles. In the
four-state simulator the runs take 9.6 seconds, and 59 from a random start
state, of which ``window`` takes 42. With ``reset_cross`` and the longer
``sizes`` and ``rx_faults``, the twelve runs took 4.3 to 5.1 seconds in
four timings, one run after another, with the builds of sign-off runs
``bench_final`` to ``bench_final3`` (seed 1). In the four-state simulator
they took 16.8 seconds, and 84 from a random start state.

The checks added for the mutant survivors (cleared flags in ``ring``, lane
group reset timing in ``reset_rx``, the candidate flits in ``sizes``) were
first run in Verilator only, with seeds 1 to 12, on the RTL before the
continuation change. On the current RTL, with the place sweep and the
candidate flits together in ``sizes``, all twelve runs pass with seed 1 in
``make sim`` (four-state simulator, from reset and from a random start
state) and in ``make sim-verilator``, where they took 5.7 seconds with start-up, and
6.8 with the ``tx_verify`` check added, on a loaded machine. In the sign-off bench check of build/signoff/reconcile they took
3.9 seconds together. Other seeds were not run on the current tree.

With commit ``d5d3950`` and the wrap case, all twelve runs pass with seed 1
in ``make sim`` and ``make sim-verilator``. In Verilator they took 7.0
seconds with start-up, against 7.1 just before the change on the same
machine, and ``sizes`` 0.31 of them. ``sizes`` now sends 2,079 flits and
ends at 6,578 ns, against 1,781 flits and 6,018 ns with the core reset. In
the four-state simulator the runs took 19.2 seconds, and 83.9 from a random
start state.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Run
     - Result
     - Figures and notes
   * - ``workload``
     - pass
     - ``tx_cycles_per_flit`` 4.000, ``rx_cycles_per_flit`` 4.000,
       ``tx_latency_cycles`` 15, ``rx_latency_cycles`` 11 for every one of
       the seven flits. 3,807 flits, 2,344 compressed, 1,117 in one beat.
       Late captures cost ``pl_rx`` one cycle with seeds 4, 8, 9 and 10
       (and seed 1 in the four-state simulator), and none with the other
       seeds up to 12.
   * - ``sizes``
     - pass
     - Every share 1.000: random flits raw, equal-byte and repeated flits
       in one beat, every period compressed and in one beat, the two runs
       of two byte values in one beat. The 64 repeats from 65 to 80 bytes
       back compressed, 63 in one beat. Flits of crossing prefixes 0, 1 and
       2 in two beats: 30, 26 and 22 of 30. All 384 flits with one other
       byte in one beat. Seed 1, both simulators. At and after the second
       position wrap, the 12 repeats and the 31 flits of period 1,024 all
       in one beat, with ``size_wrap_repeat_one_beat_share`` and
       ``size_wrap_period_compressed_share`` at 1.000 (seed 1, four-state
       simulator and Verilator).
   * - ``window``
     - pass
     - 15 copies from 1,940 bytes or more, the longest 1,965, every one
       within ``1952 + i``. 9,369 of the 10,240 near-miss flits sent
       compressed, every one decoded exactly.
   * - ``rx_tokens``
     - pass
     - 155 malformed cases, each cut where the model cuts it. Seeds 1 to 12
       pass. ``rx_straddle_latency_cycles`` 11, and the six flits whose
       first output beat fits in one link beat also took 11 (seed 1, both
       simulators). Seeds 2 to 8 in Verilator also gave 11.
   * - ``retry``
     - pass
     - Marker on the link one cycle after the retry. 23 retries gave 22
       markers, the reset marker among them, because a retry that comes
       before the marker of the one before it shares that marker.
   * - ``rx_faults``
     - fail
     - ``ERROR`` 0 after the beats before the first marker. Four of 16
       flits kept with ``pl_rx_ready`` low, 12 dropped and counted. At
       every occupancy of the output buffer the expected flits were kept,
       and 576 of 612 flits came out in all (578 in the four-state
       simulator, whose random ``pl_rx_ready`` differs), with
       ``RX_DROPPED`` up by the 36 others. ``ERROR`` 0x0058 after the lane
       group 0 overflow, with ``RX_OVERFLOW1`` set as well as
       ``RX_OVERFLOW0``, and 0x0018 after the lane group 1 overflow, again
       with both. After the later beats with no flit open ``ERROR`` read
       0x0038, with ``RX_MALFORMED`` clear, so the run fails ("later beats
       with no flit open after a marker left RX_MALFORMED clear"). The
       receive parser does not follow the interface there yet, and
       ``signoff/pending`` lists the failure. A copy of the RTL whose parser sets the
       flag for such a beat passed the run, both when the parser then went
       on decoding and when it waited for the next marker, and so did
       ``rx_tokens``, ``workload`` and the reset runs.
   * - ``reset_core``
     - pass
     - With ``test_mode`` set, both handshakes were low 0.1 cycle after
       ``core_rst_n`` fell.
   * - ``reset_cross``
     - pass
     - Every access after a reset answered with the expected value: 0x0001
       from ``CONTROL`` after a ring reset, 0 from ``ERROR`` right after the
       ring reset (the cleared copy), 0x0003 from ``CONTROL`` after a core
       reset. Seeds 1 to 3 also pass from a random start state in the
       four-state simulator, and seeds 1 to 5 in Verilator with
       ``+verilator+rand+reset+2 +verilator+noassert``. Seeds 2 to 8 pass
       in Verilator from zeros. On the synthesized netlist, from a random start in
       the four-state simulator, it passes too, as does ``rx_tokens``. That
       netlist run was made before the receive parser flagged a later beat
       outside a flit, when ``rx_faults`` failed there as on the RTL. The
       sign-off ``gatesim`` check of the release run passes every run on
       both netlists.
   * - ``reset_rx``
     - pass
     - The flit after the marker took 11 cycles from capture to ``pl_rx``
       after each lane group reset, as without it. With ``test_mode`` set
       none of the cut flit's beats came out in any of the four cases,
       where the rule allows none after beat 2 and one after beat 3.
   * - ``reset_ring``, ``reset_all``
     - pass
     -
   * - ``ring``
     - pass
     - 14 reads of ``ERROR`` in the 80 ring cycles after each of the three
       clears, none with a cleared flag.

Seeds 1 to 12 of every run passed in both simulators on the RTL of that
time, and seeds 1 to 3 from a random start state. Each malformed kind,
repeated 40 times at every output beat with new bytes, passes for three
seeds. On the current tree seed 11 of ``sizes`` fails in the four-state
simulator with "flits of period 23 in one beat: 0.500, under 0.9", with the
bench before the wrap case as well, so the failure is not due to it. Seeds
1 to 10 and 12 of ``sizes`` pass. `Period 23 with seed 11`_ traces the
failure to the start of the continuation, which the design's rules allow
only from a compared candidate.

The sign-off gate-level check runs every run on the synthesized and the
final netlist, from all ones and from three random start states. All 22
items pass, in about 300 seconds for the whole check. Before the bench
waited for the first reset to act, every item failed in the first two
cycles, because the receive monitor took a ``pl_rx`` beat from the start
state, where ``pl_rx_valid`` can be high until the core reset has passed its
synchronizer. From all ones it failed at the first edge ("pl_rx_last on beat
1"), and from a random start at the first or second edge ("pl_rx beat
without pl_rx_first"). The RTL runs start from X, which the monitor does not
count as a beat, so they never showed the fault. A copy of the bench, not
kept, that took a core reset to act two cycles early failed ``reset_core``
and ``reset_all`` with "pl_rx_valid not low during core reset". Another that
took the first reset to act two cycles early failed on the synthesized
netlist at once, from all ones with "pl_rx_valid not low during core reset"
and from a random start with "link not idle during core reset". The checks
during a reset are therefore still in force.

Before the present receive check, ``workload`` judged the receive figure
against 4.0. It failed with seeds 4, 8 and 9 in both simulators, and with
seed 10 in the four-state simulator, where the figure read 4.0003. In each
of them one flit came out on ``pl_rx`` five cycles after the flit before
it, 11 cycles after its capture, and the flits after it kept four-cycle
spacing. Seed 9 also failed ``ring`` in the four-state simulator
("pl_rx flit from cycle 7326 differs at byte 0"). Twelve flits were dropped
while ``pl_rx_ready`` was low, and the retry after them replayed one with
the same data, which the scoreboard matched to the dropped copy. The bench
now forgets the undelivered flits of that window once ``pl_rx`` has
drained.

The receive check was seen to fail on a real slowdown. A copy of the bench,
not kept, took ``pl_rx_ready`` low for one cycle every N flits of the
back-to-back phase, or left ``pl_tx`` idle for one cycle before every Nth
flit. These ran in the four-state simulator with seed 1:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Result
   * - ``pl_rx_ready`` low once every 1,000 flits
     - fail at the first low cycle, "pl_rx flit from cycle 4005 came 5
       cycles after the flit before it and 13 cycles after its capture,
       over 12" (seed 4 fails the same way)
   * - ``pl_rx_ready`` low once every 50 flits
     - fail when the output buffer drops a flit, "pl_rx flit from cycle
       2816 differs at byte 0"
   * - ``pl_rx_ready`` low once in the whole phase
     - pass, with two cycles lost, one of them to a late capture
   * - ``pl_tx`` idle before every 1,000th flit
     - fail, "transmit rate 4.0008 cycles per flit, over 4"
   * - ``pl_tx`` idle before every 50th flit
     - fail, "transmit rate 4.0200 cycles per flit, over 4"

A single lost cycle can pass when it falls on a flit captured early enough,
which is no more than a late capture may cost. With the idle cycles on
``pl_tx`` the receive check passes, because the receiver kept up with its
captures.

The receive parser of commit 675f0a1 failed ``rx_tokens``. After a malformed flit of
two or three link beats (a continued copy with ``s`` 9 and ``n`` 15, or a
byte 0 such as 0xA1, 0xEB or 0xF6 that is no descriptor), the receiver cut
that flit correctly and discarded up to the next marker. The first flit
after the marker then came out with one or two beats, and the flit after
it was lost. In two seeds the receiver delivered nothing more at all. The
interface says that decoding resumes at the next marker ("Receiving a
malformed flit", "Receive decoding"). The bench then met only four cases
of each kind, too few to hit the fault with every seed, so it now sends
sixteen. The next change to the parser removed the fault. To see every beat
of a run, use ``+trace``.

The checks added for sizes at every place, the O3 and B1 rows, the resets
between clocks, the later beats outside a flit and the output buffer were
each seen to fail. Where the current RTL does not fail them, a copy of the
RTL with one change, or a copy of the bench with a wrong expectation, was
run in the four-state simulator with seed 1. Neither copy was kept.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Check
     - Bad input
     - Failure
   * - ``sizes``, one other byte at every place
     - the current RTL
     - repeated flits with one other byte in one beat: 0.781 over the 64
       places, under 0.9
   * - ``sizes``, one beat at each period
     - RTL without the speculative continuation (``use_continue`` held
       low in tx_candidate)
     - flits of period 17 in one beat: 0.800, under 0.9, after every period
       had passed the compression check
   * - ``rx_tokens``, straddling latency
     - bench bound of 10 cycles instead of 12
     - receive latency 11 cycles for a first output beat across two link
       beats, over 10
   * - ``reset_cross``, access after a ring reset
     - access sent on the first ``ring_clk`` edge after the release,
       while the node is still in reset
     - no ring response to the read of CONTROL after a ring reset
   * - ``reset_cross``, ``CONTROL`` after a ring reset
     - RTL whose ring node resets ``CONTROL`` to 0x0003
     - ring_out 03, expected 01 (CONTROL low byte)
   * - ``reset_cross``, ``CONTROL`` taken after a core reset
     - RTL whose core never leaves its hold after reset, ring sweep left
       out; and the bench expecting the core to keep 0x0001
     - item 1 sent compressed where it must be raw; item 1 repeats the
       flit before it and was sent raw
   * - ``rx_faults``, no flag before the first marker
     - bench expecting ``RX_MALFORMED``
     - rx_faults before the first marker: ERROR reads 0000, expected 0004
   * - ``rx_faults``, flag after a marker
     - the current RTL
     - later beats with no flit open after a marker left RX_MALFORMED
       clear, ERROR reads 0038
   * - ``rx_faults``, flits kept at each occupancy
     - RTL whose output buffer also drops a flit at 9 places in use
     - 5 of 6 flits kept with 5 of 16 output beat places in use, expected 6
   * - ``rx_faults``, ``RX_DROPPED`` against the flits lost
     - bench counting one flit more as delivered
     - RX_DROPPED rose by 34, but 35 flits were not delivered
   * - ``sizes``, flits at and after the position wrap
     - transmit ingress of commit ``e9e8b96``, before ``d5d3950``
     - flits that repeat recent data at and after the position wrap
       compressed: 0.917

You can repeat the position wrap failure without touching the tree. Write
the old unit outside the repository with ``git show
e9e8b96:rtl/tx_ingress.sv``, copy build/sim/files.f (written by ``make
sim``) with absolute paths and that file in place of rtl/tx_ingress.sv, and
run ``+test=sizes`` from the copy as tools/sim.mk does. In the four-state
simulator with seeds 1 to 12, the repeat at the wrap went raw with every
seed, and so did the ten flits of the first period after the wrap whose
source is 1,024 bytes back (21 of 31 compressed). Every seed but 11 failed
with the line above. The current RTL passes the same seeds but 11, with all
12 repeats and all 31 flits compressed, and 29 to 31 of them in one beat.
A Verilator build of the same copy gave the same failure with seed 1, with
``size_wrap_period_compressed_share`` at 0.677.

The 1.6 GHz grade runs the bench unchanged, with ``+period_ns=0.625`` from
the grade's design.json. In sign-off of the grade (T4 and R17), the bench,
coverage, mutant and gate-level checks passed, and every figure that the
bench prints was that of release 1.1 at 0.6779 ns but the cycle counts of
the runs (17,895 cycles in all against 17,833), which follow the receive
clocks' phases at the shorter period. The simulator runs of ``make sim``
were not repeated at 0.625 ns.

Period 23 with seed 11
~~~~~~~~~~~~~~~~~~~~~~

With ``+seed=11`` the ``sizes`` run puts 10 of its 20 judged flits of period
23 in one link beat, on the RTL of releases 1.0, 1.1 and 1.3 alike. These
flits repeat a pattern of 23 random bytes. They are the third to the 22nd of
that phase, at positions 20,224 to 21,440, right after the phase of period
22, and the first two flits warm the pattern up. Every output beat of every
judged flit is sent as a copy, so no beat is lost outright. Each copy misses
the last one or two bytes of its beat, though, which then go as literals.
The ten flits that miss have a token stream of 17 or 18 bytes, so their
second link beat carries only the one or two bytes over the 16 of the first.
The ten that fit have 13 to 16.

A copy at distance ``23k`` is read as 16 bytes from the 8-byte word that
holds the source of byte 0. Beats start at multiples of 16, so that source
lies at offset ``k mod 8`` in its word, and the read ends at byte ``15 - (k
mod 8)``. At distance 23 byte 15 is a literal, and at 46 bytes 14 and 15
are. Only the continuation reads 24 bytes and covers the whole beat. The
candidate stage (tx_candidate) chooses the continuation of the next beat at
+5 from the candidates read for this beat, which are the four with the
lowest indexes, or two beside a continuation in use, as the candidate rules
of the interface (doc/interface.rst) ask. A candidate probed at index ``j``
reaches byte 15 only when ``j + (k mod 8)`` is 8 or more. That is index 7 or
higher at distance 23, 6 at 46 and 5 at 69. The table holds such entries: 66
of the 80 judged beats have a legal hit at distance 23 that reaches byte 15.
In each of them that hit ranks fifth to eighth by index, because every bank
hits on a pattern that has run for a while and the four lowest indexes lie
between -3 and 4. So ``next_valid`` stays low in all 80 beats, and no copy
of the run is a continuation.

A continuation therefore starts, if at all, in the warm-up, while few of the
pattern's prefixes are in the table and a high index can rank among the
first four. Once started it is kept, because a continuation in use covers
the whole beat and never breaks on periodic data. With seed 11 the first
beat with hits (position 20,128) had five, and the one hit that reaches byte
15 ranked fifth. The continuation of the period-22 phase, at distance 176,
was still in use there and took two of the reads. The next beat refused that
continuation after its compare broke, and none of its four hits reached byte
15. From 20,160 on every beat had six to eight hits, and none that reaches
ranked among the first four. With seed 1 the beat at 20,112 found a single
hit, at index 7 and distance 23, so the continuation started there and every
judged flit took 3 + 2 + 2 + 2 = 9 bytes. With seed 20 it started only at
20,832, from a crossing hit at distance 368 (16 periods, offset 0), and 14
of the 20 flits went in one beat.

The table below is from release 1.3 with seed 11. The cycle is the bench's
core cycle in which tx_candidate chooses at +5. A hit is given as index,
distance and bank, and the hits in brackets were not read. A star marks a
hit whose read reaches byte 15.

.. list-table::
   :header-rows: 1
   :widths: 8 16 36 40

   * - Cycle
     - Flit, beat
     - Hits
     - Decision
   * - 1419
     - 20,096 (warm-up), beat 2
     - -3/23/b2, 1/23/b4, (4/23/b0), (6/23/b3), (12/23*/b5)
     - Continuation at 176 in use, so two new candidates are read. The
       only reaching hit is fifth, and 176 is handed on. Copy at 23, 15
       bytes.
   * - 1420
     - 20,096 (warm-up), beat 3
     - -1/46/b7, 0/46/b6, 3/46/b0, 4/23/b2
     - 176 refused by its broken compare. No read hit reaches, so no
       continuation is handed on. This is the last beat that could have
       started one.
   * - 1425 to 1428
     - 20,224, beats 0 to 3
     - beat 0: 0/46/b0, 1/46/b2, 2/23/b3, 3/69/b4, (4/23/b7), (6/23/b1),
       (7/23*/b6), (8/23*/b5)
     - No continuation. Copies at 23 of 15 bytes in all four beats, tokens
       4 + 3 + 3 + 3 = 13 bytes, one link beat.
   * - 1429
     - 20,288, beat 0
     - 0/115/b6, 1/46/b7, 2/46/b4, 3/69/b1, (5/23/b0), (6/23/b2),
       (7/23*/b3)
     - No candidate at 23 is read. Copy at 46 of 14 bytes, 5 token bytes.
   * - 1432
     - 20,288, beat 3
     - -3/46/b1, -2/46/b6, -1/46/b7, 0/46/b4, (3/69/b0), (4/23/b2),
       (5/23/b3), (11/23*/b5)
     - Copy at 46 of 14 bytes after a beat copied at 23, 5 token bytes.
       The flit takes 5 + 4 + 3 + 5 = 17 bytes, two link beats.

This is a limit of the design as specified, not a fault of the RTL. The RTL
follows the continued copy rule of the interface, and the unit rule checks,
which hold every beat's continuation to that rule, reported no breach in
these runs. The interface asks only that periodic flits of 16 to 24 bytes be
compressed in 9 of 10, and period 23 is compressed in every flit. The
one-beat share of 0.9 is the design review's claim for O3
(doc/design_review.rst), which the bench holds the design to. Nor is the
candidate table the limit, since it held a covering entry in 66 of the 80
beats. The limit is that only a compared candidate may start a continuation.
Period 23 is the worst case from 16 to 24, because a copy at one period
reaches byte 15 only from index 7. Period 17 needs index 1, and periods 16
and 24 any index. At period 22 the older distances 66 and 88 reach from
index 2 and from any index, and no seed failed there.

A fix needs gates only. When no continuation is in use and no read candidate
reaches byte 15, the beat would hand on the highest-index legal hit that
reaches byte 15, read or not. A continuation rereads the next beat at its
distance and is judged by its own compare, so the hit need not be compared
first. Its inputs (``found``, ``whole``, ``found_earlier`` and
``found_dist``) are registered at +4, so the change is a highest-index pick
over the eight banks and an 11-bit select into the ``continue_dist``
register that exists. It needs no register and no memory. Reading more
candidates would instead need a fifth history copy (two more 128x64 macros).
A copy of release 1.3's RTL with the change, not kept, passed ``sizes`` with
seeds 1 to 100, with period 23 at 1.000 in every seed. It raised
``size_shifted_repeat_one_beat_share`` in 64 seeds (by 0.027 on average),
and no figure fell in the 95 seeds whose release run printed them all.
``workload`` and ``window`` passed with seeds 1 and 11. These runs left out
the unit rule checks, which hold the present rule. Synthesis of
``tx_candidate`` alone at 625 ps gave 3,747 cells and 517.2 um2 against
3,659 and 505.4, with 749 registers in both. Its worst path moved to
``continue_dist``, with 1 ps to spare by synthesis's own estimate, so the +5
stage must be timed again in the layout. The interface's continued copy
rule, the plan and tb/lzc_tx_rules.sv would change with the RTL.

``make sizes-trace SIM_SEED=N`` runs ``sizes`` with ``+seed=N`` and a value
dump of the design, and scripts/trace_periodic.py prints every beat of the
period-23 flits to ``sim/sizes_seedN_period23.txt`` in the build folder
(``TRACE_PERIOD`` selects another period). Note that ``make sim SIM_SEED=N``
gives the seed to the simulator only, so the bench runs its seed 1. The
trace above came from ``make GRADE=1600_lp sizes-trace SIM_SEED=11``, and
the same target gave the same beats on release 1.1 (``ECO=eco1``) and
release 1.0 (no option), 12 cycles earlier. Seeds 1 and 20 were traced on
release 1.3. The seed counts below come from the ``sizes`` run alone in the
four-state simulator from X, as tools/sim.mk runs it, with ``+seed=N``, and
``make sizes-trace`` gives the same verdict and share for one seed. In every
other seed period 23 was at 1.000 and the whole run passed, and periods 16
to 22 and 24 were at 1.000 in every seed.

.. list-table::
   :header-rows: 1

   * - Sources
     - Seeds
     - Failed (period 23 share)
     - Passed under 1.000
   * - release 1.3
     - 1 to 100
     - 11 (0.500), 20 (0.700), 29 (0.600), 35 (0.850), 43 (0.650)
     - 23, 53 and 68 (0.950), 55 (0.900)
   * - release 1.1
     - 1 to 30
     - 11 (0.500), 20 (0.700), 29 (0.600)
     - 23 (0.950)
   * - release 1.0
     - 1 to 30
     - 11 (0.500), 20 (0.350), 29 (0.600)
     - 23 (0.950)

The failure is therefore not particular to seed 11. It occurs with 5 of the
100 seeds on release 1.3, and with the same three of the first 30 on
releases 1.0 and 1.1. Verilator, random start states and the netlists were
not run on these seeds. The complement runs of period 23 later in ``sizes``
were not traced, and the trial change was not taken through synthesis of the
block, layout, equivalence or the unit rule checks.

Release 1.5: the far continuation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 takes the fix above: a beat without a continuation in use hands
on its highest-index candidate that reaches byte 15, read or not (the
continued copy rule in doc/interface.rst). The bench part of
``grade/lzc_1600_lp_rx_cont.patch`` was committed ahead of the RTL part. It
changes the unit rule check of ``tx_candidate`` and adds three port tests.

The rule check now rebuilds the legal hits of all eight banks from the
candidate stage's own table inputs, ranks them by index, and checks that the
compared candidates are the two or four lowest and that the beat hands on
the hit that the rule names. Its first version took "reaches byte 15" from
the interface's text of that time, the source of the prefix at an offset of
at most ``i`` in its word. On the trial RTL it then failed in 19 of the 20
``sizes`` seeds and in 8 of the 15 runs of that version with seed 1 ("tx rule: beat at 4520
continued at distance 272, expected 17"). The cause is in the RTL of every
release: ``tx_candidate`` forms ``upper`` from a 4-bit sum of the place and
the offset of byte 0's source, which wraps where the sum is 16 or more
(places 9 to 12). Such a candidate is read from byte 0's word, which holds
neither its prefix nor byte 15. A copy of the trial with a 5-bit sum passed
every run with the check, and gave the same ``sizes`` figures as the trial
for seeds 1 to 20. The fix changes the read address ahead of the found
stage's 128 row and word registers of the eight banks, whose worst path has
9.8 ps at SS in the layout tool, so release 1.5 keeps the read as it is. The interface now states
the read that the RTL makes, and the rule check holds the RTL to it. The
wrap stays a listed weakness, for the next base.

The rule check fails on release 1.4's RTL in 8 of the 12 runs and passes on
release 1.5's in all 12 (the four-state simulator, seed 1, ``make
GRADE=1600_lp_rx_cont GRADE_ONLY=tb sim-poppy`` and ``make
GRADE=1600_lp_rx_cont sim-poppy``):

.. list-table::
   :header-rows: 1

   * - Run on release 1.4
     - First failing line
   * - ``workload``
     - tx rule: beat at 0260 continued at distance 512, expected 371
   * - ``sizes``
     - tx rule: beat at 7da0 did not use the continuation at distance 78
       (carried, follows, no broken compare)
   * - ``window``, ``retry``, ``reset_core``, ``reset_ring``, ``reset_all``,
       ``ring``
     - the same kind of line

The port tests judge the ports only, so they also run on netlists and in
the sign-off bench. The limits allow 12 bench runs, so ``sizes`` goes on
with ``period23`` and ``prefixes``, and ``retry`` with ``rewind``, each
after a core reset. ``+test=period23``, ``+test=prefixes`` and
``+test=rewind`` run one alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
   * - ``period23``
     - the data of ``sizes`` up to period 23 for seeds 11, 20, 29, 35 and
       43, each after a core reset
     - at least 0.9 of the period-23 flits of each seed in one link beat,
       every one compressed
   * - ``prefixes``
     - 256 pairs of a random flit B and a flit C that starts with B's bytes
       45 to 48, which only the first crossing prefix of B's last beat
       holds, so the rules always find that copy
     - every C in at most two link beats
   * - ``rewind``
     - 64 rounds of an acknowledged flit, a flit R and a repeated pair held
       outstanding, and a retry back to R, so that every checkpoint entry is
       the rewind point once
     - every marker's position, and at least 0.9 of R's replays after the
       marker in two link beats

``period23`` reproduces ``sizes`` on release 1.4 (0.500, 0.700, 0.600,
0.850 and 0.650), so ``sizes`` fails there with "flits of period 23 in one
beat with the data of seed 11: 0.500, under 0.9". Run alone, it fails the
same way on release 1.4's final netlist in gate simulation (four-state,
``-nospecify``, the hand-off netlist with the kit's cell models), with the
same five shares. It gives 1.000 for every seed on release 1.5's RTL.

The two other tests were written for the mutants that the sign-off mutant
check left alive on release 1.4. Each mutant was made as a copy of the RTL
with the one change and run in the four-state simulator. On release 1.5's
RTL, in the runs that the sign-off bench makes:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run, seeds
     - Failing line
   * - 3, a check bit of bank 5 held in ``tx_probe``'s read check
     - ``sizes`` (``prefixes``), 1 to 6
     - flits that copy the first crossing prefix of the beat before in two
       beats: 0.965 to 0.988
   * - 17 (of the grades), the clock of checkpoint entry 51's gate held low
     - ``retry`` (``rewind``), 1 to 3
     - unknown on transmit lane group 0; run alone from a start state of
       zeros, "marker with position 0, expected 12352"
   * - 108, ``probe_contiguous`` held at 1
     - ``retry`` (``rewind``), 1 to 3
     - flits replayed first after a rewind marker that repeat their first
       beat at distance 18 in two beats: 0.594 to 0.656, under 0.9

Run alone over bench seeds 1 to 12 on release 1.4's RTL and its mutants,
``prefixes`` gave 1.000 on release 1.4 and on the trial and 0.945 to 0.996
on mutant 3, and ``rewind`` gave 0.953 to 1.000 on release 1.4, 0.969 to
1.000 on the trial and 0.531 to 0.672 on mutant 108.
Both rest on chance in the hash's spread. Each ``prefixes`` pair catches
mutant 3 with a chance of about 1 in 32, and seed 5 caught it with one pair
only. The 0.9 bound of ``rewind`` lies between about 0.95 on a correct
design and 0.67 on the mutant. The mutants were run in the four-state
simulator only. ``period23`` replays the random draws of ``sizes``, so it
holds only while ``sizes`` draws in the same order. All 12 runs of release
1.5 pass in Verilator with the rule checks and take 8.9 s together, of the
40 s allowed (``make GRADE=1600_lp_rx_cont sim-verilator``).

The ``sizes`` figures of seeds 1 to 20 on release 1.4 and 1.5 (``make
GRADE=... sizes-seeds``, then ``python3 scripts/sizes_table.py --compare``,
kept in ``runs/sizes_seeds/``) differ only where release 1.5 is higher. Seeds 11 and 20 fail on release
1.4 at period 23 and stop before their later figures, so those figures are
compared over 18 seeds:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4, mean and lowest
     - Release 1.5, mean and lowest
     - Seeds higher
   * - ``size_shifted_repeat_one_beat_share``
     - 0.959, 0.906
     - 0.976, 0.922
     - 13
   * - ``size_periodic_one_beat_share``
     - 0.997, 0.950
     - 1.000, 1.000
     - 1
   * - ``size_complement_repeat_one_beat_share`` (release 1.1's row)
     - 0.540, 0.300
     - 0.540, 0.300
     - 0
   * - ``size_complement_shifted_one_beat_share`` (release 1.1's row)
     - 0.174, 0.104
     - 0.174, 0.104
     - 0
   * - ``size_complement_periodic_compressed_share`` (release 1.1's row)
     - 0.628, 0.200
     - 0.628, 0.200
     - 0
   * - every other figure of ``sizes``
     - the same in every seed
     - the same in every seed
     - 0
   * - verdict
     - 2 of 20 failed (seeds 11 and 20)
     - 0 of 20 failed
     -

No figure falls, so there is no listed miss from the change. Release 1.1's
three complement rows stay where they were, under 0.9, and the change does
not touch their cause (runs/eco1.rst). Over seeds 1 to 100 (``SIZES_SEEDS``),
release 1.5 passed ``sizes`` with the rule checks in every seed, with period
23 at 1.000 in each, where release 1.4 fails seeds 11, 20, 29, 35 and 43. No
figure fell in the 95 seeds that both complete, and
``size_shifted_repeat_one_beat_share`` rose in 64 of them (mean 0.958 to
0.975) and ``size_periodic_one_beat_share`` in 7.

Release 1.6: the candidate rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 changes three candidate rules of the transmitter (the compare
and continued copy rows of the interface's Candidates section): a hit that
repeats a distance is dropped, a flit-back candidate at 64 takes a free last
copy, and a prefix at place 9 to 12 reads the word that holds it. The bench
part of ``grade/lzc_1600_lp_rx_cont_flit.patch`` was committed ahead of the
RTL part. It holds:

- ``tx_candidate_rules`` held to the new rules: for each beat it rebuilds
  the legal hits from the table stage, drops those that repeat a distance,
  and checks every copy's distance, history rows, odd-word flag and shift,
  the flit-back candidate in copy 3 and the hand-on.
- ``candidate_shadow``, a bench copy of the hash's taps and of the table's
  insert, probe and read rules, fed every beat that the transmitter takes.
  It chooses the bytes of the three port tests below: a draw is kept only
  where the copy shows the planned copy chosen, and dropped where the
  outcome would hang on beat timing (a probe that meets the last beat's
  insert in the other half of its row).
- ``upper_read`` (in ``sizes``, after ``prefixes``): 60 beats whose bytes 9
  to 15 can be copied only by a candidate at place 9 to 12 with ``o + i`` of
  16 or more, every such pair of place and offset in three beats, twice. A
  read from byte 0's word holds none of those bytes, so on release 1.5's
  read each such beat is a literal.
- ``one_bank`` (in ``sizes``): 32 strings of 6 to 10 bytes whose every
  4-byte window falls in bank 5, so that only bank 5's probe finds them, in
  beats where the crossing prefix's check bit 8 differs between the insert
  and the probe. Mutant 3 corrupts exactly that bit.
- ``third_candidate`` (in ``retry``, after ``rewind``): 32 rewinds whose
  second replayed beat copies three strings at three distances of 16 to 31,
  with the longest the third candidate, after a beat that hands on a
  continuation. Mutant 108 keeps that continuation across the rewind, so it
  takes two compare places and the third candidate is not compared. The
  first replayed beat can copy nothing, since nothing is written since the
  marker.

Each port test judges the decoded descriptor of its planned beat at the
link, a copy at the planned distance, start and length, prints every miss
and fails on any. The bench still has 12 runs, and the rule file stays out
of sign-off's bench.

On release 1.5's RTL (``make GRADE=1600_lp_rx_cont_flit GRADE_ONLY=tb
sim-poppy``, seed 1) 9 of the 12 runs fail. The three that carry no
transmit traffic (``rx_tokens``, ``rx_faults``, ``reset_rx``) pass::

    test-sizes    BENCH FAIL upper_read: 60 of 60 beats without their planned copy, first: beat 1 of item 4728 is a literal, expected a copy at distance 41 of bytes 9 to 15
    test-retry    BENCH FAIL third_candidate: 9 of 32 beats without their planned copy, first: beat 1 of item 583 is a copy at distance 17 of bytes 1 to 4, expected a copy at distance 25 of bytes 9 to 15
    (7 runs)      tx rule: beat at 0040 compared none in copy 3, expected the flit-back distance 64
    reset_cross   tx rule: beat at 0040 compared distance 64 in copy 1, expected none

``upper_read`` alone fails every seed from 1 to 20 on release 1.5, with 0 of
60 found. ``third_candidate`` fails every seed from 1 to 20 there with 22 to
28 of 32 found. Its misses (145 in all) are draws whose third candidate
lies at ``o + i`` of 16 or more, by the wrap formula in a debug copy of the
bench that is not kept, and not by a waveform. ``one_bank`` passes 19 of
those seeds on release 1.5 and misses one draw at seed 17, again a read-wrap
case. Four copies of release 1.6's RTL that each take back one rule (the
4-bit sum, the drop, the flit-back candidate, its hand-on) each fail the
rule check with a line of its own kind.

The mutants were made as copies of release 1.6's RTL with the one change
and run without the rule check, as sign-off's bench runs:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test alone, seeds 1 to 3
     - In its run
   * - 3, bank 5's probe check bit 8 ORed with the crossing prefix's
     - ``one_bank``: 32 of 32 beats without their planned copy at each
       seed ("beat 1 of item 9 is a literal, expected a copy at distance 33
       of bytes 2 to 10", seed 1)
     - ``sizes`` fails at seeds 1 to 3, first at ``prefixes`` (0.973,
       0.965, 0.988), which stops the run before ``one_bank``
   * - 108, ``probe_contiguous`` held at 1
     - ``third_candidate``: 32 of 32 missed at each seed ("beat 1 of item
       575 is a copy at distance 16 of bytes 0 to 3, expected a copy at
       distance 21 of bytes 8 to 15", seed 1)
     - ``retry`` fails at seeds 1 to 3 with the same lines

With release 1.6's RTL, ``rewind`` no longer catches mutant 108 (1.000,
1.000 and 0.969 at seeds 1 to 3, against its 0.9 bound), because the drop
merges the two distance-16 candidates that it relied on. It stays in and
passes, and ``third_candidate`` carries the catch. The three tests rest on
the bench's copy of the hash and table rules: if the design changes them, a
test fails with "no draw" or a missed copy, never passes silently, and the
copy must follow the design. The mutants and release 1.5 were run in the
four-state simulator only.

On release 1.6's RTL all 12 runs pass with the rule check, in the four-state
simulator (seed 1) and in Verilator, whose 12 runs took 11.7 s of the 40 s
allowed. Two calls of the bench's random draw had to be moved out of an
assignment pattern and a concatenation, where Verilator gave 0 or another
order than the four-state simulator. A Verilator build of the bench now
takes 28 to 30 minutes on this machine, against about 10 with release 1.5's
bench, most of it in the compiler on the bench's main block. ``sizes``
passes at every seed from 1 to 100 with the rule check.

Release 1.7: receive lanes, FIFOs and ring reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 changes the receive FIFOs, the lane merge and the ring node
(the interface's Receive FIFOs, Lane alignment, Resets and Register ring
sections). The bench part of ``grade/lzc_1600_lp_rx_cont_flit_lanes.patch``
adds seven cases, each at the end of an existing run, so the bench keeps its
12 runs. ``+case=NAME`` runs one case alone after start-up.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Input
     - Judged
   * - ``lane_marker_race``
     - ``reset_rx``
     - raw flits one every four cycles, ``rx1_rst_n`` and then ``rx0_rst_n``
       low for 20 cycles and released 1 to 6 cycles after a marker, two idle
       beats, a marker and ten flits, at three pairs of receive clock phases
     - the ten flits exact on ``pl_rx``
   * - ``core_marker_race``
     - ``reset_core``
     - ``core_rst_n`` released 1 to 8 cycles after one marker or two back to
       back, then a marker and ten flits, at six phase pairs with 135 and
       345 ps and 504 and 132 ps among them
     - the ten flits exact
   * - ``marker_halves``
     - ``rx_faults``
     - lane group 0 loses its half of a marker, or sends it twice, then a few
       flits, a marker and six flits; and a lane group that loses or repeats
       the half of a later beat just before a marker
     - the six flits exact; in the later-beat cases the flits behind that
       marker exact
   * - ``overflow_reset``
     - ``rx_faults``
     - raw flits back to back, both receive clocks gaining 15 cycles and
       staying there, ``ERROR`` cleared, a marker and 250 flits
     - the 250 flits exact, ``RX_OVERFLOW0`` and ``RX_OVERFLOW1`` not set again
       after the clear
   * - ``overflow_gaps``
     - ``rx_faults``
     - the integration guide's case: lane group 0, then lane group 1,
       gaining ten cycles during raw traffic with 0 to 2 idle beats between
       flits
     - flits after the next marker exact; the overflow flags may be set
   * - ``phase_tolerance``
     - ``reset_all``
     - every domain reset at 12 pairs of receive clock phases, then both
       receive clocks gaining 2.9 cycles (at 30 ps and at 3 ps a cycle) and
       2.75 cycles and staying; one receive clock losing 2.5 cycles and
       coming back, then gaining 1.5 cycles
     - no overflow flag, every flit exact
   * - ``ring_reset_traffic``
     - ``reset_ring``
     - requests and responses of every kind and hop count 0 to 31 back to
       back on ``ring_in``, ``ring_rst_n`` low for 17 ring cycles eight times
     - ``ring_out`` packet by packet: a packet already leaving is finished,
       every packet whose header arrives during the reset is lost whole,
       every other packet forwarded or answered exactly

The existing overflow test of ``rx_faults`` gains 15 cycles instead of 10,
because a 16-entry FIFO does not overflow at 10. The receiver model drops the
older of two marker halves captured more than four cycles apart, and the ring
checker lets a packet that had begun to leave finish during a reset.

On release 1.6's RTL, the bench part alone (``make
GRADE=1600_lp_rx_cont_flit_lanes GRADE_ONLY=tb sim-poppy``, seed 1) fails
four runs, and each case run alone (``+case=NAME``) fails as below::

    test-rx_faults      BENCH FAIL lane group 0 lost its half of a marker: 6 flits never came out on pl_rx
    test-reset_rx       BENCH FAIL rx1_rst_n released 1 cycles after a marker, then a marker and ten flits: 10 flits never came out on pl_rx
    test-reset_ring     BENCH FAIL ring_out 18 at ring cycle 617, expected 00: symbol 1 of packet 14 (abda18bf) lost in the reset, ring_rst_n acting from cycle 600 to 616
    test-reset_all      BENCH FAIL both receive clocks gain 2.9 cycles at 30 ps a cycle, receive clocks reset at +0.135 and +0.345 ns: 47 flits never came out on pl_rx
    overflow_reset      BENCH FAIL flits after the marker that follows an overflow: 250 flits never came out on pl_rx
    ring_reset_traffic  BENCH FAIL ring_out 03 at ring cycle 88, expected 00: symbol 1 of packet 14 (a8fc03cb) lost in the reset, ring_rst_n acting from cycle 71 to 87

Two cases pass on release 1.6's RTL, so they show no fault there.
``core_marker_race`` passes, and a sweep of the release time 0 to 8 cycles
after one or two markers, with phase pairs on a 100 ps grid, found a failure
only with the marker at the release itself, where the interface says nothing
of that marker. ``overflow_gaps`` passes at seeds 1 to 8, where the
receiver was seen dead after three markers with some seeds. Both are kept,
as cases that must go on passing. ``lane_marker_race`` fails on release
1.6's RTL only with the marker 1 to 2 cycles before the release, not at the
larger leads that it also holds.

On release 1.7's RTL all 12 runs pass at seeds 1 to 12 in the simulator, and
at seed 1 from a random start state. The runs take 314,000 cycles in all,
against 247,000 before. In Verilator the 12 runs passed at seed 1 in 18.3 s
of the 40 s allowed, and a build of the bench took 43 minutes on a machine
busy with layout runs, against 28 to 30 with release 1.6's bench.

Release 1.8: ring output in reset and four more cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.8 changes what the ring node sends while its reset stands (the
interface's Resets and Register ring sections): an answer's data symbols are
0, so from a random start state with ``ring_in`` idle, ``ring_out`` is idle
from the first edge at which the reset has reached the node. The sign-off
run of release 1.7's synthesized netlist from a random start failed there
("ring_out 4c during ring reset" at 14.4 ns), because the node's framing
registers, which have no reset, could finish a packet that never arrived.
The bench part of ``grade/lzc_1600_lp_rx_cont_flit_lanes_quiet.patch``
tightens one case and adds four, again inside the 12 runs.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Input
     - Judged
   * - ``ring_reset_traffic``
     - ``reset_ring``
     - as in release 1.7, with this node's answers moved between the
       resets and three more added, so that seven answers are cut in their
       data by a reset
     - the data symbols of an answer sent while the reset acts are exactly
       0, and every forwarded packet is exact; the run fails if fewer than
       two answers are cut
   * - ``marker_half_waits``
     - ``rx_faults``
     - lane group 0 alone sends a marker half, and the next marker comes 64
       beats later, where the 6-bit write stamps match again; once after
       ``rx1_rst_n`` and once between decoded flits
     - the flits behind the later marker exact; ``ERROR`` 0x0000 after the
       reset, ``RX_ALIGN`` between flits
   * - ``lane_reset_cut``
     - ``reset_rx``
     - ``rx0_rst_n`` or ``rx1_rst_n`` in the middle of a flit, released so
       that the next marker is captured 3 to 8 edges later, at three phase
       pairs
     - exactly one flit cut, and the marker and the flit behind it at the
       latency without the reset
   * - ``latency_gaps``
     - ``rx_tokens``
     - 400 mixed flits with idle gaps of 0 to 12 beats
     - every flit on ``pl_rx`` within 12 cycles of the capture of its first
       beat; the spread is reported
   * - ``far_hit``
     - ``sizes``
     - six first flits after a core reset whose beat 1 has reaching hits at
       distance 24 in place 8 and 20 in place 12
     - beat 2 sent as a 16-byte copy at distance 20

With the bench part alone on release 1.7's RTL (``make
GRADE=1600_lp_rx_cont_flit_lanes_quiet GRADE_ONLY=tb sim-poppy``), 11 runs
pass and ``reset_ring`` fails::

    test-reset_ring     BENCH FAIL ring_out 5a at ring cycle 1158, expected 00: symbol 2 of packet 149 (46410080) finished across the reset, ring_rst_n acting from cycle 1158 to 1174

The four added cases pass on release 1.7's RTL too. They were written for
mutants that survived release 1.7's sign-off, and each was run against a
hand-made copy of the mutated file:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Case
     - Result
   * - 13, ``wait0`` never counts
     - ``marker_half_waits``
     - BENCH FAIL, 6 flits never came out on ``pl_rx``
   * - 7, ``far`` ignores a higher hit
     - ``far_hit``
     - BENCH FAIL, beat 2 a copy of bytes 0 to 11 only
   * - 96, ``lane_reset_seen`` stuck at 0
     - ``lane_reset_cut``
     - BENCH PASS, not caught
   * - 26, ``starved`` inverted
     - ``latency_gaps``
     - BENCH PASS, not caught

Mutant 96 sets the cut again in each cycle of a lane reset, but the extra
cuts are all dropped while the decoder hunts for a marker, and no FIFO entry
can be read until three cycles after the release, so no case at the ports
was found that shows it. Mutant 26 holds every flit one cycle after the
pipeline runs dry: all 400 flits then take 11 cycles, where the design gives
10 cycles to about 105 flits that follow short gaps and 11 to the rest. Both
stay within the interface's 12 cycles, so a test would have to fix a
latency that the interface does not give. The comment above ``starved`` in
``rtl/rx_parser.sv``, that every flit leaves at the same latency, does not
hold after a short gap. Mutant 10 could not be matched to one cell of the
unrolled compare by hand; both readings tried already fail ``sizes``. These
three stay open.

On release 1.8's RTL all 12 runs pass at ``+seed=1`` to ``6`` in the
simulator (``make GRADE=1600_lp_rx_cont_flit_lanes_quiet sim-poppy
SIM_SEED=N``, which now passes the seed to the bench as well as to the
simulator), and from a random start state at seeds 1 and 3. At seed 2 from a
random start every run ends with BENCH PASS but fails on two RTL assertions
(``tx_checkpoint.sv`` and ``tx_hash.sv``) that fire at 2 ns, before the
core's synchronized reset has reached the transmit units, because their
``disable iff`` takes that reset, which is random for its first two edges.
Release 1.7's RTL fails the same way. This is a miss of the assertions, not
of the design, and stays listed.

Release 1.9: marker pairing after a restart, and ring answers in a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.9 changes the lane merge and the ring node (the interface's Lane
alignment, Resets and Register ring sections). Two marker halves are one
marker only where they carry the same position, and an answer that the ring
node has begun to send carries the register's value when a ring reset
arrives. The bench part of ``grade/lzc_1600_lp_rx_cont_flit_lanes_quiet_pair.patch``
adds four cases inside the 12 runs and brings the model and five checks to
the new rules. Each case can be run alone with ``+case=NAME``, and a sweep
cut to one point with ``+point=N``.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Input
     - Judged
   * - ``lane_start_edge``
     - ``reset_rx``
     - raw flits back to back, ``rx0_rst_n`` or ``rx1_rst_n`` low for 20
       cycles and released in each gap between the two receive clocks' edges
       before a marker M1, so that M1 is captured at edges 1/1 to 3/4 after
       the release; then a) three idle beats, a marker M2 and ten raw flits,
       or b) a compressed flit F of two beats, M2 four beats behind M1, a
       compressed flit G and four raw flits; four phase pairs, lane group 0
       earlier in two and lane group 1 in two (96 points)
     - M2's flits whole and in order, no flit that was never sent, ``ERROR``
       0x0000, and the first flit behind M2 at the latency of the same
       beats without the reset, up to ``LONE_HALF_EXTRA`` (3) cycles more
       where M1 is captured at edge 2 of either lane group
   * - ``core_start_edge``
     - ``reset_core``
     - the same after ``core_rst_n``, with M2 one to seven beats behind M1,
       M2 one to four beats behind M1 with M1's position, and the F and G
       pattern with M2 four to seven beats behind (344 points)
     - as above
   * - ``marker_positions``
     - ``rx_faults``
     - a marker whose lane group 1 half carries another position than lane
       group 0's, three raw flits, a good marker and six flits
     - ``RX_ALIGN`` set, the three flits never out, the six flits out
   * - ``ring_reset_answers``
     - ``reset_ring``
     - ``CONTROL`` written to 0x0002 or 0x0003, twelve reads of ``ID`` and
       ``CONTROL`` for this node back to back, and ``ring_rst_n`` reaching
       the node at each ring cycle of the first four reads, asserted 0.4 ns
       and 3.3 ns after a ring edge (32 points)
     - each read whose header was taken before the reset reached the node
       answered whole with ``ID`` 0x4C5A or the ``CONTROL`` value written
       before, each read whose header meets the reset lost whole, and reads
       after the release exact; the run fails if the reset did not reach an
       answer at its address, low and high data symbol

The model and these checks changed with the rules: ``send_marker()`` sends
equal positions in ``rx_tokens``, ``reset_rx`` and ``reset_cross``; the
receiver model pairs marker halves by position and drops a repeated half;
after a core reset the model stores the beats captured from the second edge
of each receive clock; a lane group's repeated marker half leaves the three
flits behind it optional; ``ring_edge`` and ``ring_reset_traffic`` expect
a packet finished across a ring reset whole, with the register's value in an
answer's data; and ``ring_out`` is checked from the fourth ``ring_clk`` edge
of the power-up reset instead of the third.

On release 1.8's RTL, with the bench of release 1.9, ``rx_faults``,
``reset_core``, ``reset_rx`` and ``reset_ring`` fail at seeds 1 to 3 and
``reset_all`` at seeds 2 and 3. Point by point:

.. list-table::
   :header-rows: 1

   * - Case
     - Points failing on release 1.8
     - Failure
   * - ``lane_start_edge`` a)
     - 14 of 48
     - the ten flits behind M2 never came out
   * - ``lane_start_edge`` b)
     - 14 of 48
     - a flit joined from halves of F and G came out
   * - ``core_start_edge`` a)
     - 24 of 160
     - the ten flits behind M2 never came out
   * - ``core_start_edge`` a), same position
     - 12 of 88
     - the ten flits behind M2 never came out
   * - ``core_start_edge`` b)
     - 16 of 96
     - a flit joined from halves of F and G came out
   * - ``marker_positions``
     - fails
     - a flit behind the bad marker came out
   * - ``ring_reset_answers``
     - 20 of 32
     - 0x00 in an answer's data symbols

All failing points of ``core_start_edge`` lie where only the later lane
group stored M1, with M2 two or more beats behind it. With M2 one beat
behind M1 that point lies outside what the interface promises and is not
run, so this distance shows no failure of release 1.8.

On release 1.9's RTL all 12 runs pass at ``+seed=1`` to ``3`` and from a
random start state at seeds 1 to 3. Of the 440 start-edge points, 380 give
the flits behind M2 the latency that they have without the reset or one
cycle less, and 60 need one to three cycles more, where the lane group with
the lone half drops it and the beats behind it one a cycle (the interface's
Resets). At 32 of them the first flit behind M2 takes 13 or 14 cycles from
its capture, more than the 12 of normal operation. With ``LONE_HALF_EXTRA`` at 2 the
run ``reset_core`` fails ("first flit behind M2 took 14 cycles from capture
to pl_rx, 11 without the reset, over 2 more"), so the bound is exact. A copy
of the ring node that drives ``ring_out`` to 0x01 while its reset stands
fails ``ring`` at 18.4 ns ("ring_out 01 during ring reset"), so the check
from the fourth edge of the power-up reset is live. The looser start of that
check was not needed in the runs made: release 1.8's RTL from 8 random start
states and an earlier form of release 1.9's from 48 sent no symbol after the
third edge.

Release 1.10: the lone marker half after a restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.10 changes the lane merge and the receive FIFOs (the interface's
Receive FIFOs, Lane alignment and Resets sections). The bench part of
``grade/lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start.patch`` adds six
cases inside ``reset_rx`` and ``reset_core``, judges the flit between the two
markers of every start-edge case, and drops release 1.9's
``LONE_HALF_EXTRA``.

Every case holds a reset low for 20 cycles and releases it so that a marker
M1 is captured at edges 1/1 to 3/4 of the two receive clocks after the
release, earlier lane group first. The bench calls M1 stored in both FIFOs,
in one or in neither by the interface's start edges, and a sweep fails if it
misses one of the three. The baseline is the same traffic with no reset,
with the lanes idle for 24 cycles ahead of M1, once per phase pair.

.. list-table::
   :header-rows: 1

   * - Case
     - Run and reset
     - Traffic from M1 on
     - Points
   * - ``lane_same_marker``, ``core_same_marker``
     - ``reset_rx`` (``rx0_rst_n``, ``rx1_rst_n``), ``reset_core``
     - M1 at 0xfc80, a compressed flit F of two beats, M2 at 0xfc80 three
       beats after M1, F again beat for beat, a flit of F's form with other
       literal bytes, eight raw flits
     - 72, 36
   * - ``lane_zero_marker``, ``core_zero_marker``
     - as above
     - as above with M1 and M2 at position 0 and a new two-beat flit G
       behind M2
     - 72, 36
   * - ``lane_busy_latency``, ``core_busy_latency``
     - as above
     - M1, a compressed flit of three beats, M2 at another position four
       beats after M1, 16 raw flits with no idle beat
     - 72, 36
   * - ``lane_start_edge``, ``core_start_edge``
     - as above
     - release 1.9's patterns (Release 1.9)
     - 96, 344

The six new cases run at six phase pairs (+450/+150, +120/+380, +560/+640,
+300/+90, +20/+600 and +600/+20 ps), the start-edge cases at the first four.
At every point the bench checks that

* every flit behind M2 comes out whole and in order, and no flit that was
  never sent comes out,
* the flit between M1 and M2 comes out whole once, ahead of M2's flits, where
  M1 is stored in both FIFOs, and not at all where it is stored in one or
  neither,
* each flit behind M2 (the first one in the start-edge cases) takes at most
  12 cycles from the capture of its first beat to ``pl_rx``, in the baseline
  and after the reset, exactly the baseline where M1 is stored in both FIFOs,
  and no more than the baseline elsewhere, because there the flit between
  is not decoded ahead of it,
* ``ERROR`` reads as expected after each phase pair, so a lone half sets no
  ``RX_ALIGN``.

The receive model drops a marker half whose partner the other write side did
not store after a core reset. It does not apply the start edges after a lane
group reset, which the checks above do not need, since the bench judges the
flit between from its own count.

Failing points, one run per point at seed 1:

.. list-table::
   :header-rows: 1

   * - Case
     - Points, lone-half points
     - Release 1.9's RTL, 625 ps and 678 ps
     - Release 1.10's RTL
   * - each lane case of the six
     - 72, 24
     - 24 and 24
     - 0
   * - each core case of the six
     - 36, 6
     - 6 and 6
     - 0
   * - ``lane_start_edge``
     - 96, 32
     - 23 and 26
     - 0
   * - ``core_start_edge``
     - 344, 52
     - 25 and 34
     - 0

On release 1.9's RTL every lone-half point of the six new cases fails:
``*_same_marker`` with "9 flits never came out on pl_rx", ``*_zero_marker``
with a flit joined from halves of F and G ("pl_rx flit from cycle 498
differs at byte 7"), and ``*_busy_latency`` with "flit 1 behind M2 took 14
cycles from capture to pl_rx, over 12", all 16 flits at 14. The start-edge
cases fail at every lone-half point with F between the markers (13 or 14
cycles) and at some with idle beats between (12 against 11). On release
1.10's RTL every point passes. At lone-half points with a flit between the
markers the flits behind M2 take 11 cycles against a baseline of 11 or 12,
as at points where M1 is stored nowhere. All 12 runs pass at seeds 1 to 3 at
625 ps, at seed 1 at 678 ps and from a random start state at seed 1.

Each new check was seen to fail. The 12-cycle bound of the start-edge cases
trips on release 1.9's RTL. The check of the flit between was tripped in
copies of the bench, not kept, that inverted the stored count ("flit between
M1 and M2 never came out whole, but M1 was stored in both FIFOs"), marked F
as not optional ("came out cut") and moved the first flit behind M2 ("0
whole copies ... ahead of M2's flits and 1 behind them").

These points stay weak. F and its replay carry the same data, so at points
where M1 is stored in one FIFO or neither, a block that delivered F and lost
its replay would pass the same_marker cases, since latency has no lower
bound there. The start-edge cases time only the first flit behind M2. An
overflow restart with a marker at the start edge is not simulated, and the
sweeps run at seed 1 only.

The bench's main block calls each test inside a ``fork ... join`` of its
own, so that the sign-off simulator builds each test as a C++ function of
its own. With every test inlined into that block, the build was one function
of about 382,000 lines, which the C++ compiler had not finished after two
hours. The forks move no event: the logs of all 12 runs at seeds 1 to 3 in
the project's simulator are the same as before but for the file's path, and
the workload's value dump is the same byte for byte.

Sign-off's bench, coverage and mutant checks on release 1.10 pass: 18 of 18
bench items, line and branch coverage, and 26 of 30 mutants caught over all
modules (at least 26 needed) and 19 of 20 in control logic (at least 14).
The survivors are 8, 11, 27 and 96, which are release 1.8's 7, 10, 27 and
96 (Release 1.8), and 6, which is new:

- Mutant 6 inverts ``pair_marker`` as the condition of the search's last
  branch in the logic of ``u_rx_fifo1.rd_pop_next``. FIFO 1 then no longer
  drops a second entry in a cycle of the search that no marker pair, entry
  behind the head or lone half decides; FIFO 0 still does. A copy of
  ``rx_merge.sv`` that prints each cycle in which that second drop acts
  (not kept) shows it at 2 points of ``reset_rx`` and 2 of ``rx_faults`` at
  seed 1, and a hand-made copy of the mutant leaves every line of the logs
  of ``reset_rx``, ``reset_core`` and the six ``lane_*`` and ``core_*``
  cases unchanged at seed 1, and of ``rx_faults`` at seeds 1 to 3. Two
  copies of the bench, not kept, tried to show it and did not: one sends a
  raw flit of four beats between M1 and M2 in ``*_busy_latency``, the
  other sweeps the release to edges 8/9 ahead of M1 (16 points instead of
  6). At every point both give the same latency as the RTL. The entry taken
  behind the head covers the one entry that the second drop would take in
  every backlog that these cases build, so no case at the ports was found
  that shows the mutant, and it stays open.

Release 1.11: pairing by the learned skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.11 changes the lane merge and the receive FIFOs (the interface's
Lane alignment and Resets sections). The bench part of
``grade/lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start_skew.patch`` adds
three cases and corrects the receive model.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Traffic
     - Points
   * - ``skew_repeat_markers``
     - ``rx_faults``
     - raw flits, a marker P at 0xf6c0, P again, a marker Q at 0xf9c0 and
       12 flits: no idle beat, one idle beat between the two P, or one
       between the two P and one before Q
     - 33
   * - ``lane_skew_restart``
     - ``reset_rx`` (``rx0_rst_n``, ``rx1_rst_n``)
     - pattern a: raw flits, the reset for 20 cycles, M1 at 0x95c0 near the
       release, four idle beats, M2 at position 0 and ten raw flits;
       pattern b: M1 at 0xfe80, a compressed flit F of two beats, M2 at
       0xfe80 three beats after M1, F again and eight raw flits
     - 60
   * - ``core_skew_restart``
     - ``reset_core``
     - patterns a and b around ``core_rst_n``
     - 23

``skew_repeat_markers`` runs at 11 skews, lane group 1 0, 0.53, 1.29, 1.54,
2.36 and 2.9 cycles behind lane group 0 and the same with lane group 0
behind. ``lane_skew_restart`` runs pattern a with lane group 0 1.6 cycles
behind and pattern b with lane group 1 2.2 cycles behind, and
``core_skew_restart`` both patterns with lane group 1 1.3 and lane group 0
2.9 cycles behind. For each skew the bench resets every domain, holds the
skew by stalling the later lane group by whole beats, and sends a marker and
8 to 10 raw flits before the first point, so the merge has learned the skew
before every restart. The release points lie between the two lane groups'
edges, from where a write side still stores M1 to where both do, so M1 is
stored in both FIFOs, in one or in neither. At every point the bench checks
that every flit behind Q or M2 comes out whole and in order, that none
takes more than 12 cycles from the later capture of its first beat to
``pl_rx``, and, once per skew, that ``ERROR`` reads 0. Where ``ERROR`` is
not 0, each point of the skew runs again alone to name the point.

The receive model dropped a lone half only at the head of its queue. After
a restart a lane group may hold flit halves ahead of its lone half, and the
model then paired the lone half with a later marker of the same position. It
now drops the lone half after the search step.

Failing points at seed 1, each point run alone:

.. list-table::
   :header-rows: 1

   * - Case
     - Points
     - Release 1.10's RTL
     - Release 1.11's RTL
   * - ``skew_repeat_markers``
     - 33
     - 15
     - 0
   * - ``lane_skew_restart``
     - 60
     - 45
     - 0
   * - ``core_skew_restart``
     - 23
     - 17
     - 0

On release 1.10's RTL the failures are ``RX_ALIGN`` ("RX_ALIGN set, ERROR
reads 0020") or lost flits ("flit 1 of the 12 behind Q never came out
whole"). In ``skew_repeat_markers`` only the variants with an idle beat
between the two P fail there. On release 1.11's RTL every point passes, and
the flits behind Q and M2 take 10 to 12 cycles. In pattern b, F's replay
and the flits behind it take 12 cycles without a reset too, so no margin is
left under the limit there. The three runs also pass at 678 ps
(``+period_ns=0.6779``), where every bench clock takes that period, so
input a) runs at the run's period. With the new cases left out, the bench
gives the cycle counts of release 1.10's bench on release 1.10's RTL.

The overflow case of ``rx_faults`` slews lane group 0 by 15 cycles and back
without a marker between, so the merge meets the next marker with a skew
that no longer holds. It passes because the merge forgets the skew where the
older of two halves of one position lies in slot 7, and it failed in a
first form of the RTL that forgot the skew only at a second such pair.

These points stay weak. No overflow restart with a marker at its start edge
is simulated. A second such pair within the first six slots, and a restart
before the first pair after power-up with the lane groups a cycle or more
apart, have no case. The sweeps run at seed 1.

Coverage
--------

The sign-off coverage and mutant checks need every run to pass without a
mutant. On the current tree every run passes. With commit ``d5d3950`` and
the wrap case in ``sizes``, sign-off run build/signoff/wrap (design, bench
and coverage only) passed all 18 bench items and reached 100% of the lines
(1,307) and branches (455) with no exclusion. Before them, sign-off run
build/signoff/reconcile reached 100% of the lines (1,305) and branches
(453). Earlier, while ``sizes`` and ``rx_faults`` failed on
the RTL of that time, neither check could run: the coverage check of sign-off run ``cov_final`` stopped
with "run test=sizes of lzc_tb does not pass". A copy of the project, not
kept, in which those two checks print their result instead of failing,
reached 100% of the lines (1,285) and branches (447) with the twelve runs
in the sign-off coverage check, and the mutant check gave 26 of 30 and 17
of 20, with the same seven survivors as below (run ``mut_copy2``). An
earlier version of the bench measured the straddling flits at the start of
``rx_tokens`` and no longer sent the 22 flits with the other byte at place
63. Its copy caught only 25 of 30: mutant 25 (``starved`` inverted in
rx_parser), which had cut a flit in the first phase of ``rx_tokens``, met
other data once the new flits came first, and mutant 95 had been caught by
the place 63 flits. The straddling flits now come last, and the place 63
flits are sent again. The other figures below and in `Mutation check`_
come from the bench before the two checks were added.

Before them, all runs together reached 100% of the lines (1,285) and
branches (447) of the RTL of that time in the sign-off coverage check, against 90% required, with no exclusion.
On the RTL before commit e935b04, the bench without the later beats with no
flit open in ``rx_faults``, the second retry in ``retry`` and the
``test_mode`` reset in ``reset_core`` reached 99.8% and 99.3%. The receive
parser's drop of a later beat outside a flit, the transmit ingress's
discard of a first beat refused in a retry cycle, and the reset
synchronizer's test-mode select were then not reached. The select is now
built from kit cells and no longer counts as a branch, but ``reset_core``
still checks it.

Mutation check
--------------

On the current tree, the RTL with the continuation change and the bench
with the place sweep, the candidate flits and the unit rule checks, the
check gives 29 of 30 over all modules and 19 of 20 in control logic,
against 26 and 14 (``signoff run signoff/lzc.toml --only
design,bench,coverage,mutants``, build/signoff/reconcile). The two
survivors are the same changes as before the continuation change, and they
kept their numbers: 3 (a check bit of bank 5's probe in ``tx_probe``) and
108 (``probe_contiguous`` stuck at 1), both described below. Other numbers
of the draw now name other changes, so the tables below name each mutant by
its change. The mutant check was not run again after the wrap case took the
place of the core reset in ``sizes``, so every mutant figure here is from
the bench before it. In this draw 10 inverts an output buffer bit in
``rx_egress`` (caught by ``reset_rx``), 18 inverts a counter adder input in
``core_regs`` (``rx_tokens``), and 95 holds the stale flag of
``tx_candidate`` at 1, so a continuation is refused whenever the distance
last compared equals its own, broken or not (``sizes``). The rest of this
section gives the earlier draws.

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic, and the bench must catch 26 and 14 of them. Before the
changes described here it caught 25 and 15. Four runs were sharpened
(``window``, ``rx_faults``, ``reset_core`` and ``ring``), and the same draw
then gave the figures below, and the tests added for coverage left them
unchanged. Commit e935b04 then built the reset synchronizer's test-mode
select from kit cells, which moved the draw. On the current RTL it gave 26
of 30 and 16 of 20, with mutant 16 as an eighth survivor. The runs of two
byte values in ``sizes`` then caught mutant 95, and the check now gives 26
of 30 and 17 of 20.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Draw
     - Before
     - After
     - Needed
   * - all modules
     - 25 of 30
     - 27 of 30
     - 26
   * - control logic
     - 15 of 20
     - 16 of 20
     - 14

.. list-table::
   :header-rows: 1
   :widths: 8 42 14 36

   * - Mutant
     - Change
     - Run
     - First failure
   * - 10
     - bit 0 of the source byte of byte 1 at word offset 4 stuck at 0 in the
       compare of the fourth candidate (``tx_verify``)
     - ``window``
     - flit of item 18006 differs on the link at byte 17: 51, expected 50
   * - 18
     - overflow of lane group 1's FIFO never reaches the core
       (``rx_fifo1`` overflow synchronizer)
     - ``rx_faults``
     - pl_rx flit from cycle 2529 that was never sent
   * - 98
     - output buffer read index kept through a core reset (``rx_egress``)
     - ``reset_core``
     - fourth pl_rx beat without pl_rx_last
   * - 95
     - a continued copy is dropped whenever the last one checked had the
       same distance, broken or not (``tx_candidate``)
     - ``sizes``
     - repeated flits of two byte values in one beat: 0.000, under 0.9

Mutant 18 survived because ``rx_faults`` allowed ``RX_OVERFLOW1`` but never
overflowed lane group 1 alone. Mutant 98 needs beats held in the output
buffer at the reset, which ``pl_rx_ready`` held high never gives. Mutant 10
passes a byte that differs from its source in one bit, which only a near
miss shows. It shows only when the fourth candidate reads from word offset 4
and is the longest run, so the near misses are repeated ten times. It is
caught with every seed from 1 to 20, with seed 1 in the ninth pass of 1,024
groups. In a flit of two byte values most prefixes are equal, so a beat
finds no new candidate at the distance of the flit before, and only the
continued copy covers it whole. With mutant 95 such flits went in two
beats, every one with seeds 1 to 6 and 8 and half of them with seed 7.

The seven survivors of that draw changed outcomes that the interface left
open, or rules of the transmitter that it did not state. Mutants 3, 9, 15
and 108 only lost compression. A copy of the bench, not kept, had sent runs
of 20 flits of periodic data at periods 16 to 24, 64 and 1,024, with
patterns of equal bytes and one to six other bytes, of two or four byte
values, and in halves. None of 3, 9 and 15 lost the compression of a flit
or the one-beat share of period 64. They changed only the one-beat share at
periods of 16 to 24, which the interface does not bound (mutant 15, for
example, 9 flits of 20 in one beat against 20 at a period of 23).

Each survivor now has a test, and the design and the draw are unchanged.
The interface settles each open outcome as the RTL behaves, after reading
the RTL and judging that a user would expect it:

* "Register ring": a cleared flag reads clear from the response to the
  clearing write until an event sets it again.
* "Resets": a lane group reset cuts the flit in progress once, at the first
  ``core_clk`` edge at which it reaches the core, and both FIFOs are read
  from the first cycle after the release, so the next marker and its flits
  arrive with the usual latency. With ``test_mode`` set the core stops
  reading the FIFOs as the pin falls, so no beat whose later half was
  captured less than three cycles before the fall comes out.
* "Candidates": the prefixes that a beat completes, inserts and probes,
  the crossing prefixes at a flit boundary, the check bits, which history
  words a candidate may use, when a continued copy is carried and how a
  beat chooses. "Sizes" gained a target for flits that repeat the 64 bytes
  from 64 to 80 bytes back.

The reference model holds the first two as ``lzc_error_flags`` and
``beats_kept_by_test_mode_reset``. The cycle count in the second was first
written as two, from the FIFO's two synchronizer flops. The RTL then kept
no beat captured 2.86 cycles before the fall, because the capture
registers add a cycle ahead of the FIFO write, and the rule was corrected
to three. Where the ports cannot show a candidate rule, the unit rule
checks of tb/lzc_tx_rules.sv judge it (see `Unit rule checks`_).

The survivors are named here by their change as well as their number,
because changes to the RTL can renumber the draw. The check was run with
``signoff run signoff/lzc.toml --only design,bench,mutants`` before the new
tests (build/signoff/mut_base) and after them (build/signoff/mut_after).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Draw
     - Before
     - After
     - Needed
   * - all modules
     - 26 of 30
     - 29 of 30
     - 26
   * - control logic
     - 17 of 20
     - 19 of 20
     - 14

Each targeted mutant was also run alone, from the flattened mutant netlist
of the check with ``+signoff_mutant=N``, on the new bench. Each new check
was seen to fail on its mutant, which is the bad input for it. The first
failure of each:

.. list-table::
   :header-rows: 1
   :widths: 8 34 12 46

   * - Mutant
     - Change
     - Run
     - First failure
   * - 9
     - ``!clearing`` inverted in ``contiguous & !clearing`` for crossing
       prefix 2, so it is not inserted in the first beat of a flit
       (``tx_hash``)
     - ``sizes``
     - flits that copy four bytes held only by crossing prefix 2 in two
       beats: 0.000, under a third
   * - 15
     - ``read_conflict`` bit 2 stuck at 1: the even word of copy 1's read
       counts as overwritten (``tx_history``)
     - ``sizes``
     - flits that repeat the 64 bytes from 65 to 80 bytes back in one
       beat: 0.625, under 0.9
   * - 16
     - ``test_mode`` stuck at 0 at the inverter of the select that brings
       ``rx1_rst_n`` into ``core_clk`` (``reset_sync``)
     - ``reset_rx``
     - rx1_rst_n with test_mode set: 1 beats of the cut flit on pl_rx, but
       beat 0 was captured 2.30 cycles before the reset
   * - 96
     - ``lane_reset_seen`` stuck at 0: every cycle of a lane group reset
       cuts the flit, and the last cut holds the FIFOs a cycle after the
       release (``rx_merge``)
     - ``reset_rx``
     - flit after rx0_rst_n and a marker took 12 cycles from capture to
       pl_rx, 11 without the reset
   * - 100
     - ``control_launch`` stuck at 0 as the condition that loads
       ``clear_sent``, so sent clears leave the status mask
       (``ring_node``)
     - ``ring``
     - ring after clearing every flag: ERROR reads 0042 in read 1, 0 ring
       cycles after the clear, with flags 7f cleared and not set since

Mutant 9 had been described as losing all three crossing prefixes. Run
alone it lost only prefix 2, which is why a test with six shared bytes,
held by all three prefixes, did not catch it, and the test now gives each
crossing prefix four bytes of its own. The first read after the clear of
``TX_FRAMING`` did not catch mutant 100, the first read after clearing
every flag did.

Mutants 3 and 108 still survive the sign-off check:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Status
   * - 3
     - ``probe_grant`` of bank 5, prefix 2, stuck at 1 in bit 8 of the
       check bits, so bank 5's probe and insert take that bit of the
       prefix at byte 15 of the beat before as well (``tx_probe``)
     - The unit check of the check bits fails at once in ``workload``.
       At the ports it only loses hits in one bank of eight where the beat
       before differs between insert and probe, and other banks find the
       same copies. Data that needs a bank 5 hit would need the hash, which
       the interface does not give. The size runs pass with it.
   * - 108
     - ``probe_contiguous`` stuck at 1: a continued copy is kept across a
       position jump (``tx_probe``)
     - The unit check of the continued copy fails in ``retry``. At the
       ports the kept copy takes two of the four candidate places in the
       first beats after a rewind marker, where only the first beat's own
       bytes can be copied. Losing a size there needs a beat whose best
       copy is its third candidate, which again depends on the hash.

On the current tree both were tried again. Neither is caught by a port
check in any of the twelve runs of the sign-off check. Put into a copy of
``tx_probe`` by hand, outside the repository, mutant 3 fails the unit check
of the check bits in ``workload``, ``retry`` and ``sizes``, and mutant 108
fails the continuation check in ``retry`` ("tx rule: beat at 0540 used the
continuation at distance 1064 (carried, does not follow, no broken
compare)") and passes ``workload`` and ``sizes``, which make no position
jump with a continuation carried (the core reset that ``sizes`` then made
cleared it).
No new port test was written for either, for the reasons in the table.

The unit rule checks do not count in the sign-off check, which simulates a
flattened netlist of each mutant. Each was seen to fail on its mutant in a
copy of the RTL outside the repository, with the mutant put in by hand,
in these runs:

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Mutant
     - Run
     - First failure
   * - 3
     - ``workload``
     - tx rule: bank 5 probed prefix 3 with check 0b7d, expected prefix 3
       with its own check 0a7d
   * - 9
     - ``workload``
     - tx rule: bank 4 did not insert the crossing prefix at 004f with its
       own check bits (wrote 0 row 0 half 0 entry 004d0000)
   * - 15
     - ``workload``
     - tx rule: history words marked overwritten 04, expected 00
   * - 108
     - ``retry``
     - tx rule: a continued copy was carried into the beat at 0540, which
       does not follow 0d30 (the check before the continuation change)

To repeat a mutant's run, use the ``.cmd`` file beside its log in the
mutant check's output.

Release 1.3's clock gating patch
--------------------------------

Release 1.3 changes four units of release 1.1 by ``grade/lzc_1600_lp.patch``:
each checkpoint entry, each raw beat row of the packer, each core counter and
the status snapshot are registers on gated clocks of their own, and the
lanes' later beats load only while a flit may start or is sent. The locked
bench runs on the patched sources as on release 1.1's, and sign-off's checks
run on release 1.3's netlists. ``make GRADE=1600_lp patch-proof`` also
proves, for each of the four units, that with ``scan_en`` low the patched
unit drives the same outputs as release 1.1's on every cycle, for all inputs
and resets, by k-induction on a miter with the clock gate's latch model. A
copy whose later-beats gate leaves out ``start_free`` must fail it, and does
at the second clock edge (``runs/lp_patch_proof.rst``).

Checkpoint table unit test
--------------------------

Release 1.3 writes each of the 64 entries of ``tx_checkpoint`` on a gated
clock of its own (``g_entry[e].u_gate``). The sign-off mutant check of that
release drew a mutant with the clock into entry 51's gate held at 0, so the
entry is never written, and every run of ``lzc_tb`` passes with it, because
no retry of the bench rewinds to a flit held in entry 51.
tests/unit/tx_checkpoint_tb.sv tests the table alone, from its ports and
the rules of "Retry and rewind" in the plan, and it fails on that mutant.

The testbench keeps its own queue of outstanding flits. Allocations take
consecutive flit positions, and after a retry they start again at the
rewind point, as the ingress does. It changes the inputs on the falling
edge and checks these outputs in every cycle:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Check
   * - ``rewind_valid``, ``rewind_pos``
     - valid exactly in the cycle after a retry, with the oldest
       outstanding flit's position, or the second one's when an acknowledge
       pops the head in the retry cycle, or ``next_pos`` when none remains.
       An allocation in the retry cycle counts before the pop.
   * - ``marker_req``, ``marker_pos``, ``ev_tx_retry``
     - equal to ``rewind_valid`` and ``rewind_pos``
   * - ``epoch``
     - steps by one at every retry
   * - ``full``, ``almost_full``
     - set with 64 and with 63 or more flits outstanding, the allocation
       of the cycle included
   * - ``ev_tx_ack_underflow``
     - set in the cycle after an acknowledge with nothing outstanding

The traffic is held to what the ingress can present: at most 64 flits
outstanding, no allocation in the cycle that loads the rewind point, and
``scan_en`` at 0. Two sweeps first make every entry the head at a retry,
once with one flit outstanding and once with two and an acknowledge in the
retry cycle. The table is then filled, drained from full past underflow,
and retried at 64, 63 and 0 outstanding. Last come 3,000 random rounds of
bursts of 0 to 12 flits or 62 to 64, with gaps of up to two cycles, some
acknowledges, a retry with an acknowledge or an allocation in the same
cycle at random, and retries back to back. The test fails unless every
entry was read as the head at a retry in both ways, head and tail wrapped
at least twice, flit positions wrapped, and every retry case above was
reached. With seed 1 it checks 3,888 retries in 71,705 cycles, and head
and tail wrap over 600 times.

Release 1.1's table has no ``scan_en`` port, so the testbench connects it
only when ``CHECKPOINT_SCAN_EN`` is defined, which ``make checkpoint-unit``
does where the module has the port. To run the test on a build's own table
and the self-test on release 1.3:

.. code-block:: sh

   make GRADE=1600_lp checkpoint-unit
   make GRADE=1600 checkpoint-unit
   make GRADE=1600_lp checkpoint-unit-selftest

The self-test builds copies of release 1.3's table with the gate clock of
entry 51, 0 or 63 tied to 0 and runs each in four states and from a random
start state. The table's own assertion of consecutive entries also fails on
such a copy, so the self-test turns it off (``+no_rtl_asserts``), and each
run must fail on a rewind point read from its entry. The results are in
``runs/checkpoint_unit.rst``. The test is not part of ``make ci`` or the
sign-off command, so the sign-off mutant check still counts the mutant as
a survivor of ``lzc_tb``.

Not covered
-----------

The counters are not run to their 16-bit wrap, because that takes 65,536
flits. Scan shift is left to the scan shift simulation, and ``test_mode``
is only checked for its reset bypass of the core and lane group resets.
The bench does not check that every flit of 48 token bytes or fewer is sent
compressed, because it cannot know the transmitter's token stream for a
flit sent raw. It checks the size targets and the candidate rules on data
built for them instead. A fault that only loses compression where the hash
decides, such as mutants 3 and 108, is seen only by the unit rule checks,
which run on the RTL alone and not in the sign-off bench, its gate-level
runs or its mutant check. The unit checks take the bank, row and check bits
of each prefix from the design's own hash, which nothing checks against an
independent hash, because the interface does not give it.

With ``test_mode`` set, only the lane group resets are checked for when they
act. The rule for them bounds the beats that may come out, not the beats
that must, and the latency after a lane group reset is compared only with
the receive clocks held at their centres.

Before commit ``d5d3950`` the transmitter counted the beats since the last
marker as a difference of 16-bit positions, so the count started again at
every 64 KB after the marker and for about 1,950 bytes it allowed shorter
copies than the interface does. The count now saturates at its reach, and
``sizes`` judges the flit at the second wrap after its reset and the 30
after it (tests/cases/position_wrap.md). Only distances up to 1,024 bytes
are judged there, because no size target covers a longer one. The far
copies of ``window`` cross the first wrap too, but that run judges only the
copy rule, not that a copy is found. A wrap after a marker that a retry
sends, whose position is not 0, is not sent. No run judges a size across a
core reset, or after a marker that a retry sends.

A later beat outside a flit while the receiver waits for a marker after a
malformed flit or a misalignment is not sent, so only the case before the
first marker checks that such beats set no flag. The output buffer test
checks the flits kept only where the buffer has settled with
``pl_rx_ready`` low. While ``pl_rx_ready`` moves, it checks order, whole
flits and the count of drops, but not which flits should have been
dropped. The resets between clocks are aimed at the handshake phases by
time alone, and a copy of the bench saw them meet each phase with one
seed only.

Before the continuation change the one-beat target for a flit that repeats
the flit before it was not met on every kind of data. ``sizes`` sends runs
of eight equal flits of 63 equal bytes and one other byte, with the other
byte at each of the 64 places in turn, and with the RTL of that time only
300 of 384 flits (78%) went in one beat. On the current tree all 384 go in
one beat with seed 1 in both simulators. The case is written up in
tests/cases/sparse_repeats.md, and ``signoff/pending`` is empty.

The unit check of the continuation judges the chosen copies only, and it
takes the ranking of the new candidates from their order there. A compare
result held for more than one cycle, which refuses a distance to later
beats as well, passes every run of the bench with seed 1 and is seen only
by the ``tx_verify`` unit check, which the sign-off checks do not run.
