Release 1.0
===========

Release 1.0 of ``lzc`` is commit ``7547bb1``, the RTL and flow of run R15
with the sign-off figures of that layout recorded in ``runs/signoff.csv``.
It was checked from a clean clone of the repository, checked out at that
commit, with ``build/`` linked to an empty folder. Two runs were made there,
one after the other, on one machine with eight threads.

make signoff
------------

``make signoff THREADS=8`` built the block from the RTL through synthesis,
floorplan, power grid, scan, placement, clock trees, routing, the ECO stage,
fill and the GDS, then ran the project's own checks and the whole sign-off
command. It took 22 minutes 31 seconds. Its last lines::

    === signoff: signoff run signoff/lzc.toml
    SIGNOFF PASS lzc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === signoff passed in 763 s
    7 passed, 0 failed

.. list-table:: Own checks of the release run
   :header-rows: 1

   * - Check
     - Result
   * - ``power-sources``
     - the feed points of ``signoff/lzc.power.toml`` equal the grid's bumps
   * - ``layout-checks``
     - ``layout checks: 29 passed, 0 failed``
   * - ``clock-slew``
     - ``clock slew checks: 36 passed, 0 failed``, worst 53.3 ps against 80
   * - ``scan-shift``
     - every chain of the final netlist shifted, ``20 passed, 0 failed``
   * - ``reset-x``
     - no control output unknown after reset, ``reset-x-sim: 2 passed, 0
       failed`` (RTL and final netlist)
   * - ``handoff``
     - ``handoff-check: 346 passed, 0 failed``
   * - ``signoff``
     - SIGNOFF PASS, 29 checks, ``record`` 50 of 50 figures within 2%

The layout of this run equals that of R15 on main: the ECO stage's summary
and every layout figure are the same, and so is every figure of the sign-off
run except the simulator's run time.

.. list-table:: Sign-off figures of the release run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of both modes and all corners
     - +20.8 ps (``ll_tx_retry`` to ``u_tx_checkpoint.rewind_flit[9]``, SS)
   * - hold slack, worst of both modes and all corners
     - +6.5 ps (``phy_rx1_data[32]`` to ``u_rx_capture1.cap_data[32]``,
       shift at FF)
   * - static IR drop at SS
     - VDD 1.63%, VSS 2.69%
   * - power at SS on the sustained workload
     - 65.5 mW, 29.5 mW of it in the register files
   * - synthesized cells
     - 45,019
   * - mutants caught
     - 29 of 30, and 19 of 20 in control logic
   * - coverage
     - 100% of lines and branches
   * - DRC
     - no marker judged, on 50 of the die's 247 windows, with 35,724
       markers in 14 rules that stock blocks also break not judged

signoff run --release
---------------------

``signoff run signoff/lzc.toml --release`` then ran on the same build. Its
last lines::

    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       50 of 50 items passed, 0 s
    SIGNOFF PASS lzc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run took 13 minutes, passed the same 29 checks with the same
figures, and recorded ``release`` as true in its report. Nothing stood open,
so the release bars were met.

Landing check
-------------

``.ci/run`` (``make ci``) on a clean clone of ``803fa0c``, which differs from
the release commit in documents only, with an empty ``HOME``, passed every
check in 25 minutes: the sign-off function checks (159 s), the bench in the
simulator with the unit rule checks (685 s, most of it building the
simulator), the flow to GDS (236 s), the floorplan check, early sign-off,
the routed sign-off checks, the feed points and equivalence. It ended
``8 passed, 0 failed``.

Open at release
---------------

``signoff/pending`` is empty. The points that the release carries are listed
in the README: two surviving mutants (3 and 108), typical-only register file
views, register files that are black boxes to DRC and LVS, DRC on 50 of 247
windows, no LVS deck for ASAP7, the shift mode outside equivalence, an
unmeasured FIFO phase tolerance, complementary prefixes that share a table
entry, and the one-beat share of period 23 at seed 11.
