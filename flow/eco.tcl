# lzc routed repair

source flow/load.tcl

# A build may run the stage as sessions of one corner each (ROUTED_CORNER), each reading the
# database that the session before it saved. With both corners in one session, the fast scene
# takes some slow delays and the repair chases hold misses that sign-off does not see.
set corners {slow fast}
set input_stage 7_route
set output_stage 8_eco
set tag eco
if {[info exists ::env(ROUTED_CORNER)]} {
    set corners [list $::env(ROUTED_CORNER)]
    set input_stage $::env(ROUTED_INPUT)
    set output_stage $::env(ROUTED_OUTPUT)
    set tag eco_$::env(ROUTED_SESSION)
}

# Read the libraries of the corners, then the design.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
foreach corner $corners {
    foreach lib [set ${corner}_libs] {
        read_liberty $lib
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $build_dir/$input_stage.odb
layout_settings

# Time both modes at each corner, with port budgets against the built trees.
set scenes {}
foreach mode {func shift} {
    set_mode $mode
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [concat [set ${corner}_libs] $macro_libs]
        lappend scenes ${mode}_$corner
    }
}
set ::clock_tree_built 1
read_sdc -mode func $synth_sdc
read_sdc -mode shift $shift_sdc
set_mode func
price_power
source $rc_file
set_dont_use $layout_dont_use
set_wire_rc -clock -layer $wire_rc_clock_layer
set_routing_layers -signal $signal_layers -clock M5-M7
set reports $build_dir/reports
set rules $platform_dir/rcx_patterns.rules

# Time the routes as extracted.
extract_parasitics -for_timing -ext_model_file $rules
foreach scene $scenes {
    puts [format "eco: %s as routed, setup %.1f ps, hold %.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Repair only what still fails on the extracted wires, since any repair also sizes cells that
# met and so sends much of the design back through the router. A session of one corner
# repairs setup at the slow corner and hold at the fast one. Setup counts as failing below the
# build's margin.
set failing 0
foreach scene $scenes {
    if {[worst_slack -max -scene $scene] < $eco_setup_margin || [worst_slack -min -scene $scene] < 0} { set failing 1 }
}
if {$failing} {
    global_route -start_incremental
    repair_design -slew_margin 10 {*}$repair_options
    if {"slow" in $corners && $eco_setup_margin > 0} {
        repair_timing -setup -setup_margin $eco_setup_margin
    } elseif {"slow" in $corners} {
        repair_timing -setup
    }
    if {"fast" in $corners} {
        repair_hold -hold_margin 2
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/${tag}_drc.rpt -top_routing_layer $signal_layer_top {*}$route_options -verbose 1
    extract_parasitics -for_timing -ext_model_file $rules
} else {
    puts "eco: setup and hold are met in every scene, so nothing is repaired"
    check_routes $reports/${tag}_drc.rpt
}

# Raise thresholds where slack allows, if the build asks for it, in the session that first
# has the slow corner.
set recovery_session [expr {![info exists ::env(ROUTED_SESSION)] || $::env(ROUTED_SESSION) == 1}]
if {$vt_recovery_margin ne "" && $recovery_session && "slow" in $corners} {
    source flow/vt_recovery.tcl
}

# Report
foreach scene $scenes {
    puts [format "eco: %s after the ECO, setup %.1f ps, hold %.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_checks -path_delay max -group_path_count 20 -format end > $reports/${tag}_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/${tag}_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${tag}_electrical.txt

# Return the early and late arrivals of a pin or port in one scene from one clock edge, a pair
# for each of its own edges that arrives, rising first.
proc arrival_windows {object scene head} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $object }
    set windows {}
    foreach line [split $text \n] {
        if {[string first $head $line] != 0} continue
        foreach {match early late} [regexp -all -inline {[rf] (-?[\d.]+):(-?[\d.]+)} $line] {
            lappend windows [list $early $late]
        }
    }
    return $windows
}

# Write the insertion and skew of a tree in one scene, midway between early and late, with its
# register files apart. Clock gates sit above their registers and are left out.
proc report_tree {summary clock scene} {
    set registers {}
    set macros {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master]} continue
        set window [lindex [arrival_windows $pin $scene "($clock ^)"] 0]
        if {![llength $window]} continue
        set time [expr {([lindex $window 0] + [lindex $window 1]) / 2}]
        if {[string match fakeregfile* $master]} { lappend macros $time } else { lappend registers $time }
    }
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set line [format "%s %s: %d registers %.1f to %.1f ps, skew %.1f ps" $clock $scene [llength $registers] $low $high [expr {$high - $low}]]
    if {[llength $macros]} {
        append line [format ", register file clock pins %.1f to %.1f ps" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
    puts $line
    puts $summary [format "%s_%s_insertion_ps %.1f" $scene $clock $high]
    puts $summary [format "%s_%s_skew_ps %.1f" $scene $clock [expr {$high - $low}]]
}

# Write the spread of each lane group's data against its forwarded clock at the pins in one
# scene, midway between early and late.
proc report_lanes {summary scene} {
    set half_period [expr {0.5 * [get_property [get_clocks core_clk] period]}]
    foreach group {0 1} {
        lassign [lindex [arrival_windows [get_ports tx_fclk$group] $scene "(tx_fclk$group ^)"] 0] early late
        set clock_at [expr {($early + $late) / 2 - $half_period}]
        set low 1e9
        set high -1e9
        foreach port [get_ports "phy_tx${group}_data* phy_tx${group}_valid phy_tx${group}_start"] {
            foreach window [arrival_windows $port $scene "(core_clk ^)"] {
                set skew [expr {([lindex $window 0] + [lindex $window 1]) / 2 - $clock_at}]
                set low [expr {min($low, $skew)}]
                set high [expr {max($high, $skew)}]
            }
        }
        puts [format "lane group %d %s: data against tx_fclk%d at the pins %+.1f to %+.1f ps" $group $scene $group $low $high]
        puts $summary [format "%s_tx%d_skew_ps %.1f" $scene $group [expr {max(abs($low), abs($high))}]]
    }
}

# Write the figures of the stage.
set summary [open $reports/${tag}_summary.txt w]
foreach scene $scenes {
    puts $summary [format "%s_setup_wns_ps %.1f" $scene [worst_slack -max -scene $scene]]
    puts $summary [format "%s_hold_wns_ps %.1f" $scene [worst_slack -min -scene $scene]]
}
foreach corner $corners {
    foreach clock {core_clk rx_fclk0 rx_fclk1 ring_clk} {
        report_tree $summary $clock func_$corner
    }
    report_lanes $summary func_$corner
}
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
set drc [open $reports/${tag}_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $drc]]
close $drc
puts $summary "router_violations $markers"
puts "eco: $markers router violations"
close $summary

save_stage $output_stage
