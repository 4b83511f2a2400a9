Release 1.2: the 1.6 GHz grade
==============================

Release 1.2 is release 1.1 synthesized and laid out again at 0.625 ns on
``core_clk``, ``rx_fclk0`` and ``rx_fclk1``, in release 1.0's outline and
pins (``grade_1600.rst``). This record gives its release run and compares it
with release 1.1.

Release run R17
---------------

R17 is ``make signoff`` on a clean checkout of ``eca094b`` with eight threads,
from 09:42 to 11:00 (78 minutes, beside a CI run for its first 36). It built
release 1.0, the ECO of release 1.1 on it and the grade from the RTL to GDS,
ran the project's own checks on each of the three layouts and the whole
sign-off command on each configuration. 24 checks passed, none failed, and
one failure is a listed miss::

    === handoff-1600 failed in 251 s, listed in signoff/pending
    SIGNOFF PASS lzc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN lzc_eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN lzc_1600 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
    1 listed misses, see signoff/pending
    24 passed, 0 failed

The three final DEFs are those of R15, R16 and T4 byte for byte, so
``make`` still builds release 1.0 and ``make ECO=eco1`` release 1.1 as they
were released. The grade's ``goals`` stays open on release 1.1's three size
rows (0.525, 0.167 and 0.6 against 0.9), which ``signoff/pending`` lists, and
every other check of ``signoff/lzc_1600.toml`` passed, ``record`` among them.
``handoff-1600`` failed on the three hand-off figures that
``grade_1600.rst`` explains.

Lines of the grade's sign-off run in R17::

    PASS  bench        18 of 18 items passed, 153 s
    PASS  slack        36 of 36 items passed, 201 s
            note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  frozen       4 of 4 items passed, 243 s
    PASS  drc          3 of 3 items passed, 673 s
            note: the deck ran on 50 of the die's 247 windows; --seed draws others
            note: 34472 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 694 s
    PASS  ir           2 of 2 items passed, 769 s
    OPEN  goals        7 of 10 items passed, 0 s
            fail bench_size_complement_repeat_one_beat_share: 0.525 (at least 0.9) [open: ...]
            fail bench_size_complement_shifted_one_beat_share: 0.167 (at least 0.9) [open: ...]
            fail bench_size_complement_periodic_compressed_share: 0.6 (at least 0.9) [open: ...]
    PASS  record       55 of 55 items passed, 0 s

``signoff run signoff/lzc_1600.toml --release`` on the same build, which
allows nothing open, gave **SIGNOFF FAIL** on the same three goals, with the
other 29 checks passed::

    FAIL  goals        7 of 10 items passed, 0 s
    SIGNOFF FAIL lzc_1600 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

``.ci/run`` on a clean clone of ``eca094b`` with an empty HOME passed 16 of 16
checks in 35 minutes, beside R17. The grade's flow took 510 s of it, its
routed checks 260 s and its equivalence 19 s, and its DEF was T4's again.

Comparison with release 1.1
---------------------------

Release 1.1 is R16 at 0.6779 ns, and release 1.2 is R17 at 0.625 ns. R17's
grade layout is T4's DEF byte for byte, so the records of T4 hold for it.
The slacks below are sign-off's (``report.json`` of each configuration).

.. list-table:: Sign-off timing, worst slack in ps
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
   * - setup at SS, functional mode
     - +21.1
     - +13.3
   * - setup at FF, functional mode
     - +67.4
     - +41.2
   * - setup at SS, shift mode
     - +189.4
     - +158.6
   * - hold at FF, functional mode
     - +7.8
     - +5.5
   * - hold at FF, shift mode
     - +6.5
     - +5.5
   * - hold at SS, both modes
     - +24.2
     - +13.1

``make paths`` gives the worst path of each clock group in the flow's own
timing on extracted wires. Crossing paths under their bound (the ``path
delay`` group) have 114.8 ps or more in release 1.2 and are left out.

