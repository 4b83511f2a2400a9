Release 1.3: power recovery of the 1.6 GHz grade
================================================

Release 1.3 is release 1.2, the 1.6 GHz grade of release 1.1, built again
for power, with the same function, period, outline and pins and with 315
spare cells. ``make GRADE=1600_lp`` builds it in ``build/lzc_1600_lp`` from
release 1.1's sources and ``grade/lzc_1600_lp.patch``, with the settings of
``flow/grade_1600.tcl`` and then ``flow/grade_1600_lp.tcl``, and
``signoff/lzc_1600_lp.toml`` judges it. The plan is the section "Power
recovery of the 1.6 GHz grade" of ``doc/plan.rst``.

Release run R18
---------------

R18 is ``make signoff`` on a clean checkout of ``18ef02a`` with eight threads.
It took 127 minutes beside a CI run and the DRC draws below. It built releases
1.0 to 1.3 and rebuilt the final DEFs of R15, R16, R17 and L6 byte for byte
(md5 ``b25edaa0``, ``30bb756c``, ``54c6e67f`` and ``06af490d``). Its checks:

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - own checks of releases 1.0, 1.1 and 1.2 (feed points, layout figures,
       clock slew, scan shift, reset, hand-off, equivalence) and the hash
       rules
     - all passed, but ``handoff-1600``, release 1.2's listed miss
   * - own checks of release 1.3
     - all passed, but ``layout-checks-1600_lp`` (``rx_fclk1`` insertion) and
       ``handoff-1600_lp`` (the flow's FF figure), both listed
   * - spare cells, patch proof, checkpoint unit test and its self-test
     - passed
   * - spare check's self-test
     - **failed**: its break script looked for a spare tie net under the tie
       cell's name, which the net no longer takes, and stopped. Mended in
       ``db31c4a`` after the release commit, where both broken layouts are
       caught on the release layout.
   * - ``signoff/lzc.toml``
     - **SIGNOFF PASS**, 29 passed
   * - ``signoff/lzc_eco1.toml``, ``lzc_1600.toml``
     - **SIGNOFF OPEN**, 29 passed, ``goals`` open on release 1.1's three size
       rows
   * - ``signoff/lzc_1600_lp.toml``
     - **SIGNOFF OPEN**, 29 passed (both power goals, ``record`` within 2% of
       L6's figures), ``goals`` open on the same three size rows
   * - ``signoff/lzc_1600_lp.toml --release``
     - **SIGNOFF FAIL** on the same three goals, 29 passed, listed

The make signoff summary::

    failed: spares-selftest
    4 listed misses, see signoff/pending
    34 passed, 1 failed

Runs of the power recovery
--------------------------

Each run built the sources from synthesis in ``build/lzc_1600_lp`` with eight
threads, but L3, which ran with four in a folder of its own from L2's scan
database. Setup is the flow's worst at SS in the functional mode, placed,
at global route before repair and after the routed repair stage. The flow's
power is ``flow-power-ports`` on the placed database, and sign-off's is its
``power`` check on the final layout, both without the register files.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup placed, global route, routed (ps)
     - Flow power placed (mW)
     - Sign-off power, leakage (mW)
     - Sign-off setup, hold (ps)
   * - R17
     - release 1.2
     - -8.1, -5.6, +15.8
     - 32.39
     - 40.80, 1.006
     - +13.3, +5.5
   * - L1
     - the RTL clock gates of the build's patch
     - -10.6, -13.1, +6.5
     - 30.22
     - 39.20, 1.151
     - not run
   * - L2
     - L1 with the core and ring trees in LVT, hold repair with delay
       cells, spare cells and threshold recovery to 5 ps
     - -10.6, -25.0, -3.8
     - 30.22
     - 34.82, 0.436
     - not run
   * - L4
     - L2 with the core tree in SLVT
     - -10.6, -17.3, +5.0
     - 30.22
     - 35.61, 0.557
     - +3.0, +5.4
   * - L3
     - L4 with the workload's power priced in every repair and the slack
       beyond the target given to area and power
     - -20.6, -8.4, +5.1
     - 29.13
     - 34.91, 0.502
     - +4.5, +7.6
   * - L5
     - L3 with 8 ps kept at threshold recovery
     - -20.6, -8.4, +7.4
     - 29.13
     - 34.94, 0.508
     - +6.8, +7.6
   * - L6
     - L5 with each gated entry, raw row and counter in a register of its
       own: the release layout
     - -8.6, -29.4, +8.0
     - 29.31
     - 36.49, 0.566
     - +7.4, +6.5

L2 to L4 placed their spare cells with a tie net named like its tie cell,
which sign-off's netlist reader refuses, so their sign-off power was read on
a copy of the final DEF with those 30 nets renamed. L3 gave the same layout
as L5 up to routing at four threads as L5 did at eight.

L1 saved 1.6 mW, less than the registers' loads promised: sequential power
fell by 1.98 mW, but the 76 gates clock on every cycle, the later beats'
gated tree drew 0.22 mW more than its flops saved, and hold took 895 more
buffers, 850 of them on scan inputs between gated and free branches. The
threshold recovery then saved most (L4 against L1, 3.6 mW), because the
cells that it moved off SLVT drew more internal power as well as leakage.
The LVT core tree of L2 saved another 0.8 mW of clock power, but the lane
registers of group 1 ended at -3.8 ps after the routed repair, so it was
dropped. Pricing the workload's power (L3) gave 1.1 mW at placement and
1.7 mW at routing in the flow's own figure, and 0.7 mW at sign-off.

L5 met every target, but sign-off's RTL check could not read its sources:
the checkpoint entries, the raw rows and the core counters were arrays
written on 64, four and six gated clocks, which the check's reader keeps as
memories with a write clock each and does not map to flops. L6 holds each
element in a register of its own generate block. Its function is proved the
same (``runs/lp_patch_proof.rst``), but it was synthesized, placed and
routed anew, and this draw came out 1.5 mW above L5, with the receive tree
of lane group 1 2.1 ps over its limit (below).

A probe from L6's placement with the tree builder allowed to copy clock gates
built ``rx_fclk1`` in three levels (103.4 ps) but made 395 gate copies, and
the flow's own figure at the clock tree stage was 39.43 mW against 35.44 mW
for L6, so it was not taken.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3 (L6)
     - Release 1.2 (R17)
   * - power without the register files, SS, workload
     - 36.7 mW
     - 36.49 mW
     - 40.80 mW
   * - leakage at SS
     - 0.70 mW
     - 0.566 mW
     - 1.006 mW
   * - setup and hold, both modes, SS and FF
     - no negative slack
     - setup +7.4 ps, hold +6.5 ps
     - setup +13.3 ps, hold +5.5 ps
   * - ``core_clk`` insertion and skew at SS
     - 380 ps, 60 ps
     - 202.9 ps, 16.2 ps (14.8 ps at FF)
     - 199.3 ps, 19.5 ps
   * - TX skew at SS, groups 0 and 1
     - 40 ps
     - 23.2 ps, 21.4 ps
     - 26.3 ps, 20.2 ps
   * - TX window, worst
     - 0 ps or more
     - +20.8 ps (group 1 hold at SS)
     - +10.7 ps
   * - RX capture, worst
     - 0 ps or more
     - +105.0 ps (group 1 hold at SS)
     - +120.7 ps
   * - ``rx_fclk0``, ``rx_fclk1`` insertion at SS
     - 150 ps
     - 110.8 ps, **152.1 ps, listed miss**
     - 134.3 ps, 130.0 ps
   * - clock pin slew, worst
     - 80 ps
     - 62.8 ps (``core_clk`` at SS)
     - 66.7 ps
   * - SLVT share
     - 28%
     - 6.7% of 52,051 cells
     - 19.8% of 53,567 cells
   * - static drop, VDD and VSS
     - 3%
     - 1.85%, 2.68%
     - 2.31%, 2.81%
   * - signals on M1 to M7, router violations
     - none above M7
     - as required, 0
     - as required, 0
   * - latency and rate
     - 17 and 12 cycles, 4 cycles per flit
     - 15 and 11, 4 and 4
     - 15 and 11, 4 and 4
   * - ``[frozen]`` ports, pins, pin order, outline
     - release 1.0's
     - 4 of 4 passed
     - 4 of 4 passed

The receive tree of lane group 1 balances its 66 capture registers to the
528 FIFO registers behind the entries' clock gates. Each gate sits two
buffer levels above its 66 registers, so the capture branch is padded
through four buffers, and the latest FIFO register is reached 152.1 ps after
the pin at SS with 5% OCV (140.6 ps without the derate in the routed stage's
report). L5 reached the same registers in 129.3 ps with one level less under
each gate. The capture itself has 105 ps or more of slack. The miss stands in
``signoff/pending``. A fix that keeps the power target would bound the depth
below the receive gates alone, for example by building the receive trees in
a call of their own with larger sink clusters. It was not tried.

Power
-----

.. list-table:: Sign-off power at SS on the workload (mW)
   :header-rows: 1

   * - Class
     - Release 1.2 (R17)
     - Release 1.3 (L6)
   * - total
     - 72.94
     - 68.60
   * - register files
     - 32.14
     - 32.11
   * - without the register files
     - 40.80
     - 36.49
   * - sequential
     - 18.46
     - 16.15
   * - combinational
     - 14.81
     - 12.52
   * - clock
     - 7.53
     - 7.82
   * - internal, switching
     - 24.65, 15.52
     - 21.56, 14.72
   * - leakage
     - 1.006
     - 0.566
   * - energy of the workload run
     - 815.9 nJ
     - 767.4 nJ

.. list-table:: Power by unit (``make power-units``), mW
   :header-rows: 1

   * - Unit
     - Flops
     - Logic
     - Hold cells
     - Clock
     - Total, release 1.2
   * - ``u_tx_packer``
     - 3.32 to 2.69
     - 1.78 to 1.34
     - 0.01 to 0.03
     - 1.30 to 1.16
     - 6.41 to 5.23
   * - ``u_tx_hash``
     - 1.96 to 1.98
     - 1.61 to 1.40
     - 0.01 to 0.01
     - 0.53 to 0.61
     - 4.11 to 4.00
   * - ``u_rx_copy``
     - 1.83 to 1.86
     - 1.41 to 1.19
     - 0.00 to 0.00
     - 0.55 to 0.59
     - 3.79 to 3.65
   * - ``u_tx_probe``
     - 1.60 to 1.62
     - 1.39 to 1.29
     - 0.01 to 0.00
     - 0.65 to 0.67
     - 3.65 to 3.59
   * - ``u_cand_table``
     - 0.95 to 0.85
     - 1.42 to 1.12
     - 0.37 to 0.29
     - 0.64 to 0.74
     - 3.45 to 3.09
   * - ``u_tx_candidate``
     - 1.58 to 1.60
     - 1.00 to 0.83
     - 0.02 to 0.03
     - 0.60 to 0.57
     - 3.20 to 3.03
   * - ``u_tx_verify``
     - 0.55 to 0.53
     - 1.61 to 1.27
     - 0.03 to 0.01
     - 0.20 to 0.22
     - 2.40 to 2.03
   * - ``u_tx_history``
     - 0.74 to 0.78
     - 0.56 to 0.53
     - 0.05 to 0.07
     - 0.64 to 0.73
     - 2.25 to 2.34
   * - ``u_rx_parser``
     - 0.90 to 0.88
     - 0.93 to 0.85
     - 0.02 to 0.00
     - 0.22 to 0.27
     - 2.06 to 2.00
   * - ``u_tx_lanes``
     - 1.21 to 0.91
     - 0.49 to 0.49
     - 0.00 to 0.00
     - 0.12 to 0.27
     - 1.82 to 1.67
   * - ``u_tx_checkpoint``
     - 1.00 to 0.08
     - 0.09 to 0.05
     - 0.00 to 0.00
     - 0.42 to 0.33
     - 1.52 to 0.47
   * - ``u_rx_egress``
     - 0.74 to 0.74
     - 0.44 to 0.44
     - 0.01 to 0.01
     - 0.28 to 0.27
     - 1.47 to 1.46
   * - ``u_tx_ingress``
     - 0.62 to 0.50
     - 0.19 to 0.19
     - 0.20 to 0.05
     - 0.19 to 0.26
     - 1.20 to 1.00
   * - ``u_core_regs``
     - 0.39 to 0.08
     - 0.02 to 0.01
     - 0.00 to 0.00
     - 0.15 to 0.10
     - 0.56 to 0.19
   * - the other units and the ports
     - 1.82 to 1.80
     - 1.29 to 1.32
     - 0.30 to 0.12
     - 1.04 to 1.07
     - 4.84 to 4.65
   * - all
     - 18.46 to 16.14
     - 13.82 to 11.88
     - 1.00 to 0.65
     - 7.52 to 7.82
     - 41.18 to 36.84

The totals by unit hold the register files' output nets (0.38 and 0.35 mW)
beside the four columns. The gates took 0.9 mW from the checkpoint's flops
and 0.3 mW each from the packer's and the core registers', and the threshold
recovery took 2 mW from the logic. The clock rose by 0.3 mW: the 76 new gates
clock on every cycle, and the later beats' gated tree drew more than its
flops saved.

Layout and timing
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R17)
     - Release 1.3 (L6)
   * - cells synthesized, placed
     - 44,854, 53,567
     - 43,137, 52,220
   * - cell area (sign-off), outline filled by the layout
     - 8,738 um2, 67.0%
     - 8,622 um2, 66.5%
   * - hold cells
     - 3,050 buffers
     - 2,678, of them 2,588 delay cells
   * - spare cells and their tie cells
     - none
     - 315 and 30, 38.9 um2
   * - wire, vias
     - 416,612 um, 594,512
     - 405,038 um, 596,230
   * - router violations, sign-off DRC markers
     - 0, 0
     - 0, 0

.. list-table:: Sign-off timing, worst slack (ps)
   :header-rows: 1

   * - Check
     - Release 1.2
     - Release 1.3
   * - setup at SS, functional mode
     - +13.3
     - +7.4
   * - setup at FF, functional mode
     - +41.2
     - +47.7
   * - setup at SS, shift mode
     - +158.6
     - +109.4
   * - hold at FF, functional mode
     - +5.5
     - +7.0
   * - hold at FF, shift mode
     - +5.5
     - +6.5
   * - hold at SS, both modes
     - +13.1
     - +17.3

``make GRADE=1600_lp paths`` gives the worst path of each clock group in the
flow's own timing on extracted wires:

.. list-table:: Worst path of each clock group, functional mode (ps)
   :header-rows: 1

   * - Check, clock
     - Release 1.2
     - Release 1.3
     - Release 1.3 path
   * - setup at SS, ``core_clk``
     - +15.8
     - +8.0
     - history macro to ``u_tx_verify.ver_cand_match[12]``
   * - hold at FF, ``core_clk``
     - +5.1
     - +7.1
     - ``u_tx_hash.hash_probe[9]`` to ``hash_bank[94]``
   * - setup at SS, ``rx_fclk0``
     - +136.7
     - +86.6
     - write pointer into a FIFO entry's clock gate
   * - setup at SS, ``rx_fclk1``
     - +114.8
     - +39.4
     - ``cap_valid`` into a FIFO entry's clock gate
   * - hold at FF, ``rx_fclk0``, ``rx_fclk1``
     - +9.0, +10.5
     - +10.2, +11.0
     - capture to FIFO, FIFO to FIFO on the scan path
   * - setup at SS, ``tx_fclk0``, ``tx_fclk1``
     - +27.1, +16.1
     - +24.7, +35.1
     - the PHY window
   * - hold at FF, ``tx_fclk0``, ``tx_fclk1``
     - +41.0, +49.5
     - +49.6, +49.4
     - the PHY window
   * - setup at SS, ``ring_clk``
     - +1,580.3
     - +1,650.9
     - the 1.8 ns port budget
   * - hold at FF, ``ring_clk``
     - +18.7
     - +17.3
     - one stage between neighbouring flops

The receive gates' enables lost setup to the deeper receive tree of group 1,
since a gate's enable must arrive before the gate's own clock, which comes
earlier than the registers'. They keep 39 ps or more.

Lines of the sign-off run on L6::

    PASS  slack        36 of 36 items passed
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  goals        9 of 12 items passed
    SIGNOFF OPEN lzc_1600_lp (not signed off): 28 passed; open: goals

DRC windows
-----------

The sign-off ``drc`` check reads 50 of the die's 247 windows of 10 um,
drawn by the seed. It ran on release 1.3's layout with its own draw and,
through ``make GRADE=1600_lp drc-seed SEED=N``, with four more seeds, each
with its own ``--out``. ``scripts/drc_windows.py`` lists each draw's windows by
centre with the markers of each window's report in ``runs/drc_windows_1_3/``.

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows
     - New to the draws above
     - Markers judged
     - Markers in rules that stock blocks break
     - Markers in the windows' reports
   * - sign-off's own
     - 50
     - 50
     - 0
     - 35,649
     - 44,508
   * - 2
     - 50
     - 31
     - 0
     - 35,230
     - 44,092
   * - 3
     - 50
     - 23
     - 0
     - 33,607
     - 41,739
   * - 4
     - 50
     - 15
     - 0
     - 36,532
     - 45,587
   * - 5
     - 50
     - 12
     - 0
     - 34,831
     - 43,646

The five draws reached 131 window positions of the 247, and every draw
passed. The windows' reports hold more markers than sign-off counts,
because a window's clip takes in the cells and wires that cross its edge.
The other 116 windows were not checked.

Hand-off views
--------------

``make GRADE=1600_lp handoff-check`` passed 345 of 346 comparisons, the
``ring_in[0]`` arc among them, which release 1.2 missed by 2.6 ps, since
release 1.3's views time two inputs of one gate on one net apart, as flat
timing does (``runs/handoff_ring_in.rst``). The one miss is release 1.2's
other one: the hand-off netlist's FF setup slack (47.1 ps) is 5.4 ps over the
routed repair stage's figure (41.7 ps), against 5.0 ps allowed, because that
stage times both corners in one session. It stands in ``signoff/pending``. ``scripts/compare_handoff.py``
against release 1.2's views::

    lzc.lef: size 184.248 BY 122.85, same; 600 pins, 0 added, 0 removed, 0 changed; obstructions same
    lzc.v: ports same
    lzc_func.sdc: 88 lines, 8 lines differ
    lzc_func_SS.lib: 904 arcs, 0 added, 0 removed, 82 with tables of another size, ...

The SDC lines that differ name the registers whose clock arrival sets each
port budget, which moved with the trees.

Not run or not met
------------------

- ``rx_fclk1``'s insertion, 152.1 ps against 150, is a listed miss.
- The power target is met by 0.21 mW. The layout is one draw at one thread
  count, and L5, which differs from it in the names of three register
  arrays, drew 1.55 mW less.
- The sign-off mutation check caught 28 of 30 mutants. Mutant 17 holds the
  clock of checkpoint entry 51's gate low, which the locked bench's retries
  never reach. ``make GRADE=1600_lp checkpoint-unit`` reads every entry back
  through a retry and fails on that mutant (``runs/checkpoint_unit.rst``),
  but the sign-off check runs the locked bench only.
- No other seed or thread count was run for L6, and the spare cells were not
  used in a trial fix.
