LZC integration guide
=====================

``lzc`` is the link compression engine of one chip-to-chip port, delivered
as a flat hard block of 184.248 x 122.850 um on ASAP7. It runs at 1.475 GHz
at SS (0.63 V, 100 C) and holds 20 register file macros. You place it between
the port's protocol layer and its PHY adapter, with its north edge toward the
protocol and link layers, its south edge toward the PHY adapter and its west
edge toward the register ring and the test controller. The east edge has no
pins. Everything seen at the ports is specified in the interface
specification (``doc/interface.rst``), the design behind it is in the plan
(``doc/plan.rst``), and ``README.rst`` lists what is closed and what is open.
Release 1.2 runs the same block at 1.6 GHz (`Release 1.2, the 1.6 GHz
grade`_), release 1.3 is that grade rebuilt for power, with spare cells
(`Changes from release 1.2 to 1.3`_), release 1.4 is release 1.3 with its
second receive clock tree repaired (`Changes from release 1.3 to 1.4`_),
release 1.5 is release 1.4 with one transmit rule changed by an ECO
(`Changes from release 1.4 to 1.5`_), and release 1.6 is the grade laid out
anew with a new candidate and more spare cells (`Changes from release 1.5
to 1.6`_).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - ``core_clk`` (middle), ``core_rst_n``, ``pl_tx_*`` (east of
       ``core_clk``), ``pl_rx_*`` (west), ``ll_tx_ack``, ``ll_tx_retry``
   * - south
     - ``phy_tx0_*`` with ``tx_fclk0`` and ``phy_tx1_*`` with ``tx_fclk1``
       (east), ``phy_rx0_*`` with ``rx_fclk0`` and ``rx0_rst_n``, and
       ``phy_rx1_*`` with ``rx_fclk1`` and ``rx1_rst_n`` (west), each lane
       group contiguous with its clock in the middle
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``

Signal pins are on M5 at the north and south edges and on M4 at the west
edge. The block uses M1 to M7 for signals and M8 and M9 for its power grid,
and its abstract obstructs M1 to M9 over the whole outline, so you route
around it and reach its pins at the edge.

The measured figures in this guide come from run R15 (``runs/runs.rst``),
the release run of ``make signoff`` on a clean checkout of release 1.0
(``runs/release_1_0.rst``). Each table names its run. The layout of release
1.1 is R15's with the ECO of `Changes from release 1.0 to 1.1`_, and its
layout checks gave every clock, lane group and scan figure of R15 again, so
these tables hold for both releases.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Source
     - Inside the block
   * - ``core_clk``
     - north, middle
     - 1.475 GHz
     - chip clock tree
     - every core register and the clock pins of all 20 register files
   * - ``tx_fclk0``, ``tx_fclk1``
     - south, output
     - 1.475 GHz
     - ``core_clk`` inverted in the block
     - driven from the leaf of its lane group's launch registers
   * - ``rx_fclk0``, ``rx_fclk1``
     - south, input
     - 1.475 GHz
     - PHY, one per receive lane group
     - the capture registers and the FIFO write side of its lane group
   * - ``ring_clk``
     - west
     - 250 MHz
     - register ring
     - the ring node, asynchronous to the other clocks

Clock insertion
~~~~~~~~~~~~~~~

You balance the clocks of the neighbouring logic to the block's insertion.
Use the nominal mean in the table below, which is the arrival midway between
early and late, averaged over every sink of the tree. The port budgets of
this guide count from that same mean. The late arrival carries the 5% OCV
derate and is the figure that the specification's limits (380 ps for
``core_clk`` and 150 ps for the receive clocks) are checked against. The
register file clock pins are counted as ``core_clk`` sinks.

