# lzc timing view of one corner against the flat timing

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set work_dir $build_dir/handoff_work
set tolerance 3.0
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
    puts "handoff-check lzc_$::corner.lib: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0}]
}

# Read the view, which must hold the block as one cell with its supplies, after the corner's
# cell libraries, which give the drivers of the constraints.
foreach lib [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }] {
    read_liberty $lib
}
read_liberty $handoff_dir/lzc_$corner.lib
set cell [get_lib_cells -quiet lzc_$corner/$design_top]
judge [llength $cell] "cell: lzc_$corner.lib holds $design_top"
set in [open $handoff_dir/lzc_$corner.lib]
set supplies [regexp -all -inline {pg_pin\s*\(\s*"?(\w+)"?\s*\)} [read $in]]
close $in
set supplies [lsort [lmap {match name} $supplies { set name }]]
judge [expr {$supplies eq {VDD VSS}}] "supplies: [join $supplies {, }]"
if {![llength $cell]} finish

# Instantiate the block in a wrapper with the netlist's ports.
set in [open $handoff_dir/lzc.v]
set netlist [read $in]
close $in
set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $netlist]
set names {}
set bits 0
set wrapper [open $work_dir/lzc_wrapper_$corner.v w]
foreach {match direction range name} $declarations {
    lappend names $name
    if {$range eq ""} {
        incr bits
    } else {
        scan $range {[%d:%d]} high low
        incr bits [expr {abs($high - $low) + 1}]
    }
}
puts $wrapper "module lzc_wrapper ([join $names {, }]);"
foreach {match direction range name} $declarations {
    puts $wrapper "  $direction $range $name;"
}
puts $wrapper "  $design_top u_block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $work_dir/lzc_wrapper_$corner.v
if {[catch { link_design lzc_wrapper } message]} {
    judge 0 "wrapper: the view does not link under the netlist's ports, $message"
    finish
}

# Check that the view has one pin for each port bit of the netlist, each of them connected.
set pins [get_pins u_block/*]
set connected 0
foreach pin $pins {
    if {[get_nets -quiet -of_objects $pin] ni {{} NULL}} { incr connected }
}
judge [expr {[llength $pins] == $bits && $connected == $bits}] \
    "pins: [llength $pins] in the view, $connected connected, $bits port bits in the netlist"

# Apply the boundary of the constraints as handed over: clocks, margins, derates, drivers and
# loads. The derates on the register files name cells that the wrapper does not have.
set in [open $handoff_dir/lzc_func.sdc]
set boundary {}
foreach line [split [read $in] \n] {
    if {[regexp {^(set \w+ [-\d.]+|create_clock .*|set_clock_uncertainty .*|set_timing_derate [^\[]*|set_driving_cell .*|set_load .*)$} $line]} {
        lappend boundary $line
    }
}
close $in
sta::redirect_string_begin
set status [catch {
    foreach line $boundary {
        eval $line
    }
    set_propagated_clock [all_clocks]
    set_input_delay 0 -clock core_clk [get_ports {pl_tx_data[0]}]
    set_output_delay 0 -clock core_clk [get_ports {phy_tx0_data[0]}]
} message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
judge [expr {!$status && [llength $boundary] >= 10 && ![regexp -line {^(Warning|Error)} $warnings]}] \
    "boundary: [llength $boundary] lines of lzc_func.sdc applied to the wrapper[expr {$status ? ", $message" : ""}]"
if {$status} finish

# Read the figures of the flat timing.
if {[catch { open $work_dir/flat_$corner.txt } flat]} {
    judge 0 "figures: no flat timing of $corner, $flat"
    finish
}
set reference [read $flat]
close $flat

# Time the same arcs through the view and compare.
set period [get_property [get_clocks core_clk] period]
set figures {}
foreach {name delay} {tx_late max tx_early min} {
    set path [lindex [find_timing_paths -to [get_ports {phy_tx0_data[0]}] -path_delay $delay] 0]
    if {$path ne ""} {
        dict set figures $name [expr {fmod([get_property [lindex [get_property $path points] end] arrival], $period)}]
    }
}
foreach {name delay} {in_setup max in_hold min} {
    set path [lindex [find_timing_paths -from [get_ports {pl_tx_data[0]}] -path_delay $delay] 0]
    if {$path ne ""} {
        set start [get_property [lindex [get_property $path points] 0] arrival]
        set slack [get_property $path slack]
        dict set figures $name [expr {$delay eq "max" ? $slack + $start : $start - $slack}]
    }
}
set labels {
    tx_late "phy_tx0_data\[0\] late clock-to-output"
    tx_early "phy_tx0_data\[0\] early clock-to-output"
    in_setup "pl_tx_data\[0\] latest arrival for setup"
    in_hold "pl_tx_data\[0\] earliest arrival for hold"
}
dict for {name label} $labels {
    if {![dict exists $figures $name] || ![dict exists $reference $name]} {
        judge 0 "$label: no arc in the view or no figure of the flat timing"
        continue
    }
    set view [dict get $figures $name]
    set flat [dict get $reference $name]
    judge [expr {abs($view - $flat) <= $tolerance}] \
        [format "%s: view %.1f ps, flat %.1f ps (within %.1f)" $label $view $flat $tolerance]
}
finish
