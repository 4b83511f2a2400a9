Port buffers
============

The placement stage gives each port of ``lzc`` a ``BUFx2`` buffer, all but
the clocks, ``scan_en`` and ``test_mode``, so that the wire between the pin and
the first cell is short and the hand-off timing views can stand the pin in
for that wire. On the
layout of commit ``e330ddb`` the first cell of 113 ports stood more than
10 um from the pin. The input buffer of ``scan_in[19]`` stood 110 um from its
pin, and the ``shift`` views missed the flat timing at that pin by 3.8 to
4.7 ps against the 3 ps tolerance of ``make handoff-check``.

Both layouts below were built from the same synthesized netlist with
``THREADS=4``. The layout before is commit ``e330ddb``, built from an export
of that commit in a folder of its own. The layout after is commit
``2e239d3``. Each went through ``make finish``, ``make handoff
handoff-check`` and ``make layout-checks``. The layout after was built twice,
once before the comments of the change were final, and both builds gave the
same figures. The port table comes from ``make port-wires``
(``scripts/port_wires.tcl``), which writes ``build/lzc/reports/port_wires.txt``.

Cause
-----

``flow/place.tcl`` inserts the port buffers and holds them against removal,
but it left their placement to global placement. A buffer with one load sits
between two two-pin nets, one to the pin and one to the load, and their wire
costs the same anywhere on the line between the two. The placer therefore
let such buffers drift to their loads. After placement, 107 port buffers
stood more than 10 um from their pins. Buffers with several loads, such as
those of ``ring_in``, stayed at their pins.

``scan_in[19]`` was the worst case because the first flop of chain 19 lies in
the ring node, 125 um from the pin at the south end of the west edge. Its
buffer stood 14 um from that flop. Hold repair in the clock tree stage did the
same on some ``pl_tx_data`` bits. It put a hold buffer on the port net ahead
of the held buffer and placed it beside that buffer, far from the pin.

Fix
---

Before global placement, ``flow/place.tcl`` now puts each of the 458 port
buffers other than the lane group output buffers in the free site nearest
its pin and fixes it there (status ``FIRM``). The search looks at up to eight
rows on either side of the pin, taken into the core, and skips the taps and
the rows cut for the register files. The farthest buffer is 2.5 um from its
pin, centre to centre, which includes the 2.16 um core margin. Global
placement, repair, the clock tree stage and the routed repair leave the
buffers where they are. The hold buffers that repair still puts on twelve
port nets (eleven of ``phy_rx0`` and ``pl_tx_data[40]``) now stand within
4.4 um of their pins.

The 134 lane group output buffers are left in their bands as before. Every
member of ``tx_lanes0`` and ``tx_lanes1`` lies inside its region on the final
layout.

Port wires
----------

The ten ports with the largest extracted wire capacitance on the final
layout. The wire runs from the pin to the cell at the other end of the port
net, and distances are from the pin to the centre of that cell.

.. list-table:: Before, commit ``e330ddb``
   :header-rows: 1

   * - Port
     - Cell
     - Distance (um)
     - Routed (um)
     - Wire (fF)
   * - ``scan_in[19]``
     - ``BUFx2``, port buffer
     - 110.2
     - 110.7
     - 12.38
   * - ``ring_clk``
     - ``BUFx16f``, clock root
     - 67.7
     - 67.3
     - 7.56
   * - ``test_mode``
     - ``BUFx2`` (3 cells)
     - 59.6
     - 63.0
     - 7.55
   * - ``ring_out[6]``
     - ``BUFx2``, port buffer
     - 65.3
     - 65.4
     - 7.05
   * - ``scan_in[18]``
     - ``BUFx2``, port buffer
     - 52.0
     - 52.8
     - 7.03
   * - ``scan_out[16]``
     - ``BUFx2``, port buffer
     - 51.3
     - 52.0
     - 6.83
   * - ``ring_out[4]``
     - ``BUFx2``, port buffer
     - 61.2
     - 61.7
     - 6.77
   * - ``core_clk``
     - ``BUFx16f``, clock root
     - 48.0
     - 47.5
     - 6.38
   * - ``pl_tx_data[79]``
     - ``BUFx2``, port buffer
     - 30.0
     - 29.9
     - 5.94
   * - ``pl_tx_data[87]``
     - ``BUFx4``, hold buffer
     - 24.2
     - 24.0
     - 5.82

