# Settings of release 1.4, read after flow/grade_1600_lp.tcl

# Receive tree repair on release 1.3's routed layout. Group 1's FIFO entry gates hang on the
# root buffer's net. The buffers below pad the capture, pointer and two gated branches to the
# gates' old depth, so their loads move up to the net that drives them.
set rx_tree_groups {1}
set rx_tree_bypass {
    clkbuf_4_0_0_rx_fclk1 clkbuf_5_0__f_rx_fclk1 clkbuf_5_1__f_rx_fclk1 clkbuf_5_2__f_rx_fclk1
    clkbuf_4_1_0_rx_fclk1 clkbuf_5_3__f_rx_fclk1
    clkbuf_2_0__f__13275_ clkbuf_2_1__f__13275_
    clkbuf_2_0__f__13276_ clkbuf_2_1__f__13276_ clkbuf_2_2__f__13276_
}
set rx_tree_aim_ps 140

# Repair on the edited layout only what misses, unpriced, and raise no thresholds: release
# 1.3's recovery stays as it was.
set repair_area_per_power 0
set repair_spend_slack 0
set vt_recovery_margin ""
