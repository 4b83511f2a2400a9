# lzc functional ECO 1: new hash taps on the release layout

source flow/load.tcl
set start_db $::env(ECO_START_DB)
set reports $build_dir/reports

# Read the libraries of the slow and fast corners, then the release layout.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
foreach lib [concat $slow_libs $fast_libs $macro_libs] {
    read_liberty $lib
}
read_db $start_db

# Time both modes at both corners, as the routing stage does.
set scenes {}
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty [concat $slow_libs $macro_libs]
    define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libs $macro_libs]
    lappend scenes ${mode}_slow ${mode}_fast
}
set ::clock_tree_built 1
read_sdc -mode func $synth_sdc
read_sdc -mode shift $shift_sdc
set_mode func
source $rc_file
set_dont_use $layout_dont_use
set_wire_rc -clock -layer $wire_rc_clock_layer
set_routing_layers -signal $signal_layers -clock M5-M7
set_global_routing_layer_adjustment $signal_layers 0.25
set rules $platform_dir/rcx_patterns.rules

# Return the index taps of a hash, index bit 0 first.
proc index_taps {file} {
    set input [open $file]
    set text [read $input]
    close $input
    if {![regexp {INDEX_TAPS = \{([^\}]*)\}} $text -> body]} {
        error "eco1: no INDEX_TAPS in $file"
    }
    set taps [lmap {match value} [regexp -all -inline {32'h([0-9a-fA-F]{8})} $body] { expr {"0x$value"} }]
    if {[llength $taps] != 11} {
        error "eco1: [llength $taps] index taps in $file, not 11"
    }
    return [lreverse $taps]
}

# List the prefix bits that each index bit gains. Bits that lose a tap, and the bank bits, whose
# registers hold a decode, would need more than one gate and are refused.
set old_taps [index_taps rtl/tx_hash.sv]
set new_taps [index_taps $::env(ECO_SOURCE_DIR)rtl/tx_hash.sv]
set gains {}
for {set bit 0} {$bit < 11} {incr bit} {
    set old [lindex $old_taps $bit]
    set new [lindex $new_taps $bit]
    if {$old & ~$new} {
        error [format "eco1: index bit %d loses taps %08x" $bit [expr {$old & ~$new}]]
    }
    for {set tap 0} {$tap < 32} {incr tap} {
        if {($new & ~$old) >> $tap & 1} {
            if {$bit < 3} {
                error "eco1: bank bit $bit gains tap $tap"
            }
            lappend gains [list $bit $tap]
        }
    }
}
if {![llength $gains]} {
    error "eco1: the two hashes have the same taps"
}
puts "eco1: index bit and prefix bit gained: $gains"

# Time the release layout on extracted wires.
extract_parasitics -for_timing -ext_model_file $rules
foreach scene $scenes {
    puts [format "eco1: %s release, setup %.1f ps, hold %.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Find a register of the hash stage by its name.
set block [ord::get_db_block]
proc hash_register {name} {
    set inst [$::block findInst "u_tx_hash.$name\$_DFF_P_"]
    if {$inst eq "NULL"} {
        error "eco1: no register u_tx_hash.$name"
    }
    return $inst
}

# Open the edit, with the fill taken out so that the new cells find room.
remove_fillers
global_route -start_incremental
set db [ord::get_db]
set xor [$db findMaster XOR2x1_ASAP7_75t_R]
set xnor [$db findMaster XNOR2x1_ASAP7_75t_R]
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set added {}
set targets {}
set touched {}

# Return the nets that carry a register's value through its buffers and inverters, each with 1
# where it carries the inverse. The walk starts at one such net and goes back to the register.
proc value_tree {net inverted} {
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            set net [[$driver findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            break
        }
    }
    set tree [list [list $net $inverted]]
    for {set next 0} {$next < [llength $tree]} {incr next} {
        lassign [lindex $tree $next] net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $master]} {
                set flip 0
            } elseif {[string match INV* $master]} {
                set flip 1
            } else {
                continue
            }
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend tree [list [$output getNet] [expr {$inverted ^ $flip}]]
            }
        }
    }
    return $tree
}

# Return the net of a tree with a pin nearest to a cell, and its polarity.
proc nearest_net {tree inst} {
    lassign [$inst getLocation] x y
    set best {}
    set distance 1e18
    foreach item $tree {
        foreach iterm [[lindex $item 0] getITerms] {
            lassign [[$iterm getInst] getLocation] pin_x pin_y
            set here [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$here < $distance} {
                set distance $here
                set best $item
            }
        }
    }
    return $best
}

