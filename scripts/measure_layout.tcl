# Layout figures of lzc

source flow/load.tcl
set layout_db $build_dir/9_final.odb
if {[info exists ::env(LAYOUT_DB)]} { set layout_db $::env(LAYOUT_DB) }
set figures_file $build_dir/reports/layout_figures.txt
if {[info exists ::env(LAYOUT_FIGURES)]} { set figures_file $::env(LAYOUT_FIGURES) }
set netlist $build_dir/1_synth.v

# limits of the specification (ps and %)
set core_clk_insertion_limit 380.0
set core_clk_skew_limit 60.0
set rx_fclk_insertion_limit 150.0
set tx_skew_limit 40.0
set tx_window_slack_limit 0.0
set rx_capture_slack_limit 0.0
set slvt_share_limit_pct [expr {100.0 * $slvt_share_limit}]
# The floorplan rounds the outline up to whole rows and sites, which can leave the netlist a
# fraction of a percent over the utilization target, so half a percent is allowed.
set utilization_limit_pct [expr {100.0 * $core_utilization + 0.5}]

# A file named in LAYOUT_LIMITS may set other limits, so that every check can be seen to fail.
if {[info exists ::env(LAYOUT_LIMITS)]} {
    puts "measure: limits from $::env(LAYOUT_LIMITS)"
    source $::env(LAYOUT_LIMITS)
}

# figures and verdicts
set figures {}
set passed 0
set failed 0
proc record {key value} {
    dict set ::figures $key $value
}
proc check {key value bound limit} {
    set rule [expr {$bound eq "max" ? "at most" : "at least"}]
    if {![string is double -strict $value]} {
        record $key unmeasured
        puts [format "FAIL %s not measured (%s %.1f)" $key $rule $limit]
        incr ::failed
        return
    }
    record $key [format %.1f $value]
    set good [expr {$bound eq "max" ? $value <= $limit : $value >= $limit}]
    puts [format "%s %s %.1f (%s %.1f)" [expr {$good ? "PASS" : "FAIL"}] $key $value $rule $limit]
    if {$good} { incr ::passed } else { incr ::failed }
}
proc finish {} {
    set file [open $::figures_file w]
    dict for {key value} $::figures {
        puts $file "$key $value"
    }
    puts $file "checks_passed $::passed"
    puts $file "checks_failed $::failed"
    close $file
    puts "measure: figures in $::figures_file"
    puts "layout checks: $::passed passed, $::failed failed"
    exit [expr {$::failed ? 1 : 0}]
}

# Read both corners' libraries and the layout.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
foreach lib [concat $slow_libs $fast_libs $macro_libs] {
    read_liberty $lib
}
read_db $layout_db
record layout_db $layout_db
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Refuse a layout with unrouted nets, because its extracted figures would mean nothing.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] in {NULL ""}} { incr unrouted }
}
record unrouted_nets $unrouted
if {$unrouted} {
    puts "FAIL routing: $unrouted signal nets of $layout_db have no wires, so no figure is measured"
    incr failed
    finish
}
puts "measure: every signal net of $layout_db is routed"

# area of a master (um2)
proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# cells of the layout by threshold voltage
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / ($dbu * $dbu)}]
set placed_area 0.0
array set vt_count {R 0 L 0 SL 0 other 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set placed_area [expr {$placed_area + [master_area $master]}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        incr vt_count($vt)
    } else {
        incr vt_count(other)
    }
}
set cell_count [expr {$vt_count(R) + $vt_count(L) + $vt_count(SL) + $vt_count(other)}]
foreach vt {R L SL other} {
    record cells_$vt $vt_count($vt)
}
record cells_counted $cell_count
puts "measure: $cell_count cells without fillers, taps and register files, $vt_count(SL) of them SLVT"
check slvt_share_pct [expr {$cell_count ? 100.0 * $vt_count(SL) / $cell_count : ""}] max $slvt_share_limit_pct

