# lzc routing

source flow/load.tcl

# Read the libraries of the slow and fast corners, then the design.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
foreach lib [concat $slow_libs $fast_libs $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/6_cts.odb
layout_settings

# Time both modes at both corners, with port budgets against the built trees.
set scenes {}
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty [concat $slow_libs $macro_libs]
    define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libs $macro_libs]
    lappend scenes ${mode}_slow ${mode}_fast
}
set ::clock_tree_built 1
read_sdc -mode func $synth_sdc
read_sdc -mode shift $shift_sdc
set_mode func
price_power
source $rc_file
set_dont_use $layout_dont_use
set_wire_rc -clock -layer $wire_rc_clock_layer
set reports $build_dir/reports

# Route signals on M2 to M7 and clock trunks on M5 to M7, leaving a quarter of each layer for
# the detailed router's pin access and vias.
set_routing_layers -signal $signal_layers -clock M5-M7
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# Repair setup and hold on the global routes, then update the routes of what changed.
estimate_parasitics -global_routing
foreach scene $scenes {
    puts [format "route: %s at global route, setup %.1f ps, hold %.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
global_route -start_incremental

# Repair the test control trees with their case analysis lifted for a moment. scan_en and
# test_mode are held constant in both modes, so repair passes over their nets, although both
# switch in test and sign-off judges their slew.
set_mode func
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 {*}$repair_options
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair slew to 10% inside the library's limit, and then setup, to the margin that the build
# names, and hold.
repair_design -slew_margin 10 {*}$repair_options
if {$route_setup_margin > 0} {
    repair_timing -setup -setup_margin $route_setup_margin
} else {
    repair_timing -setup
}
repair_hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
estimate_parasitics -global_routing
foreach scene $scenes {
    puts [format "route: %s after repair, setup %.1f ps, hold %.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Route in detail, signals up to M7.
detailed_route -output_drc $reports/route_drc.rpt -top_routing_layer $signal_layer_top {*}$route_options -verbose 1

# Time the routed design on extracted wires.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
foreach scene $scenes {
    puts [format "route: %s routed, setup %.1f ps, hold %.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_checks -path_delay max -group_path_count 20 -format end > $reports/route_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/route_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/route_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/route_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt

save_stage 7_route
