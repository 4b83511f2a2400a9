Hand-off views: setup limit of ring_in[0]
=========================================

In release 1.2 (the 1.6 GHz grade), ``make GRADE=1600 handoff-check`` found
that the SS and TT timing views put the latest arrival for setup at
``ring_in[0]`` 5.6 and 3.1 ps earlier than flat timing of the hand-off
netlist, parasitics and constraints (``runs/grade_1600.rst``). The release's
views and work files were copied into ``build/lzc_1600`` and traced there.

The path
--------

Both sides time the same path to the same register at every corner. It
leaves the port through the SLVT port buffer ``input268`` (nine loads), passes
``_048803_`` (``OR2x2``, 16 loads), then ``_048804_`` (``OA332x1``, pin
``C1``), ``_048805_`` (``OA211x2``), ``_048807_`` (``OA332x1``, pin ``A3``)
and ``_048808_`` (``INVx1``), and ends on
``u_ring_node.read_value[0]$_DFFE_PP_/D``. The capture clock runs from
``ring_clk`` through ``clkbuf_0_ring_clk`` and ``clkbuf_leaf_2_ring_clk``.

At SS the two figures add up as follows (ps). The drivers are the SDC's
``BUFx4`` on ``ring_clk`` and ``BUFx2`` on ``ring_in[0]``.

==================================== =========== ==========
Term                                 Flat timing View
==================================== =========== ==========
Clock edge                           4000.00     4000.00
Driver of ``ring_clk``               +19.63      +16.68
Clock tree to the register           +50.27      in the table
Uncertainty                          -20.00      -20.00
Setup of the register                -36.42      in the table
Port to the register                 -479.25     in the table
Setup table of the view                          -468.09
Driver of ``ring_in[0]``             -2.43       -2.37
Latest arrival for setup             3531.80     3526.23
==================================== =========== ==========

The flat terms inside the table add up to 465.40 ps against the table's
468.09.

Cause
-----

The view's setup table is the layout tool's own timing of the block, and at
SS that timing puts 6.1 ps more on this path than OpenSTA, which runs the
flat check and sign-off. The whole difference sits in one arc, ``_048807_``
from ``A3`` falling to ``Y``: 72.72 ps in the layout tool against 67.29 ps
in OpenSTA. Input slew (23.4 ps), pi model of the output net (0.82 fF
effective) and table value (64.09 ps) are the same in both. The cell has
``A2`` and ``A3`` on one net (``_015764_``, the output of ``_048805_``). The
layout tool times inputs that share a net as switching together and adds
5.17 ps to the arc and 0.96 ps to its output slew, which is 5.43 ps after the
5% derate and about 0.7 ps more on the next stages. OpenSTA times each input
on its own. The layout tool's flat timing of the same files gives 1,642.9 ps
of slack, which is the 1,643 ps of the grade's record, and 1,649.1 ps with
that penalty turned off, where OpenSTA gives 1,649.1 ps. The added delay is
3.39 ps at TT and 2.56 ps at FF, where the check passed with less margin.

The other candidates were measured and account for under 1 ps:

- The view reads its table at 41.74 ps on ``ring_clk`` and 11.44 ps on
  ``ring_in[0]``, inside the first intervals of both axes (40 to 80 and 10
  to 20 ps), so nothing is extrapolated. At the flat slews (45.27 and
  11.20 ps) the table gives 467.68 ps, 0.41 ps less.
- At those flat slews the layout tool's timing gives 467.30 ps, so the
  table's interpolation adds 0.38 ps. At its own points the table is
  0.3 ps above that timing (467.86 against 467.55 ps at 40 and 10 ps).
- The port buffer and the ``OR2`` agree between the two timers within
  0.1 ps, and so does every other stage but the ``OA332x1`` and the two
  after it.
- Both timers reduce the nets to the same pi models (``_015766_``:
  C2 0.054 fF, R 0.103 kOhm, C1 0.769 fF) and apply the same 5% derates.
- The view's ``ring_clk`` driver sees a lumped 8.95 fF (16.68 ps), where flat
  timing drives the routed port net (19.63 ps). The model, written without
  drivers from an ideal slew at the port, carries that net as 3.39 ps of
  wire delay in its clock tree instead. The two offset to within about
  0.6 ps, which is what remains after the fix.

Fix
---

``flow/handoff_model.tcl`` now runs ``timing_view_settings`` before it
times the mode, and the layout tool's options file defines it to time the
inputs of a gate one by one, as OpenSTA does (``tools/README.rst``). The
setting changes nothing but the view sessions. The six views were written
again from release 1.2's database and checked against the same flat timing.

============================================ ======== ======== ========
``ring_in[0]`` latest arrival for setup (ps) SS       TT       FF
============================================ ======== ======== ========
Flat timing                                  3531.8   3680.4   3762.3
View of release 1.2                          3526.2   3677.3   3760.6
View written with the fix                    3532.4   3681.1   3763.4
Added delay on ``_048807_`` A3 to Y          5.17     3.39     2.56
============================================ ======== ======== ========

In the views 15 or 16 of 598 pins changed: ``ring_in[0]`` to ``ring_in[7]``,
``pl_tx_first``, ``pl_tx_last``, ``pl_tx_valid``, ``pl_rx_ready``,
``ll_tx_ack``, ``ll_tx_retry`` and the clock pins ``core_clk`` and
``ring_clk``. Every other figure of the check is unchanged at 0.1 ps, and the
hold figures of ``ring_in[0]`` moved by 0.1 to 0.3 ps toward flat timing. The
changed inputs that the check does not probe were compared by hand at the
three corners of the functional mode. Before the fix, ``pl_tx_last`` and
``ring_in[1]`` to ``ring_in[7]`` missed by up to 6.1 ps at SS (eight misses
at SS, two at TT, one at FF), and after it every one agrees within 1.2 ps.

Not checked
-----------

Release 1.1's 0.8 ps was not traced again, and neither release's views are
replaced by this build. The FF setup slack of the routed repair stage
(5.2 ps off, in the same record) has another cause and is unchanged. The
``handoff-1600`` entry in ``signoff/pending`` still names both misses, and
sign-off was not run.

Commands
--------

::

    make GRADE=1600 THREADS=2 -o build/lzc_1600/9_final.odb \
        -o build/lzc_1600/9_final.gds handoff-check
    BUILD_DIR=build/lzc_1600 HANDOFF_DIR=build/lzc_1600/handoff HANDOFF_CORNER=SS \
        sta -no_splash -exit scripts/trace_input_arc.tcl
    BUILD_DIR=build/lzc_1600 HANDOFF_DIR=build/lzc_1600/handoff HANDOFF_CORNER=SS \
        TRACE_DB=build/lzc_1600/9_final.odb $LAYOUT_TOOL -no_splash -exit \
        scripts/trace_input_arc.tcl

The second run of the script takes the layout tool of ``tools/flow.mk``, and
adds ``LAYOUT_OPTIONS=tools/layout_options.tcl TRACE_VIEW_SETTINGS=1`` for the
timing with the fix. The check rebuilt the six views with the fix and then
passed 345 of its 346 comparisons. The one miss left is the FF setup slack of
the routed repair stage. Its abstract check first stopped because the copy
lacked ``9_final.def``, and passed once that was copied. The grids of the setup
table were timed with ``set_input_transition`` on both ports, the drivers
left out as the view session leaves them out.
