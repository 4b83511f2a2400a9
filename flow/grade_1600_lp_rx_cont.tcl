# Settings of release 1.5, read after flow/grade_1600_lp_rx.tcl

# Far continuation gates on release 1.4's routed layout. The continuation registers and every
# end that the edit slows keep this much setup slack at the slow corner, or their own if less.
set far_setup_target_ps 10.0

# The stage timing also gives the slack at the continuation registers.
set eco_timing_registers {u_tx_candidate.continue_dist* u_tx_candidate.continue_valid*}
