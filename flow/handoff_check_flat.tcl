# lzc hand-off netlist, parasitics and constraints, timed flat

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set tolerance 5.0
set passed 0
set failed 0

proc judge {ok text} {
    if {$ok} {
        puts "PASS $text"
        incr ::passed
    } else {
        puts "FAIL $text"
        incr ::failed
    }
}

proc finish {} {
    puts "handoff-check $::mode $::corner: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0}]
}

# Read the corner's libraries and the netlist.
foreach lib [concat [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }] $macro_libs] {
    read_liberty $lib
}
read_verilog $handoff_dir/lzc.v
if {[catch { link_design $design_top } message]} {
    judge 0 "netlist: $handoff_dir/lzc.v does not link, $message"
    finish
}

# Check that every net with a load is annotated. A cell output that drives nothing has no wire
# in the layout and so no entry in the file.
read_spef $handoff_dir/lzc.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set open_outputs 0
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $pin] && ($net in {{} NULL} || [llength [get_pins -quiet -of_objects $net]] == 1
            && ![llength [get_ports -quiet -of_objects $net]])} {
        incr open_outputs
    } else {
        lappend unannotated $name
    }
}
judge [expr {[regexp {Found (\d+) unannotated drivers} $annotation] && ![llength $unannotated]}] \
    "parasitics: [llength $unannotated] nets with loads unannotated[expr {[llength $unannotated] ? " ([join [lrange $unannotated 0 4] {, }])" : ""}], $open_outputs cell outputs drive nothing"

# Read the constraints as handed over, which must name nothing that the netlist lacks.
sta::redirect_string_begin
set status [catch { read_sdc $handoff_dir/lzc_$mode.sdc } message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
set warning_count [regexp -all -line {^(Warning|Error)} $warnings]
judge [expr {!$status && !$warning_count}] "constraints: lzc_$mode.sdc read, warnings and errors: $warning_count[expr {$status ? ", $message" : ""}]"
if {$status} finish

# Compare the functional mode's worst slacks with the routed repair stage's, where it timed this
# corner. The timers differ by a few ps in the pessimism removed on the forwarded clocks, and
# in shift mode the repair stage also times the data pins of scan flops, which OpenSTA drops
# under scan_en = 1, so shift mode is only reported.
set setup [worst_slack -max]
set hold [worst_slack -min]
set scene [dict get {SS slow FF fast TT typical} $corner]
set summary [dict create]
if {[file exists $build_dir/reports/eco_summary.txt]} {
    set in [open $build_dir/reports/eco_summary.txt]
    foreach {key value} [read $in] { dict set summary $key $value }
    close $in
}
foreach {check slack} [list setup $setup hold $hold] {
    set key ${mode}_${scene}_${check}_wns_ps
    if {$mode eq "func" && [dict exists $summary $key]} {
        set flow [dict get $summary $key]
        judge [expr {abs($slack - $flow) <= $tolerance}] \
            [format "%s slack %.1f ps, routed repair stage %.1f ps (within %.1f)" $check $slack $flow $tolerance]
    } elseif {$mode eq "func" && $corner in {SS FF}} {
        judge 0 "$check slack: $key missing from $build_dir/reports/eco_summary.txt"
    } else {
        puts [format "%s slack %.1f ps, not compared" $check $slack]
    }
}
if {$mode ne "func"} finish

# Write the figures that the timing views must reproduce. An arrival at an output counts from
# its launch edge, and an input's setup and hold limits count from its arrival at the pin.
set period [get_property [get_clocks core_clk] period]
set figures [open $build_dir/handoff_work/flat_$corner.txt w]
foreach {name delay} {tx_late max tx_early min} {
    set path [lindex [find_timing_paths -to [get_ports {phy_tx0_data[0]}] -path_delay $delay] 0]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    puts $figures "$name [expr {fmod($arrival, $period)}]"
}
foreach {name delay} {in_setup max in_hold min} {
    set path [lindex [find_timing_paths -from [get_ports {pl_tx_data[0]}] -path_delay $delay] 0]
    set points [get_property $path points]
    set start [get_property [lindex $points 0] arrival]
    set slack [get_property $path slack]
    puts $figures "$name [expr {$delay eq "max" ? $slack + $start : $start - $slack}]"
}
close $figures
puts "wrote $build_dir/handoff_work/flat_$corner.txt"
finish
