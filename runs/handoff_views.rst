Hand-off views
==============

``lzc`` goes to chip integration as a hard block. ``make handoff`` writes its
views from the final layout (``build/lzc/9_final.odb``) into
``build/lzc/handoff/``, and ``make handoff-check`` checks each of them. The
figures below come from run R15, the release layout (``runs/runs.rst``), and
were read in its build folder. Its hand-off sessions ran with four threads.

.. list-table::
   :header-rows: 1

   * - File
     - Size (bytes)
     - Contents
     - Written by
   * - ``lzc.gds``
     - 90,507,394
     - a copy of ``9_final.gds``, top cell ``lzc``
     - make
   * - ``lzc.lef``
     - 95,926
     - LEF 5.8, one ``MACRO lzc`` of ``CLASS BLOCK`` with its size, pins,
       supply straps and obstructions
     - ``flow/handoff.tcl``, in the layout tool
   * - ``lzc.v``
     - 7,288,304
     - module ``lzc``, 53,456 instances with the 20 register files, without
       taps and fillers
     - ``flow/handoff.tcl``
   * - ``lzc.spef``
     - 70,956,322
     - IEEE 1481-1999, design ``lzc``, parasitics of 55,164 nets in ns, pF
       and ohm
     - ``flow/handoff.tcl``
   * - ``lzc_func.sdc``, ``lzc_shift.sdc``
     - 8,235 and 6,465
     - the constraints of both modes, reading with the hand-off folder alone
     - ``flow/handoff.tcl``
   * - ``lzc_crossings.sdc``
     - 1,702
     - the bounds between the block's asynchronous clocks, for the top
     - ``flow/handoff.tcl``
   * - ``lzc_func_SS.lib``, ``_FF``, ``_TT``, ``lzc_shift_SS.lib``, ``_FF``,
       ``_TT``
     - 1,562,501 to 1,626,388
     - a timing view of each mode at each corner
     - ``flow/handoff_model.tcl``, one session for each view

One session writes the abstract, the netlist, the parasitics, both modes'
constraints and the crossing bounds. Each timing view is then written in a
session of its own, with only that corner's cell libraries and the register
files' typical views loaded, because a fast view written beside the slow
libraries takes the slow clock-to-output and hides hold misses at the top.

Abstract
--------

The abstract is 184.248 x 122.850 um with 600 pins. The 598 signal pins are
the layout's own shapes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - 60
   * - north
     - M5
     - 268
   * - south
     - M5
     - 270

``VDD`` and ``VSS`` are the M9 straps of the grid as built in R15. Each rail
has a pair of 2.0 um straps under every column of its bumps, 6.4 um apart
and centred on the column, so the straps stand 3.2 um either side of it. The
columns are 50 um apart, and those of ``VSS`` lie 25 um east of those of
``VDD``. Every strap runs from y = 2.151 to 120.699 um.

.. list-table::
   :header-rows: 1

   * - Pin
     - Straps
     - Bump columns (x, um)
     - Strap centres (x, um)
   * - ``VDD``
     - 8
     - 17.16, 67.16, 117.16, 167.16
     - 13.96, 20.36, 63.96, 70.36, 113.96, 120.36, 163.96, 170.36
   * - ``VSS``
     - 6
     - 42.16, 92.16, 142.16
     - 38.96, 45.36, 88.96, 95.36, 138.96, 145.36

All x values are from the die's origin. The grid below M9 has no pins and is
covered by the obstructions. ``flow/settings.tcl`` sets it at each rail's
own pitch: M5 straps of 0.216 um at 5.4 um, M6 of 0.544 um and M7 of
0.288 um at 10.8 um, and M8 of 2.0 um at 6.0 um.

Every metal layer from M1 to M9, and the threshold-voltage layers, is one
obstruction over the whole block, so the top routes around the block and
reaches its pins at the edge.

The abstract holds no antenna figures. The kit's technology LEF states no
antenna rule and its cell LEFs give no gate or diffusion area, so there is
nothing to compute ``ANTENNAGATEAREA`` or ``ANTENNADIFFAREA`` from and no
rule at the top that would read them. The check below fails once the kit
gains such statements, and the figures must then be added.

Netlist and parasitics
----------------------

The netlist is written as ``flow/netlist.tcl`` writes it for the equivalence
check, without power connections and without the taps and fillers. In R15
it equals ``build/lzc/9_final.v`` byte for byte.

