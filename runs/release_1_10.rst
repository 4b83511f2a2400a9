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
routed repair. U1 to U3 are full builds at eight threads; U4 edits U3's
routed layout.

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
       U2, final DEF md5 ``d256a15f``
   * - U4
     - U3 with the two root buffers of ``rx_fclk0`` moved off a shared
       ground rail by the routed stage ``8_rail``
       (``flow/rail_relief.tcl``), and the bench's tests in forks of their
       own
     - setup +3.7 ps and hold +6.6 ps in the flow as U3, ``rx_fclk0``
       135.7 ps at SS (136.0), static drop VSS 2.49% (4.02%), final DEF md5
       ``37d0c23c``; release 1.10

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
``d256a15f``) at eight threads, and so did the work tree at ``1ae137b``,
whose bench runs each test in a fork of its own, since its workload dump is
the same byte for byte.

U4 is release 1.10's layout. The second whole sign-off run on U3 failed
only its static drop check, on VSS: 25.3 mV (4.02% against 3%) at
``rx0_root_b`` in the core's lower left corner. The tree builder had placed
the root buffer of ``rx_fclk0`` there, next to the FIFO entry gates that it
drives, and the flow's split of that root put the second BUFx16f beside it,
so both sat in rows that share the ground rail at y = 3.24 um, 3 to 4 um
left of the first ground strap at x = 6.21 um. The drop fell along that rail
from 25.3 mV to 12.8 mV at the strap, and no other rail passed 15.3 mV. From
U3's routed repair, the stage ``8_rail`` (``flow/rail_relief.tcl``) moves
``clkbuf_0_rx_fclk0`` onto the strap in its row (5.616, 3.240 um) and
``rx0_root_b`` onto a rail of its own (4.104, 5.400 um), 1.5 um from the
strap and 2 um from the capture branch buffers that it drives, reroutes the
three nets of the two cells without a router violation, and checks the edit
at the fast corner in a session of its own. A first place for
``rx0_root_b`` at (11.016, 4.860 um), on the next strap, was judged with
``signoff run ... --only power,ir,slack``: the drop passed (VSS 2.49%), but
the capture registers of lane group 0 got their clock 2.5 ps later, and the
lane group's pins kept only 0.3 ps of hold at FF in mode shift
(``phy_rx0_data[62]``, 4.0 ps before), so that place was not kept. Four
places nearer the capture branch, each timed by the stage alone, kept the
stage's hold at its figures before the edit (6.6 ps at FF). The one kept
puts the buffer at the pin onto the strap and the second root within 2 um
of both the strap and the capture branch; the other three left a buffer
farther from a strap or from the capture branch. On U4 the flow's setup
and hold are U3's (+3.7 and +6.6 ps), ``rx_fclk0`` reaches its latest
register at 135.7 ps at SS (136.0 on U3), and sign-off gives VSS 2.49% at
the core's right edge (15.6 mV at the lower left corner), VDD 2.09%, setup
+3.65 ps as on U3 and hold +3.17 ps (4.0 on U3, in mode shift at FF).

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

On U4, in the work tree at ``d11fec9``, the layout's own checks were run
again, one by one: ``layout-checks`` 28 of 29 with the same listed
utilization, ``clock-slew`` 36 of 36 (worst 61.7 ps), ``rx-trees``
(``rx_fclk0`` 135.7 ps and ``rx_fclk1`` 148.6 ps at SS, RX capture +114.2
and +112.7 ps), ``check-spares`` 6 of 6 with its self-test,
``scan-sim`` 20 of 20, ``reset-x-sim`` 2 of 2, ``check-power-sources``,
``handoff-check`` 346 of 346 and ``equiv EQUIV_STAGE=9_final`` (exit 0).
On ``d11fec9`` the bench's rule checks built in the sign-off simulator
(``sim-verilator``, 12 of 12, all runs 21.8 s against 40 s),
``patch-proof`` (4 modules proved), ``checkpoint-unit`` and its self-test
(6 mutant runs caught) pass. A clean checkout of ``d11fec9`` rebuilt U4's
final DEF byte for byte (md5 ``37d0c23c``) at eight threads.

U4's RTL is U3's. Its bench runs each test in a fork of its own, and the
simulator's logs of all 12 runs at seeds 1 to 3 were compared with those of
U3's bench (the same but for the file's path); sign-off's ``bench`` and
``gatesim`` ran the forked bench on U4 (below).

Sign-off
--------

Three whole runs with ``--record`` were made, one at a time:

