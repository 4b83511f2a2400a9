Hand-off check: the routed repair stage's FF setup figure
=========================================================

The hand-off check (``make GRADE=... handoff-check``) times the hand-off
netlist, parasitics and constraints flat in OpenSTA, one corner a session,
and compares the functional mode's worst setup and hold slack at SS and FF
with the routed repair stage's, within 5.0 ps. Up to now it read the stage's
figures from ``reports/eco_summary.txt``, which ``flow/eco.tcl`` writes from a
session that holds both corners as scenes. Release 1.3 missed on FF setup
(47.1 ps flat against 41.7 ps) and release 1.2 likewise (40.3 against 35.1).
``signoff/pending`` gave both corners in one session as the cause. That cause
was tested on copies of both release folders and found not to hold.

Corners in one session
----------------------

``8_eco.odb`` of each release was timed in the layout tool as ``flow/eco.tcl``
times it (the same libraries, ``constraints/lzc_1600_func.sdc`` and
``_shift.sdc``, and ``extract_parasitics -for_timing`` with the platform's
rules), once with SS alone, once with FF alone and once with both as scenes.
The scripts were scratch copies in the build cache, not committed. Worst
slack in ``func`` (ps):

.. list-table::
   :header-rows: 1

   * - Release, figure
     - Layout tool, one corner
     - Layout tool, both corners
     - OpenSTA, hand-off files
   * - 1.3, SS setup
     - 8.02
     - 8.02
     - 7.95
   * - 1.3, SS hold
     - 19.33
     - 19.33
     - 19.33
   * - 1.3, FF setup
     - 41.66
     - 41.66
     - 47.10
   * - 1.3, FF hold
     - 7.14
     - 7.14
     - 7.14
   * - 1.2, SS setup
     - 15.76
     - 15.76
     - 15.60
   * - 1.2, SS hold
     - 10.73
     - 10.73
     - 14.10
   * - 1.2, FF setup
     - 35.14
     - 35.14
     - 40.28
   * - 1.2, FF hold
     - 5.10
     - 5.10
     - 5.11

Every functional figure is the same with one corner loaded as with both, and
the one-corner FF setup figure of release 1.3 still lies 5.4 ps from the
hand-off's 47.1 (5.1 ps on release 1.2). Loading both corners changed only
one figure, which the check does not compare: release 1.3's shift-mode hold
at SS, 17.96 ps alone and 18.59 ps beside FF.

Cause
-----

Both timers find the same worst FF setup path: on release 1.3 from
``u_tx_lanes.phy_tx0_start$_SDFF_PP0_`` (``core_clk``) to the output
``phy_tx0_start`` against ``tx_fclk0``, and on release 1.2 from
``u_tx_lanes.phy_tx1_data[63]$_SDFF_PP0_`` to ``phy_tx1_data[63]`` against
``tx_fclk1``. The data arrival and the forwarded clock's latency agree within
0.03 ps. The path launches on the rising edge of ``core_clk`` and is captured
on its falling edge, which the inverter of the forwarded clock turns into the
rising edge of ``tx_fclk0``. The two timers remove different amounts of clock
reconvergence pessimism on that shared tree. Release 1.3 at FF, layout tool::

                 164.94  477.44   clock network delay (propagated)
                   9.60  467.03   clock reconvergence pessimism
                          41.66   slack (MET)

and OpenSTA on the hand-off files::

          22.29    1.28  477.43 ^ tx_fclk0 (out)
                  15.05  472.49   clock reconvergence pessimism
                          47.10   slack (MET)

The last common pin, ``clkbuf_5_17__f_core_clk/Y``, has the same windows in
both timers: rising 91.18 to 106.24 ps and falling 94.91 to 111.26 ps after
the edge. OpenSTA credits the narrower of the two spreads (15.05 ps), while
the layout tool credits 9.60 ps between the unlike edges. On release 1.2 the
credits are 8.31 and 13.42 ps, and the same cause puts the SS hold figure
3.4 ps apart (7.80 against 11.18 ps on ``phy_tx0_data[56]``). With the removal
off in both timers (``sta_crpr_enabled 0``), release 1.3's FF setup slack is
32.06 ps in the layout tool and 32.05 ps in OpenSTA.

Fix
---

``flow/eco_timing.tcl`` reads ``8_eco.odb`` with one corner's libraries and
times it as the stage does, with both modes, then writes each scene's worst
slacks to ``reports/eco_timing_SS.txt`` or ``eco_timing_FF.txt``, once as
timed and once with reconvergence pessimism removal off. ``handoff.mk`` makes
both files from ``8_eco.odb`` of the build folder in a session per corner,
ahead of ``handoff-check``. ``flow/handoff_check_flat.tcl`` reads the file of
its own corner and compares the slacks without the removal, where the two
timers count the same, and reports those with it beside them. The tolerance
stays 5.0 ps. ``flow/eco.tcl`` and the layout are unchanged, and
``eco_summary.txt`` keeps the stage's figures.

The comparison was seen to fail on a bad input. With the FF figure in a copy
of ``eco_timing_FF.txt`` raised by 6 ps, the FF session ended::

    FAIL setup slack without reconvergence removal 32.0 ps, routed repair stage 38.1 ps (within 5.0); with it 47.1 ps and 41.7 ps
    handoff-check func FF: 3 passed, 1 failed

and with the file removed, both FF comparisons failed as missing.

Result
------

.. list-table:: Worst slack in ``func`` without reconvergence removal (ps)
   :header-rows: 1

   * - Release, figure
     - Routed repair stage, one corner
     - OpenSTA, hand-off files
   * - 1.3, SS setup
     - -18.2
     - -17.6
   * - 1.3, SS hold
     - -3.6
     - -3.6
   * - 1.3, FF setup
     - 32.1
     - 32.0
   * - 1.3, FF hold
     - -6.8
     - -6.7
   * - 1.2, SS setup
     - 3.1
     - 3.1
   * - 1.2, SS hold
     - -6.6
     - -6.6
   * - 1.2, FF setup
     - 26.8
     - 26.9
   * - 1.2, FF hold
     - -8.9
     - -9.0

``make GRADE=1600_lp handoff-check`` passed 346 of 346 comparisons. ``make
GRADE=1600 handoff-check`` passed 344 of 346. Its two misses are the listed
``ring_in[0]`` setup arrivals of release 1.2's SS and TT views
(``runs/handoff_ring_in.rst``).

In the copy of release 1.3's folder the hand-off GDS first differed from
``9_final.gds``. The two files differ only in the dates of their library and
structure records, because ``9_final.gds`` was streamed again after the view
was copied. make copied it anew, and the view was then equal. No other view
was written again.

Not run
-------

The layouts were not built again, and sign-off was not run. Releases 1.0 and
1.1 were not checked with the new step. How the layout tool sizes its credit
between unlike edges was not traced, nor the shift-mode hold figure that moves
with both corners loaded.

Commands
--------

Both checks ran on copies of the release folders in the build cache, with
``-o`` on the layout databases and the other views, whose dates are older
than the checked-out scripts::

    make GRADE=1600_lp THREADS=4 -o build/lzc_1600_lp/8_eco.odb \
        -o build/lzc_1600_lp/9_final.odb -o build/lzc_1600_lp/handoff/lzc.v ... handoff-check
    make GRADE=1600 THREADS=4 -o build/lzc_1600/8_eco.odb \
        -o build/lzc_1600/9_final.odb -o build/lzc_1600/9_final.gds ... handoff-check
