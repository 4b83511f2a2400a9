# lzc receive tree repair on a routed layout

source flow/load.tcl
set start_db $::env(ECO_START_DB)
set reports $build_dir/reports

# Read the libraries of the slow and fast corners, then the layout to repair.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
foreach lib [concat $slow_libs $fast_libs $macro_libs] {
    read_liberty $lib
}
read_db $start_db
set block [ord::get_db_block]

# Time both modes at both corners, as the routing stage does.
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
source $rc_file
set_dont_use $layout_dont_use
set_wire_rc -clock -layer $wire_rc_clock_layer
set_routing_layers -signal $signal_layers -clock M5-M7
set_global_routing_layer_adjustment $signal_layers 0.25
set rules $platform_dir/rcx_patterns.rules

# Return the late arrival of a pin from a clock's rising edge in one scene.
proc late_arrival {pin scene clock} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    foreach line [split $text \n] {
        if {[string first "($clock ^) " $line] != 0} continue
        if {[regexp {r (-?[\d.]+):(-?[\d.]+)} $line -> early late]} {
            return $late
        }
    }
    error "rx_tree: no arrival of $clock at [get_full_name $pin] in $scene"
}

# Return the earliest and latest late arrival at the registers of a receive tree, its clock
# gates left out.
proc register_spread {clock scene} {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend times [late_arrival $pin $scene $clock]
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Print the slack of every scene and the spread of each receive tree, and return them.
proc report_state {tag} {
    set figures {}
    foreach scene $::scenes {
        set setup [worst_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        puts [format "rx_tree: %s %s, setup %.1f ps, hold %.1f ps" $tag $scene $setup $hold]
        dict set figures ${scene}_setup_ps [format %.1f $setup]
        dict set figures ${scene}_hold_ps [format %.1f $hold]
    }
    foreach clock {rx_fclk0 rx_fclk1} {
        foreach scene {func_slow func_fast} {
            lassign [register_spread $clock $scene] low high
            puts [format "rx_tree: %s %s %s, registers %.1f to %.1f ps" $tag $clock $scene $low $high]
            dict set figures ${clock}_${scene}_latest_ps [format %.1f $high]
        }
    }
    return $figures
}

extract_parasitics -for_timing -ext_model_file $rules
set before [report_state before]

# Return the net that a cell drives.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Open the edit, with the fill taken out.
remove_fillers
global_route -start_incremental
set touched {}
set removed {}
set moved 0

# Hang each FIFO entry gate of the groups that the settings name on the net of the buffer at
# the pin, as the tree builder did in the other group.
foreach group $rx_tree_groups {
    set port_net [[$block findBTerm rx_fclk$group] getNet]
    set root_buffers [lmap iterm [$port_net getITerms] { $iterm getInst }]
    if {[llength $root_buffers] != 1} {
        error "rx_tree: rx_fclk$group drives [llength $root_buffers] cells, not one root buffer"
    }
    set root_net [output_net [lindex $root_buffers 0]]
    foreach gate [$block getInsts] {
        if {![string match "u_rx_fifo$group.g_entry*.u_gate.u_icg" [$gate getName]]} continue
        set clock_pin [$gate findITerm CLK]
        set old_net [$clock_pin getNet]
        if {$old_net eq $root_net} continue
        $clock_pin disconnect
        $clock_pin connect $root_net
        lappend touched $old_net $root_net
        incr moved
        puts "rx_tree: [$gate getName] moved from [$old_net getName] to [$root_net getName]"
    }
}

# Take out the buffers that only pad a branch. Their loads move to the net that drives them.
foreach name $rx_tree_bypass {
    set buffer [$block findInst $name]
    if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "rx_tree: no clock buffer $name"
    }
    set input_net [[$buffer findITerm A] getNet]
    set output [output_net $buffer]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    lappend touched $input_net
    lappend removed $name
}

# Remove the buffers left driving nothing, back towards the root.
set nets $touched
while {[llength $nets]} {
    set next {}
    foreach net [lsort -unique $nets] {
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
        set buffer [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        set input_net [[$buffer findITerm A] getNet]
        lappend removed [$buffer getName]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        lappend touched $input_net
        lappend next $input_net
    }
    set nets $next
}
puts "rx_tree: $moved gates moved, [llength $removed] buffers removed: $removed"

# Route the changed nets again.
set rerouted {}
foreach net [lsort -unique $touched] {
    if {[catch {$net getName}]} continue
    lappend rerouted $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/rx_tree_congestion.rpt
detailed_route -output_drc $reports/rx_tree_drc.rpt -top_routing_layer $signal_layer_top {*}$route_options -verbose 1
extract_parasitics -for_timing -ext_model_file $rules
set after [report_state after]

# Write the figures of the edit, before and after.
set summary [open $reports/rx_tree_summary.txt w]
puts $summary "gates_moved $moved"
puts $summary "buffers_removed [llength $removed]"
puts $summary "nets_rerouted [llength $rerouted]"
dict for {key value} $before {
    puts $summary "before_$key $value"
}
dict for {key value} $after {
    puts $summary "after_$key $value"
}
close $summary

# Stop if a path misses, or a tree is later than the aim.
set failed {}
foreach scene $scenes {
    if {[dict get $after ${scene}_setup_ps] < 0 || [dict get $after ${scene}_hold_ps] < 0} {
        lappend failed $scene
    }
}
foreach clock {rx_fclk0 rx_fclk1} {
    if {[dict get $after ${clock}_func_slow_latest_ps] > $rx_tree_aim_ps} {
        lappend failed "$clock over $rx_tree_aim_ps ps"
    }
}
if {[llength $failed]} {
    puts "rx_tree: missed in [join $failed {, }]"
    exit 1
}

save_stage 7_route
