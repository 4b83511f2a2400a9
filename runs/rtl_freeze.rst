RTL freeze
==========

The RTL was frozen after the first whole sign-off run and the grid trials,
when no report, review finding or failing test called for a further change.
The last two RTL changes before the freeze, each with its reason:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``reset_sync``: the test-mode select of the raw reset is an AO22 and
       an inverter instantiated from the kit, held through layout
     - sign-off ``crossings`` found 2,547 crossings from the raw reset pins
       into the core logic. Synthesis had built the select as an OA222 with a
       consensus term, so the raw pin reached the output even with
       ``test_mode`` held low. After the change ``crossings`` passed 8 of 8.
   * - ``rx_egress``: ``pl_rx_first`` and ``pl_rx_last`` have a register of
       their own with the core reset and the output register's load
     - the four-state reset simulation (``make reset-x-sim``) found both
       unknown in every sample after reset, because they shared the data
       register, which has no reset. After the change all 13 checked outputs
       were known, on the RTL and on the final netlist.

The outline was fixed at the same time, from the frozen netlist at 62%
utilization: core 179.928 x 118.530 um (439 rows of 3,332 sites), die
184.248 x 122.850 um, 22,635 um2 (``doc/plan.rst``). The floorplan stage now
stops if a netlist needs more than that core at 62%, and the floorplan check
fails a core of any other size.

Own checks seen failing
-----------------------

Each check that the project writes was run once on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``make layout-checks``
     - the clock tree database, without routes; the final layout against
       limits that no figure meets (``make layout-checks-selftest``)
     - ``FAIL routing: 54596 signal nets ... have no wires``; ``0 passed, 25
       failed``
   * - ``make scan-sim``
     - one chain tied to 1 at stage 300, two chains swapped at stage 400
       (``make scan-sim-selftest``)
     - chain 7 ``407 of 808 bits wrong``; chains 1 and 2 ``68 of 808 bits
       wrong``
   * - ``make reset-x-sim``
     - ``core_rst_n`` never asserted (``make reset-x-sim-selftest``)
     - ``10 control outputs unknown after reset``
   * - ``make check-power-sources``
     - one feed point of ``signoff/lzc.power.toml`` moved by 0.5 um
     - ``diff`` shows the line, make stops with error 2
   * - ``scripts/power_sources.tcl``
     - a bump list with an unreadable line
     - ``power_sources: unreadable line``, exit 1
   * - ``flow/macro_lef.tcl``
     - the 64x64 abstract, whose stripes already keep their distance
     - ``no supply stripe ... starts nearer than 0.096 um``, exit 1
   * - ``flow/macro_lib.tcl``
     - a LEF file in place of a Liberty view
     - ``no complete internal_power group found``, exit 1
   * - ``make check-floorplan``
     - the placed DEF without its top row
     - ``FAIL: outline: core 179.928 x 118.260 um, frozen at 179.928 x
       118.530 um``
   * - ``POSITIONS`` check in ``lzc``
     - ``POSITIONS`` = 8 given to the top, in the simulator, in synthesis
       (``tools/synth.tcl`` with the parameter added) and in Verilator
     - the simulator and synthesis stop at elaboration with ``lzc:
       POSITIONS = 8 is not built, only 16``, exit 1. Verilator with
       ``-Wno-fatal``, as ``make sim-verilator`` builds the bench, prints
       the message as a ``USERFATAL`` warning and builds and runs the model
