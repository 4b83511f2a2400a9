Release 1.8: ring output in reset, and power
============================================

Release 1.8 is release 1.7 with the fault that failed its sign-off mended,
and with two changes that cut the registers' power. The receive FIFOs, the
lane merge, the transmitter, the token format, the rate and both latencies
are release 1.7's.

- The ring node sends an answer's data symbols as 0 while its reset stands.
  Release 1.7's synthesized netlist failed every bench run from a random
  start ("ring_out 4c during ring reset" at 14.4 ns): the framing registers,
  which keep no reset so that a ring reset keeps the framing, could finish a
  packet that never arrived, with the ``ID`` register in its data. With
  ``ring_in`` idle, every other symbol is forwarded from it, so ``ring_out``
  is idle from the first edge at which the reset has reached the node.
- The transmit stream of 384 bits is six registers of 64 bits on gated
  clocks that run at a flit's first beat and where a token lands.
- The 15 entries of the receive egress take their data through an AND with
  the store strobe, so beats that go straight to ``pl_rx`` no longer switch
  their 1,950 register inputs.

``make GRADE=1600_lp_rx_cont_flit_lanes_quiet`` builds it in
``build/lzc_1600_lp_rx_cont_flit_lanes_quiet`` from release 1.7's sources
and ``grade/lzc_1600_lp_rx_cont_flit_lanes_quiet.patch``, with the settings
of ``flow/grade_1600_lp_rx_cont_flit_lanes_quiet.tcl`` over release 1.7's,
and ``signoff/lzc_1600_lp_rx_cont_flit_lanes_quiet.toml`` judges it with the
goals of releases 1.6 and 1.7. The bench part of the patch is described in
``doc/verification.rst`` (Release 1.8).

Runs
----

