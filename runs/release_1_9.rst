Release 1.9: marker pairing after a restart, and ring answers in a reset
========================================================================

Release 1.9 is release 1.8 with two faults mended in the RTL. The
transmitter, the token format, the rate, the receive FIFOs and the layout
settings are release 1.8's.

- The lane merge took two marker halves as one marker where their write
  stamps lay within four cycles. A half that one lane group stored alone at
  the edge where the FIFO write sides restart paired with the other group's
  half of a marker up to four cycles later, and the flits behind that
  marker were lost, or halves of two short compressed flits decoded to a
  flit that was never sent. Two marker halves are now one marker only with
  the same position, the half of a group that holds a second marker half
  behind it goes first, and a half that repeats the marker just taken is
  dropped without a flag. The core time behind the stamps no longer stops
  in a core reset, so the stamps of the first entries after it do not lag.
- The ring node sent an answer's data symbols as 0 while its reset stood,
  also for an answer whose header it had taken before. It now sends the
  value read at the address symbol.

``make GRADE=1600_lp_rx_cont_flit_lanes_quiet_pair`` builds it in
``build/lzc_1600_lp_rx_cont_flit_lanes_quiet_pair`` from release 1.8's
sources and ``grade/lzc_1600_lp_rx_cont_flit_lanes_quiet_pair.patch``, with
release 1.8's settings, and
``signoff/lzc_1600_lp_rx_cont_flit_lanes_quiet_pair.toml`` judges it with the
goals of releases 1.6 to 1.8. The bench part of the patch is described in
``doc/verification.rst`` (Release 1.9).

Runs
----

A lane group with a lone marker half drops it, and the beats behind it up to
its half of the next marker, one entry a cycle, so where a flit lies between
the two markers the flits behind the later one leave up to three cycles late
(the bench measured 13 and 14 cycles at 32 of 440 points, against 12 in
normal operation). S2 to S9 tried a search that finds the partner of the
other group's marker half behind the head and jumps the read pointer past it
in one cycle, which keeps the latency. Power figures are the flow's own
(``flow-power-ports`` on ``9_final``, without the register files), and
setup and hold are the flow's after the routed repair. All runs are full
builds at eight threads; S4 ran in a copy of the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - S1
     - the mend as released, with release 1.8's bench
     - 46,948 synthesized cells; setup +4.5 ps, hold +5.5 ps, sign-off
       ``slack`` +5.9 ps and +5.9 ps; 36.33 mW, leakage 0.615 mW
   * - S2
     - the search against the other group's head, read through its
       multiplexer
     - synthesis estimated core_clk 218 ps short (34 ps in S1), on the path
       from one FIFO's read pointer through the other's search to the beat
       register's clock gate; stopped
   * - S3
     - S2 with each FIFO's next head copied into registers, and the beat
       register's gate opened wherever both heads are offered
     - placement -28.7 ps, the clock stage -26 ps on the FIFO pointers
       after repair (release 1.8: 0); stopped
   * - S4
     - S3 with the stamps judged a cycle ahead, selected by the late pop
     - placement -109.5 ps; stopped
   * - S5
     - S3 with the stamps judged a cycle ahead against both heads that the
       other group may offer next, selected by a registered pop
     - routed -45.1 ps, -41.8 ps after the repair, on the read pointers:
       545 ps of logic through the merge's stamp compare, with the launching
       read side 39 ps later on the clock tree than the capturing one
   * - S6
     - S5 with the merge's stamp compare and the position compare judged a
       cycle ahead as well
     - the clock stage -31 ps on the FIFO pointers; stopped
   * - S7
     - S6 with every entry's position judged ahead too, the entries' presence
       from the ring order instead of a count, and the pointer given to the
       write side kept off the jump
     - 50,993 cells; setup +4.0 ps, hold +6.3 ps, sign-off ``slack`` +4.8 ps
       and +7.0 ps; 37.63 mW, leakage 0.781 mW
   * - S8
     - S7 with the compared values held still outside a search
     - 51,017 cells; +3.7 ps; 37.60 mW, leakage 0.757 mW
   * - S9
     - S8 with each entry's compared fields held still and the judged flags
       behind a clock gate
     - 52,140 cells; +3.9 ps; 37.46 mW, leakage 0.901 mW, clock 7.98 mW
       (7.45 in S1)
   * - S10
     - S1's RTL with release 1.9's bench: ``make
       GRADE=1600_lp_rx_cont_flit_lanes_quiet_pair``
     - the same workload dump, netlist and final DEF as S1 (md5
       ``503a160e``); release 1.9

