# lzc power on the workload

source flow/load.tcl
set stage $::env(POWER_STAGE)
set activity $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)
set report $::env(POWER_REPORT)
file delete -force $report
set wires [expr {[info exists ::env(POWER_WIRES)] ? $::env(POWER_WIRES) : "auto"}]
set annotated_limit 95.0

# Register file power, mW per instance at the grade's clock
set macro_mw [dict create fakeregfile_128x64 1.74 fakeregfile_64x64 0.98]
if {[info exists ::env(POWER_MACRO_MW)]} {
    set macro_mw $::env(POWER_MACRO_MW)
}

# Take the build's register file views, which carry no placeholder power.
set macro_libs [lmap master $macro_masters { string cat $build_dir/lib/$master.lib }]
foreach lib $macro_libs {
    if {![file exists $lib]} {
        puts "power: no register file view $lib"
        exit 1
    }
}
if {![file exists $activity]} {
    puts "power: no activity file $activity"
    exit 1
}
read_stage $stage
set block [ord::get_db_block]

# Read the functional constraints. Once the trees are built the clocks propagate.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
regexp {^(\d+)_} $stage -> stage_number
set tree_built [expr {$stage_number >= 6}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_constraints
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# Extract routed wires, route a placement globally when asked, and otherwise estimate.
if {$wires eq "auto"} {
    set wires [expr {$routed ? "extract" : "placement"}]
}
set start [clock milliseconds]
switch $wires {
    extract {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef [file rootname $report].spef
        read_spef [file rootname $report].spef
    }
    global_route {
        set_routing_layers -signal $signal_layers -clock M5-M7
        set_global_routing_layer_adjustment $signal_layers 0.25
        global_route
        estimate_parasitics -global_routing
    }
    placement {
        estimate_parasitics -placement
    }
    default {
        puts "power: unknown wire model $wires"
        exit 1
    }
}
puts [format "power: %s parasitics in %.1f s" $wires [expr {([clock milliseconds] - $start) / 1000.0}]]

# Annotate the workload's activity.
set start [clock milliseconds]
if {[file extension $activity] eq ".vcd"} {
    play_activity $activity $scope
} else {
    read_saif -scope $scope $activity
}
puts [format "power: activity read in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Count the pins that the activity file reached. A share under the limit gives no figure.
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "internal"} continue
    if {[[$pin instance] liberty_cell] eq "NULL"} continue
    if {[$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] in {saif vcd user simulated}} {
        incr annotated
    }
}
set annotated_share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "power: activity on %d of %d pins (%.2f%%)" $annotated $pins $annotated_share]
if {$annotated_share < $annotated_limit} {
    puts [format "power: FAIL, activity on %.2f%% of the pins, under %.0f%%, so no figure is given" \
        $annotated_share $annotated_limit]
    exit 1
}

# Sum the kit cells by group, then add the register files' stated power.
set start [clock milliseconds]
report_power -digits 6 > $report.tool
puts [format "power: report_power in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
set groups {}
set input [open $report.tool]
foreach line [split [read $input] \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        dict set groups [string tolower $group] [lmap watts [list $internal $switching $leakage $total] { expr {$watts * 1e3} }]
    }
}
close $input
if {[dict size $groups] < 6} {
    puts "power: report_power gave [dict size $groups] of 6 groups"
    exit 1
}

set macro_count 0
set macro_added 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        incr macro_count
        set macro_added [expr {$macro_added + [dict get $macro_mw $master]}]
    }
}
lassign [dict get $groups total] internal switching leakage total
set cells_total $total
set total [expr {$total + $macro_added}]
set macro [expr {[lindex [dict get $groups macro] 3] + $macro_added}]

# Write the figures.
set output [open $report w]
puts $output "stage          $stage"
puts $output "wires          $wires"
puts $output "clock trees    [expr {$tree_built ? "built, propagated" : "none, ideal"}]"
puts $output "activity       [file tail $activity], scope $scope"
puts $output [format "annotated      %.2f %% of %d pins" $annotated_share $pins]
puts $output ""
puts $output [format "%-22s %9s" "figure" "mW"]
foreach {name value} [list \
        total $total \
        internal $internal \
        switching $switching \
        leakage $leakage \
        clock [lindex [dict get $groups clock] 3] \
        sequential [lindex [dict get $groups sequential] 3] \
        combinational [lindex [dict get $groups combinational] 3] \
        macro $macro \
        "without macros" [expr {$total - $macro}]] {
    puts $output [format "%-22s %9.3f" $name $value]
}
puts $output ""
puts $output [format "The macro figure holds %d register files at their stated %.2f mW in all, and %.3f mW\
    that the cell views give them (the switching of their outputs). Internal, switching and\
    leakage are those of the cells alone." $macro_count $macro_added [lindex [dict get $groups macro] 3]]
close $output
puts [exec cat $report]
