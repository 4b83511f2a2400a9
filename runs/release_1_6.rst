Release 1.6: the flit-back candidate
====================================

Release 1.6 is the next base of the 1.6 GHz grade: release 1.5's function
laid out anew from its sources at 625 ps, in release 1.0's outline and pins,
with the findings of releases 1.4 and 1.5 built in. The transmitter drops a
hit that repeats a distance, compares the bytes 64 positions back in a
compare place that the table leaves free, and reads the word that holds a
prefix at place 9 to 12 (doc/interface.rst, Candidates). The rate, both
latencies, the copy distance bound, the receive side and the token format
are unchanged.

``make GRADE=1600_lp_rx_cont_flit`` builds release 1.6 in
``build/lzc_1600_lp_rx_cont_flit``. Its sources are release 1.5's with
``grade/lzc_1600_lp_rx_cont_flit.patch``, whose bench part was committed
first (``38b8428``) and its RTL part after (``24c6e60``). Its settings are
``flow/grade_1600_lp_rx_cont_flit.tcl`` over release 1.3's, and
``signoff/lzc_1600_lp_rx_cont_flit.toml`` judges it with release 1.5's goals.
The study behind it and the plan of its layout are the section "Next base
(release 1.6)" of ``doc/plan.rst``.

The layout of release 1.6 is run N3, ``make GRADE=1600_lp_rx_cont_flit
finish`` at eight threads (final DEF md5 ``d92461e3``). A clean checkout of
``24c6e60`` rebuilt it byte for byte, and the whole sign-off run with
``--record`` and the run under ``--release`` below were made on that
rebuild. Release 1.5's figures are E2's and R20's (``runs/release_1_5.rst``).

The organisation against release 1.5
------------------------------------

