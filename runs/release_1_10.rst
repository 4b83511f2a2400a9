Release 1.10: the lone marker half after a restart
==================================================

Release 1.10 is release 1.9 with the lane merge's search after a restart of
the receive FIFOs mended in the RTL. The transmitter, the token format, the
rate, the transmit latency and the three cycles of phase are release 1.9's.

Release 1.9 still took a marker half that one lane group stored alone at the
edge where the FIFO write sides restart as one marker with the other group's
half of a later marker of the same position, as two retries send with the
replayed flit between them: the nine flits behind that marker were lost, or
halves of two compressed flits joined into a flit that was never sent. It
dropped a lone half of another position, but only when the other group's
half of the next marker was read, and then the beats behind it one a cycle,
so under traffic without idle beats the flits behind the next marker kept
leaving up to three cycles late, 14 cycles from capture in the bench.

- Every FIFO entry keeps its slot, the count of its write side's edges since
  the restart up to 7. Two marker halves are one marker only within one slot
  of each other, which two markers of one position with a flit between
  never are.
- A half in slot 0 or 1 is dropped as soon as the other lane group's head
  lies past its partner's slot. In slots 0 to 3 the search drops two entries
  of a FIFO a cycle and takes the entry behind one head as the partner of the
  other head's marker half, so the next marker is taken in the cycle in which
  it would be taken without the restart.
- A half that repeats the marker just taken is also dropped against an empty
  FIFO, and with the marker that the search takes.

``make GRADE=1600_lp_rx_cont_flit_lanes_quiet_pair_start`` builds it in
``build/lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start`` from release 1.9's
sources and ``grade/lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start.patch``,
with release 1.8's settings, and
``signoff/lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start.toml`` judges it
with the goals of releases 1.6 to 1.9. The bench part of the patch is
described in ``doc/verification.rst`` (Release 1.10).

Runs
----

Power figures are the flow's own (``flow-power-ports`` on ``9_final``,
without the register files), and setup and hold are the flow's after the
routed repair. Both runs are full builds at eight threads.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - U1
     - the mend with the partner behind the head judged by position, write
       stamp and slot, with release 1.9's bench
     - placement -21.1 ps on the FIFO read pointers: 20 gates from the
       merge's ``hunting`` through the next entry's multiplexer and the
       six-bit stamp window to ``read_bin``; stopped
   * - U2
     - U1 without the stamp window on the entry behind the head, where the
       slots already match closer than the stamps can
     - placement -19.6 ps, now on the transmit side (``ll_tx_retry`` to
       ``phy_tx1_data``, ``tx_packer``, ``tx_verify``); setup +3.7 ps, hold
       +6.6 ps, 60,285 cells of which 10.3% SLVT; 37.18 mW, leakage 0.826 mW
   * - U3
     - U2's RTL with release 1.10's bench: ``make
       GRADE=1600_lp_rx_cont_flit_lanes_quiet_pair_start``
     - the same workload dump (md5 ``ccc5a776``), placement and figures as
       U2, final DEF md5 ``d256a15f``; release 1.10

U2 costs 0.85 mW more than release 1.9's S10 (36.33 mW), and 0.21 mW more
leakage. By the unit split of the flow's per-cell power on the workload, the
receive FIFOs take 0.32 mW more and the merge 0.07 mW, for the slot of every
entry, the entry behind the head during the search, the double drop and the
write side's copy of the read pointer. The rest lies in the transmitter's
units (``tx_packer``, ``tx_lanes``, ``tx_candidate``, ``tx_ingress``) and the
parser. There the placement came out up to 17 ps worse than S10's on paths
that the RTL change does not touch (``ll_tx_retry`` to ``phy_tx1_data``
-19.6 against -2.5 ps, ``tx_verify`` -18.2 against -2.5 ps), and the repair
left 6,203 SLVT cells against S10's 4,014 (10.3% against 6.8%). Release 1.10 keeps the latency and lists both power goals as missed. No
run was made to take the power back.

Layout
------

