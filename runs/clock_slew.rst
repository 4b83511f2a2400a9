Clock slew
==========

Neither mode's constraints bounded the transition on clock paths, and no
check of the project read it. The plan now derives a limit of 80 ps at SS on
every clock tree pin (``doc/plan.rst``, Clock slew), from the 60 ps that the
sign-off command allows at register clock pins at the typical corner. At the
median leaf of run R7 the kit's Liberty gives these transitions, the greater
of rise and fall:

.. list-table::
   :header-rows: 1

   * - Leaf buffer
     - Input slew, load
     - SS
     - TT
     - FF
     - SS / TT
   * - ``BUFx12f_ASAP7_75t_SL``
     - 26.8 ps, 16.3 fF
     - 20.8 ps
     - 15.1 ps
     - 12.4 ps
     - 1.37
   * - ``BUFx6f_ASAP7_75t_SL``
     - 28.1 ps, 13.7 fF
     - 28.1 ps
     - 19.6 ps
     - 15.2 ps
     - 1.44

The loads and input slews were read on R7's extracted wires at SS, over the
273 ``BUFx12f`` and 246 ``BUFx6f`` leaves, and the transitions interpolated in
``asap7sc7p5t_INVBUF_SLVT_{SS,TT,FF}_nldm_220122``. 60 x 1.37 = 82 ps, rounded
down to 80. Both constraints files set it as ``clock_slew_limit`` with
``set_max_transition -clock_path`` on each clock.

The measurement
---------------

``make clock-slew`` runs ``scripts/measure_clock_slew.tcl`` on
``build/lzc/9_final.odb`` with the platform's extraction rules, as
``make layout-checks`` does. It walks each tree from its source port through
buffers, inverters, clock gates and any other logic down to the register and
register file clock pins, and each forwarded clock up from its output port to
the leaf that feeds it. It reads the late slew, rise or fall, at every pin of
every tree in both modes at SS, FF and TT, takes the limit of each mode from
its constraints, and prints one ``PASS`` or ``FAIL`` line per clock, mode and
corner with the worst pin and the pin count. It exits 1 on a pin over the
limit, a clock without pins, a clock that reaches no register, a pin without
a slew, a mode without a limit, an unreadable input or a clock net without
wires. Figures go to
``build/lzc/reports/clock_slew.txt``. A run takes about one minute with four
threads. ``make signoff`` runs it after the layout checks.

Given ``CLOCK_SLEW_ESTIMATE=1`` and an unrouted database, it estimates wires
from the placement instead, as the clock tree stage does, so that a tree can be
judged before routing. Those figures are estimates: 55.2 ps on R7's clock tree
database and 58.6 ps on R8's for ``core_clk`` at SS, against 53.5 and 60.0 ps
routed. Nothing below rests on them.

Before
------

On R7 the check failed only at the forwarded clock pins at SS, where the lane
output buffer ``BUFx2_ASAP7_75t_R`` drives the 10 fF pin load. Both modes gave
the same figures to 0.1 ps.

::

    FAIL tx_fclk0_func_ss 81.5 ps at tx_fclk0, 9 pins, 2 over (at most 80.0)
    FAIL tx_fclk1_func_ss 81.7 ps at tx_fclk1, 9 pins, 2 over (at most 80.0)
    clock slew checks: 32 passed, 4 failed

Changes
-------

- The lane group output buffers, the 132 data outputs and both forwarded
  clocks, are swapped for ``BUFx4_ASAP7_75t_R`` at the clock tree stage
  (``lane_buffer`` in ``flow/settings.tcl``). At 10 fF and 40 ps in, its
  delay at SS is 64.7 ps against 66.0 for ``BUFx2``, and its transition 46 ps
  against 78, so data and clock keep one buffer type and matched delays.
