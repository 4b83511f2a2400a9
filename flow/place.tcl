# lzc placement

source flow/load.tcl
read_stage 4_scan
read_constraints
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
