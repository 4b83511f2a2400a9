Layout figures of the final database
====================================

Some of the specification's targets are not measured by the sign-off command.
``scripts/measure_layout.tcl`` measures them on the final layout
(``build/lzc/9_final.odb``) with parasitics extracted by the platform's rules,
in the layout tool. It prints one ``PASS`` or ``FAIL`` line per figure with
its limit, writes every figure to ``build/lzc/reports/layout_figures.txt`` as
key and value lines, and closes with a count of passed and failed checks. It
exits 1 when a figure misses its limit or cannot be measured, for example when
a tree has no sinks, a sink has no arrival, a report gives no slack line or the
netlist cannot be read.

Run it with ``make layout-checks`` (the make include is
``layout_checks.mk``). Give ``LAYOUT_DB=FILE`` to measure another database.
A run takes about 12 s with four threads, of which extraction takes 2 s.

What is measured
----------------

Timing is read in the functional mode at SS and FF, with the functional
constraints, 5% OCV and propagated clocks. Every lane group figure is
measured and checked for its own group, never as the worst of two.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Limit
   * - ``core_clk_insertion_ss_ps``
     - the latest late arrival at SS over every flop and every register file
       clock pin of ``core_clk``
     - at most 380 ps
   * - ``core_clk_skew_ss_ps``, ``_ff_ps``
     - the latest less the earliest late arrival over the same sinks, at SS
       and at FF
     - at most 60 ps
   * - ``rx_fclkN_insertion_ss_ps``, ``_ff_ps``
     - the latest late arrival over every flop of the tree of group N, at SS
       and at FF
     - at most 150 ps
   * - ``txN_skew_ss_ps``, ``_ff_ps``
     - the largest offset of a ``phy_txN_*`` pin from the rising edge of
       ``tx_fclkN`` at the pins, either way
     - at most 40 ps
   * - ``txN_window_setup_ss_ps``, ``_ff_ps``
     - the worst slack at the ``phy_txN_*`` ports against the side of the
       PHY window before the rising edge of ``tx_fclkN`` (230 ps)
     - at least 0
   * - ``txN_window_hold_ss_ps``, ``_ff_ps``
     - the same against the side after the edge (230 ps)
     - at least 0
   * - ``rxN_setup_ss_ps``, ``_ff_ps``, ``rxN_hold_ss_ps``, ``_ff_ps``
     - the worst slack of the paths from ``phy_rxN_*`` against the
       constraints' window of 200 ps either side of ``rx_fclkN``
     - at least 0
   * - ``slvt_share_pct``
     - SLVT cells over all cells of the layout
     - at most 28%
   * - ``utilization_outline_pct``
     - the netlist that entered layout over the final core area, by the
       outline rule
     - at most 62.5%

The clock figures use the late arrival, which carries the 1.05 derate, and
never the mean of early and late. The flow's stage reports
(``cts_summary.txt``, ``eco_summary.txt``) give the mean, which reads about
10 ps lower on the receive trees (106.7 against 116.1 ps for ``rx_fclk0`` at
SS in R7). Sinks are the edge-triggered registers that the clock's rising
edge reaches, and every clock pin of the register files. Both ``rclk`` and
``wclk`` are taken, because ``all_registers`` returns only ``rclk`` of each
register file. A falling-edge register or a sink without an arrival counts
as not measured. Clock gates are latches and are not sinks, but the flops
behind them are.

A lane pin's offset is taken midway between its early and late arrival, for
both data edges, against the rising edge of the forwarded clock at its pin,
taken the same way, half a period after the launch edge. The window and
capture slacks are those of ``report_checks`` and so carry OCV and
uncertainty.

Both corners are timed in one session. A forwarded clock's latency can mix
corners in such a session, so the FF figures were also measured once by hand
in a session with only the FF libraries loaded. Every transmit and receive
figure at FF came out the same to 0.1 ps.

The SLVT share counts every standard cell of the layout, tie cells and clock
and hold buffers included, and leaves out fillers, taps (end caps included)
and the register files.

The outline utilization follows the floorplan's derivation. It takes the
cells of ``build/lzc/1_synth.v``, each flop at the size of its scan twin, and
the register files, over the core area of the final layout. The floorplan
rounds the outline to whole rows and sites, so 0.5% over the 62% target is
allowed. The layout's own utilization, every cell but fillers over the core,
is written as ``utilization_layout_pct`` for information, as are the
``core_clk`` insertion at FF, the lane offsets and the earliest arrivals.