.. list-table:: Clock insertion at the sinks, release run R15 (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Nominal mean
     - Nominal range
     - Late range
   * - ``core_clk``
     - SS
     - 10,515
     - 183.1
     - 175.3 to 195.1
     - 188.4 to 209.3
   * - ``core_clk``
     - FF
     - 10,515
     - 114.2
     - 106.0 to 120.9
     - 114.5 to 129.9
   * - ``rx_fclk0``
     - SS
     - 613
     - 106.9
     - 105.8 to 108.5
     - 113.9 to 117.8
   * - ``rx_fclk0``
     - FF
     - 613
     - 68.2
     - 65.7 to 70.1
     - 70.3 to 75.7
   * - ``rx_fclk1``
     - SS
     - 613
     - 122.9
     - 117.8 to 126.0
     - 127.7 to 136.6
   * - ``rx_fclk1``
     - FF
     - 613
     - 78.1
     - 72.8 to 81.6
     - 78.4 to 87.9
   * - ``ring_clk``
     - SS
     - 173
     - 77.8
     - 75.8 to 78.8
     - 81.6 to 85.6
   * - ``ring_clk``
     - FF
     - 173
     - 47.1
     - 46.2 to 48.5
     - 49.6 to 52.2

Each forwarded clock leaves its pin with a rising edge half a period after
the ``core_clk`` edge that launches its lane group's data. The table gives
the delay from the ``core_clk`` pin to that rising edge at the ``tx_fclkN``
pin, less the half period.

.. list-table:: Forwarded clocks at their pins, release run R15 (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Nominal
     - Early to late
   * - ``tx_fclk0``
     - SS
     - 317.6
     - 294.6 to 340.6
   * - ``tx_fclk0``
     - FF
     - 178.9
     - 166.3 to 191.5
   * - ``tx_fclk1``
     - SS
     - 315.2
     - 291.8 to 338.5
   * - ``tx_fclk1``
     - FF
     - 178.2
     - 165.3 to 191.1

``make clock-insertion`` measures these figures on the final layout with
extracted wires and writes them to ``build/lzc/reports/clock_insertion.txt``
(``runs/clock_insertion.rst``). The figures change with every layout, and so
do the reference pins that the hand-off constraints hold.

Receive clocks
~~~~~~~~~~~~~~

``rx_fclk0`` and ``rx_fclk1`` must come from the same reference as
``core_clk`` and be locked to it in frequency. Only their phase may differ
from ``core_clk``, and it may wander. Each lane group writes into a 16-entry
FIFO on its own clock, and the core reads both FIFOs together. The FIFOs
absorb phase only. Each lane group may move by three cycles either way from
its own phase at the last reset, whatever the other group does, and the two
groups must capture the halves of one beat within three cycles of each other.
A receive clock that loses phase leaves bubbles, but on traffic without idle
beats the other FIFO keeps the beats that it gained meanwhile, so every
gain counts from the phase at the last reset. A receive clock that runs even
slightly fast gains phase without bound and overflows its FIFO on sustained
traffic, because the receiver cannot slow the far transmitter. An overflow
loses beats, sets ``RX_OVERFLOW0`` or ``RX_OVERFLOW1``, and resets both
FIFOs, so flits are lost up to the next marker and the link layer must
recover them by retry.

After a reset or an overflow the receiver decodes from the first marker that
both lane groups store, with no cycle of latency lost, and with the lane
groups anywhere within the three cycles. It judges the markers by the skew
of the lane groups that it learned from the pairs taken before the restart
(specification, Lane alignment). Until it has taken a pair after power-up,
it needs the two lane groups to capture the halves of one beat less than a
cycle apart, so bring the link up with its markers after the resets of
power-up, as the far transmitter does after its own core reset.

The testbench (``tb/lzc_tb.sv`` with release 1.7's bench patch) measured the
following at seeds 1 to 12:

.. list-table::
   :header-rows: 1

   * - Run
     - Receive clock phase
     - Result
   * - every run, ``workload`` among them
     - a triangle of ±150 ps (±0.22 cycle) around a random centre, over 600
       cycles (±250 ps in ``rx_faults``)
     - every flit delivered
   * - ``reset_all``, case ``phase_tolerance``
     - every domain reset at 12 pairs of phases, then both receive clocks
       gaining 2.75 and 2.9 cycles and staying there, at 30 ps and at 3 ps a
       cycle; one receive clock losing 2.5 cycles and coming back, then
       gaining 1.5 cycles, all during raw flits back to back
     - no overflow, every flit delivered
   * - ``rx_faults``, cases ``overflow_reset`` and ``overflow_gaps``
     - both receive clocks gaining 15 cycles during raw flits back to back;
       one lane group at a time gaining ten cycles with 0 to 2 idle beats
       between flits
     - overflow flagged, both FIFOs reset, every flit after the next marker
       delivered

No run applies a frequency offset.

Forwarded clocks and the PHY windows
------------------------------------

Each transmit lane group leaves with its own forwarded clock. Its rising
edge sits in the middle of the data eye, half a period after the data
launch. The receive side expects the same format from the far port and
captures on the rising edge of ``rx_fclkN``. Both windows hold at the
block's pins, so the wiring between the block and the PHY adapter comes out
of the PHY's share.

.. list-table::
   :header-rows: 1

   * - Direction
     - Window at the block's pins
     - Block target
   * - transmit
     - data valid from 230 ps before to 230 ps after the rising edge of
       ``tx_fclkN``, which the PHY samples
     - data-to-clock skew at most 40 ps per lane group
   * - receive
     - the PHY holds data valid from 200 ps before to 200 ps after the
       rising edge of ``rx_fclkN``
     - capture closed in each lane group, with ``rx_fclkN`` insertion at
       most 150 ps

Each lane group meets its budget on its own. The table gives each group's
figures from the release layout with extracted wires, in ``func``, as
``make layout-checks`` measures them (``build/lzc/reports/layout_figures.txt``).
Window slack is the margin to the PHY's window on the side named. Skew is the
largest offset of a data pin from its clock's edge.

.. list-table:: Lane groups, release run R15 (ps)
   :header-rows: 1

   * - Figure
     - Limit
     - Group 0
     - Group 1
   * - TX data-to-clock skew, SS / FF
     - at most 40
     - 28.2 / 10.1
     - 24.6 / 7.8
   * - TX window slack before the edge, SS / FF
     - at least 0
     - 59.5 / 69.5
     - 66.2 / 71.4
   * - TX window slack after the edge, SS / FF
     - at least 0
     - 44.4 / 76.6
     - 44.2 / 77.0
   * - RX capture setup slack, SS / FF
     - at least 0
     - 155.3 / 180.3
     - 169.7 / 188.0
   * - RX capture hold slack, SS / FF
     - at least 0
     - 138.5 / 147.9
     - 124.4 / 139.3
   * - ``rx_fclk`` insertion, SS / FF
     - at most 150 at SS
     - 117.8 / 75.7
     - 136.6 / 87.9

The forwarded clocks keep running during every reset.

Port budgets
------------

A budget is the time spent outside the block. An input delay gives when the
data reaches the pin after the clock edge, and an output delay gives how much
of the period the logic outside needs. Unless a row says otherwise, budgets
count from the nominal mean arrival of the clock at the block's registers
(see `Clock insertion`_).

The block is timed with every input driven by ``BUFx2_ASAP7_75t_R`` and
every clock input by ``BUFx4_ASAP7_75t_R``. Outputs are loaded with 5 fF,
and ``phy_tx*`` and ``tx_fclk*`` with 10 fF. Both modes are timed at SS for
setup and at SS and FF for hold, with 5% OCV and 20 ps setup and 8 ps hold
uncertainty.

Functional mode
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - transmit flits
     - ``pl_tx_valid``, ``pl_tx_data``, ``pl_tx_first``, ``pl_tx_last`` in,
       ``pl_tx_ready`` out
     - ``core_clk``
     - 0 to 270 ps
     - 0 to 270 ps
   * - receive flits
     - ``pl_rx_ready`` in, ``pl_rx_valid``, ``pl_rx_data``, ``pl_rx_first``,
       ``pl_rx_last`` out
     - ``core_clk``
     - 0 to 270 ps
     - 0 to 270 ps
   * - link layer
     - ``ll_tx_ack``, ``ll_tx_retry`` in
     - ``core_clk``
     - 0 to 340 ps
     -
   * - transmit lane groups
     - ``phy_txN_data``, ``phy_txN_valid``, ``phy_txN_start`` out
     - ``tx_fclkN`` at its pin
     -
     - valid 230 ps either side of the rising edge
   * - receive lane groups
     - ``phy_rxN_data``, ``phy_rxN_valid``, ``phy_rxN_start`` in
     - ``rx_fclkN`` at its pin
     - 200 to 478 ps
     -
   * - register ring
     - ``ring_in`` in, ``ring_out`` out
     - ``ring_clk``
     - 0 to 1,800 ps
     - 0 to 1,800 ps
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in`` in, ``scan_out`` out
     - the chain's clock
     - 0 to 25% of the period
     - 0 to 25% of the period

The reset pins are asynchronous and have no budget of their own.

Shift mode
~~~~~~~~~~

In shift mode every clock pin runs at 250 MHz (4 ns), ``scan_en`` and
``test_mode`` are high and every reset pin is held high.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``pl_*``, ``ll_*``, ``scan_en``, ``test_mode``, ``core_rst_n``,
       ``scan_in[16:0]`` in, ``pl_*``, ``phy_tx0_*``, ``phy_tx1_*``,
       ``scan_out[16:0]`` out
     - ``core_clk``
     - 0 to 1,000 ps
     - 0 to 1,000 ps
   * - ``phy_rxN_*``, ``rxN_rst_n``, ``scan_in[17]`` (group 0) or
       ``scan_in[18]`` (group 1) in, ``scan_out[17]`` or ``scan_out[18]``
       out
     - ``rx_fclkN``
     - 0 to 1,000 ps
     - 0 to 1,000 ps
   * - ``ring_in``, ``ring_rst_n``, ``scan_in[19]`` in, ``ring_out``,
       ``scan_out[19]`` out
     - ``ring_clk``
     - 0 to 1,000 ps
     - 0 to 1,000 ps

In this mode the transmit lane outputs count from ``core_clk``, not from
their forwarded clocks. No timing model of the shift mode is handed over, so
you time shift at the top from the netlist and ``lzc_shift.sdc``.

Resets
------

Each clock domain has its own asynchronous, active-low reset port. The block
synchronizes both assertion and release with two flops of the domain's
clock, so outputs change only after a clock edge of their domain. The clocks
must run while a reset is asserted, and the minimum lengths below include the
two cycles of the synchronizer.

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Domain
     - Minimum length
   * - ``core_rst_n``
     - north
     - ``core_clk``
     - 16 ``core_clk`` cycles
   * - ``rx0_rst_n``, ``rx1_rst_n``
     - south, in its lane group
     - ``rx_fclkN`` and ``core_clk``
     - 16 cycles of both ``rx_fclkN`` and ``core_clk``
   * - ``ring_rst_n``
     - west
     - ``ring_clk``
     - 16 ``ring_clk`` cycles

The design requires no order of release. At power-up, start all four clocks,
assert all four resets, hold each for at least its minimum length and
release them in any order. You can also assert any one reset alone at any
time. The testbench released each reset alone (runs ``reset_core``,
``reset_rx`` and ``reset_ring``) and all four together at their minimum
lengths (``reset_all``). Staggered releases in other orders were not
simulated.

What each reset clears, and what the other domains see, is in the
specification (Resets). After ``core_rst_n`` the link first carries a marker
with position 0. While the logic behind a port is in reset, ``pl_tx_ready``
and ``pl_rx_valid`` are low and acknowledges and retries are ignored.

Modes, scan chains and test
---------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
     - ``test_mode``
     - Resets
   * - func
     - ``core_clk`` and the receive clocks at 1.475 GHz, ``ring_clk`` at
       250 MHz
     - 0
     - 0
     - as in `Resets`_
   * - shift
     - every clock pin at 250 MHz, the forwarded clocks follow ``core_clk``
     - 1
     - 1
     - held high

``test_mode`` = 1 bypasses the reset synchronizers, so that the tester drives
each reset pin straight into its registers. Hold ``test_mode`` steady for the
whole test, and keep it at 0 in functional operation. ``scan_en`` is also the
test enable of the block's clock gates.

The block has 20 scan chains, each in one clock domain and on its own
``scan_in`` and ``scan_out`` bit. The flops are swapped for scan flops after
the floorplan and stitched by location after a first global placement, so
the lengths and the order of each chain come from the layout. The reset
synchronizer flops are not on the chains, and neither are the register
files.

.. list-table:: Scan chains, release run R15
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 16
     - ``core_clk``
     - 616 (chains 0, 5 and 11: 615)
   * - 17
     - ``rx_fclk0``
     - 611
   * - 18
     - ``rx_fclk1``
     - 611
   * - 19
     - ``ring_clk``
     - 171

The build writes each chain's flops in shift order to
``build/lzc/reports/scan_chains.txt``. That list is not among the hand-off
views, so take it from the build of the release run along with the netlist.
``make scan-sim`` shifts all 20 chains of the final netlist at 250 MHz
(``runs/scan_shift.rst``). Capture cycles were not simulated, and no test
patterns were made.

Register files
--------------

The block holds 16 ``fakeregfile_128x64`` and 4 ``fakeregfile_64x64``
macros of the ASAP7 platform, with their pins on M4 at one edge.

.. list-table::
   :header-rows: 1

   * - Use
     - Instances
     - Macro
     - Count
   * - candidate table
     - ``u_cand_table.g_bank[b].u_ram``
     - ``fakeregfile_128x64``
     - 8
   * - transmit history
     - ``u_tx_history.g_copy[c].g_half[h].u_ram``
     - ``fakeregfile_128x64``
     - 8
   * - receive history
     - ``u_rx_history.g_bank[b].u_ram``
     - ``fakeregfile_64x64``
     - 4

The kit's abstract of ``fakeregfile_128x64`` starts its M4 ``VDD`` and
``VSS`` stripes 0.024 um from the ends of its signal pins, nearer than M4
spacing allows, and the router could not reach about half of those pins. The
layout was therefore routed against a copy of that abstract that the build
writes (``flow/macro_lef.tcl``), in which each M4 supply stripe starts
0.240 um from the pin edge instead of 0.048 um. Pins, size and obstructions
are the kit's. ``fakeregfile_64x64`` was routed with the kit's own abstract.

The register files are black boxes to DRC and LVS. The kit has no layout
for them, so the block's GDS holds empty cells in their place, and the
sign-off checks could not see a short or spacing fault between the router's
wires and the macros' real metal. Before you use the block, the real
abstract and layout of ``fakeregfile_128x64`` must match the copy, with no
M4 supply metal nearer than 0.240 um to the pin edge, and those of
``fakeregfile_64x64`` must match the kit's abstract. Run DRC and LVS with
the real macro layouts merged.

The register files have typical timing views only. They are timed with a 10%
derate in place of the 5% OCV at every corner, so every SS and FF figure on a
path into or out of a macro is an estimate, and so are the hand-off timing
views on those paths. The power and drop figures take the specification's
macro power (1.6 mW for each ``fakeregfile_128x64`` and 0.9 mW for each
``fakeregfile_64x64``) in place of the placeholder power of the kit's views.

What the neighbours must do
---------------------------

* The protocol layer marks each transmit flit with ``pl_tx_first`` on its
  first beat and ``pl_tx_last`` on its fourth. After a core reset the block
  discards beats up to the next ``pl_tx_first``.
* The protocol layer drops a receive flit that has no ``pl_rx_last`` when
  the next ``pl_rx_first`` arrives. This happens only after a reset, an
  overflow, a lane misalignment or a malformed flit.
* The link layer pulses ``ll_tx_ack`` once per flit acknowledged, in order.
  A retry empties the checkpoint table, so acknowledges after a retry must
  refer only to flits accepted after it.
* At a retry the flit accepted in part, or offered, in the retry cycle is
  taken to its fourth beat and discarded. The replay starts with the next
  flit offered, so offer that flit again if it is to be sent.
* The PHY supplies receive clocks locked in frequency to ``core_clk``, as
  above.

Register ring and ID
--------------------

The block is one node of the register ring that links the six ports' nodes
on ``ring_clk``, 8 bits each way. Connect ``ring_in`` to the previous node's
``ring_out`` and ``ring_out`` to the next node's ``ring_in``. Each node adds
one ``ring_clk`` cycle of delay. A request is answered by the node that it
reaches with hop count 0, so the hop count names a node by its place in the
chain. The ``ID`` register at address ``0x00`` reads ``0x4C5A``, so reading
it with hop counts 0 to 5 finds the six nodes. The packet format and the
registers are in the specification (Register ring). A ring reset loses
whole every packet whose header reaches the node while the reset stands,
and finishes a packet that has begun to leave. The ring must carry four idle
symbols after power-up before its first packet, so that each node finds the
packet framing. Hold ``ring_in`` idle during the power-up reset, so that
``ring_out`` is idle from the fourth ``ring_clk`` edge of the reset.

Hand-off views
--------------

``make ECO=eco1 handoff`` builds every view of release 1.1 into
``build/lzc_eco1/handoff`` from its final layout, and ``make ECO=eco1
handoff-check`` reads each one back and compares it with the layout and the
flow's timing. Without ``ECO`` the same targets build and check the views of
release 1.0 in ``build/lzc/handoff`` (``runs/handoff_views.rst``).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``lzc.gds``
     - the routed and filled layout, with empty register file cells
   * - abstract
     - ``lzc.lef``
     - pins on M4 and M5, the supplies on the M9 straps, M1 to M9 obstructed.
       The pins carry no antenna figures, because the ASAP7 kit has no
       antenna rules and its cell abstracts give no gate or diffusion areas.
   * - timing models
     - ``lzc_func_SS.lib``, ``lzc_func_FF.lib``, ``lzc_func_TT.lib``,
       ``lzc_shift_SS.lib``, ``lzc_shift_FF.lib``, ``lzc_shift_TT.lib``
     - one model for each mode and corner, each written in a session of its
       own from constraints without driving cells. Delay arcs carry no OCV
       derate, so apply the 5% derate to the instance.
   * - netlist
     - ``lzc.v``
     - the final netlist with its scan chains, without taps and fillers
   * - parasitics
     - ``lzc.spef``
     - one RC corner, as the platform's extraction rules give
   * - constraints
     - ``lzc_func.sdc``, ``lzc_shift.sdc``
     - the block's constraints for each mode, reading no other file. Each
       port budget's reference pin is written out for this layout, so they
       must be written again after any layout change.
   * - crossing bounds
     - ``lzc_crossings.sdc``
     - the bounds between the block's asynchronous clocks, which the timing
       models cannot hold (see `Constraints for the top`_)

Changes from release 1.0 to 1.1
-------------------------------

Release 1.1 changes the transmit hash so that data made of bytes and their
complements (0x00 and 0xff, say) keeps its candidates. It is a functional
ECO on the release 1.0 layout: 16 gates were added in the hash stage and 60
nets rerouted, and no other cell was moved, removed or resized
(``runs/eco1.rst``). ``make ECO=eco1 handoff-compare`` lists the changes in
the views:

.. list-table::
   :header-rows: 1

   * - Item
     - Change
   * - ports and pins
     - none: the abstract's size, pins, shapes and obstructions are those of
       release 1.0, and the netlist has the same ports
   * - constraints
     - none: ``lzc_func.sdc``, ``lzc_shift.sdc`` and ``lzc_crossings.sdc``
       are those of release 1.0
   * - timing models
     - the same 904 arcs in functional mode and 898 in shift mode, with
       values within 1.8 ps of release 1.0's (the largest change is the
       setup arc of ``pl_tx_data[79]`` at SS)
   * - netlist and layout
     - 16 cells more (``eco1_hash_5_*``, one for each byte position of the
       hash), and new wires on 60 nets
   * - link format
     - none. The transmitter finds copies in data of ``b`` and ``~b`` that
       release 1.0 sent raw, so the tokens for such data differ, but every
       token keeps its format. The receive path does no hashing, so a port
       of release 1.1 and one of release 1.0 work with each other.
   * - power and drop
     - 65.5 mW at SS on the sustained workload, and the drop of release 1.0
       (VDD 1.63%, VSS 2.69%)

Release 1.2, the 1.6 GHz grade
------------------------------

Release 1.2 is release 1.1 built again from synthesis for ``core_clk``,
``rx_fclk0`` and ``rx_fclk1`` at 1.6 GHz (0.625 ns), in the same outline and
pin positions, so you swap its views for those of release 1.1 and move
nothing on the chip. ``make GRADE=1600 handoff`` builds its views into
``build/lzc_1600/handoff``, ``make GRADE=1600 handoff-check`` reads them back,
and ``make GRADE=1600 handoff-compare`` lists what differs from release
1.1's. The figures below are those of run T4 (``runs/grade_1600.rst``), which
the release run R17 rebuilt byte for byte.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - ``core_clk``, ``rx_fclk0``, ``rx_fclk1``
     - 0.6779 ns
     - 0.625 ns; ``ring_clk`` and scan shift unchanged
   * - ports, pins and abstract
     - release 1.0's
     - the same size, pins, shapes and obstructions, and the same netlist
       ports
   * - receive input budget at the pin
     - 200 to 478 ps
     - 200 to 425 ps, the data held 200 ps either side of the edge
   * - crossing bounds (``lzc_crossings.sdc``)
     - 0.6779 ns
     - 0.625 ns
   * - ``core_clk`` insertion and skew at SS
     - 199.7 ps, 15.2 ps
     - 199.3 ps, 19.5 ps
   * - ``rx_fclk0``, ``rx_fclk1`` insertion at SS
     - 102.9 ps, 125.0 ps
     - 134.3 ps, 130.0 ps
   * - TX data-to-clock skew at SS, groups 0 and 1
     - 29.1 ps, 27.9 ps
     - 26.3 ps, 20.2 ps
   * - late clock-to-output at SS, ``phy_tx0_data[0]``, ``pl_rx_data[0]``
     - 330.1 ps, 359.2 ps
     - 320.0 ps, 311.3 ps
   * - latest arrival for setup at SS, ``pl_tx_data[0]``,
       ``phy_rx0_data[0]``
     - 705.6 ps, 645.3 ps
     - 604.3 ps, 624.2 ps
   * - earliest arrival for hold at SS, ``pl_tx_data[0]``
     - 119.2 ps
     - 87.5 ps
   * - power at SS on the sustained workload, static drop
     - 65.5 mW, VDD 1.63%, VSS 2.69%
     - 72.9 mW, VDD 2.31%, VSS 2.81%
   * - netlist and layout
     - release 1.0's with 16 gates of the ECO
     - a new synthesis and layout, 53,567 cells, 19.8% SLVT

The timing models keep their 904 arcs in functional mode and 898 in shift
mode, but every value comes from the new layout, and some tables have
another size. Take the arcs from the release 1.2 views and balance the chip's
clock to the new insertion. The function, the link format and the register
map are release 1.1's, so a port of release 1.2 works with one of release
1.0 or 1.1.

Changes from release 1.2 to 1.3
-------------------------------

Release 1.3 is the 1.6 GHz grade built again for power, with the same
function, period, outline and pins, so you swap its views for those of
release 1.2 and move nothing on the chip. ``make GRADE=1600_lp handoff``
builds its views into ``build/lzc_1600_lp/handoff``, ``make GRADE=1600_lp
handoff-check`` reads them back, and ``make
GRADE=1600_lp handoff-compare`` lists what differs from release 1.2's. The
figures below are those of run L6 (``runs/release_1_3.rst``), the release
layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - power at SS on the sustained workload, without the register files
     - 40.8 mW (72.9 mW in all)
     - 36.5 mW (68.6 mW in all)
   * - leakage at SS, clock power
     - 1.01 mW, 7.53 mW
     - 0.57 mW, 7.82 mW
   * - static drop at SS, VDD and VSS
     - 2.31%, 2.81%
     - 1.85%, 2.68%
   * - ports, pins, abstract and netlist ports
     - release 1.0's
     - the same
   * - ``core_clk`` insertion and skew at SS
     - 199.3 ps, 19.5 ps
     - 202.9 ps, 16.2 ps
   * - ``rx_fclk0``, ``rx_fclk1`` insertion at SS
     - 134.3 ps, 130.0 ps
     - 110.8 ps, 152.1 ps, over the 150 ps of the specification
   * - TX data-to-clock skew at SS, groups 0 and 1
     - 26.3 ps, 20.2 ps
     - 23.2 ps, 21.4 ps
   * - registers that set the port budgets' clock arrival (the
       ``-reference_pin`` of each clock in ``lzc_func.sdc`` and
       ``lzc_shift.sdc``)
     - four registers of release 1.2's layout
     - four others, since the trees changed; the budgets are unchanged
   * - spare cells
     - none
     - 315 in 30 clusters, listed in ``lzc_spares.tsv``

``rx_fclk1`` reaches its latest FIFO register 2.1 ps later than the
specification allows. The receive capture still has 105 ps of slack or more
at its pins, and the models carry the tree's latency, so balance the chip's
receive clock to the views.

The timing models keep their 904 arcs in functional mode and 898 in shift
mode, every value comes from the new layout, and 82 to 231 arcs per model
have tables of another size. The comparison's largest differences lie on the
register ring's 4 ns paths (129 ps on the setup limit of ``ring_in[7]`` at
SS) and on tables whose load axis moved, so they compare other points. At
the first table point the lane outputs' clock-to-output moved by about 4 ps
(``phy_tx1_data[34]`` at FF, 154.2 to 150.6 ps). Take every arc from the
release 1.3 views. Release 1.3's views time two inputs of one gate on one net
apart, as sign-off does, so its input limits agree with flat timing within
1.2 ps, where release 1.2's views put ``ring_in[*]`` and ``pl_tx_last`` up to
6 ps tighter (``runs/handoff_ring_in.rst``). ``make GRADE=1600_lp
handoff-check`` passes all 346 of its comparisons (``runs/handoff_corners.rst``).