# Measure the netlist that entered layout as the floorplan did, each flop at its scan twin's size.
set netlist_area ""
if {[file readable $netlist]} {
    set cell_area 0.0
    set macro_area 0.0
    set scan_growth 0.0
    set instances 0
    set unknown {}
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {![regexp {^\s+([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\($} $line -> name]} continue
        set master [$db findMaster $name]
        if {$master in {NULL ""}} {
            lappend unknown $name
            continue
        }
        incr instances
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [master_area $master]}]
            continue
        }
        set cell_area [expr {$cell_area + [master_area $master]}]
        if {[regexp {^(\w+)_(ASAP7_75t_\w+)$} $name -> function flavour] && [dict exists $scan_twins $function]} {
            set twin [$db findMaster [dict get $scan_twins $function]_$flavour]
            set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
        }
    }
    close $file
    puts [format "measure: %s holds %d instances, cells %.1f um2, scan growth %.1f um2, macros %.1f um2" \
        $netlist $instances $cell_area $scan_growth $macro_area]
    if {[llength $unknown]} {
        puts "measure: no master for [lrange [lsort -unique $unknown] 0 4] in $netlist"
    } elseif {$instances} {
        set netlist_area [expr {$cell_area + $scan_growth + $macro_area}]
        record netlist_area_um2 [format %.1f $netlist_area]
    }
} else {
    puts "measure: cannot read $netlist"
}
record core_area_um2 [format %.1f $core_area]
check utilization_outline_pct [expr {$netlist_area ne "" ? 100.0 * $netlist_area / $core_area : ""}] max $utilization_limit_pct
record utilization_layout_pct [format %.1f [expr {100.0 * $placed_area / $core_area}]]
puts [format "measure: the layout fills %.1f%% of the core with every cell but fillers" [expr {100.0 * $placed_area / $core_area}]]

# Time the functional mode at both corners on the extracted wires.
set_mode func
define_scene func_slow -mode func -liberty [concat $slow_libs $macro_libs]
define_scene func_fast -mode func -liberty [concat $fast_libs $macro_libs]
# The constraints' port budgets follow the built trees only when this is set.
set ::clock_tree_built 1
read_sdc -mode func $synth_sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts "measure: parasitics extracted"

# Return {edge {early late}} of a pin or port from a clock's rising edge in one scene.
proc arrivals {object scene clock} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $object }
    set found {}
    foreach line [split $text \n] {
        if {[string first "($clock ^) " $line] != 0} continue
        foreach {match edge early late} [regexp -all -inline {([rf]) (-?[\d.]+):(-?[\d.]+)} $line] {
            dict set found $edge [list $early $late]
        }
    }
    return $found
}

# register file clock pins
set macro_count 0
set macro_clock_pins {}
foreach master $macro_masters {
    foreach cell [get_cells -filter "ref_name == $master" *] {
        incr macro_count
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} { lappend macro_clock_pins $pin }
        }
    }
}
record macros $macro_count
record macro_clock_pins [llength $macro_clock_pins]

# Return the latest arrival of the rising edge at every flop and register file clock pin of a
# clock, and the number of sinks that could not be measured.
proc tree_sinks {clock scene} {
    set pins {}
    set others 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $::macro_masters} { incr others }
    }
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $::macro_masters} { lappend pins $pin }
    }
    set missing [expr {$others - [llength $pins]}]
    set flops [llength $pins]
    foreach pin $::macro_clock_pins {
        if {[dict size [arrivals $pin $scene $clock]]} { lappend pins $pin }
    }
    set times {}
    foreach pin $pins {
        set found [arrivals $pin $scene $clock]
        if {[dict exists $found r]} {
            lappend times [lindex [dict get $found r] 1]
        } else {
            incr missing
        }
    }
    puts "measure: $clock $scene has $flops flops and [expr {[llength $pins] - $flops}] register file clock pins, $missing not measured"
    list $times $missing [expr {[llength $pins] - $flops}]
}

