# lzc far continuation gates on a routed layout

source flow/load.tcl
set start_db $::env(ECO_START_DB)
set gates_netlist $::env(ECO_GATES)
set reports $build_dir/reports

# Read the slow corner alone, then the layout to edit. Each corner is timed in a session of its
# own after the edit (flow/eco_timing.tcl).
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]
set_mode func
define_scene func_slow -mode func -liberty [concat $slow_libs $macro_libs]
set ::clock_tree_built 1
read_sdc -mode func $synth_sdc
source $rc_file
set_dont_use $layout_dont_use
set_wire_rc -clock -layer $wire_rc_clock_layer
set_routing_layers -signal $signal_layers -clock M5-M7
set_global_routing_layer_adjustment $signal_layers 0.25
set rules $platform_dir/rcx_patterns.rules

# Read the gates' netlist: its instances, and the port bits that each net of it joins.
set text [read [open $gates_netlist]]
if {![regexp {module\s+(\w+)\s*\(} $text -> gates_module] || $gates_module ne "far_continuation"} {
    error "far_continuation: $gates_netlist holds no module far_continuation"
}
if {[regexp {\massign\M} $text]} {
    error "far_continuation: $gates_netlist joins nets by assign, which the edit does not map"
}
set cells {}
foreach {match master name body} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        lappend pins $pin [string trim $net]
    }
    lappend cells [list $master $name $pins]
}
puts "far_continuation: [llength $cells] cells in $gates_netlist"

# Return the instance of a register of the design by its RTL name.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^([^$]+)\$_} $name -> rtl_name]} {
        dict lappend registers $rtl_name $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
        error "far_continuation: no single register named $name"
    }
    return [lindex [dict get $::registers $name] 0]
}

# Return the nets that carry a net's value through buffers and inverter pairs, with its own
# polarity only.
proc same_value_nets {net} {
    set tree [list [list $net 0]]
    for {set next 0} {$next < [llength $tree]} {incr next} {
        lassign [lindex $tree $next] net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $master]} {
                set flip 0
            } elseif {[string match INV* $master]} {
                set flip 1
            } else {
                continue
            }
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend tree [list [$output getNet] [expr {$inverted ^ $flip}]]
            }
        }
    }
    return [lmap item $tree { if {[lindex $item 1]} continue; lindex $item 0 }]
}

# Map each input port bit of the gates to a net of the layout. Register bits are taken from the
# register's inverting output, as the port names say, and the continuation registers' present
# inputs give the release 1.4 next state.
proc register_name {port} {
    if {![regexp {^(\w+)_n(\[(\d+)\])?$} $port -> base index_part index]} {
        error "far_continuation: port $port names no register"
    }
    set unit [expr {[string match verify_* $base] ? "u_tx_verify" : "u_tx_candidate"}]
    return "$unit.$base$index_part"
}
set continue_valid [register u_tx_candidate.continue_valid]
set reset_source [[[$block findInst u_core_reset.u_bypass] findITerm Y] getNet]

