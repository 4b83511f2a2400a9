Register loads
==============

``make GRADE=1600 register-loads`` and ``make GRADE=1600_lp register-loads``
measure how often each register group of 16 bits or more loads a new value
on the bench's ``workload`` run at 0.625 ns (seed 1). A group is one register,
vector or array of the RTL, or the copies of one register in a generate loop
(``g_entry[*].held``, say). A cycle counts as a load when at least one bit of
the group changes on that edge of its clock, and the count is divided by the
``core_clk`` edges from the release of ``core_rst_n`` (68.5 ns) to the end of
the run (11,198 ns), 17,808 edges for both builds. Where a ``clock_gate``
instance drives the group's clock, the table also gives the share of cycles
in which any of its gates passed an edge. The registers of the receive
clocks and of ``ring_clk`` are listed after the core registers, also divided
by core cycles. ``ring_clk`` had 2,783 edges in the window.

The results are in ``build/lzc_1600/reports/register_loads.tsv`` (release
1.2) and ``build/lzc_1600_lp/reports/register_loads.tsv`` (the power recovery
build), sorted by bits times the share of cycles without a load.

Checks by hand
--------------

Three figures were compared with counts that the bench prints or that follow
from the RTL:

- ``u_tx_checkpoint.entry`` is written once a flit at the tail. It loaded on
  3,957 cycles, which is the bench's ``TX_FLITS`` of 3,957, and a count of the
  changed edges of its 64 rows, made with awk on the same dump, gave the
  same number. About 2 bits change a write, because an entry gets the flit
  number 64 flits after the one it held.
- The gate of ``u_tx_hash`` (enable ``in_valid``) was open on 15,828 cycles,
  0.8888 of the window, which is the 15,828 beats that the transmit rule
  checks counted, four a flit.
- The four gates of ``u_tx_packer.raw`` in the power recovery build open once
  a flit each, together 4 x 3,957 = 15,828 cycles (0.8888). The rows changed
  on 14,658 of them, because some beats repeat the row they overwrite.

Results
-------

The table gives the 16 groups with the most bits left unloaded in the power
recovery build, under release 1.2's names. In the power recovery build the
checkpoint entries, the raw rows and the core counters are registers of
their own generate blocks (``g_entry[*].value``, ``g_raw[*].row`` and
``g_counter[*].count``), with the same loads. Each release column gives the load share and the bit toggles per cycle, and
the last column gives the gates with their open share in the power recovery
build.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Release 1.2
     - Power recovery
     - Clock gates
   * - ``u_rx_egress.g_entry[*].held``
     - 1950
     - 0.0115, 0.75
     - 0.0115, 0.75
     - ``g_entry[*].u_gate`` x15, 0.0119
   * - ``u_tx_checkpoint.entry``
     - 640
     - 0.2222, 0.44
     - 0.2222, 0.44
     - ``g_entry[*].u_gate`` x64, 0.2222
   * - ``u_rx_parser.g_slot[*].data``
     - 512
     - 0.5768, 34.15
     - 0.5768, 34.15
     - ``g_slot[*].u_gate`` x4, 0.5775
   * - ``u_tx_lanes.later_beats``
     - 384
     - 0.6879, 59.43
     - 0.5052, 52.59
     - ``u_later_gate``, 0.5774
   * - ``u_core_regs.status_counters``
     - 96
     - 0.0494, 0.43
     - 0.0494, 0.43
     - ``u_snapshot_gate``, 0.0520
   * - ``u_tx_packer.raw``
     - 512
     - 0.8231, 49.81
     - 0.8231, 49.81
     - ``g_raw[*].u_gate`` x4, 0.8888
   * - ``u_tx_packer.stream``
     - 384
     - 0.7933, 38.82
     - 0.7933, 38.82
     - none
   * - ``u_tx_hash.hash_check``
     - 256
     - 0.7786, 92.36
     - 0.7786, 92.36
     - ``u_gate``, 0.8888
   * - ``u_rx_merge.lk_data``
     - 128
     - 0.5731, 30.94
     - 0.5731, 30.94
     - ``u_data_gate``, 0.5775
   * - ``u_core_regs.counter``
     - 96
     - 0.4429, 1.17
     - 0.4429, 1.17
     - ``g_counter[*].u_gate`` x6, 0.4431
   * - ``u_tx_history.read_upper_word``
     - 64
     - 0.3704, 5.23
     - 0.3704, 5.23
     - ``u_gate``, 0.8888
   * - ``u_tx_history.read_legal``
     - 64
     - 0.4052, 9.50
     - 0.4052, 9.50
     - ``u_gate``, 0.8888
   * - ``u_cand_table.table_data``
     - 128
     - 0.7398, 43.13
     - 0.7398, 43.13
     - ``u_gate``, 0.8888
   * - ``u_rx_copy.cp_data``
     - 128
     - 0.7398, 43.13
     - 0.7398, 43.13
     - ``u_out_gate``, 0.8888
   * - ``u_rx_copy.older_data``
     - 128
     - 0.7398, 43.13
     - 0.7398, 43.13
     - ``u_out_gate``, 0.8888
   * - ``u_rx_copy.recent_data``
     - 128
     - 0.7398, 43.13
     - 0.7398, 43.13
     - ``u_out_gate``, 0.8888

The clock gates of the power recovery build cover 9,002 of the 11,138 bits
in the 87 groups, against 7,274 in release 1.2. Four of its five new gates
take over a load enable that the register already had, so the loads and
toggles of ``entry``, ``raw``, ``counter`` and ``status_counters``
did not change. ``u_later_gate`` also stops loads that release 1.2 made
outside a flit's start and send cycles, so ``later_beats`` loads on 0.505 of
the cycles instead of 0.688, and toggles 52.6 bits a cycle instead of 59.4.

On the pipeline from ``tx_hash`` to ``tx_verify`` the gates are open on 0.889
of the cycles (0.896 in ``tx_probe``, whose enable adds ``hash_clear``), while
the 128-bit data registers change on 0.740. The remainder are beats whose
data equals the beat before.

The largest groups that no gate covers in the power recovery build are
``u_tx_packer.stream`` (384 bits, 0.79), ``u_tx_packer.a_data``, ``b_data``
and ``c_data`` (128 bits each, 0.74), ``u_tx_packer.c_token`` (136 bits,
0.79), ``u_tx_packer.a_starts`` (64 bits, 0.51) and ``u_tx_lanes.phy_tx0_data``
and ``phy_tx1_data`` (64 bits, 0.70 and 0.68). ``u_tx_lanes.marker_hold``
(16 bits) never loads a new value after reset on this run, and
``u_tx_hash.hash_insert`` (16 bits, behind the ``in_valid`` gate) changes
twice. On the other clocks, the FIFO entries of ``u_rx_fifo0`` and
``u_rx_fifo1`` (528 bits each) are gated and load on 0.58 and 0.57 of the cycles,
``cap_data`` of both captures (64 bits, no gate) on 0.70 and 0.68, and
``u_ring_node.counters`` (96 bits, no gate) on 880 of the 2,783 ``ring_clk``
edges.

Not covered
-----------

The figures come from one seed of one run. The register file macros and the
bound rule checkers are not counted, and groups under 16 bits are left out of
the table. A load is a change of value, so a gated register that is clocked
without a change does not count as a load, though it still draws clock power.
