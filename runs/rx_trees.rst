Receive clock trees of releases 1.2, 1.3 and 1.4
================================================

Each lane group has a receive clock of its own, ``rx_fclk0`` and
``rx_fclk1``, which enters at a pin on the bottom edge (x = 17.0 um and
47.0 um) and clocks 613 registers: the 66 capture registers of
``u_rx_captureN`` (``cap_data``, ``cap_start``, ``cap_valid``), the 528
registers of the eight FIFO entries (``u_rx_fifoN.g_entry[E].stored``), each
entry behind its clock gate ``u_rx_fifoN.g_entry[E].u_gate.u_icg``, and 19
others (write pointers, read pointer synchronizers, the overflow toggle and
the reset synchronizer ``u_rxN_reset``). This record lists both trees of
release 1.2 (run R17) and release 1.3 (run L6) level by level at SS and FF.

Making the tables
-----------------

``make GRADE=1600_lp -j2 THREADS=2 rx-trees`` reads the build's final layout
(``RX_TREE_DB``, by default ``9_final.odb`` of the build folder) in two
sessions of two threads, one for each corner, and writes
``reports/rx_tree_ss.txt``, ``rx_tree_ff.txt`` and ``rx_trees.rst``. Each
session runs ``scripts/clock_tree_table.tcl``, which reads the corner's
libraries (the register files have one view), extracts the routed wires with
the platform's rules and times the functional mode with propagated clocks.
It walks each tree down from its pin. Every cell that is not a flop or a
latch passes the clock on, and the clock gates are marked as gates. For each
cell it writes the master, the fanout and the routed length of the net that
the cell drives, the late arrival (5% derate) from the rising edge at the
input and the output pin, and the Manhattan distance from the centre of the
pin to the cell's clock input. A register gets the same figures for its
clock pin.

The script stops on a layout that has unrouted signal nets, and exits 1 when
any arrival cannot be measured. ``scripts/clock_tree_rst.py`` refuses a table
with a missing arrival as well. The layout is not a prerequisite of the
target, so you can link the ``9_final.odb`` of a finished build into an
empty build folder of your own and make will not rebuild it.

``scripts/clock_tree_rst.py`` sorts each cell into a branch by the
registers that it reaches:

=============================== ==========================================================
Branch                          Cells
=============================== ==========================================================
trunk                           reach the gates and other registers
capture                         reach capture registers only
capture and pointers            reach capture registers and other registers, not the gates
pointers and synchronizers      reach other registers only
to the gates                    reach the gates only
gates                           the eight entry clock gates
entry E                         lie below the gate of entry E
=============================== ==========================================================

A branch's rows begin at the level where it splits from its parent, so the
pointer branch of ``rx_fclk1`` in release 1.3 begins at level 5, below the
capture and pointer branch. The level of a cell counts the cells from the pin,
the first buffer being level 1, and a register's level is one more than its
driver's. In the summary, the levels to the gates and the capture levels
count the tree cells between the pin and the gate or register, the gate to
register delay is each entry register's arrival less its gate's input
arrival, and the insertion is the latest register arrival.

Runs
----

The layouts are those of R17 (``/var/cache/lzc-build/lzc_1600/9_final.odb``,
final DEF md5 ``54c6e67f``) and L6 (``lzc_1600_lp/9_final.odb`` of the same
folder, ``06af490d``), which R18 rebuilt byte for byte. Each was linked into a
build folder of its own, and every figure below comes from one run of
``make -j2 THREADS=2 GRADE=1600 rx-trees`` and one of ``GRADE=1600_lp`` at
commit ``7a15b9f``, about 8 s each. The four tables are kept in
``runs/rx_trees/``, and ``runs/rx_trees/tables.rst`` was made from them by::

    python3 scripts/clock_tree_rst.py --output runs/rx_trees/tables.rst \
        --build "1.2 (R17)" runs/rx_trees/r17_ss.txt runs/rx_trees/r17_ff.txt \
        --build "1.3 (L6)" runs/rx_trees/l6_ss.txt runs/rx_trees/l6_ff.txt

Each session counted every register of both trees and measured every
arrival::

    clock tree table: every signal net of build/lzc_1600_lp/9_final.odb is routed
    clock tree table: rx_fclk0, 74 tree cells, 613 registers
    clock tree table: rx_fclk1, 104 tree cells, 613 registers
    clock tree table: 0 arrivals not measured

The tree cells count each cell once, gates included (88 and 75 in
release 1.2). The latest register of each tree at SS is the insertion of
``make layout-checks`` in ``runs/release_1_3.rst`` to 0.1 ps (110.8, 152.1,
134.3 and 130.0 ps).

The failing inputs
------------------