# Time the layout before the edit, and keep the slack of every end within reach of the target.
extract_parasitics -for_timing -ext_model_file $rules
set target_ps [expr {[info exists far_setup_target_ps] ? $far_setup_target_ps : 10.0}]
set start_slack [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max [expr {$target_ps + 20}]] {
    dict set start_slack [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
puts [format "far_continuation: before the edit, setup %.1f ps, %d ends under %.1f ps" \
    [worst_slack -max] [dict size $start_slack] [expr {$target_ps + 20}]]

# Take the reset from the copy whose driver has the most setup slack, since the copies that feed
# the candidate stage's own registers are near the limit.
set reset_net NULL
foreach net [same_value_nets $reset_source] {
    set driver [lsearch -inline -index 0 [lmap iterm [$net getITerms] { list [$iterm isOutputSignal] $iterm }] 1]
    if {$driver eq ""} continue
    set iterm [lindex $driver 1]
    set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$reset_net eq "NULL" || $slack > $reset_slack} {
        set reset_net $net
        set reset_slack $slack
    }
}
set port_nets [dict create rst_n $reset_net]
set targets {}
foreach cell $cells {
    foreach {pin net} [lindex $cell 2] {
        if {[regexp {^[0-9]} $net]} {
            error "far_continuation: $gates_netlist ties pin $pin of [lindex $cell 1] to a constant"
        }
        if {![regexp {^[a-z]} $net] || [dict exists $port_nets $net]} continue
        if {[regexp {^continue_dist_next_old\[(\d+)\]$} $net -> bit]} {
            dict set port_nets $net [[[register "u_tx_candidate.continue_dist\[$bit\]"] findITerm D] getNet]
        } elseif {$net eq "continue_valid_next_old"} {
            dict set port_nets $net [[$continue_valid findITerm D] getNet]
        } elseif {[regexp {^continue_dist_next\[(\d+)\]$} $net -> bit]} {
            lappend targets [register "u_tx_candidate.continue_dist\[$bit\]"] $net
        } elseif {$net eq "continue_valid_next"} {
            lappend targets $continue_valid $net
        } else {
            set inst [register [register_name $net]]
            set output [$inst findITerm QN]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                error "far_continuation: register [$inst getName] has no inverting output net"
            }
            dict set port_nets $net [$output getNet]
        }
    }
}
if {[llength $targets] != 24} {
    error "far_continuation: the gates drive [expr {[llength $targets] / 2}] registers, not 12"
}
puts "far_continuation: [dict size $port_nets] input port bits mapped, reset from [$reset_net getName]"

# Open the edit, with the fill taken out so that the new cells find room.
remove_fillers
set old_insts [$block getInsts]
global_route -start_incremental
set added {}
set touched [lsort -unique [dict values $port_nets]]

# Create the gates' cells and their inner nets, named after the gates' own.
set inner_nets [dict create]
proc layout_net {name} {
    if {[dict exists $::port_nets $name]} { return [dict get $::port_nets $name] }
    if {![dict exists $::inner_nets $name]} {
        set net [odb::dbNet_create $::block "far_net[string trim $name _]"]
        if {$net eq "NULL"} { error "far_continuation: net far_net[string trim $name _] exists already" }
        dict set ::inner_nets $name $net
    }
    return [dict get $::inner_nets $name]
}
foreach cell $cells {
    lassign $cell master_name name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "far_continuation: no cell $master_name" }
    set inst [odb::dbInst_create $block $master "far_[string trim $name _]"]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [layout_net $net]
    }
    lappend added $inst
}

# Move each continuation register's input onto the gates' output.
foreach {register port} $targets {
    set input [$register findITerm D]
    $input disconnect
    $input connect [layout_net $port]
}

# Start each new cell at the mean of the pins that it joins, a few rounds over.
foreach inst $added {
    $inst setLocation {*}[$continue_valid getLocation]
    $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [[$other getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        }
    }
}

# Size and buffer the new cells alone, with every other cell locked and left untouched, then
# legalize what is new. Return the cells that the edit has added so far.
set old_names [dict create]
foreach inst $old_insts {
    dict set old_names [$inst getName] 1
}
set old_nets [lmap net [$block getNets] { if {[$net getSigType] ne "SIGNAL"} continue; set net }]
set open_nets [dict create]
foreach net $touched {
    dict set open_nets [$net getName] 1
}
proc repair_new_cells {} {
    set statuses {}
    foreach inst $::old_insts {
        lappend statuses $inst [$inst getPlacementStatus] [$inst isDoNotTouch]
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
    }
    set net_statuses {}
    foreach net $::old_nets {
        if {[dict exists $::open_nets [$net getName]]} continue
        lappend net_statuses $net [$net isDoNotTouch]
        $net setDoNotTouch 1
    }
    estimate_parasitics -placement
    repair_design -slew_margin 10
    repair_timing -setup -setup_margin 20 -skip_pin_swap
    detailed_placement
    foreach {inst status untouched} $statuses {
        $inst setPlacementStatus $status
        $inst setDoNotTouch $untouched
    }
    foreach {net untouched} $net_statuses {
        $net setDoNotTouch $untouched
    }
    set added [lmap inst [$::block getInsts] { if {[dict exists $::old_names [$inst getName]]} continue; set inst }]
    foreach inst $added {
        if {![string match far_* [$inst getName]]} {
            $inst rename "far_[$inst getName]"
        }
    }
    return $added
}

