LZC integration notes
=====================

``lzc`` is a flat hard block of 184.248 x 122.850 um that sits between one
port's protocol layer and its PHY adapter. Place it with its north edge
toward the protocol and link layers, its south edge toward the PHY adapter,
and its west edge toward the register ring and the test controller. The east
edge has no pins. The outline was fixed at RTL freeze. Everything seen at
the ports is specified in the interface
specification (doc/interface.rst), and the design behind it is in the plan
(doc/plan.rst).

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
     - at most 380 ps to every flop and macro, skew at most 60 ps
   * - ``tx_fclk0``, ``tx_fclk1``
     - south, output
     - 1.475 GHz
     - ``core_clk`` inverted in the block
     - launched from the leaf of its lane group's registers
   * - ``rx_fclk0``, ``rx_fclk1``
     - south, input
     - 1.475 GHz
     - PHY, one per receive lane group
     - at most 150 ps to the capture and FIFO registers
   * - ``ring_clk``
     - west
     - 250 MHz
     - register ring
     - asynchronous to the others

Balance the neighbours of the block to its ``core_clk`` insertion of 380 ps.
The north and west budgets count from the mean clock arrival at the block's
registers, so they hold when the neighbours' registers see the same edge at
the same time.

The receive clocks must come from the same reference as ``core_clk`` and be
locked to it in frequency. Only their phase may differ. Each lane group
writes into an 8-deep FIFO that absorbs the phase. From an even start (the
phase at the last reset) a receive clock may gain up to three cycles
(2.0 ns) on ``core_clk``. Losing phase costs only bubbles. A larger gain, or
any frequency offset under sustained traffic, overflows the FIFO, which
sets ``RX_OVERFLOW0`` or ``RX_OVERFLOW1`` and loses flits until the next
marker. The link layer then recovers them by retry.

Forwarded clocks and the PHY window
-----------------------------------

Each transmit lane group leaves with its own forwarded clock, which is
``core_clk`` inverted. Its rising edge sits half a period after the data
launch, in the middle of the data eye. The receive side expects the same
format from the far port, captured on the rising edge of ``rx_fclkN``. Both
windows hold at the block's pins, so the wiring between the block and the PHY
adapter comes out of the PHY's share.

.. list-table::
   :header-rows: 1

   * - Direction
     - Window at the block's pins
     - Block target
   * - transmit
     - data valid from 230 ps before to 230 ps after the rising edge of
       ``tx_fclkN``, which the PHY samples
     - data-to-clock skew at most 40 ps per lane group (plan margin 29 ps
       setup, 41 ps hold)
   * - receive
     - the PHY holds data valid from 200 ps before to 200 ps after the
       rising edge of ``rx_fclkN``
     - capture closed in each group with ``rx_fclkN`` insertion at most
       150 ps

The forwarded clocks keep running during every reset.

Port budgets
------------

Budgets are the time spent outside the block. Input delays give when the
data reaches the pin after the clock, and output delays give how much of the
period the receiving logic outside needs.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
     - Counted from
   * - transmit flits
     - ``pl_tx_valid``, ``pl_tx_data``, ``pl_tx_first``, ``pl_tx_last`` in,
       ``pl_tx_ready`` out
     - ``core_clk``
     - 0 to 270 ps
     - 0 to 270 ps
     - mean clock arrival at the block's registers
   * - receive flits
     - ``pl_rx_ready`` in, ``pl_rx_valid``, ``pl_rx_data``, ``pl_rx_first``,
       ``pl_rx_last`` out
     - ``core_clk``
     - 0 to 270 ps
     - 0 to 270 ps
     - mean clock arrival at the block's registers
   * - link layer
     - ``ll_tx_ack``, ``ll_tx_retry`` in
     - ``core_clk``
     - 0 to 340 ps
     -
     - mean clock arrival at the block's registers
   * - transmit lane groups
     - ``phy_txN_data``, ``phy_txN_valid``, ``phy_txN_start`` out
     - ``tx_fclkN``
     -
     - valid 230 ps either side of the edge
     - ``tx_fclkN`` at its pin
   * - receive lane groups
     - ``phy_rxN_data``, ``phy_rxN_valid``, ``phy_rxN_start`` in
     - ``rx_fclkN``
     - 200 to 478 ps
     -
     - ``rx_fclkN`` at its pin
   * - register ring
     - ``ring_in`` in, ``ring_out`` out
     - ``ring_clk``
     - 0 to 1,800 ps
     - 0 to 1,800 ps
     - mean clock arrival at the block's registers
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in`` in, ``scan_out`` out
     - the chain's clock
     - 0 to 25% of the period
     - 0 to 25% of the period
     - mean clock arrival at the block's registers

