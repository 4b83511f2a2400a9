# lzc placement

source flow/load.tcl
read_stage 4_scan
read_constraints
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer the ports, so that every port that switches has a cell of its own at the edge.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Place, clock gates and flops together, with timing driving the net weights.
global_placement -timing_driven -density $place_density

# Repair slew, capacitance and fanout, the scan enable tree among them, on the placed wires.
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner with wires estimated from the placement.
estimate_parasitics -placement
set reports $build_dir/reports
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 30 -format end > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $reports/place_paths.txt
report_failing_paths -max_count 50 > $reports/place_failing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_cell_usage > $reports/place_cells.txt

save_stage 5_place
