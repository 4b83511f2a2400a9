Clock trees and routing, first full pass
========================================

These runs took the placed ``lzc`` through the clock trees, global and
detailed routing, the routed repair, fill and stream out
(``make finish THREADS=4`` with ``route.mk`` included), in a build folder
outside the repository. The RTL, placement flow and constraints were those of
the tree at commit ``675f0a1``. Every figure is from the flow's own timing on
wires extracted with the platform's rules, unless it is marked as sign-off's.
Figures that rest on the register files are estimates, because the macros have
typical views only.

Result
------

The design reaches a routed database, a final DEF and a GDS. Timing is met in
both modes at both corners. The router leaves 5,063 violations, all but four
of them at the pins of the register files, which
``route_register_file_pins.rst`` explains. With that cause removed, the same
scripts route with no violation.

.. list-table:: Worst slack by stage (ps), kit register file abstracts
   :header-rows: 1

   * - Stage
     - Setup, func SS
     - Hold, func SS
     - Setup, func FF
     - Hold, func FF
     - Hold, shift FF
   * - clock trees, before repair
     - -19.7
     - -31.7
     - 71.5
     - -30.2
     - -30.2
   * - clock trees, after repair
     - 18.3
     - 17.8
     - 61.7
     - 4.1
     - 4.1
   * - global route, before repair
     - 2.7
     - 16.6
     - 61.1
     - 0.5
     - 0.5
   * - global route, after repair
     - 6.7
     - 17.6
     - 60.5
     - 3.8
     - 3.8
   * - detailed route, extracted
     - 7.1
     - 18.5
     - 61.3
     - 4.4
     - 4.4

Total negative slack is 0 for setup and hold after every repair. Setup in the
shift mode has more than 200 ps at SS.

.. list-table:: Clocks after routing, midway between early and late (ps)
   :header-rows: 1

   * - Clock
     - Insertion at SS
     - Skew at SS
     - Insertion at FF
     - Skew at FF
   * - ``core_clk`` registers
     - 185.2 to 204.3
     - 19.1
     - 109.2 to 126.8
     - 17.6
   * - ``core_clk`` register file clock pins
     - 190.0 to 205.9
     -
     - 112.6 to 123.0
     -
   * - ``rx_fclk0``
     - 112.2 to 116.2
     - 4.0
     - 67.5 to 73.7
     - 6.2
   * - ``rx_fclk1``
     - 126.6 to 129.4
     - 2.7
     - 75.8 to 81.1
     - 5.3
   * - ``ring_clk``
     - 78.9 to 80.6
     - 1.7
     - 45.6 to 47.9
     - 2.3

.. list-table:: Lane group data against the forwarded clock at the pins (ps)
   :header-rows: 1

   * - Lane group
     - SS
     - FF
   * - 0
     - -25.4 to +15.4
     - -6.9 to +9.5
   * - 1
     - -23.8 to +11.0
     - -10.2 to +7.6

.. list-table:: Cells and run time
   :header-rows: 1

   * - Item
     - Value
   * - cells after routing, without taps, fill and register files
     - 54,205 (49,838 placed), 8,669 um2
   * - utilization
     - 66.4%
   * - hold buffers
     - 2,548 after the trees, 3,584 after global route
   * - clock buffers
     - 747
   * - SLVT share
     - 11.4%
   * - global route
     - 521,697 um, 19 gcell edges over the adjusted capacity by one
       track each, none short of real tracks
   * - stage times, 4 threads
     - trees 81 s, routing 222 s (detailed route 175 s), repair 19 s,
       fill and GDS 39 s
   * - peak memory
     - 5.2 GB

Decisions
---------

Hold at the fast corner. The first tree was repaired at SS alone. Read at FF,
hold then failed by 12.9 ps with 2,306 ps of TNS, all on register file write
data and enables (55 ps of hold against about 30 ps of clock to output). Every
stage after placement now reads the slow and fast libraries and repairs in
both, which brought FF hold to +4.1 ps after the trees.

The shift mode. Sign-off on an earlier routed database failed hold in the
shift mode by 23.1 ps on 132 paths from ``phy_rx*`` to the capture flops,
whose input delay there is 0 against the mean arrival. The stages now time
both modes as scenes (``func`` and ``shift``, each at SS and FF), and hold
repair pads those inputs. Sign-off's hold in shift is now +6.8 ps at FF.

Forwarded clock delay. Each forwarded clock inverter sits on the leaf of its
launch flops, but without a delay the clock leaves the pin about 40 ps ahead
of the data, because the flops' clock to output is longer than the inverter.

.. list-table:: Delay buffers ahead of each ``u_fclkN_inv`` (SS, after the trees)
   :header-rows: 1

   * - Buffers
     - Data against clock
   * - none
     - about +40 ps on a sampled bit
   * - one ``BUFx2``
     - +2.0 to +27.9 ps
   * - two ``BUFx2``
     - -25.8 to +14.2 ps

Hold buffers on lane data. In one pass with the trial register file abstracts
the lane skew at SS grew from -25.1 to +17.4 ps after the trees to +2.3 to
+39.8 ps after routing, because hold repair at global route had put
``BUFx4`` cells between the output inverters and the lane output buffers of
some bits. Those ports had over 40 ps of hold slack. The nets into the lane
output buffers and into their driving gates are now ``dont_touch`` from the
tree stage on, and the same pass then routed to -21.4 to +21.7 ps.

Scan enable slew. Sign-off found 12 pins of the scan enable tree at 347 ps
against the 320 ps limit at SS. Case analysis holds ``scan_en`` in both
modes, so the flow's timer did not see them. ``repair_design -case_ports`` at
the tree and at global route cleared them.

Clock tree settings. The trees use LVT buffers with an SLVT ``BUFx16f`` root,
``-max_skew 40`` and no non-default rule. Trunks are routed on M5 to M7. The
register file clock pins stay on the register tree, where they land within
the flops' spread, so they are not taken off it.

Not run or not checked
----------------------

- Sign-off was run only on the routed database of the register file trial
  (``--only placement,macros,grid,routing,slack,clocks,electrical``), not on
  the database with the kit abstracts. That trial's figures are in
  ``route_register_file_pins.rst``.
- Sign-off's electrical check fails on ``ll_tx_ack``, ``phy_rx1_start`` and
  ``phy_rx1_valid``, which meet logic with no port buffer. The buffers are
  already gone in the placed database, where setup repair removed or merged
  them, so the later stages inherit the fault.
- DRC, LVS, antenna, power and IR drop were not run. The GDS was read back
  once: its only empty cells are the two register file masters.
- The routed netlist has not been through the equivalence check.
- The routed repair had nothing to do in these runs. Its repair branch was run
  once by hand on the trial database: it added 132 hold buffers and routed
  them with no violation and no open net.