Spare cells
~~~~~~~~~~~

Release 1.3 carries 315 spare cells for metal-only fixes, in 30 clusters.
Each cluster holds two ``INVx1`` and one each of ``BUFx2``, ``NAND2x1``,
``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``XNOR2x1`` and ``AO22x1``
(which with an inverter makes a 2:1 multiplexer, which the kit lacks), and
every second cluster a ``DFFHQNx1``. All are RVT. One ``TIELOx1`` a cluster
ties every input, clock pins included, the outputs are open, and the cells
are ``dont_touch`` and on no scan chain. Their leakage, about 0.4 uW at SS, is
in the power figures.

The clusters are denser by the datapaths: 14 in the receive third of the
core (about 20 x 14.5 um apart), 7 along the transmit packer and lanes
(about 20 um apart), 4 over the transmit ingress and hash (30 um), 2 between
the transmit macro rows (60 um) and one in each macro row. None stands within
10 um of the lane bands, whose cells are matched. ``lzc_spares.tsv`` in the
hand-off folder lists each spare with its cell and place, and ``make
GRADE=1600_lp check-spares`` holds the layout to it. A fix that uses a spare
cuts its tie net and routes its pins in metal alone.

Changes from release 1.3 to 1.4
-------------------------------

Release 1.4 is release 1.3's routed layout with the receive clock tree of
lane group 1 rebuilt by an ECO, so you swap its views for those of
release 1.3 and move nothing on the chip. The ECO moved the eight FIFO entry
gates of group 1 onto the root buffer's net and removed 23 clock buffers that
only lengthened the tree. No cell was added, sized or moved, and only 30 nets
were routed again. ``make GRADE=1600_lp_rx handoff`` builds the views into
``build/lzc_1600_lp_rx/handoff``, and ``make GRADE=1600_lp_rx
handoff-compare`` lists what differs from release 1.3's. The figures below
are those of the release layout (``runs/release_1_4.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - ``rx_fclk1`` insertion at SS and FF, latest register
     - 152.1 ps, 96.7 ps
     - 126.5 ps, 79.8 ps
   * - ``rx_fclk1`` earliest register at SS and FF
     - 148.2 ps, 91.0 ps
     - 116.4 ps, 71.9 ps
   * - receive capture slack of group 1 at SS, setup and hold
     - 176.7 ps, 105.0 ps
     - 148.0 ps, 129.6 ps
   * - ``rx_fclk0``, ``core_clk``, ``ring_clk`` and the transmit lanes
     - as in the table above
     - the same
   * - power at SS on the sustained workload, without the register files
     - 36.49 mW
     - 36.36 mW
   * - ports, pins, abstract, netlist ports, spare cells
     - release 1.3's
     - the same

The timing models keep their 904 arcs in functional mode and 898 in shift
mode. The arcs that changed are those of ``rx_fclk1`` and of the
``phy_rx1_*`` inputs that it captures: the clock tree path of ``rx_fclk1``
is 25 to 32 ps shorter at SS (up to 21 ps at FF), and the inputs' setup
limits rose and their hold limits fell by about as much. Every other arc differs by 0.04 ps
or less. In ``lzc_func.sdc`` and ``lzc_shift.sdc`` the register that sets the
``phy_rx1_*`` budgets' clock arrival (the ``-reference_pin`` of
``rx_fclk1``) is now a FIFO entry register, because the tree's mean arrival
moved, and nothing else changed. If your chip balanced the receive clock of
group 1 to release 1.3's views, balance it again to release 1.4's.
``make GRADE=1600_lp_rx handoff-check`` passes all 346 of its comparisons.

