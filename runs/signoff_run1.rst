First whole sign-off run
========================

The first whole run of ``signoff run signoff/lzc.toml`` was made on run R5 of
``runs.rst`` (the flow and RTL of commit ``f481ae1``, routed with the corrected
register file abstract, SLVT clock trees and the reset bypass built from kit
cells). It took 11 minutes 24 seconds and ended ``SIGNOFF FAIL`` with 26 checks
passed and three failed: ``gatesim``, ``ir`` and ``record``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants
     - pass (bench 17 of 17, coverage 3 of 3, mutants within both bars)
   * - size, structure, crossings, equiv, rtl
     - pass (44,743 synthesized cells)
   * - placement, macros, grid, routing, lvs, drc
     - pass (no router violation, 406,320 um of signal wire)
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions
     - pass: setup +21.8 ps, hold +5.3 ps
   * - power
     - pass, 235.3 mW at TT, of which 191.0 mW in the register files
   * - goals
     - pass: 4.0 cycles per flit each way, latency 15 and 11 cycles
   * - gatesim
     - fail, 0 of 22 items
   * - ir
     - fail: VDD 29.3%, VSS 53.3% (limit 3%)
   * - record
     - fail: ``runs/signoff.csv`` did not exist yet

Gate-level simulation
---------------------

Every run failed on the synthesized netlist from the all-ones start, and the
final netlist also from random starts, at 2.0 to 2.7 ns::

    2.000 ns ERROR pl_rx_last on beat 1
    BENCH FAIL pl_rx_last on beat 1
    2.678 ns ERROR pl_rx beat without pl_rx_first

Both lines come from the testbench's receive monitor in the first cycles of
the first reset. The reset is synchronized in assertion, so for two cycles
the outputs follow the random start state, and a register that starts at one
drives ``pl_rx_valid`` high. The RTL runs start from X, which the monitor does
not count as a beat, so the same bench passes there. The monitor must judge
``pl_rx`` only once the reset has acted. This is a testbench fault, not a
design fault.

Static drop
-----------

Two causes were found.

The kit's register file Liberty views carry placeholder power tables, about
8 mW for each macro at 1.475 GHz (191 mW for the 20). The sign-off command
adds the configuration's ``macro_mw`` (1.6 mW and 0.9 mW, the
specification's assumption) on top of them. The flow now writes copies of the
two views without their internal and leakage power tables
(``flow/macro_lib.tcl``), which the configuration names as each macro's
``lib``, so the macros draw exactly the specification's power. Pins and timing
arcs are unchanged.

The grid fed each rail at one point per bump on 1.6 um M9 straps, with M7
and M8 only under the M9 straps. The bumps' VSS lattice was offset 25 um
diagonally, which left six VSS bumps for the whole core. The grid and the bump
lattice were redesigned, see ``grid_drop.rst``.

What was not checked
--------------------

The run used the kit's typical corner for power and drop. The specification's
targets hold at SS, so the configuration now sets ``[power] corner = "SS"``.
