Hand-off views
==============

``lzc`` goes to chip integration as a hard block. ``make handoff`` writes its
views from the final layout (``build/lzc/9_final.odb``) into
``build/lzc/handoff/``, and ``make handoff-check`` checks each of them. The
figures below come from the layout of run R7 (the flow and RTL of commit
``1db9bed``), rebuilt in this worktree's build folder, with the hand-off
scripts of this branch.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``lzc.gds``
     - a copy of ``9_final.gds``, top cell ``lzc``
     - make
   * - ``lzc.lef``
     - the abstract: size, pins, supply straps and obstructions
     - ``flow/handoff.tcl``, in the layout tool
   * - ``lzc.v``
     - the netlist, 52,737 instances with the 20 register files, without
       taps and fillers
     - ``flow/handoff.tcl``
   * - ``lzc.spef``
     - the parasitics of 54,420 nets
     - ``flow/handoff.tcl``
   * - ``lzc_func.sdc``, ``lzc_shift.sdc``
     - the constraints of both modes, reading with the hand-off folder alone
     - ``flow/handoff.tcl``
   * - ``lzc_crossings.sdc``
     - the bounds between the block's asynchronous clocks, for the top
     - ``flow/handoff.tcl``
   * - ``lzc_func_SS.lib``, ``_FF``, ``_TT``, ``lzc_shift_SS.lib``, ``_FF``,
       ``_TT``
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
the layout's own shapes, 60 on M4 at the west edge and 538 on M5 at the north
and south edges. ``VDD`` and ``VSS`` are the M9 straps of the grid as built in
R7, in pairs of 2.0 um straps 6.4 um apart, a pair every 50 um. The grid below
them is covered by the obstructions and has no pins. It runs, at each rail's
own pitch, M5 straps of 0.216 um at 5.4 um, M6 of 0.544 um and M7 of
0.288 um at 10.8 um, and M8 of 2.0 um at 6.0 um.