Changes from release 1.4 to 1.5
-------------------------------

Release 1.5 is release 1.4's routed layout with 316 cells added in free
sites by an ECO, so you swap its views for those of release 1.4 and move
nothing on the chip. The ECO changes one rule of the transmitter: a beat
that uses no continued copy now hands on its highest-index candidate that
reaches byte 15, whether it was compared or not (the continued copy rule in
``doc/interface.rst``). For the protocol side this changes only which
copies the transmitter sends. Periodic flits of 23 bytes, which release 1.4
could send in two link beats in up to half of the flits, now go in one beat,
and no size target moves down. The token format, the receiver, the rate of
four cycles a flit, both latencies, retry and the registers are unchanged,
and a receiver of release 1.4 decodes release 1.5's stream. ``make
GRADE=1600_lp_rx_cont handoff`` builds the views into
``build/lzc_1600_lp_rx_cont/handoff``, and ``make GRADE=1600_lp_rx_cont
handoff-compare`` lists what differs from release 1.4's. The figures are
those of the release layout (``runs/release_1_5.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5
   * - power at SS on the sustained workload, without the register files
     - 36.36 mW
     - 36.57 mW
   * - leakage at SS
     - 0.561 mW
     - 0.590 mW
   * - cells, SLVT share
     - 52,197, 6.7%
     - 52,513, 7.5%
   * - worst setup slack at SS, both modes
     - +8.7 ps
     - +7.8 ps
   * - clocks, lane groups, receive capture, drop
     - as in the tables above
     - the same
   * - ports, pins, abstract, netlist ports, constraints, spare cells
     - release 1.4's
     - the same

No arc of the timing models moved by more than 0.16 ps (``lzc_func_TT.lib``,
the clock tree path of ``core_clk``), and the LEF, the netlist's ports and
the three constraint files are the same as release 1.4's. The setup slack
above is internal: its worst path starts at ``ll_tx_retry``, whose budget is
counted from a register that now sits 1.0 ps later on the tree, and the
input's limit in the views did not move. ``make GRADE=1600_lp_rx_cont
handoff-check`` passes all 346 of its comparisons. The 315 spare cells are
release 1.4's, all tied and unused, because the change needed more gates of
other kinds than the spares near the candidate stage hold.

Changes from release 1.5 to 1.6
-------------------------------

Release 1.6 is the 1.6 GHz grade laid out anew from its sources in the same
outline, pins, bumps and register file places, so you swap its views for
those of release 1.5 and move nothing on the chip. Its function is release
1.5's with three changes to the transmitter's candidates (the Candidates
section of ``doc/interface.rst``): each beat may compare the bytes 64
positions back, the same place in the flit before, in a compare place that
the table leaves free; a hit at a distance that another hit or the continued
copy already has is dropped; and a candidate whose prefix lies at place 9 to
12 now reads the word that holds it. For the protocol side this changes only
which copies the transmitter sends. A flit that repeats the flit before it
now goes in one link beat at every seed of the bench, also for data of
bytes ``b`` and ``~b``, and no size target moves down. The token format, the
receiver, the rate of four cycles a flit, both latencies (15 and 11
cycles), the copy distance bound, retry and the registers are unchanged, and
a receiver of release 1.5 decodes release 1.6's stream. ``make
GRADE=1600_lp_rx_cont_flit handoff`` builds the views into
``build/lzc_1600_lp_rx_cont_flit/handoff``, and ``make
GRADE=1600_lp_rx_cont_flit handoff-compare`` lists what differs from
release 1.5's. The figures are those of the release layout
(``runs/release_1_6.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.6
   * - power at SS on the sustained workload, without the register files
     - 36.57 mW
     - 36.02 mW
   * - leakage at SS
     - 0.590 mW
     - 0.560 mW
   * - cells, SLVT share
     - 52,513, 7.5%
     - 54,840, 6.0%, with 1,053 spare cells and 54 tie cells
   * - worst setup slack at SS, both modes
     - +7.8 ps
     - +2.3 ps
   * - worst hold slack at FF, both modes
     - +6.5 ps
     - +9.0 ps
   * - ``rx_fclk0`` and ``rx_fclk1`` insertion at SS
     - 110.8 and 126.5 ps
     - 130.2 and 131.6 ps
   * - ``core_clk`` insertion and skew at SS
     - 202.9 ps, 16.1 ps
     - 209.2 ps, 30.5 ps
   * - ports, pins, abstract, netlist ports, crossing bounds
     - release 1.5's
     - the same

Every arc of the timing models is still there, but the new layout moves
them. Of the arcs whose tables keep their size, the largest change is
83.5 ps at SS (``pl_tx_data[31]`` setup to ``core_clk``), 57.9 ps at TT
(``ring_out[7]`` from ``ring_clk``) and 37.3 ps at FF (``ring_in[3]``
setup), and 87 to 291 arcs a view have tables of another size. The
constraints differ only in the reference pin of each clock's port budget,
the register nearest the clock's mean arrival, so the budgets themselves
are release 1.5's. ``make GRADE=1600_lp_rx_cont_flit handoff-check`` passes
all 346 of its comparisons. The spare cells are new: 54 clusters, 30 over the
die and 24 on the candidate stage between the transmit macro rows, listed
in ``lzc_spares.tsv``.

Power and bumps
---------------

All power figures are estimates, because the register files have typical
views only.

.. list-table:: Power and static drop at SS, release run R15
   :header-rows: 1

   * - Item
     - Figure
     - Basis
   * - supply
     - 0.63 V
     - the block's corner
   * - register files
     - 29.2 mW (16 x 1.6 mW + 4 x 0.9 mW)
     - the specification's figures for each macro
   * - cells and clock trees
     - 36.0 mW
     - sign-off power check on the bench's sustained workload
   * - total
     - 65.5 mW
     - sign-off power check
   * - static IR drop
     - VDD 1.63% (10.3 mV), VSS 2.69% (16.9 mV), limit 3% per rail
     - sign-off drop check

The block's M9 carries only its power straps, north to south over the whole
core. Each rail has one group of two 2 um straps every 50 um, and the VSS
groups stand 25 um east of the VDD groups. You feed each rail from the
chip's bumps onto its own straps. The drop figures assume one bump with a
16 um pad over each strap group, on this lattice (um from the die's origin):

.. list-table:: Bump lattice and M9 straps, release run R15 (um)
   :header-rows: 1

   * - Rail
     - Bump x
     - Bump y
     - Bumps
     - Strap centres under each bump
   * - ``VDD``
     - 17.16, 67.16, 117.16, 167.16
     - 17.16, 67.16, 117.16
     - 12
     - bump x - 3.2 and bump x + 3.2
   * - ``VSS``
     - 42.16, 92.16, 142.16
     - 17.16, 67.16, 117.16
     - 9
     - bump x - 3.2 and bump x + 3.2

The drop analysis feeds each strap in a column of points 2 um apart over
the height of the pad, at x = bump x - 3.2 and bump x + 3.2, the centre of
each strap, as far as the straps reach. Both straps of a group lie inside
the 16 um pad, centred on the bump. A lattice or pad of another size changes
the drop, which must then be analysed again.

Constraints for the top
-----------------------

The timing views hold only the block's arcs at its pins, so the bounds that
the block's constraints set between its asynchronous clocks are not in them.
``make handoff`` writes these bounds from the block's constraints into
``lzc_crossings.sdc`` in the hand-off folder, and you read that file at the
top after your clocks are defined. Both modes bound the same crossings, so
the file serves ``func`` and ``shift``.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Setup
     - Hold
   * - ``rx_fclk0``, ``rx_fclk1``
     - ``core_clk``
     - at most 677.9 ps, clock latency ignored
     - not checked
   * - ``core_clk``
     - ``rx_fclk0``, ``rx_fclk1``
     - at most 677.9 ps, clock latency ignored
     - not checked
   * - ``ring_clk``
     - ``core_clk``
     - at most 677.9 ps, clock latency ignored
     - not checked
   * - ``core_clk``
     - ``ring_clk``
     - at most 677.9 ps, clock latency ignored
     - not checked

The file names the clocks as the block does. Where your clock at one of the
block's clock pins has another name, set ``lzc_clock`` for that pin before you
read the file, for example ``set lzc_clock(core_clk) port0_core_clk``. The
bounds then hold for every path between those clocks at the top, your own
crossings between them included. The reset ports are bounded in the block's
constraints by their own ``set_max_delay``, which the file does not carry.
