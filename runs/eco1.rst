Functional ECO 1: complements in the transmit hash
==================================================

Release 1.0 gives a prefix and its bitwise complement one candidate-table
entry, because every index and check bit of its hash is the parity of an
even number of prefix bits. Data made of bytes ``b`` and ``~b`` (runs of
0x00 and 0xff) then loses its candidates, since each insert of one prefix
overwrites the other. Release 1.1 fixes this by a functional ECO on the
release layout of run R15. The RTL and bench change is ``eco/eco1.patch``,
the layout change is ``flow/eco1.tcl``, and ``make ECO=eco1 finish`` builds
it in ``build/lzc_eco1`` from the release's final database.

The failing test
----------------

The bench part of the patch adds three size rows to ``sizes``
(``doc/interface.rst``): repeats of flits of eight 8-byte fields of ``b`` or
``~b``, such flits repeated from 65 to 80 bytes back, and periods of 16 to 24,
64 and 1,024 bytes made of runs of ``b`` and ``~b``. It was first run alone on
the release 1.0 RTL, by ``make ECO=eco1 ECO_ONLY=tb`` and the sign-off
command's own bench check::

    signoff run signoff/lzc_eco1.toml -D build=build/lzc_eco1_tb --only bench,goals

The bench check failed, 17 of 18 items, on ``test=sizes``::

    FIGURE size_complement_repeat_compressed_share 0.925
    FIGURE size_complement_repeat_one_beat_share 0.100
    FIGURE size_complement_shifted_compressed_share 0.958
    FIGURE size_complement_shifted_one_beat_share 0.042
    FIGURE size_complement_periodic_compressed_share 0.500
    BENCH FAIL repeated flits of complement fields compressed: 0.925

A failing run gives sign-off no figures, so the goals check could not judge
them there. The same rows in the simulator at seeds 1 to 4:

.. list-table:: New rows on release 1.0 and on release 1.1 (Poppy, ``+test=sizes``)
   :header-rows: 1

   * - Figure (target)
     - 1.0, seeds 1 to 4
     - 1.1, seeds 1 to 4
   * - repeats compressed (1.0)
     - 0.925, 1.000, 0.950, 0.875
     - 1.000, 1.000, 1.000, 1.000
   * - repeats in one beat (0.9)
     - 0.100, 0.000, 0.025, 0.000
     - 0.525, 0.525, 0.575, 0.575
   * - repeats from 65 to 80 bytes back compressed (1.0)
     - 0.958, 0.875, 0.896, 0.896
     - 1.000, 1.000, 1.000, 1.000
   * - the same in one beat (0.9)
     - 0.042, 0.021, 0.000, 0.021
     - 0.167, 0.188, 0.104, 0.146
   * - worst period compressed (0.9)
     - 0.500, 0.200, 0.100, 0.400
     - 0.600, 0.200, 0.500, 0.600

On release 1.1 every period from 16 to 64 bytes is compressed in every flit
at every seed, and the worst period is always 1,024. The bench fails the run
on the two compressed shares of repeats, which 1.1 meets. The one-beat shares
and the worst period are goals of ``signoff/lzc_eco1.toml``, which 1.1
misses (see `Not met`_). Every check of release 1.0's rows still passes.
The new hash moved two figures of the sign-off bench run: crossing prefix 1
went in two beats in 0.900 of its flits against 0.867, and ``window`` made 13
far copies against 15.

A trial hash in which every index bit had an odd number of taps, not kept,
gave one-beat shares of 0.350 to 0.475 and 0.062 to 0.167, and 0.500 to 0.600
at period 1,024, so no change of the hash alone meets those targets. Data of
one ``b`` holds only 16 different prefixes, and each entry keeps the latest
of them, so a source 64 or 1,024 bytes back has mostly been replaced by a
nearer copy of the same prefix (the Hash section of the plan).

The change
----------

Index bit 5 (row bit 2) takes a seventh tap, prefix bit 16. That one odd row
puts a prefix and its complement in different rows, and ``make ECO=eco1
hash-taps`` shows that it keeps the plan's five rules::

    PASS the hash has rank 27 of 27
    PASS 32 collision patterns, the narrowest changing 4 bytes
    PASS the lightest collision pattern changes 8 bits
    PASS index bits that miss a byte: none
    PASS a prefix and its complement never share bank, row and half
    PASS byte masks that keep the index: none
    PASS changes inside one byte that keep the index: none
    check_hash_taps: 7 passed, 0 failed

The release 1.0 hash fails three of them (``make hash-taps-selftest``): the
complement, the mask of all four bytes and a change of byte 2 by 0x21.

The row bit was chosen on the release layout. With extracted wires at SS, the
worst slack into the 16 registers of each index bit was 81.6 ps for the half
bit and 88.0 to 141.7 ps for the row bits, with bit 5 the best. A first trial
on the half bit put the XOR after the deepest full-adder stage of the parity
tree and left 8.6 ps at ``hash_half[10]``, against 14.7 ps for the whole
design. The tap bit was then the one whose buffer tree came nearest the
registers. Prefix bit 24 (32 um of new wire in all) was taken first, and bit
16 (36 um) after the review of the change found that only bits 16 and 21
also keep a change inside one byte from keeping the index
(``doc/design_review.rst``, H4).

The ECO stage
-------------

