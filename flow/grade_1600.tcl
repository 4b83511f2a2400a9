# Settings of the 1.6 GHz grade, read after flow/settings.tcl

# The grade keeps release 1.0's outline, which its faster netlist fills further.
set outline_fill_limit 0.70

# The held port buffers take SLVT, since the north ports' paths start with them.
set port_buffer BUFx2_ASAP7_75t_SL

# repair
set repair_area_per_period 20
set repair_effort high
