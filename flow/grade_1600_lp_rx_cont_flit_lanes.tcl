# Settings of release 1.7, read after flow/grade_1600_lp_rx_cont_flit.tcl

# Hold each receive FIFO's 1,152 entry registers in 108 rows above its write band, about 26 by
# 29 um. Spread over the receive third, the 72 registers under each of the 16 entry gates took
# three levels of buffers under some gates and the receive trees to 154 and 174 ps.
set rx_entry_rows 120

# Rebuild each receive tree's branch outside the entry gates as two levels of buffers, at most
# 16 registers on a leaf, and split its root at the pin in two. The tree builder's branch
# reached the capture registers at 158 and 171 ps through four levels of BUFx4, and one root
# took group 0's latest entry register to 151.2 ps.
set rx_capture_tree 16
