# lzc: clock cells moved off a sagging ground rail, on the routed layout

# Release 1.10's receive tree for lane group 0 put both of its root buffers (BUFx16f, split at
# the pin) at the core's lower left corner, in two rows that share the ground rail at y =
# 3.24 um, 3 to 4 um left of the first ground strap at x = 6.21 um. The static drop on that
# rail reached 25.3 mV (4.0% of 0.63 V), against 15.3 mV or less on every other rail. The
# buffer at the pin moves onto that strap, and the second root onto a rail of its own, 1.5 um
# from the strap and 2 um from the capture branch buffers that it drives, whose clock then
# stays as early as before: placed at 11 um, next to the strap at x = 11.61 um, it reached
# the capture registers 2.5 ps later and left the lane group's pins 0.3 ps of hold at FF.
#
#   instance row (um) x (um) orientation
set rail_moves {
    {clkbuf_0_rx_fclk0 3.240 5.616 R0}
    {rx0_root_b        5.400 4.104 R0}
}

# The receive trees' insertion limit at SS, which the layout checks hold the trees to
set rail_tree_limit_ps 150

# The edit reads the slow libraries and reports both modes there. A second session
# (RAIL_CHECK=1) reads the edited layout with the fast libraries and only reports, since one
# session of both corners gives the fast scene some slow delays.
source flow/load.tcl
set reports $build_dir/reports
set check_only [expr {[info exists ::env(RAIL_CHECK)] && $::env(RAIL_CHECK)}]
set corner [expr {$check_only ? "fast" : "slow"}]
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
foreach lib [concat [set ${corner}_libs] $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/[expr {$check_only ? "8_rail" : "8_eco"}].odb
layout_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set scenes {}
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty [concat [set ${corner}_libs] $macro_libs]
    lappend scenes ${mode}_$corner
}
set ::clock_tree_built 1
read_sdc -mode func $synth_sdc
read_sdc -mode shift $shift_sdc
set_mode func
source $rc_file
set_dont_use $layout_dont_use
set_wire_rc -clock -layer $wire_rc_clock_layer
set_routing_layers -signal $signal_layers -clock M5-M7
set rules $platform_dir/rcx_patterns.rules

# Return the latest arrival at the registers of a receive tree, its clock gates left out.
proc latest_register {clock scene} {
    set latest -1e9
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
        foreach line [split $text \n] {
            if {[string first "($clock ^) " $line] == 0 && [regexp {r (-?[\d.]+):(-?[\d.]+)} $line -> early late]} {
                set latest [expr {max($latest, $late)}]
            }
        }
    }
    return $latest
}

# Print and return the slack of each scene and the latest receive tree arrival.
proc report_state {tag} {
    set figures {}
    foreach scene $::scenes {
        set setup [worst_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        puts [format "rail: %s %s, setup %.1f ps, hold %.1f ps" $tag $scene $setup $hold]
        dict set figures ${scene}_setup_ps [format %.1f $setup]
        dict set figures ${scene}_hold_ps [format %.1f $hold]
    }
    foreach clock {rx_fclk0 rx_fclk1} {
        set latest [latest_register $clock func_$::corner]
        puts [format "rail: %s %s func_%s, latest register %.1f ps" $tag $clock $::corner $latest]
        dict set figures ${clock}_latest_ps [format %.1f $latest]
    }
    return $figures
}

extract_parasitics -for_timing -ext_model_file $rules
set figures [report_state [expr {$check_only ? "edited" : "before"}]]

if {!$check_only} {
    # Each place must lie in a row of the named orientation and hold no other cell.
    global_route -start_incremental
    set touched {}
    foreach move $rail_moves {
        lassign $move name y_um x_um orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "rail: no instance $name" }
        set x [expr {round($x_um * $dbu)}]
        set y [expr {round($y_um * $dbu)}]
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set row_found 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
                if {[$row getOrient] ne $orient} { error "rail: the row at $y_um um is [$row getOrient], not $orient" }
                if {($x - [$box xMin]) % [[$row getSite] getWidth]} { error "rail: $x_um um is off the site grid" }
                set row_found 1
            }
        }
        if {!$row_found} { error "rail: no row holds $name at $x_um, $y_um um" }
        foreach other [$block getInsts] {
            if {$other eq $inst} continue
            set b [$other getBBox]
            if {[$b xMin] < $x + $width && [$b xMax] > $x && [$b yMin] < $y + $height && [$b yMax] > $y} {
                error "rail: [$other getName] lies where $name should go"
            }
        }
        set from [lmap value [$inst getLocation] { expr {double($value) / $dbu} }]
        $inst setOrient $orient
        $inst setLocation $x $y
        puts [format "rail: %s moved from %.3f, %.3f to %.3f, %.3f um" $name {*}$from $x_um $y_um]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend touched $net }
        }
    }

    # Route every net of the moved cells again.
    foreach net [lsort -unique $touched] {
        puts "rail: rerouting [$net getName]"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $reports/rail_congestion.rpt
    detailed_route -output_drc $reports/rail_drc.rpt -top_routing_layer $signal_layer_top {*}$route_options -verbose 1
    extract_parasitics -for_timing -ext_model_file $rules
    set figures [report_state after]
    set drc [open $reports/rail_drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $drc]]
    close $drc
    puts "rail: $markers router violations"
    dict set figures router_violations $markers
}

# Write the figures, and stop where a path misses, a receive tree passes its limit or the router
# left a violation.
set summary [open $reports/rail_[expr {$check_only ? "check" : "edit"}]_summary.txt w]
dict for {key value} $figures {
    puts $summary "$key $value"
}
close $summary
set failed {}
foreach scene $scenes {
    if {[dict get $figures ${scene}_setup_ps] < 0 || [dict get $figures ${scene}_hold_ps] < 0} {
        lappend failed $scene
    }
}
foreach clock {rx_fclk0 rx_fclk1} {
    if {[dict get $figures ${clock}_latest_ps] > $rail_tree_limit_ps} {
        lappend failed "$clock over $rail_tree_limit_ps ps"
    }
}
if {[dict exists $figures router_violations] && [dict get $figures router_violations] > 0} {
    lappend failed "router violations"
}
if {[llength $failed]} {
    puts "rail: missed in [join $failed {, }]"
    exit 1
}
if {!$check_only} {
    save_stage 8_rail
}