Results
-------

The figures below are those of run R7 (the flow and RTL of commit
``1db9bed``), measured on ``build/lzc/9_final.odb`` as rebuilt for that run
in this worktree's build folder. Every check passed::

    layout checks: 29 passed, 0 failed

.. list-table:: Lane groups, R7
   :header-rows: 1

   * - Figure (ps)
     - Limit
     - Group 0
     - Group 1
   * - TX data-to-clock skew, SS
     - at most 40
     - 28.2
     - 26.3
   * - TX data-to-clock skew, FF
     - at most 40
     - 10.9
     - 10.2
   * - TX pin offsets from the clock edge, SS
     -
     - -28.2 to +8.1
     - -26.3 to +11.7
   * - TX window slack before the edge, SS
     - at least 0
     - 45.6
     - 43.1
   * - TX window slack after the edge, SS
     - at least 0
     - 39.8
     - 41.2
   * - TX window slack before the edge, FF
     - at least 0
     - 66.9
     - 66.2
   * - TX window slack after the edge, FF
     - at least 0
     - 72.2
     - 75.2
   * - RX capture setup slack, SS
     - at least 0
     - 154.2
     - 150.0
   * - RX capture hold slack, SS
     - at least 0
     - 133.2
     - 142.2
   * - RX capture setup slack, FF
     - at least 0
     - 183.6
     - 177.5
   * - RX capture hold slack, FF
     - at least 0
     - 144.0
     - 150.5
   * - ``rx_fclkN`` insertion, SS
     - at most 150
     - 116.1
     - 118.8
   * - ``rx_fclkN`` insertion, FF
     - at most 150
     - 75.2
     - 76.1

.. list-table:: Other figures, R7
   :header-rows: 1

   * - Figure
     - Limit
     - R7
   * - ``core_clk`` insertion, SS (FF)
     - 380 ps
     - 204.0 ps (132.8 ps)
   * - ``core_clk`` skew, SS and FF
     - 60 ps
     - 16.9 ps, 13.8 ps
   * - SLVT share
     - 28%
     - 11.8% (6,223 of 52,717)
   * - outline utilization
     - 62.5%
     - 62.0%
   * - layout utilization (information)
     -
     - 66.0%

Before the receive trees were built from SLVT cells (R2), ``rx_fclk0``
read 168.0 ps at SS against the 150 ps limit, and that miss led to R3
(``runs.rst``).

Bad inputs
----------

``make layout-checks-selftest`` runs the script twice on bad inputs and passes
only when both runs fail. The first reads ``6_cts.odb``, which has no routes,
and the script stops before it measures anything::

    FAIL routing: 53360 signal nets of build/lzc/6_cts.odb have no wires, so no figure is measured
    layout checks: 0 passed, 1 failed

The second reads ``9_final.odb`` with a limits file (``LAYOUT_LIMITS``) that
sets every upper limit to -1 and every slack limit to 1,000,000 ps. Every check
must then fail on a measured figure, none as not measured. On R7 each of the
29 checks failed, every lane group figure among them::

    FAIL rx_fclk1_insertion_ff_ps 76.1 (at most -1.0)
    FAIL tx0_window_hold_ss_ps 39.8 (at least 1000000.0)
    FAIL tx1_skew_ff_ps 10.2 (at most -1.0)
    FAIL rx0_setup_ff_ps 183.6 (at least 1000000.0)
    FAIL rx1_hold_ss_ps 142.2 (at least 1000000.0)
    layout checks: 0 passed, 29 failed

Both runs together take about 13 s. Three more bad inputs were run by hand on
an earlier version of the script, before the FF setup and insertion checks
of the receive groups were added, and each exited 1:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - a limits file that replaces ``report_arrival`` and ``report_checks``
       with commands that print no arrival and no path
     - all 23 timing checks ``not measured``, ``2 passed, 23 failed``
   * - a build folder without ``1_synth.v``
     - ``FAIL utilization_outline_pct not measured (at most 62.5)``
   * - a database that does not exist
     - the layout tool's error ``ORD-0007``, with no closing line

Not measured
------------

The shift mode is not measured, because its trees are the same cells and its
port windows are not the PHY's. The ``ring_clk`` tree, the receive tree skew
and clock slew have no target here. The register files have typical views
only, so the ``core_clk`` arrivals at their clock pins are estimates. Setup
and hold of the rest of the design are left to the sign-off command.
