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

Changes after the freeze
------------------------

Two RTL changes were made after the freeze, each for the reason given in its
section. The "before" figures come from the frozen RTL (commit ``6b69d2b``)
and the "after" figures from the commit named, each built with ``make place
THREADS=4`` and benched with ``signoff run signoff/lzc.toml --only
design,bench`` (runs ``build/signoff/rx_bench_base``, ``rx_bench`` and
``rx_bench_orphan``). The receive slacks are the worst setup paths into or out
of the named registers on the placed database, with wires estimated from the
placement as the placement stage reports them. Placement alone moves these
figures by up to about 25 ps from run to run, as the parser's paths show
after the first change, which leaves the parser alone.

Receive output buffer read
~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis warned that the read of ``entry[read_index]`` in ``rx_egress`` can
pass the end of the 15-entry table, because ``read_index`` has four bits.
The RTL gives an unknown there, which the equivalence check takes as any
value, so the netlist's output at index 15 was never judged.

Index 15 is never reached in operation. Both indexes reset to 0 and change
only through ``write_next`` and ``read_next``, which return to 0 after 14, so
they stay in 0 to 14. Only a scan load can leave 15 there, and the next step
from 15 is 0. A monitor bound to ``rx_egress`` in the simulator (not kept in
the repository) saw no index past 14 in any of the 11 bench runs. It also
found that ``workload``, ``rx_faults`` and ``ring`` write and read entries 13
and 14 and wrap both indexes, 15, 5 and 1 times. ``rx_faults`` and ``ring``
fill all 15 entries.

The read is now an AND-OR of the 15 entries, each selected by a compare of
``read_index``, so index 15 reads zero in simulation and in the netlist. The
assertion ``indexes_stay_inside`` checks at every step that both indexes stay
inside the table.

An entry is first taken in a cycle with ``pl_rx_ready`` low. While no entry
is in use and ``pl_rx_ready`` is high, every beat goes straight to the
output register. A beat that arrives while entries are in use, or while the
output register is full and not taken, goes to the entry at ``write_index``.
The entries are thus filled in turn, counted from the last core reset, and a
backlog stays as long as beats keep coming one a cycle, with both indexes
going round the table every 15 beats (``workload`` does this with one entry
in use). From an empty buffer with ``pl_rx_ready`` held low, four whole
flits fill the output register and all 15 entries. The third and fourth
beats of the fourth flit land in the two entries before the write index
comes back to where it started (entries 13 and 14 after a core reset), and a
fifth flit is dropped because more than 12 places are in use. When
``pl_rx_ready`` rises, the entries are read one a cycle in the same order.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (``cb0513c``)
   * - synthesis warning of a read past the end of a table
     - 1
     - none
   * - synthesized cells
     - 44,828
     - 44,735
   * - placed cells, utilization
     - 49,254, 64.1%
     - 49,408, 64.2%
   * - setup WNS at placement, whole design
     - +10.2 ps
     - +3.6 ps, on a transmit path into ``u_tx_history.read_legal``
   * - worst setup slack into ``pl_rx_data``
     - +117.6 ps
     - +92.0 ps
   * - worst setup slack from ``read_index``
     - +117.6 ps
     - +98.8 ps
   * - worst setup slack into ``read_index`` and ``write_index``
     - +117.1 ps
     - +107.0 ps
   * - hold WNS at placement
     - +15.9 ps
     - +16.6 ps
   * - bench runs passed
     - 17 of 17
     - 17 of 17
   * - receive latency, receive rate
     - 11 cycles, 4.0 cycles per flit
     - 11 cycles, 4.0 cycles per flit
   * - ``make equiv EQUIV_STAGE=5_place THREADS=4``
     - not run
     - proved in 16 s

Later beat with no flit open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A link beat with ``valid`` high on both lane groups and ``start`` low that
arrived while no flit was open was dropped without a flag. The receiver now
takes such a beat as malformed once it has taken a marker. The parser drops
the beat, sets ``RX_MALFORMED`` and discards up to the next marker. Before
the first marker after a reset, and while it discards up to a marker, the
parser drops the beat without a flag as before.

The receiver discards up to the next marker because such a beat means that
a start beat was lost or the framing slipped. Its write position is then
behind the transmitter's, and every later copy would read the wrong bytes.
No flit was open, so nothing is counted in ``RX_DROPPED``.

No legal beat meets the rule. A marker has ``start`` high and ``valid`` low
on both lane groups, so it never reads as a later beat. A raw flit is exactly
four beats. A compressed flit's padding lies in its own last beat, because
the transmitter sends ``(length - 1) / 16 + 1`` beats for a token stream of
``length`` bytes, and the parser passes, at the fourth descriptor, every
beat up to the one that holds the last stream byte. A monitor in the
simulator (not kept either) counted the beats that set the flag in the 11
bench runs. There was one, the first of the two later beats that
``rx_faults`` sends with no flit open, and none in the other runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (``d714d64``)
   * - ``ERROR`` at the end of ``rx_faults``
     - 0x0038
     - 0x003c, ``RX_MALFORMED`` set
   * - synthesized cells
     - 44,828
     - 44,638
   * - placed cells, utilization
     - 49,254, 64.1%
     - 49,380, 64.2%
   * - setup WNS at placement, whole design
     - +10.2 ps
     - +10.9 ps
   * - worst setup slack into ``rx_parser`` registers
     - +18.0 ps
     - +23.5 ps
   * - worst setup slack into ``hunting``
     - +48.7 ps
     - +65.5 ps
   * - worst setup slack into ``in_flit`` and ``beat_index``
     - +43.9 ps
     - +61.0 ps
   * - worst setup slack into ``ev_rx_malformed``
     - +63.1 ps
     - +62.7 ps
   * - hold WNS at placement
     - +15.9 ps
     - +16.4 ps
   * - bench runs passed
     - 17 of 17
     - 17 of 17
   * - receive latency, receive rate
     - 11 cycles, 4.0 cycles per flit
     - 11 cycles, 4.0 cycles per flit
   * - ``make equiv EQUIV_STAGE=5_place THREADS=4``
     - not run
     - proved in 11 s

On ``d714d64`` the sign-off coverage check reached every line and branch,
and the mutant check caught 26 of 30 and 17 of 20, with the same seven
survivors as before (run ``build/signoff/rx_function``). ``make sim`` passed
all 11 runs from an unknown and from a random start state. Clock trees,
routing, the later layout stages and the sign-off timing were not run on
either change, so the routed figures of the README still belong to the
frozen RTL.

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
   * - ``indexes_stay_inside`` in ``rx_egress``
     - a copy of the RTL with both indexes wrapping after 15, run
       ``workload`` in the simulator
     - the assertion failed at 10,780.6 ns, and the bench stopped with
       ``pl_rx flit from cycle 15904 differs at byte 32: 00, expected f8``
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
