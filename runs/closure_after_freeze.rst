Closing again after the changes to the frozen RTL
=================================================

Runs R12 to R15 rebuilt the block from the RTL to GDS at full size after the
changes that followed the RTL freeze, and closed it again. Each ran ``make
finish`` with eight threads in a build folder of its own. R15 is the release
layout. Its whole sign-off run and ``make signoff`` from a clean checkout
are recorded in ``runs/release_1_0.rst``.

What changed since R7
---------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Record
   * - The receive output buffer read is an AND-OR over its 15 entries, and
       a later beat outside a flit after a marker sets ``RX_MALFORMED``
     - synthesis warned of a read past the table (SV-276), and the
       interface left the orphan beat open
     - ``rtl_freeze.rst``
   * - The speculative continuation takes the highest reaching candidate,
       and a broken compare refuses its distance for one beat only
     - repeated flits with one other byte went in two beats at 14 to 16 of
       64 places (78%)
     - ``tx_sparse_repeats.rst``
   * - The count of beats since the marker saturates at 122
     - it wrapped every 64 KB after a marker and refused copies that the
       copy rule allows for about 1,950 bytes
     - ``tests/cases/position_wrap.md``
   * - ``POSITIONS`` reaches the transmit units and is checked
     - the units declared their own 16
     - ``doc/plan.rst``
   * - Clock-path transition limit of 80 ps in both modes, ``BUFx4`` lane
       output buffers, leaf clusters of 24 sinks
     - no SDC bounded clock slew, and the forwarded clocks read 81.5 ps
     - ``clock_slew.rst``
   * - M9 strap pairs centred under their bumps
     - the straps stood 1 um west of the bumps
     - ``grid_drop.rst``
   * - Port buffers fixed beside their pins
     - the placer let 107 port buffers drift toward their loads, which put
       16.7 fF of wire ahead of ``scan_in[19]``'s buffer
     - ``port_buffers.rst``
   * - Slew repair of the test control trees, and slew repaired to 10%
       inside the limit
     - see R12 and R13 below
     - this record

Runs
----

R12 built the merged tree of commit ``4b3c9d9``. Its ECO stage read setup
+21.5 ps and hold +6.9 ps, and every project check passed, but the
sign-off ``electrical`` check failed at SS in both modes::

    FAIL  electrical   11 of 13 items passed, 203 s
          fail slew/func/SS: 9 pins over; worst rebuffer1085/A 0.3302 ns (at most 0.32), rebuffer1081/A 0.3301 ns (at most 0.32)

R13 repaired slew to 10% inside the limit at the routing and ECO stages,
which left the same nine pins at 327.7 ps. Tracing the net back showed the
cause. The nine pins are the loads of one ``INVx1`` in the buffer tree of
``scan_en``, which both modes hold constant by case analysis, so the flow's
timer gave those nets no transition and repair passed over them, while
sign-off judged them. R14 repairs the ``scan_en`` and ``test_mode`` trees
once at the routing stage with their case analysis lifted, then restores
it. Electrical then passed 13 of 13, and the whole sign-off run on R14 gave
SIGNOFF PASS with 28 checks (setup +21.7 ps and hold +7.0 ps at FF through
its own extraction, drop 1.55% on VDD and 2.39% on VSS).

R15 added the saturating count of beats since the marker (``d5d3950``).
The path that the change touches, into ``window_base``, is not among the
worst. The flow gave the same figures at four threads in a separate build
and at eight threads on main.

.. list-table:: ECO stage figures, ps
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at FF
     - Router violations
     - Sign-off
   * - R7
     - +11.1
     - +6.2
     - 0
     - SIGNOFF PASS (``signoff_run3.rst``)
   * - R12
     - +21.5
     - +6.9
     - 0
     - ``electrical`` failed, the rest of the layout checks passed
   * - R13
     - +21.8
     - +6.9
     - 0
     - ``electrical`` failed (327.7 ps)
   * - R14
     - +21.7
     - +6.9
     - 0
     - SIGNOFF PASS, 28 checks
   * - R15
     - +14.7
     - +6.8
     - 0
     - ``runs/release_1_0.rst``

.. list-table:: Layout figures, R7 against R15 (``make layout-checks``, ``make clock-slew``)
   :header-rows: 1

   * - Figure
     - Limit
     - R7
     - R15
   * - ``core_clk`` insertion at SS
     - 380 ps
     - 204.0 ps
     - 199.7 ps
   * - ``core_clk`` skew at SS and FF
     - 60 ps
     - 16.9 and 13.8 ps
     - 15.2 and 15.2 ps
   * - TX data-to-clock skew at SS, groups 0 and 1
     - 40 ps
     - 28.2 and 26.3 ps
     - 29.1 and 27.9 ps
   * - ``rx_fclk`` insertion at SS, groups 0 and 1
     - 150 ps
     - 116.1 and 118.8 ps
     - 102.9 and 125.0 ps
   * - worst clock pin slew at SS
     - 80 ps
     - 81.7 ps (``tx_fclk1``)
     - 53.3 ps (``core_clk``)
   * - SLVT share
     - 28%
     - 11.8% of 52,717 cells
     - 10.0% of 53,436 cells
   * - netlist against the frozen core
     - 62.5%
     - 62.0%
     - 62.1%

