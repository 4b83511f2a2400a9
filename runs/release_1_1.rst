Release 1.1
===========

Release 1.1 of ``lzc`` is commit ``33203d0``: release 1.0 with the
functional ECO of ``eco/eco1.patch`` (``runs/eco1.rst``), whose sign-off
figures are recorded in ``runs/signoff.csv`` under ``lzc_eco1``. It was
checked from a clean clone of the repository at that commit, with ``build/``
linked to an empty folder, on one machine with eight threads (run R16).

make signoff
------------

``make signoff THREADS=8`` built release 1.0 from the RTL to GDS, copied the
sources and applied the patch, synthesized the patched RTL, ran the ECO on
release 1.0's final layout, then the routed repair check, fill and the GDS.
It ran the project's own checks on the ECO layout and the whole sign-off
command on both configurations, one after the other. It took 33 minutes
20 seconds. Its last lines::

    === signoff: signoff run signoff/lzc.toml
    SIGNOFF PASS lzc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === signoff passed in 714 s
    === signoff-eco1: signoff run signoff/lzc_eco1.toml
    SIGNOFF OPEN lzc_eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
    === signoff-eco1 passed in 671 s
    10 passed, 0 failed

.. list-table:: Own checks on the ECO layout
   :header-rows: 1

   * - Check
     - Result
   * - ``power-sources``
     - the feed points of ``signoff/lzc.power.toml`` equal the grid's bumps
   * - ``layout-checks``
     - ``layout checks: 29 passed, 0 failed``
   * - ``clock-slew``
     - ``clock slew checks: 36 passed, 0 failed``, worst 53.3 ps against 80
   * - ``scan-shift``
     - every chain of the ECO's final netlist shifted, ``20 passed, 0 failed``
   * - ``reset-x``
     - ``reset-x-sim: 2 passed, 0 failed`` (patched RTL and ECO netlist)
   * - ``handoff``
     - ``handoff-check: 346 passed, 0 failed``
   * - ``hash-taps``
     - ``check_hash_taps: 7 passed, 0 failed``
   * - ``equivalence``
     - the ECO's final netlist proved equal to the patched RTL (exit 0)
   * - ``signoff``
     - ``signoff/lzc.toml``: SIGNOFF PASS, 29 checks
   * - ``signoff-eco1``
     - ``signoff/lzc_eco1.toml``: SIGNOFF OPEN, 29 checks passed and
       ``goals`` open

``signoff/lzc.toml`` judges release 1.0, rebuilt from the same commit. Its
final DEF equals R15's byte for byte, and it gave the figures of R15 again.
The ECO's final DEF equals that of the ECO build on which
``runs/signoff.csv`` was recorded, so ``record`` passed with 55 of 55
figures. ``signoff/lzc_eco1.toml`` judges release 1.1. All its checks
passed but ``goals``, whose three misses are the rows of
``signoff/pending``::

    PASS  frozen       6 of 6 items passed, 199 s
    OPEN  goals        10 of 13 items passed, 0 s
            fail bench_size_complement_repeat_one_beat_share: 0.525 (at least 0.9) [open: ...]
            fail bench_size_complement_shifted_one_beat_share: 0.167 (at least 0.9) [open: ...]
            fail bench_size_complement_periodic_compressed_share: 0.6 (at least 0.9) [open: ...]
    PASS  record       55 of 55 items passed, 0 s

signoff run --release
---------------------

``signoff run signoff/lzc_eco1.toml --release`` then ran on the same build.
The release bars allow nothing open, so the three listed goals decide it.
Its last lines::

    PASS  record       55 of 55 items passed, 0 s
    SIGNOFF FAIL lzc_eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

It took 10 minutes and passed the same 29 checks with the same figures. Under
the release bars the three listed goals count as failures, so the verdict
is SIGNOFF FAIL, and release 1.1 is handed over with those three size
targets open.

Release 1.1 against release 1.0
-------------------------------

The ECO moved no cell, so every figure that the clock trees and the port
paths decide is R15's. The layout checks of both releases differ only in
the cell count (53,436 and 53,452), the cell area of the netlist and the
utilization of the outline (62.1% and 62.2%). Every other one of their 61
figures is equal.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.0 (R15)
     - Release 1.1 (R16)
   * - setup, func at SS
     - +20.8 ps, ``ll_tx_retry`` to ``u_tx_checkpoint.rewind_flit[9]``
     - +21.1 ps, ``u_cand_table.table_index[21]`` to ``u_tx_candidate.found``
   * - hold, func at FF
     - +7.8 ps, ``scan_in[0]`` to ``u_tx_checkpoint.entry[0][5]`` (SI)
     - +7.8 ps, the same path
   * - setup, shift at SS
     - +189.4 ps
     - +189.4 ps
   * - hold, shift at FF
     - +6.5 ps, ``phy_rx1_data[32]`` to ``u_rx_capture1.cap_data[32]``
     - +6.5 ps, the same path
   * - static drop at SS
     - VDD 1.63%, VSS 2.69%, 65.5 mW
     - VDD 1.63%, VSS 2.69%, 65.5 mW
   * - router violations, DRC markers judged
     - 0, 0 on 50 of 247 windows
     - 0, 0 on 50 of 247 windows
   * - synthesized cells
     - 45,019
     - 45,071 (the patched RTL, from which the equivalence checks start)
   * - mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20, the same survivors 3 and 108
   * - cells added, removed, resized, moved
     -
     - 16, 0, 0, 0
   * - nets rerouted
     -
     - 60 (48 at the new gates, 12 moved by the router), against a goal of
       80