.. list-table:: After, commit ``2e239d3``
   :header-rows: 1

   * - Port
     - Cell
     - Distance (um)
     - Routed (um)
     - Wire (fF)
   * - ``test_mode``
     - ``AO22x1`` (5 cells)
     - 60.6
     - 66.8
     - 7.66
   * - ``ring_clk``
     - ``BUFx16f``, clock root
     - 67.7
     - 67.2
     - 7.18
   * - ``core_clk``
     - ``BUFx16f``, clock root
     - 33.5
     - 33.2
     - 4.47
   * - ``rx_fclk1``
     - ``BUFx16f``, clock root
     - 33.9
     - 33.6
     - 3.74
   * - ``scan_en``
     - ``BUFx3`` (2 cells)
     - 15.2
     - 15.5
     - 1.71
   * - ``rx_fclk0``
     - ``BUFx16f``, clock root
     - 5.2
     - 5.7
     - 0.53
   * - ``phy_rx0_data[6]``
     - ``BUFx4``, hold buffer
     - 4.4
     - 4.6
     - 0.47
   * - ``tx_fclk1``
     - ``BUFx2``, lane group buffer
     - 4.3
     - 4.3
     - 0.44
   * - ``phy_rx0_data[5]``
     - ``BUFx4``, hold buffer
     - 4.4
     - 4.6
     - 0.41
   * - ``tx_fclk0``
     - ``BUFx2``, lane group buffer
     - 3.7
     - 3.8
     - 0.41

Ports whose first cell stands more than 10 um from the pin went from 113 to
5. The largest wire in front of a fixed port buffer went from 12.38 fF to
0.25 fF, and in front of a lane group buffer it is 0.44 fF at most. The five
ports that remain have no port buffer. Three are clock ports, whose first
cell is the root buffer of their tree. ``test_mode`` and ``scan_en`` are held
constant in both modes and get no port buffer.

Hand-off views
--------------

``make handoff-check`` before::

    FAIL scan_in[19] latest arrival for setup: view 3905.7 ps, flat 3910.3 ps (within 3.0)
    FAIL scan_in[19] earliest arrival for hold: view 7.6 ps, flat 11.9 ps (within 3.0)
    handoff-check: 115 passed, 12 failed

and after::

    PASS scan_in[19] latest arrival for setup: view 3857.7 ps, flat 3856.8 ps (within 3.0)
    PASS scan_in[19] earliest arrival for hold: view -45.8 ps, flat -47.0 ps (within 3.0)
    handoff-check: 121 passed, 6 failed

The lines shown are those of SS. At FF and TT the ``scan_in[19]`` figures
also pass, within 1.6 ps. The six failures that remain failed before as well.
The flat timing finds no path to ``scan_out[7]`` in ``shift`` at
any corner::

    FAIL scan_out[7]: no max path in the flat timing
    FAIL scan_out[7]: no min path in the flat timing

On this layout the flat timing leaves 29 of the 40 scan ports untimed,
against 25 in ``runs/handoff_views.rst``, and ``scan_out[7]`` is one of them.
The last flop of chain 7 (``u_rx_egress.g_entry[14].held[1]``) sits behind a
clock gate, and OpenSTA passes no clock edge through it in ``shift``. The
layout tool times the port (slack 2,793 ps at SS). The ``handoff`` entry
therefore stays in ``signoff/pending``, now with this reason.

Timing
------

.. list-table:: Routed repair stage (``eco_summary.txt``, ps)
   :header-rows: 1

   * - Scene
     - Before
     - After
     - Before, placement density 0.701
   * - ``func`` setup at SS
     - 11.8
     - 15.4
     - 14.8
   * - ``func`` hold at SS
     - 12.8
     - 24.6
     - 22.0
   * - ``func`` setup at FF
     - 63.4
     - 66.5
     - 65.1
   * - ``func`` hold at FF
     - 7.2
     - 4.5
     - 2.9
   * - ``shift`` setup at SS
     - 206.3
     - 166.9
     - 238.0
   * - ``shift`` hold at FF
     - 6.1
     - 4.5
     - 2.9