Power figures in this table are the flow's own (``make GRADE=...
flow-power-ports POWER_STAGE=9_final``: the RTL workload's value dump played
through the final netlist with extracted wires). On release 1.7's M7 it gave
37.32 mW without the register files, where sign-off measured 37.36 mW.
Leakage is at SS. Q2 to Q6 ran from Q1's or Q4's clock stage with the later
stages scripted alike; Q7 is the make build.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - Q1
     - the RTL, release 1.7's settings
     - registers 0.73 mW lower than M7, but 37.80 mW and leakage 0.78 mW:
       hold missed by 0.6 ps at the fast corner on the global routes, so
       the setup repair there took back its whole pass ("it cost hold
       slack"), power recovery included, and the routed recovery started
       from 32.9% SLVT against M7's 18.1%; setup +7.3 ps in the flow
   * - (Q1)
     - the routed recovery to 5 ps instead of 8 on Q1's routes
     - leakage 0.79 mW instead of 0.80 in the flow: the SLVT cells left sit
       on near-critical paths, so the margin is not the cause
   * - Q2
     - hold repaired on the global routes before setup, to 5 ps
     - the setup pass kept, 18.1% SLVT before the recovery; 37.12 mW,
       leakage 0.77 mW, and 1,600 more hold buffers
   * - Q3
     - Q2, with the core clock's gates and the buffers under them in LVT
     - leakage 0.65 mW, 36.68 mW, but the gated registers 22 ps later than
       the others (skew 36.1 ps at SS) and setup 0.0 ps after the routed
       repair
   * - Q4
     - the gates kept SLVT, only the buffers under them LVT; hold first to
       2 ps
     - skew 31.1 ps, routed +23.9 ps, +8.0 ps after the recovery, leakage
       0.66 mW, 36.75 mW, 4,920 hold buffers against M7's 3,049
   * - Q5
     - Q4 with hold first to 0 ps
     - 36.73 mW; that repair still added 1,195 hold buffers
   * - Q6
     - Q4 without the hold repair first: with the gated leaves in LVT, hold
       was +1.3 ps on the global routes, and the setup pass was kept
     - 36.51 mW, 3,406 hold buffers; the recovery left +8.1 ps as it timed
       it, but the next slow session read the same routes at -10.3 ps (the
       entry gates of the receive egress, from ``pl_rx_ready``) and its
       repair to 0 ps stopped at -0.2 ps
   * - Q7
     - Q6 with the routed repair aiming for 3 ps, and two more sessions
     - +1.9 ps in the flow, sign-off ``slack`` +9.2 ps setup and +5.0 ps
       hold (``--only slack`` on the scripted build); 36.52 mW, leakage
       0.67 mW. This is release 1.8

Layout and rebuild
------------------

Q7 is the layout of ``make GRADE=1600_lp_rx_cont_flit_lanes_quiet finish``
at eight threads (final DEF md5 ``673189a3``). The scripted Q6 and Q7 runs, the
make build in the work tree and a make build in a clean checkout of
``9d4d176`` gave the same DEF byte for byte, and the whole sign-off run below
was made in that clean checkout.

The gated trees' LVT buffers put the gated registers later than the others:
``core_clk`` reaches its registers from 182.6 to 213.7 ps at SS at the clock
stage (skew 31.1 ps, against 14.7 ps in Q1). The routed repair works on
those paths; the limit of 60 ps holds with 35.9 ps on the final layout.

Sign-off
--------

The whole run with ``--record`` on Q7, in a clean checkout of ``92887e7``,
gave **SIGNOFF OPEN** after 112 minutes: 28 checks passed, and ``goals``
holds only release 1.6's two size goals, which ``signoff/pending`` lists. The
power goal passes at 36.63 mW, 0.07 mW under 36.7 mW, and ``gatesim`` passes
every run of both netlists from random starts and from all ones, where
release 1.7 failed. The figures are appended to ``runs/signoff.csv``.

::

    PASS  slack        36 of 36 items passed, 320 s
    PASS  bench        18 of 18 items passed, 3765 s
    PASS  power        6 of 6 items passed, 4044 s
    PASS  ir           2 of 2 items passed, 4131 s
    PASS  mutants      2 of 2 items passed, 4136 s
    PASS  gatesim      24 of 24 items passed, 6929 s
    OPEN  goals        10 of 12 items passed, 0 s
            fail bench_size_complement_shifted_one_beat_share: 0.25 (at least 0.9) [open: ...]
            fail bench_size_complement_periodic_compressed_share: 0.6 (at least 0.9) [open: ...]
    SIGNOFF OPEN lzc_1600_lp_rx_cont_flit_lanes_quiet (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Figures of Q7 against release 1.7 (M7):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8
     - Release 1.7
   * - sign-off setup and hold, worst of modes and corners
     - +9.2 ps, +5.0 ps
     - +6.6 ps, +4.3 ps
   * - power without the register files, in all
     - 36.63 mW, 68.86 mW
     - 37.36 mW, 69.58 mW
   * - leakage
     - 0.656 mW
     - 0.659 mW
   * - static drop, VDD and VSS
     - 2.04% and 2.51%
     - 2.74% at worst
   * - synthesized cells, layout cells, SLVT
     - 47,068, 59,509, 7.2%
     - 46,750, 58,492, 7.3%
   * - ``core_clk`` insertion and skew at SS
     - 231.1 ps, 35.9 ps
     - 214.4 ps, 24.1 ps
   * - receive trees at SS
     - 136.7 and 142.5 ps
     - 137.4 and 132.3 ps
   * - TX skew at SS, groups 0 and 1
     - 24.0 and 22.9 ps
     - 25.0 and 27.2 ps
   * - RX capture, worst at SS
     - +110.0 ps
     - +116.1 ps
   * - clock pin slew, worst
     - 69.2 ps
     - 70.4 ps
   * - utilization of the core by the netlist
     - 64.9% (listed miss)
     - 64.8% (listed miss)
   * - mutants
     - passed; survivors 7, 10, 27 and 96
     - passed; survivors 7, 10, 13, 26 and 96

Mutant 27 is release 1.7's 26 (``starved`` inverted) under a new number.
Mutant 13 is now caught by ``marker_half_waits``. Mutant 7 survives although
``far_hit`` catches the mutant made by hand: sign-off sets one of the
unrolled terms ``reach[c] & found_earlier[b][c]`` to 0, and the hand-made
copy set them all, so the case does not reach that one term. It stays open
with 10, 27 and 96 (``doc/verification.rst``).

Own checks on Q7: layout checks 28 of 29 with the utilization listed,
clock slew 36 of 36, receive tree tables, equivalence of the final netlist
to the RTL (exit 0), spare cells 6 of 6 with the self-test, the checkpoint
unit test with its self-test, scan shift 20 of 20, the reset simulation, the
drop feed points, the hand-off views with their checks (346 of 346; the
views time setup 7.2 ps and hold 13.8 ps at SS in ``func``), and the patch
proof of release 1.3's gated modules, which now proves the six stream
registers of ``tx_packer`` equal to release 1.1's single register. The
bench in Verilator took 20.8 s of the 40 s allowed. Not run: ``--release``,
``make signoff``, and the DRC draws beyond sign-off's windows.
