Clock insertion of run R7
=========================

The neighbours of the block balance their clocks to its insertion, so the
mean arrival at the sinks is needed as well as the latest one that
``make layout-checks`` holds to its limit. ``scripts/clock_insertion.tcl``
reads the final layout, extracts its wires with the platform's rules, as
``scripts/measure_layout.tcl`` does, and times the functional mode at SS and
FF with the functional constraints and propagated clocks. Run it with
``make clock-insertion``. It writes ``build/lzc/reports/clock_insertion.txt``
and exits 1 when a tree has no sink, a sink has no arrival or the layout is
not routed.

The sinks are the same as in ``make layout-checks``: every flop that the
rising edge of the clock reaches and, for ``core_clk``, both clock pins of
each of the 20 register files. Each sink is read twice. The late arrival
carries the 5% derate and is the one that the limits are checked on. The
nominal arrival is taken midway between the early and the late arrival, and
its mean over the sinks is the figure that a neighbour balances to. Read once
by hand in the same session, the constraints' own mean clock arrival, from
which the port budgets count, gave the same nominal means to 0.1 ps.

A forwarded clock is read at its pin, from the ``core_clk`` pin to its
rising edge, which comes half a period after the launch edge of its lane
group.

Results
-------

Run R7 (``build/lzc/9_final.odb`` of commit ``1db9bed``), four threads.

.. list-table:: Insertion at the sinks (ps)
   :header-rows: 1

   * - Clock
     - Sinks
     - Corner
     - Nominal mean
     - Nominal range
     - Late mean
     - Late range
   * - ``core_clk``
     - 10,515
     - SS
     - 179.9
     - 173.2 to 188.9
     - 194.5
     - 187.1 to 204.0
   * - ``core_clk``
     - 10,515
     - FF
     - 116.2
     - 110.4 to 123.5
     - 125.0
     - 119.0 to 132.8
   * - ``rx_fclk0``
     - 613
     - SS
     - 105.6
     - 104.0 to 106.7
     - 114.8
     - 113.2 to 116.1
   * - ``rx_fclk0``
     - 613
     - FF
     - 68.2
     - 66.4 to 69.5
     - 73.7
     - 71.3 to 75.2
   * - ``rx_fclk1``
     - 613
     - SS
     - 105.9
     - 104.4 to 107.4
     - 117.1
     - 115.4 to 118.8
   * - ``rx_fclk1``
     - 613
     - FF
     - 66.9
     - 63.7 to 68.9
     - 73.8
     - 70.2 to 76.1
   * - ``ring_clk``
     - 173
     - SS
     - 89.2
     - 88.6 to 90.0
     - 96.1
     - 95.0 to 96.8
   * - ``ring_clk``
     - 173
     - FF
     - 55.0
     - 54.2 to 56.0
     - 59.1
     - 58.2 to 60.1

.. list-table:: Forwarded clocks, ``core_clk`` pin to the rising edge at the pin (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Nominal
     - Early to late
   * - ``tx_fclk0``
     - SS
     - 329.2
     - 304.5 to 353.9
   * - ``tx_fclk0``
     - FF
     - 191.2
     - 177.0 to 205.4
   * - ``tx_fclk1``
     - SS
     - 318.8
     - 294.8 to 342.9
   * - ``tx_fclk1``
     - FF
     - 182.1
     - 168.6 to 195.6

The late ranges and sink counts agree with ``reports/layout_figures.txt`` of
the same layout.

Bad input
---------

Run on ``6_cts.odb``, which has no routes, the script measured nothing and
failed::

    insertion: 53360 signal nets of build/lzc/6_cts.odb have no wires, so nothing is measured
    insertion: 1 figures not measured
    make: *** [layout_checks.mk:40: clock-insertion] Error 1

Not measured
------------

The shift mode is not measured. The register files have typical views only,
so the arrivals at their clock pins are estimates.
