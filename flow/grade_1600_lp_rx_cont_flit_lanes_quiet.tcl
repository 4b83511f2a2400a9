# Settings of release 1.8, read after flow/grade_1600_lp_rx_cont_flit_lanes.tcl

# Build the buffers under the core clock's gates in LVT. In release 1.8's first run they held
# 671 SLVT cells and 0.18 mW of the 0.78 mW of leakage, against a goal of 0.70 mW, and 0.3 mW
# more clock power than release 1.7's tree. Moving the gates as well put the gated registers
# 22 ps later than the others and left setup at 0.0 ps.
set gated_tree_flavour L

# Repair setup on the routed design to 3 ps. The threshold recovery of the first slow session
# leaves setup at 8 ps as it times it, but the next session reads the same routes at -10.3 ps
# (the entry gates of the receive egress, from pl_rx_ready), and a repair to 0 ps stopped at
# -0.2 ps.
set eco_setup_margin 3
