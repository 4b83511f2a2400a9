# lzc functional mode, 1.6 GHz grade: constraints/lzc_func.sdc with the core and receive
# periods, the crossing bound and the receive input budget of the grade

set core_period 625.0
set ring_period 4000.0
set crossing_bound 625.0
set clock_slew_limit 80.0

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# forwarded lane group clocks
create_generated_clock -name tx_fclk0 -source [get_ports core_clk] -master_clock core_clk \
    -divide_by 1 -invert [get_ports tx_fclk0]
create_generated_clock -name tx_fclk1 -source [get_ports core_clk] -master_clock core_clk \
    -divide_by 1 -invert [get_ports tx_fclk1]

# receive lane group clocks
create_clock -name rx_fclk0 -period $core_period [get_ports rx_fclk0]
create_clock -name rx_fclk1 -period $core_period [get_ports rx_fclk1]

# register ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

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

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Test mode is off in functional mode, so the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk rx_fclk0 rx_fclk1 ring_clk}]

# loads
set_load 5 [all_outputs]
set_load 10 [get_ports {phy_tx0_* phy_tx1_* tx_fclk0 tx_fclk1}]

source /opt/signoff/sdc.tcl

# protocol layer, north
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 270 [get_ports {pl_tx_valid pl_tx_data[*] pl_tx_first pl_tx_last pl_rx_ready}]
set_input_delay {*}$outside -min 0 [get_ports {pl_tx_valid pl_tx_data[*] pl_tx_first pl_tx_last pl_rx_ready}]
set_output_delay {*}$outside -max 270 [get_ports {pl_tx_ready pl_rx_valid pl_rx_data[*] pl_rx_first pl_rx_last}]
set_output_delay {*}$outside -min 0 [get_ports {pl_tx_ready pl_rx_valid pl_rx_data[*] pl_rx_first pl_rx_last}]

# link layer, north
set_input_delay {*}$outside -max 340 [get_ports {ll_tx_ack ll_tx_retry}]
set_input_delay {*}$outside -min 0 [get_ports {ll_tx_ack ll_tx_retry}]

# test ports on the core clock, chains 0 to 16
set core_test_delay [expr {0.25 * $core_period}]
set core_test_inputs {scan_en test_mode}
set core_test_outputs {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend core_test_inputs "scan_in\[$chain\]"
    lappend core_test_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max $core_test_delay [get_ports $core_test_inputs]
set_input_delay {*}$outside -min 0 [get_ports $core_test_inputs]
set_output_delay {*}$outside -max $core_test_delay [get_ports $core_test_outputs]
set_output_delay {*}$outside -min 0 [get_ports $core_test_outputs]

# transmit lane groups, against the forwarded clock at the pins
set_output_delay -clock tx_fclk0 -max 230 [get_ports {phy_tx0_data[*] phy_tx0_valid phy_tx0_start}]
set_output_delay -clock tx_fclk0 -min -230 [get_ports {phy_tx0_data[*] phy_tx0_valid phy_tx0_start}]
set_output_delay -clock tx_fclk1 -max 230 [get_ports {phy_tx1_data[*] phy_tx1_valid phy_tx1_start}]
set_output_delay -clock tx_fclk1 -min -230 [get_ports {phy_tx1_data[*] phy_tx1_valid phy_tx1_start}]

# receive lane group 0, against its clock at the pin
set_input_delay -clock rx_fclk0 -max 425 [get_ports {phy_rx0_data[*] phy_rx0_valid phy_rx0_start}]
set_input_delay -clock rx_fclk0 -min 200 [get_ports {phy_rx0_data[*] phy_rx0_valid phy_rx0_start}]
set outside [at_mean_arrival rx_fclk0]
set rx_test_delay [expr {0.25 * $core_period}]
set_input_delay {*}$outside -max $rx_test_delay [get_ports {scan_in[17]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$outside -max $rx_test_delay [get_ports {scan_out[17]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[17]}]

# receive lane group 1, against its clock at the pin
set_input_delay -clock rx_fclk1 -max 425 [get_ports {phy_rx1_data[*] phy_rx1_valid phy_rx1_start}]
set_input_delay -clock rx_fclk1 -min 200 [get_ports {phy_rx1_data[*] phy_rx1_valid phy_rx1_start}]
set outside [at_mean_arrival rx_fclk1]
set_input_delay {*}$outside -max $rx_test_delay [get_ports {scan_in[18]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$outside -max $rx_test_delay [get_ports {scan_out[18]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[18]}]

# register ring, west
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 1800 [get_ports {ring_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$outside -max 1800 [get_ports {ring_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out[*]}]
set ring_test_delay [expr {0.25 * $ring_period}]
set_input_delay {*}$outside -max $ring_test_delay [get_ports {scan_in[19]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$outside -max $ring_test_delay [get_ports {scan_out[19]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[19]}]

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

# The reset ports are asynchronous and end on their domain's reset synchronizer, so they are
# bounded like a crossing and have no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n rx0_rst_n rx1_rst_n ring_rst_n}]
# No hold check on the asynchronous reset ports.
set_false_path -hold -from [get_ports {core_rst_n rx0_rst_n rx1_rst_n ring_rst_n}]
