# Clock tree table of lzc

source flow/load.tcl
set layout_db $build_dir/9_final.odb
if {[info exists ::env(LAYOUT_DB)]} { set layout_db $::env(LAYOUT_DB) }
set corner ss
if {[info exists ::env(TREE_CORNER)]} { set corner $::env(TREE_CORNER) }
set tree_clocks {rx_fclk0 rx_fclk1}
if {[info exists ::env(TREE_CLOCKS)]} { set tree_clocks $::env(TREE_CLOCKS) }
set table_file $build_dir/reports/rx_tree_$corner.txt
if {[info exists ::env(TREE_TABLE)]} { set table_file $::env(TREE_TABLE) }

# Stop with a reason, leaving no table behind.
proc refuse {message} {
    puts "clock tree table: $message"
    file delete $::table_file
    exit 1
}

# Pick the corner's libraries. The register files have one view.
switch -- $corner {
    ss { set libraries $slow_libs }
    ff { set libraries [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }] }
    default { refuse "no corner $corner, only ss and ff" }
}
set inputs [concat $layout_db $synth_sdc $libraries $macro_libs]
set unreadable [lmap file $inputs { expr {[file readable $file] ? [continue] : $file} }]
if {[llength $unreadable]} {
    refuse "cannot read [join $unreadable {, }]"
}

# Read the libraries and the layout.
foreach lib [concat $libraries $macro_libs] {
    read_liberty $lib
}
read_db $layout_db
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]

# Refuse a layout with unrouted nets, because its arrivals would rest on no wires.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] in {NULL ""}} { incr unrouted }
}
if {$unrouted} {
    refuse "$unrouted signal nets of $layout_db have no wires, so nothing is measured"
}
puts "clock tree table: every signal net of $layout_db is routed"

# Time the functional mode on extracted wires with propagated clocks.
set ::clock_tree_built 1
read_sdc $synth_sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts "clock tree table: parasitics extracted, $corner corner"

# Return the late arrival at a pin from a clock's rising edge, or NA. An inverted pin
# carries the falling transition, so the later of the two that are timed is taken.
set unmeasured 0
proc late_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set found {}
    foreach line [split $text \n] {
        if {[string first "($clock ^) " $line] != 0} continue
        foreach {match edge early late} [regexp -all -inline {([rf]) (-?[\d.]+):(-?[\d.]+)} $line] {
            lappend found $late
        }
    }
    if {![llength $found]} {
        incr ::unmeasured
        puts "clock tree table: no $clock arrival at $pin"
        return NA
    }
    format %.1f [tcl::mathfunc::max {*}$found]
}

# Return the routed length of a net in um.
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire in {NULL ""}} { return 0.0 }
    format %.1f [expr {[$wire getLength] / $::units}]
}

# Return the sinks on a net, each input pin and output port.
proc fanout {net} {
    set count 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} { incr count }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

# Walk each tree down from its port. Flops and latches end it, clock gates and all logic pass it.
set table [open $table_file w]
puts $table "# made by scripts/clock_tree_table.tcl"
puts $table "# layout $layout_db"
puts $table "# corner $corner"
if {![catch {exec git describe --always --dirty} commit]} { puts $table "# commit $commit" }
puts $table [join {clock level kind name master driver in_ps out_ps fanout wire_um x_um y_um distance_um} \t]
foreach clock $tree_clocks {
    set port [$block findBTerm $clock]
    if {$port in {NULL ""}} { refuse "no port $clock in $layout_db" }
    set box [$port getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set net [$port getNet]
    puts $table [join [list $clock 0 port $clock - - - - [fanout $net] [wire_length $net] \
        [format %.2f $pin_x] [format %.2f $pin_y] 0.0] \t]

    set cells 0
    set registers 0
    set seen {}
    set queue [list [list $net 0 $clock]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level driver
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            lassign [$iterm getAvgXY] placed x y
            set x [expr {$x / $units}]
            set y [expr {$y / $units}]
            set distance [format %.1f [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
            set input [late_arrival $name/[[$iterm getMTerm] getName] $clock]
            set place [list [format %.2f $x] [format %.2f $y] $distance]
            if {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
                puts $table [join [list $clock [expr {$level + 1}] register $name $master $driver $input - - - {*}$place] \t]
                incr registers
                continue
            }
            set kind [expr {[string match ICG* $master] ? "gate" : "cell"}]
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] in {NULL ""}} continue
                set next [$output getNet]
                set arrival [late_arrival $name/[[$output getMTerm] getName] $clock]
                puts $table [join [list $clock [expr {$level + 1}] $kind $name $master $driver $input $arrival \
                    [fanout $next] [wire_length $next] {*}$place] \t]
                lappend queue [list $next [expr {$level + 1}] $name]
                incr cells
            }
        }
    }
    puts "clock tree table: $clock, $cells tree cells, $registers registers"
    if {!$registers} {
        incr unmeasured
        puts "clock tree table: $clock reaches no register"
    }
}
close $table

puts "clock tree table: $table_file"
puts "clock tree table: $unmeasured arrivals not measured"
exit [expr {$unmeasured ? 1 : 0}]
