Runs
====

Each row is one run of the flow at full size, in a build folder of its own
outside the repository. Runs P0 to P5 stopped at placement. The others went
from the RTL to the GDS (``make finish``) with eight threads, except R0,
which ran with four, in about 3.5 to 4.5 minutes.

The columns mean the following:

- Setup and hold are the flow's own figures at SS with 5% OCV, 20 ps setup
  and 8 ps hold uncertainty. For placed runs they rest on wires estimated from
  the placement and on ideal clocks, so hold is not yet meaningful there. For
  routed runs they are the ECO stage's figures on extracted wires, the worst
  of both modes, setup at SS and hold at FF.
- Setup TNS is the flow's total negative setup slack, written 0.0 where it
  was read from the ECO stage's report. A run whose worst setup slack is
  positive has no negative slack, so its TNS is 0 without a reading.
- Overflow is, for a routed run, what the global router reports at the end
  of its passes: the gcell edges whose demand exceeds their derated capacity,
  and whether any of them is short of real tracks. For a placed run it is the
  routability check of a copy of the placement, with the tightest area
  against what detailed routing fills with ease.
- DRC is the router's violation count at the end of detailed routing, with
  sign-off's ``drc`` result where a whole sign-off run was made on the run.
- Area is every cell, tap and register file (``report_design_area``), on the
  placed database for a placed run and on the ECO database, before fill, for
  a routed run, with the share of the core.
