# Candidate stage alone: the core clock, with 100 ps taken at each port
create_clock -name core_clk -period 625 [get_ports clk]
set_input_delay 100 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 100 -clock core_clk [all_outputs]
