Release 1.11: pairing by the learned skew
=========================================

Release 1.11 is release 1.10 with three faults of the receive lane merge
mended in the RTL. The transmitter, the token format, the rate, the transmit
latency and the three cycles of phase are release 1.10's.

Release 1.10 dropped a marker half that repeats the marker taken last as
soon as the other FIFO was empty. With markers P, P and Q back to back and
the lane groups 1.3 cycles or more apart, the leading group's half of the
second P was dropped while the lagging group's half was still on its way,
that half then met the leading group's half of Q, ``RX_ALIGN`` was set and
the flits behind Q were lost. After a restart it paired marker halves only
within one slot, which holds only while the lane groups capture one beat
less than a cycle apart. With lane group 0 1.6 cycles behind, a marker that
both FIFOs stored was dropped and the ten flits behind it were lost; with
lane group 1 2.2 cycles behind, a lone half paired with a later marker of
the same position and set ``RX_ALIGN``.

- The merge learns the skew of the lane groups, the stamp gap of every pair
  it takes, and keeps it through restarts. The search judges marker halves
  by it (the plan's section "Pairing by the learned skew (release 1.11)").
- A repeated half waits six cycles against an empty FIFO.
- Each FIFO keeps the stamps of its head and of the entry behind it in
  registers.

``make GRADE=1600_lp_rx_cont_flit_lanes_quiet_pair_start_skew`` builds it in
``build/lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start_skew`` from release
1.10's sources and its own patch, with release 1.8's settings, and
``signoff/lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start_skew.toml`` judges
it with the goals of releases 1.6 to 1.10. Release 1.10's routed stage
``8_rail`` names release 1.10's cells and is not used. The bench part is
described in ``doc/verification.rst`` (Release 1.11).

Runs
----

Full builds at the flow's own settings, setup and hold from the flow after
the routed repair (SS for setup, FF for hold).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - V1
     - the learned skew added to the head stamps' gap, release 1.10's bench
       (6 threads)
     - setup -30.3 ps, TNS -16.1 ns: 26 stages from ``u_rx_fifo0.read_bin``
       through the head's multiplexer, the stamp gap, the skew and the pop
       logic to ``u_rx_fifo1.read_bin``, with 32 ps of clock skew against
       it; stopped after the routed repair
   * - V2
     - the skew's bounds taken from the register, so the head gap meets one
       compare
     - setup -57.4 ps on the same path; stopped
   * - V3
     - the head and next stamps in registers of each FIFO, the final bench
     - setup +8.0 ps, hold +7.4 ps, no router violation; final DEF md5
       ``53ffcd5d``
   * - V4
     - V3's sources with comments corrected, ``make
       GRADE=1600_lp_rx_cont_flit_lanes_quiet_pair_start_skew`` at eight
       threads
     - the same synthesis, workload dump (md5 ``11f70222``) and final DEF
       (md5 ``53ffcd5d``) as V3; release 1.11

Sign-off
--------

No whole sign-off run was made on release 1.11, so it is not signed off.
``signoff run ... --only crossings,slack,power,ir`` on V3 (the same DEF as
V4) passed all four:

::

    PASS  crossings    10 of 10 items passed, 86 s
    PASS  slack        36 of 36 items passed, 220 s
    PASS  power        6 of 6 items passed, 1173 s
    PASS  ir           2 of 2 items passed, 1278 s
    figures: power_mw=69.757 period_ns=0.625 setup_slack_ns=0.009452 hold_slack_ns=0.0034

.. list-table::
   :header-rows: 1

   * - Figure
     - V3
     - Release 1.10 (U4)
   * - setup slack, SS
     - +9.45 ps
     - +3.65 ps
   * - hold slack, FF
     - +3.40 ps
     - +3.17 ps
   * - power without the register files
     - 37.52 mW (goal 36.7, listed)
     - 37.29 mW
   * - leakage
     - 0.735 mW (goal 0.70, listed)
     - 0.818 mW
   * - static drop, worst
     - 2.70%
     - 2.49%

The flow's placement moved cells off the rails that sag most, and the drop
stays under 3% without a routed stage of its own.

Checks
------

On the work tree before the landing: ``sim-poppy`` at seeds 1 to 3, 12 of
12 each; ``sim-random`` at seeds 1 and 3, 12 of 12, and at seed 2 every run
ends BENCH PASS but the RTL assertions in ``tx_checkpoint`` and ``tx_hash``
fire, as in releases 1.7 to 1.10; ``GRADE_ONLY=tb sim-poppy`` (the bench
part on release 1.10's RTL) 9 of 12, with ``rx_faults``, ``reset_rx`` and
``reset_core`` failing in the new cases; ``sim-verilator`` 12 of 12 in 39.1,
39.2, 37.5 and 34.5 s against the 40 s allowed (release 1.10's runs: 28.8
and 24.5 s on the same machine); ``patch-proof`` 4 modules;
``checkpoint-unit`` and its self-test (6 mutant runs caught).

The bench's runs grew from about 25 to about 36 s in the sign-off
simulator. The new cases add few cycles (``reset_core`` 99,284 to 104,724),
but every run with many resets takes longer per cycle, by about 10% alone
and more inside the loop of ``make sim-verilator``. The cause was not found.
CI therefore runs the rule checks before the flows, on an idle machine, and
the margin to 40 s is small.

The project's layout checks on V4 (``make GRADE=... layout-checks``) give 27
of 29: ``utilization_outline_pct`` 65.9 against 62.5, listed as in releases
1.7 to 1.10, and ``rx_fclk0_insertion_ss_ps`` 191.0 ps against 150 (release
1.10: 135.7 ps), a new miss that is listed and not repaired.
``rx-trees``, ``check-spares``, ``routed-checks`` and ``equiv
EQUIV_STAGE=9_final`` ran on V4; ``rx-trees``, ``check-spares`` and
``equiv`` exited 0.

Not run: the whole sign-off run, ``--release``, ``make signoff``, the
hand-off views, ``scan-sim``, ``reset-x-sim``, the routed picture and a
rebuild in a clean checkout.
