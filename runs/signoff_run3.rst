Third whole sign-off run
========================

The third whole run, ``signoff run signoff/lzc.toml --record``, was made on
run R7 of ``runs.rst``: the frozen RTL, the bench of commit ``662bd73`` and
the grid with M9 straps in groups of 2 um straps. It took 13 minutes 47
seconds and ended::

    SIGNOFF PASS lzc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the 36 figures that this run recorded. The sign-off
command writes that file with ``--record``; it is not edited by hand.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench
     - pass: 14 of 14, 17 of 17
   * - coverage
     - pass: 100% of lines and branches
   * - mutants
     - pass: 26 of 30 (bar 85%) and 17 of 20 in control logic (bar 70%)
   * - gatesim
     - pass: 22 of 22, every run on the synthesized and the final netlist
       from three random starts and from all ones
   * - size, structure, crossings, equiv, rtl
     - pass: 44,828 synthesized cells, 8 crossing items
   * - placement, macros, grid, routing
     - pass: no router violation, 409,338 um of signal wire
   * - drc, lvs
     - pass (ASAP7: 35,041 markers in 14 rules that stock blocks also
       break are not judged; the register files are black boxes)
   * - corners, parasitics, slack
     - pass in both modes at SS and FF: setup +11.5 ps, hold +6.2 ps
   * - clocks, electrical, sdc, constrained, exceptions
     - pass: 28, 13, 25, 19 and 3 items
   * - power, ir
     - pass at SS: 66.2 mW, drop VDD 1.80% (11.4 mV), VSS 2.47% (15.6 mV)
   * - goals
     - pass: 4.0 cycles per flit each way, latency 15 and 11 cycles

The command's own notes, kept here because they bound what the pass means:

- paths that touch the register files are estimates, because their timing
  views are typical only, and so are power and drop, which take the
  specification's macro power;
- the DRC deck ran on 50 of the die's 247 windows;
- ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins and no device was extracted;
- equivalence and ``rtl`` compare the functional mode only, with ``scan_en``
  at 0; the shift mode rests on ``make scan-sim``;
- one set of RC rules serves the slow and the fast corner.

The project's own checks that ``make signoff`` runs, each run on its own on the
same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make layout-checks``
     - 25 passed, 0 failed
   * - ``make scan-sim``
     - 20 chains passed, 0 failed
   * - ``make reset-x-sim``
     - 2 passed (RTL and final netlist), 0 failed
   * - ``make check-power-sources``
     - feed points equal to the grid's bumps
   * - ``make handoff-check``
     - 42 passed, 0 failed

``make signoff`` was then run from a clean checkout of commit ``8f18cb8``: it
built the layout from the RTL to GDS, passed the six own checks (feed points,
layout checks, scan shift, reset, hand-off views) and ended
``SIGNOFF PASS lzc: 29 passed``, with ``record`` now comparing all 38 figures
within 2% of ``runs/signoff.csv``.
