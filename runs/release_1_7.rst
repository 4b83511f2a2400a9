Release 1.7: receive lanes, receive FIFOs and ring reset
========================================================

Release 1.7 is release 1.6 with four faults mended in the RTL: lane groups
that paired halves of different markers after a reset or a slip, a FIFO
overflow that left the receive path dead, FIFOs that held less than the
three cycles of phase that the interface allows, and a ring reset that cut
the packet in the node and misframed the packets after it. The transmitter,
the token format, the rate and both latencies are release 1.6's.

``make GRADE=1600_lp_rx_cont_flit_lanes`` builds it in
``build/lzc_1600_lp_rx_cont_flit_lanes`` from release 1.6's sources and
``grade/lzc_1600_lp_rx_cont_flit_lanes.patch``, whose bench part was
committed first (``b8e1771``) and its RTL part after (``96b6416``). Its
settings are ``flow/grade_1600_lp_rx_cont_flit_lanes.tcl`` over release
1.6's, and ``signoff/lzc_1600_lp_rx_cont_flit_lanes.toml`` judges it with
release 1.6's goals. The design of the mends is the plan's section "Receive
lanes, FIFOs and ring reset (release 1.7)".

The layout is run M7 at eight threads (final DEF md5 ``ae937520``), built
in a clean checkout of ``c9a8507``, where the whole sign-off run below was
made. A clean checkout of ``6a9a265`` had rebuilt release 1.0 (R15's DEF,
``b25edaa0``) and M6 byte for byte. Release 1.6's figures are N3's
(``runs/release_1_6.rst``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - M1
     - the first RTL, release 1.6's settings
     - placement -29.3 ps at SS; a receive path of 23 gates from the read
       pointer through the head's stamp (Gray to binary), the stamp
       difference and the pop back to the pointer, -9.8 ps
   * - M2
     - stamps stored in binary, the pointer one ahead kept in both codes,
       the overflow kept a toggle and its FIFO reset synchronized on its own
       (sign-off's ``crossings`` had refused the reset made through logic)
     - receive paths met at placement; sign-off ``slack``, ``electrical``
       and ``crossings`` passed, but ``rx_fclk0`` reached 173.9 ps and
       ``rx_fclk1`` 153.1 ps at SS, and ``clocks`` failed the port skew of
       ``rx_fclk0`` (32.3 ps against 31.25 ps)
   * - M3
     - the FIFO entries held in 108 rows over their lane group
     - entry registers within one or two levels of their gates, but the
       capture branch still at 158.5 and 171.1 ps through four levels of
       BUFx4
   * - M4, M5
     - the branch outside the entry gates rebuilt as two levels of buffers;
       the bench part added to the patch (the workload's value dump kept its
       md5, so the layout inputs are M3's); M5 named the new nets apart from
       their buffers, which M4's netlist had not
     - capture 92 to 129 ps, but group 0's latest entry register at 151.2
       ps, through a root buffer that took 44 ps to its 18 loads
   * - M6
     - the root split in two at the pin
     - ``rx_fclk0`` 136.3 ps and ``rx_fclk1`` 124.6 ps at SS, but sign-off's
       ``clocks`` failed the port skew of ``rx_fclk0``: its capture
       registers at 83 to 99 ps against the tree's mean arrival of 115.6 ps
       (32.8 ps against 31.25 ps), which the constraints time the pins to
   * - M7
     - a second middle buffer on each half of the capture branch: release
       1.7
     - ``rx_fclk0`` 137.4 ps and ``rx_fclk1`` 132.3 ps at SS, sign-off's
       ``clocks`` 28 of 28; sign-off FAIL on ``gatesim`` and the power goal

The plan against the layout
---------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Layout (M6)
   * - outline, pins, bumps, macro places
     - release 1.0's
     - the same; ``frozen`` 4 of 4
   * - receive trees at SS
     - at most 150 ps, aim 140 ps
     - 136.3 and 124.6 ps; entry gates at level 2 below the two roots, and
       the other registers at level 4 through two levels of buffers
   * - receive paths into ``core_clk``
     - no new critical path
     - the crossing bound of the entries' read met by 16.6 ps in M3; no
       receive path among the worst of ``core_clk``
   * - routed repair and recovery
     - release 1.6's
     - routes +15.3 ps, +8.1 ps after the threshold recovery in the flow's
       timing
   * - utilization of the outline by the netlist
     - 62% at RTL freeze
     - 64.8% (listed miss), release 1.0's outline being frozen

Sign-off
--------

The whole run with ``--record`` on M7, in a clean checkout of ``c9a8507``,
gave **SIGNOFF FAIL** after 98 minutes: 27 checks passed and two failed that
are not listed, so release 1.7 is not signed off.

::

    FAIL  gatesim      12 of 24 items passed, 5011 s
            fail synth/test=workload: fails from seed1: BENCH FAIL ring_out 4c during ring reset, after: 14.370 ns
    FAIL  goals        9 of 12 items passed, 0 s
            fail bench_size_complement_shifted_one_beat_share: 0.25 (at least 0.9)
            fail bench_size_complement_periodic_compressed_share: 0.6 (at least 0.9)
            fail logic_power_mw: 37.355 (at most 36.7)
    SIGNOFF FAIL lzc_1600_lp_rx_cont_flit_lanes (not signed off): 27 passed; failed: gatesim, goals

``gatesim`` runs the synthesized netlist from random start states. The ring
node's framing registers (``phase``, ``pass``, ``idle_history``) have no
reset, so that a ring reset keeps the framing; from a random start they can
drive symbols on ``ring_out`` until four idle symbols have passed, which the
bench sees after the reset has acted. The RTL runs do not show it, because
their registers start at zero. A mend needs a bound on what the node may
send at power-up, and then a new layout.

The power goal fails by 0.66 mW: 37.36 mW without the register files on the
workload at SS, against 36.02 mW in release 1.6. The 16-entry FIFOs, their
write stamps and the two-stage synchronizers add 1,300 registers on the
receive clocks. Leakage is 0.659 mW against 0.70 mW. Meeting 36.7 mW needs
a cheaper FIFO or the power found elsewhere, and a new layout.

Figures of M7 against release 1.6 (N3):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.6
   * - sign-off setup and hold, worst of modes and corners
     - +6.6 ps, +4.3 ps
     - +2.3 ps, +9.0 ps
   * - power without the register files, in all
     - 37.36 mW, 69.58 mW
     - 36.02 mW, 68.20 mW
   * - leakage
     - 0.659 mW
     - 0.560 mW
   * - static drop, worst rail
     - 2.74%
     - 2.39%
   * - synthesized cells, layout cells, SLVT
     - 46,750, 58,492, 7.3%
     - 44,275, 54,840, 6.0%
   * - ``core_clk`` insertion and skew at SS
     - 214.4 ps, 24.1 ps
     - 209.2 ps, 30.5 ps
   * - receive trees at SS
     - 137.4 and 132.3 ps
     - 130.2 and 131.6 ps
   * - TX skew at SS, groups 0 and 1
     - 25.0 and 27.2 ps
     - 22.4 and 26.4 ps
   * - RX capture, worst at SS
     - +116.1 ps
     - +124.8 ps
   * - utilization of the core by the netlist
     - 64.8% (listed miss)
     - within 62.5%
   * - mutants
     - passed; survivors 7, 10, 13, 26 and 96
     - 28 of 30, 20 of 20; survivors 8 and 11

Own checks on M7 or M6 (the same layout before the clock stage): layout
checks 28 of 29 with the utilization listed, clock slew 36 of 36 (worst
70.4 ps), receive tree tables, spare cells 6 of 6 with the self-test, the
checkpoint unit test with its self-test, and equivalence (exit 0, on M6).
Not run: ``--release``, the hand-off views, ``make signoff``, the DRC draws
beyond sign-off's 50 windows, and equivalence on M7 itself.
