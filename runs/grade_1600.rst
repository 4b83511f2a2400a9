1.6 GHz grade: closure
======================

The 1.6 GHz grade is release 1.1 at 0.625 ns on ``core_clk``, ``rx_fclk0``
and ``rx_fclk1``, in release 1.0's outline and pins (the 1.6 GHz grade section
of ``doc/plan.rst``). It closed on the first full attempt by implementation
alone: no RTL change, no region and no useful skew. This record gives the
misses it started from, the runs that found the causes and the figures of the
closing run T4. The release run that rebuilt it from a clean checkout is in
``release_1_2.rst``.

Where release 1.1 fails at 0.625 ns
-----------------------------------

``make GRADE=1600 failing-paths LAYOUT_DB=build/lzc_eco1/9_final.odb`` times
release 1.1's routed layout (R16) under the grade's constraints on extracted
wires. Setup at SS fails at 457 endpoints, all captured by ``core_clk``; hold
at FF, the PHY window, RX capture and the crossings meet::

    check scene      cause                          endpoints  worst_ps
    setup func_slow  insert forwarding loop                46     -38.1
    setup func_slow  north ports                          170     -36.4
    setup func_slow  table macro to candidate              54     -35.5
    setup func_slow  history macro to verify               57     -35.1
    setup func_slow  receive parser and copy               94     -33.1
    setup func_slow  verify to packer, token carry         28     -31.4
    setup func_slow  ingress window                         8     -25.6

The worst paths of each group (``make paths`` with the grade's constraints on
the same layout) give the margins that did not fail: ``tx_fclk0`` +23.7 ps and
``tx_fclk1`` +7.0 ps on the PHY window, ``rx_fclk0`` +135.1 ps and
``rx_fclk1`` +84.0 ps, hold +6.8 ps (shift mode, ``rx_fclk1``), and +129.6 ps
on the crossing bounds.

Run T0 synthesized release 1.1's sources at 0.625 ns and placed them on the
release 1.0 floorplan with release 1.1's flow settings. Synthesis gave 44,854
cells, 5.4% SLVT, against 45,071 and 8.0% at 0.6779 ns. Setup repair at
placement ended at -52.6 ps and the legalized placement at -61.1 ps (TNS
-9,038 ps), with 5,247 um2 of the core free. The repair stopped because its
price of period against area was met: each further step gained less period
than the area that it cost. It had changed the threshold of 21,244 cells and
left SLVT at 7.9%.

Placement probes
----------------

T1 to T3 placed T0's scan database again with the repair's price of period
raised, each judged at placement. The layout tool's own settings are in
``tools/layout_options.tcl``, and ``flow/grade_1600.tcl`` chooses them.

.. list-table::
   :header-rows: 1

   * - Run
     - Repair setting
     - Placed setup
     - TNS
     - SLVT
   * - T0
     - the tool's own price
     - -61.1 ps
     - -9,038 ps
     - 7.9%
   * - T1
     - 20% of area for 1% of period, near misses closed
     - -35.7 ps
     - -2,212 ps
     - 13.0%
   * - T2
     - T1 at high effort
     - -34.1 ps
     - -3,153 ps
     - 13.2%
   * - T3
     - T2 at 30% of area for 1% of period
     - -40.6 ps
     - -3,752 ps
     - 13.3%

The price took half of the miss and lifted SLVT to 13%. A higher price gave
nothing more (T3), and the worst path of T1 and T2 became ``ll_tx_retry`` to
the lane registers at -34 to -35 ps, which starts with the held RVT buffer.
The worst path of T2 shows the cause. Of the time that ``ll_tx_retry`` has
after its 340 ps, 34.9 ps went to the held RVT ``BUFx2`` beside the pin::

    340.0  340.0 v input external delay
      3.1  343.1 v ll_tx_retry (in)
     34.9  377.9 v input3/Y (BUFx2_ASAP7_75t_R)
     14.0  392.0 ^ rebuffer5714/Y (INVx4_ASAP7_75t_SL)
    ...
     13.4  612.2 ^ _050188_/Y (INVx4_ASAP7_75t_SL)
      2.0  614.2 ^ u_tx_lanes.phy_tx1_data[40]$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_SL)
                 -34.1   slack (VIOLATED)