- With the limit in the constraints, the tree builder took its slew aim from
  it (61.6 ps at the registers, where R7 had 33.1 from the libraries) and built
  larger leaves, 142 of them on ``BUFx4_ASAP7_75t_SL``. ``core_clk`` skew at FF
  rose to 20.3 ps in R8. ``clock_tree_synthesis -sink_clustering_size 24`` in
  ``flow/cts.tcl`` caps the leaves, which gave R9.

Every stage reads the functional constraints, so the placement moved too,
although synthesis and the floorplan came out the same byte for byte. Placing
R7's scan database with the old constraints gave R7's placement again, so the
new clock path limit alone moved it. Lifting it to 320 ps in the placement
stage did not bring R7's placement back.

Trials
------

Each trial took R8's placement through the tree, routing, the ECO stage and
the GDS in a build folder of its own. The limit at the tree stage was set
before ``clock_tree_synthesis`` and the constraints read again after it.

.. list-table::
   :header-rows: 1

   * - Tree
     - ``core_clk`` insertion SS (ps)
     - ``core_clk`` skew SS, FF (ps)
     - ``rx_fclk1`` insertion SS (ps)
     - Worst clock slew SS (ps)
   * - R7
     - 204.0
     - 16.9, 13.8
     - 118.8
     - 81.5 (``tx_fclk1`` 81.7)
   * - R8, aim from the limit
     - 203.8
     - 18.2, 20.3
     - 127.6
     - 60.0
   * - R9, leaves of 24 at most
     - 200.8
     - 16.8, 16.2
     - 133.2
     - 57.1
   * - aim 33.1 ps (limit 43 at the tree stage)
     - 221.7
     - 17.2, 18.7
     - **153.7**
     - 48.7
   * - aim 33.1 ps, leaves of 24 at most
     - 220.1
     - 20.9, 17.9
     - 127.1
     - not measured
   * - aim 38.5 ps (limit 50 at the tree stage)
     - 214.3
     - 25.9, 17.5
     - 130.3
     - 48.7
   * - leaves of 24 at most, no ``BUFx4_ASAP7_75t_SL``
     - 206.4
     - 23.9, 17.1
     - 125.3
     - not measured

A sharper aim made the tree deeper and later on this placement, and one trial
broke the 150 ps ``rx_fclk1`` limit. R9 is kept.

After
-----

R9 passes every check, 36 of 36, in both modes at every corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pins R7, R9
     - SS R7, R9 (ps)
     - FF R7, R9 (ps)
     - TT R7, R9 (ps)
   * - ``core_clk``
     - 11,588, 11,828
     - 53.5, 57.1
     - 43.7, 43.4
     - 45.8, 46.9
   * - ``tx_fclk0``
     - 9, 9
     - **81.5**, 48.4
     - 35.1, 22.4
     - 50.9, 31.2
   * - ``tx_fclk1``
     - 9, 9
     - **81.7**, 48.4
     - 35.2, 22.4
     - 51.1, 31.2
   * - ``rx_fclk0``
     - 786, 784
     - 26.5, 29.5
     - 19.9, 20.5
     - 21.5, 21.9
   * - ``rx_fclk1``
     - 758, 782
     - 46.5, 40.5
     - 33.7, 23.6
     - 37.1, 29.1
   * - ``ring_clk``
     - 210, 200
     - 51.8, 50.1
     - 29.5, 28.3
     - 36.8, 35.5

The ``core_clk`` pins of R9 are 1,312 on tree cells, 10,475 register clock
pins, 40 register file clock pins and the port. The worst pins are tree
buffer inputs on ``core_clk`` and ``ring_clk`` (``clkbuf_leaf_19__013161_/A``
and ``clkbuf_0_ring_clk/A`` at SS), capture flops on the receive clocks, and
the pins themselves on the forwarded clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - R9
   * - setup at SS, ECO stage (ps)
     - +11.1
     - +14.2
   * - hold at FF, ECO stage (ps)
     - +6.2
     - +8.5 (shift), +9.0 (func)
   * - ``core_clk`` insertion at SS (ps)
     - 204.0
     - 200.8
   * - ``core_clk`` skew at SS, FF (ps)
     - 16.9, 13.8
     - 16.8, **16.2**
   * - lane group skew at SS (ps)
     - 28.2, 26.3
     - 22.2, 21.6
   * - lane group skew at FF (ps)
     - 10.9, 10.2
     - 8.9, 8.5
   * - ``rx_fclk0``, ``rx_fclk1`` insertion at SS (ps)
     - 116.1, 118.8
     - 119.6, 133.2
   * - SLVT share
     - 11.8%
     - 14.6% (7,697 of 52,880)