- Cells count the layout without fillers, taps and register files.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - SLVT
     - Record
   * - P0
     - flow as handed over
     - placement
     - -80.2
     - -4,470
     - +16.0
     - routable, 121%
     - not routed
     - 13,701 (64%)
     - 49,821
     - 6.9%
     - ``place_timing.rst``
   * - P1
     - ``repair_timing``, lane buffers held, forwarded clock latency
     - placement
     - +8.8 (-47.7 by the SDC alone)
     - 0
     - +16.2
     - routable, 121%
     - not routed
     - 13,692 (64%)
     - 49,610
     - 9.1%
     - ``place_timing.rst``
   * - P2
     - lane group bands over the south pins
     - placement
     - -4.9
     - -4.9
     - +16.4
     - routable, 119%
     - not routed
     - 13,710 (64%)
     - 49,690
     - 10.1%
     - ``place_forwarded_clock.rst``
   * - P3
     - stronger timing weights in global placement (not kept)
     - placement
     - +14.3
     - 0
     - +15.9
     - routable, 119%
     - not routed
     - 13,742 (64%)
     - 49,930
     - 9.6%
     - ``place_timing.rst``
   * - P4
     - flow and RTL at ``675f0a1``
     - placement, equivalence, early sign-off
     - +6.6 (-42.1 by the SDC alone)
     - 0
     - +15.9
     - routable, 121%
     - not routed
     - 13,735 (64%)
     - 49,838
     - 9.8%
     - ``equiv_placed.rst``
   * - P5
     - flow and RTL at ``3d13a35``
     - placement, equivalence, early sign-off
     - +14.1 (-42.4 by the SDC alone)
     - 0
     - +17.1
     - routable, 121%
     - not routed
     - 13,726 (64%)
     - 49,789
     - 10.9%
     - ``place_checks.rst``, ``equiv_placed.rst``
   * - R0
     - first routed pass on the kit's register file abstracts
     - GDS
     - +7.1
     - 0
     - +4.4
     - 19 edges over by one track each, none short
     - 5,063
     - not read (66.4% of the core)
     - 54,205
     - 11.4%
     - ``route_first_pass.rst``, ``route_register_file_pins.rst``
   * - R1
     - corrected 128x64 abstract (trial)
     - final DEF, partial sign-off
     - +24.7
     - 0
     - +6.7
     - not read
     - 0
     - not read
     - 53,953
     - 12.0%
     - ``route_register_file_pins.rst``, ``layout_checks.rst``
   * - R2
     - R1 in the flow, port buffers held
     - GDS
     - +14.8
     - 0
     - -2.3 (lane scan inputs)
     - not read
     - 0
     - not read
     - 54,191
     - 13.6%
     - ``layout_checks.rst``
   * - R3
     - SLVT clock trees, own buffer on lane scan inputs
     - GDS
     - +18.1
     - 0.0
     - +6.7
     - 32 edges over by one track each, none short
     - 0
     - 14,170 (66.1%)
     - 53,820
     - 15.4%
     - ``layout_checks.rst``
   * - R4
     - reset bypass from kit cells
     - GDS
     - +26.2
     - 0
     - +5.1
     - not read
     - 0
     - not read
     - not read
     - not read
     - ``signoff_run1.rst``
   * - R5
     - receive framing flags reset
     - GDS, whole sign-off (fail)
     - +22.1
     - 0.0
     - +7.4
     - 17 edges over by one track each, none short
     - 0, sign-off ``drc`` passed
     - 14,097 (66.1%)
     - 53,059
     - 13.1%
     - ``signoff_run1.rst``
   * - G1 to G4
     - power grid trials
     - routed, sign-off power and drop
     - +12.3 to +16.5
     - 0
     - +4.1 to +5.7
     - not read
     - 0 (G1, G2), 41 (G3, G4)
     - not read
     - not read
     - not read
     - ``grid_drop.rst``
   * - R6
     - adopted grid, frozen outline
     - GDS, whole sign-off (fail)
     - +11.1
     - 0.0
     - +6.2
     - 40 edges over by one track each, none short
     - 0, sign-off ``drc`` failed (5 markers of M9 width)
     - 14,073 (66.0%)
     - 52,717
     - 11.8%
     - ``grid_drop.rst``, ``signoff_run2.rst``
   * - R7
     - M9 straps in groups of 2 um straps
     - GDS, whole sign-off (pass)
     - +11.1
     - 0.0
     - +6.2
     - 40 edges over by one track each, none short
     - 0, sign-off ``drc`` passed
     - 14,073 (66.0%)
     - 52,717
     - 11.8%
     - ``grid_drop.rst``, ``signoff_run3.rst``
   * - R8
     - clock slew limit in the constraints, ``BUFx4`` lane output buffers
     - GDS
     - +18.2
     - 0
     - +7.6
     - not read
     - 0
     - not read
     - not read
     - 12.7%
     - ``clock_slew.rst``
   * - R9
     - leaf clusters of 24 sinks at most
     - GDS, slack, electrical and clocks checks
     - +14.2
     - 0
     - +8.5
     - not read
     - 0
     - not read
     - 52,880
     - 14.6%
     - ``clock_slew.rst``
   * - R10
     - M9 strap pairs centred under their bumps (``e330ddb``)
     - GDS, slack check
     - +11.8
     - 0
     - +6.1
     - not read
     - 0
     - not read
     - 53,178
     - 11.6%
     - ``port_buffers.rst``
   * - R11
     - port buffers fixed beside their pins
     - GDS, slack check
     - +15.4
     - 0
     - +4.5
     - not read
     - 0
     - not read
     - 52,970
     - 12.4%
     - ``port_buffers.rst``
   * - R12
     - the changes after the freeze merged (``4b3c9d9``)
     - GDS, sign-off layout checks (``electrical`` failed)
     - +21.5
     - 0
     - +6.9
     - 30 edges over by one track each, none short
     - 0
     - 14,097 (66.1%)
     - 53,179
     - 13.0%
     - ``closure_after_freeze.rst``
   * - R13
     - slew repaired to 10% inside the limit
     - GDS, sign-off ``electrical`` (failed)
     - +21.8
     - 0
     - +6.9
     - not read
     - 0
     - not read
     - not read
     - not read
     - ``closure_after_freeze.rst``
   * - R14
     - test control trees repaired with their case analysis lifted
     - GDS, whole sign-off (pass)
     - +21.7
     - 0
     - +6.9
     - 30 edges over by one track each, none short
     - 0, sign-off ``drc`` passed
     - 14,097 (66.1%)
     - 53,180
     - 13.0%
     - ``closure_after_freeze.rst``
   * - R15
     - count of beats since the marker saturates (``d5d3950``), release layout
     - GDS, whole sign-off, ``make signoff``
     - +14.7
     - 0
     - +6.8
     - 34 edges over by one track each, none short
     - 0
     - 14,118 (66.2%)
     - 53,436
     - 10.0%
     - ``closure_after_freeze.rst``
   * - R16
     - functional ECO 1 on R15: index bit 5 of the hash takes prefix bit 16
       (``eco/eco1.patch``), release 1.1
     - GDS, whole sign-off of both configurations, ``make signoff``
     - +14.8
     - 0
     - +6.8
     - incremental on the 48 edited nets, not read
     - 0, sign-off ``drc`` passed
     - 14,119 (66.2%)
     - 53,452
     - 10.0%
     - ``eco1.rst``, ``release_1_1.rst``
   * - T0
     - 1.6 GHz grade: release 1.1 synthesized at 0.625 ns, placed with release
       1.1's flow settings on the release 1.0 floorplan
     - placement
     - -61.1
     - -9,038
     - +16.3
     - routable, 120%
     - not routed
     - 13,741 (64%)
     - 49,861
     - 7.9%
     - ``grade_1600.rst``
   * - T1
     - T0 with repair at 20% of area for 1% of period, near misses closed
     - placement
     - -35.7
     - -2,212
     - +15.8
     - routable, 121%
     - not routed
     - 13,771 (65%)
     - 49,895
     - 13.0%
     - ``grade_1600.rst``
   * - T2
     - T1 with the layout tool's high effort
     - placement
     - -34.1
     - -3,153
     - +15.8
     - routable, 121%
     - not routed
     - 13,765 (65%)
     - 49,901
     - 13.2%
     - ``grade_1600.rst``
   * - T3
     - T2 at 30% of area for 1% of period
     - placement
     - -40.6
     - -3,752
     - +15.8
     - routable, 121%
     - not routed
     - 13,763 (65%)
     - 49,919
     - 13.3%
     - ``grade_1600.rst``
   * - T4
     - T2 with SLVT port buffers (``flow/grade_1600.tcl``), the grade's
       build (``make GRADE=1600``)
     - GDS, whole sign-off
     - +15.8 (placed -8.1, global route -5.6 before repair)
     - 0
     - +5.1
     - 16 gcell edges over the derated capacity, all with free tracks
     - 0, sign-off ``drc`` passed
     - 14,289 (67.0%)
     - 53,567
     - 19.8%
     - ``grade_1600.rst``
   * - R17
     - release run of ``eca094b``: releases 1.0 and 1.1 and the 1.6 GHz
       grade from a clean checkout (``make signoff``), release 1.2
     - GDS, whole sign-off of all three configurations
     - +15.8 (grade; R15 and R16 again)
     - 0
     - +5.1
     - as T4
     - 0, sign-off ``drc`` passed on all three
     - 14,289 (67.0%)
     - 53,567
     - 19.8%
     - ``release_1_2.rst``
   * - L1
     - release 1.3's build: the RTL clock gates of ``grade/lzc_1600_lp.patch``
       on release 1.2's flow
     - GDS, sign-off ``power``
     - +6.5 (placed -10.6)
     - 0
     - +4.7
     - not read
     - 0
     - not read
     - not read
     - not read
     - ``release_1_3.rst``
   * - L2
     - L1 with LVT core and ring trees, delay cells for hold, spare cells and
       threshold recovery to 5 ps
     - GDS, sign-off ``power``
     - -3.8
     - not read
     - +8.2
     - not read
     - 0
     - not read
     - 53,366
     - 5.1%
     - ``release_1_3.rst``
   * - L3
     - L4 with the workload's power priced in the repairs, four threads
     - GDS, sign-off ``power`` and ``slack``
     - +5.1 (placed -20.6)
     - 0
     - +7.6
     - not read
     - 0
     - not read
     - 52,051
     - 5.7%
     - ``release_1_3.rst``
   * - L4
     - L2 with the core tree in SLVT
     - GDS, sign-off ``power`` and ``slack``
     - +5.0
     - 0
     - +8.1
     - not read
     - 0
     - not read
     - 52,326
     - 7.0%
     - ``release_1_3.rst``
   * - L5
     - L3 with 8 ps kept at threshold recovery, eight threads
     - GDS, whole sign-off (``rtl`` could not read the sources)
     - +7.4
     - 0
     - +7.6
     - not read
     - 0, sign-off ``drc`` passed
     - 65.5% of the core
     - 52,051
     - 5.9%
     - ``release_1_3.rst``
   * - L6
     - L5 with each gated entry, row and counter a register of its own:
       release 1.3 (``make GRADE=1600_lp``)
     - GDS, whole sign-off
     - +8.0 (placed -8.6, global route -29.4 before repair)
     - 0
     - +7.1
     - not read
     - 0, sign-off ``drc`` passed
     - 66.5% of the core
     - 52,220
     - 6.7%
     - ``release_1_3.rst``
   * - R18
     - release run of ``18ef02a``: releases 1.0 to 1.3 from a clean checkout
       (``make signoff``), release 1.3
     - GDS, whole sign-off of all four configurations
     - as L6 (R15, R16 and R17 again)
     - 0
     - +7.1
     - as L6
     - 0, sign-off ``drc`` passed on all four
     - 66.5% of the core
     - 52,220
     - 6.7%
     - ``release_1_3.rst``
   * - E1
     - L6's final layout with ``rx_fclk1``'s gates on its root net and 23
       padding buffers removed: release 1.4 (``make GRADE=1600_lp_rx``)
     - GDS, whole sign-off
     - +8.0
     - 0
     - +7.1
     - not read
     - 0, sign-off ``drc`` passed
     - 66.5% of the core
     - 52,197
     - 6.7%
     - ``release_1_4.rst``
   * - R19
     - release run of ``0cc5c14``: releases 1.0 to 1.4 from a clean checkout
       (``make signoff``), release 1.4
     - GDS, whole sign-off of all five configurations
     - as E1 (R15, R16, R17 and L6 again)
     - 0
     - +7.1
     - as E1
     - 0, sign-off ``drc`` passed on all five
     - 66.5% of the core
     - 52,197
     - 6.7%
     - ``release_1_4.rst``
   * - E2
     - E1's final layout with the far continuation gates of release 1.5 in
       free sites and 233 cells given SLVT in place (``make
       GRADE=1600_lp_rx_cont``)
     - GDS, whole sign-off
     - +8.1
     - 0
     - +7.1
     - not read
     - 0, sign-off ``drc`` passed
     - 66.6% of the core
     - 52,513
     - 7.5%
     - ``release_1_5.rst``
   * - R20
     - release run of ``d83d9fb``: releases 1.0 to 1.5 from a clean checkout
       (``make signoff``), release 1.5
     - GDS, whole sign-off of all six configurations
     - as E2 (R15, R16, R17, L6 and E1 again)
     - 0
     - +7.1
     - as E2
     - 0, sign-off ``drc`` passed on all six
     - 66.6% of the core
     - 52,513
     - 7.5%
     - ``release_1_5.rst``
   * - N1
     - release 1.6's sources from synthesis (``make
       GRADE=1600_lp_rx_cont_flit``), receive write bands, spare clusters on
       the candidate stage, routed repair one corner a session
     - GDS, sign-off ``slack`` and ``electrical``
     - +1.4 (sign-off +0.8)
     - 0
     - +5.8
     - not read
     - 0
     - not read
     - 55,790
     - 10.7%
     - ``release_1_6.rst``
   * - N2
     - N1 with the repair on global routes aimed at 10 ps of setup
     - GDS, whole sign-off
     - +2.2 (sign-off +4.1)
     - 0
     - +5.8
     - not read
     - 0, sign-off ``drc`` passed
     - not read
     - 55,541
     - 9.8%
     - ``release_1_6.rst``
   * - N3
     - N2 with 28 registers of equal distances in place of 56, and power
       priced at 3% of area for 1%: release 1.6
     - GDS, whole sign-off
     - +8.1 (sign-off +2.3)
     - 0
     - +7.8
     - not read
     - 0, sign-off ``drc`` passed
     - 67.4% of the core
     - 54,840
     - 6.0%
     - ``release_1_6.rst``
   * - M1
     - release 1.7's first RTL, release 1.6's settings
     - GDS
     - +3.1
     - not read
     - +5.4
     - not read
     - 0
     - not read
     - not read
     - 6.4%
     - ``release_1_7.rst``
   * - M2
     - M1 with binary write stamps, the read pointer one ahead and the
       overflow reset synchronized on its own
     - GDS, sign-off ``slack``, ``electrical``, ``crossings``, ``clocks``
     - +8.1 (sign-off ``slack`` passed)
     - 0
     - +5.2
     - not read
     - 0
     - not read
     - not read
     - 6.2%
     - ``release_1_7.rst``
   * - M3
     - M2 with the FIFO entries held over their lane group
     - GDS
     - +6.6
     - not read
     - +9.9
     - not read
     - 0
     - not read
     - not read
     - 7.1%
     - ``release_1_7.rst``
   * - M4, M5
     - M3 with the receive trees' capture branch rebuilt, and the bench
       part in the patch
     - GDS
     - +8.0
     - not read
     - +10.6
     - not read
     - 0
     - not read
     - not read
     - 6.7%
     - ``release_1_7.rst``
   * - M6
     - M5 with each receive tree's root split at the pin
     - GDS, sign-off to ``sdc`` (stopped)
     - +8.1 (sign-off ``slack`` passed)
     - 0
     - +8.0
     - 339 at global route, rerouted
     - 0
     - 70.8% of the core
     - 57,861
     - 7.0%
     - ``release_1_7.rst``
   * - M7
     - M6 with a second middle buffer on each half of the capture branch:
       release 1.7
     - GDS, whole sign-off
     - +8.1 (sign-off +6.6, FAIL on gatesim and power)
     - 0
     - +4.3 (sign-off)
     - not read
     - 0, sign-off ``drc`` passed
     - 70.6% of the core
     - 58,492
     - 7.3%
     - ``release_1_7.rst``
   * - Q1
     - release 1.8's RTL, release 1.7's settings
     - GDS
     - +7.3
     - 0
     - +5.4
     - not read
     - 0
     - not read
     - 59,496
     - 7.9%
     - ``release_1_8.rst``
   * - Q2
     - Q1's clock stage, hold repaired to 5 ps on the global routes before setup
     - GDS
     - +8.0
     - 0
     - +4.4
     - not read
     - 0
     - not read
     - 60,880
     - 7.9%
     - ``release_1_8.rst``
   * - Q3
     - Q2 with the core clock's gates and the buffers under them in LVT
     - GDS
     - 0.0
     - not read
     - +7.9
     - not read
     - 0
     - not read
     - 61,113
     - 6.8%
     - ``release_1_8.rst``
   * - Q4
     - only the buffers under the gates in LVT, hold first to 2 ps
     - GDS
     - +8.0
     - 0
     - +7.2
     - not read
     - 0
     - not read
     - 61,089
     - 6.5%
     - ``release_1_8.rst``
   * - Q5
     - Q4's clock stage, hold first to 0 ps
     - GDS
     - +8.1
     - 0
     - +5.8
     - not read
     - 0
     - not read
     - not read
     - not read
     - ``release_1_8.rst``
   * - Q6
     - Q4's clock stage, no hold repair first
     - GDS
     - -0.2
     - not read
     - +5.8
     - not read
     - 0
     - not read
     - 59,509
     - 7.2%
     - ``release_1_8.rst``
   * - Q7
     - Q6 with the routed repair aimed at 3 ps and six sessions: release 1.8
     - GDS, whole sign-off
     - +1.9 (sign-off +9.2)
     - 0
     - +5.8 (sign-off +5.0)
     - not read
     - 0
     - 64.9% of the core
     - 59,509
     - 7.2%
     - ``release_1_8.rst``
   * - S1
     - release 1.9's RTL with release 1.8's bench
     - GDS
     - +4.5 (sign-off +5.9)
     - 0
     - +5.5 (sign-off +5.9)
     - not read
     - 0
     - 64.8% of the core
     - 59,034
     - 6.8%
     - ``release_1_9.rst``
   * - S7
     - a search that jumps over a lone marker half, judged a cycle ahead
     - GDS
     - +4.0 (sign-off +4.8)
     - 0
     - +6.3 (sign-off +7.0)
     - not read
     - 0
     - not read
     - not read
     - not read
     - ``release_1_9.rst``
   * - S8
     - S7 with the search held still outside a search
     - GDS
     - +3.7
     - 0
     - +4.3
     - not read
     - 0
     - not read
     - not read
     - not read
     - ``release_1_9.rst``
   * - S9
     - S8 with the entries' compared fields held still
     - GDS
     - +3.9
     - 0
     - +6.7
     - not read
     - 0
     - not read
     - not read
     - not read
     - ``release_1_9.rst``
   * - S10
     - S1's RTL with release 1.9's bench: release 1.9
     - GDS, whole sign-off
     - +4.5 (sign-off +5.9)
     - 0
     - +5.5 (sign-off +5.9)
     - not read
     - 0
     - 64.8% of the core
     - 59,034
     - 6.8%
     - ``release_1_9.rst``
   * - U1
     - release 1.10's first RTL, the partner behind the head judged by
       stamp as well
     - placement (stopped)
     - -21.1
     - -1,009
     - +6.0
     - not read
     - not routed
     - not read
     - not read
     - not read
     - ``release_1_10.rst``
   * - U2
     - U1 without the stamp window on the entry behind the head
     - GDS
     - +3.7
     - 0
     - +6.6
     - not read
     - 0
     - 65.4% of the core
     - 60,285
     - 10.3%
     - ``release_1_10.rst``
   * - U3
     - U2's RTL with release 1.10's bench
     - GDS, two whole sign-offs
     - +3.7 (sign-off +3.65)
     - 0
     - +6.6 (sign-off +4.0)
     - not read
     - 0
     - 65.4% of the core
     - 60,285
     - 10.3%
     - ``release_1_10.rst``
   * - U4
     - U3 with the two roots of ``rx_fclk0`` moved off a shared ground
       rail on the routed layout: release 1.10
     - GDS, whole sign-off
     - +3.7 (sign-off +3.65)
     - 0
     - +6.6 (sign-off +3.17)
     - not read
     - 0
     - 65.4% of the core
     - 60,285
     - 10.3%
     - ``release_1_10.rst``