Setup is 3.2 ps and hold 0.6 ps better than R7's at the ECO stage, so both
margins are at least those of R7. ``rx_fclk1`` is 24 ps later than
``rx_fclk0``, because its tree now aims at the 80 ps clock slew limit with
leaves of up to 24 sinks. It stays 25 ps inside its limit.

Worst paths of R15
------------------

``make paths`` times the final layout on extracted wires and writes the
worst setup path at SS and hold path at FF of each path group into each
clock (``build/lzc/reports/paths_func.txt`` and ``paths_shift.txt``). The
lines below are its summaries. Crossing paths under their ``set_max_delay``
bound (the ``path delay`` group) have 175 ps or more and are left out.

.. list-table:: Functional mode
   :header-rows: 1

   * - Clock, check
     - Start and end
     - Slack
     - Limited by
   * - ``core_clk``, setup
     - ``u_tx_hash.hash_bank[19]`` to ``u_tx_probe.probe_forward[3]``
     - +14.7 ps
     - logic depth: 16 stages, 577.6 ps in cells and 7.5 ps in wires, the
       forwarding of in-flight inserts into the probes, one of the two
       one-cycle loops
   * - ``core_clk``, hold
     - ``u_tx_hash.hash_bank[38]`` to ``u_tx_hash.hash_check[22]``
     - +9.6 ps
     - one stage between neighbouring flops, against the clock skew
   * - ``rx_fclk0``, setup
     - ``phy_rx0_valid`` to ``u_rx_capture0.cap_valid``
     - +153.6 ps
     - the port budget of the receive window
   * - ``rx_fclk0``, hold
     - ``scan_in[17]`` to ``u_rx_fifo0.g_entry[0].stored[19]``
     - +11.0 ps
     - the test port budget (no hold delay at the pin)
   * - ``rx_fclk1``, setup
     - ``u_rx_fifo1.u_read_sync.stage2[1]`` to the clock gate of entry 7
     - +136.9 ps
     - logic depth, six stages into a clock gate enable
   * - ``rx_fclk1``, hold
     - ``u_rx_fifo1.g_entry[2].stored[29]`` to ``g_entry[4].stored[30]``
     - +11.6 ps
     - one scan stage between neighbouring flops
   * - ``ring_clk``, setup
     - ``ring_in[3]`` to ``u_ring_node.read_value[0]``
     - +1,558.7 ps
     - the 1.8 ns port budget
   * - ``ring_clk``, hold
     - ``u_ring_node.read_value[9]`` to ``read_value[6]``
     - +18.9 ps
     - one stage between neighbouring flops
   * - ``tx_fclk0``, setup and hold
     - ``u_tx_lanes.phy_tx0_data[5]`` to its pin, ``phy_tx0_data[9]`` to its
       pin
     - +50.1 ps, +72.9 ps
     - the PHY window, against the forwarded clock's own path
   * - ``tx_fclk1``, setup and hold
     - ``u_tx_lanes.phy_tx1_data[33]`` to its pin, ``phy_tx1_data[63]`` to
       its pin
     - +33.4 ps, +68.8 ps
     - the PHY window, against the forwarded clock's own path

.. list-table:: Shift mode
   :header-rows: 1

   * - Clock, check
     - Start and end
     - Slack
     - Limited by
   * - ``core_clk``, setup
     - ``pl_tx_first`` to ``u_tx_ingress.window_base[13]``
     - +2,616.9 ps
     - the 1 ns port budget of the shift mode
   * - ``core_clk``, hold
     - ``u_tx_hash.hash_bank[38]`` to ``u_tx_hash.hash_check[22]``
     - +9.6 ps
     - one stage between neighbouring flops
   * - ``rx_fclk0``, setup and hold
     - ``g_entry[0].stored[3]`` to ``scan_out[17]``, ``phy_rx0_data[23]`` to
       ``cap_data[23]``
     - +2,813.7 ps, +8.2 ps
     - the test port budget, and the receive hold window at the pin
   * - ``rx_fclk1``, setup and hold
     - ``cap_data[5]`` to ``scan_out[18]``, ``phy_rx1_data[32]`` to
       ``cap_data[32]``
     - +2,759.2 ps, +6.8 ps
     - as for ``rx_fclk0``
   * - ``ring_clk``, setup and hold
     - ``ring_in[3]`` to ``read_value[0]``, ``read_value[9]`` to
       ``read_value[6]``
     - +2,358.7 ps, +18.9 ps
     - the port budget, and one stage between neighbouring flops

The receive copy address path from ``pr_distance`` in ``rx_parser`` to
``hist_rd_en`` in ``rx_copy``, which had 6 ps at unit level, has +110.8 ps
on the routed layout (``pr_distance[8]`` to ``hist_rd_en[3]``, nine stages,
480.2 ps in cells and 4.5 ps in wires).

What would be tried next
------------------------

The setup margin sits on the insert forwarding loop, which the plan keeps to
one cycle. The next step would be to place the ``tx_hash`` bank registers and
the ``tx_probe`` forwarding compare closer together, in a region of their
own between the table macro row and the ingress band, and to give that loop
SLVT cells only, which the share (10.0% against 28%) leaves room for. The
hold margin sits on single stages between neighbouring flops, mostly scan
connections, and would take a larger hold margin in the routed repair (5 ps
today) at the cost of more buffers.

Not run
-------

The forwarding loop was not moved into a region. The layout was not built
with any other seed or thread count than those stated.
