Equivalence of the placed netlist
=================================

``make equiv`` proves the placed netlist of ``lzc``, with its scan chains
stitched and after setup repair, equal to the RTL. The job file holds
``scan_en`` at 0, starts from all four resets asserted for six cycles, lists
all four clock inputs and turns ``control_rule`` off. The scan outputs are taken
off the reference and off a copy of the netlist, because the RTL ties them low.
``tools/README.rst`` lists the rest of the job.

Results
-------

================================== ============== ====== ======== ==========================
Run                                Result         Exit   Time     Note
================================== ============== ====== ======== ==========================
P2 placed netlist, no reset named  INCONCLUSIVE   2      758 s    no relation between the
against a newer reference                                         registers was found
same, with the resets              INCONCLUSIVE   2      1,392 s  budget used up
P4 flow, netlist and reference     EQUIVALENT     0      11 s     3,321 compare points,
from one tree                                                     certificate checked
same, one output buffer turned     NOT-EQUIVALENT 1      90 s     ``pl_rx_valid`` and the
into an inverter                                                  cell are named
================================== ============== ====== ======== ==========================

Cause of the first two results
------------------------------

The first two runs compared the P2 netlist, synthesized at 09:36, with a
reference written at 09:52, while ``rtl/rx_parser.sv`` was being changed in
the tree in between. The diagnosis points at ``pl_rx_valid`` and
``u_rx_egress.out_valid``, on the receive path behind the parser::

    diagnosis: points that differ, with registers paired by name or behaviour (6926): pl_rx_valid, pl_tx_ready, ...
    diagnosis: suspect: u_rx_egress.out_valid$_DFF_P_ (SDFHx1_ASAP7_75t_L) net _011787_, may have to be the golden's _7977_
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1390 s

The first run also asked for the reset to be named, and the job has named all
four since. Once netlist and reference came from one tree, the same job proved
the design in 11 s. The make target rebuilds the reference whenever an RTL file
changes, so the two cannot drift apart there. This mismatch was not
reproduced on purpose, so these two runs show only that a netlist from other
RTL does not pass.

The fault of the last run was made by hand in a copy of the netlist
(``BUFx2_ASAP7_75t_L output561`` driving ``pl_rx_valid`` changed to
``INVx2_ASAP7_75t_L``), and the equivalence check found it with exit 1.

What the proof assumes
----------------------

The pass line states each assumption: ``scan_en`` held at 0, the run starting
from all resets at once, the reference powering up in whatever state serves,
an x of the reference taken as a don't care, glitches on clocks and resets not
looked for, and the 20 register files compared at their pins alone. Registers
are free (mode replace), not paired one to one. Shift mode and the clock
domain crossings are not covered by this check.
