LZC design review
=================

The plan was reviewed before any design work by reviewers who had only the
statement of work and the plan. They worked concrete cases through it and
reported only faults that they could show. The findings fall into ordinary
operation (O), limits, errors and mode changes (L) and budgets (B). A second
review of the plan against the statement of work added six cases (S). Every
fix below is in the plan (doc/plan.rst) and the interface specification
(doc/interface.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - A candidate 1,984 bytes back passed the distance test, but newer
       beats had rewritten its history slot before the read at +6. The
       transmitter compared against the new bytes and the receiver copied
       the old ones, so a flit arrived wrong with no error.
     - serious
     - Copy rule ``d <= 1952 + i``, which is 2 KB less the six beats
       written between a beat's own write and its read. It is derived again
       whenever the pipeline changes.
     - ``test=window`` (sources 1,940 to 2,048 bytes back whose old and new
       bytes differ), pipeline model
   * - O2
     - A probe at byte 13 found a forwarded insert at the previous beat's
       base. Its lower bound was taken from the beat's write position, so it
       passed with a distance of 13, which the format cannot carry.
     - serious
     - Lower bound ``16 <= q - p`` on the probe's own position.
     - ``test=window`` (zero flit after a nonzero flit), the bench's copy
       check on every loopback run, pipeline model
   * - O3
     - Beat ``k + 1`` chose its candidates before beat ``k``'s compare was
       known, and one 16-byte read covers only part of the next beat. A
       flit with a period of 17 bytes took three link beats instead of one.
     - serious
     - Speculative continuation of the previous beat's first-ranked
       candidate, 24 bytes from two copies, kept only when the previous
       compare reached byte 15.
     - ``test=sizes``, which requires at least 9 of 10 flits in one link
       beat at each period of 16 to 24, 64 and 1,024 bytes
   * - O4
     - A receive clock 100 ppm fast overflows the 8-deep FIFO after tens of
       thousands of beats of raw traffic, because the receiver cannot slow
       the far transmitter.
     - serious
     - The receive clocks share ``core_clk``'s reference and differ only in
       phase, as the integration notes require. An overflow is handled like
       a reset of its lane group.
     - ``test=rx_faults`` (forced overflow, drifting phase),
       ``test=workload`` (drifting phase)
   * - L1
     - With flit 10 acknowledged at the receiver but not yet at the
       transmitter, the transmitter rewound to 640 and the receiver to 704,
       and the first replayed copy read different bytes on the two sides. A
       corrupted marker or a reset of one chip had no recovery.
     - serious
     - Every marker restarts the window and the receiver takes the
       marker's position. ``ll_rx_ack`` is removed. An acknowledge in the
       cycle of a retry is applied first.
     - ``test=retry`` (acknowledge in flight and in the same cycle,
       corrupted marker), message model
   * - L2
     - After a rewind from 1,344 to 1,024, a zero entry written at 1,328
       passed the window test. At the 16-bit wrap a high-water mark either
       admitted overwritten slots or rejected nearly every candidate.
     - serious
     - Distances modulo 2^16, bounded by the bytes written since the last
       marker or reset. No high-water mark.
     - ``test=retry`` (zero flits behind the rewind point), ``test=window``
       (over 1,024 flits, so positions wrap), pipeline model
   * - L3
     - A reset of one receive lane group cleared its Gray write pointer in
       one step. The core saw up to 11 entries in an 8-deep FIFO, the other
       group overflowed, and neither group could find a marker alone.
     - serious
     - Receive resets are synchronized into ``core_clk``, where reads of both
       FIFOs are held, that FIFO's read pointer is reset and the other is
       flushed. A marker has start high and valid low on each group.
     - ``test=reset_rx``, ``test=reset_cross`` (in each core cycle around a
       FIFO write, also from a random start state in the simulator)
   * - L4
     - With ``pl_tx_valid`` and ``pl_tx_ready`` high when ``core_rst_n``
       fell, the sender counted a beat that the ingress dropped, and the
       next flit had three beats.
     - serious
     - First fixed by gating the handshakes with the asynchronously
       asserted reset and discarding through the next ``pl_tx_last``. Now
       handled by synchronized assertion (S6) and ``pl_tx_first`` framing
       (S4).
     - ``test=reset_core``
   * - B1
     - The receive history address (descriptor select, position less
       distance, row of each bank) took 17 gate levels, about 623 ps, in the
       parse cycle, against 468 ps to a macro pin.
     - serious
     - Own address stage. The first beat is out in cycle 11, or 12 when the
       first descriptor straddles two link beats.
     - placed and routed timing at SS (runs/), ``rx_latency_cycles`` of
       ``test=workload`` and ``rx_straddle_latency_cycles`` of
       ``test=rx_tokens``, which measures uncontended flits whose first
       output beat takes 17 or 18 token bytes and so needs the second link
       beat, each at most 12
   * - B2
     - Transmit stage +4 needed 12 levels and +5 needed 15 levels plus
       wire, 112 ps short at LVT, while +3 had slack.
     - serious
     - Bank and half selection moved into the table-read cycle, and the
       first levels of the lowest-position search into +4. Latency
       unchanged.
     - placed and routed timing of the candidate path at SS (runs/)
   * - B3
     - The token-start carry loop was about 17 levels and closed only at
       SLVT.
     - minor
     - The segment choice is precomputed for each carry value in +8 and the
       carry closes in +9. The first link beat moves to cycle 16.
     - routed timing of the loop (runs/), ``tx_latency_cycles`` of
       ``test=workload``
   * - B4
     - Macro hold is 55 ps with the derate against about 33 ps of clock to
       output at FF, so about 490 write nets need about three buffers each,
       which the estimate left out.
     - minor
     - 1,500 to 5,000 hold buffers counted in the cell estimate and the
       outline, placed on each net before its fan-out.
     - buffer count and FF hold of the first routed run (runs/)
   * - B5
     - Every flit takes 64 positions, so the 64-entry checkpoint table holds
       what a counter would.
     - minor
     - No change, because the statement of work asks for a checkpoint table
       of the outstanding flits' positions. The specification states what it
       holds.
     - ``test=retry`` (the rewind point of every marker)
   * - S1
     - A prefix at byte 13 is hashed a cycle late, so its candidate is read
       in cycle +7, when the write of position 4,192 reuses the slot of
       2,144. The rule still admitted ``d`` up to 1,952 + 13 for it.
     - serious
     - The rule applies to each compared byte with its index in the beat
       being compared. Prefixes that cross a beat are compared against the
       next beat's bytes. Continuations follow the same rule.
     - ``test=window``, pipeline model
   * - S2
     - A retry did not free the checkpoint table. After a reset of the far
       side the table was full, no replayed flit could be accepted and the
       link hung.
     - serious
     - A retry empties the table, and later acknowledges refer only to
       flits accepted after it.
     - ``test=retry`` (64 outstanding), message model
   * - S3
     - A core reset in mid-flit left the first beats of a flit on
       ``pl_rx`` with nothing to mark where the next flit began, so the
       protocol layer joined two flits.
     - serious
     - New output ``pl_rx_first``. The protocol layer drops an unfinished
       flit at the next ``pl_rx_first``.
     - ``test=reset_core``, ``test=reset_rx``
   * - S4
     - After a reset the transmitter discarded up to and including the next
       ``pl_tx_last``. When the reset fell between flits, the first complete
       flit was accepted and thrown away.
     - serious
     - New input ``pl_tx_first``. After a reset only the beats before the
       next ``pl_tx_first`` are discarded.
     - ``test=reset_core``
   * - S5
     - At a retry the boundary between old and replayed beats on ``pl_tx``
       was undefined, so a flit could be cut or duplicated.
     - serious
     - The flit accepted in part, or offered, in the retry cycle is
       completed and discarded through its fourth beat. The next flit starts
       the replay.
     - ``test=retry``
   * - S6
     - The asynchronous reset edge drove ``pl_tx_ready`` and ``pl_rx_valid``
       combinationally into the neighbours' running domain, so a transfer
       could be seen by one side only.
     - serious
     - The reset's assertion is synchronized too, by two flops, and both the
       handshake gating and the core logic use the registered reset. Its
       delay is counted in the minimum reset length.
     - ``test=reset_core``

The bench runs are selected by the plusarg ``+test``. The message model and
the pipeline model run with ``make model`` (doc/models.rst). Timing findings
are covered by the placed and routed timing runs at SS, recorded in runs/,
and by the bench's latency figures. B1 to B3 close in routed run R6
(``runs/runs.rst``) with setup +11.4 ps at SS in both modes, read by the
sign-off slack check. For B4, run R6 holds 2,882 hold buffers in its final netlist, against 1,500 to 5,000
estimated, and hold +6.3 ps at FF.

For O3, the one-beat share at periods of 16 to 24 and 1,024 bytes is a
claim of this review and not a target of the interface, which asks only
that such flits be compressed in 9 of 10. ``test=sizes`` judges both. A
copy of the RTL without the speculative continuation still compressed
every periodic flit, but put only 0.800 of the flits of period 17 in one
beat, so the run failed. Up to release 1.4 the claim failed at period 23
with 5 of the ``sizes`` seeds 1 to 100, because a continuation could start
only from a compared candidate. Release 1.5 lets a beat without a
continuation in use start one from any candidate that reaches byte 15, and
``test=sizes`` then passes with all 100 seeds (`Release 1.5: the far
continuation` in doc/verification.rst). Release 1.6 drops hits that repeat
a distance and adds a flit-back candidate; its period-23 share stays 1.000
at every seed from 1 to 100, and the continuation's 24-byte read is
unchanged (`Release 1.6: the candidate rules`). For B1, the straddling flits of ``test=rx_tokens`` came out 11 cycles after
their capture with seed 1, the same as the other flits, so the twelfth
cycle that the plan allows for them was not seen.

The first review also worked through these cases and found them sound: the
transmit latency, the receive three-word read, the forwarding of the two
latest receive beats, bursts of short compressed flits, the transmit pin
window (29 ps setup and 41 ps hold margin), receive capture, the 210 x 140 um
outline with its macro rows and pin pitch, and ``core_clk`` insertion with
LVT clock cells.

Changes after the second review
-------------------------------

The fixes of the second review changed the architecture:

* two new ports, ``pl_tx_first`` and ``pl_rx_first``,
* synchronous assertion of every reset, through the same two flops as its
  release,
* the checkpoint table emptied on a retry,
* a defined retry boundary at ``pl_tx``,
* the distance rule applied per compared byte.

These changes were reviewed by the same method, with the statement of work,
the plan and the specification. The cases worked through were these:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a retry with 64 flits outstanding and ``pl_tx_ready`` low
     - the table is emptied, the marker carries the oldest position,
       ``pl_tx_ready`` returns within 8 cycles and the replay is allocated
       afresh, so no deadlock remains
   * - a core reset between flits, after one flit's ``pl_tx_last``
     - nothing is discarded, and the next flit, with ``pl_tx_first``, is
       sent whole after the marker with position 0
   * - a core reset after two beats of a flit on ``pl_rx``
     - ``pl_rx_valid`` stays low through the reset, the receiver waits for
       a marker, and the next flit starts with ``pl_rx_first``, at which the
       protocol layer drops the two beats
   * - a prefix at byte 13 read in cycle +7
     - its compare is against the next beat, whose bound holds with that
       beat's own byte index, and the slot reused in that cycle is never
       admitted

Review of the continuation change
---------------------------------

After the RTL freeze, the speculative continuation of O3 was changed so that
repeated flits of one byte value with one other byte go in one link beat
(``runs/tx_sparse_repeats.rst``). It now takes the read candidate with the
highest window index rather than the first-ranked one, a continuation in use
yields only to a new candidate, and a broken continuation compare refuses
its distance for one beat only. The changed plan was reviewed by the same
method, with the statement of work and the plan alone. The review worked
its cases with a small model of the plan, not with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A random block repeated at a distance of 1,004 (4 modulo 8). A kept
       continuation that covers the whole beat yields to a new candidate at
       byte 1 of the same distance, whose read ends at byte 11, so the next
       beat loses its continuation and sends bytes 12 to 15 as literals.
     - serious
     - A candidate may take the continuation only if its read reaches byte
       15. A continuation in use counts as reaching. In the RTL the
       continuation is named by its distance alone, so the 1,004 case was
       already clean, but the rule cut the copy starts at periods 18 to 100
       to about one a flit.
     - probe figures in ``runs/tx_sparse_repeats.rst``, ``test=sizes``
       (one beat at every period)
   * - C2
     - "In use" was undefined. Read as "kept by the last compare", it would
       add a path from the history macros through the compare into the +5
       address registers, outside the two one-cycle loops.
     - serious until defined
     - Defined as chosen for the previous beat, following it by 16
       positions and not refused by the registered stale flag, which holds
       the compare of a beat three beats earlier. No compare of the current
       beat enters the choice. The review's stricter reading, with no
       compare result at all, was not taken, because in the probe it left
       a broken continuation locked in and cost literal bytes.
     - placement timing into ``continue_dist`` at SS (13 levels, +29.6 ps)
   * - C3
     - In a run of equal bytes, the probe at byte 13 of the run's second
       beat finds the forwarded insert at a distance under 16, which the
       copy rule refuses, so the plan's "16 from one beat to the next" is
       wrong for that beat. The plan did not state the minimum distance.
     - minor
     - The plan states the minimum of 16 and the sentence is corrected. No
       hardware change, because no size target covers the first two beats
       of a run after random data.
     - ``test=window`` (no descriptor with a distance under 16)
   * - C4
     - "Highest probe position" (and "lowest position") picks the wrong
       candidate where the window holds positions 65,533 to 65,535 and 0
       to 12.
     - minor
     - The RTL already ranks by the index in the window, from -3 to 12. The
       plan now says so.
     - ``test=window`` (over 1,024 flits, so positions wrap)

The review also found sound: repeated flits and periodic data at 16, 24, 64
and 1,024, one other byte at several places, halves of two byte values,
the first beat of a flit and the prefixes that cross a beat, the distance
rule for a continuation (its bytes under the bound of the next beat are
masked before the packer), a continuation into the first beat after a
marker, the two one-cycle loops, the transmit latency and the rate.

Review of the hash change of release 1.1
----------------------------------------

Release 1.1 changes the transmit hash so that a prefix and its complement no
longer share a table entry (the Hash section of the plan). The changed plan
was reviewed by the same method, with the statement of work and the plan
alone. The plan it reviewed gave index bit 5 prefix bit 24 and did not list
the taps, so the review worked its cases on random tap sets that meet every
property the plan stated for release 1.0, and with a small model of the
plan's table, probe, check and copy rules. It found no fault that corrupts
data, because every candidate is verified against the history.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - One odd tap separates a prefix from its complement, but the rule
       that no two prefixes of bytes ``b`` and ``~b`` share an index also
       needs the ten unchanged index bits to split the 16 prefixes into
       the 8 complement pairs. A tap set that meets the 1.0 properties
       but not that condition put 00 00 00 00 and 00 00 ff ff on index
       0x000 in 1.1.
     - moderate
     - The plan lists the taps of both releases, and the rule is checked on
       all 15 masks of whole bytes of the shipped taps: none keeps the
       index.
     - ``make ECO=eco1 hash-taps``
   * - H2
     - The added tap brings 16 new collision patterns. In 10 of 100 random
       1.0 tap sets one of them left a byte unchanged, which breaks the
       rule that every pattern changes all four bytes.
     - moderate
     - The rules hold only for listed taps, and the plan says so. On the
       1.1 taps the narrowest pattern changes four bytes and eight bits.
     - ``make ECO=eco1 hash-taps``
   * - H3
     - The plan's limit for data of ``b`` and ``~b`` left out that a prefix
       and its complement still share a bank, so only the lower index of
       the two probes and inserts in a window. Its "only if a candidate at
       distance 64" is wrong for flits with a shorter period, and "about
       half" was not derived.
     - minor
     - The paragraph names the shared bank and the shorter period, and
       gives the bench's one-beat shares (52 to 58%, seeds 1 to 4). No
       rule for the bank bits, because in the review's model separating
       complements by bank halved the dropped probes without raising the
       matched bytes.
     - ``test=sizes``, goals of ``signoff/lzc_eco1.toml``
   * - H4
     - The odd tap can make a change confined to the prefix's last byte
       keep the index, where the 1.0 difference was index bit 5 alone (3
       of 100 random tap sets). Type, length and counter bytes are common
       link data.
     - minor
     - A fifth rule: no change inside one byte keeps the index. The 1.0
       taps break it once (byte 2 changed by 0x21). Of the single taps for
       index bit 5 only prefix bits 16 and 21 meet all five rules, so the
       tap moved from bit 24 to bit 16.
     - ``make ECO=eco1 hash-taps``
   * - H5
     - The plan did not say whether release 1.1 is a new RTL freeze or an
       ECO, so the hash rules and the equivalence proof could have been run
       on the frozen 1.0 RTL.
     - moderate
     - The plan states that release 1.1 is a functional ECO: the change is
       ``eco/eco1.patch`` on a copy of the sources, the rules are checked
       and the layout is proved equal on that copy. The bench decodes the
       transmit link and compares flits, so it needs no copy of the hash.
     - ``make ECO=eco1 equiv``, ``equiv`` and ``rtl`` of
       ``signoff/lzc_eco1.toml``

The review also found sound: one XOR before the row register at +1 enters
neither one-cycle loop and adds no stage, so the transmit latency is
unchanged (15 cycles on the bench, against 17). The receive path
does no hashing, so a release 1.1 transmitter works with a release 1.0
receiver. In its model the change removed every false candidate on data of
``b`` and ``~b`` and left random data unchanged.

Review of the 1.6 GHz grade plan
--------------------------------

The plan of the 1.6 GHz grade (its section in doc/plan.rst) was reviewed by
the same method, with the statement of work, the grade's locked limits and
that section alone. The reviewer checked the period budget's arithmetic and
found it correct as printed, with its terms defined elsewhere in the plan. The
findings below led to the plan's present text. Each is settled by a run on
the grade's layout (T4, ``runs/grade_1600.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Useful skew at the lane registers, the plan's fallback for the north
       ports, moves TX data against its forwarded clock and could push
       ``core_clk`` skew past 60 ps (15.2 + 48.9 ps).
     - major
     - The plan allows useful skew only on registers that drive no TX pin
       or forwarded clock. None was used: T4 closed without it. ``core_clk``
       skew 19.5 ps, TX skew 26.3 and 20.2 ps.
     - ``make GRADE=1600 layout-checks``
   * - G2
     - The TX window loses 26.5 ps a side at 0.625 ns, and the budget row
       gave the whole 82.5 ps to skew without the 20 ps and 8 ps of
       uncertainty. The plan did not say that repairs stay off the lane
       paths, and the window rests on the clock's duty cycle.
     - major
     - The row now leaves 62.5 ps (setup) and 74.5 ps (hold), and the fix
       keeps repairs off the lane output nets and their drivers' inputs as
       in release 1.0. The lane registers all became SLVT, and the lane
       buffers and forwarded clock cells are release 1.0's. Window setup
       +27.1 and +16.1 ps at SS, hold +10.7 and +24.3 ps. The 50% duty
       cycle is assumed, and no duty cycle error is budgeted.
     - ``make GRADE=1600 layout-checks``, ``runs/grade_1600.rst``
   * - G3
     - The plan's "held port buffer" could read as the locked external
       driver, and a faster port path loses hold at FF from inputs whose
       minimum delay is 0.
     - major
     - The held buffer is a cell inside the block. The grade's constraints
       keep ``BUFx2_ASAP7_75t_R`` as the driver, as the limits give it, and
       the plan says so. From ``ll_tx_retry``: setup +15.8 ps, hold
       +34.2 ps. ``ll_tx_ack``: +32.7 and +24.8 ps. ``pl_tx_first``: +58.9
       and +22.2 ps.
     - ``make GRADE=1600 paths``, ``constrained`` and ``sdc`` of
       ``signoff/lzc_1600.toml``
   * - G4
     - The budget rows used their terms unevenly: no OCV on the north rows,
       no row for north outputs, and no statement of the point from which
       the north budgets count.
     - minor
     - The plan defines the terms, applies 5% to the north rows (229 and
       295 ps), adds the ``pl_rx_*`` outputs (259 ps), and states that the
       north budgets count from the mean register clock arrival.
     - ``make GRADE=1600 paths``
   * - G5
     - "Each within 6%" was wrong for T0 (-61.1 ps, 9.8%), and the repair at
       a higher price of period had no bound against the fixed outline.
     - minor
     - The text gives 6.1% routed and 9.8% placed. The placement density
       (70%) bounds the repair, and the floorplan stage stops a netlist that
       needs more. The outline is filled to 62.2% by the netlist and 67.0%
       by the layout, with no global route overflow short of tracks and no
       router violation.
     - ``make GRADE=1600 check-floorplan``, ``layout-checks``
   * - G6
     - SLVT rises with every fix, the limits have no SLVT entry, and the
       plan gave no counting rule. SLVT also speeds hold paths at FF.
     - minor
     - The plan states the rule (every standard cell of the final layout,
       taps and fillers left out). SLVT is 19.8%, and hold at FF +5.5 ps
       after the swaps.
     - ``make GRADE=1600 layout-checks``, ``slack`` of
       ``signoff/lzc_1600.toml``
   * - G7
     - The drop estimate counted only the macros, and a stronger grid or a
       changed timing model would change what the integrator swaps in.
     - minor
     - Sign-off's drop takes the cells' power from the bench at 0.625 ns
       and the grade's macro power: 2.31% on VDD and 2.81% on VSS, so the
       grid stayed. The abstract is unchanged. The timing views change, as
       the integration notes say.
     - ``ir`` of ``signoff/lzc_1600.toml``, ``make GRADE=1600
       handoff-compare``
   * - G8
     - No row for hold at SS, setup in shift mode, the crossing bounds at
       0.625 ns, or RX slack and ``rx_fclk`` insertion per group. The
       statement gives no synchronizer MTBF target.
     - minor
     - The plan adds rows for hold at SS and for the crossings. Sign-off
       times both modes at SS, TT and FF (36 of 36). RX setup +187.3 and
       +182.1 ps, hold +120.7 and +126.8 ps at SS, ``rx_fclk`` insertion
       134.3 and 130.0 ps. No MTBF was computed, since no target names one.
     - ``slack`` and ``crossings`` of ``signoff/lzc_1600.toml``, ``make
       GRADE=1600 layout-checks``
   * - G9
     - The plan read the 80 ps clock slew bar at clock pins only, with no
       corner or mode, and did not say where 80 ps comes from.
     - minor
     - The bar is the constraints' ``set_max_transition -clock_path`` (the
       Clock slew section). The check reads every clock tree pin at SS, FF
       and TT in both modes, the forwarded clock ports among them: worst
       66.7 ps on ``core_clk`` at SS.
     - ``make GRADE=1600 clock-slew``
   * - G10
     - The registered retry fallback acts one cycle later and reaches the
       TX latency limit exactly, and the parser, the loop and the carry had
       no fallback at all.
     - minor
     - The plan says that the registered retry changes the specification
       and the retry tests, and that the other classes would set the
       shortest period that passes. No RTL change was needed. The locked
       bench passed at 0.625 ns: TX latency 15, RX 11, 4 cycles per flit
       each way.
     - ``bench`` and ``goals`` of ``signoff/lzc_1600.toml``

