Runs
====

Placed runs
-----------

Each row is one run of the flow at full size, in a build folder of its own
outside the repository. Setup and hold are the flow's own figures at SS with
5% OCV, 20 ps setup and 8 ps hold uncertainty, on wires estimated from the
placement and with ideal clocks, so hold is not yet meaningful. Routability is
the global route check of a copy of the placement (the tightest area against
what detailed routing fills with ease). Area is all cells, taps and register files (``report_design_area``),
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
``equiv``           18 s      equivalent (exit 0, 16 s of it in the checker)
``early``           212 s     SIGNOFF PARTIAL, lock, placement, constrained, exceptions
                              and sdc passed in both modes
=================== ========= ===========================================================

The picture ``doc/images/lzc_placed.png`` is the placement of P5. It is made by
``make picture``, which draws ``5_place.png`` from the placed DEF and copies it
there, and it is committed as it was made.

Routed runs
-----------

Each row is one run of the flow from the RTL to GDS (``make finish``), eight
threads, about 3.5 to 4.5 minutes. Setup and hold are the ECO stage's figures
on extracted wires, the worst of both modes, setup at SS and hold at FF, with
the same margins as above. The global route had no overflow in any run. DRC
is the router's violation count at the end. Cells count the final layout
without fillers, taps and register files.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ps)
     - Hold WNS (ps)
     - DRC
     - Cells
     - SLVT
     - Record
   * - R0
     - first routed pass on the kit's register file abstracts
     - +7.1
     - +4.4
     - 5,063
     - 54,205
     - not read
     - ``route_first_pass.rst``, ``route_register_file_pins.rst``
   * - R1
     - corrected 128x64 abstract (trial)
     - +24.7
     - +6.7
     - 0
     - not read
     - 12.0%
     - ``route_register_file_pins.rst``
   * - R2
     - R1 in the flow, port buffers held
     - +14.8
     - -2.3 (lane scan inputs)
     - 0
     - about 54,000
     - 13.6%
     - ``layout_checks.rst``
   * - R3
     - SLVT clock trees, own buffer on lane scan inputs
     - +18.1
     - +6.7
     - 0
     - 53,820
     - 15.4%
     - ``layout_checks.rst``
   * - R4
     - reset bypass from kit cells
     - +26.2
     - +5.1
     - 0
     - not read
     - not read
     - ``signoff_run1.rst``
   * - R5
     - receive framing flags reset
     - +22.1
     - +7.4
     - 0
     - not read
     - not read
     - ``signoff_run1.rst``
   * - G1 to G4
     - power grid trials
     - +12.3 to +16.5
     - +4.1 to +5.7
     - 0 to 41
     - not read
     - not read
     - ``grid_drop.rst``
   * - R6
     - adopted grid, frozen outline
     - +11.1
     - +6.2
     - 0
     - 52,717
     - 11.8%
     - ``grid_drop.rst``

   * - R7
     - M9 straps in groups of 2 um straps
     - +11.1
     - +6.2
     - 0
     - 52,717
     - 11.8%
     - ``grid_drop.rst``, ``signoff_run2.rst``
   * - R8
     - clock slew limit in the constraints, ``BUFx4`` lane output buffers
     - +18.2
     - +7.6
     - 0
     - not read
     - 12.7%
     - ``clock_slew.rst``
   * - R9
     - leaf clusters of 24 sinks at most
     - +14.2
     - +8.5
     - 0
     - 52,880
     - 14.6%
     - ``clock_slew.rst``
   * - R10
     - M9 strap pairs centred under their bumps (``e330ddb``)
     - +11.8
     - +6.1
     - 0
     - 53,178
     - 11.6%
     - ``port_buffers.rst``
   * - R11
     - port buffers fixed beside their pins
     - +15.4
     - +4.5
     - 0
     - 52,970
     - 12.4%
     - ``port_buffers.rst``

R0 and R1 ran on the RTL of ``3d13a35``, R2 to R4 on that of ``b03571e`` with
the reset bypass of R4, and R5, the grid trials, R6 and R7 on the frozen RTL.
R2 read 168 ps of ``rx_fclk0`` insertion against the 150 ps limit, which led
to the SLVT trees of R3. The first whole sign-off run was made on R5. R8 and
R9 ran on the frozen RTL at four threads, and their placement differs from
R7's because it reads the new clock path limit. R10 and R11 ran at four
threads on the RTL with the two receive changes after the freeze
(``runs/rtl_freeze.rst``), without the clock path limit.
