# Settings of release 1.3, the power recovery of the 1.6 GHz grade, read after flow/grade_1600.tcl

# Spare cells for metal-only fixes, in RVT for their leakage: inverters, a buffer, NAND, NOR,
# AOI and OAI, XOR and XNOR, and AO22, which with an inverter stands in for the 2:1 mux that the
# kit lacks.
set spare_clusters 30
set spare_mix {
    INVx1_ASAP7_75t_R 2
    BUFx2_ASAP7_75t_R 1
    NAND2x1_ASAP7_75t_R 1
    NOR2x1_ASAP7_75t_R 1
    AOI22x1_ASAP7_75t_R 1
    OAI22x1_ASAP7_75t_R 1
    XOR2x1_ASAP7_75t_R 1
    XNOR2x1_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R 1
}
set spare_flop DFFHQNx1_ASAP7_75t_R

# Build the ring clock tree in LVT. The core tree in LVT cost 12 ps of setup into the lane
# registers after routing, which the routed repair could not win back.
set tree_flavours {ring_clk L}

# Repair hold with the kit's delay cells, which give a hold buffer's delay several times over.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Price the workload's power in every repair, 2% of area for 1% of power, and let repair give
# the slack beyond its target to area and power. This left 1.7 mW less at routing than
# the same layout without it, for 3.5 ps of setup.
set repair_area_per_power 2
set repair_spend_slack 1

# Raise thresholds on the routed design down to 8 ps of setup slack in the flow's timing,
# which sign-off read 2 ps lower.
set vt_recovery_margin 8.0

# Write the timing views with the inputs of each gate timed one by one, as sign-off times
# them. Release 1.2's views were 5.6 ps tighter than flat timing at ring_in[0] without it.
set view_inputs_apart 1
