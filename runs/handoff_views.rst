Hand-off views
==============

``lzc`` goes to chip integration as a hard block. ``make handoff`` writes its
views from the final layout (``build/lzc/9_final.odb``) into
``build/lzc/handoff/``, and ``make handoff-check`` checks each of them once.
Both start from the layout that ``make finish`` builds. The figures below come
from a build of commit ``ea78fe9`` in a folder outside the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``lzc.gds``
     - a copy of ``9_final.gds``, top cell ``lzc``
     - make
   * - ``lzc.lef``
     - the abstract: size, pins and obstructions
     - ``flow/handoff.tcl``, in the layout tool
   * - ``lzc.v``
     - the netlist, 52,737 instances with the 20 register files, without
       taps and fillers
     - ``flow/handoff.tcl``
   * - ``lzc.spef``
     - the parasitics of 54,420 nets
     - ``flow/handoff.tcl``
   * - ``lzc_func.sdc``, ``lzc_shift.sdc``
     - the constraints of both modes, with the port budgets fixed to this
       layout
     - ``flow/handoff.tcl``
   * - ``lzc_SS.lib``, ``lzc_FF.lib``, ``lzc_TT.lib``
     - a timing view of the functional mode for each corner
     - ``flow/handoff_model.tcl``, one session for each corner

One session writes the abstract, the netlist, the parasitics and the
constraints. Each timing view is then written in a session of its own, with
only that corner's cell libraries and the register files' typical views
loaded, because a fast view written beside the slow libraries takes the slow
clock-to-output and hides hold misses at the top.

Abstract
--------

The abstract is 184.248 x 122.850 um with 600 pins. The 598 signal pins are
the layout's own shapes on M4 and M5 at the north, south and west edges.
``VDD`` (four straps) and ``VSS`` (three) are the block's 10 um M9 straps,
which the top feeds from its bumps as the integration notes describe. Every
metal layer from M1 to M9 is one obstruction over the whole block, so the top
routes around the block and reaches its pins at the edge. The abstract holds
no antenna values.

Netlist and parasitics
----------------------

The netlist is written as ``flow/netlist.tcl`` writes it for the equivalence
check, without power connections and without the taps and fillers.

The platform's extraction rules hold one RC corner, so one SPEF serves every
Liberty corner and there is no file for each corner. It keeps the coupling
capacitances (747,798 of them) and totals 73.55 pF. The layout has 190 cell
outputs that drive nothing (189 carry outputs of full adders and one sum
output). 188 of them sit on a net with no other pin and no wire, and two have
no net, so none of them has an entry in the SPEF. OpenSTA lists these 190 as
unannotated drivers. Every net with a load is annotated.

Constraints
-----------

The constraints in ``constraints/`` source ``/opt/signoff/sdc.tcl`` and count
the port budgets from ``at_mean_arrival``, which finds at run time the
register clock pin nearest the mean clock arrival. An integrator does not
have that file, and the hand-off copies do not need it. In each copy, every
``at_mean_arrival`` call is replaced by the pin that it returns on the final
layout with SS and FF loaded together, and the ``source`` line by
``set_propagated_clock [all_clocks]``. The rest of the text is unchanged. The
copies therefore read in any timer with the netlist and the SPEF, but they
hold for this layout only, so you must write them again with ``make handoff``
after any change to the layout. Both modes count from the same pins.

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

The scan ports needed nothing added. Both modes already constrain
``scan_in`` and ``scan_out`` 0 to 19 on the clock of their chain, and
``scan_en`` and ``test_mode`` on ``core_clk``. ``check_setup`` on the hand-off
netlist and SPEF lists, in the functional mode at SS, the four reset ports
without an input delay (they are bounded by ``set_max_delay`` instead),
``tx_fclk0`` and ``tx_fclk1`` without an output delay, since they carry
generated clocks, and as unconstrained endpoints these two and the data pins
of the six reset synchronizers' first stages. In shift mode it lists the two forwarded clocks and 13,368
unconstrained endpoints, the data pins of the scan flops under
``scan_en`` = 1.

Timing views
------------