# Put each gained prefix bit into its register's input with one gate. The bit is taken from the
# net of its buffer tree nearest the register, by an XNOR where that net is inverted. A window
# bit from the new beat is what the stage's own copy of the beat takes in, and one from the
# previous beat is the tail register's inverted output.
foreach gain $gains {
    lassign $gain bit tap
    for {set position 0} {$position < 16} {incr position} {
        if {$bit == 10} {
            set target [hash_register "hash_half\[$position\]"]
        } else {
            set target [hash_register "hash_row\[[expr {7 * $position + $bit - 3}]\]"]
        }
        set window_bit [expr {8 * $position + $tap}]
        if {$window_bit >= 24} {
            set tree [value_tree [[[hash_register "hash_data\[[expr {$window_bit - 24}]\]"] findITerm D] getNet] 0]
        } else {
            set tree [value_tree [[[hash_register "previous_tail\[$window_bit\]"] findITerm QN] getNet] 1]
        }
        lassign [nearest_net $tree $target] source inverted
        set master [expr {$inverted ? $xnor : $xor}]
        set input [$target findITerm D]
        set old_net [$input getNet]
        set name eco1_hash_${bit}_$position
        set gate [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_out]
        $input disconnect
        $input connect $net
        [$gate findITerm A] connect $old_net
        [$gate findITerm B] connect $source
        [$gate findITerm Y] connect $net
        set location [$target getLocation]
        $gate setLocation [lindex $location 0] [lindex $location 1]
        $gate setPlacementStatus PLACED
        lappend added $gate
        lappend targets $target
        lappend touched $old_net $source
    }
}
puts "eco1: [llength $added] gates added"

# Legalize the given cells alone, with every other cell locked.
proc legalize_alone {cells} {
    set statuses {}
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $cells $inst] >= 0} continue
        lappend statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach {inst status} $statuses {
        $inst setPlacementStatus $status
    }
    foreach inst $cells {
        puts [format "eco1: %s (%s) at %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
}

# Route again only the given nets, whose pins changed, and close the edit.
proc route_again {nets} {
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $::reports/eco1_congestion.rpt
    detailed_route -output_drc $::reports/eco1_drc.rpt -top_routing_layer $::signal_layer_top \
        {*}$::route_options -verbose 1
    extract_parasitics -for_timing -ext_model_file $::rules
}

# Return the worst setup and hold slack at the edited registers.
proc edited_slack {} {
    set setup 1e9
    set hold 1e9
    foreach target $::targets {
        set pin [get_pins [$target getName]/D]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    return [list $setup $hold]
}

legalize_alone $added
set touched [lsort -unique $touched]
puts "eco1: [llength $touched] nets to route again, and [llength $added] new ones"
route_again $touched
foreach scene $scenes {
    puts [format "eco1: %s after the edit, setup %.1f ps, hold %.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
lassign [edited_slack] setup hold
puts [format "eco1: edited registers, setup %.1f ps, hold %.1f ps" $setup $hold]

# Repair the edited paths alone where they miss the margin: a new gate whose register misses
# setup is sized up, and one whose register misses hold drives it through a buffer. No other
# cell changes. The routed repair stage that follows would repair the whole design instead.
set margin [expr {[info exists ::env(ECO_SLACK_MARGIN)] ? $::env(ECO_SLACK_MARGIN) : 0}]
set repaired {}
set repaired_nets {}
global_route -start_incremental
foreach gate $added target $targets {
    set input [$target findITerm D]
    set pin [get_pins [$target getName]/D]
    if {[get_property $pin slack_max] < $margin} {
        $gate swapMaster [$db findMaster [string map {x1_ x2_} [[$gate getMaster] getName]]]
        lappend repaired $gate
        foreach iterm [$gate getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { lappend repaired_nets [$iterm getNet] }
        }
    } elseif {[get_property $pin slack_min] < $margin} {
        set output [$input getNet]
        set buffer [odb::dbInst_create $block $hold_buffer [$gate getName]_hold]
        set net [odb::dbNet_create $block [$gate getName]_hold_out]
        $input disconnect
        $input connect $net
        [$buffer findITerm A] connect $output
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        lappend added $buffer
        lappend repaired $buffer
        lappend repaired_nets $output $net
    }
}
if {[llength $repaired]} {
    puts "eco1: [llength $repaired] cells sized up or added on the edited paths"
    legalize_alone $repaired
    route_again $repaired_nets
    lassign [edited_slack] setup hold
    puts [format "eco1: edited registers after their repair, setup %.1f ps, hold %.1f ps" $setup $hold]
} else {
    global_route -end_incremental
    puts "eco1: every edited register meets the margin of $margin ps, so nothing is repaired"
}

# Write the figures of the edit.
foreach scene $scenes {
    puts [format "eco1: %s after the ECO, setup %.1f ps, hold %.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
set summary [open $reports/eco1_summary.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "cells_repaired [llength $repaired]"
puts $summary "nets_touched [llength $touched]"
puts $summary [format "edited_setup_ps %.1f" $setup]
puts $summary [format "edited_hold_ps %.1f" $hold]
close $summary

# Stop if a path misses, or an edited register the margin.
set failed {}
foreach scene $scenes {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
        lappend failed $scene
    }
}
if {$setup < $margin || $hold < $margin} {
    lappend failed "edited registers"
}
if {[llength $failed]} {
    puts "eco1: slack under the margin in [join $failed {, }]"
    exit 1
}

save_stage 7_route
