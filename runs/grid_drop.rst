Power grid and static drop
==========================

The first whole sign-off run failed static drop by far (VDD 29.3%, VSS
53.3% against 3%, ``signoff_run1.rst``). After the register file views stopped
adding placeholder power, the grid was rebuilt in four trial layouts (G1 to
G4), each taken through routing and judged by the sign-off command's power
and drop checks alone. Each trial took about 4 minutes of layout and 9 of
power and drop.

Causes
------

- The M9 straps were 1.6 um wide. The sign-off command takes M7 to M9 at
  0.40 ohm a square, so 25 um of such a strap is about 6 ohm, and each bump
  carried 56 mA through it in the first run.
- M7 stood only under the M9 straps, every 50 um for each rail, so the M6
  straps carried current up to 25 um sideways to reach M8.
- The VSS bumps were offset 25 um in both x and y from the VDD bumps. That
  left six VSS bumps for the core against twelve for VDD, and 42 um of core
  east of the last VSS column.
- The analysis feeds a square of the strap's width at each source point, so
  one point stood for a bump's whole pad.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run R5
     - Now
   * - M5 straps
     - 0.120 um, 5.4 um pitch
     - 0.216 um, 5.4 um pitch
   * - M6 straps
     - 0.288 um, 10.8 um pitch
     - 0.544 um, 10.8 um pitch
   * - M7 straps
     - 0.544 um under each M9 strap
     - 0.288 um, 10.8 um pitch, over the whole core
   * - M8 straps
     - 1.6 um under each M9 strap
     - 2.0 um (the layer's maximum), 6.0 um pitch
   * - M9 straps
     - 1.6 um, one per rail every 50 um
     - a group of two 2 um straps 6.4 um apart, one group per rail every
       50 um, VSS 25 um east of VDD
   * - bumps
     - VSS 25 um from VDD in x and y
     - VSS 25 um east of VDD, rows every 50 um, lattice starting 15 um
       inside the core
   * - feed points
     - one per bump
     - a column of points 2 um apart on each strap of the bump's group,
       covering a 16 um pad as far as the straps reach

The M8 pitch is 6.0 um because straps of 2 um need 1 um of spacing on a long
parallel run. Trial G3 and G4 at 5.0 um left 41 M8 spacing violations.

Trials
------

Power and drop at SS (0.63 V) from G3 on, at TT before. The limit is 3% of
the supply.

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid
     - Power (mW)
     - VDD drop
     - VSS drop
     - Router violations
   * - G1
     - M7 10.8 um, M8 2 um at 12.5 um, M9 10 um, one point per bump
     - 74.4 (TT)
     - 2.4%
     - 4.2%
     - 0
   * - G2
     - G1 with M8 at 6.25 um and two points per bump
     - 74.4 (TT)
     - 2.5%
     - 2.9%
     - 0
   * - G3
     - G2 with M8 at 5.0 um and the lattice 15 um inside the core
     - 66.9
     - 2.25%
     - 3.29%
     - 41
   * - G4
     - G3 with M5 at 0.216 um and M6 at 0.544 um
     - 66.5
     - 1.41%
     - 2.42%
     - 41

The step from G3 to G4 shows that most of the drop was in the lower straps and
their vias, not in the top layers. In G3 the worst VSS cells stood in a strip
east of the last pair of register files (x = 172 to 180 um) and in the channel
between register file pairs.

The adopted grid was first G4 with the M8 pitch at 6.0 um (run R6 in
``runs.rst``). Its sign-off power and drop checks at SS gave 66.2 mW, VDD
1.63% (10.3 mV) and VSS 2.46% (15.5 mV), with no router violation, setup
+11.4 ps and hold +6.3 ps. The whole sign-off run on it then failed the deck's
maximum M9 width of 2 um (``signoff_run2.rst``), which the technology LEF does
not state. Each 10 um strap became a group of 2 um straps. A group of four at
3.2 um pitch came out of the grid generator as its two outer straps only, so
the group is two straps 6.4 um apart (run R7). Signal routing and timing are
unchanged from R6, since only M9 changed.
