Release 1.4: receive tree repair
================================

Release 1.4 is release 1.3 with the receive clock tree of lane group 1
(``rx_fclk1``) rebuilt by an ECO on release 1.3's routed database. Its
function, power, spare cells, outline and pins are release 1.3's. ``make
GRADE=1600_lp_rx`` builds release 1.3 if it is missing, runs the stage
``flow/rx_tree.tcl`` with the settings of ``flow/grade_1600_lp_rx.tcl`` on
``build/lzc_1600_lp/9_final.odb``, and then the routed repair and final
stages of every build, in ``build/lzc_1600_lp_rx``. ``signoff/lzc_1600_lp_rx.toml``
judges it, with every goal of release 1.3 and a ``[frozen]`` section that
starts from release 1.3's final layout. The plan of the repair is the section
"Receive tree repair (release 1.4)" of ``doc/plan.rst``.

The layout of release 1.4 is run E1, ``make GRADE=1600_lp_rx finish`` at
commit ``bb7abad`` on L6's database (final DEF md5 ``fcdfbb01``). Every
figure below is E1's unless it names another run. Release 1.3's figures are
L6's (``runs/release_1_3.rst``).

Release run R19
---------------

R19 is ``make signoff`` on a clean checkout of ``0cc5c14`` with eight
threads. It took 127 minutes beside the DRC draws below. It built releases
1.0 to 1.4 and rebuilt the final DEFs of R15, R16, R17, L6 and E1 byte for
byte (md5 ``b25edaa0``, ``30bb756c``, ``54c6e67f``, ``06af490d`` and
``fcdfbb01``). Its checks:

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - own checks of releases 1.0 to 1.3 (feed points, layout figures, clock
       slew, scan shift, reset, hand-off, equivalence) and the hash rules
     - all passed, but ``handoff-1600`` (release 1.2's ``ring_in[0]``
       figures) and ``layout-checks-1600_lp`` (release 1.3's ``rx_fclk1``
       insertion), both listed; ``handoff-1600_lp`` now passes
   * - own checks of release 1.4
     - all passed: layout figures 29 of 29, clock slew, scan shift of all 20
       chains, reset, hand-off 346 of 346, equivalence
   * - spare cells of releases 1.3 and 1.4 and their self-tests, release
       1.4's receive tree tables, patch proof, checkpoint unit test and its
       self-test
     - passed
   * - ``signoff/lzc.toml``
     - **SIGNOFF PASS**, 29 passed
   * - ``signoff/lzc_eco1.toml``, ``lzc_1600.toml``, ``lzc_1600_lp.toml``
     - **SIGNOFF OPEN**, 29 passed, ``goals`` open on release 1.1's three
       size rows
   * - ``signoff/lzc_1600_lp_rx.toml``
     - **SIGNOFF OPEN**, 29 passed (``frozen``, both power goals, ``record``
       within 2% of E1's figures), ``goals`` open on the same three size
       rows
   * - ``signoff/lzc_1600_lp_rx.toml --release``
     - **SIGNOFF FAIL** on the same three goals, 29 passed, listed

The make signoff summary, and lines of ``signoff/lzc_1600_lp_rx.toml``'s run
in it::

    3 listed misses, see signoff/pending
    47 passed, 0 failed

    PASS  slack        36 of 36 items passed, 185 s
    PASS  frozen       7 of 7 items passed, 217 s
            note: placement: frozen.except allows 23 changes
    PASS  clocks       28 of 28 items passed, 525 s
    PASS  power        6 of 6 items passed, 577 s
    PASS  drc          3 of 3 items passed, 589 s
    PASS  ir           2 of 2 items passed, 646 s
    OPEN  goals        9 of 12 items passed, 0 s
    PASS  record       56 of 56 items passed, 0 s
    SIGNOFF OPEN lzc_1600_lp_rx (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

The cause
---------

``runs/rx_trees.rst`` lists both receive trees of releases 1.2, 1.3 and 1.4
level by level at SS and FF. Its summary for release 1.3 and 1.2 at SS:

.. list-table::
   :header-rows: 1

   * - Tree
     - Levels to the gates
     - Gate input
     - Gate to register
     - Capture levels
     - Capture registers
     - Insertion
   * - ``rx_fclk0``, 1.3
     - 1
     - 45.3 to 48.5 ps
     - 60.3 to 63.4 ps
     - 3
     - 105.4 to 107.6 ps
     - 110.8 ps
   * - ``rx_fclk1``, 1.3
     - 3
     - 76.2 to 89.7 ps
     - 59.3 to 75.6 ps
     - 5
     - 148.8 to 150.4 ps
     - 152.1 ps
   * - ``rx_fclk0``, 1.2
     - 3
     - 74.0 to 75.4 ps
     - 56.1 to 59.6 ps
     - 5
     - 129.6 to 132.3 ps
     - 134.3 ps
   * - ``rx_fclk1``, 1.2
     - 2
     - 64.5 to 69.3 ps
     - 58.4 to 64.8 ps
     - 4
     - 123.3 to 128.5 ps
     - 130.0 ps

The gate to register delay is the same in every tree, 56 to 65 ps for the
gates with two buffer levels under them. What differs is the gates' input,
set by how many levels the tree builder puts above them, and the capture
registers follow it within 4 ps. The tree builder (``clock_tree_synthesis``
in ``flow/cts.tcl``, clusters of 24 sinks, skew bounded at 40 ps) builds the
top tree of each receive clock with the eight FIFO entry gates as sinks,
beside the 66 capture registers and 19 pointer, synchronizer and reset
registers. It builds a subtree under each gate to the gate's 66 registers,
and then balances the top tree's sinks against the subtrees by delaying
every other branch to the latest. How many levels the top tree takes, and so
at which level the gates hang, follows from where placement put its sinks.

In L6 the pointer and synchronizer registers of group 1 lie about 55 um north
of the pin, at the FIFO's read side, and the capture registers along the
south edge. The top tree of ``rx_fclk1`` took five levels for that spread.
Six gates hung behind a single-load ``BUFx4`` leaf and two behind a
``BUFx6f`` or ``BUFx12f`` leaf, three levels down, and the capture branch was
padded with ``BUFx4`` levels of about 28 ps each to meet them. The gates of
group 0 hang on the root buffer's net, so its tree is 41 ps shorter with the
same logic. In release 1.2 the levels were the other way round (three above
the gates of group 0, two above those of group 1), hence 134.3 and 130.0 ps.
A new draw of placement moves the gates a level or two, which is 20 to 30 ps,
and neither the tree builder's skew bound nor its clustering limits it. The
setting that decides it is the balancing between the top tree and the gates'
subtrees, which pads the capture branch to whatever depth the gates got.

The ECO
-------

The stage reads L6's final database, takes the fill out and opens an
incremental route:

- The eight FIFO entry gates of group 1 move from their leaf nets to the net
  of the root buffer ``clkbuf_0_rx_fclk1``, as in group 0. The 12 buffers
  that then drive nothing are removed: the eight single-load leaves ahead of
  the gates and four buffers above them.
- The 11 buffers that the settings list are taken out, and their loads move
  to the net that drove them: ``clkbuf_4_0_0`` and the three ``clkbuf_5_*``
  of the capture branch, ``clkbuf_4_1_0`` and ``clkbuf_5_3__f`` of the
  pointer branch, and the middle level of the two gate subtrees that had
  three (``clkbuf_2_*__f__13275_`` and ``clkbuf_2_*__f__13276_``).
- The changed nets lose their wires and are routed again: 5 nets, in under a second
  each of global and detailed routing, with 2 router violations after the
  first pass and none at the end.

The stage stops if any scene has negative slack or a receive tree's latest
register at SS is over 140 ps. The routed repair stage then found every
scene met and repaired nothing. From ``reports/rx_tree_summary.txt``::

    gates_moved 8
    buffers_removed 23
    nets_rerouted 5
    rx_tree: before rx_fclk1 func_slow, registers 148.2 to 152.1 ps
    rx_tree: after rx_fclk1 func_slow, registers 116.4 to 126.5 ps
    rx_tree: after rx_fclk1 func_fast, registers 71.9 to 79.8 ps

Sign-off's ``frozen`` check counts 30 nets rerouted, the 5 above and the
nets whose routes the router touched around them. It passes 7 of 7 with
``logic`` and ``placement`` kept, the 23 removed buffers under
``frozen.except``: 0 cells added, 0 moved, 0 resized, 23 removed.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.4 (E1)
     - Release 1.3 (L6)
   * - ``rx_fclk1`` insertion at SS, FF
     - 150 ps, aim 140 ps
     - 126.5 ps, 79.8 ps
     - 152.1 ps, 96.7 ps
   * - ``rx_fclk0`` insertion at SS, FF
     - 150 ps
     - 110.8 ps, 72.2 ps
     - the same
   * - receive tree skew at SS, groups 0 and 1
     - none
     - 5.4 ps, 10.1 ps
     - 5.4 ps, 3.9 ps
   * - RX capture of group 1 at SS, setup and hold
     - 0 ps or more
     - +148.0 ps, +129.6 ps
     - +176.7 ps, +105.0 ps
   * - RX capture of group 1 at FF, setup and hold
     - 0 ps or more
     - +176.0 ps, +146.5 ps
     - +193.9 ps, +130.9 ps
   * - RX capture of group 0, worst
     - 0 ps or more
     - +130.3 ps (hold at SS)
     - the same
   * - capture registers to FIFO entries, group 1, hold at FF
     - 0 ps or more
     - +12.4 ps
     - +12.1 ps
   * - setup and hold, both modes, SS and FF
     - no negative slack
     - setup +8.7 ps, hold +6.5 ps
     - setup +7.4 ps, hold +6.5 ps
   * - power without the register files, SS, workload
     - 36.7 mW
     - 36.36 mW
     - 36.49 mW
   * - leakage at SS
     - 0.70 mW
     - 0.561 mW
     - 0.566 mW
   * - ``core_clk`` insertion and skew at SS
     - 380 ps, 60 ps
     - 202.9 ps, 16.2 ps
     - the same
   * - TX skew at SS, groups 0 and 1, window
     - 40 ps, 0 ps or more
     - 23.2 ps, 21.4 ps, +20.8 ps
     - the same
   * - clock pin slew, worst, and on ``rx_fclk1``
     - 80 ps
     - 62.8 ps, 55.9 ps (a gate's clock pin)
     - 62.8 ps, 32.9 ps
   * - SLVT share
     - 28%
     - 6.7% of 52,197 cells
     - 6.7% of 52,220 cells
   * - static drop at SS, VDD and VSS
     - 3%
     - 1.85%, 2.68%
     - the same
   * - router violations, layers
     - none, M1 to M7
     - none, M1 to M7
     - the same
   * - latency and rate
     - 17 and 12 cycles, 4 and 4
     - 15 and 11, 4 and 4
     - the same

The insertion, capture and slew figures come from ``make GRADE=1600_lp_rx
layout-checks`` and ``clock-slew`` (29 of 29 and 36 of 36 passed), the hold
between the capture registers and the FIFO entries from the trial of the
plan, which made the same edits on the same database and gave the same
register arrivals, and the rest from sign-off. The capture registers of group 1 now
reach 120.7 to 124.8 ps, about 28 ps earlier, which moves that much of the
capture slack from setup to hold. ``rx_fclk1``'s worst clock pin slew is now
at a gate on the root net, 55.9 ps against 32.9 ps before.

Timing by mode and corner
-------------------------

Worst slack from sign-off's ``slack`` check, in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup 1.4
     - Setup 1.3
     - Hold 1.4
     - Hold 1.3
   * - func SS
     - +8.7
     - +7.4
     - +19.2
     - +19.2
   * - func TT
     - +43.4
     - +43.4
     - +11.3
     - +11.3
   * - func FF
     - +47.7
     - +47.7
     - +7.0
     - +7.0
   * - shift SS
     - +109.4
     - +109.4
     - +17.3
     - +17.3
   * - shift TT
     - +272.8
     - +272.8
     - +8.5
     - +8.5
   * - shift FF
     - +354.9
     - +354.9
     - +6.5
     - +6.5

The worst setup path at SS is the same in both, ``ll_tx_retry`` into
``u_tx_lanes.phy_tx1_data[9]``. Its port budget counts from the register
that the constraints pick nearest ``core_clk``'s mean arrival, and that pick
moved to another register 1.2 ps earlier as the mean moved by less than
0.01 ps::

    release 1.3   0.1953 ^ u_rx_merge.lk_data[51]$_DFF_P_/CLK    0.0074   slack (MET)
    release 1.4   0.1941 ^ u_rx_copy.address_data[38]$_DFF_P_/CLK 0.0087   slack (MET)

Power
-----

.. list-table::
   :header-rows: 1

   * - Class, mW at SS on the workload
     - Release 1.4
     - Release 1.3
   * - sequential
     - 16.145
     - 16.145
   * - combinational
     - 12.519
     - 12.519
   * - clock
     - 7.699
     - 7.822
   * - leakage
     - 0.561
     - 0.566
   * - without the register files
     - 36.364
     - 36.486
   * - in all
     - 68.478
     - 68.600

The 23 buffers took 0.12 mW of clock power and 5 uW of leakage.

Hand-off views
--------------

``make GRADE=1600_lp_rx handoff`` rebuilt the views of both modes, and
``handoff-check`` passed all 346 of its comparisons, the FF setup figure
among them (``runs/handoff_corners.rst``). ``make GRADE=1600_lp_rx
handoff-compare`` against release 1.3's views::

    lzc.lef: size 184.248 BY 122.85, same; 600 pins, 0 added, 0 removed, 0 changed; obstructions same
    lzc.v: ports same
    lzc_crossings.sdc: 12 lines, same
    lzc_func.sdc: 88 lines, 2 lines differ
    lzc_shift.sdc: 66 lines, 2 lines differ
    lzc_func_SS.lib: 904 arcs, 0 added, 0 removed, 0 with tables of another size, largest change of the others 35.62 (rx_fclk1 from , min_clock_tree_path)
    lzc_func_FF.lib: 904 arcs, 0 added, 0 removed, 1 with tables of another size, largest change of the others 21.02 (rx_fclk1 from , min_clock_tree_path)

The two lines of each constraint file are the ``-reference_pin`` of
``rx_fclk1``, which moved from ``u_rx_capture1.cap_data[21]`` to
``u_rx_fifo1.g_entry[3].stored[52]``. In ``lzc_func_SS.lib`` 161 arcs
changed: 141 on ``rx_fclk1`` and the ``phy_rx1_*`` inputs, whose setup limits
rose by up to 32 ps and hold limits fell by about as much, and 20 others by
0.04 ps or less.

Spare cells
-----------

``make GRADE=1600_lp_rx check-spares`` passed 6 of 6 on the 315 spare cells
and their 30 tie cells, which the ECO did not touch.

DRC windows
-----------

Sign-off's ``drc`` check reads 50 of the die's 247 windows a run, drawn by
the seed. The windows are the die cut 19 by 13 (9.70 x 9.45 um), and
``scripts/drc_windows.py`` names each window that a run read by its column
and row. All draws below ran on E1's final GDS.

Five random draws of release 1.3 had read 131 windows, so the draws were
planned first. ``make GRADE=1600_lp_rx drc-plan`` previewed seeds 6 to 115:
each preview starts the check, stops it once every window is cut from the
layout (about 60 s), and lists the windows without markers
(``runs/drc_windows_1_4/previews.tsv``). The 111 draws with sign-off's own
reach 233 windows. The other 14 were drawn by none of them. They lie under
the register file pairs, which are black boxes without layout, and the draw
passes them by:

========= ==================================================
Column    Rows, and the register files over them
========= ==================================================
4         5 to 7, ``u_rx_history`` banks 2 and 3
8         3 to 5, ``u_tx_history`` copy 0; 8 to 10, ``u_cand_table`` banks 0 and 1
11        4 and 5, ``u_tx_history`` copy 1; 8 to 10, ``u_cand_table`` banks 2 and 3
========= ==================================================

Windows of the same columns that reach past a macro's edge, such as column
11 row 3 and column 8 row 6, were drawn 4 and 7 times in 111. 27 seeds that add windows to sign-off's own draw
were then run whole with ``make GRADE=1600_lp_rx drc-seed SEED=N``, two or
three at a time beside R19 (about 15 minutes each with two threads). Their
order came from a first preview of the same seeds by a copy of the script
that was not kept, which gave the same windows for all 110 seeds. ``make
GRADE=1600_lp_rx drc-coverage DRC_SEEDS=...`` merges them
(``runs/drc_windows_1_4/coverage.tsv``)::

    drc_coverage: 233 of 247 windows read in 28 draws, wrote build/lzc_1600_lp_rx/reports/drc_coverage.tsv
    drc_coverage: not read: 8,3 8,4 11,4 4,5 8,5 11,5 4,6 4,7 8,8 11,8 8,9 11,9 8,10 11,10

.. list-table::
   :header-rows: 1

   * - Seed
     - New windows
     - Windows read
     - Markers judged
     - Markers in rules that stock blocks break
     - Markers in the windows' reports
   * - sign-off's own
     - 50
     - 50
     - 0
     - 35,650
     - 44,504
   * - 33, 9, 59, 44, 7
     - 41, 30, 24, 19, 12
     - 176
     - 0 in each
     - 32,646 to 36,431
     - 40,812 to 45,208
   * - 83, 111, 81, 16, 38, 74, 68
     - 10, 8, 6, 4, 4, 3, 3
     - 214
     - 0 in each
     - 34,303 to 36,787
     - 43,411 to 46,505
   * - 15, 50, 89, 77
     - 2 each
     - 222
     - 0 in each
     - 32,986 to 35,889
     - 41,427 to 45,083
   * - 12, 14, 27, 40, 54, 55, 60, 94, 107, 73, 75
     - 1 each
     - 233
     - 0 in each
     - 33,168 to 36,428
     - 42,055 to 45,423

Every draw passed ``drc`` with no judged marker. The markers that the check
leaves unjudged, in the 15 rules that stock blocks break too, were not read
one by one. The window tables of each draw are in ``runs/drc_windows_1_4/``.
``make GRADE=1600_lp_rx drc-coverage-selftest`` fails the merge on
sign-off's own draw alone::

    drc_coverage: 50 of 247 windows read in 1 draws, wrote build/lzc_1600_lp_rx/reports/drc_coverage_own.tsv
    drc-coverage-selftest: passed, one draw leaves 197 windows unread

The 14 windows under the register files were not checked.

Not run or not met
------------------

- Group 0's tree is left as it was, at 110.8 ps.
- 14 DRC windows under the register files were never drawn and were not
  checked (above).
- ``make ci`` on a clean clone of ``e97c9c8`` with an empty home passed 22
  of 22 checks in 32 minutes, beside one DRC draw. It builds release 1.3 to
  GDS and release 1.4 on it, and leaves release 1.3's own checks, the
  hand-off views and the whole sign-off to ``make signoff``.
- The size goals of release 1.1 stay open, as in every release since 1.1.