The path that was worst in R15, from ``ll_tx_retry``, gained at least
0.3 ps. The 12 neighbouring nets that the router moved could explain it, but
it was not traced. The worst path of each clock group
(``make paths``) is R15's in both modes, with the same slack, but for the
worst ``core_clk`` path of the flow's timing at SS, which went from +14.7 to
+14.8 ps.

``make paths`` and ``make ECO=eco1 paths`` ran on builds whose final DEFs
equal R15's and R16's.

.. list-table:: Worst path of each clock group, flow timing on extracted wires (``make paths``, ps)
   :header-rows: 1

   * - Mode, check and group
     - R15
     - R16
   * - func setup at SS, core_clk
     - +14.7
     - +14.8
   * - func hold at FF, core_clk
     - +9.6
     - +9.6
   * - func setup at SS, rx_fclk0
     - +153.6
     - +153.6
   * - func hold at FF, rx_fclk0
     - +11.0
     - +11.0
   * - func setup at SS, rx_fclk1
     - +136.9
     - +136.9
   * - func hold at FF, rx_fclk1
     - +11.6
     - +11.6
   * - func setup at SS, ring_clk
     - +1558.7
     - +1558.7
   * - func hold at FF, ring_clk
     - +18.9
     - +18.9
   * - func setup at SS, tx_fclk0
     - +50.1
     - +50.1
   * - func hold at FF, tx_fclk0
     - +72.9
     - +72.9
   * - func setup at SS, tx_fclk1
     - +33.4
     - +33.4
   * - func hold at FF, tx_fclk1
     - +68.8
     - +68.8
   * - func setup at SS, ``pr_distance`` to ``hist_rd_en``
     - +110.8
     - +110.8
   * - shift setup at SS, core_clk
     - +2616.9
     - +2616.9
   * - shift hold at FF, core_clk
     - +9.6
     - +9.6
   * - shift setup at SS, rx_fclk0
     - +2813.7
     - +2813.7
   * - shift hold at FF, rx_fclk0
     - +8.2
     - +8.2
   * - shift setup at SS, rx_fclk1
     - +2759.2
     - +2759.2
   * - shift hold at FF, rx_fclk1
     - +6.8
     - +6.8
   * - shift setup at SS, ring_clk
     - +2358.7
     - +2358.7
   * - shift hold at FF, ring_clk
     - +18.9
     - +18.9

.. list-table:: Layout figures of both releases (``make layout-checks``)
   :header-rows: 1

   * - Figure
     - Value
   * - ``core_clk`` insertion and skew at SS
     - 184.5 to 199.7 ps, 15.2 ps
   * - TX skew at the pins, SS and FF
     - group 0: 29.1 and 10.8 ps; group 1: 27.9 and 9.6 ps
   * - TX PHY window
     - group 0: +38.9 ps; group 1: +33.4 ps
   * - RX capture at SS
     - group 0: setup +153.6 ps, hold +151.1 ps; group 1: setup +162.9 ps,
       hold +122.5 ps
   * - ``rx_fclk`` insertion at SS
     - 102.9 and 125.0 ps
   * - clock pin slew, worst
     - 53.3 ps against 80
   * - SLVT share
     - 10.0%

The hand-off views of release 1.1 were written from the ECO layout and
checked (``make ECO=eco1 handoff-check``, 346 of 346). Against those of
release 1.0 (``make ECO=eco1 handoff-compare``) the abstract, the netlist's
ports and the three constraint files are the same, and the timing models
have the same arcs, with values within 1.76 ps::

    lzc.lef: size 184.248 BY 122.85, same; 600 pins, 0 added, 0 removed, 0 changed; obstructions same
    lzc.v: ports same
    lzc_func.sdc: 88 lines, same
    lzc_func_SS.lib: 904 arcs, 0 added, 0 removed, largest change 1.76 (pl_tx_data[79] from core_clk, setup_rising)
    lzc_shift_FF.lib: 898 arcs, 0 added, 0 removed, largest change 0.72 (pl_tx_data[79] from core_clk, setup_rising)

Landing check
-------------

``.ci/run`` (``make ci``) on a clean clone of ``33203d0`` with an empty
``HOME`` passed every check in 18 minutes, while the release run above used
the same machine. It ends ``13 passed, 0 failed``:

.. list-table:: CI checks
   :header-rows: 1

   * - Check
     - Time (s)
   * - ``signoff-function`` (release 1.1: lock, design, bench, coverage,
       mutants)
     - 141
   * - ``hash-taps``, ``hash-taps-selftest``
     - 1, 2
   * - ``flow`` (release 1.0 to GDS), ``floorplan-targets``
     - 189, 6
   * - ``signoff-early``, ``signoff-routed``
     - 133, 184
   * - ``power-sources``, ``equivalence``
     - 2, 17
   * - ``eco-flow`` (the ECO to GDS), ``eco-routed`` (with ``frozen``),
       ``eco-equivalence``
     - 94, 296, 17
   * - ``rtl-rules`` (the bench of release 1.1 with the unit rule checks),
       beside the flows
     - 938

CI leaves out the function checks of release 1.0 and the checks that only
``make signoff`` runs on the ECO layout (layout figures, clock slew, scan
shift, reset, hand-off views, and sign-off's DRC, drop, power and gate-level
runs).

Open at release
---------------

``signoff/pending`` holds the three size goals of data of ``b`` and ``~b``
that release 1.1 misses. The README lists them with their figures and every
other point that the release carries from release 1.0.