P0 to P2 ran on the RTL of the tree before ``235de68``, P3 and P4 on that of
``675f0a1`` and P5 on that of ``3d13a35``. P5 synthesized to 45,097 cells
(SLVT 7.4%). The spread between P1, P2, P4 and P5 (-4.9 to +14.1 ps) is what
unrelated changes move the placement by, so a single run decides nothing finer
than about 15 ps.

The CI targets on P5, each from the state that the one before left, on a
machine shared with other runs:

=================== ========= ===========================================================
Target              Time      Result
=================== ========= ===========================================================
``place``           48 s      synthesis to placement from a clean folder, four threads
``check-floorplan`` 10 s      every check passes
``equiv``           18 s      equivalent (exit 0, 16 s of it in the checker)
``early``           212 s     SIGNOFF PARTIAL, lock, placement, constrained, exceptions
                              and sdc passed in both modes
=================== ========= ===========================================================

The picture ``doc/images/lzc_placed.png`` is the placement of P5. It is made by
``make picture``, which draws ``5_place.png`` from the placed DEF and copies it
there, and it is committed as it was made.

R0 ran on the RTL of ``675f0a1`` by its record, R1 on that of ``3d13a35``,
R2 to R4 on that of ``b03571e`` with the reset bypass of R4, and R5, the grid
trials, R6 and R7 on the frozen RTL. R8 and R9 ran on the frozen RTL at four
threads, and their placement differs from R7's because it reads the new
clock path limit. R10 and R11 ran at four threads on the RTL with the two
receive changes after the freeze (``runs/rtl_freeze.rst``), without the clock
path limit. Their overflow and area were not read. R12 to R15 ran with eight
threads on main, and their area is the share of the core that every cell
but the fillers takes in ``make layout-checks``. R15 is the release layout
(``runs/release_1_0.rst``). R16 is not a run of the whole flow: it starts from
R15's final database and runs only the ECO stage, the routed repair check,
fill and stream-out (``runs/eco1.rst``), with eight threads. R17 rebuilt R15, R16 and T4 byte for byte, and its figures are the grade's.
R18 rebuilt R15, R16, R17 and L6 byte for byte, and its figures are release
1.3's. E1 is not a run of the whole flow either: it starts from L6's final
database and runs the receive tree stage, the routed repair check, fill and
stream-out, with eight threads (``runs/release_1_4.rst``). R19 rebuilt R15,
R16, R17, L6 and E1 byte for byte, and its figures are release 1.4's. E2
starts from E1's final database in the same way and runs the continuation
stage, the routed repair check, fill and stream-out, with eight threads
(``runs/release_1_5.rst``). R20 rebuilt R15, R16, R17, L6, E1 and E2 byte
for byte, and its figures are release 1.5's. N1 to N3 are runs of release
1.6 from synthesis of its own sources in ``build/lzc_1600_lp_rx_cont_flit``,
with eight threads. N1 and N2 ran with the RTL part of its patch over
release 1.5's bench, and N3 as well; a clean checkout of ``24c6e60``, with
the bench part too, rebuilt N3 byte for byte, since the bench does not move
the workload that prices power (``runs/release_1_6.rst``). M1 to M6 are runs
of release 1.7 from synthesis of its own sources in
``build/lzc_1600_lp_rx_cont_flit_lanes``, with eight threads. M1 to M3 ran
with the RTL part of its patch over release 1.6's bench, M4 to M6 with the
bench part too, whose workload dump kept M3's md5. A clean checkout of
``6a9a265`` rebuilt M6 byte for byte (``runs/release_1_7.rst``). L1 to L6 are runs of release 1.3, the power recovery of the grade, each from
synthesis of its own sources in ``build/lzc_1600_lp`` (``runs/release_1_3.rst``).
L2 to L4 read sign-off's power on a copy of the final DEF whose 30 spare tie
nets were renamed, since their names equalled their tie cells'. Their areas
were not read. T0 to T4 are runs of the 1.6 GHz grade with its own constraints, with eight
threads for T0 and T4 and four for the placement probes T1 to T3, which
started from T0's scan database. R2 read 168 ps of ``rx_fclk0`` insertion against the 150 ps limit, which led
to the SLVT trees of R3. The first whole sign-off run was made on R5.

