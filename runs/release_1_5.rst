Release 1.5: far continuation
=============================

Release 1.5 is release 1.4 with one rule of the transmit side changed: a beat
that uses no continued copy hands on its highest-index candidate that reaches
byte 15, whether it is compared or not (doc/interface.rst, "continued copy").
Release 1.4 handed on only the four compared candidates, so periodic data of
23 bytes could miss the size target (`Period 23 with seed 11` and `Release
1.5: the far continuation` in doc/verification.rst). The rate, both
latencies, the receive side and the token format are unchanged.

``make GRADE=1600_lp_rx_cont`` builds release 1.5 in
``build/lzc_1600_lp_rx_cont``. Its sources are release 1.4's with
``grade/lzc_1600_lp_rx_cont.patch``, which holds the bench part (rule check,
three port tests) and the RTL part (``tx_candidate``). The layout is release
1.4's final database with the stage ``flow/far_continuation.tcl`` and the
settings of ``flow/grade_1600_lp_rx_cont.tcl``, then the routed repair and
final stages of every build. ``signoff/lzc_1600_lp_rx_cont.toml`` judges it
with every goal of release 1.4. The plan of the edit is the section
"Metal-only ECO (release 1.5)" of ``doc/plan.rst``.

The layout of release 1.5 is run E2, ``make GRADE=1600_lp_rx_cont finish`` at
eight threads on E1's database, with the stage as committed in ``5a414c8``
(final DEF md5 ``603d03d5``), which R20 rebuilt byte for byte from
``d83d9fb``. The sign-off figures below are from the whole sign-off run on E2
with the sources of ``1028830`` (``signoff run ... --record``, which wrote
its rows of ``runs/signoff.csv``), and R20 gave the same. Release 1.4's
figures are E1's and R19's (``runs/release_1_4.rst``).

Release run R20
---------------

