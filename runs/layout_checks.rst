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
A run takes about 15 s with four threads, of which extraction takes 2 s.

What is measured
----------------

Timing is read in the functional mode at SS and FF, with the functional
constraints, 5% OCV and propagated clocks.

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
   * - ``rx_fclk0_insertion_ss_ps``, ``rx_fclk1_``
     - the latest late arrival at SS over every flop of the tree
     - at most 150 ps
   * - ``txN_skew_ss_ps``, ``_ff_ps``
     - the largest offset of a ``phy_txN_*`` pin from the rising edge of
       ``tx_fclkN`` at the pins, either way
     - at most 40 ps
   * - ``txN_window_setup_ss_ps`` and the hold and FF variants
     - the worst slack at the ``phy_txN_*`` ports against the constraints'
       window of 230 ps either side of ``tx_fclkN``
     - at least 0
   * - ``rxN_setup_ss_ps``, ``rxN_hold_ss_ps``, ``rxN_hold_ff_ps``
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
(``cts_summary.txt``, ``eco_summary.txt``) give the mean, which read 8% lower
than the late arrival in these runs (155.2 against 168.0 ps at the latest
``rx_fclk0`` sink). Sinks are the edge-triggered registers that the
clock's rising edge reaches, and every clock pin of the register files. Both
``rclk`` and ``wclk`` are taken, because ``all_registers`` returns only
``rclk`` of each register file. A falling-edge register or a sink without an
arrival counts as not measured. Clock gates are latches and are not sinks, but
the flops behind them are.

A lane pin's offset is taken midway between its early and late arrival, for
both data edges, against the rising edge of the forwarded clock at its pin,
taken the same way, half a period after the launch edge. The window and
capture slacks are those of ``report_checks`` and so carry OCV and
uncertainty. Hold on the receive side is checked at SS as well as FF.

The SLVT share counts every standard cell of the layout, tie cells and clock
and hold buffers included, and leaves out fillers, taps (end caps included)
and the register files.

The outline utilization follows the floorplan's derivation. It takes the
cells of ``build/lzc/1_synth.v``, each flop at the size of its scan twin, and
the register files, over the core area of the final layout. The floorplan
rounds the outline to whole rows and sites, so 0.5% over the 62% target is
allowed. The layout's own utilization, every cell but fillers over the core,
is written as ``utilization_layout_pct`` for information, as are the FF
insertions and the earliest arrivals.

Results
-------

Two routed databases were measured, each in a build folder outside the
repository. The first comes from the pass with the corrected register file
abstract and no router violation. The second comes from a later pass, still
with LVT clock buffers in the receive trees.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Corrected abstract pass
     - Current pass
   * - ``core_clk`` insertion, SS (FF)
     - 380 ps
     - 208.5 (129.8)
     - 212.1 (132.5)
   * - ``core_clk`` skew, SS and FF
     - 60 ps
     - 21.1, 16.4
     - 16.9, 16.9
   * - ``rx_fclk0`` insertion, SS (FF)
     - 150 ps
     - 127.8 (80.0)
     - **168.0** (103.8)
   * - ``rx_fclk1`` insertion, SS (FF)
     - 150 ps
     - 137.7 (85.6)
     - 148.1 (91.7)
   * - lane group 0 skew, SS and FF
     - 40 ps
     - 21.7, 7.7
     - 26.9, 8.1
   * - lane group 1 skew, SS and FF
     - 40 ps
     - 26.2, 8.9
     - 24.1, 7.5
   * - lane window, worst setup and hold slack
     - 0
     - 30.2 setup at SS (group 0)
     - 37.7 hold at SS (group 0)
   * - receive capture, worst slack
     - 0
     - 113.1 hold at SS (group 0)
     - 98.2 hold at SS (group 0)
   * - SLVT share
     - 28%
     - 12.0% (6,476 of 53,953)
     - 13.6% (7,391 of 54,191)
   * - outline utilization
     - 62.5%
     - 61.9%
     - 61.8%
   * - layout utilization (information)
     -
     - 66.3%
     - 66.3%

The current pass fails on ``rx_fclk0``::

    measure: rx_fclk0 func_slow has 613 flops and 0 register file clock pins, 0 not measured
    FAIL rx_fclk0_insertion_ss_ps 168.0 (at most 150.0)
    layout checks: 24 passed, 1 failed

The routed repair stage reported 155.2 ps for the same tree as the mean of
early and late, and ``rx_fclk1`` is within 2 ps of the limit. The receive trees
must be built to a late arrival below 150 ps, which is a mean of about 139 ps.

Bad inputs
----------

``make layout-checks-selftest`` runs the script twice on bad inputs and passes
only when both runs fail. The first reads ``6_cts.odb``, which has no routes,
and the script stops before it measures anything::

    FAIL routing: 54596 signal nets of build/lzc/6_cts.odb have no wires, so no figure is measured
    layout checks: 0 passed, 1 failed

The second reads ``9_final.odb`` with a limits file (``LAYOUT_LIMITS``) that
sets every upper limit to -1 and every slack limit to 1,000,000 ps. Every check
must then fail on a measured figure, none as not measured::

    FAIL slvt_share_pct 12.0 (at most -1.0)
    FAIL utilization_outline_pct 61.9 (at most -1.0)
    FAIL core_clk_insertion_ss_ps 208.5 (at most -1.0)
    FAIL tx0_window_setup_ss_ps 30.2 (at least 1000000.0)
    FAIL rx1_hold_ff_ps 140.4 (at least 1000000.0)
    layout checks: 0 passed, 25 failed

Both runs together take about 15 s. Three more bad inputs were run by hand,
and each exited 1:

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