.. list-table:: Worst path of each clock group, slack in ps
   :header-rows: 1

   * - Mode, check, clock
     - Release 1.1
     - Release 1.2
     - Release 1.2 path
     - Limited by
   * - func hold at FF, core_clk
     - 9.6
     - 5.1
     - ``u_tx_hash.hash_bank[13]`` to ``u_tx_hash.hash_bank[11]``
     - one stage between neighbouring flops
   * - func setup at SS, rx_fclk0
     - 153.6
     - 136.7
     - ``u_rx_fifo0.write_gray[0]`` to ``u_rx_fifo0.g_entry[2].u_gate.u_icg``
     - the write pointer into a clock gate enable (1.1: the receive window)
   * - func hold at FF, rx_fclk0
     - 11.0
     - 9.0
     - ``u_rx_capture0.cap_data[19]`` to ``u_rx_capture0.cap_data[22]``
     - one scan stage between neighbouring flops
   * - func setup at SS, rx_fclk1
     - 136.9
     - 114.8
     - ``u_rx_fifo1.write_gray[1]`` to ``u_rx_fifo1.g_entry[1].u_gate.u_icg``
     - the write pointer into a clock gate enable
   * - func hold at FF, rx_fclk1
     - 11.6
     - 10.5
     - ``scan_in[18]`` to ``u_rx_fifo1.g_entry[7].stored[11]``
     - the test port budget
   * - func setup at SS, ring_clk
     - 1558.7
     - 1580.3
     - ``ring_in[7]`` to ``u_ring_node.read_value[0]``
     - the 1.8 ns port budget
   * - func hold at FF, ring_clk
     - 18.9
     - 18.7
     - ``u_ring_node.read_value[13]`` to ``u_ring_node.read_value[9]``
     - one stage between neighbouring flops
   * - func setup at SS, tx_fclk0
     - 50.1
     - 27.1
     - ``u_tx_lanes.phy_tx0_data[4]`` to ``phy_tx0_data[4]``
     - the PHY window, 312.5 ps a side
   * - func hold at FF, tx_fclk0
     - 72.9
     - 41.0
     - ``u_tx_lanes.phy_tx0_data[58]`` to ``phy_tx0_data[58]``
     - the PHY window
   * - func setup at SS, tx_fclk1
     - 33.4
     - 16.1
     - ``u_tx_lanes.phy_tx1_data[56]`` to ``phy_tx1_data[56]``
     - the PHY window, 312.5 ps a side
   * - func hold at FF, tx_fclk1
     - 68.8
     - 49.5
     - ``u_tx_lanes.phy_tx1_data[18]`` to ``phy_tx1_data[18]``
     - the PHY window
   * - shift setup at SS, core_clk
     - 2616.9
     - 2696.9
     - ``pl_tx_valid`` to ``u_tx_ingress.window_base[6]``
     - the 1 ns port budget of the shift mode
   * - shift hold at FF, core_clk
     - 9.6
     - 5.1
     - ``u_tx_hash.hash_bank[13]`` to ``u_tx_hash.hash_bank[11]``
     - one stage between neighbouring flops
   * - shift setup at SS, rx_fclk0
     - 2813.7
     - 2835.8
     - ``u_rx_fifo0.g_entry[1].stored[2]`` to ``scan_out[17]``
     - the test port budget
   * - shift hold at FF, rx_fclk0
     - 8.2
     - 8.9
     - ``phy_rx0_data[32]`` to ``u_rx_capture0.cap_data[32]``
     - the receive hold window at the pin
   * - shift setup at SS, rx_fclk1
     - 2759.2
     - 2820.8
     - ``u_rx_capture1.cap_data[1]`` to ``scan_out[18]``
     - the test port budget
   * - shift hold at FF, rx_fclk1
     - 6.8
     - 9.0
     - ``phy_rx1_data[62]`` to ``u_rx_capture1.cap_data[62]``
     - the receive hold window at the pin
   * - shift setup at SS, ring_clk
     - 2358.7
     - 2380.3
     - ``ring_in[7]`` to ``u_ring_node.read_value[0]``
     - the port budget
   * - shift hold at FF, ring_clk
     - 18.9
     - 18.7
     - ``u_ring_node.read_value[13]`` to ``u_ring_node.read_value[9]``
     - one stage between neighbouring flops