The platform's extraction rules hold one RC corner, so one SPEF serves every
Liberty corner. It keeps the 367,344 coupling capacitances, each listed under
both of its nets, and the nets' totals add up to 74.23 pF. The layout has
187 cell outputs that drive nothing (carry and sum outputs of full adders),
which have no wire and no entry in the SPEF. OpenSTA lists them as
unannotated drivers. Every net with a load is annotated.

Constraints
-----------

The constraints in ``constraints/`` source ``/opt/signoff/sdc.tcl`` and count
the port budgets from ``at_mean_arrival``, which finds at run time the
register clock pin nearest the mean clock arrival. In each hand-off copy,
every ``at_mean_arrival`` call is replaced by the pin that it returns on the
final layout with SS and FF loaded together, and the ``source`` line by
``set_propagated_clock [all_clocks]``. The hand-off script stops if the
constraints source any other file or still call a procedure of ``sdc.tcl``
after the replacement, so a copy never depends on a file outside the
hand-off. The reference pins are registers of ``lzc.v``, so the copies hold
for this netlist only, as every other view does. Both modes count from the
same pins. The clock path transition limits (``set_max_transition
-clock_path``, 80 ps) are carried unchanged.

.. list-table:: Reference pins, R15
   :header-rows: 1

   * - Clock
     - Reference pin
   * - ``core_clk``
     - ``u_rx_copy.address_choice[2][0]$_DFF_P_/CLK``
   * - ``rx_fclk0``
     - ``u_rx_fifo0.g_entry[3].stored[54]$_DFF_P_/CLK``
   * - ``rx_fclk1``
     - ``u_rx_fifo1.g_entry[4].stored[47]$_DFF_P_/CLK``
   * - ``ring_clk``
     - ``u_ring_node.counters[30]$_SDFFE_PP0P_/CLK``

Crossing bounds for the top
---------------------------

