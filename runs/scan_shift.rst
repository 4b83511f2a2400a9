Scan shift and reset simulation of the routed netlist
=====================================================

The routed netlist of ``lzc`` holds 20 scan chains, 17 on ``core_clk`` and one
each on ``rx_fclk0``, ``rx_fclk1`` and ``ring_clk``. ``make scan-sim`` writes
the netlist of ``9_final``, traces every chain from ``scan_in`` to
``scan_out`` through the buffers and inverters that the router's repair
added, checks each chain against ``reports/scan_chains.txt`` and then shifts
all 20 chains at once in the simulator, in four states from an unknown start
with the kit's cell models and no timing. The bench runs in shift mode
(``scan_en`` and ``test_mode`` high, every reset released) at 250 MHz on every
clock, with the four clocks a quarter of a nanosecond apart, so that a chain
that crossed from one domain to a later one would move a bit two stages in one
cycle and fail.

Each chain is given 808 bits, a 0011 pattern longer than the longest chain
followed by 128 random bits of its own. Each ``scan_out`` must return the bit
that entered its ``scan_in`` exactly its length in cycles earlier, inverted
when the chain holds an odd number of inversions (every scan flop drives the
next stage from ``QN``), and must never be unknown once the chain is flushed.

Results
-------

The run below is on the routed pass of the current tree, with the register
file abstract corrected by the build. The same bench also passed 20 of 20
chains on an earlier routed pass and on a pass rebuilt from synthesis to
``9_final`` in a separate build folder.

===== ========== ===== ========== ========= ======
Chain Clock      Flops Inverters  Polarity  Result
===== ========== ===== ========== ========= ======
0     core_clk   615   134        inverted  pass
1     core_clk   616   2          true      pass
2     core_clk   616   40         true      pass
3     core_clk   616   10         true      pass
4     core_clk   616   44         true      pass
5     core_clk   615   36         inverted  pass
6     core_clk   616   28         true      pass
7     core_clk   616   20         true      pass
8     core_clk   616   30         true      pass
9     core_clk   616   26         true      pass
10    core_clk   616   36         true      pass
11    core_clk   615   32         inverted  pass
12    core_clk   616   26         true      pass
13    core_clk   616   26         true      pass
14    core_clk   616   14         true      pass
15    core_clk   616   20         true      pass
16    core_clk   616   0          true      pass
17    rx_fclk0   611   2          inverted  pass
18    rx_fclk1   611   4          inverted  pass
19    ring_clk   171   0          inverted  pass
===== ========== ===== ========== ========= ======

Inverters are those between stages, always in pairs, so the polarity follows
from the length alone. Chain 0 has 67 pairs, which the repair added on its
longest hops. Every chain flushed after exactly its length in cycles.

========================== =========
Step                       Time
========================== =========
netlist of ``9_final``     about 1 s
chain trace and check      2 s
shift simulation           1 s
``make scan-sim``          5 s
``make scan-sim-selftest`` 4 s
========================== =========

When ``9_final.odb`` is missing or older than its inputs, the target first
rebuilds the layout, which took 8 minutes from synthesis with four threads.

Broken chains
-------------

``make scan-sim-selftest`` breaks two copies of the netlist with a one-line
edit each and shifts them with the chain table of the good netlist. It passes
only when exactly the broken chains fail and the bench reaches its closing
line. In the first copy the scan input of chain 7, stage 300, is tied to 1::

    chain  7  core_clk  616 flops  true      polarity  FAIL  407 of 808 bits wrong (0 unknown), first at bit 0, flushed after 316 cycles
    19 passed, 1 failed

In the second the scan inputs of stage 400 of chains 1 and 2 are swapped.
Both chains are 616 flops long with the same polarity, so the 0011 part
passes and only the random part catches the swap::

    chain  1  core_clk  616 flops  true      polarity  FAIL  68 of 808 bits wrong (0 unknown), first at bit 681, flushed after 616 cycles
    chain  2  core_clk  616 flops  true      polarity  FAIL  68 of 808 bits wrong (0 unknown), first at bit 681, flushed after 616 cycles
    18 passed, 2 failed

A missing chain report and a truncated netlist both stop the target at the
chain trace with a non-zero exit.

Reset from an unknown state
---------------------------

``make reset-x-sim`` starts the RTL and the routed netlist from an unknown
state in functional mode, holds each reset for its minimum length of 16
cycles (of both clocks for the receive resets) with the clocks running and
the inputs idle, and then samples the control outputs between clock edges for
256 ``ring_clk`` cycles. The outputs counted as control are ``pl_tx_ready``,
``pl_rx_valid``, ``pl_rx_first``, ``pl_rx_last``, ``phy_tx0_valid``,
``phy_tx0_start``, ``phy_tx1_valid``, ``phy_tx1_start``, ``tx_fclk0``,
``tx_fclk1`` and ``ring_out``. ``phy_tx0_data`` and ``phy_tx1_data`` are
checked too, because an idle link beat carries zero data. ``pl_rx_data`` is
not checked, since it means nothing while ``pl_rx_valid`` is low, and neither
is ``scan_out``, a test output. The block has no ``ll_*`` outputs.

=============================== ======= =========================================
Port                            Result  Note
=============================== ======= =========================================
``pl_rx_first``, ``pl_rx_last`` **X**   unknown in all 1,507 samples, RTL and
                                        netlist alike
every other port checked        known
=============================== ======= =========================================

``pl_rx_first`` and ``pl_rx_last`` share the output register of
``rx_egress`` with ``pl_rx_data``. That register has no reset and is clocked
only when a beat is loaded, so both flags stay unknown until the first
received beat. The target fails for this reason on the present RTL. Moving the
two flags into a register on ``core_clk`` with the synchronized reset and the
same load enable made all 13 ports known, and the bench runs ``workload``,
``reset_core`` and ``reset_all`` still passed. That change was not timed or
laid out. Each run takes about a second and the target 3 s.

``make reset-x-sim-selftest`` runs the RTL again with ``core_rst_n`` never
asserted, which left 10 ports unknown against the 2 of the normal run, and
the self-test passed. Skipping ``rx0_rst_n``, ``rx1_rst_n`` or ``ring_rst_n``
instead leaves no further port unknown. ``ring_out`` forwards ``ring_in``
one cycle later, so the idle input fills it, and with idle lanes nothing from
the receive side reaches ``pl_rx`` before a marker. This check therefore
cannot show a missing receive or ring reset.

Not covered
-----------

The shift runs without delays, so hold in shift mode is left to static timing
with the shift constraints. Capture cycles are not simulated, and the reset
synchronizer flops, which stay off the chains, are not tested by the shift.
