# Floorplan and scan check of a placed lzc

source flow/settings.tcl
set def_file $::env(CHECK_DEF)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc pass {text} { puts "pass: $text" }
proc fail {text} {
    puts "FAIL: $text"
    incr ::failures
}
proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} { pass $text } else { fail $text }
}
proc um {value} { expr {double($value) / $::dbu} }

# the flow's own settings
check {$core_utilization == 0.62} "settings: core utilization target 62% ($core_utilization)"
check {$aspect_width_to_height == 1.5} "settings: outline 1.5 to 1 ($aspect_width_to_height)"
check {[lindex [split $signal_layers -] end] eq $signal_layer_top && $signal_layer_top eq "M7"} "settings: signals routed up to M7 ($signal_layers)"
check {$pin_layer_horizontal in {M4 M6} && $pin_layer_vertical in {M5 M7}} "settings: pins on $pin_layer_horizontal and $pin_layer_vertical"
check {$macro_halo >= 2.0} "settings: macro halo $macro_halo um"
check {$core_scan_chains + [llength $scan_chain_clocks] - 1 == 20} "settings: 20 scan chains"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
check {abs($ratio - 1.5) <= 0.02} [format "outline %.2f x %.2f um, ratio %.3f" $die_width $die_height $ratio]
check {$die_width > $die_height} "outline: long edges north and south"
set frozen_core_width [expr {$frozen_core_sites * $site_width}]
set frozen_core_height [expr {$frozen_core_rows * $row_height}]
check {abs([um [$core dx]] - $frozen_core_width) < 0.001 && abs([um [$core dy]] - $frozen_core_height) < 0.001} \
    [format "outline: core %.3f x %.3f um, frozen at %.3f x %.3f um" [um [$core dx]] [um [$core dy]] $frozen_core_width $frozen_core_height]

# utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
check {abs($utilization - $core_utilization) <= 0.05} [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100.0 * $utilization}] $cell_area $macro_area $core_area]

# regions of the plan
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set receive_x1 [expr {$core_x0 + ($core_x1 - $core_x0) / 3.0}]

# macros: count, region, orientation, pairs and pin channels
set found {table 0 tx 0 rx 0}
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    set orient [$inst getOrient]
    if {$master eq "fakeregfile_128x64" && [regexp {u_cand_table\.g_bank\[\d+\]\.} $name]} {
        dict incr found table
        check {$x0 >= $receive_x1} "$name in the transmit two thirds"
        lappend table_bottoms $y0
    } elseif {$master eq "fakeregfile_128x64" && [regexp {u_tx_history\.g_copy\[\d+\]\.g_half\[\d+\]\.} $name]} {
        dict incr found tx
        check {$x0 >= $receive_x1} "$name in the transmit two thirds"
        lappend history_tops $y1
    } elseif {$master eq "fakeregfile_64x64" && [regexp {u_rx_history\.g_bank\[\d+\]\.} $name]} {
        dict incr found rx
        set middle [expr {0.5 * ($y0 + $y1)}]
        check {$x1 <= $receive_x1} "$name in the receive third"
        check {abs($middle - 0.5 * ($core_y0 + $core_y1)) <= 0.1 * ($core_y1 - $core_y0)} "$name at mid height"
    } else {
        fail "macro $name ($master) is not one of the planned register files"
        continue
    }
    check {$orient in {R0 MY}} "$name stands at $orient"

    # Its back must touch the back of its partner, mirrored.
    set partner ""
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMin] != [$box yMin]} continue
        if {$orient eq "R0" && [$other_box xMin] == [$box xMax] && [$other getOrient] eq "MY"} { set partner $other }
        if {$orient eq "MY" && [$other_box xMax] == [$box xMin] && [$other getOrient] eq "R0"} { set partner $other }
    }
    check {$partner ne ""} "$name stands back to back with its partner"

    # The pin edge must face a channel to the logic, clear of other macros and the core edge.
    set channel [expr {$orient eq "R0" ? $x0 - $core_x0 : $core_x1 - $x1}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [um [$other_box yMax]] <= $y0 || [um [$other_box yMin]] >= $y1} continue
        if {$orient eq "R0" && [um [$other_box xMax]] <= $x0} { set channel [expr {min($channel, $x0 - [um [$other_box xMax]])}] }
        if {$orient eq "MY" && [um [$other_box xMin]] >= $x1} { set channel [expr {min($channel, [um [$other_box xMin]] - $x1)}] }
    }
    check {$channel >= 2.0 * $macro_halo + 2.0} [format "%s pins face a channel of %.1f um" $name $channel]
}
check {[dict get $found table] == 8 && [dict get $found tx] == 8 && [dict get $found rx] == 4} "register files found: $found"
if {[info exists table_bottoms] && [info exists history_tops]} {
    check {[tcl::mathfunc::min {*}$table_bottoms] > [tcl::mathfunc::max {*}$history_tops]} "candidate table row above the transmit history row"
}