Global routing left some overflow in every routed run whose log was read.
R0, R3, R5, R6 and R7 each ended it with 17 to 40 gcell edges one track
over their derated capacity, none of them short of real tracks, and
detailed routing then finished without a violation in R3 to R7. The outline
was frozen only at R6, so the core of R3 (21,426.8 um2) differs from that of
R5 to R7 (21,326.9 um2).

Figures measured again
----------------------

R7 was read on a build of commit ``1db9bed`` whose setup and hold equal the
recorded ones. Its TNS, overflow, DRC and area were read there: TNS and DRC
from ``reports/eco_summary.txt``, overflow from the global route's log
``logs/7_route.log`` (after the repair's incremental route 11 edges stayed
over), and area with ``report_design_area`` on ``8_eco.odb``.

Other runs were built again from their commits in a separate worktree and
build folder, one at a time, with ``make finish`` and the thread count of
the run. A run repeats exactly at a fixed thread count, so a re-run's
figures were taken only where its setup WNS equalled the recorded one.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Threads
     - Recorded setup, hold (ps)
     - Re-run setup, hold (ps)
     - Taken
   * - R0
     - ``8f09eb5``
     - 8, then 4
     - +7.1, +4.4
     - +12.2, +3.5 both times (5,071 router violations)
     - nothing
   * - R1, R2
     - ``cb6b791``
     - 8
     - +24.7, +6.7 (R1), +14.8, -2.3 (R2)
     - +20.8, +3.9
     - nothing
   * - R3
     - ``c7383c1``
     - 8
     - +18.1, +6.7
     - +18.1, +6.7
     - TNS, overflow and area (cells and SLVT as recorded)
   * - R5
     - ``f481ae1``
     - 8
     - +22.1, +7.4
     - +22.1, +7.4
     - TNS, overflow, area, cells, SLVT
   * - R6
     - ``c0e7f56``
     - 8
     - +11.1, +6.2
     - +11.1, +6.2
     - TNS, overflow and area (cells and SLVT as recorded)

