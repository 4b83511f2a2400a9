Proof of the clock gating patch
===============================

Release 1.3 (``make GRADE=1600_lp``) builds release 1.1's sources with
``grade/lzc_1600_lp.patch``, which moves four modules onto gated clocks.
Each ``clock_gate`` wraps the kit's ``ICGx1_ASAP7_75t_R``, and the patch adds
a ``scan_en`` port that holds every gate open in scan shift.

.. list-table::
   :header-rows: 1

   * - Module
     - Registers on gated clocks
     - Gate enable
   * - ``tx_checkpoint``
     - each of the 64 ``entry`` rows
     - ``alloc_valid && tail == e``
   * - ``tx_packer``
     - each of the four ``raw`` rows
     - ``c_valid && c_beat == b``
   * - ``core_regs``
     - each event ``counter``, and the status snapshot
     - ``!rst_n || count_event[k]``, and ``status_launch``
   * - ``tx_lanes``
     - ``later_beats``
     - ``sending | start_free``

The first three only move an existing load enable into the gate. In
``tx_lanes`` the register loaded every cycle before the patch and now holds
its value between flits, so the two releases hold different values there.
It is read only while ``sending``, and every cycle that leads to a read
either loads it (``start_free`` covers ``start_flit``) or shifts it.

``make GRADE=1600_lp patch-proof`` proves, for each module, that the patched
module with ``scan_en`` at 0 drives the same outputs as release 1.1's module
on every cycle, for every input sequence.

Method
------

A miter top in ``tests/formal/lp_patch`` instantiates release 1.1's module
(``build/lzc_1600/src/rtl``) and the patched one
(``build/lzc_1600_lp/src/rtl``) with shared inputs and asserts that their
outputs are equal. Both copies start from one power-up state, which is
assumed only until the first clock edge. The reset input is free, so a
reset at any time, or none, is covered. Equal power-up values are needed
because several registers have no reset (``status_counters``, say, is an
output and differs between any two power-ups, patched or not).

SymbiYosys runs each miter with ``multiclock on`` and the yices solver, in
prove mode (k-induction) at depth 4. The clock is a free input, so one
``core_clk`` cycle takes two or more solver steps and the clock may stop for
any time. The clock gate is modelled in ``cells.sv`` as a latch that is
transparent while ``CLK`` is low, followed by ``GCLK = CLK & latched``, with
``ENA | SE`` as the latch input. That is the cell's function: a rising edge
passes exactly when the enable seen while the clock was low is 1, and the
gated register samples its data at that edge. The simpler model of
``if (enable) q <= d`` on the free clock would assume this equivalence
rather than prove it. The forwarded clock inverter is modelled as ``~A``.

Output equality alone is not inductive, because a row of ``entry`` or
``raw`` can differ for many cycles before it is read. Each miter therefore
also asserts that every register of one copy equals its pair in the other.
For ``tx_lanes`` the pair of ``later_beats`` must be equal only while
``sending``. These helper assertions are proved with the outputs, so none
of them is assumed.

The copies are renamed by ``sed`` (``tx_lanes_base``, ``tx_lanes_patched``).
The Yosys SystemVerilog reader takes no concurrent assertions, so the copies
also drop the modules' own properties (``record_starts`` in ``tx_lanes`` and
``consecutive_entries`` in ``tx_checkpoint``). These describe the
surrounding design and would fail for free inputs.

Results
-------

The run used two threads, one solver each for the base case and the
induction step.

.. list-table::
   :header-rows: 1

   * - Module
     - Method
     - Depth (steps)
     - Result
     - Run time
   * - ``tx_checkpoint``
     - k-induction, all registers paired
     - 4, induction closed at step 3
     - PASS
     - 14 s
   * - ``tx_packer``
     - k-induction, all registers paired
     - 4, induction closed at step 3
     - PASS
     - 6 min 24 s
   * - ``core_regs``
     - k-induction, all registers paired
     - 4, induction closed at step 3
     - PASS
     - 1 s
   * - ``tx_lanes``
     - k-induction, ``later_beats`` paired while sending
     - 4, induction closed at step 3
     - PASS
     - 5 s
   * - ``tx_lanes``, gate enabled by ``sending`` alone
     - BMC, outputs only
     - 16
     - FAIL at step 3, as expected
     - 0 s

The whole target took 6 min 48 s. Each proof ends with lines such as::

    engine_0.induction: ##   0:01:29  Temporal induction successful.
    engine_0.basecase: ##   0:06:20  Status: passed
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

Self-test
---------

``make GRADE=1600_lp patch-proof-selftest`` runs the ``tx_lanes`` miter on
a copy whose gate is enabled by ``sending`` alone, with ``expect fail`` and
without the helper assertions, so that only an output difference can fail
it. ``patch-proof`` runs it first. The run gave::

    summary:   failed assertion tx_lanes_miter._witness_.check_232 at tx_lanes_miter.sv:86.5-86.38 step 3
    DONE (FAIL, rc=0)

In the counterexample a three-beat record arrives while the lanes are idle
(``pk_valid`` 1, ``pk_beats`` 2). At the first edge release 1.1 loads
``later_beats`` with ``pk_data[511:128]`` and the broken copy keeps its old
value. At the next edge both send the second beat, and ``phy_tx0_data``
becomes ``0x8000`` in release 1.1 and 0 in the broken copy.

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk``
     - ``start_flit``
     - ``sending``
     - ``later_beats[127:0]``, 1.1 and broken
     - ``phy_tx0_data``, 1.1 and broken
   * - 0
     - 0
     - 1
     - 0
     - 0, 0
     - 0, 0
   * - 1
     - 1
     - 0
     - 1
     - ``0x8000``, 0
     - 0, 0
   * - 3
     - 1
     - 0
     - 1
     - 0, ``0x1000000000000c005``
     - ``0x8000``, 0

As a check by hand, the enable of each of the other three patches was
broken in a scratch copy (``alloc_valid`` alone, ``c_valid`` alone, and
``count_event[k]`` without ``!rst_n``). Each gave a counterexample at step 1
on the register pairing.

``make GRADE=1600_lp patch-equiv`` checks the same four modules another
way, with the equivalence checker (``tools/README.rst``). That checker reads
RTL only as the reference, so the patched module is synthesized and
compared with release 1.1's RTL, registers unpaired, from two cycles of
reset. All four were proved in 1 to 4 s each, and the broken ``tx_lanes``
was found different. This also covers the synthesis of the patched modules.

Limits
------

The proof holds for ``scan_en`` at 0 only. With ``scan_en`` at 1 every gate
is open, so every ``entry`` row is written each cycle and the counters count
every cycle, and the outputs can differ from release 1.1. That is expected
in scan shift, but a ``scan_en`` left high in mission mode would change the
function. The change to ``lzc.sv``, which only connects ``scan_en`` to the
four instances, is not in the miters.

The gate model is functional. The enable must still meet the latch's setup
before the rising clock edge, which timing analysis checks and the proof
does not. The dropped module properties are not proved here, but every
register that they read is proved paired, so they hold in the patched
modules exactly when they hold in release 1.1's.