From ``make candidate-trials`` at ``sizes`` seeds 1 to 20 (minimum and
mean, ``runs/candidate_trials/``) and ``make candidate-cost``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5, read fixed
     - Release 1.6
   * - repeats of ``b`` and ``~b`` flits in one link beat
     - 0.300, 0.539
     - 0.900, 0.951
   * - the same from 65 to 80 bytes back
     - 0.104, 0.173
     - 0.229, 0.283
   * - worst period compressed
     - 0.200, 0.645
     - 0.500, 0.705
   * - history copies read a beat
     - 2.43
     - 2.73
   * - candidate stage alone, cells and registers, SS, RVT
     - 4,021 and 749 (release 1.5's RTL)
     - 4,937 and 777 (release 1.6's RTL)

The first row meets its goal at every seed from 1 to 20, and at sign-off's
seed (0.975). Over seeds 1 to 100 its lowest is 0.825, so some seeds fall
under the goal. The other two stay open for the cause that the prefix count
gives.

The plan against the layout
---------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Layout (N3)
   * - outline, pins, bumps, macro places
     - release 1.0's
     - the same; ``frozen`` 4 of 4, 0 changes
   * - receive trees at SS
     - at most 150 ps by construction, aim 140 ps
     - 130.2 and 131.6 ps, gates at level 1 in both groups
   * - spare cells
     - 54 clusters, 24 on the candidate stage, the mix of every change so far
     - 1,053 spares and 54 ties, all tied, ``dont_touch``, off the chains
   * - routed repair
     - one corner a session
     - four sessions (slow, fast, slow, fast); the routes met every scene, so
       none repaired, and the first recovered thresholds at SS
   * - repair on global routes
     - aim 10 ps of setup
     - -2.0 ps after repair, +21.1 ps routed
   * - threshold recovery on the routed layout
     - down to 8 ps of setup in the flow's timing
     - +21.1 to +8.1 ps, SLVT 21.8% to 6.0%, leakage at SS in the flow
       1.167 to 0.576 mW
   * - candidate stage at placement, SS
     - timed before the rest of the flow
     - +4 stage -2.3 ps, +5 stage -0.4 ps, continuation +15.0 ps (release
       1.3: +4.4, +4.5, +2.8 ps), whole design -8.8 ps (-8.6 ps)

Two runs came before N3. N1 ended the routes at +1.4 ps with the repair's
own aim, and sign-off read +0.8 ps (``--only slack,electrical``). N2 aimed the
repair at 10 ps: sign-off read +4.1 ps, but 37.32 mW without the register
files and 0.730 mW of leakage, over both goals. ``make power-units`` on N2
against a power run of release 1.5 showed the candidate stage 1.08 mW
higher (0.55 mW in logic, 0.42 mW in flops), the rest of the change within
0.3 mW a unit either way. N3 registers only the 28 pairs of banks that the
drop reads, where N2 registered all 56, and prices power at 3% of area for
1% of power, against 2%.

Slack by mode and corner
------------------------

Worst slack from sign-off's ``slack`` check, in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup 1.6
     - Setup 1.5
     - Hold 1.6
     - Hold 1.5
   * - func SS
     - +2.3
     - +7.8
     - +14.2
     - +19.2
   * - func TT
     - +43.4
     - +43.4
     - +16.6
     - +11.3
   * - func FF
     - +48.2
     - +47.7
     - +9.0
     - +7.0
   * - shift SS
     - +124.6
     - +109.4
     - +25.4
     - +17.3
   * - shift TT
     - +285.7
     - +272.8
     - +16.6
     - +8.5
   * - shift FF
     - +370.0
     - +354.9
     - +9.0
     - +6.5

The flow's timing read +8.1 ps at SS after the recovery, so sign-off reads
the worst path 5.8 ps lower (release 1.3: about 2 ps). The routed repair's
sessions read:

.. list-table::
   :header-rows: 1

   * - Session
     - Corner
     - Setup func, shift
     - Hold func, shift
   * - 1, repair and recovery
     - SS
     - +8.1, +121.1
     - +9.9, +25.6
   * - 2, repair
     - FF
     - +44.8, +365.2
     - +9.3, +7.8
   * - 3 and 4, check
     - SS, FF
     - the same
     - the same

Power by class
--------------

.. list-table::
   :header-rows: 1

   * - Class, mW at SS on the workload
     - Release 1.6
     - Release 1.5
   * - sequential
     - 16.147
     - 16.160
   * - combinational
     - 12.756
     - 12.705
   * - clock
     - 7.113
     - 7.703
   * - leakage
     - 0.560
     - 0.590
   * - without the register files (goal 36.7)
     - 36.016
     - 36.568
   * - in all
     - 68.198
     - 68.683

The register files draw 32.18 mW, 0.06 mW more than in release 1.5, from the
history reads of the flit-back candidate.

Clock trees and lane groups
---------------------------

From ``make GRADE=1600_lp_rx_cont_flit layout-checks`` (29 of 29 passed),
``clock-slew`` (36 of 36) and ``rx-trees``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.6
     - Release 1.5
   * - ``core_clk`` insertion and skew at SS
     - 380 ps, 60 ps
     - 209.2 ps, 30.5 ps
     - 202.9 ps, 16.1 ps
   * - ``core_clk`` insertion and skew at FF
     - 380 ps, 60 ps
     - 132.8 ps, 21.3 ps
     - skew 14.8 ps
   * - ``rx_fclk0`` at SS and FF
     - 150 ps
     - 130.2 ps (107.2 earliest), 80.4 ps
     - 110.8 ps, 72.2 ps
   * - ``rx_fclk1`` at SS and FF
     - 150 ps
     - 131.6 ps (109.9 earliest), 80.5 ps
     - 126.5 ps, 79.8 ps
   * - TX skew at SS, groups 0 and 1
     - 40 ps
     - 22.4 ps, 26.4 ps
     - 23.2 ps, 21.4 ps
   * - TX window, worst of both groups
     - 0 ps or more
     - +9.9 ps (group 1, hold at SS)
     - +20.8 ps
   * - RX capture, worst of both groups at SS and FF
     - 0 ps or more
     - +124.8 ps (group 1, setup at SS)
     - +129.6 ps
   * - clock pin slew, worst
     - 80 ps
     - 61.2 ps (``core_clk`` leaf)
     - 62.8 ps
   * - SLVT share
     - 28%
     - 6.0% of 54,840 cells
     - 7.5% of 52,513 cells
   * - static drop at SS, VDD and VSS
     - 3%
     - 2.13%, 2.39%
     - 1.86%, 2.68%
   * - signals, router violations
     - M1 to M7, none
     - M2 to M7, none
     - the same
   * - latency and rate
     - 17 and 12 cycles, 4 and 4
     - 15 and 11, 4 and 4
     - the same

Each receive tree has its eight entry gates on the root buffer's net at 44
to 47 ps from the pin at SS, two buffer levels under each gate (62 to 69 ps
to the registers), and its capture registers three to four levels down
(109.6 to 131.6 ps). Group 0's latest register is 19 ps later than in
release 1.5, group 1's 5 ps later; both are under the aim of 140 ps.

Spare fit
---------

``make GRADE=1600_lp_rx_cont_flit spare-fit`` maps release 1.5's gates
(``eco/far_continuation.sv``) to release 1.6's mix and lays their worst path
on the spares nearest the registers that they join (538 registers, centre
at 145.8, 63.5 um)::

    cell                   needed  <= 20 um  <= 40 um  <= 60 um       die
    INVx1_ASAP7_75t_R          92        35        75       165       270
    NAND2x1_ASAP7_75t_R        36        14        30        66       108
    NAND3x1_ASAP7_75t_R        24         7        16        33        54
    NOR2x1_ASAP7_75t_R         18         7        15        33        54
    OA222x2_ASAP7_75t_R        38        14        32        68       108
    OAI22x1_ASAP7_75t_R        13         7        16        34        54
    all                       251       138       304       653      1053
    spare_fit: 12 cells, 406.5 ps from the registers' outputs to the inputs, -171.5 ps of slack in synthesis, 28.2 um of wire through the placed spares and back
    spare_fit: the layout leaves 2.4 ps of setup slack ahead of candidate: continuation; the gates' path takes 406.5 ps before any wire, so a change of this size does not fit at 625 ps

The wide cells shrink the change from 400 cells to 251, and the die now
holds every kind in the count. Within 60 um it holds them all; within 40 um
it is short of inverters, NAND2, NAND3, NOR2 and OA222. The time is what fails.
The path from the registers' outputs takes 12 RVT cells and 365 ps in
synthesis (406.5 ps with the input's own 41 ps), without any wire, and the
registers that it ends on have 2.4 ps of slack, so a change of release 1.5's
size cannot be carried by spares at 625 ps. ``check-spares`` passed 6 of 6
and its self-test caught both broken layouts.

Sizes
-----

``make GRADE=1600_lp_rx_cont_flit sizes-seeds`` (seeds 1 to 20, with the
rule check) against release 1.5's table, by ``scripts/sizes_table.py
--compare`` (``runs/sizes_seeds/compare_1_5_1_6.tsv``): no seed fails, no
figure falls below its interface target, and the three complement rows rise
in 20, 20 and 8 seeds. One figure falls in some seeds:
``size_shifted_repeat_one_beat_share`` (random data repeated from 65 to 80
bytes back) is lower in seeds 3, 5, 6, 9, 12, 17 and 19 and higher in 7,
with the mean unchanged at 0.977 and the lowest 0.938 against 0.922. The
cause was reasoned and not traced: two hits at one distance from different
places read different windows of the source, and the drop keeps the lower
one, whose read may not reach byte 15, so the first beat's copy can be
shorter by a few bytes. ``sizes`` passed all 100 seeds from 1 to 100 with
the rule check.

Hand-off views
--------------

``make GRADE=1600_lp_rx_cont_flit handoff-check`` passed all 346 of its
comparisons. ``handoff-compare`` against release 1.5's views::

    lzc.lef: size 184.248 BY 122.85, same; 600 pins, 0 added, 0 removed, 0 changed; obstructions same
    lzc.v: ports same
    lzc_crossings.sdc: 12 lines, same
    lzc_func.sdc: 88 lines, 8 lines differ
    lzc_func_SS.lib: 904 arcs, 0 added, 0 removed, 87 with tables of another size, largest change of the others 83.52 (pl_tx_data[31] from core_clk, setup_rising)
    lzc_func_TT.lib: 904 arcs, 0 added, 0 removed, 213 with tables of another size, largest change of the others 57.93 (ring_out[7] from ring_clk, rising_edge)
    lzc_func_FF.lib: 904 arcs, 0 added, 0 removed, 291 with tables of another size, largest change of the others 37.3 (ring_in[3] from ring_clk, setup_rising)

The constraint lines that differ are the reference pins of the port budgets.

Sign-off
--------

The whole sign-off run with ``--record`` on the clean checkout's rebuild of
N3 gave **SIGNOFF OPEN**: 27 checks passed, and ``goals`` is open only on
release 1.1's two size rows that ``signoff/pending`` lists. Its ``record``
check wrote the 60 figures to ``runs/signoff.csv``, and its ``lock`` check
found no locked copy beside that checkout and compared nothing; in the
project's own tree ``signoff lock`` passes. Lines of its summary::

    PASS  slack        36 of 36 items passed, 223 s
    PASS  frozen       4 of 4 items passed, 213 s
    PASS  bench        18 of 18 items passed, 2299 s
    PASS  drc          3 of 3 items passed, 2314 s
    PASS  gatesim      24 of 24 items passed, 2358 s
    PASS  mutants      2 of 2 items passed, 3510 s
    PASS  power        6 of 6 items passed, 3590 s
    PASS  ir           2 of 2 items passed, 3652 s
    OPEN  goals        10 of 12 items passed, 0 s
    SIGNOFF OPEN lzc_1600_lp_rx_cont_flit (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

The mutant check caught 28 of 30 over all modules and 20 of 20 in control
logic, against 26 and 14 needed. Its two survivors are new to this draw, and
no test for them was written yet:

- 8, ``reach[c] & found_earlier[b][c]`` held at 0 in ``tx_candidate``'s
  choice of the highest-index reaching hit, so a beat with two or more such
  hits and no continuation in use hands on the OR of their distances. It
  needs a beat after a position jump with two reaching hits at different
  distances whose next beat only the higher one's continuation covers.
- 11, bit 0 of one byte of one shift of one copy's source held at 0 in
  ``tx_verify``'s compare, which only a near miss in that bit, copy, shift
  and byte shows, as for mutant 10 of an earlier draw.

The project's own checks on the release layout, run one by one in the
clean checkout and in the working tree on the same DEF: feed points, layout
figures 29 of 29, clock slew 36 of 36, scan shift of all 20 chains, reset
from X 2 of 2, hand-off 346 of 346, equivalence against the synthesis of
release 1.6's sources (exit 0 in 17 s), spare cells 6 of 6 and their
self-test, the receive tree tables, the spare fit, the patch proof, the
checkpoint unit test and its self-test, and the 12 bench runs with the rule
checks in Verilator (12 of 12).

The run under ``--release`` on the same rebuild gave **SIGNOFF FAIL** on
the same two goals alone, which ``signoff/pending`` lists
(``release-1600_lp_rx_cont_flit``), with 28 checks passed and the same two
mutant survivors::

    PASS  slack        36 of 36 items passed, 206 s
    PASS  mutants      2 of 2 items passed, 2500 s
    PASS  power        6 of 6 items passed, 3835 s
    FAIL  goals        10 of 12 items passed, 0 s
    PASS  record       62 of 62 items passed, 0 s
    SIGNOFF FAIL lzc_1600_lp_rx_cont_flit (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults

``.ci/run`` on a clean clone of ``7a1409d`` with an empty HOME passed 22 of
22 checks in 47 minutes and rebuilt N3's final DEF byte for byte. The flow
of release 1.6 took 20 minutes of it and the bench's Verilator build 44
minutes beside the flows, on a machine shared with the run under
``--release``, DRC draws and bench runs, so an idle machine should take
less; that was not measured.

DRC windows
-----------

Sign-off's ``drc`` check reads 50 of the die's 247 windows a run, drawn by
the seed and the layout. ``make GRADE=1600_lp_rx_cont_flit drc-plan``
previewed seeds 6 to 20 (``runs/drc_windows_1_6/previews.tsv``) and was then
stopped to free the machine. Nine of those seeds were run whole with ``make
GRADE=1600_lp_rx_cont_flit drc-seed SEED=N``, in the order of the windows
that each adds, and ``drc-coverage`` merges them with sign-off's own draw
(``runs/drc_windows_1_6/``)::

    drc_coverage: 194 of 247 windows read in 10 draws, wrote build/lzc_1600_lp_rx_cont_flit/reports/drc_coverage.tsv

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows read after it
     - Markers judged
     - Markers in the windows' reports
   * - sign-off's own
     - 50
     - 0
     - 42,769
   * - seeds 20, 12, 7, 8, 9
     - 166
     - 0 in each
     - 40,802 to 45,333
   * - seeds 10, 15, 16, 13
     - 194
     - 0 in each
     - 42,034 to 43,733

Every draw passed ``drc`` with no judged marker. The markers that the check
leaves unjudged, in rules that stock blocks break too, were not read one by
one. 53 windows were not read. 14 of them are the windows under register file
pairs that none of release 1.4's 110 previews drew; the others need
more draws, which were not run for lack of time.

Not run or not met
------------------

- ``make signoff`` on release 1.6's commit was not run; a clean checkout of
  ``24c6e60`` rebuilt the final DEFs of R15, R16, R17, L6, E1 and E2 byte
  for byte, and N3's.
- Mutants 8 and 11 of sign-off's draw survive, with no test written yet.
- 53 of the 247 DRC windows unread (above).
- Two size goals of release 1.1 stay open and listed.
- Sign-off's setup slack is +2.3 ps at SS.
