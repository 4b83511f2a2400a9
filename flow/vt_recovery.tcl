# lzc threshold recovery

set vt_started [clock seconds]
set vt_block [ord::get_db_block]

# Return the threshold tag of a master name, or nothing for cells without flavours.
proc vt_tag {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
        return $tag
    }
    return ""
}

# Count the cells of each flavour as the layout checks do, without fillers, taps and macros.
proc vt_shares {} {
    array set count {R 0 L 0 SL 0 other 0}
    foreach inst [$::vt_block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        set tag [vt_tag [$master getName]]
        if {$tag eq ""} { set tag other }
        incr count($tag)
    }
    set total [expr {$count(R) + $count(L) + $count(SL) + $count(other)}]
    return [list $total $count(SL) $count(L) $count(R)]
}

# Return the leakage and total power of the kit's cells in one scene, in mW, register files
# left out. Without activity files the total is only indicative.
proc vt_power {scene} {
    with_output_to_variable text { report_power -scene $scene -digits 4 }
    foreach line [split $text \n] {
        if {[regexp {^(Macro|Total)\s+\S+\s+\S+\s+(\S+)\s+(\S+)} $line -> group leakage total]} {
            set power($group) [list $leakage $total]
        }
    }
    lassign $power(Total) leakage total
    lassign $power(Macro) macro_leakage macro_total
    return [list [expr {1e3 * ($leakage - $macro_leakage)}] [expr {1e3 * ($total - $macro_total)}]]
}

# Return the worst setup or hold slack over the pins of a cell in every scene, clock pins left out.
proc vt_cell_slack {cell check} {
    set worst Inf
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} continue
        set slack [get_property $pin slack_$check]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# Record the figures that the recovery must keep.
proc vt_figures {} {
    set figures {}
    foreach scene $::scenes {
        lappend figures [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]
    }
    lappend figures [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
    return $figures
}

# Check setup against the margin and hold against zero in every scene, each floor lowered to
# where the scene started, and no new slew or capacitance violations.
proc vt_met {} {
    foreach scene $::scenes {
        if {[worst_slack -max -scene $scene] < $::vt_setup_floor($scene)} { return 0 }
        if {[worst_slack -min -scene $scene] < $::vt_hold_floor($scene)} { return 0 }
    }
    if {[sta::max_slew_violation_count] > $::vt_slew_start} { return 0 }
    if {[sta::max_capacitance_violation_count] > $::vt_capacitance_start} { return 0 }
    return 1
}

# Swap cells to another flavour of the same footprint.
proc vt_swap {cells tag} {
    foreach cell $cells {
        replace_cell $cell [regsub {_(SL|L|R)$} [get_property $cell ref_name] _$tag]
    }
}

# Swap a batch and return the cells that may stay. Cells whose own slack fell under a floor go
# back first. Where the rest still fails, a neighbour on a shared net is at fault, so the rest
# goes back and each half is tried again.
proc vt_try {cells from to} {
    vt_swap $cells $to
    if {[vt_met]} {
        return $cells
    }
    set kept {}
    set failed {}
    foreach cell $cells {
        if {[vt_cell_slack $cell max] < $::vt_cell_floor || [vt_cell_slack $cell min] < $::vt_cell_hold_floor} {
            lappend failed $cell
        } else {
            lappend kept $cell
        }
    }
    vt_swap $failed $from
    if {[llength $failed] && [vt_met]} {
        return $kept
    }
    vt_swap $kept $from
    if {[llength $kept] <= 1} {
        return {}
    }
    set half [expr {[llength $kept] / 2}]
    return [concat [vt_try [lrange $kept 0 [expr {$half - 1}]] $from $to] [vt_try [lrange $kept $half end] $from $to]]
}

# Hold the clock network, with the clock gates and the cells of the forwarded clocks, in both
# modes. Registers are sinks of the trees and stay free.
foreach mode {func shift} {
    set_mode $mode
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_property $source direction] eq "output"} {
                set network [get_fanin -to $source -only_cells -flat]
            } else {
                set network [get_fanout -from $source -only_cells -flat]
            }
            foreach cell $network {
                set inst [sta::sta_to_db_inst $cell]
                if {$inst eq "NULL" || $inst eq ""} continue
                if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} continue
                set vt_held([$inst getName]) 1
            }
        }
    }
}
set_mode func

# Hold the dont_touch cells, and the drivers of dont_touch nets, which launch the lane groups
# in step with the forwarded clocks.
foreach inst [$vt_block getInsts] {
    if {[$inst isDoNotTouch]} {
        set vt_held([$inst getName]) 1
    }
}
foreach net [$vt_block getNets] {
    if {![$net isDoNotTouch]} continue
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set vt_held([[$term getInst] getName]) 1
        }
    }
}

# Hold the registers as well where the settings ask. A register of another flavour loads its
# clock pin differently, which moves the tree's arrivals by a few tenths of a ps.
if {!$vt_recovery_registers} {
    foreach cell [get_cells * -filter "is_sequential == 1"] {
        set vt_held([[sta::sta_to_db_inst $cell] getName]) 1
    }
}