.. list-table::
   :header-rows: 1

   * - Run
     - Layout and tree
     - Verdict
   * - first
     - U3, work tree at ``c42d851``
     - SIGNOFF FAIL: 22 checks passed; ``bench``, ``coverage``, ``mutants``,
       ``gatesim``, ``power``, ``ir`` and ``goals`` stopped by the time-out
   * - second
     - U3, work tree at ``ddcd6d6`` (the bench's tests in forks of their own)
     - SIGNOFF FAIL: 27 checks passed; ``ir`` failed (VSS 4.02%), ``goals``
       open on the four listed misses, in 17 minutes
   * - third
     - U4, work tree at ``d11fec9``
     - **SIGNOFF OPEN**: 28 checks passed, ``goals`` open on the four listed
       misses, in 14 minutes

In the first run every build of the bench's or a netlist's C++ kept one
core busy for the full hour that sign-off gives a tool by default (a file
of 29.7 MB at -O1), and two runs with ``--only`` and ``patience = 2``
stopped the same builds again after 120 minutes. The bench's main block
called every test, so the simulator inlined all of them into one coroutine
of about 382,000 lines. Since ``1ae137b`` each test runs in a ``fork ...
join`` of its own: sign-off's build of the bench takes 2.6 minutes (largest
file 4.9 MB) and of the bench with the final netlist 4.5 minutes, and the
12 runs take 11.4 s together. The simulator's logs of all 12 runs at seeds
1 to 3 are the same as before but for the file's path, and the workload's
value dump is the same byte for byte (``doc/verification.rst``, Release
1.10). The configuration keeps ``patience = 2`` as a margin for the gate
level runs.

The third run, on U4 (``signoff run
signoff/lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start.toml --record``):

::

    PASS  slack        36 of 36 items passed, 175 s
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  lvs          7 of 7 items passed, 231 s
    PASS  rtl          6 of 6 items passed, 492 s
    PASS  bench        18 of 18 items passed, 622 s
    PASS  coverage     3 of 3 items passed, 650 s
    PASS  gatesim      24 of 24 items passed, 693 s
    PASS  drc          3 of 3 items passed, 694 s
    PASS  mutants      2 of 2 items passed, 792 s
    PASS  power        6 of 6 items passed, 799 s
    PASS  ir           2 of 2 items passed, 852 s
    OPEN  goals        8 of 12 items passed, 0 s
            fail bench_size_complement_shifted_one_beat_share: 0.25 (at least 0.9) [open: ...]
            fail bench_size_complement_periodic_compressed_share: 0.6 (at least 0.9) [open: ...]
            fail logic_power_mw: 37.288 (at most 36.7) [open: ...]
            fail leakage_power_mw: 0.81795 (at most 0.7) [open: ...]
    SIGNOFF OPEN lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The other passed checks are ``lock``, ``placement``, ``size``, ``grid``,
``structure``, ``macros``, ``design``, ``crossings``, ``parasitics``,
``electrical``, ``frozen``, ``corners``, ``routing``, ``constrained``,
``clocks``, ``exceptions`` and ``sdc``. Its figures, written to
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst (func, SS)
     - +3.65 ps
   * - hold slack, worst (shift, FF)
     - +3.17 ps (+4.0 on U3)
   * - power on the workload, SS, without and with the register files
     - 37.29 mW (goal 36.7, listed) and 69.53 mW
   * - leakage
     - 0.818 mW (goal 0.70, listed)
   * - static drop, VDD and VSS
     - 2.09% and 2.49% (at most 3%)
   * - coverage, lines and branches
     - 1,454 of 1,454 and 510 of 510
   * - mutants, all and control
     - 26 of 30 (at least 26) and 19 of 20 (at least 14)
   * - gate-level runs, synthesized and final netlists
     - 24 of 24, each from three random starts and from all ones
   * - receive latency, transmit latency (bench)
     - 11 and 15 cycles

``signoff run ... --release --out
build/signoff/lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start.release`` on
U4 passed 29 checks, ``record`` among them (64 of 64 figures as recorded),
and gave SIGNOFF FAIL on ``goals`` alone, on the same four misses.

The mutant survivors are 6, 8, 11, 27 and 96; 8, 11, 27 and 96 are release
1.8's 7, 10, 27 and 96, and 6 is new (``doc/verification.rst``, Release
1.10). Release 1.10 is not signed off: its goals stay open on the two size
goals that release 1.6 set and release 1.10 carries over, and on both power
goals.