The flow is repeatable. Each layout, built twice, matched its own figures to
the last digit. To see how far
unrelated changes move them, the layout before was built once more with the
global placement density at 0.701 in place of 0.70 (last column). Hold at FF
then fell from 7.2 to 2.9 ps and ``shift`` setup at SS rose by 32 ps. The
routed repair stage repairs nothing in any of the three builds, so these
figures are what the clock tree stage left.

The sign-off slack check (``signoff run signoff/lzc.toml --only slack``, in a
folder of its own for each layout) passed on both layouts::

    before  figures: period_ns=0.6779 setup_slack_ns=0.015305 hold_slack_ns=0.006087
    after   figures: period_ns=0.6779 setup_slack_ns=0.019288 hold_slack_ns=0.003815

Hold at FF drops by 2.7 ps in the flow's figures and by 2.3 ps at sign-off.
The worst path after runs from ``pl_tx_data[92]`` into
``u_tx_ingress.in_data[92]``, through the port buffer and a hold buffer,
which the clock tree stage repaired to a 5 ps margin on estimated wires. The
``shift`` setup at SS drops by 39 ps on a crossing from
``u_rx_fifo0.g_entry[0].stored[64]`` to ``u_rx_fifo0.read_bin[3]``, bound at
677.9 ps, which touches no port and no port buffer. Both changes are of the
size that the density run shows.

The table below gives the worst slack at each group of north and west ports
from ``make port-wires``, setup and hold each the worst of SS and FF. The
tightest north budgets (``ll_tx_ack``, ``ll_tx_retry``, ``pl_rx_ready`` and
``pl_tx_first``) gained setup slack. The largest losses are 26.8 ps of setup
on ``pl_rx_data``, which keeps 157 ps, and the 2.8 ps of hold on
``pl_tx_data`` described above.

.. list-table:: Port slack (ps)
   :header-rows: 1

   * - Ports
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``ll_tx_ack``
     - 21.1
     - 22.6
     - 15.7
     - 22.9
   * - ``ll_tx_retry``
     - 23.8
     - 30.2
     - 42.1
     - 36.2
   * - ``pl_rx_ready``
     - 35.9
     - 51.7
     - 27.5
     - 32.5
   * - ``pl_tx_first``
     - 42.1
     - 57.9
     - 20.7
     - 20.6
   * - ``pl_tx_ready``
     - 47.9
     - 120.1
     - 63.1
     - 76.6
   * - ``pl_tx_valid``
     - 65.9
     - 79.8
     - 16.7
     - 14.5
   * - ``pl_tx_data[*]``
     - 191.7
     - 206.2
     - 7.3
     - 4.5
   * - ``pl_rx_data[*]``
     - 184.2
     - 157.4
     - 30.2
     - 28.3
   * - ``scan_in[*]``
     - 292.3
     - 277.8
     - 7.8
     - 13.4
   * - ``scan_out[*]``
     - 261.1
     - 264.2
     - 36.6
     - 34.5
   * - ``ring_in[*]``, ``ring_out[*]``
     - 1,591.4
     - 1,591.1
     - 33.2
     - 33.5

``make layout-checks`` passed all 29 checks before and after. The closest
figures after are ``tx1_skew_ss_ps`` at 28.4 ps (limit 40, 25.6 before) and
``rx_fclk1_insertion_ss_ps`` at 128.3 ps (limit 150, 121.8 before). The
router left no violations in either layout.

``scripts/port_wires.tcl`` was run once on ``5_place.odb``, which has no
routes, and failed as it should::

    port wires: FAIL, 598 port nets of build/lzc/5_place.odb have no wires

Not done
--------

The chains still begin and end far from their scan pins where the stitch
order puts them, for example 125 um for chain 19. That wire now lies behind
the port buffer, where the views carry it as delay. ``test_mode`` still has
7.7 fF of wire from its pin to five cells, because it has no port buffer. Its
value is held in both modes, so no view figure depends on it. The probe
``scan_out[7]`` of the flat check was not changed. No whole sign-off run,
and no sign-off check other than slack, ``make scan-sim``, ``make
reset-x-sim`` or equivalence check was run on the layout after.
