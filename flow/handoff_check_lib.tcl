# lzc timing view of one mode and corner against the flat timing

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set view lzc_${mode}_$corner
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
    puts "handoff-check $::view.lib: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0}]
}

# Read the view, which must hold the block as one cell with its supplies, after the corner's
# cell libraries, which give the drivers of the constraints.
foreach lib [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }] {
    read_liberty $lib
}
read_liberty $handoff_dir/$view.lib
set cell [get_lib_cells -quiet $view/$design_top]
judge [llength $cell] "cell: $view.lib holds $design_top"
set in [open $handoff_dir/$view.lib]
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
set wrapper [open $work_dir/lzc_wrapper_${mode}_$corner.v w]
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
read_verilog $work_dir/lzc_wrapper_${mode}_$corner.v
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

# Read the figures of the flat timing: port, figure, clock and time.
if {[catch { open $work_dir/flat_${mode}_$corner.txt } flat]} {
    judge 0 "figures: no flat timing of $mode at $corner, $flat"
    finish
}
set reference [split [string trim [read $flat]] \n]
close $flat

# Apply the boundary of the constraints as handed over: clocks, margins, derates, drivers and
# loads. The derates on the register files name cells that the wrapper does not have. Each
# figure's port gets a zero delay on the clock that the flat timing found for it.
set in [open $handoff_dir/lzc_$mode.sdc]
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
    foreach figure $reference {
        lassign $figure port name clock time
        if {$name in {late early}} {
            set_output_delay 0 -clock $clock [get_ports $port]
        } else {
            set_input_delay 0 -clock $clock [get_ports $port]
        }
    }
} message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
judge [expr {!$status && [llength $boundary] >= 10 && ![regexp -line {^(Warning|Error)} $warnings]}] \
    "boundary: [llength $boundary] lines of lzc_$mode.sdc applied to the wrapper[expr {$status ? ", $message" : ""}]"
if {$status} finish

# Time the same arcs through the view and compare.
set labels {late "late clock-to-output" early "early clock-to-output" setup "latest arrival for setup" hold "earliest arrival for hold"}
foreach figure $reference {
    lassign $figure port name clock flat
    set label "$port [dict get $labels $name]"
    if {$name in {late early}} {
        set path [lindex [find_timing_paths -to [get_ports $port] -path_delay [expr {$name eq "late" ? "max" : "min"}]] 0]
    } else {
        set path [lindex [find_timing_paths -from [get_ports $port] -path_delay [expr {$name eq "setup" ? "max" : "min"}]] 0]
    }
    if {$path eq ""} {
        judge 0 "$label: no arc in the view"
        continue
    }
    set period [get_property [get_clocks $clock] period]
    set start [get_property [lindex [get_property $path points] 0] arrival]
    set slack [get_property $path slack]
    set time [dict get [list \
        late [expr {fmod([get_property [lindex [get_property $path points] end] arrival], $period)}] \
        early [expr {fmod([get_property [lindex [get_property $path points] end] arrival], $period)}] \
        setup [expr {$slack + $start}] \
        hold [expr {$start - $slack}]] $name]
    judge [expr {abs($time - $flat) <= $tolerance}] \
        [format "%s: view %.1f ps, flat %.1f ps (within %.1f)" $label $time $flat $tolerance]
}

# Return each exception between clocks as one entry for each pair of clocks: the kind, with the
# bound of a max delay, and the two clocks. The names either stand in get_clocks or index
# lzc_clock, and the variables of the constraints are put in first.
proc clock_pairs {text} {
    set pairs {}
    foreach line [split [regsub -all {\\\n\s*} $text { }] \n] {
        if {![regexp {^set_(max_delay|false_path)\s(.*)-from(.*)-to(.*)$} $line -> kind head from to]} continue
        if {[string match {*get_clocks*} $from$to] || [string match {*lzc_clock*} $from$to]} {
            set head [uplevel #0 [list subst -nocommands -nobackslashes $head]]
        } else {
            continue
        }
        if {$kind eq "max_delay"} {
            regexp {(\d+\.?\d*)\s*$} $to -> bound
            if {![info exists bound]} { regexp {(\d+\.?\d*)} $head -> bound }
            set kind "max_delay [format %.1f $bound]"
            unset bound
        } elseif {[string match *-hold* $head]} {
            set kind "false_path -hold"
        }
        set pattern {(?:get_clocks \{?|lzc_clock\()([\w ]+)}
        foreach {match sources} [regexp -all -inline $pattern $from] {
            foreach {match targets} [regexp -all -inline $pattern $to] {
                foreach source $sources {
                    foreach target $targets { lappend pairs [list $kind $source $target] }
                }
            }
        }
    }
    lsort -unique $pairs
}

# Read the crossing bounds for the top beside the view. Every bound between two clocks in the
# mode's constraints must stand in the file and be set between its clocks.
set in [open $handoff_dir/lzc_$mode.sdc]
set block [clock_pairs [read $in]]
close $in
sta::redirect_string_begin
set status [catch { read_sdc $handoff_dir/lzc_crossings.sdc } message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
set in [open $handoff_dir/lzc_crossings.sdc]
set written [clock_pairs [read $in]]
close $in
write_sdc -no_timestamp $work_dir/lzc_wrapper_${mode}_$corner.sdc
set in [open $work_dir/lzc_wrapper_${mode}_$corner.sdc]
set applied [clock_pairs [read $in]]
close $in
judge [expr {!$status && ![regexp -line {^(Warning|Error)} $warnings] && [llength $block] && $written eq $block && $applied eq $written}] \
    "crossings: [llength $block] bounds between two clocks in lzc_$mode.sdc, [llength $written] in lzc_crossings.sdc, [llength $applied] set beside the view[expr {$status ? ", $message" : ""}]"
finish