Each view is written in the functional mode with propagated clocks, on
``lzc.spef``, from the hand-off ``lzc_func.sdc`` without its
``set_driving_cell`` lines, because a driver on the clock port would count
into every arc. It holds one cell, ``lzc``, in ps and fF, with 598 pins and
the supply pins ``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1

   * - Content
     - Count in each view
   * - setup checks at inputs, against the input's clock
     - 300
   * - hold checks at inputs
     - 294
   * - clock-to-output arcs, early and late, for 292 outputs
     - 584
   * - ``core_clk`` to ``tx_fclk0`` and ``tx_fclk1``, combinational
     - 4
   * - insertion of the four clocks (``max_clock_tree_path`` and
       ``min_clock_tree_path``)
     - 8

You need to know four things when you use the views at the top:

* The delay arcs carry no OCV derate, and the setup and hold values already
  do. Apply the constraints' 5% derate to the ``lzc`` instance as to any
  cell. At SS the late arc of ``phy_tx0_data[0]`` at 10 fF and zero clock slew
  reads 311.0 ps, against 311.4 ps in the flat timing without derates and
  327.0 ps with them.
* Each output arc is given twice. The group with ``sdf_cond : "1'b1"`` holds
  the early times and the other the late ones. OpenSTA takes the larger for
  setup and the smaller for hold. A reader that kept only the first group
  would time setup on the early times.
* The ``area`` of the cell is the area of its cells, 13,836.717 um2, not the
  outline. Take the outline from the abstract.
* The layout tool leaves exceptions with ``-to`` or ``-through`` out of the
  views, so the crossing bounds between clocks do not reach the views' arcs.
  Which arcs this touches was not checked.

Without drivers, the view sessions read a hold slack of -2.9 ps at FF on an
inner scan path of ``rx_fclk1`` (into ``SI`` of
``u_rx_fifo1.g_entry[3].stored[5]``), because the undriven clock port changes
the tree's arrivals. With the constraints' drivers the block meets hold at FF
by 6.2 ps, and a view holds no inner path.

Checks
------

``make handoff-check`` runs every check, prints one ``PASS`` or ``FAIL`` line
for each, and closes with the count of both. A session that ends without its
closing line counts as failed. Give ``HANDOFF_DIR=DIR`` to check views in
another folder.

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
       direction, use and shapes, and obstructions on M1 to M9
     - OpenROAD
   * - netlist, SPEF and constraints
     - for SS, FF and TT in the functional mode and SS in shift mode: the
       netlist links, every net with a load is annotated, the constraints
       read without a warning, and in the functional mode at SS and FF the
       worst setup and hold slack lie within 5 ps of the routed repair
       stage's (``eco_summary.txt``)
     - OpenSTA
   * - timing views
     - the view holds ``lzc`` with its supplies, links under the netlist's
       ports with one connected pin for each port bit, and reproduces the
       flat timing of the same corner within 3 ps at ``phy_tx0_data[0]`` and
       ``pl_tx_data[0]``
     - OpenSTA

For the views, the block is placed in a wrapper with the netlist's ports and
timed with the constraints' clocks, uncertainty, global derates, drivers and
loads. The clock-to-output figures are the arrival at ``phy_tx0_data[0]``
after the ``core_clk`` edge at the clock port, with 10 fF of load. The input
figures are the latest and the earliest time after that edge at which data
at ``pl_tx_data[0]`` still meets setup and hold. The same figures come from
the flat timing of the hand-off netlist, SPEF and constraints. The layout
tool's own timing of the final database with the same constraints gives the
first column.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Corner
     - Layout tool
     - OpenSTA, flat
     - View
   * - ``phy_tx0_data[0]`` late clock-to-output
     - SS
     - 345.6
     - 345.5
     - 346.3
   * - ``phy_tx0_data[0]`` early clock-to-output
     - SS
     - 292.7
     - 292.6
     - 293.0
   * - ``pl_tx_data[0]`` latest arrival for setup
     - SS
     -
     - 700.2
     - 700.3
   * - ``pl_tx_data[0]`` earliest arrival for hold
     - SS
     -
     - 117.2
     - 117.5
   * - ``phy_tx0_data[0]`` late clock-to-output
     - FF
     - 201.0
     - 201.0
     - 201.6
   * - ``phy_tx0_data[0]`` early clock-to-output
     - FF
     - 174.2
     - 174.2
     - 174.4
   * - ``pl_tx_data[0]`` latest arrival for setup
     - FF
     -
     - 705.2
     - 705.4
   * - ``pl_tx_data[0]`` earliest arrival for hold
     - FF
     -
     - 95.1
     - 95.3
   * - ``phy_tx0_data[0]`` late clock-to-output
     - TT
     - 252.0
     - 252.0
     - 252.6
   * - ``phy_tx0_data[0]`` early clock-to-output
     - TT
     - 216.0
     - 216.1
     - 216.1
   * - ``pl_tx_data[0]`` latest arrival for setup
     - TT
     -
     - 703.7
     - 703.8
   * - ``pl_tx_data[0]`` earliest arrival for hold
     - TT
     -
     - 102.3
     - 102.5