``flow/eco1.tcl`` reads the tap tables of both RTL copies and refuses a bit
that loses a tap and a bank bit, whose registers hold a decode. For each of
the 16 positions it puts one two-input gate between the row register's data
input and its old net, fed from the net of the new prefix bit's buffer tree
that lies nearest the register, with an XNOR where that net carries the
inverse. It then legalizes the new gates with every other cell locked,
destroys the wires of the nets whose pins changed, routes them again
incrementally and times the result on extracted wires. Where an edited
register misses ``ECO_SLACK_MARGIN`` (0 ps), it repairs that path alone: its
new gate is sized up for setup, or drives the register through a buffer for
hold, and only those cells are legalized and their nets routed again. The
stage stops if any scene then has negative slack or an edited register
misses the margin, because the routed repair stage (``flow/eco.tcl``) that
runs next would otherwise repair the whole design. That stage, fill and
stream-out then run unchanged in ``build/lzc_eco1``.

At the margin of 0 ps nothing needed repair. A run at a margin of 70 ps
showed the repair and the stop working: it sized one gate up (``XOR2x2``) and put a ``BUFx2`` after the other
15, which took the edited registers from +65.0 to +41.1 ps of setup and from
+29.4 to +41.8 ps of hold, routed them with no violation and stopped because
the margin was still missed.

.. list-table:: The edit
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 16 (11 ``XNOR2x1``, 5 ``XOR2x1``, RVT)
   * - cells removed, resized, moved
     - 0, 0, 0
   * - nets with changed pins, new nets
     - 32, 16
   * - router violations
     - 15, 1, 0 and 0 in its four passes, 0 at the end
   * - stage time, eight threads
     - 24 s
   * - slack at the 16 edited registers
     - setup +65.0 ps at SS, hold +29.4 ps

.. list-table:: Worst slack of the flow on extracted wires (ps)
   :header-rows: 1

   * - Scene
     - Release 1.0 (R15)
     - After the edit
   * - func, SS
     - setup +14.7, hold +24.6
     - setup +14.8, hold +24.6
   * - func, FF
     - setup +63.8, hold +9.6
     - setup +63.8, hold +9.6
   * - shift, SS
     - setup +183.0, hold +24.6
     - setup +183.0, hold +24.6
   * - shift, FF
     - setup +417.8, hold +6.8
     - setup +417.8, hold +6.8

The routed repair stage found every scene met and repaired nothing, and its
routing check found no violation.

.. figure:: ../doc/images/lzc_eco1_edit.png
   :width: 600
   :alt: the ECO's gates and wires in the hash band

   The 16 new gates and the wires of their 48 nets, over the table macros
   (``make ECO=eco1 eco-picture``).

Equivalence
-----------

``make ECO=eco1 equiv EQUIV_STAGE=9_final`` proved the ECO's final netlist
equal to the patched RTL in 12 s. The same check with the release 1.0 final
netlist against the patched RTL found no proof and no difference within its
1,800 s budget and ended with exit 2 (inconclusive), so ``make equiv``
failed on it.

To see the check fail on a smaller fault, ``make ECO=eco1 equiv-fault``
copies the final netlist with one of the 16 ECO gates swapped between XOR2
and XNOR2, same drive and flavour (``scripts/fault_netlist.py``, which stops
if the instance is missing or is no such gate). ``EQUIV_FAULT`` names the
gate, ``eco1_hash_5_0`` by default.

With the job of ``make equiv`` (mode replace, from the four resets) the
checker found no answer on either fault. Both runs of 600 s and one of
1,800 s ended with exit 2, the hints refuted and 50,952 compare points
undecided, and mode reset and a run with ``core_clk`` as the only clock did
the same in 600 s. Pairing the registers one to one was refused, because
some registers of the layout have no partner. In mode settled, where the
designs must agree from any start state once a few ticks have passed, the
checker decides both ways, so the target runs that job on an unchanged copy
as a control and on the faulty copy, and passes only if the control is
proved and the fault is found different at a named point.

.. list-table:: ``make ECO=eco1 equiv-fault``, mode settled, four threads
   :header-rows: 1

   * - Candidate
     - Checker
     - Time
     - Difference
   * - unchanged copy (the control)
     - exit 0, equivalent
     - 13 to 14 s
     - none
   * - ``eco1_hash_5_0``, ``XNOR2x1`` made ``XOR2x1``
     - exit 1, not equivalent
     - 80 s
     - ``u_cand_table.g_bank[0].u_ram.u_macro.waddr_in[2]`` in frame 270
   * - ``eco1_hash_5_1``, ``XOR2x1`` made ``XNOR2x1``
     - exit 1, not equivalent
     - 89 s
     - ``u_cand_table.g_bank[6].u_ram.u_macro.waddr_in[2]`` in frame 268
   * - unchanged copy in place of the fault (bad input)
     - exit 0, equivalent
     - 13 s
     - none, and the target failed

Each difference is at row address bit 2 of a table bank's write port, which
index bit 5 of the hash drives, the bit that the faulty gate computes. The
report marks the witness incomplete, since in mode settled the start state
is free, and the target writes its trace to ``equiv/9_final_fault.vcd``. The
proof of release 1.1 itself stays the mode replace job of ``make equiv``.

Not met
-------

- Three goals of ``signoff/lzc_eco1.toml`` are missed and stand in
  ``signoff/pending``: repeats of such flits in one beat (0.525 against 0.9),
  the same for repeats from 65 to 80 bytes back (0.167), and the compressed
  share at a period of 1,024 bytes (0.6). They need a table that keeps more
  than the latest insert of each prefix, which is not an ECO of the hash.
- A prefix and its complement still share a bank, because the bank bits keep
  six taps, so only the lower index of the two probes and inserts in a window.
- The ECO's equivalence job (mode replace) finds no counterexample for a
  one-gate fault: it ends with no answer after 1,800 s, as it did on the
  release 1.0 netlist. The counterexample comes from the same inputs in mode
  settled (``make ECO=eco1 equiv-fault``), with a witness that the report
  marks incomplete.
- The new rows were run at seeds 1 to 4 only. The per-period shares move in
  steps of 0.1, with five judged flits for each ``b``.