R20 is ``make signoff`` on a clean checkout of ``d83d9fb`` with eight
threads. It took 154 minutes. It built releases 1.0 to 1.5 and rebuilt the
final DEFs of R15, R16, R17, L6, E1 and E2 byte for byte (md5 ``b25edaa0``,
``30bb756c``, ``54c6e67f``, ``06af490d``, ``fcdfbb01`` and ``603d03d5``).
Its checks:

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - own checks of releases 1.0 to 1.4 (feed points, layout figures, clock
       slew, scan shift, reset, hand-off, equivalence) and the hash rules
     - all passed, but ``handoff-1600`` (release 1.2's ``ring_in[0]``
       figures) and ``layout-checks-1600_lp`` (release 1.3's ``rx_fclk1``
       insertion), both listed
   * - own checks of release 1.5
     - all passed: layout figures 29 of 29, clock slew, scan shift of all 20
       chains, reset, hand-off 346 of 346, equivalence
   * - spare cells of releases 1.3 to 1.5 and their self-tests, the receive
       tree tables of releases 1.4 and 1.5, release 1.5's spare fit, its
       rule checks in Verilator, patch proof, checkpoint unit test and its
       self-test
     - passed
   * - ``signoff/lzc.toml``
     - **SIGNOFF PASS**, 29 passed
   * - ``signoff/lzc_eco1.toml``, ``lzc_1600.toml``, ``lzc_1600_lp.toml``,
       ``lzc_1600_lp_rx.toml``
     - **SIGNOFF OPEN**, 29 passed, ``goals`` open on release 1.1's three
       size rows
   * - ``signoff/lzc_1600_lp_rx_cont.toml``
     - **SIGNOFF OPEN**, 29 passed (``frozen``, ``mutants`` 30 of 30 and 20
       of 20, both power goals, ``record`` within 2% of E2's figures),
       ``goals`` open on the same three size rows
   * - ``signoff/lzc_1600_lp_rx_cont.toml --release``
     - **SIGNOFF FAIL** on the same three goals, 29 passed, listed

The make signoff summary, and lines of ``signoff/lzc_1600_lp_rx_cont.toml``'s
run in it::

    3 listed misses, see signoff/pending
    60 passed, 0 failed

    PASS  slack        36 of 36 items passed, 168 s
    PASS  frozen       6 of 6 items passed, 190 s
    PASS  mutants      2 of 2 items passed, 554 s
    PASS  drc          3 of 3 items passed, 556 s
    PASS  gatesim      24 of 24 items passed, 613 s
    PASS  power        6 of 6 items passed, 635 s
    PASS  ir           2 of 2 items passed, 694 s
    OPEN  goals        11 of 14 items passed, 0 s
    PASS  record       59 of 59 items passed, 0 s
    SIGNOFF OPEN lzc_1600_lp_rx_cont (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

``.ci/run`` on a clean clone of ``d83d9fb`` with an empty HOME passed 23 of
23 checks in 34 minutes.

The rule
--------

The RTL change is in the next state of the 12 continuation registers of
``tx_candidate``. Without a continuation in use, ``next_valid`` is now any
legal hit that reaches byte 15 (``reach``), and ``next_dist`` the distance of
the one with the highest index (``far_dist``), found from the found stage's
registered hits and their pairwise order. With a continuation in use the
choice is release 1.4's. The continuation is judged by its own compare in
the next beat, as before, so a hit that was not compared needs no check of
its own. On the way, the rule check showed that ``upper`` is a 4-bit sum
that wraps for a prefix at place 9 to 12 whose byte-0 source lies at offset
16 minus its place or more. Such a candidate is read from byte 0's word and
never reaches byte 15. The interface now states this read, and the fix is
left to the next base (doc/verification.rst).

The plan against the edit
-------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Edit (E2)
   * - gates of the logic difference
     - 202 cells in SLVT, or 400 in the spare cells' mix
     - the 202 cells, as ``far_*``
   * - spare cells used
     - none: 31 within 40 um of the registers, 400 needed, the die short of
       99 inverters, 60 NOR2, 31 NAND2 and 8 OAI22
     - none; all 315 stay tied, ``dont_touch`` and off the chains
   * - cells from sizing the gates
     - not planned
     - 114 buffers, named ``far_rebuffer*``
   * - cells in place given SLVT
     - as many as the continuation registers need
     - 233 of release 1.4 and 2 new ones
   * - continuation registers, setup at SS (layout tool)
     - 10 ps
     - +10.0 ps in the stage, +9.8 ps in the stage timing's SS session
   * - nets routed again by the stage
     - the changed ones
     - 540, 0 router violations

``make GRADE=1600_lp_rx_cont spare-fit`` prints the spare table of the plan.
From the stage's log::

    far_continuation: 202 cells in build/lzc_1600_lp_rx_cont/eco_gates/far_continuation.v
    far_continuation: before the edit, setup 8.0 ps, 952 ends under 30.0 ps
    far_continuation: 224 input port bits mapped, reset from net48438
    far_continuation: 316 cells added, 540 nets to route
    far_continuation: routed, continuation registers, setup -32.9 ps, hold 96.4 ps
    far_continuation: 235 cells changed flavour, continuation registers, setup 10.0 ps, hold 96.4 ps
    far_continuation: func_slow, setup 8.1 ps, hold 19.3 ps; continuation registers, setup 10.0 ps, hold 96.4 ps

Release 1.4's logic ahead of the continuation registers met with 10 to 21 ps
at SS, and the new output gate takes about 25 ps, so they missed by 33 ps
once routed. The flavour step walked the worst path into each end below its
goal and gave its cells the SLVT flavour of the same cell. The routed repair
stage then found every scene met and repaired nothing.

Frozen figures
--------------

``[frozen]`` starts from E1's final DEF and keeps ports, pins, pin order,
outline, placement and the clock trees. It passed 6 of 6 with no exception
listed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.4
   * - cells added
     - 316
     - 0
   * - cells removed
     - 0
     - 23
   * - cells resized
     - 233 (flavour only)
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 588
     - 30

Sign-off counts 588 nets rerouted: the 540 of the stage and nets whose
routes the router moved around them. ``logic`` and ``base_layers`` are not
kept, because the edit adds cells on the base layers.

Timing by mode and corner
-------------------------

Worst slack from sign-off's ``slack`` check, in ps. Only func SS setup
moved:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup 1.5
     - Setup 1.4
     - Hold 1.5
     - Hold 1.4
   * - func SS
     - +7.8
     - +8.7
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

The worst setup path is release 1.4's, ``ll_tx_retry`` into
``u_tx_lanes.phy_tx1_data[9]``. Its port budget counts from the register
nearest ``core_clk``'s mean arrival, and that pick moved again, to a
register 1.0 ps later::

    release 1.4   0.1941 ^ u_rx_copy.address_data[38]$_DFF_P_/CLK    0.0087   slack (MET)
    release 1.5   0.1951 ^ u_rx_egress.g_entry[1].held[74]$_DFF_P_/CLK 0.0078   slack (MET)

The stage timing, one corner in each session (``make GRADE=1600_lp_rx_cont
build/lzc_1600_lp_rx_cont/reports/eco_timing_SS.txt`` and TT and FF), at the
continuation registers, in both modes alike:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - +9.8
     - +96.4
   * - TT
     - +176.6
     - +67.5
   * - FF
     - +259.7
     - +51.0

These sessions gave the block the same worst figures as release 1.4's at SS
and FF (setup +8.1 ps against +8.0, hold +18.0 ps in shift mode at SS and
+7.1 ps at FF). The routed repair stage still loads both corners in one
session. It repaired nothing in either release, and it reads shift-mode
hold at SS as 18.6 ps where the single-corner session reads 18.0.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.5 (E2)
     - Release 1.4 (E1)
   * - setup and hold, both modes, SS, TT and FF
     - no negative slack
     - setup +7.8 ps, hold +6.5 ps
     - setup +8.7 ps, hold +6.5 ps
   * - power without the register files, SS, workload
     - 36.7 mW
     - 36.57 mW
     - 36.36 mW
   * - leakage at SS
     - 0.70 mW
     - 0.590 mW
     - 0.561 mW
   * - ``core_clk`` insertion and skew at SS
     - 380 ps, 60 ps
     - 202.9 ps, 16.1 ps
     - 202.9 ps, 16.2 ps
   * - TX skew at SS, groups 0 and 1, window
     - 40 ps, 0 ps or more
     - 23.2 ps, 21.4 ps, +20.8 ps
     - the same
   * - RX capture, worst of both groups at SS and FF
     - 0 ps or more
     - +129.6 ps (group 1, hold at SS)
     - the same
   * - ``rx_fclk0`` and ``rx_fclk1`` insertion at SS
     - 150 ps
     - 110.8 ps, 126.5 ps
     - the same
   * - clock pin slew, worst
     - 80 ps
     - 62.8 ps
     - 62.8 ps
   * - SLVT share
     - 28%
     - 7.5% of 52,513 cells
     - 6.7% of 52,197 cells
   * - static drop at SS, VDD and VSS
     - 3%
     - 1.86%, 2.68%
     - 1.85%, 2.68%
   * - router violations, layers
     - none, M1 to M7
     - none, M1 to M7
     - the same
   * - latency and rate
     - 17 and 12 cycles, 4 and 4
     - 15 and 11, 4 and 4
     - the same

The clock, lane group, capture and slew figures come from ``make
GRADE=1600_lp_rx_cont layout-checks`` and ``clock-slew`` (29 of 29 and 36 of
36 passed), the rest from sign-off.

Power
-----

.. list-table::
   :header-rows: 1

   * - Class, mW at SS on the workload
     - Release 1.5
     - Release 1.4
   * - sequential
     - 16.160
     - 16.145
   * - combinational
     - 12.705
     - 12.519
   * - clock
     - 7.703
     - 7.699
   * - leakage
     - 0.590
     - 0.561
   * - without the register files
     - 36.568
     - 36.364
   * - in all
     - 68.683
     - 68.478

The gates and their buffers add 0.19 mW of combinational power. The new
cells and the 235 cells in SLVT add 0.029 mW of leakage, which was not split
between them.

Sizes
-----

``sizes`` passes with every seed from 1 to 100 on release 1.5, with the
period-23 flits at 1.000 in each, where release 1.4 fails seeds 11, 20, 29,
35 and 43. No figure of ``sizes`` falls in any seed, and release 1.1's three
complement rows are unchanged. The table of seeds 1 to 20 and its method are
in doc/verification.rst. Sign-off's bench, which runs ``sizes`` with its own
seed, gave the same complement figures as release 1.4 (0.525, 0.167 and
0.6), the goals that stay open.

Hand-off views
--------------

``make GRADE=1600_lp_rx_cont handoff`` rebuilt the views of both modes,
``handoff-check`` passed all 346 of its comparisons, and ``handoff-compare``
against release 1.4's views::

    lzc.lef: size 184.248 BY 122.85, same; 600 pins, 0 added, 0 removed, 0 changed; obstructions same
    lzc.v: ports same
    lzc_func.sdc: 88 lines, same
    lzc_func_SS.lib: 904 arcs, 0 added, 0 removed, 0 with tables of another size, largest change of the others 0.1 (pl_tx_data[120] from core_clk, hold_rising)
    lzc_func_TT.lib: 904 arcs, 0 added, 0 removed, 0 with tables of another size, largest change of the others 0.16 (core_clk from , min_clock_tree_path)

Spare cells
-----------

``make GRADE=1600_lp_rx_cont check-spares`` passed 6 of 6 on the 315 spare
cells and their 30 tie cells, and its self-test failed both broken layouts.
No spare cell is used, so ``lzc_spares.tsv`` lists no new net.

Sign-off
--------

The whole sign-off run on E2 gave **SIGNOFF OPEN**: 28 checks passed, and
``goals`` is open only on release 1.1's three size rows, which
``signoff/pending`` lists. Its ``record`` check only wrote the figures; in
R20 it compared them and passed, so R20 counts 29. The mutant check caught all 30 and all 20, where
release 1.4 left mutants 3, 17 and 108 alive. Lines of its summary::

    PASS  equiv        6 of 6 items passed, 148 s
    PASS  bench        18 of 18 items passed, 163 s
    PASS  slack        36 of 36 items passed, 168 s
    PASS  frozen       6 of 6 items passed, 188 s
    PASS  mutants      2 of 2 items passed, 557 s
    PASS  drc          3 of 3 items passed, 560 s
    PASS  power        6 of 6 items passed, 605 s
    PASS  gatesim      24 of 24 items passed, 608 s
    PASS  ir           2 of 2 items passed, 670 s
    OPEN  goals        11 of 14 items passed, 0 s
    SIGNOFF OPEN lzc_1600_lp_rx_cont (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks on E2 passed: feed points, layout figures (29 of
29), clock slew (36 of 36), scan shift of all 20 chains, reset from X (2 of
2), equivalence against the synthesis of release 1.5's sources, spare cells
and their self-test, the receive tree tables, the checkpoint unit test and
its self-test, and the patch proof.

DRC windows
-----------

The DRC deck reads 50 of the die's 247 windows a run. The ECO changed 39
windows: 28 hold its new cells, and 11 more hold only cells that took SLVT
in place (the flavour changes the implant, not the footprint). The fill
moved in none but these. Sign-off's own draw read 9 of the 39. Six more
draws on E2 (``make GRADE=1600_lp_rx_cont drc-seed SEED=N`` for seeds
103, 81, 6, 51, 59 and 10, chosen from release 1.4's previews of each seed's
window draw) read the rest. Every draw passed, so the seven read 173
windows, all that the ECO changed among them, without a judged marker
(``make GRADE=1600_lp_rx_cont drc-coverage DRC_SEEDS="103 81 6 51 59 10"``,
records in ``runs/drc_windows_1_5/``). Of the 74 windows not read on
release 1.5, 60 were read on release 1.4 and hold no change, and the 14
under register file pairs were never read.

.. figure:: ../doc/images/lzc_1600_lp_rx_cont_edit.png
   :width: 400
   :alt: the ECO's cells and their wires

   The 316 cells of the ECO and the wires of every net at their pins, over the
   register files of the candidate table, run E2 (``make
   GRADE=1600_lp_rx_cont eco-picture``).

Not done
--------

- The RTL's read wrap for prefixes at place 9 to 12 is kept and listed; its
  fix changes logic ahead of 128 registers whose worst path has 9.8 ps.
- The routed repair stage still times both corners in one session.
- The new port tests rest on chance against two of the mutants
  (doc/verification.rst).