# keep-outs: no cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
set keep_outs [lmap macro $macros {
    set keep [$macro getBBox]
    list [expr {[$keep xMin] - $halo}] [expr {[$keep yMin] - $halo}] [expr {[$keep xMax] + $halo}] [expr {[$keep yMax] + $halo}] [$macro getName]
}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach keep $keep_outs {
        lassign $keep kx0 ky0 kx1 ky1 macro
        if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
            if {$intruders < 5} { puts "  [$inst getName] inside the halo of $macro" }
            incr intruders
        }
    }
}
check {$intruders == 0} "no cell inside a macro halo ($intruders found)"

# pins: side, layer and order
set sides {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$pin_box getTechLayer] getName]
    set x [expr {0.5 * ([um [$pin_box xMin]] + [um [$pin_box xMax]])}]
    set y [expr {0.5 * ([um [$pin_box yMin]] + [um [$pin_box yMax]])}]
    if {[$pin_box yMax] == [$die yMax]} {
        set side north
    } elseif {[$pin_box yMin] == [$die yMin]} {
        set side south
    } elseif {[$pin_box xMin] == [$die xMin]} {
        set side west
    } elseif {[$pin_box xMax] == [$die xMax]} {
        set side east
    } else {
        set side inside
    }
    dict set sides $name [list $side $x $y $layer]
    if {[[$pin_box getTechLayer] getRoutingLevel] > 7} { fail "port $name on $layer, above M7" }
}
proc expect_side {pattern side {x0 -1e9} {x1 1e9}} {
    set count 0
    set wrong {}
    dict for {name place} $::sides {
        if {![string match $pattern $name]} continue
        incr count
        lassign $place at x
        if {$at ne $side || $x < $x0 || $x > $x1} { lappend wrong $name }
    }
    set span [expr {$x0 > -1e8 || $x1 < 1e8 ? [format " from %.1f to %.1f um" [expr {max($x0, 0.0)}] [expr {min($x1, $::die_width)}]] : ""}]
    check {$count > 0 && ![llength $wrong]} "ports $pattern ($count) on the $side edge$span [lrange $wrong 0 3]"
}
lassign [dict get $sides core_clk] clock_side clock_x
check {$clock_side eq "north" && abs($clock_x - 0.5 * $die_width) <= 1.0} [format "core_clk at the middle of the north edge (%.2f of %.2f)" $clock_x $die_width]
expect_side pl_tx_* north $clock_x
expect_side pl_rx_* north $core_x0 $receive_x1
expect_side ll_* north
expect_side core_rst_n north
expect_side phy_tx* south $receive_x1 $core_x1
expect_side tx_fclk* south $receive_x1 $core_x1
expect_side phy_rx* south $core_x0 $receive_x1
expect_side rx_fclk* south $core_x0 $receive_x1
expect_side rx*_rst_n south $core_x0 $receive_x1
expect_side ring_* west
expect_side scan_* west
expect_side test_mode west
set unchecked [lmap name [dict keys $sides] {
    expr {[regexp {^(core_clk|core_rst_n|pl_.*|ll_.*|phy_.*|tx_fclk.|rx_fclk.|rx._rst_n|ring_.*|scan_.*|test_mode)$} $name] ? [continue] : $name}
}]
check {![llength $unchecked]} "every port has a planned side [lrange $unchecked 0 3]"