.. list-table::
   :header-rows: 1

   * - Pin
     - Straps
     - Centres (x from the die's origin, um)
   * - ``VDD``
     - 8 of 2.0 um, y 2.151 to 120.699 um
     - 12.96, 19.36, 62.96, 69.36, 112.96, 119.36, 162.96, 169.36
   * - ``VSS``
     - 6 of 2.0 um, y 2.151 to 120.699 um
     - 37.96, 44.36, 87.96, 94.36, 137.96, 144.36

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
check, without power connections and without the taps and fillers.

The platform's extraction rules hold one RC corner, so one SPEF serves every
Liberty corner. It keeps the coupling capacitances (748,028 of them) and
totals 73.48 pF. The layout has 190 cell outputs that drive nothing (carry
and sum outputs of full adders), which have no wire and no entry in the SPEF.
OpenSTA lists them as unannotated drivers. Every net with a load is
annotated.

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
same pins.

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin
   * - ``core_clk``
     - ``u_rx_copy.read_literals[15]$_DFF_P_/CLK``
   * - ``rx_fclk0``
     - ``u_rx_fifo0.g_entry[0].stored[32]$_DFF_P_/CLK``
   * - ``rx_fclk1``
     - ``u_rx_fifo1.g_entry[4].stored[29]$_DFF_P_/CLK``
   * - ``ring_clk``
     - ``u_ring_node.counters[50]$_SDFFE_PP0P_/CLK``

The scripts keep working when the constraints gain clock-path transition
limits. A scratch copy of the repository whose two SDC files had
``set_max_transition -clock_path`` lines added (one on a continued line) ran
the hand-off session, the views of ``func`` at SS and ``shift`` at FF, their
flat and view checks, and ``scripts/measure_layout.tcl`` without an error.
The copies carry the lines unchanged, and the results equalled those below.

Crossing bounds for the top
---------------------------

The timing views hold only arcs at the block's pins, so the bounds between
the block's clocks are not in them. ``lzc_crossings.sdc`` carries the
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` lines
between clocks from the block's constraints, with the bound written as a
number, and names each clock through ``lzc_clock(NAME)``, which defaults to
the block's name. The hand-off script stops if the two modes bound their
crossings differently, since the one file serves both. The file holds
8 lines, which cover 12 pairs of clocks. The bound on the reset ports, which
is from ports and not between clocks, is left out. The integration notes
explain the file under "Constraints for the top".

Timing views
------------

Each view is written with propagated clocks on ``lzc.spef``, from the hand-off
constraints of its mode without their ``set_driving_cell`` lines, because a
driver on the clock port would count into every arc. It holds one cell,
``lzc``, in ps and fF, with 598 pins and the supply pins ``VDD`` and ``VSS``,
in a library named ``lzc_MODE_CORNER``.

.. list-table::
   :header-rows: 1

   * - Content, each corner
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
   * - insertion of the four clocks
     - 8
     - 8

The six setup checks without a hold check in ``func`` are those of the four
reset ports (two each for ``rx0_rst_n`` and ``rx1_rst_n``), whose hold is
false in the block's constraints. In ``shift`` the resets are held by case
analysis and have no checks.

You need to know three things when you use the views at the top:

* The delay arcs carry no OCV derate, and the setup and hold values already
  do. Apply the constraints' 5% derate to the ``lzc`` instance as to any
  cell.
* Each output arc is given twice. The group with ``sdf_cond : "1'b1"`` holds
  the early times and the other the late ones. OpenSTA takes the larger for
  setup and the smaller for hold.
* The ``area`` of the cell is the area of its cells, 13,836.717 um2, not the
  outline. Take the outline from the abstract.

Without drivers, the view sessions read a hold slack of -2.9 ps at FF, which
the earlier record traced to an inner scan path of ``rx_fclk1`` whose clock
arrivals change with the undriven clock port. With the constraints' drivers
the block meets hold at FF by 6.2 ps, and a view holds no inner path.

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
       flat timing of the same mode and corner within 3 ps at one output and
       one input of each interface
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

.. list-table::
   :header-rows: 1

   * - Mode
     - Outputs
     - Inputs
   * - ``func``
     - ``phy_tx0_data[0]``, ``phy_tx1_data[63]``, ``pl_rx_data[0]``,
       ``ring_out[0]``
     - ``pl_tx_data[0]``, ``phy_rx0_data[0]``, ``phy_rx1_data[63]``,
       ``ring_in[0]``
   * - ``shift``
     - ``scan_out[7]``, ``scan_out[19]``
     - ``scan_in[0]``, ``scan_in[19]``

OpenSTA passes no clock edge through a clock gate whose test enable is held
at 1, so in ``shift`` it leaves the chains behind gates untimed. 25 of the 40
scan ports have no path in the flat timing (chains 1 to 6, 13 to 15, 17 and
18 at both ends, and ``scan_out[0]``, ``scan_in[7]`` and ``scan_in[16]``),
although the layout tool times them and the views hold their arcs. The
``shift`` figures are therefore taken on chains 0, 7 and 19, and no receive
clock chain is compared.

Results
-------

``make handoff-check`` closed with::

    handoff-check: 121 passed, 6 failed

Every check of the GDS, the abstract, the netlist, SPEF and constraints, the
``func`` views and the crossing bounds passed. The six failures are the
``shift`` views at ``scan_in[19]``, described below. ``signoff/pending`` lists
them, so ``make signoff`` counts the hand-off as a listed miss.

.. list-table:: Worst slack, functional mode (ps)
   :header-rows: 1

   * - Corner
     - Routed repair stage
     - OpenSTA, hand-off files
   * - setup at SS
     - 11.1
     - 11.3
   * - hold at SS
     - 23.7
     - 23.8
   * - setup at FF
     - 66.2
     - 69.4
   * - hold at FF
     - 6.2
     - 6.5

Setup at FF differs by 3.2 ps because OpenSTA removes more pessimism on the
forwarded clocks. ``shift`` is only read, not compared, because the layout
tool also times the data pins of scan flops on the crossing paths under
``scan_en`` = 1, which OpenSTA leaves out (setup 197.3 ps against 416.7 ps
at SS).

.. list-table:: View against flat timing at SS (ps)
   :header-rows: 1

   * - Figure
     - Flat
     - View
   * - ``phy_tx0_data[0]`` late clock-to-output
     - 345.4
     - 346.1
   * - ``phy_tx1_data[63]`` late clock-to-output
     - 340.5
     - 341.2
   * - ``pl_rx_data[0]`` late clock-to-output
     - 327.0
     - 327.5
   * - ``ring_out[0]`` late clock-to-output
     - 295.2
     - 296.9
   * - ``pl_tx_data[0]`` latest arrival for setup
     - 700.1
     - 700.2
   * - ``phy_rx0_data[0]`` earliest arrival for hold
     - 64.1
     - 64.3
   * - ``phy_rx1_data[63]`` earliest arrival for hold
     - 54.3
     - 54.6
   * - ``ring_in[0]`` earliest arrival for hold
     - -5.9
     - -4.5
   * - ``scan_out[19]`` late clock-to-output, ``shift``
     - 300.2
     - 301.6
   * - ``scan_in[0]`` latest arrival for setup, ``shift``
     - 3990.8
     - 3989.9
   * - ``scan_in[19]`` latest arrival for setup, ``shift``
     - 3890.8
     - **3886.1**
   * - ``scan_in[19]`` earliest arrival for hold, ``shift``
     - -1.3
     - **-6.5**

Of the 48 view figures at the three corners in ``func``, the largest
difference is 2.1 ps (``ring_out[0]`` late at FF).

``scan_in[19]``
~~~~~~~~~~~~~~~

At ``scan_in[19]`` the ``shift`` views differ from the flat timing by 4.6 to
5.6 ps at every corner::

    FAIL scan_in[19] latest arrival for setup: view 3886.1 ps, flat 3890.8 ps (within 3.0)
    FAIL scan_in[19] earliest arrival for hold: view -6.5 ps, flat -1.3 ps (within 3.0)

The view is 4.7 ps pessimistic for setup and 5.2 ps optimistic for hold at
SS. The port's net carries 16.7 fF, far more than any other input (the next
are ``test_mode`` at 11.3 fF and ``scan_in[18]`` at 6.5 fF), because its
input buffer stands far from the pin. Liberty gives the pin one lumped
capacitance, and OpenSTA times the driver into it 7.6 ps faster (fall) than
into the extracted RC of the flat net. The same holds for the clock port's
driver. The view is a Liberty view and cannot carry the wire, so the miss
stays listed. At the top it costs nothing in practice, because the shift
budget of ``scan_in[19]`` starts 1,000 ps wide, but you should allow 6 ps of
hold at that pin when you time the top on the views.

Bad inputs
----------

Each check ran once on faults put in by hand, with the check scripts run
directly on a copy of the hand-off folder and a scratch build folder, and
each fault failed.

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

The faults of the GDS, the pin list, the SPEF and a renamed reference pin
were run on the earlier version of these checks and failed then. They were
not run again.

Run time
--------

With four threads, ``make handoff`` took 1 min 3 s and ``make handoff-check``
3 min 39 s, most of it in the six flat timing sessions. The first
``make handoff`` of this build was ended by a termination signal after the
SPEF was written, for no cause that the log shows. The same command then ran
to its end.

Not checked
-----------

The abstract was not used in a top-level placement or route. The GDS was
only compared with the final GDS. The hand-off netlist was not proved equal
to the RTL here, but ``make equiv EQUIV_STAGE=9_final`` proves the netlist
that the same command writes. The views were read by OpenSTA only, and only
the pins named above were compared with the flat timing, so the other pins,
the clock insertion entries, the pin limits and the reset ports' checks were
not. In ``shift`` no scan port of the receive clocks and none behind a clock
gate was compared. The crossing file was read beside the views, but no path
at a top was timed with it. The register files have typical views only, so
every arc through them is an estimate at SS and FF.