The timing views hold only arcs at the block's pins, so the bounds between
the block's clocks are not in them. ``lzc_crossings.sdc`` carries the
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` lines
between clocks from the block's constraints, with the bound written as a
number (677.9 ps, one core clock period), and names each clock through
``lzc_clock(NAME)``, which defaults to the block's name. Set
``lzc_clock(NAME)`` before you read the file where the top's clock at pin
``NAME`` has another name. The hand-off script stops if the two modes bound
their crossings differently, since the one file serves both.

In R15 the file holds 8 exception lines, which give 12 bounds between two
clocks. Each of the six ordered pairs between ``core_clk`` and ``rx_fclk0``,
``rx_fclk1`` and ``ring_clk`` has a delay bound and no hold check. The bound
on the reset ports, which is from ports and not between clocks, is left out.
The integration notes explain the file under "Constraints for the top".

Timing views
------------

Each view is written with propagated clocks on ``lzc.spef``, from the hand-off
constraints of its mode without their ``set_driving_cell`` lines, because a
driver on the clock port would count into every arc. It holds one cell,
``lzc``, in ps and fF, with 598 pins (304 inputs, 294 outputs) and the
supply pins ``VDD`` and ``VSS``, in a library named ``lzc_MODE_CORNER``. The
operating point is 0.63 V at 100 C for SS, 0.77 V at 0 C for FF and 0.70 V
at 25 C for TT.

.. list-table:: Content of each view in R15, the same at every corner
   :header-rows: 1

   * - Content
     - ``func``
     - ``shift``
   * - setup checks at inputs
     - 300
     - 294
   * - hold checks at inputs
     - 294
     - 294
   * - clock-to-output arcs, early and late, for 292 outputs
     - 584
     - 584
   * - ``core_clk`` to ``tx_fclk0`` and ``tx_fclk1``, combinational
     - 4
     - 4
   * - insertion of the four clocks, early and late
     - 8
     - 8
   * - minimum pulse width and period of the four clocks
     - 8
     - 8

The six setup checks without a hold check in ``func`` are those of the reset
ports (one each on ``core_rst_n`` and ``ring_rst_n``, two each on
``rx0_rst_n`` and ``rx1_rst_n``), whose hold is false in the block's
constraints. In ``shift`` the resets are held by case analysis and have no
checks. ``scan_en`` and ``test_mode`` are held in both modes and have no
checks.

You need to know three things when you use the views at the top:

* The delay arcs carry no OCV derate, and the setup and hold values already
  do. Apply the constraints' 5% derate to the ``lzc`` instance as to any
  cell.
* Each output arc is given twice. The group with ``sdf_cond : "1'b1"`` holds
  the early times and the other the late ones. OpenSTA takes the larger for
  setup and the smaller for hold.
* The ``area`` of the cell is the area of its cells, 13,879.869 um2 in R15,
  not the outline. Take the outline from the abstract.

Without drivers, the view sessions of R15 read 8.3 ps of hold at FF in
``func`` and 5.2 ps in ``shift``, against 9.6 ps and 6.8 ps with the
constraints' drivers in the routed repair stage. A view holds no inner path,
so this difference does not reach the top.

Checks
------

``make handoff-check`` runs every check, prints one ``PASS`` or ``FAIL`` line
for each, and closes with the count of both. A session that ends without its
closing line counts as failed.

.. list-table::
   :header-rows: 1

   * - View
     - Check
     - Tool
   * - GDS
     - equal to ``9_final.gds``, byte for byte
     - ``cmp``
   * - abstract
     - read with the technology, cell and register file LEFs beside
       ``9_final.def``: size equal to the die, the same pins by name,
       direction, use and shapes, obstructions on M1 to M9, each supply pin
       equal to the M9 straps of the layout's grid, and no antenna statement
       in the kit's technology and cell LEFs
     - OpenROAD
   * - netlist, SPEF and constraints
     - for each mode at SS, FF and TT, in a fresh session that reads the
       kit's libraries, changes to the hand-off folder and refuses
       ``source``: the netlist links, every net with a load is annotated,
       the constraints read without a warning and name no file to read, and
       in ``func`` at SS and FF the worst setup and hold slack lie within
       5 ps of the routed repair stage's (``eco_summary.txt``)
     - OpenSTA
   * - timing views
     - the view holds ``lzc`` with its supplies, links under the netlist's
       ports with one connected pin for each port bit, and reproduces the
       flat timing of the same mode and corner within 3 ps at the ports
       listed below
     - OpenSTA
   * - crossing bounds
     - read beside each view without a warning, every bound between two
       clocks of the mode's hand-off constraints stands in the file, and
       each is set between its clocks
     - OpenSTA

For the views, the block is placed in a wrapper with the netlist's ports and
timed with the constraints' clocks, uncertainty, global derates, drivers and
loads. An output figure is the arrival after the launching clock's edge at
its port, with the constraints' load. The input figures are the latest and
the earliest time after the clock edge at which data at the input still
meets setup and hold. The same figures come from the flat timing of the
hand-off netlist, SPEF and constraints.

In ``shift`` the flat timing leaves ``scan_en`` free. OpenSTA passes no clock
edge through a clock gate whose test enable is held at 1, so with
``scan_en`` held the chains behind gates would have no path. The scan ports
reach only scan paths, so freeing ``scan_en`` adds no other path at them.
The views themselves are written with ``scan_en`` held at 1.

.. list-table:: Compared in R15
   :header-rows: 1

   * - Mode
     - Corner
     - Flat slack against the routed repair stage
     - View against the flat timing
   * - ``func``
     - SS, FF
     - setup and hold
     - 16 figures at ``phy_tx0_data[0]``, ``phy_tx1_data[63]``,
       ``pl_rx_data[0]``, ``ring_out[0]``, ``pl_tx_data[0]``,
       ``phy_rx0_data[0]``, ``phy_rx1_data[63]`` and ``ring_in[0]``
   * - ``func``
     - TT
     - printed only, because the repair stage reports no TT figures
     - the same 16 figures
   * - ``shift``
     - SS, FF, TT
     - printed only
     - 80 figures at all 40 scan ports, ``scan_out[0]`` to ``[19]`` and
       ``scan_in[0]`` to ``[19]``

Each output gives a late and an early clock-to-output, and each input a
latest arrival for setup and an earliest arrival for hold. The flat
``shift`` slacks are not compared because they are read with ``scan_en``
free, which also times the functional paths of the scan flops that shift
never uses. R15 read -1,698.4 ps of setup and -42.1 ps of hold at SS there,
against 183.0 ps and 24.6 ps in the routed repair stage with ``scan_en``
held.

Results
-------

In R15 ``make handoff-check`` passed every check and closed with::

    handoff-check: 346 passed, 0 failed

.. list-table:: Checks passed in R15
   :header-rows: 1

   * - Session
     - SS
     - FF
     - TT
   * - GDS and abstract, once
     - 9
     -
     -
   * - ``func`` flat
     - 4
     - 4
     - 2
   * - ``func`` view and crossings
     - 21
     - 21
     - 21
   * - ``shift`` flat
     - 3
     - 3
     - 3
   * - ``shift`` view and crossings
     - 85
     - 85
     - 85

The abstract, from ``logs/handoff_check_lef.log``::

    PASS pin direction, use and shapes: 0 differ from the layout
    PASS VDD: 8 straps in the abstract, 8 M9 straps in the layout's grid, widths 2.0 um, centred at x = 13.96, 20.36, 63.96, 70.36, 113.96, 120.36, 163.96, 170.36 um
    PASS VSS: 6 straps in the abstract, 6 M9 straps in the layout's grid, widths 2.0 um, centred at x = 38.96, 45.36, 88.96, 95.36, 138.96, 145.36 um
    PASS antenna: 0 antenna statements in the kit's technology and cell LEFs, 0 in the abstract
    handoff-check lef: 8 passed, 0 failed

The flat timing of ``func`` at SS and of ``shift`` at SS::

    PASS parasitics: 0 nets with loads unannotated, 187 cell outputs drive nothing
    PASS setup slack 17.4 ps, routed repair stage 14.7 ps (within 5.0)
    PASS hold slack 24.6 ps, routed repair stage 24.6 ps (within 5.0)
    handoff-check func SS: 4 passed, 0 failed

    scan ports without a path in OpenSTA: 0 of 40, not compared ()
    PASS shift: 20 scan outputs and 20 scan inputs timed, each compared
    handoff-check shift SS: 3 passed, 0 failed

The ``shift`` view at SS::

    PASS pins: 598 in the view, 598 connected, 598 port bits in the netlist
    PASS scan_out[16] late clock-to-output: view 422.6 ps, flat 421.6 ps (within 3.0)
    PASS scan_in[19] latest arrival for setup: view 3862.8 ps, flat 3861.8 ps (within 3.0)
    PASS scan_in[19] earliest arrival for hold: view -42.2 ps, flat -43.5 ps (within 3.0)
    PASS crossings: 12 bounds between two clocks in lzc_shift.sdc, 12 in lzc_crossings.sdc, 12 set beside the view
    handoff-check lzc_shift_SS.lib: 85 passed, 0 failed

.. list-table:: Worst slack in ``func``, R15 (ps)
   :header-rows: 1

   * - Corner
     - Routed repair stage
     - OpenSTA, hand-off files
   * - setup at SS
     - 14.7
     - 17.4
   * - hold at SS
     - 24.6
     - 24.6
   * - setup at FF
     - 63.8
     - 66.2
   * - hold at FF
     - 9.6
     - 9.4
   * - setup at TT
     - not reported
     - 59.1
   * - hold at TT
     - not reported
     - 16.6

Setup differs by 2.7 ps at SS and 2.4 ps at FF because OpenSTA removes more
pessimism on the forwarded clocks.

.. list-table:: View against flat timing at SS, R15 (ps)
   :header-rows: 1

   * - Figure
     - Flat
     - View
   * - ``phy_tx0_data[0]`` late clock-to-output
     - 329.3
     - 330.1
   * - ``phy_tx1_data[63]`` late clock-to-output
     - 318.4
     - 319.2
   * - ``pl_rx_data[0]`` late clock-to-output
     - 358.5
     - 359.2
   * - ``ring_out[0]`` late clock-to-output
     - 307.4
     - 309.2
   * - ``pl_tx_data[0]`` latest arrival for setup
     - 705.4
     - 705.6
   * - ``phy_rx0_data[0]`` earliest arrival for hold
     - 47.8
     - 48.0
   * - ``phy_rx1_data[63]`` earliest arrival for hold
     - 57.9
     - 58.1
   * - ``ring_in[0]`` earliest arrival for hold
     - -16.5
     - -15.2
   * - ``scan_out[19]`` late clock-to-output, ``shift``
     - 248.6
     - 250.2
   * - ``scan_in[0]`` latest arrival for setup, ``shift``
     - 4020.8
     - 4021.1
   * - ``scan_in[19]`` earliest arrival for hold, ``shift``
     - -43.5
     - -42.2

Of the 48 ``func`` figures at the three corners, the largest difference is
1.9 ps (``ring_out[0]`` late at FF). Of the 240 ``shift`` figures, it is
2.0 ps (``scan_out[19]`` late at FF). No view figure is earlier than the
flat one.

By the times of its logs, ``make handoff-check`` took about 4 min 20 s, while
other targets of the same build ran beside it.

History
-------

On R7's layout ``make handoff-check`` closed with 121 passed and 6 failed.
At ``scan_in[19]`` the ``shift`` views missed the flat timing by 4.6 to
5.6 ps at every corner, against the 3 ps tolerance. The port's input buffer
stood far from the pin, and its 16.7 fF of port net cannot be carried by a
Liberty pin. The flat reference then held ``scan_en`` at 1, so 25 of the 40
scan ports had no path and only four were compared. The port buffers are now
fixed beside their pins (``runs/port_buffers.rst``), and the flat reference
times the scan ports with ``scan_en`` free. The hand-off row of
``signoff/pending`` was then removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - R15
   * - ``make handoff-check``
     - 121 passed, 6 failed
     - 346 passed, 0 failed
   * - scan ports without a flat path in ``shift``
     - 25 of 40
     - 0 of 40
   * - scan ports compared in ``shift``, each corner
     - 4
     - 40
   * - ``scan_in[19]`` setup at SS, view and flat (ps)
     - 3886.1, 3890.8
     - 3862.8, 3861.8
   * - ``scan_in[19]`` hold at SS, view and flat (ps)
     - -6.5, -1.3
     - -42.2, -43.5
   * - largest ``shift`` difference, view against flat (ps)
     - 5.6
     - 2.0

Bad inputs
----------

Each check ran once on faults put in by hand, on R7's layout, with the check
scripts of that time run directly on a copy of the hand-off folder and a
scratch build folder, and each fault failed. The figures in the results are
those of R7.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - one ``VDD`` strap left out of the abstract and one ``VSS`` strap moved
       by 1 um
     - ``FAIL VDD: 7 straps in the abstract, 8 M9 straps in the layout's
       grid``, ``FAIL VSS: ...`` and the pin shapes failed on both
   * - an antenna rule (``ANTENNAAREARATIO``) added to a copy of the
       technology LEF, read through a scratch platform folder
     - ``FAIL antenna: 1 antenna statements in the kit's technology and cell
       LEFs, 0 in the abstract``
   * - ``source /opt/signoff/sdc.tcl`` added to ``lzc_func.sdc``
     - ``FAIL constraints: ... other files read: 1, ... the hand-off reads
       another file: source /opt/signoff/sdc.tcl``
   * - ``constraints/lzc_shift.sdc`` handed over as it is, without its
       ``source`` line
     - ``FAIL constraints: ... invalid command name "at_mean_arrival"``
   * - the last line of ``lzc_crossings.sdc`` left out
     - ``FAIL crossings: 12 bounds between two clocks in lzc_func.sdc, 11 in
       lzc_crossings.sdc, 11 set beside the view``
   * - the ``shift`` FF view under the name of the SS view
     - seven of the eight figures failed, for example ``FAIL scan_out[7]
       late clock-to-output: view 206.9 ps, flat 349.3 ps (within 3.0)``
   * - ``source constraints/extra.tcl`` added to the block's ``func``
       constraints, in a scratch copy
     - the hand-off script stopped: ``constraints/lzc_func.sdc has another
       file to read``
   * - the crossing bound of the block's ``shift`` constraints set to
       700 ps, in a scratch copy
     - the hand-off script stopped: ``the modes bound their crossings
       differently``

On R15, the ``shift`` check that fails when no scan port has a flat path was
run at SS on a copy of the hand-off folder whose netlist drives every
``scan_out`` pin from nothing (each buffer's output renamed to a wire of its
own), and it failed::

    scan ports without a path in OpenSTA: 20 of 40, not compared (scan_out[0], scan_out[1], ...
    FAIL shift: 0 scan outputs and 20 scan inputs timed, each compared

The faults of the GDS, the pin list, the SPEF and a renamed reference pin
were run on the earlier version of these checks and failed then. They were
not run again.

Not checked
-----------

No other fault was put in on R15. The abstract was not used
in a top-level placement or route. The GDS was only compared with the final
GDS. The hand-off netlist was not proved equal to the RTL here, but the same
netlist of R15, without its scan outputs and with ``scan_en`` held at 0, was
proved equal by ``make equiv EQUIV_STAGE=9_final``. The views were read by
OpenSTA only, and only the ports named above were compared with the flat
timing, so the other pins, the clock insertion, pulse width and period
entries, the pin limits and the reset ports' checks were not. The ``shift``
slacks and the ``func`` slacks at TT were not compared with the flow's. The
crossing file was read beside the views, but no path at a top was timed with
it. The register files have typical views only, so every arc through them is
an estimate at SS and FF.
