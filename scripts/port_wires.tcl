# Port wires of lzc

source flow/load.tcl
set layout_db $build_dir/9_final.odb
if {[info exists ::env(LAYOUT_DB)]} { set layout_db $::env(LAYOUT_DB) }
set table_file $build_dir/reports/port_wires.txt
if {[info exists ::env(PORT_WIRES)]} { set table_file $::env(PORT_WIRES) }

# Read both corners' libraries and the layout.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
foreach lib [concat $slow_libs $fast_libs $macro_libs] {
    read_liberty $lib
}
read_db $layout_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the functional mode at both corners on the extracted wires.
set_mode func
define_scene func_slow -mode func -liberty [concat $slow_libs $macro_libs]
define_scene func_fast -mode func -liberty [concat $fast_libs $macro_libs]
set ::clock_tree_built 1
read_sdc -mode func $synth_sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts "port wires: $layout_db extracted"

# Name the edge of the die that a pin stands on.
set die [$block getDieArea]
proc edge {x y} {
    set distances [list \
        north [expr {[$::die yMax] - $y}] south [expr {$y - [$::die yMin]}] \
        west [expr {$x - [$::die xMin]}] east [expr {[$::die xMax] - $x}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    return $nearest
}

# For every port, measure the wire to the cell pin at its other end: the distance from the pin
# to the farthest cell on the net, the routed length and the extracted wire capacitance.
set rows {}
set missing 0
set unrouted 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net in {NULL ""} || [$net getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far 0
    set cells {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell_box [$inst getBBox]
        set distance [expr {abs(([$cell_box xMin] + [$cell_box xMax]) / 2 - $pin_x) + abs(([$cell_box yMin] + [$cell_box yMax]) / 2 - $pin_y)}]
        if {$distance >= $far} {
            set far $distance
            set farthest [[$inst getMaster] getName]
        }
        lappend cells $inst
    }
    set wire [$net getWire]
    if {$wire in {NULL ""}} {
        set routed "-"
        if {[llength $cells]} { incr unrouted }
    } else {
        set routed [format %.1f [expr {double([$wire getLength]) / $dbu}]]
    }
    with_output_to_variable text { report_net -digits 2 [get_nets [$net getName]] }
    if {![regexp {Wire capacitance:\s+(-?[\d.]+)} $text -> wire_cap]} {
        set wire_cap ""
        incr missing
    }
    set port [get_ports [$bterm getName]]
    set slacks [lmap property {slack_max slack_min} {
        set slack [get_property $port $property]
        expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.1f $slack] : "-"}
    }]
    lappend rows [list [$bterm getName] [edge $pin_x $pin_y] [string tolower [$bterm getIoType]] \
        [llength $cells] [expr {[llength $cells] ? $farthest : "none"}] [format %.1f [expr {double($far) / $dbu}]] $routed $wire_cap {*}$slacks]
}

if {$missing} {
    puts "port wires: FAIL, no wire capacitance read for $missing ports"
    exit 1
}

# Write the table, largest wire capacitance first.
set rows [lsort -decreasing -real -index 7 $rows]
set table [open $table_file w]
puts $table [format "%-20s %-6s %-7s %5s %-28s %9s %9s %9s %9s %9s" port edge dir cells "farthest cell" \
    dist_um route_um wire_fF setup_ps hold_ps]
foreach row $rows {
    puts $table [format "%-20s %-6s %-7s %5d %-28s %9.1f %9s %9s %9s %9s" {*}$row]
}
close $table
foreach row [lrange $rows 0 9] {
    puts [format "port wires: %-20s %-5s %6.1f um to %s, routed %s um, %s fF" [lindex $row 0] [lindex $row 1] [lindex $row 5] [lindex $row 4] [lindex $row 6] [lindex $row 7]]
}
puts "port wires: [llength $rows] ports in $table_file"
if {$unrouted} {
    puts "port wires: FAIL, $unrouted port nets of $layout_db have no wires"
    exit 1
}