The layout tool counts the input driver's delay into the arrival at the pin
and OpenSTA does not, so the input figures of the two timers differ by that
delay (about 5 ps) and only OpenSTA's are compared.

.. list-table::
   :header-rows: 1

   * - Worst slack, functional mode (ps)
     - Routed repair stage
     - OpenSTA, hand-off views
   * - setup at SS
     - 11.1
     - 11.2
   * - hold at SS
     - 23.7
     - 23.8
   * - setup at FF
     - 66.2
     - 69.3
   * - hold at FF
     - 6.2
     - 6.5

Setup at FF differs by 3.1 ps because OpenSTA removes more pessimism on the
forwarded clocks (13.3 ps against 9.3 ps on ``phy_tx0_data[7]``). Shift mode
is only read, not compared, because the layout tool also times the data pins
of scan flops on the crossing paths under ``scan_en`` = 1, which OpenSTA
leaves out (setup 196.7 ps against 416.7 ps at SS). TT was not timed by the
flow.

The whole check closed with::

    handoff-check: 42 passed, 0 failed

Bad inputs
----------

Two runs checked copies of the views with faults put in by hand, and both
failed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - GDS cut to its first megabyte
     - ``FAIL lzc.gds differs from 9_final.gds``
   * - abstract without ``ll_tx_ack`` and with ``core_clk`` moved by 192 nm
     - ``FAIL pins: 599 in the abstract, 600 in the layout``, and the pin
       names and shapes failed on ``ll_tx_ack`` and ``core_clk``
   * - SPEF without every 500th net
     - ``FAIL parasitics: 108 nets with loads unannotated`` in every session
   * - the SS view copied under the FF view's name
     - all four figures failed, for example ``FAIL phy_tx0_data[0] late
       clock-to-output: view 336.0 ps, flat 201.0 ps (within 3.0)``
   * - ``core_clk``'s reference pin renamed to a register that the netlist
       lacks (second run)
     - ``FAIL constraints: lzc_func.sdc read, warnings and errors: 1``, and
       the view checks then failed for want of flat figures

The first run closed with ``handoff-check: 30 passed, 12 failed`` and the
second with ``handoff-check: 15 passed, 14 failed``.

Run time
--------

With four threads, ``make finish`` took 5 min 49 s from the RTL,
``make handoff`` 43 to 57 s, and ``make handoff-check`` 2 min 33 s to
2 min 43 s, most of it in the four flat timing sessions.

Not checked
-----------

The abstract was not used in a top-level placement or route, and its lack of
antenna values was not judged. The GDS was only compared with the final GDS.
The hand-off netlist was not proved equal to the RTL here, but
``make equiv EQUIV_STAGE=9_final`` proves the netlist that the same command
writes. Only the functional mode has timing views, although the integration
notes list a view for each corner and mode. The views were read by OpenSTA
only, and only one output and one input were compared with the flat timing,
so the other 596 pins, the clock insertion entries, the pin limits and the
reset ports' checks were not. The register files have typical views only, so
every arc through them is an estimate at SS and FF.