# Figures before the swaps
lassign [vt_shares] vt_cells vt_slvt_before vt_lvt_before vt_rvt_before
lassign [vt_power [lindex $scenes 0]] vt_leakage_before vt_power_before
set vt_figures_before [vt_figures]
set vt_slew_start [lindex $vt_figures_before end-1]
set vt_capacitance_start [lindex $vt_figures_before end]
set vt_cell_floor $vt_recovery_margin
set vt_cell_hold_floor 0.0
foreach scene $scenes {
    set vt_setup_floor($scene) [expr {min($vt_recovery_margin, [worst_slack -max -scene $scene])}]
    set vt_hold_floor($scene) [expr {min(0.0, [worst_slack -min -scene $scene])}]
    set vt_cell_floor [expr {min($vt_cell_floor, $vt_setup_floor($scene))}]
    set vt_cell_hold_floor [expr {min($vt_cell_hold_floor, $vt_hold_floor($scene))}]
}
puts [format "eco: recovery from %d cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%, leakage %.3f mW, %d cells held" \
    $vt_cells [expr {100.0 * $vt_slvt_before / $vt_cells}] [expr {100.0 * $vt_lvt_before / $vt_cells}] \
    [expr {100.0 * $vt_rvt_before / $vt_cells}] $vt_leakage_before [array size vt_held]]

# Raise SLVT to LVT over the whole design first, since that step saves the most leakage a cell,
# then LVT to RVT. Each step takes the cells in batches from the largest slack down, each cell
# checked again against the floor before its batch, since earlier batches used up slack.
set vt_batch_size 1000
foreach {from to} {SL L L R} {
    set names {}
    foreach inst [$vt_block getInsts] {
        set name [$inst getName]
        if {![info exists vt_held($name)] && [vt_tag [[$inst getMaster] getName]] eq $from} {
            lappend names $name
        }
    }
    set candidates {}
    foreach name [lsort $names] {
        set cell [get_cells $name]
        set target [regsub {_(SL|L|R)$} [get_property $cell ref_name] _$to]
        if {[get_lib_cells -quiet */$target] eq ""} continue
        set slack [vt_cell_slack $cell max]
        if {$slack > $vt_cell_floor} {
            lappend candidates [list $cell $slack]
        }
    }
    set candidates [lsort -real -decreasing -index 1 $candidates]
    set swapped 0
    set tried 0
    for {set start 0} {$start < [llength $candidates]} {incr start $vt_batch_size} {
        set batch {}
        foreach entry [lrange $candidates $start [expr {$start + $vt_batch_size - 1}]] {
            set cell [lindex $entry 0]
            if {[vt_cell_slack $cell max] > $vt_cell_floor} { lappend batch $cell }
        }
        if {![llength $batch]} continue
        set kept [vt_try $batch $from $to]
        incr tried [llength $batch]
        incr swapped [llength $kept]
        puts [format "eco: %s to %s, batch from %.1f ps of slack, %d of %d cells swapped, func_slow setup %.1f ps" \
            $from $to [lindex $candidates $start 1] [llength $kept] [llength $batch] [worst_slack -max -scene [lindex $scenes 0]]]
    }
    set vt_swapped($from$to) $swapped
    puts "eco: $from to $to, $swapped of $tried cells swapped from [llength $candidates] candidates"
}

# Figures after the swaps
lassign [vt_shares] vt_cells vt_slvt_after vt_lvt_after vt_rvt_after
lassign [vt_power [lindex $scenes 0]] vt_leakage_after vt_power_after
set vt_figures_after [vt_figures]
set vt_report [open $reports/vt_recovery.txt w]
puts $vt_report "cells $vt_cells"
foreach {name before after} [list \
    slvt_pct [expr {100.0 * $vt_slvt_before / $vt_cells}] [expr {100.0 * $vt_slvt_after / $vt_cells}] \
    lvt_pct [expr {100.0 * $vt_lvt_before / $vt_cells}] [expr {100.0 * $vt_lvt_after / $vt_cells}] \
    rvt_pct [expr {100.0 * $vt_rvt_before / $vt_cells}] [expr {100.0 * $vt_rvt_after / $vt_cells}] \
    leakage_mw $vt_leakage_before $vt_leakage_after \
    power_mw $vt_power_before $vt_power_after] {
    puts $vt_report [format "%s_before %.3f\n%s_after %.3f" $name $before $name $after]
}
set index 0
foreach scene $scenes {
    foreach check {setup hold} {
        set before [lindex $vt_figures_before $index]
        set after [lindex $vt_figures_after $index]
        puts $vt_report [format "%s_%s_wns_ps_before %.1f\n%s_%s_wns_ps_after %.1f" $scene $check $before $scene $check $after]
        puts [format "eco: %s %s %.1f ps before the recovery, %.1f ps after" $scene $check $before $after]
        incr index
    }
}
puts $vt_report "slew_violations [lindex $vt_figures_after end-1]"
puts $vt_report "capacitance_violations [lindex $vt_figures_after end]"
puts $vt_report "swapped_slvt_to_lvt $vt_swapped(SLL)"
puts $vt_report "swapped_lvt_to_rvt $vt_swapped(LR)"
puts $vt_report "held_cells [array size vt_held]"
puts $vt_report "seconds [expr {[clock seconds] - $vt_started}]"
close $vt_report
puts [format "eco: SLVT %.1f%% to %.1f%%, LVT %.1f%% to %.1f%%, RVT %.1f%% to %.1f%% of %d cells" \
    [expr {100.0 * $vt_slvt_before / $vt_cells}] [expr {100.0 * $vt_slvt_after / $vt_cells}] \
    [expr {100.0 * $vt_lvt_before / $vt_cells}] [expr {100.0 * $vt_lvt_after / $vt_cells}] \
    [expr {100.0 * $vt_rvt_before / $vt_cells}] [expr {100.0 * $vt_rvt_after / $vt_cells}] $vt_cells]
puts [format "eco: leakage at %s %.3f mW to %.3f mW, power %.2f mW to %.2f mW with default activity" \
    [lindex $scenes 0] $vt_leakage_before $vt_leakage_after $vt_power_before $vt_power_after]
puts "eco: threshold recovery took [expr {[clock seconds] - $vt_started}] s"
