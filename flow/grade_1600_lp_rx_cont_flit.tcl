# Settings of release 1.6, read after flow/grade_1600_lp.tcl

# Spare cells in the mix of every change made so far: release 1.1's XOR2 and XNOR2, release
# 1.5's inverters, NAND2, NOR2, AOI22, OAI22 and AO22, and the wide AND-OR cells and three-input
# gates that shrink a choice over many inputs. Release 1.5's gates map to 92 inverters, 38
# OA222, 36 NAND2, 24 NAND3, 18 NOR2, 13 OAI22 and a few of each other cell of this mix.
set spare_mix {
    INVx1_ASAP7_75t_R 5
    BUFx2_ASAP7_75t_R 1
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 1
    NAND3x1_ASAP7_75t_R 1
    NOR3x1_ASAP7_75t_R 1
    AOI22x1_ASAP7_75t_R 1
    OAI22x1_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R 1
    AO222x2_ASAP7_75t_R 1
    OA222x2_ASAP7_75t_R 2
    XOR2x1_ASAP7_75t_R 1
    XNOR2x1_ASAP7_75t_R 1
}

# Beside the 30 clusters spread over the die, 24 sit on the candidate stage's registers,
# between the transmit macro rows, where release 1.5's change had 31 spares within 40 um.
set spare_target_clusters 24
set spare_target_registers {u_tx_candidate.*}

# Hold the receive FIFOs' write sides over their pins and hang the entry gates on the buffer
# at the pin, so that both receive trees meet 150 ps by their plan.
set rx_write_band_rows 12
set rx_tree_plan 1

# Aim the repair on global routes at 10 ps of setup slack. At the tool's own aim it ended at
# 1.6 ps and the routes at 1.4 ps, which left the threshold recovery no room above its 8 ps.
set route_setup_margin 10

# Price the workload's power at 3% of area for 1% of power. At release 1.3's 2% the layout drew
# 37.3 mW without the register files and 0.730 mW of leakage, over both goals, because the
# candidate stage's new logic added 1.1 mW.
set repair_area_per_power 3