``make GRADE=1600_lp rx-trees-selftest`` runs the script on the clock tree
stage's database, which has no routes, and on the final layout with the lane
data port ``phy_rx0_valid`` taken for a clock, then hands that table to the
RST script. It passes only if all three fail::

    clock tree table: 52021 signal nets of build/lzc_1600_lp/6_cts.odb have no wires, so nothing is measured
    clock tree table: no phy_rx0_valid arrival at u_rx_capture0.cap_valid$_DFF_P_/D
    clock tree table: 7 arrivals not measured
    clock tree rst: build/lzc_1600_lp/reports/rx_tree_unclocked.txt:6: input69 has an arrival that was not measured
    selftest: passed, the table failed on both bad inputs

The first run leaves no table behind.

Observations
------------

Some levels drive a single cell and only lengthen a branch:

- Release 1.2, ``rx_fclk0``: the first buffer drives one buffer (10.4 um).
  Eight BUFx8 at level 3 each drive one gate over 0.3 to 5.0 um, and the
  capture and pointer branches pass through seven BUFx4 of fanout 1 at
  levels 3 and 4.
- Release 1.2, ``rx_fclk1``: four buffers of fanout 1 at level 3 on the
  capture and pointer branches.
- Release 1.3, ``rx_fclk1``: five buffers of fanout 1 at level 2, among them
  a BUFx8 on a 1.4 um net at the head of the capture branch, and eight
  buffers of fanout 1 at level 3, each driving one gate, over 0.2 to
  11.1 um. The entry 3 and 4 gates, with the earliest inputs (76.9 and
  76.2 ps against 87.5 to 89.7 ps for the others at SS), sit three levels
  above their registers, and the others two.
- Release 1.3, ``rx_fclk0``: no buffer has a fanout of 1. The gates hang off
  the first buffer and the capture registers are three levels down.

Every gate drives a single BUFx16f, except the entry 0 gate of ``rx_fclk1``
in release 1.3, which drives two buffers over 47.5 um. The gates of
release 1.3's ``rx_fclk0`` come in five sizes (ICGx2p67DC to ICGx8DC), and
release 1.2's capture registers are LVT (SDFHx1_L) against RVT in
release 1.3. In release 1.3's ``rx_fclk0`` at SS, a write pointer register
and an entry 0 register tie as the latest at 110.8 ps.

Release 1.4
-----------

Release 1.4 (run E1, ``runs/release_1_4.rst``) is L6 with the tree of
``rx_fclk1`` repaired. Its tables come from ``make -j2 THREADS=2
GRADE=1600_lp_rx rx-trees`` at commit ``0cc5c14`` on E1's final layout, are
kept as ``runs/rx_trees/release_1_4_ss.txt`` and ``release_1_4_ff.txt``, and
``runs/rx_trees/tables_1_4.rst`` is the RST that the target wrote. Summary of
``rx_fclk1``:

.. list-table::
   :header-rows: 1

   * - Release
     - Corner
     - Levels to the gates
     - Gate input
     - Gate to register
     - Capture levels
     - Capture registers
     - Insertion
   * - 1.3 (L6)
     - SS
     - 3
     - 76.2 to 89.7 ps
     - 59.3 to 75.6 ps
     - 5
     - 148.8 to 150.4 ps
     - 152.1 ps
   * - 1.4 (E1)
     - SS
     - 1
     - 54.8 to 59.2 ps
     - 61.6 to 67.7 ps
     - 3
     - 120.7 to 124.8 ps
     - 126.5 ps
   * - 1.3 (L6)
     - FF
     - 3
     - 46.1 to 55.5 ps
     - 37.1 to 50.2 ps
     - 5
     - 91.0 to 92.5 ps
     - 96.7 ps
   * - 1.4 (E1)
     - FF
     - 1
     - 33.0 to 37.6 ps
     - 38.9 to 44.8 ps
     - 3
     - 73.7 to 77.8 ps
     - 79.8 ps

``rx_fclk0`` is the same in both. In release 1.4 the gates of both groups hang
on the root buffer's net, and every gate has two buffer levels under it.
The gates of group 1 see their clock 7 to 11 ps later than those of group 0
at SS, because the root buffer of ``rx_fclk1`` stands 33 um from its pin
(9 um in group 0) and drives the eight gates and two branches.

Not checked
-----------

The shift mode and the TT corner were not tabulated, and the early arrivals
were not read. The distances are measured to the cells' pins, not along the
wires. The causes of the depths above are analysed in
``runs/release_1_4.rst``.

Results
-------

.. include:: rx_trees/tables.rst

Release 1.4
~~~~~~~~~~~

.. include:: rx_trees/tables_1_4.rst

