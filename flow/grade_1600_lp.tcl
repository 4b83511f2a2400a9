# Settings of release 1.3, the power recovery of the 1.6 GHz grade, read after flow/grade_1600.tcl

# Raise thresholds on the routed design down to 5 ps of setup slack.
set vt_recovery_margin 5.0
