Router violations at the register file pins
===========================================

The first detailed route of ``lzc`` did not converge. The count fell to about
2,350 within ten rounds, then swung between 2,350 and 2,700, and the router
stopped after 20 rounds::

    [WARNING DRT-9910] 5067 violations are left after 20 rounds; this layout does not close.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0. Cure: move what is fixed at
    the places above (obstructions, straps, pins), or give the pins there room.

Detailed routing took 221 s of the run's 4 minutes, while setup and hold were
met at both corners. Later runs with the same scripts ended alike, with 5,063 to
5,085 violations.

Cause
-----

All but four of the 5,067 markers lie within 0.3 um of the pin edge of one of
the 20 register files, and 3,958 of them name ``VDD`` or ``VSS`` as the other
object.

.. list-table:: Markers by rule (kit abstracts)
   :header-rows: 1

   * - Rule
     - Layer
     - Count
   * - metal spacing
     - M4
     - 2,292
   * - end-of-line spacing
     - M4
     - 842
   * - end-of-line keep-out
     - M4
     - 816
   * - short
     - M4
     - 624
   * - corner spacing
     - M4
     - 426
   * - others, on M5, M6, V4, V5 and V6
     -
     - 67

The kit's abstracts of ``fakeregfile_128x64`` and ``fakeregfile_64x64`` put
their signal pins on M4 at the macro's edge (x = 0 to 0.024 um, pitch
0.144 um) and their ``VDD`` and ``VSS`` stripes on M4 from x = 0.048 um, 0.096 um
wide, every 0.384 um. The technology LEF asks for 0.072 um between a wire of
0.025 um or wider and a minimum wire, with end-of-line rules on top. About half
of the pins lie within 0.024 um of a stripe's end, so any wire or via that
reaches them breaks the M4 rules, whichever way it comes in. A via from M5
cannot land on those pins either, because its M4 enclosure overlaps the
stripe. The placement and the grid do not cause this, and no routing setting
can avoid it.

Trial
-----

A copy of both abstracts was written for the run, in the build folder, with
each ``VDD`` and ``VSS`` rectangle starting at x = 0.240 um instead of
0.048 um. Pins, size, obstructions and the rest of each stripe were kept, so
the stripes still cross the M5 straps of the macro grid. The flow was run from
the floorplan with ``macro_lefs`` pointing to the copies.

.. list-table:: Kit abstracts against the trial abstracts
   :header-rows: 1

   * - Item
     - Kit abstracts
     - Trial abstracts
   * - violations after the first round
     - 9,369
     - 5,642
   * - violations at the end
     - 5,063 after 20 rounds
     - 0 after 7 rounds
   * - detailed route time
     - 175 s
     - 11 s
   * - setup at func SS, extracted
     - 7.1 ps
     - 24.7 ps
   * - hold at func FF, extracted
     - 4.4 ps
     - 6.7 ps
   * - sign-off ``routing``
     - not run
     - pass, 0 router violations, no open or short

Sign-off on the trial's final DEF (``--only routing,slack,clocks,electrical``,
with the copies named as each macro's ``lef``) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - pass, 404,460 um of signal wire
   * - slack
     - pass in 36 of 36 items: setup +30.3 ps (func SS), hold +6.8 ps (shift FF)
   * - clocks
     - pass: ``core_clk`` latency 182.9 ps, skew 20.0 ps, clock pin slew
       23.6 ps, port skew 11.2 ps
   * - electrical
     - fail: no port buffer on ``ll_tx_ack``, ``phy_rx1_start`` and
       ``phy_rx1_valid``

Fix
---

The register file abstracts must be corrected before the layout can be free of
router violations. Moving the stripe ends away from the pin edge, as in the
trial, is the smallest change. It needs the copies to be written by the flow at
run time outside the repository, ``macro_lefs`` in the flow's settings to name
them, and each ``[[macro]]`` of the sign-off configuration to name them as its
``lef``. None of this is in the repository yet, so the committed flow still
routes with the kit's abstracts and leaves about 5,000 violations.

Not checked
-----------

- DRC and LVS of the trial's GDS were not run. The register files have no
  layout, so the change of abstract can only show in the router's and
  sign-off's checks of the database.
- The trial abstracts have not been through sign-off's ``macros`` check
  against their Liberty views and models in a whole run, only in the
  partial run of the trial (placement, macros and grid passed there).