# Each lane group's pins must be contiguous on the south edge, with the clock in the middle.
set south [lsort -real -index 1 [lmap {name place} $sides { expr {[lindex $place 0] eq "south" ? [list $name [lindex $place 1]] : [continue]} }]]
set south_names [lmap item $south { lindex $item 0 }]
foreach {group clock} {phy_tx0_* tx_fclk0 phy_tx1_* tx_fclk1 phy_rx0_* rx_fclk0 phy_rx1_* rx_fclk1} {
    set members [lsearch -all $south_names $group]
    lappend members [lsearch $south_names $clock]
    if {[string match phy_rx* $group]} { lappend members [lsearch $south_names "rx[string index $group 6]_rst_n"] }
    set members [lsort -integer $members]
    set first [lindex $members 0]
    set last [lindex $members end]
    set middle [expr {0.5 * ($first + $last)}]
    set position [lsearch $south_names $clock]
    check {$last - $first + 1 == [llength $members] && abs($position - $middle) <= 1.0} \
        "lane group $group contiguous ([llength $members] pins) with $clock in the middle"
}

# routing layers: signal wires (if any) and supply straps
set high_signal 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    foreach shape [$wire getShapes] {
        if {[[$shape getTechLayer] getRoutingLevel] > 7} { incr high_signal }
    }
}
check {$high_signal == 0} "no signal wire above M7 ($high_signal shapes)"
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} { dict set supply_layers [[$shape getTechLayer] getName] 1 }
        }
    }
}
check {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]} "supply straps on M8 and M9 ([lsort [dict keys $supply_layers]])"

# scan chains: trace each from scan_in to scan_out through flops, buffers and inverters
proc is_flop {inst} {
    regexp {^(DFFHQN|DFFLQN|SDFH|SDFL)x\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]
}
proc is_repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}
proc net_driver {net} {
    if {$net eq "NULL" || $net eq ""} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

# Trace a clock pin back through repeaters and clock gates to its port, once for each clock net.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {![info exists ::clock_ports($net)]} { set ::clock_ports($net) [trace_clock [$inst findITerm CLK]] }
    return $::clock_ports($net)
}
proc trace_clock {iterm} {
    for {set step 0} {$step < 64} {incr step} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq ""} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set iterm [$cell findITerm CLK]
        } elseif {[is_repeater $cell]} {
            set iterm [lindex [lmap pin [$cell getITerms] { expr {[$pin getIoType] eq "INPUT" && [$pin getSigType] eq "SIGNAL" ? $pin : [continue]} }] 0]
        } else {
            return ""
        }
    }
    return ""
}

# Find the scan inputs and scan outputs that a net reaches through repeaters.
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set cell [$iterm getInst]
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [is_flop $cell]} {
                lappend found $iterm
            } elseif {[is_repeater $cell]} {
                foreach pin [$cell getITerms] {
                    if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} { lappend queue [$pin getNet] }
                }
            }
        }
    }
    return $found
}