# Route again only the given nets, and those of the new cells, and time the result.
proc route_again {nets} {
    foreach inst $::added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets $net }
        }
    }
    set nets [lsort -unique $nets]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "far_continuation: [llength $::added] cells added, [llength $nets] nets to route"
    global_route -end_incremental -congestion_report_file $::reports/far_continuation_congestion.rpt
    detailed_route -output_drc $::reports/far_continuation_drc.rpt -top_routing_layer $::signal_layer_top \
        {*}$::route_options -verbose 1
    extract_parasitics -for_timing -ext_model_file $::rules
    return $nets
}

# Return the worst setup and hold slack at the continuation registers.
proc edited_slack {} {
    set setup 1e9
    set hold 1e9
    foreach {register port} $::targets {
        set pin [get_pins [$register getName]/D]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    return [list $setup $hold]
}

# Size and place the gates on placement estimates, and route them.
set added [repair_new_cells]
set routed [route_again $touched]
lassign [edited_slack] setup hold
puts [format "far_continuation: routed, continuation registers, setup %.1f ps, hold %.1f ps" $setup $hold]

# The release 1.4 logic ahead of the continuation registers met with 10 to 20 ps, less than the
# new output gate takes, and the new loads slow a few other ends. Give the cells on the worst path
# into an end that misses its goal the fastest threshold voltage, until each meets it: the target
# at the continuation registers, and elsewhere the lesser of the target and the end's slack
# before the edit. A flavour keeps the cell's footprint and pins, so no wire changes.
proc worst_target {} {
    set worst {}
    set goals {}
    foreach {register port} $::targets {
        lappend goals [get_pins [$register getName]/D] $::target_ps
    }
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $::target_ps] {
        set name [get_full_name [get_property $path endpoint]]
        if {[dict exists $::start_slack $name]} {
            lappend goals [get_property $path endpoint] [expr {min($::target_ps, [dict get $::start_slack $name])}]
        }
    }
    foreach {pin goal} $goals {
        set short [expr {$goal - [get_property $pin slack_max]}]
        if {$worst eq "" || $short > [lindex $worst 1]} { set worst [list $pin $short] }
    }
    return $worst
}
set swapped {}
while 1 {
    lassign [worst_target] pin short
    if {$short <= 0.1} break
    set slack [get_property $pin slack_max]
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    set changed 0
    foreach point [get_property $path points] {
        set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {[$master isSequential] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} continue
        set faster [$db findMaster ${stem}SL]
        if {$faster eq "NULL"} continue
        $inst swapMaster $faster
        lappend swapped $inst
        incr changed
    }
    if {!$changed} {
        puts [format "far_continuation: the worst path into %s has no cell left to speed up, %.1f ps" \
            [get_full_name $pin] $slack]
        break
    }
    puts [format "far_continuation: %d cells to the fastest flavour on the path into %s, from %.1f to %.1f ps" \
        $changed [get_full_name $pin] $slack [get_property $pin slack_max]]
}
set swapped [lsort -unique $swapped]
lassign [edited_slack] setup hold
puts [format "far_continuation: %d cells changed flavour, continuation registers, setup %.1f ps, hold %.1f ps" \
    [llength $swapped] $setup $hold]
check_placement -verbose

# Write the new cells, and the slow corner's slack at the continuation registers.
set report [open $reports/far_continuation_cells.txt w]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $report [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $report
lassign [edited_slack] setup hold
puts [format "far_continuation: func_slow, setup %.1f ps, hold %.1f ps; continuation registers, setup %.1f ps, hold %.1f ps" \
    [worst_slack -max] [worst_slack -min] $setup $hold]
set summary [open $reports/far_continuation_summary.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "nets_routed [llength $routed]"
puts $summary "cells_swapped [llength $swapped]"
puts $summary [format "continuation_setup_slow_ps %.1f" $setup]
close $summary

save_stage 7_route