.. list-table:: Layout figures (``make layout-checks``, ``make clock-slew``, sign-off)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - ``core_clk`` insertion at SS, skew at SS and FF
     - 184.5 to 199.7 ps, 15.2 and 15.2 ps
     - 179.7 to 199.3 ps, 19.5 and 19.1 ps
   * - ``rx_fclk0``, ``rx_fclk1`` insertion at SS
     - 102.9 and 125.0 ps
     - 134.3 and 130.0 ps
   * - TX skew at SS, groups 0 and 1
     - 29.1 and 27.9 ps
     - 26.3 and 20.2 ps
   * - TX window at SS, group 0 setup and hold
     - +50.1 and +38.9 ps
     - +27.1 and +10.7 ps
   * - TX window at SS, group 1 setup and hold
     - +33.4 and +35.3 ps
     - +16.1 and +24.3 ps
   * - RX capture at SS, group 0 setup and hold
     - +153.6 and +151.1 ps
     - +187.3 and +120.7 ps
   * - RX capture at SS, group 1 setup and hold
     - +162.9 and +122.5 ps
     - +182.1 and +126.8 ps
   * - clock pin slew, worst
     - 53.3 ps
     - 66.7 ps (``core_clk`` at SS)
   * - static drop, VDD and VSS
     - 1.63% and 2.69%
     - 2.31% and 2.81%
   * - power at SS (leakage, clock, macros)
     - 65.5 mW (0.61, 7.03, 29.5)
     - 72.9 mW (1.01, 7.53, 32.1)
   * - SLVT share
     - 10.0%
     - 19.8%
   * - cells routed, synthesized
     - 53,452, 45,071
     - 53,567, 44,854
   * - cell area (sign-off), outline filled by the layout
     - 8,562 um2, 66.2%
     - 8,738 um2, 67.0%
   * - hold buffers
     - 2,617
     - 3,050
   * - router violations
     - 0
     - 0

The grade spends its margin where the period shortened it. The PHY window
lost 23 and 17 ps of setup, close to the 26.5 ps that the shorter half period
takes, and the core's worst setup slack is 7.8 ps less than release 1.1's
against a period 52.9 ps shorter. The receive capture gained setup because
its budget is referred to the pin and its tree grew by 31 ps on ``rx_fclk0``.
Hold into the registers of the grade starts from faster cells, so it took 433
more hold buffers. Leakage rose by 65% with the SLVT share, and the drop on
VSS by 0.12 points, which leaves 0.19 points to the limit.

Hand-off views
--------------

``make GRADE=1600 handoff-check`` on R17 passed 343 of 346 comparisons, with
the three misses of ``grade_1600.rst``. ``make GRADE=1600 handoff-compare``
against release 1.1's views::

    lzc.lef: size 184.248 BY 122.85, same; 600 pins, 0 added, 0 removed, 0 changed; obstructions same
    lzc.v: ports same
    lzc_crossings.sdc: 12 lines, 8 lines differ
    lzc_func.sdc: 88 lines, 16 lines differ
    lzc_shift.sdc: 66 lines, 10 lines differ
    lzc_func_SS.lib: 904 arcs, 0 added, 0 removed, 161 with tables of another size, ...

The constraints differ in the period, the crossing bound, the receive input
budget and the reference pins of this layout. Every arc of the timing models
is kept and takes the new layout's values, so the integrator takes the views
of release 1.2 as a whole (``doc/integration.rst``).

Not run
-------

No other seed or thread count was run for the grade. ``--release`` was run
on the grade alone.
