# Budget of the far continuation gates

# The inputs are register outputs of the candidate stage, launched from its gated clock about
# 25 ps after the continuation registers' own, behind a weak flop's clock-to-output.
create_clock -name core_clk -period 625
set registers [get_ports {found_* continue_valid_n continue_dist_n[*] verify_* rst_n}]
set_input_delay 170 -clock core_clk $registers
set_driving_cell -lib_cell SDFHx1_ASAP7_75t_R -pin QN $registers

# The release 1.4 next state arrives within about 20 ps of the continuation registers' setup.
set_input_delay 470 -clock core_clk [get_ports {continue_dist_next_old[*] continue_valid_next_old}]

# continuation registers' inputs
set_output_delay 220 -clock core_clk [all_outputs]
set_load 2 [all_outputs]
set_max_fanout 4 [current_design]
set_max_transition 30 [current_design]