Against S1, S8 spent 1.33 mW more in the FIFOs' logic, 0.31 mW in their
registers and 0.2 mW in their clock cells, by the unit split of the flow's
per-cell power on the workload. The search's comparators and the presence
of each entry switch with every beat written, and the timing repair of the
search's paths took SLVT cells. With the power goal at 36.7 mW and S1 at
36.33 mW, no form of the search fitted, so release 1.9 keeps S1's RTL and
the interface states the three cycles.

Layout
------

S10 is the layout of ``make GRADE=1600_lp_rx_cont_flit_lanes_quiet_pair
finish`` at eight threads, with release 1.8's settings: setup +4.5 ps at SS
and hold +5.5 ps in the flow, no router violation, 59,034 cells of which
6.8% SLVT, and 64.8% of the core (``utilization_outline_pct``, a listed miss
as in releases 1.7 and 1.8). ``core_clk`` reaches its registers at 229.6 ps
with 36.3 ps of skew at SS, and the receive trees at 139.4 and 125.3 ps.

The make build in the work tree and one in a clean checkout of ``7a9b78b``
gave the same final DEF as S1, byte for byte.

Checks
------

The project's own checks on S10, run one by one in the work tree at
``7a9b78b``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``layout-checks``
     - 28 of 29; ``utilization_outline_pct`` 64.8 against 62.5, listed
   * - ``clock-slew``
     - 36 of 36, worst 68.4 ps
   * - ``rx-trees``, ``equiv EQUIV_STAGE=9_final``
     - pass; equivalent to the synthesis of the build's own sources
   * - ``check-spares``, ``check-spares-selftest``
     - 6 of 6, and the self-test
   * - ``checkpoint-unit``, ``checkpoint-unit-selftest``
     - pass, and 6 mutant runs caught
   * - ``scan-sim``, ``reset-x-sim``, ``check-power-sources``
     - 20 of 20 chains, 2 of 2, pass
   * - ``patch-proof``
     - pass
   * - ``handoff-check``
     - 346 of 346
   * - ``sim-poppy`` at seeds 1 to 3, ``sim-random`` at seeds 1 and 3
     - 12 of 12 runs each
   * - ``sim-random`` at seed 2
     - every run ends BENCH PASS, but the RTL assertions in
       ``tx_checkpoint`` and ``tx_hash`` fire at 2 ns, as in releases 1.7
       and 1.8
   * - ``GRADE_ONLY=tb sim-poppy`` (the bench part on release 1.8's RTL)
     - 8 of 12; ``rx_faults``, ``reset_core``, ``reset_rx`` and
       ``reset_ring`` fail

Sign-off
--------

The whole run with ``--record`` on S10, in the work tree at ``7a9b78b``, was
stopped by the landing after 108 minutes, while the simulator builds of the
bench and of the final netlist were still compiling. It had passed 22
checks, and ``rebuilt`` and ``antenna`` were not applicable:

::

    PASS  slack        36 of 36 items passed, 243 s
    PASS  frozen       4 of 4 items passed, 259 s
    PASS  lvs          7 of 7 items passed, 351 s
    PASS  clocks       28 of 28 items passed, 734 s
    PASS  equiv        6 of 6 items passed, 3873 s
    PASS  routing      5 of 5 items passed, 4107 s
    PASS  rtl          6 of 6 items passed, 4220 s
    PASS  drc          3 of 3 items passed, 4238 s

``bench``, ``coverage``, ``mutants``, ``power``, ``ir``, ``gatesim`` and
``goals`` did not finish, so release 1.9 is not signed off, and no row of it
was recorded in ``runs/signoff.csv``. ``signoff run --only slack`` on S1,
whose DEF S10 repeats, gave setup +5.9 ps and hold +5.9 ps.