# Check the trees on the late arrival at each sink. Skew is the latest sink less the earliest.
foreach {clock scene corner} {core_clk func_slow ss core_clk func_fast ff rx_fclk0 func_slow ss rx_fclk0 func_fast ff rx_fclk1 func_slow ss rx_fclk1 func_fast ff} {
    lassign [tree_sinks $clock $scene] times missing macros
    set insertion ""
    set skew ""
    if {[llength $times] && !$missing} {
        set insertion [tcl::mathfunc::max {*}$times]
        set skew [expr {$insertion - [tcl::mathfunc::min {*}$times]}]
        record ${clock}_sinks_$corner [llength $times]
        record ${clock}_earliest_${corner}_ps [format %.1f [tcl::mathfunc::min {*}$times]]
    }
    if {$clock eq "core_clk"} {
        record core_clk_macro_clock_pins_$corner $macros
        if {$macros != [llength $macro_clock_pins] || [llength $macro_clock_pins] < $macro_count} {
            puts "measure: core_clk reaches $macros of [llength $macro_clock_pins] clock pins on $macro_count register files"
            set insertion ""
            set skew ""
        }
        if {$corner eq "ss"} {
            check core_clk_insertion_ss_ps $insertion max $core_clk_insertion_limit
        } else {
            record core_clk_insertion_ff_ps [expr {$insertion eq "" ? "unmeasured" : [format %.1f $insertion]}]
        }
        check core_clk_skew_${corner}_ps $skew max $core_clk_skew_limit
    } else {
        check ${clock}_insertion_${corner}_ps $insertion max $rx_fclk_insertion_limit
    }
}

# Return the worst slack of the paths that report_checks selects, empty if it finds none.
proc worst_path_slack {args} {
    with_output_to_variable text { report_checks {*}$args -format end -digits 3 }
    set worst ""
    foreach {match slack} [regexp -all -line -inline {\s(-?[\d.]+) \((?:MET|VIOLATED)\)\s*$} $text] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Check each transmit lane group against its forwarded clock at the pins. The offset of a data
# bit is taken midway between its early and late arrival, against the clock's rising edge taken
# the same way half a period after launch. The window checks are the constraints' own, with OCV.
set half_period [expr {0.5 * [get_property [get_clocks core_clk] period]}]
foreach group {0 1} {
    set ports [get_ports "phy_tx${group}_*"]
    foreach {scene corner} {func_slow ss func_fast ff} {
        set skew ""
        set clock [arrivals [get_ports tx_fclk$group] $scene tx_fclk$group]
        if {[dict exists $clock r] && [llength $ports]} {
            lassign [dict get $clock r] early late
            set clock_at [expr {($early + $late) / 2 - $half_period}]
            set offsets {}
            set missing 0
            foreach port $ports {
                set found [arrivals $port $scene core_clk]
                if {![dict size $found]} { incr missing }
                dict for {edge window} $found {
                    lappend offsets [expr {([lindex $window 0] + [lindex $window 1]) / 2 - $clock_at}]
                }
            }
            if {!$missing} {
                set low [tcl::mathfunc::min {*}$offsets]
                set high [tcl::mathfunc::max {*}$offsets]
                set skew [expr {max(abs($low), abs($high))}]
                puts [format "measure: lane group %d %s, %d pins from %+.1f to %+.1f ps of tx_fclk%d" \
                    $group $scene [llength $ports] $low $high $group]
                record tx${group}_offset_low_${corner}_ps [format %.1f $low]
                record tx${group}_offset_high_${corner}_ps [format %.1f $high]
            }
        }
        check tx${group}_skew_${corner}_ps $skew max $tx_skew_limit
        check tx${group}_window_setup_${corner}_ps [worst_path_slack -to $ports -path_delay max -scene $scene] min $tx_window_slack_limit
        check tx${group}_window_hold_${corner}_ps [worst_path_slack -to $ports -path_delay min -scene $scene] min $tx_window_slack_limit
    }
}

# Check the capture of each receive lane group against the constraints' window at both corners.
foreach group {0 1} {
    set ports [get_ports "phy_rx${group}_*"]
    puts "measure: receive lane group $group, [llength $ports] pins on rx_fclk$group"
    foreach {scene corner} {func_slow ss func_fast ff} {
        check rx${group}_setup_${corner}_ps [worst_path_slack -from $ports -path_delay max -scene $scene] min $rx_capture_slack_limit
        check rx${group}_hold_${corner}_ps [worst_path_slack -from $ports -path_delay min -scene $scene] min $rx_capture_slack_limit
    }
}

finish