set expected_clocks {}
for {set chain 0} {$chain < $core_scan_chains} {incr chain} { lappend expected_clocks core_clk }
lappend expected_clocks {*}[lrange $scan_chain_clocks 1 end]
set on_chains {}
for {set chain 0} {$chain < 20} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set expected [lindex $expected_clocks $chain]
    if {$port eq "NULL" || $port eq ""} {
        fail "scan chain $chain: no scan_in port"
        continue
    }
    set net [$port getNet]
    set clocks {}
    set length 0
    set ending ""
    while {1} {
        if {$net eq "NULL" || $net eq ""} { set ending "an open net"; break }
        set loads [scan_loads $net]
        if {[llength $loads] != 1} { set ending "[llength $loads] scan loads on [$net getName]"; break }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            set ending [$load getName]
            break
        }
        set flop [$load getInst]
        if {[dict exists $on_chains $flop]} { set ending "a loop at [$flop getName]"; break }
        dict set on_chains $flop $chain
        dict set clocks [clock_port $flop] 1
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    check {$ending eq "scan_out\[$chain\]" && [dict keys $clocks] eq [list $expected]} \
        "scan chain $chain: $length flops on [dict keys $clocks], ends at $ending"
}

# Every scan flop is on a chain, and no reset synchronizer flop is.
set loose 0
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]] && ![dict exists $on_chains $inst]} { incr loose }
}
check {$loose == 0} "every scan flop is on a chain ($loose off)"
set reset_on_chain 0
dict for {flop chain} $on_chains {
    set driver [net_driver [[$flop findITerm D] getNet]]
    while {$driver ne "" && ![string match *dbBTerm* $driver] && [is_repeater [$driver getInst]]} {
        set input [lindex [lmap pin [[$driver getInst] getITerms] { expr {[$pin getIoType] eq "INPUT" && [$pin getSigType] eq "SIGNAL" ? $pin : [continue]} }] 0]
        set driver [net_driver [$input getNet]]
    }
    if {[string match *dbBTerm* $driver] && [$driver getName] in $reset_ports} { incr reset_on_chain }
}
check {$reset_on_chain == 0} "no reset synchronizer flop on a chain ($reset_on_chain found)"

# Transmit lane groups: launch flops, inverters and output buffers in the band over the pins,
# with one buffer type for the data and the forwarded clock.
set band_top [expr {[um [$core yMin]] + $lane_band_rows * $row_height}]
foreach group {0 1} {
    set clock tx_fclk$group
    set xs [lmap {name place} $sides { expr {[string match "phy_tx${group}_*" $name] || $name eq $clock ? [lindex $place 1] : [continue]} }]
    set middle [expr {0.5 * ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs])}]
    set half [expr {0.5 * [llength $xs] * $pin_pitch + $lane_band_margin + $site_width}]
    set x0 [expr {$middle - $half}]
    set x1 [expr {$middle + $half}]
    set buffer_types {}
    set outside {}
    set flops 0
    foreach name [dict keys $sides] {
        if {![string match "phy_tx${group}_*" $name] && $name ne $clock} continue
        set driver [net_driver [[$block findBTerm $name] getNet]]
        set first 1
        while {$driver ne "" && ![string match *dbBTerm* $driver]} {
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {$first} { lappend buffer_types $master }
            set first 0
            set box [$cell getBBox]
            if {[um [$box xMin]] < $x0 || [um [$box xMax]] > $x1 || [um [$box yMax]] > $band_top + 1e-6} { lappend outside [$cell getName] }
            if {[is_flop $cell]} { incr flops }
            if {[is_flop $cell] || [string match CKINV* $master]} break
            set input [lindex [lmap pin [$cell getITerms] { expr {[$pin getIoType] eq "INPUT" && [$pin getSigType] eq "SIGNAL" ? $pin : [continue]} }] 0]
            set driver [net_driver [$input getNet]]
        }
    }
    set types [lsort -unique $buffer_types]
    check {[llength $types] == 1} "lane group $group: data and $clock leave through one output buffer type ($types)"
    check {$flops == [llength $xs] - 1 && ![llength $outside]} [format "lane group %d: %d launch flops and their output cells within %.1f to %.1f um and below %.2f um %s" \
        $group $flops $x0 $x1 $band_top [lrange $outside 0 3]]
}

if {$failures} {
    puts "check_floorplan: $failures checks failed on $def_file"
    exit 1
}
puts "check_floorplan: all checks passed on $def_file"