The sign-off command's slack, electrical and clocks checks on R9's final DEF
(``signoff run signoff/lzc.toml --only slack,electrical,clocks``) passed 36
of 36, 13 of 13 and 28 of 28 items, with setup +23.1 ps (func SS) and hold
+8.3 ps (shift FF), against +11.5 and +6.2 ps in the whole run on R7. It gave
``clock_latency_ns`` 0.177, ``clock_skew_ns`` 0.0147 and ``clock_slew_ps``
33.3. Its ``sdc``, ``constrained`` and ``exceptions`` checks, run alone on R8
with the new constraints, passed 25, 19 and 3 items.

The electrical check reads the limit (its effective constraints hold
``set_max_transition -clock_path 0.080000`` for each of the six clocks), but
its slew report names a data pin as the worst at SS, ``rebuffer729/A`` at
270 ps against the 320 ps Liberty limit, 49.9 ps of slack. The project's
check and the layout tool's own ``report_check_types -max_slew`` both read
57.1 ps against 80 ps, 22.9 ps of slack, at ``clkbuf_leaf_19__013161_/A``.
So the sign-off report, as read, does not show the clock path limit binding,
and ``make clock-slew`` is what holds it.

On R9, ``make scan-sim`` passed all 20 chains, ``make equiv
EQUIV_STAGE=9_final`` proved the final netlist equal to the RTL, and
``make layout-checks`` passed 25 of 25.

Bad inputs
----------

``make clock-slew-selftest`` runs the script twice and passes only if both
runs fail. On R9's final layout with ``CLOCK_SLEW_LIMIT=1`` every clock fails
on measured figures, none as not measured::

    FAIL core_clk_func_ss 57.1 ps at clkbuf_leaf_19__013161_/A, 11828 pins, 11828 over (at most 1.0)
    FAIL tx_fclk0_func_ss 48.4 ps at tx_fclk0, 9 pins, 9 over (at most 1.0)
    FAIL ring_clk_shift_tt 35.5 ps at clkbuf_0_ring_clk/A, 200 pins, 200 over (at most 1.0)
    clock slew checks: 0 passed, 36 failed

On ``6_cts.odb``, which has no routes, it stops before it extracts::

    FAIL routing: 850 of 850 clock nets of build/lzc/6_cts.odb have no wires, so no slew is measured
    clock slew checks: 0 passed, 1 failed

A database that does not exist was run by hand and exited 1 with
``FAIL cannot read build/lzc/9_missing.odb``.

Not checked
-----------

- The fail on a clock without pins or registers and on a mode without a limit
  was not seen, since no bad constraints file was run.
- ``core_clk`` skew at FF is 2.4 ps over R7's, at 16.2 against the 60 ps
  limit. No tree of the trials came back to R7's 13.8 on the moved placement.
- The register files have typical views only, so their clock pins load the
  tree with the typical pin capacitance at every corner.
- The script takes the limit from the ``clock_slew_limit`` variable of each
  constraints file. It does not prove that the file's
  ``set_max_transition -clock_path`` lines use it.
- ``make handoff-check`` and ``make reset-x-sim`` were not run on R9, nor a
  whole sign-off run.
- ``runs/signoff.csv`` still holds R7's figures, and R9's hold slack is over
  2% from them, so the ``record`` check of the next whole run will fail until
  that run records afresh.