U3 is the layout of ``make GRADE=1600_lp_rx_cont_flit_lanes_quiet_pair_start
finish`` at eight threads, with release 1.8's settings: setup +3.7 ps at SS
and hold +6.6 ps in the flow, no router violation, 60,285 cells of which
10.3% SLVT, and 65.4% of the core (``utilization_outline_pct``, a listed
miss as in releases 1.7 to 1.9). ``core_clk`` reaches its registers at
229.0 ps with 38.9 ps of skew at SS, and the receive trees at 136.0 and
148.6 ps.

A clean checkout of ``dcacf4e`` rebuilt U3's final DEF byte for byte (md5
``d256a15f``) at eight threads.

Checks
------

The project's own checks on U3, run one by one in the work tree at
``c42d851``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``layout-checks``
     - 28 of 29; ``utilization_outline_pct`` 65.4 against 62.5, listed
   * - ``clock-slew``
     - 36 of 36, worst 61.7 ps (``core_clk``)
   * - ``rx-trees``
     - tables written, ``rx_fclk0`` 136.0 ps and ``rx_fclk1`` 148.6 ps at SS
   * - ``check-spares``, ``check-spares-selftest``
     - 6 of 6, and both broken layouts caught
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
       to 1.9
   * - ``GRADE_ONLY=tb sim-poppy`` (the bench part on release 1.9's RTL)
     - 10 of 12; ``reset_core`` and ``reset_rx`` fail ("first flit behind
       M2 took 13 cycles from capture to pl_rx, over 12")
   * - ``equiv EQUIV_STAGE=9_final``
     - pass, equivalent to the synthesis of the build's own sources
   * - ``sizes-seeds``
     - 20 of 20 pass; every figure equals release 1.6's table

Sign-off
--------

The whole run with ``--record`` on U3, in the work tree at ``c42d851``,
passed 22 checks and gave **SIGNOFF FAIL**, because the simulator's builds
had not finished after the 60 minutes that sign-off gives a tool by default:

::

    PASS  slack        36 of 36 items passed, 189 s
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  lvs          7 of 7 items passed, 252 s
    ERROR coverage     1 of 2 items passed, 3692 s
            error run: make had not finished after 60 minutes (patience = 3 triples every time-out)
    ERROR bench        0 of 1 items passed, 3745 s
    ERROR mutants      0 of 1 items passed, 3777 s
    PASS  rtl          6 of 6 items passed, 3807 s
    PASS  routing      5 of 5 items passed, 3865 s
    PASS  drc          3 of 3 items passed, 3944 s
    PASS  clocks       28 of 28 items passed, 4274 s
    ERROR power        0 of 1 items passed, 7346 s
    ERROR ir           0 of 1 items passed, 7346 s
    ERROR gatesim      0 of 2 items passed, 7466 s
    ERROR goals        1 of 12 items passed, 0 s

The other passed checks are ``lock``, ``placement``, ``size``, ``grid``,
``structure``, ``macros``, ``design``, ``crossings``, ``parasitics``,
``electrical``, ``corners``, ``frozen``, ``constrained``, ``exceptions`` and
``sdc``. ``goals`` lacked the bench's and the power's figures. Sign-off's
setup slack is +3.65 ps and hold +4.0 ps, and the run wrote its 12 layout
figures to ``runs/signoff.csv``. Each build of the bench's or a netlist's
C++ kept one core busy for the full hour (a file of 29.7 MB at -O1), and
the second pair of builds, for the activity and the final netlist, only
started when the first four had been stopped. Release 1.9's run, stopped at
108 minutes, was held up by the same builds.

The configuration now sets ``patience = 2``, and the checks that the
time-out stopped ran again with it, as two runs with ``--only`` (``bench``,
``coverage`` and ``mutants`` in one, ``gatesim``, ``power``, ``ir`` and
``goals`` in the other), with all six builds side by side. The first run
stopped its three builds again after 120 minutes (``make had not finished
after 120 minutes``), each still compiling its largest file, and the second
was stopped by the landing at the same point. So these seven checks have no
verdict and release 1.10 is not signed off. The builds need more than two
hours at sign-off's optimization, so a complete run needs ``patience = 3``
or a bench whose C++ compiles faster, and about four hours. The project's own runs of the bench in the simulator
(above) pass, but they do not stand in for the sign-off checks.
