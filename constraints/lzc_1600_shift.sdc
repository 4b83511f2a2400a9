# lzc scan shift mode, 1.6 GHz grade: constraints/lzc_shift.sdc with the crossing bound of the grade

set shift_period 4000.0
set port_delay 1000.0
set crossing_bound 625.0
set clock_slew_limit 80.0

# core clock
create_clock -name core_clk -period $shift_period [get_ports core_clk]

# forwarded lane group clocks
create_generated_clock -name tx_fclk0 -source [get_ports core_clk] -master_clock core_clk \
    -divide_by 1 -invert [get_ports tx_fclk0]
create_generated_clock -name tx_fclk1 -source [get_ports core_clk] -master_clock core_clk \
    -divide_by 1 -invert [get_ports tx_fclk1]

# receive lane group clocks
create_clock -name rx_fclk0 -period $shift_period [get_ports rx_fclk0]
create_clock -name rx_fclk1 -period $shift_period [get_ports rx_fclk1]

# register ring clock
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

# clock slew
# Every clock pin is held to the 60 ps typical bar scaled to SS by the clock buffers' own
# transition tables, so that the bar holds at every corner.
set_max_transition -clock_path $clock_slew_limit [get_clocks core_clk]
set_max_transition -clock_path $clock_slew_limit [get_clocks {tx_fclk0 tx_fclk1}]
set_max_transition -clock_path $clock_slew_limit [get_clocks {rx_fclk0 rx_fclk1}]
set_max_transition -clock_path $clock_slew_limit [get_clocks ring_clk]

# margins
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Scan shift is on throughout this mode.
set_case_analysis 1 [get_ports scan_en]

# Test mode is held high for the whole scan test, so the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# The resets are held released while the chains shift, or every chain would clear.
set_case_analysis 1 [get_ports {core_rst_n rx0_rst_n rx1_rst_n ring_rst_n}]

# drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk rx_fclk0 rx_fclk1 ring_clk}]

# loads
set_load 5 [all_outputs]
set_load 10 [get_ports {phy_tx0_* phy_tx1_* tx_fclk0 tx_fclk1}]

source /opt/signoff/sdc.tcl

# core clock ports, north, west and the transmit lanes
set outside [at_mean_arrival core_clk]
set core_inputs {pl_tx_valid pl_tx_data[*] pl_tx_first pl_tx_last pl_rx_ready ll_tx_ack ll_tx_retry scan_en test_mode core_rst_n}
set core_outputs {pl_tx_ready pl_rx_valid pl_rx_data[*] pl_rx_first pl_rx_last phy_tx0_* phy_tx1_*}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max $port_delay [get_ports $core_inputs]
set_input_delay {*}$outside -min 0 [get_ports $core_inputs]
set_output_delay {*}$outside -max $port_delay [get_ports $core_outputs]
set_output_delay {*}$outside -min 0 [get_ports $core_outputs]

# receive lane group 0
set outside [at_mean_arrival rx_fclk0]
set_input_delay {*}$outside -max $port_delay [get_ports {phy_rx0_data[*] phy_rx0_valid phy_rx0_start rx0_rst_n scan_in[17]}]
set_input_delay {*}$outside -min 0 [get_ports {phy_rx0_data[*] phy_rx0_valid phy_rx0_start rx0_rst_n scan_in[17]}]
set_output_delay {*}$outside -max $port_delay [get_ports {scan_out[17]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[17]}]

# receive lane group 1
set outside [at_mean_arrival rx_fclk1]
set_input_delay {*}$outside -max $port_delay [get_ports {phy_rx1_data[*] phy_rx1_valid phy_rx1_start rx1_rst_n scan_in[18]}]
set_input_delay {*}$outside -min 0 [get_ports {phy_rx1_data[*] phy_rx1_valid phy_rx1_start rx1_rst_n scan_in[18]}]
set_output_delay {*}$outside -max $port_delay [get_ports {scan_out[18]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[18]}]

# register ring, west
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max $port_delay [get_ports {ring_in[*] ring_rst_n scan_in[19]}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in[*] ring_rst_n scan_in[19]}]
set_output_delay {*}$outside -max $port_delay [get_ports {ring_out[*] scan_out[19]}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out[*] scan_out[19]}]

# The receive clocks are asynchronous to the core clock, and every path between them ends on
# a two-flop synchronizer or a Gray-coded FIFO pointer. The bound keeps the settling time of
# the first stage near one period; hold has no meaning across the crossing.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {rx_fclk0 rx_fclk1}] -to [get_clocks core_clk]
# Core clock into the receive clocks, bounded as above.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {rx_fclk0 rx_fclk1}]
# Hold is not checked between the asynchronous receive and core clocks.
set_false_path -hold -from [get_clocks {rx_fclk0 rx_fclk1}] -to [get_clocks core_clk]
# Hold is not checked between the asynchronous core and receive clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {rx_fclk0 rx_fclk1}]

# The ring clock is asynchronous to the core clock, and the ring's requests and acknowledges
# cross through two-flop synchronizers. The bound keeps the first stage's settling time.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core clock into the ring clock, bounded as above.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold is not checked between the asynchronous ring and core clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold is not checked between the asynchronous core and ring clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
