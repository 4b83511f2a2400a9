# Placement of the first full lzc

These notes cover the first runs of the real RTL through synthesis, floorplan,
power grid, scan and placement, in a build folder outside the repository
(`make BUILD=/var/cache/lzc-work/flow/real place check-floorplan`). The RTL was
that of the tree at 10:20, the flow that of the tree at the same time, including
the lane-group bands and the forwarded-clock latency that were added to
`flow/floorplan.tcl` and `flow/place.tcl` beside this work.

## Figures

| item | value |
|---|---|
| synthesized cells | 45,257 (11,873 flops), against the plan's 82,000 |
| synthesized area | 12,291 um2, of which 5,431 um2 are the 20 register files |
| SLVT share | 8.4% after synthesis, 9.8% after placement (limit 28%) |
| outline | die 184.68 x 123.12 um (1.500), core 180.36 x 118.80 um (440 rows) |
| utilization | 62% by the derivation (scan twins counted), 57.9% of the synthesized netlist, 64.1% placed |
| placed cells | 49,838 without taps and register files, 8,177 um2 |
| scan chains | 17 on core_clk of 615 or 616 flops, rx_fclk0 611, rx_fclk1 611, ring_clk 171; 12 reset synchronizer flops kept off |
| placed setup WNS / TNS, as the flow reports it | +6.6 ps / 0 |
| placed setup WNS by the SDC alone | -42.1 ps, all on phy_tx* outputs |
| placed hold WNS | +15.9 ps (ideal clocks) |
| global route check | routable |

The outline derivation printed by the floorplan stage:

    standard cells      6971.1 um2
    scan growth          865.5 um2 (11873 flops to scan twins)
    macros              5430.7 um2
    core needed        21398.9 um2 at 62% utilization
    core             180.360 x 118.800 um (440 rows of 3340 sites), 21426.8 um2
    die              184.680 x 123.120 um, ratio 1.500

The netlist is about half the planned size, so the core is 180 x 119 um rather
than the plan's 210 x 140 um. The macro rows were moved to 0.87 (table top) and
0.22 (history bottom) of the core height, because the south band holds verify,
packer, lanes and checkpoint (about 2,300 um2 of cells) against about 1,100 um2
for ingress, hash and probe in the north band.

## Timing before and after

| run | setup WNS | setup TNS | failing ends |
|---|---|---|---|
| first run (RTL of 08:29), global placement and repair_design only | -80.2 ps | -4,470 ps | not counted |
| final flow, after the forwarded-clock credit, before repair_timing | -32.4 ps | -781 ps | 76 |
| final flow, after repair_timing -setup | +6.6 ps | 0 | 0 |

The worst paths of the first run, by start and end unit:

| slack | from | to | cause |
|---|---|---|---|
| -80 ps | `u_tx_lanes.remaining` | `u_tx_lanes.phy_tx0/1_data` | one select register drives about 130 lane mux bits, 350 ps of buffer tree over 113 um |
| -67 ps | `u_tx_packer.a_follows` | `u_tx_packer.carry_dist` | the token-start carry loop: 12 gates plus 60 um of wire |
| -57 ps | `u_core_regs.counter` | `u_core_regs.counter` | a 16-bit event counter built as a chain of 13 gates (since replaced by `status_counters`, now +145 ps) |
| -53 ps | `u_tx_lanes.phy_tx0_data` | `phy_tx0_data` | the launch flop also drives its scan successor, 88 ps of slew at QN |
| -23 ps | `u_tx_hash.hash_bank` | `u_tx_probe.probe_forward` | insert forwarding compare, 15 gates |
| -10 ps | rx history `rdata_out` | `u_rx_copy.cp_data` | read data across 37 um into the rotate |

After repair the tightest internal paths are `u_tx_hash.hash_bank` to
`u_tx_probe.probe_forward` (+6.6 ps), `u_rx_parser.g_slot[*].data` to
`head`, `slot_full` and `turn` (+15 ps), `ll_tx_ack` to
`u_tx_checkpoint.rewind_flit` (+16 ps) and `u_tx_checkpoint.head` to
`rewind_flit` (+17 ps). What limits timing in the RTL is therefore the lane
select fanout in `tx_lanes` (a copy of `remaining` per lane group would halve
the tree), the packer's carry loop, the probe's forwarding compare and the
parser's slot decode; none misses after sizing, but all have under 3% of the
period at placement, before clock skew.

## The forwarded-clock paths

With ideal clocks the phy_tx outputs have 89 ps from the launch edge (339 ps to
the forwarded edge, less 230 ps and 20 ps of uncertainty), while the forwarded
clock's own inverter and output buffer (56.5 ps) are not counted until the tree
is built. A session that reads only `constraints/lzc_func.sdc` on
`5_place.odb` therefore reports -42.1 ps on every phy_tx output, and the flow's
+6.6 ps counts that latency in. The skew between data and forwarded clock at the
pins, which the target bounds at 40 ps, can only be measured after the tree.

## Checks

`make check-floorplan` passes on the placed DEF. It was seen to fail on two
edited copies of the same DEF: one with `u_cand_table.g_bank[1]` turned from MY
(`FN`) to R0 (`N`), which failed 3 checks (both banks lose their back-to-back
partner, and bank 1's pins face 0.0 um), and one with `tx_fclk0` moved from
x = 92.364 to 175.012 um on the south edge, which failed the contiguity of lane
group 0. Both exited with 1.

`signoff run signoff/lzc.toml --early build/.../5_place.def --out <own folder>`
gave SIGNOFF PARTIAL with lock, placement (taps), constrained, exceptions and sdc
passing in both modes (52,322 timed endpoints, 23 exceptions, longest
set_max_delay 0.6779 ns). It notes that the four reset ports are timed by
set_max_delay alone, with no port budget.

## Not run or not checked

- Timing in the shift mode was checked only in a separate session on a stand-in
  placement, not in the flow, and hold was not repaired in either mode.
- The power grid's via spacing (V6, V7, V8 cut pitches) has not been through the
  DRC deck, and static IR drop was not run. The bump points are written to
  `reports/bumps.txt` for the drop analysis.
- Congestion was judged only by the global route check of the placement stage.
- The chains are stitched but no shift simulation has run through them.
