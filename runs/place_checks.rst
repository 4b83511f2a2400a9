Checks on the placed design
===========================

Two checks read the placed DEF in CI. ``make check-floorplan`` holds the
placement to the floorplan, pin, lane group and scan plan, and the early
sign-off run holds the constraints to the limits in both modes.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` passes on the placed DEF of every run since P2.
It was seen to fail on copies of the P5 DEF, each with one line edited, and on
a missing file:

=============================================== ====== ===================================================
Edit                                            Exit   Checks that failed
=============================================== ====== ===================================================
launch flop ``phy_tx0_data[5]`` moved from      1      lane group 0 band (the flop is named), and a cell
y = 2.7 to 60.2 um                                     inside a macro halo
output buffer of ``phy_tx0_data[0]`` changed    1      lane group 0 leaves through one buffer type
from ``BUFx2_ASAP7_75t_R`` to ``_SL``                  (both types are named)
``u_cand_table.g_bank[0]`` turned from R0       1      back to back with its partner (banks 0 and 1),
(``N``) to MY (``FN``)                                 pins of bank 0 face a channel of 0.0 um
DEF file missing                                1      ORD-0003, the DEF does not exist
=============================================== ====== ===================================================

The copies were made with ``sed`` on the COMPONENTS line of the instance. For
example the buffer type edit was::

    sed 's/^\(    - output299 BUFx2_ASAP7_75t\)_R /\1_SL /' 5_place.def > buffer_type.def
    CHECK_DEF=buffer_type.def openroad -no_init -exit scripts/check_floorplan.tcl

The first version of the lane group check bounded the band by the outer pins
plus 2 um, which is 0.19 um narrower than the region that the floorplan sets.
A placement with ``phy_tx1_data[0]`` and ``[1]`` on the region's west edge
failed it, and the check now takes the band as the floorplan derives it, plus
one site.

Early sign-off
--------------

``signoff run signoff/lzc.toml --early 5_place.def`` on P5 took 212 s (147 s on
P4) and gave SIGNOFF PARTIAL, with every check that it runs passed:

=========== ====== ==================================================================
Check       Items  Result
=========== ====== ==================================================================
lock        2      the locked limits are included and unchanged
placement   2      no cell and no row over 30 um from a tap
constrained 19     no input or output without a delay, no unclocked register, no
                   unconstrained endpoint, no cut loop, every crossing bounded,
                   in both modes
exceptions  3      all 23 exceptions have a reason and match paths in some mode,
                   and none is a blanket
sdc         25     both SDCs read at all three corners within the limits (periods,
                   uncertainty, derates, port delays, drivers and loads)
=========== ====== ==================================================================

It timed 52,327 endpoints, of which 2,406 are under an exception, and the
longest ``set_max_delay`` is 0.6779 ns. It notes that the four reset ports are
timed by ``set_max_delay`` alone, with no port budget, which is what the SDC
intends. No change to ``signoff/lzc.toml`` was needed for this run.

What the early run leaves out
-----------------------------

Slack, clock latencies, reference pins and what a port delay counts from are
judged only by the whole run, after the tree and routing. The lane group
outputs in particular are judged there against the propagated forwarded
clocks.
