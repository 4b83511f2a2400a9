# Settings of release 1.3, the power recovery of the 1.6 GHz grade, read after flow/grade_1600.tcl
