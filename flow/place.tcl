# lzc placement

source flow/load.tcl
read_stage 4_scan
read_constraints
price_power
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer the ports, so that every port that switches has a cell of its own at the edge. Hold
# the buffers, since repair otherwise removes some of them and leaves a port on a long net.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set port_buffers {}
foreach net [get_nets -of_objects [get_ports *]] {
    set pins [get_pins -of_objects $net]
    if {[llength $pins] != 1} continue
    set cell [get_cells -of_objects $pins]
    if {[get_property $cell ref_name] eq $port_buffer} { lappend port_buffers $cell }
}
set_dont_touch $port_buffers
puts "place: [llength $port_buffers] port buffers held"

# Hold the reset bypass selects as the RTL builds them. Restructured, they can join the raw reset
# to the functional path through a consensus term.
set bypass_cells [get_cells {*u_bypass *u_select_inv}]
set_dont_touch $bypass_cells
puts "place: [llength $bypass_cells] reset bypass cells held"

# Hold the lane group data and forwarded clock buffers at one type, so that their delays match
# at the pins. Repairs would otherwise resize or swap the data side only.
set lane_ports [get_ports {phy_tx0_* phy_tx1_* tx_fclk0 tx_fclk1}]
set lane_buffers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $lane_ports] -filter "direction == output"]]
set_dont_touch $lane_buffers

# Put the buffers in their lane group's band with the launch flops.
set block [ord::get_db_block]
foreach group {0 1} {
    set band [$block findGroup tx_lanes$group]
    foreach buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports "phy_tx${group}_* tx_fclk$group"]] -filter "direction == output"]] {
        $band addInst [$block findInst [get_full_name $buffer]]
    }
}
puts "place: [llength $lane_buffers] lane group output buffers held as $port_buffer"

# Fix every other port buffer in the free sites nearest its pin. A buffer between a pin and one
# load costs the same wire anywhere between the two, so the placer left some of them up to
# 110 um from their pins, and a timing view lumps that wire into the pin capacitance.
set dbu [$block getDbUnitsPerMicron]
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]

# Index the row pieces and the fixed cells by row.
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_pieces([$box yMin]) [list [$box xMin] [$box xMax]]
    set row_orient([$box yMin]) [$row getOrient]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_step} {
        lappend taken($y) [list [$box xMin] [$box xMax]]
    }
}

proc site_free {x y width} {
    if {![info exists ::row_pieces($y)]} { return 0 }
    set inside 0
    foreach piece $::row_pieces($y) {
        if {$x >= [lindex $piece 0] && $x + $width <= [lindex $piece 1]} { set inside 1 }
    }
    if {!$inside || ![info exists ::taken($y)]} { return $inside }
    foreach span $::taken($y) {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { return 0 }
    }
    return 1
}

# Search up to eight rows either side of each pin, taken into the core, for the free site
# closest to it.
set core [$block getCoreArea]
set edge_buffers [lmap buffer $port_buffers { expr {$buffer in $lane_buffers ? [continue] : $buffer} }]
set farthest 0.0
foreach buffer $edge_buffers {
    set inst [$block findInst [get_full_name $buffer]]
    set width [[$inst getMaster] getWidth]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { set pin [[lindex [$net getBTerms] 0] getBBox] }
    }
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    set want_x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set want_x [expr {[$core xMin] + round(double($want_x - [$core xMin]) / $site_step) * $site_step}]
    set want_row [expr {min(max(($pin_y - [$core yMin]) / $row_step, 0), [$core dy] / $row_step - 1)}]
    set best {}
    for {set offset 0} {$offset <= 8} {incr offset} {
        foreach row [lsort -unique [list [expr {$want_row - $offset}] [expr {$want_row + $offset}]]] {
            set y [expr {[$core yMin] + $row * $row_step}]
            for {set step 0} {$step <= 400} {incr step} {
                set found ""
                foreach x [list [expr {$want_x + $step * $site_step}] [expr {$want_x - $step * $site_step}]] {
                    if {[site_free $x $y $width]} { set found $x; break }
                }
                if {$found ne ""} break
            }
            if {$found eq ""} continue
            set cost [expr {abs($found + $width / 2 - $pin_x) + abs($y + $row_step / 2 - $pin_y)}]
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $found $y] }
        }
    }
    if {![llength $best]} { error "no free site near the pin of [$inst getName]" }
    lassign $best cost x y
    $inst setOrient $row_orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend taken($y) [list $x [expr {$x + $width}]]
    set farthest [expr {max($farthest, double($cost) / $dbu)}]
}
puts [format "place: %d port buffers fixed beside their pins, the farthest %.2f um from its pin" \
    [llength $edge_buffers] $farthest]

# Place, clock gates and flops together, with timing driving the net weights.
global_placement -timing_driven -density $place_density

# Repair slew, capacitance and fanout, the scan enable tree among them, on the placed wires.
estimate_parasitics -placement
repair_design

# Give each forwarded clock the delay of its own inverter and output buffer, timed from an
# ideal edge at the inverter as the launch flops get at their clock pins. With ideal clocks
# the lane group checks would otherwise charge these two cells to the data side only.
foreach clock {tx_fclk0 tx_fclk1} {
    set arcs {}
    set pin [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == output"]
    while {1} {
        set cell [get_cells -of_objects $pin]
        set input [get_pins -of_objects $cell -filter "direction == input"]
        lappend arcs $input $pin
        if {[string match CKINV* [get_property $cell ref_name]]} break
        set pin [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    }
    set_assigned_transition 0 $input
    set latency 0.0
    foreach {from to} $arcs {
        set latency [expr {$latency + [get_property [get_timing_edges -from $from -to $to] delay_max_rise]}]
    }
    set_clock_latency $latency [get_clocks $clock]
    puts [format "place: %s ideal latency %.1f ps through its inverter and output buffer" $clock $latency]
}

# Repair setup on the placed wires
repair_timing -setup

# Add the spare cells where the settings ask for them. They go in after setup repair, which
# ended 5 ps worse into the lane registers when it worked around them.
if {$spare_clusters > 0} {
    source flow/spares.tcl
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner with wires estimated from the placement.
estimate_parasitics -placement
set reports $build_dir/reports
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 30 -format end > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_cell_usage > $reports/place_cells.txt

# Count the cells by threshold flavour, taps and register files left out.
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
set fixed_area 0.0
array set vt_count {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock] || [$master getName] eq $tap_master} {
        set fixed_area [expr {$fixed_area + $area}]
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { incr vt_count($vt) }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# Write the figures of the run.
set summary [open $reports/place_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "cells %d" $cell_count]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
foreach vt {R L SL} {
    puts $summary [format "vt_%s_pct %.1f" $vt [expr {100.0 * $vt_count($vt) / $cell_count}]]
}
close $summary
puts [format "place: %d cells, SLVT %.1f%% (limit %.0f%%)" $cell_count [expr {100.0 * $vt_count(SL) / $cell_count}] \
    [expr {100.0 * $slvt_share_limit}]]

# Add the layout tool's own reports where the make include names them.
if {[info exists ::env(PLACE_REPORTS)]} {
    source $::env(PLACE_REPORTS)
}

save_stage 5_place
