# Every failing endpoint of a layout under a set of constraints, one line each
#
# Reads a placed or routed database, times it in both modes at SS and FF (extracted wires if
# it is routed, placement estimates otherwise) and writes, for each endpoint that fails setup
# at SS or hold at FF, its worst path: check, scene, slack, start, end, path group, logic
# levels, and its cell and wire delay. scripts/group_paths.py sorts the lines by cause.

source flow/load.tcl
set layout_db $::env(LAYOUT_DB)
set func_sdc $synth_sdc
set out_file $::env(PATHS_OUT)
set limit 20000

set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
foreach lib [concat $slow_libs $fast_libs $macro_libs] {
    read_liberty $lib
}
read_db $layout_db

foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty [concat $slow_libs $macro_libs]
    define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libs $macro_libs]
}
set block [ord::get_db_block]
set routed [$block designIsRouted 0]
set clock_built 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} { set clock_built 1; break }
}
if {$clock_built} { set ::clock_tree_built 1 }
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
set_mode func
source $rc_file
set_wire_rc -clock -layer $wire_rc_clock_layer
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set wires extracted
} else {
    estimate_parasitics -placement
    set wires "placement estimates"
}
puts "failing: $layout_db, clock trees [expr {$clock_built ? "built" : "ideal"}], $wires"

# Cell and wire delay and logic levels of one path. A delay on an input pin is its wire.
proc path_shares {path} {
    set cells 0.0
    set wires 0.0
    set levels 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set delay [get_property $point arrival]
        lappend arrivals [list $pin $delay]
    }
    set previous ""
    foreach entry $arrivals {
        lassign $entry pin time
        if {$previous ne ""} {
            set step [expr {$time - $previous}]
            if {[get_property $pin direction] eq "input"} {
                set wires [expr {$wires + $step}]
            } else {
                set cells [expr {$cells + $step}]
                incr levels
            }
        }
        set previous $time
    }
    list $levels $cells $wires
}

proc pin_name {object} {
    if {[catch {get_full_name $object} name]} { return $object }
    return $name
}

set out [open $out_file w]
puts $out "# $layout_db under [file tail $func_sdc] and [file tail $shift_sdc], $wires"
puts $out "check\tscene\tslack_ps\tstart\tend\tend_clock\tlevels\tcell_ps\twire_ps"
set total 0
foreach {check delay scenes} {setup max {func_slow shift_slow} hold min {func_fast shift_fast}} {
    foreach scene $scenes {
        set mode [lindex [split $scene _] 0]
        set_mode $mode
        set paths [find_timing_paths -path_delay $delay -scene $scene -group_path_count $limit \
            -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
        set count 0
        set skipped 0
        foreach path $paths {
            set end_clock [pin_name [get_property $path endpoint_clock]]
            if {!$clock_built && [string match tx_fclk* $end_clock]} {
                incr skipped
                continue
            }
            set slack [get_property $path slack]
            lassign [path_shares $path] levels cells wires_ps
            puts $out [format "%s\t%s\t%.1f\t%s\t%s\t%s\t%d\t%.1f\t%.1f" $check $scene $slack \
                [pin_name [get_property $path startpoint]] [pin_name [get_property $path endpoint]] \
                $end_clock $levels $cells $wires_ps]
            incr count
        }
        puts [format "failing: %s %s, %d failing endpoints" $scene $check $count]
        if {$skipped} {
            puts "failing: $skipped ends on the forwarded clocks left out, since the PHY window needs the built trees"
            puts $out "# $scene $check: $skipped ends on the forwarded clocks left out before the clock trees"
        }
        incr total $count
    }
}
set_mode func
close $out
puts "failing: $total lines in $out_file"
