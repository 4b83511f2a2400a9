Threshold recovery on the routed design
=======================================

Release 1.2 closed the 1.6 GHz grade with 19.8% of its cells SLVT, and its
leakage at SS was 1.01 mW at sign-off. Release 1.3 must bring leakage to
0.70 mW or less with every timing figure still met. On the routed design
most SLVT cells have tens of picoseconds of setup slack, and the routed
repair stage (``flow/eco.tcl``) now raises their threshold where the
extracted timing allows.

How the recovery works
----------------------

When ``vt_recovery_margin`` is set (``flow/grade_1600_lp.tcl`` sets 5.0 ps),
the stage sources ``flow/vt_recovery.tcl`` after the repair and before the
reports. The three flavours share footprint and pins, so the swap needs no
routing, only the new cells' layouts in the GDS.

The script first takes out the cells that must keep their flavour: every
cell in the clock trees of both modes, the clock gates, the cells that drive
``tx_fclk0`` and ``tx_fclk1``, the dont_touch cells (port buffers, lane
buffers, reset bypass) and the drivers of dont_touch nets, which launch the
lane groups in step with the forwarded clocks. That holds 1,679 cells.
Registers stay free unless ``vt_recovery_registers`` is 0.

Every other SLVT cell is then ranked by its worst setup slack over its pins
in all scenes (the data inputs count for a register, since its setup time
changes too), ties broken by name. The cells are swapped to LVT in batches of
1,000 from the largest slack down. After each batch the timer updates
incrementally, and the batch stays if every scene keeps the margin of setup
slack, hold stays at 0 or above, and no slew or capacitance limit is newly
broken. A batch that fails loses the cells whose own slack fell under a
floor. Where it still fails, the cause is a neighbour on a shared net, so
the rest goes back and each half is tried again. The same pass then runs
from LVT to RVT over all LVT cells, those just raised included. The result
depends only on the database and the thread count.

The figures go into the stage log (``eco:`` lines) and into
``reports/vt_recovery.txt``.

Run on release 1.2
------------------

The run took release 1.2's ``7_route.odb`` and register file views from R17's
``build/lzc_1600``, copied into ``build/lzc_1600_lp``, and ran the ECO stage
alone with four threads and the grade's settings
(``flow/grade_1600.tcl flow/grade_1600_lp.tcl``). The stage took 90 s, 67 s
of it in the recovery, and two runs gave the same swaps. Some lines of the
log::

    eco: recovery from 53567 cells, SLVT 19.8%, LVT 13.5%, RVT 66.8%, leakage 1.067 mW, 1679 cells held
    eco: SL to L, batch from 92.6 ps of slack, 976 of 1000 cells swapped, func_slow setup 6.8 ps
    eco: SL to L, 7718 of 9097 cells swapped from 9097 candidates
    eco: L to R, 7572 of 14920 cells swapped from 14920 candidates
    eco: leakage at func_slow 1.067 mW to 0.516 mW, power 68.38 mW to 64.79 mW with default activity

.. list-table:: Routed repair stage before and after the recovery
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - SLVT, LVT, RVT share of 53,567 cells
     - 19.8%, 13.5%, 66.8%
     - 5.4%, 13.7%, 80.9%
   * - Leakage at SS without register files
     - 1.067 mW
     - 0.516 mW
   * - Power at SS without register files, default activity
     - 68.38 mW
     - 64.79 mW
   * - func setup at SS, at FF
     - +15.8, +35.1 ps
     - +5.0, +35.1 ps
   * - func hold at SS, at FF
     - +10.7, +5.1 ps
     - +10.7, +7.0 ps
   * - shift setup at SS, at FF
     - +154.9, +375.0 ps
     - +102.9, +360.4 ps
   * - shift hold at SS, at FF
     - +15.5, +5.1 ps
     - +21.4, +7.0 ps
   * - Slew and capacitance violations
     - 0
     - 0

Leakage falls by 52%. The flow's figure at SS is 6% above sign-off's
1.01 mW, so sign-off should read about 0.49 mW if both scale alike. The
power with the timer's default activity falls by 3.6 mW (5.2%), of which
0.55 mW is leakage. That is only an estimate, and the recovery alone will not take
release 1.2's 40.8 mW to 36.7 mW. The clock gates of release 1.3 must make up
the rest.

Hold improves where it changes. Register swaps give the clock pins a
little less load, which moves the trees by a few tenths of a picosecond:

.. list-table:: Clock tree figures that moved, in ps
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - core_clk insertion at SS
     - 183.3
     - 183.0
   * - core_clk skew at SS, at FF
     - 17.4, 18.1
     - 17.1, 18.2
   * - rx_fclk0 skew at FF
     - 4.7
     - 4.9
   * - rx_fclk1 skew at SS, at FF
     - 5.2, 4.9
     - 5.4, 5.0

The lane group spreads against the forwarded clocks and every other tree
figure in ``reports/eco_summary.txt`` are unchanged. With the registers held
(``vt_recovery_registers`` 0) every tree figure stays as before, and leakage
only falls to 0.580 mW (SLVT 5.8%), with hold at FF 5.0 ps in both modes.

The tool's own power recovery
-----------------------------

``repair_timing -recover_power`` was run on the same database in place of
the script, each try undone before the next:

.. list-table:: repair_timing -recover_power on release 1.2
   :header-rows: 1

   * - Options
     - SLVT cells
     - Leakage
     - func setup at SS
   * - ``-recover_power 100``, with or without ``-setup_margin 5``
     - 10,600
     - 1.067 mW
     - +15.8 ps
   * - ``-recover_power 10 -setup_margin 5``
     - 10,600
     - 1.067 mW
     - +15.8 ps
   * - ``-recover_power 100 -match_cell_footprint -setup_margin 5``
     - 10,600
     - 1.067 mW
     - +15.8 ps
   * - ``-recover_power 100 -setup_margin 5 -skip_size_down``
     - 10,236
     - 1.039 mW
     - +5.5 ps

Its best try saved 2.6% of leakage and spent as much setup slack as the
script, which saved 52%.

What was not checked
--------------------

Sign-off was not run on the result, and neither were the DRC deck, the
equivalence check, the netlist simulations or the hand-off views. The swaps
change no function and no footprint, and the final stage streamed the GDS
with the new cells' layouts. The margin of 5 ps is the flow's own timing.
Release 1.2's sign-off read setup 2.5 ps below the flow, so the same margin
may leave about 2.5 ps at sign-off. The new build of release 1.3 has other
routes and its own slack, so its counts will differ.

With the margin unset, the ECO stage on the routed databases of ``make``,
``make ECO=eco1`` and ``make GRADE=1600`` from R17 gave ``8_eco.odb`` and
``8_eco.def`` byte for byte as R17 did, and for the grade its reports too.