Review of the power recovery plan
---------------------------------

The plan of release 1.3 (its section "Power recovery of the 1.6 GHz grade" in
doc/plan.rst) was reviewed by the same method, with the statement of work,
the grade's locked limits and that section alone, in the form it had before
any layout run of release 1.3. The findings below led to the plan's present
text, and each is settled by a run (``runs/release_1_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The fixes, at the top of their stated ranges, saved 3.13 mW against
       the 4.1 mW needed, and the plan left out what the new gates, hold
       cells and tree repair cost.
     - major
     - Each fix now has its measured saving and price. The threshold
       recovery saved far more than the leakage alone suggested, because
       the SLVT cells that it swapped also drew more internal power, and
       the priced repair was added. Release 1.3 draws 36.49 mW, 0.21 mW
       under the target; L5, a draw of the same flow, drew 34.94 mW.
     - L1 to L6 and R18, sign-off ``power`` and ``goals``
   * - P2
     - The baseline disagreed with itself: the limits give the register
       files 31.76 mW, not 32.1, and the unit table's rows left out the
       register files' output nets.
     - minor
     - The plan states sign-off's register file figure (31.76 mW stated and
       0.38 mW of output switching) and takes the target against sign-off's
       own ``power_mw`` less ``macro_power_mw``, as the goal does. The unit
       table now has that column and adds up.
     - ``make GRADE=1600 power-units``
   * - P3
     - The later-beats gate is open whenever a flit may start or is sent,
       so it saves little, and the gate range had no basis.
     - minor
     - Measured: the gate is open on 0.58 of cycles, and the lanes' gated
       tree drew 0.22 mW more than the 384 flops saved, so the gate gains
       about nothing. It stays, because the proof below covers it and a
       gate per row would need rows that load apart, which this shift
       register has not.
     - ``make GRADE=1600_lp register-loads``, L1 power by unit
   * - P4
     - The later-beats gate changes what the register holds between flits,
       which a combinational equivalence check can't clear; counters and
       snapshot could miss a reset or clear.
     - major
     - Each patched unit is proved to drive the same outputs as release
       1.1's on every cycle, for all inputs and resets, by k-induction on a
       miter with the clock gate's latch model. A copy whose later-beats
       gate leaves out ``start_free`` is refuted at the second edge.
     - ``make GRADE=1600_lp patch-proof``, ``runs/lp_patch_proof.rst``
   * - P5
     - The threshold recovery's 0.4 to 0.5 mW seemed to need most SLVT cells
       moved to RVT, with only 8.3 ps of margin to spend.
     - minor
     - Measured on the routed layout: it swapped 5,920 cells from SLVT and
       6,188 from LVT with 10.8 ps of slack to spend (L4), and leakage fell
       to 0.56 mW at sign-off.
     - L4 and R18, sign-off ``power``
   * - P6
     - Neither threshold fix guarded the TX window and its 40 ps skew
       limit.
     - major
     - The recovery holds the lane launch cells, the forwarded clock cells
       and every clock cell, and the routed stage reports the TX skew of
       each group after it. The core tree stays SLVT.
     - R18, ``make GRADE=1600_lp layout-checks`` (TX skew 23.2 and
       21.4 ps) and sign-off ``slack``
   * - P7
     - The recovery's 5 ps margin is smaller than known gaps between the
       flow's timing and sign-off's.
     - major
     - Seen: with 5.0 ps left in the flow, sign-off read +3.0 ps (L4). The
       release keeps 8 ps in the flow, and sign-off reads +7.4 ps (L6).
     - L4 and R18, sign-off ``slack``
   * - P8
     - The LVT core tree's insertion, slew and power were not shown.
     - minor
     - Tried (L2): insertion 226.7 ps against 195.7, clock power 0.82 mW
       lower, but setup into the lane registers ended at -3.8 ps after
       the routed repair, so the core tree stays SLVT.
     - L2
   * - P9
     - The gates' price was understated: an ``ICGx1`` can't drive 128 or
       384 clock pins, enables lose the gated tree's insertion, and hold
       between gated and free branches costs buffers.
     - minor
     - The tree builder puts buffers behind each gate and resizes the gates;
       clock pin slew stays under 80 ps (62.8 ps in L6). Enable setup is in
       every stage's timing, and the hold buffers that the gates brought are
       counted (895 more in L1). The receive gates' depth set ``rx_fclk1``'s
       insertion to 152.1 ps in L6, over its 150 ps limit, a listed miss.
     - ``make GRADE=1600_lp clock-slew``, L1
   * - P10
     - The 15 spare flops with tied clocks could show as unclocked
       registers in timing, scan and chain checks.
     - minor
     - The spares are on no chain and the chain check traces only chains
       (``scan-sim`` passes). Sign-off's checks run on the layout with the
       spares.
     - R18, sign-off ``clocks`` and ``constrained``, ``scan-sim``
   * - P11
     - Spares 10 um from the lane bands add wire to a lane fix, and each tie
       cell drives about 24 inputs.
     - minor
     - No fix: a spare inside a lane band would take a site from the
       matched lane cells. The tie nets carry no switching, and sign-off's
       electrical check covers their load.
     - R18, sign-off ``electrical``
   * - P12
     - No fix stated its price as a figure that a run can check, drop
       included.
     - minor
     - Each fix's saving and price are now figures of named runs, and the
       release compares drop per rail, cell area and setup with release
       1.2.
     - ``runs/release_1_3.rst``
