# Clock insertion of lzc

source flow/load.tcl
set layout_db $build_dir/9_final.odb
if {[info exists ::env(LAYOUT_DB)]} { set layout_db $::env(LAYOUT_DB) }
set figures_file $build_dir/reports/clock_insertion.txt
if {[info exists ::env(INSERTION_FIGURES)]} { set figures_file $::env(INSERTION_FIGURES) }

# figures, and a count of those that could not be measured
set figures {}
set unmeasured 0
proc record {key value} {
    dict set ::figures $key $value
}
proc finish {} {
    set file [open $::figures_file w]
    dict for {key value} $::figures {
        puts $file "$key $value"
    }
    close $file
    puts "insertion: figures in $::figures_file"
    puts "insertion: $::unmeasured figures not measured"
    exit [expr {$::unmeasured ? 1 : 0}]
}

# Read both corners' libraries and the layout.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
foreach lib [concat $slow_libs $fast_libs $macro_libs] {
    read_liberty $lib
}
read_db $layout_db
record layout_db $layout_db
set block [ord::get_db_block]

# Refuse a layout with unrouted nets, because its arrivals would rest on no wires.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] in {NULL ""}} { incr unrouted }
}
if {$unrouted} {
    puts "insertion: $unrouted signal nets of $layout_db have no wires, so nothing is measured"
    incr unmeasured
    finish
}
puts "insertion: every signal net of $layout_db is routed"

# Time the functional mode at both corners on extracted wires.
set_mode func
define_scene func_slow -mode func -liberty [concat $slow_libs $macro_libs]
define_scene func_fast -mode func -liberty [concat $fast_libs $macro_libs]
set ::clock_tree_built 1
read_sdc -mode func $synth_sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts "insertion: parasitics extracted"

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
set macro_clock_pins {}
foreach master $macro_masters {
    foreach cell [get_cells -filter "ref_name == $master" *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} { lappend macro_clock_pins $pin }
        }
    }
}
puts "insertion: [llength $macro_clock_pins] register file clock pins"

# Return the rising-edge sinks of a clock: its flops and the register file clock pins it reaches.
proc clock_sinks {clock scene} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $::macro_masters} { lappend pins $pin }
    }
    foreach pin $::macro_clock_pins {
        if {[dict size [arrivals $pin $scene $clock]]} { lappend pins $pin }
    }
    return $pins
}

# Record earliest, mean and latest of a list of times under a name.
proc record_spread {name times} {
    set total 0.0
    foreach time $times { set total [expr {$total + $time}] }
    set mean [expr {$total / [llength $times]}]
    record ${name}_min_ps [format %.1f [tcl::mathfunc::min {*}$times]]
    record ${name}_mean_ps [format %.1f $mean]
    record ${name}_max_ps [format %.1f [tcl::mathfunc::max {*}$times]]
}

# Measure each tree at every sink, on the late arrival (with the 5% derate) and midway
# between early and late (the nominal arrival that a neighbour balances to).
foreach clock {core_clk rx_fclk0 rx_fclk1 ring_clk} {
    foreach {scene corner} {func_slow ss func_fast ff} {
        set late {}
        set middle {}
        set missing 0
        set pins [clock_sinks $clock $scene]
        foreach pin $pins {
            set found [arrivals $pin $scene $clock]
            if {![dict exists $found r]} {
                incr missing
                continue
            }
            lassign [dict get $found r] early latest
            lappend late $latest
            lappend middle [expr {($early + $latest) / 2}]
        }
        puts "insertion: $clock $scene, [llength $pins] sinks, $missing without an arrival"
        if {![llength $pins] || $missing} {
            record ${clock}_${corner} unmeasured
            incr unmeasured
            continue
        }
        record ${clock}_${corner}_sinks [llength $pins]
        record_spread ${clock}_${corner}_late $late
        record_spread ${clock}_${corner}_nominal $middle
        puts [format "insertion: %s %s late %s to %s ps, mean %s ps; nominal mean %s ps" $clock $corner \
            [dict get $figures ${clock}_${corner}_late_min_ps] [dict get $figures ${clock}_${corner}_late_max_ps] \
            [dict get $figures ${clock}_${corner}_late_mean_ps] [dict get $figures ${clock}_${corner}_nominal_mean_ps]]
    }
}

# Measure each forwarded clock at its pin, from the core_clk pin to its rising edge, which
# comes half a period after the core_clk edge that launches the lane data.
set half_period [expr {0.5 * [get_property [get_clocks core_clk] period]}]
foreach group {0 1} {
    foreach {scene corner} {func_slow ss func_fast ff} {
        set found [arrivals [get_ports tx_fclk$group] $scene tx_fclk$group]
        if {![dict exists $found r]} {
            puts "insertion: tx_fclk$group $scene has no arrival at its pin"
            record tx_fclk${group}_${corner} unmeasured
            incr unmeasured
            continue
        }
        lassign [dict get $found r] early latest
        set early [expr {$early - $half_period}]
        set latest [expr {$latest - $half_period}]
        record tx_fclk${group}_${corner}_early_ps [format %.1f $early]
        record tx_fclk${group}_${corner}_late_ps [format %.1f $latest]
        record tx_fclk${group}_${corner}_nominal_ps [format %.1f [expr {($early + $latest) / 2}]]
        puts [format "insertion: tx_fclk%d %s at its pin %.1f to %.1f ps after the core_clk pin" \
            $group $corner $early $latest]
    }
}

finish
