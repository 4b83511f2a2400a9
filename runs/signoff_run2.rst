Second whole sign-off run
=========================

The second whole run, ``signoff run signoff/lzc.toml --record``, was made on
run R6 of ``runs.rst`` with the bench of commit ``739903a`` (the gate-level
fault of the first run mended). It took 15 minutes and ended ``SIGNOFF FAIL``
with 27 checks passed and one failed, ``drc``. ``record`` wrote the first
``runs/signoff.csv``. The first lines of the console output were lost, so the
table gives the checks from ``report.json`` and the lines that were kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass; bench 17 of 17, coverage 3 of 3, gatesim 22 of 22
   * - size, structure, crossings, equiv, rtl
     - pass
   * - placement, macros, grid, routing, lvs
     - pass, no router violation
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions
     - pass: setup +11.4 ps, hold +6.3 ps
   * - power, ir
     - pass: 66.2 mW at SS, drop VDD 1.63%, VSS 2.46%
   * - goals
     - pass: 4.0 cycles per flit each way, latency 15 and 11 cycles
   * - drc
     - fail, 3 of 4 items
   * - record
     - 36 figures written, not compared

The failing lines::

    FAIL  drc          3 of 4 items passed, 622 s
            fail rule/M9.W.5: 5 of 'Max. width of M9 : 2000nm' at (37.16, 61.42) in lzc,
            (87.16, 61.42) in lzc, (137.16, 61.42) in lzc and 2 more; stock blocks have none

Cause and fix
-------------

The 10 um M9 straps of the new grid break the deck's maximum width of 2 um
for M9. The technology LEF gives M8 a maximum width but none for M9, so
neither the grid generator nor the router saw it. Each 10 um strap became a
group of 2 um straps side by side under its bump (``grid_drop.rst``). A group
of four at 3.2 um pitch came out of the grid generator as only its two outer
straps, so the groups are two straps at 6.4 um pitch. The feed points stand
on each strap of the group, in a column that covers the 16 um pad.