``8f09eb5`` is the first commit from which ``make finish`` reaches the
routed stages, and its RTL, constraints and layout scripts are those of
``dd856a7``, which added them with the first routed pass. ``cb6b791`` builds
the layout of ``f3a7a4c``, which brought the corrected abstract into the
flow but cannot be built alone, because its Makefile includes a file that
came only with ``cb6b791``.

These rows could not be measured again, and a figure that reads "not read"
in the table is one that their records do not give:

- R0 did not repeat, and its commit gave the same figures at eight and at
  four threads. Its record (``route_first_pass.rst``) gives the RTL and
  placement flow of ``675f0a1`` and 49,838 placed cells, the count of P4.
  That RTL differs from the one of ``dd856a7`` by the receive decoding change
  of ``faa01bc``, and no commit holds the routed stages on it, so R0 is left
  as recorded.
- R1 routed with copies of both register file abstracts written by hand for
  the trial. No commit holds them, and ``flow/macro_lef.tcl`` corrects the
  128x64 abstract only.
- R2 held the port buffers, which were committed only in ``c7383c1``
  together with the SLVT clock trees of R3, so no commit holds R2's flow.
  The nearest commit, ``cb6b791``, repeats neither R1 nor R2.
- R4 had the reset bypass without the receive framing flags, and
  ``e935b04`` commits both together, as R5.
- G1 to G4 were grid settings tried in a build folder and never committed.
  ``bed108d`` holds only the adopted grid.
