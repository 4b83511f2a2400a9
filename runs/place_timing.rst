Setup repair after placement
============================

The flow as handed over placed ``lzc`` with timing-driven global placement and
``repair_design`` only, and missed setup by 80 ps with 4.5 ns of TNS (run P0).
The placement stage now runs ``repair_timing -setup`` on the placed wires
before legalization, which met setup everywhere (P1 and later). The constraints
were not changed.

Failing paths
-------------

The worst path of each register group in P0, as ``report_failing_paths`` splits
it:

===================================================== ======== ====== ======== ====== ========
From, to                                              Slack    Logic  Buffers  Wire   Detour
===================================================== ======== ====== ======== ====== ========
``u_tx_lanes.remaining``, ``phy_tx1_data`` registers  -80.2    116    350      182    1.8
``ll_tx_retry``, ``phy_tx0_data`` registers           -67.1    126    67       137    1.3
``u_tx_packer.a_follows``, ``carry_dist``             -67.3    329    167      141    4.2
``u_core_regs.counter``, itself                       -56.7    565    0        23     5.6
``u_tx_lanes.phy_tx0_data``, ``phy_tx0_data`` port    -52.7    17     42       37     1.1
``u_tx_hash.hash_bank``, ``u_tx_probe.probe_forward`` -22.8    469    48       69     3.6
===================================================== ======== ====== ======== ====== ========

Times are in ps. The detour is the path's wire length over the distance
between its ends.

Diagnosis
---------

Most of the loss was in buffer trees and in cells left at the sizes and
threshold flavour that synthesis chose for its own wire estimate. The select
``remaining`` in ``tx_lanes`` fans out to every lane mux bit, and
``repair_design`` buffered it for slew alone (350 ps over 113 um). The late
``ll_tx_retry`` (340 ps input delay) masks all 128 lane bits at their last
gate. The packer's token-start carry and the probe's insert forwarding are the
two one-cycle loops of the plan, and both have 13 to 15 gates of logic, so
their wire share only decides whether they close. The ``phy_tx`` output paths
are treated in ``place_forwarded_clock.rst``.

Fix
---

``flow/place.tcl`` runs ``repair_timing -setup`` after ``repair_design`` and
before ``detailed_placement``. In P1 it started from 98 failing endpoints at
-66 ps, removed 1,104 buffers, inserted 833, resized 24,233 cells (20,177 of
them by threshold flavour only), swapped pins on 42 and rebuilt 315 cones of
logic, in 10 s. The SLVT share rose from 6.9% to 9.1% of the cells, far under
the 28% limit, and the area did not change.

Worst slack of each path family by the timer, with the forwarded clock latency
counted from P1 on (ps):

=========================================== ====== ====== ====== ====== ======
Family                                      P0     P1     P2     P4     P5
=========================================== ====== ====== ====== ====== ======
``ll_tx_retry`` to ``tx_lanes``             -73.1  +18.7  +24.4  +21.8  +25.1
``tx_lanes`` to the ``phy_tx`` ports        -52.7  +8.8   +14.0  +14.4  +14.1
``remaining`` to the lane data registers    -80.2  +80.1  +131.3 +172.5 +214.0
``tx_probe.probe_forward``                  -22.8  +14.3  +18.4  +6.6   +15.7
``tx_packer``                               -67.3  +38.2  +49.4  +59.6  +46.2
``tx_candidate``                            -6.2   +20.2  -4.9   +23.5  +16.7
``rx_parser``                               -5.8   +23.3  +22.3  +14.7  +16.6
``core_regs`` counters                      -56.7  +104.5 +122.8 +117.6 +104.7
=========================================== ====== ====== ====== ====== ======

The repair did not remove the wire part of the long loops. In P4 the worst
path runs from ``u_tx_hash.hash_bank[10]`` to ``u_tx_probe.probe_forward[2]``
with 461 ps of logic in 13 gates and 94 ps of wire over 91 um between ends
27 um apart, and ``u_rx_parser.g_slot[3].data`` to ``head`` has 510 ps of logic
in 20 gates and 36 ps of wire. Both close by cell speed, with about 2% of the
period left before clock skew, so the RTL change under way for these units
remains worth having.

What was tried and not kept
---------------------------

P3 gave global placement stronger timing weights
(``-timing_driven_net_weight_max 10 -timing_driven_nets_percentage 20``). It
reached +14.3 ps against +6.6 ps for P4 from the same scan database, but the
families moved both ways (``tx_packer`` +28.2 against +59.6,
``tx_probe.probe_forward`` +17.2 against +6.6), within the spread between
runs. The stock weights were kept.

No region was set for the match engine between the macro rows, and the macro
channels were not blocked, because the halos already stay empty and the
remaining paths are logic-bound.

Not checked
-----------

Hold was not repaired, because the clocks are ideal at this stage. The
``ll_tx_retry`` paths meet by 22 ps, and the registered retry that the RTL
change brings was not yet in any of these runs.
