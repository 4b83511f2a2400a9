Runs
====

Each row is one run of the flow at full size, in a build folder of its own
outside the repository. Setup and hold are the flow's own figures at SS with
5% OCV, 20 ps setup and 8 ps hold uncertainty, on wires estimated from the
placement and with ideal clocks, so hold is not yet meaningful. Routability is
the global route check of a copy of the placement (the tightest area against
what detailed routing fills with ease). No run was routed, so there is no DRC
count yet. Area is all cells, taps and register files (``report_design_area``),
and cells count the placed netlist without taps and register files.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Routability
     - DRC
     - Area (um2)
     - Cells
     - SLVT
     - Record
   * - P0, flow as handed over
     - placement
     - -80.2
     - -4,470
     - +16.0
     - routes, 121%
     - not routed
     - 13,701 (64%)
     - 49,821
     - 6.9%
     - ``place_timing.rst``
   * - P1, repair_timing, lane buffers held, forwarded clock latency
     - placement
     - +8.8 (-47.7 by the SDC alone)
     - 0
     - +16.2
     - routes, 121%
     - not routed
     - 13,692 (64%)
     - 49,610
     - 9.1%
     - ``place_timing.rst``
   * - P2, lane group bands over the south pins
     - placement
     - -4.9
     - -4.9
     - +16.4
     - routes, 119%
     - not routed
     - 13,710 (64%)
     - 49,690
     - 10.1%
     - ``place_forwarded_clock.rst``
   * - P3, stronger timing weights in global placement (not kept)
     - placement
     - +14.3
     - 0
     - +15.9
     - routes, 119%
     - not routed
     - 13,742 (64%)
     - 49,930
     - 9.6%
     - ``place_timing.rst``
   * - P4, flow and RTL at ``675f0a1``
     - placement, equivalence, early sign-off
     - +6.6 (-42.1 by the SDC alone)
     - 0
     - +15.9
     - routes, 121%
     - not routed
     - 13,735 (64%)
     - 49,838
     - 9.8%
     - ``equiv_placed.rst``
   * - P5, flow and RTL at ``3d13a35``
     - placement, equivalence, early sign-off
     - +14.1 (-42.4 by the SDC alone)
     - 0
     - +17.1
     - routes, 121%
     - not routed
     - 13,726 (64%)
     - 49,789
     - 10.9%
     - ``place_checks.rst``, ``equiv_placed.rst``

P0 to P2 ran on the RTL of the tree before ``235de68``, P3 and P4 on that of
``675f0a1`` and P5 on that of ``3d13a35``. P5 synthesized to 45,097 cells
(SLVT 7.4%). The spread between P1, P2, P4 and P5 (-4.9 to +14.1 ps) is what
unrelated changes move the placement by, so a single run decides nothing finer
than about 15 ps.

The CI targets on P5, each from the state that the one before left, on a
machine shared with other runs:

=================== ========= ===========================================================
Target              Time      Result
=================== ========= ===========================================================
``place``           48 s      synthesis to placement from a clean folder, four threads
``check-floorplan`` 10 s      every check passes
``equiv``           18 s      equivalent (eqcheck exit 0, 16 s of it in eqcheck)
``early``           212 s     SIGNOFF PARTIAL, lock, placement, constrained, exceptions
                              and sdc passed in both modes
=================== ========= ===========================================================

The picture ``doc/images/lzc_placed.png`` is the placement of P5. It is made by
``make picture``, which draws ``5_place.png`` from the placed DEF and copies it
there, and it is committed as it was made.