The block is timed with every input driven by ``BUFx2_ASAP7_75t_R`` and
every clock input by ``BUFx4_ASAP7_75t_R``. Outputs are loaded with 5 fF, and
``phy_tx*`` and ``tx_fclk*`` with 10 fF. In scan shift every port other than
the test ports has 0 to 1,000 ps in and out. Both modes are timed at SS for
setup and at SS and FF for hold, with 5% OCV and 20 ps setup and 8 ps hold
uncertainty.

Resets
------

Each clock domain has its own asynchronous, active-low reset port. The block
synchronizes both assertion and release by two flops, so outputs change only
after a clock edge of their domain. No order is required. You can assert
each reset alone at any time, and the clocks must run while it is asserted.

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

What each reset clears, and what the other domains see, is in the
specification (Resets). After ``core_rst_n`` the link first carries a marker
with position 0.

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
* The receive clocks come from ``core_clk``'s reference, as above.

Register ring and ID
--------------------

The block is one node of the register ring that links the six ports' nodes
on ``ring_clk``, 8 bits each way. Connect ``ring_in`` to the previous node's
``ring_out`` and ``ring_out`` to the next node's ``ring_in``. Each node adds
one ``ring_clk`` cycle of delay. A request is answered by the node that it
reaches with hop count 0, so the hop count names a node by its place in the
chain. The ``ID`` register at address ``0x00`` reads ``0x4C5A``, so reading it
with hop counts 0 to 5 finds the six nodes. The packet format and the
registers are in the specification (Register ring). A ring reset loses the
packet that is passing through the node at the time.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
     - ``test_mode``
   * - func
     - ``core_clk`` and the receive clocks at 1.475 GHz, ``ring_clk`` at
       250 MHz
     - 0
     - 0
   * - shift
     - every clock pin at 250 MHz, and the forwarded clocks follow
       ``core_clk``
     - 1
     - 1

``test_mode`` = 1 bypasses the reset synchronizers, so that the tester drives
the resets straight into the registers.

Scan chains
-----------

There are 20 chains, each in one clock domain and on its own ``scan_in`` and
``scan_out`` bit. Reset synchronizer flops are off the chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
   * - 0 to 16
     - ``core_clk``
   * - 17
     - ``rx_fclk0``
   * - 18
     - ``rx_fclk1``
   * - 19
     - ``ring_clk``

The flops are stitched by location in the layout, so the exact chain list,
with the order and length of each chain, comes from the layout and is handed
over with the netlist.

Hand-off views
--------------

``make handoff`` builds every view into ``build/lzc/handoff`` from the final
layout, and ``make handoff-check`` reads each one back and compares it with
the layout and the flow's timing (``runs/handoff_views.rst``).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``lzc.gds``
     - the routed and finished layout
   * - abstract
     - ``lzc.lef``
     - pins on M4 and M5, the supplies on the M9 straps, M1 to M9 obstructed
   * - timing model
     - ``lzc_SS.lib``, ``lzc_FF.lib``, ``lzc_TT.lib``
     - functional mode, each corner written in a session of its own; delay
       arcs carry no OCV derate, so apply the 5% derate to the instance
   * - netlist
     - ``lzc.v``
     - the final netlist with its scan chains, without taps and fillers
   * - parasitics
     - ``lzc.spef``
     - one RC corner, as the platform's extraction rules give
   * - constraints
     - ``lzc_func.sdc``, ``lzc_shift.sdc``
     - the block's constraints with each port budget's reference pin written
       out for this layout, so they must be written again after any layout
       change

No timing model of the shift mode is written.

Power
-----

All power figures are estimates. The macros have typical views only, and the
cell power needs the activity of the sustained workload on the routed block.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Basis
   * - supply
     - 0.63 V at SS
     - the block's corner
   * - macros
     - 29.2 mW (16 x 1.6 mW + 4 x 0.9 mW)
     - per-macro figures of the statement of work
   * - cells and clock tree
     - 37.0 mW
     - sign-off power check at SS on the workload, run R6
   * - static IR drop
     - VDD 1.63% (10.3 mV), VSS 2.46% (15.5 mV), limit 3% per rail
     - sign-off drop check at SS, run R6

Signals use M1 to M7. M8 and M9 carry only the block's power straps. The
block's M9 straps run north to south, 10 um wide: VDD straps centred 15 um
east of the core's west edge and every 50 um after that, VSS straps 25 um
east of each VDD strap. Feed each rail from the chip's bumps onto its own
straps, with the bump rows 50 um apart starting 15 um north of the core's
south edge. The drop figures assume a 16 um pad at each bump on that
lattice. Relative to the die's origin, the VDD bumps stand at x = 17.16 +
50i um and the VSS bumps at x = 42.16 + 50i um, both at y = 17.16 + 50j um.

Open items
----------

The block is not signed off: ``README.rst`` lists what is open.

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