T4 therefore took T2's setting and made the held port buffers SLVT
(``BUFx2_ASAP7_75t_SL``), the one change that the paths called for. The
buffers stay held and beside their pins, and the external driver of the
limits stays ``BUFx2_ASAP7_75t_R`` in the grade's constraints.

The closing run
---------------

T4 is ``make GRADE=1600 finish`` with eight threads, from synthesis to GDS,
in about nine minutes, six of them in the clock tree stage's repair. The
release run R17 and a CI run, each from a clean checkout, rebuilt its DEF
byte for byte.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
   * - placement, ideal clocks
     - -8.1 ps (a lane group pin on its ideal forwarded clock)
     - not judged
   * - clock trees, before repair
     - -40.4 ps
     - -34.8 ps
   * - clock trees, after repair
     - -12.9 ps
     - +5.8 ps
   * - global route, before repair
     - -5.6 ps (5 endpoints, ``probe_forward``)
     - +1.4 ps
   * - global route, after repair
     - +11.2 ps
     - +7.3 ps
   * - detailed route, extracted
     - +15.8 ps
     - +5.1 ps
   * - routed repair stage
     - nothing to repair
     - nothing to repair
   * - sign-off (``signoff run signoff/lzc_1600.toml``)
     - +13.3 ps
     - +5.5 ps

Global routing ended with 16 gcell edges over their derated capacity, all
with free tracks, and detailed routing with no violation. The worst setup path
of the routed layout is ``ll_tx_retry`` to ``u_tx_checkpoint.rewind_flit[6]``
at +15.8 ps, and from ``ll_tx_retry`` hold at FF has +34.2 ps. The forwarding
loop met, so the region that the plan held in reserve was not built, and the
tree builder was left as in release 1.0 (no useful skew).

The whole sign-off command on T4 passed 28 checks. It failed ``goals`` on
release 1.1's three size rows, which the grade carries (0.525, 0.167 and 0.6
against 0.9), and ``record``, because ``runs/signoff.csv`` had no row for the
grade yet. Static drop read 2.31% on VDD and 2.81% on VSS against 3%, with the
grade's macro power. The project's layout checks passed 29 of 29: SLVT 19.8%,
``core_clk`` insertion 199.3 ps and skew 19.5 ps, TX skew 26.3 and 20.2 ps with
window setup +27.1 and +16.1 ps at SS, ``rx_fclk`` insertion 134.3 and
130.0 ps, and the outline filled to 62.2% by the netlist and 67.0% by the
layout.

The lane registers changed threshold against release 1.0: all 132 are SLVT
in the grade (12 LVT or RVT in 1.0) and 18 are larger. The lane output
buffers, the forwarded clock inverters and their delay buffers are the same
cells as in release 1.0.

Hand-off views
--------------

``make GRADE=1600 handoff-check`` passed 343 of its 346 comparisons and
failed three, each by a few picoseconds:

- The SS and TT timing models give the latest arrival for setup at
  ``ring_in[0]`` 5.6 and 3.1 ps earlier than flat timing of the hand-off
  netlist and parasitics, against 3.0 ps allowed. The arc has 1,643 ps of
  slack. In release 1.1 the same comparison differed by 0.8 ps. The grade's
  path starts with an SLVT port buffer driving nine loads and passes an
  ``OR2`` that drives 16, where the model's tables interpolate further from
  the flat result. It was not traced further here (see
  ``handoff_ring_in.rst``).
- At FF the hand-off netlist has 40.3 ps of setup slack and the routed repair
  stage reported 35.1 ps, 5.2 ps apart against 5.0 allowed. Sign-off reads
  41.2 ps. The routed repair stage times both corners in one session, where
  the forwarded clocks' latency mixes the corners, and its figure is the
  one that is off.

Both stand in ``signoff/pending`` as listed misses of ``make signoff``.

Not run
-------

T4 is one placement at one thread count. No seed was drawn again, so the
15.8 ps says nothing finer than the spread of about 15 ps that unrelated
changes move a placement by (``runs.rst``). The probes ran at placement only.
The region for the forwarding loop, useful skew and a stronger grid were
planned as further steps and not tried, because nothing needed them.
