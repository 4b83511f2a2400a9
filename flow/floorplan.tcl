# lzc floorplan

source flow/load.tcl
read_netlist $build_dir/1_synth.v
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the netlist, counting each flop at the size of its scan twin
proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {![regexp {^(\w+)_(ASAP7_75t_\w+)$} [$master getName] -> function flavour]} continue
    if {![dict exists $scan_twins $function]} continue
    set twin [$db findMaster [dict get $scan_twins $function]_$flavour]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    incr flop_count
}

# Derive the outline: die width 1.5 times its height, core at the target utilization
set needed_area [expr {($cell_area + $scan_growth + $macro_area) / $core_utilization}]
set margin $core_margin
set ratio $aspect_width_to_height
set linear [expr {2.0 * $margin * ($ratio + 1.0)}]
set die_height [expr {($linear + sqrt($linear * $linear - 4.0 * $ratio * (4.0 * $margin * $margin - $needed_area))) / (2.0 * $ratio)}]
set derived_rows [expr {int(ceil(($die_height - 2.0 * $margin) / $row_height))}]
set derived_sites [expr {int(round(($ratio * ($derived_rows * $row_height + 2.0 * $margin) - 2.0 * $margin) / $site_width))}]

# Keep the outline frozen at RTL freeze, and stop if the netlist no longer fits it at the target.
set core_rows $frozen_core_rows
set core_sites $frozen_core_sites
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set frozen_utilization [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {$core_width + 2.0 * $margin}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

puts "outline derivation"
puts [format "  standard cells   %9.1f um2" $cell_area]
puts [format "  scan growth      %9.1f um2 (%d flops to scan twins)" $scan_growth $flop_count]
puts [format "  macros           %9.1f um2" $macro_area]
puts [format "  core needed      %9.1f um2 at %.0f%% utilization" $needed_area [expr {100.0 * $core_utilization}]]
puts [format "  core             %7.3f x %7.3f um (%d rows of %d sites), %.1f um2" $core_width $core_height $core_rows $core_sites [expr {$core_width * $core_height}]]
puts [format "  die              %7.3f x %7.3f um, ratio %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "  derived core     %d rows of %d sites, frozen core %d rows of %d sites" $derived_rows $derived_sites $core_rows $core_sites]
puts [format "  utilization      %.2f%% of the frozen core" [expr {100.0 * $frozen_utilization}]]
if {$frozen_utilization > $outline_fill_limit} {
    puts "floorplan: the netlist needs more than the frozen outline at [expr {100.0 * $outline_fill_limit}]% utilization"
    exit 1
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Snap a macro origin to 2.16 um, where rows (0.27) meet the M4 pin tracks (0.048).
proc snap_macro {value} {
    expr {round($value / 2.16) * 2.16}
}

# Place one back-to-back pair: pins of the first face west (R0), of the second east (MY).
proc place_pair {west east x y} {
    set width [expr {double([[$west getMaster] getWidth]) / $::dbu}]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation R0
    place_macro -macro_name [$east getName] -location [list [expr {$x + $width}] $y] -orientation MY
}

# Find the register files by master and by the generate indexes in their names.
proc find_macros {pattern master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp $pattern $name -> first second]} {
            dict set found [expr {$second eq "" ? $first : 2 * $first + $second}] $inst
        }
    }
    return $found
}
set table_banks [find_macros {u_cand_table\.g_bank\[(\d+)\]()\..*u_ram\.u_macro$} fakeregfile_128x64]
set tx_halves [find_macros {u_tx_history\.g_copy\[(\d+)\]\.g_half\[(\d+)\]\..*u_macro$} fakeregfile_128x64]
set rx_banks [find_macros {u_rx_history\.g_bank\[(\d+)\]()\..*u_ram\.u_macro$} fakeregfile_64x64]
foreach {label found count} [list "table banks" $table_banks 8 "tx history halves" $tx_halves 8 "rx history banks" $rx_banks 4] {
    if {[dict size $found] != $count} {
        error "found [dict size $found] $label, expected $count"
    }
}

# Split the core into the receive third (west) and the transmit two thirds (east).
set receive_x1 [expr {$core_x0 + $core_width / 3.0}]
set macro_width 8.36

# Space n pairs evenly across a span, so each channel between pin edges is alike.
proc pair_positions {x0 x1 pairs} {
    set channel [expr {($x1 - $x0 - 2.0 * $pairs * $::macro_width) / ($pairs + 1)}]
    set positions {}
    for {set pair 0} {$pair < $pairs} {incr pair} {
        lappend positions [snap_macro [expr {$x0 + $channel + $pair * (2.0 * $::macro_width + $channel)}]]
    }
    return $positions
}

# Place the candidate table under the ingress and hash band, banks 2k and 2k+1 back to back.
set table_top [expr {$core_y0 + $table_row_top * $core_height}]
set table_y [snap_macro [expr {$table_top - 33.6}]]
set pair 0
foreach x [pair_positions $receive_x1 $core_x1 4] {
    place_pair [dict get $table_banks [expr {2 * $pair}]] [dict get $table_banks [expr {2 * $pair + 1}]] $x $table_y
    incr pair
}

# Place the transmit history above the packer and lanes, one copy to a pair.
set history_y [snap_macro [expr {$core_y0 + $history_row_bottom * $core_height}]]
set copy 0
foreach x [pair_positions $receive_x1 $core_x1 4] {
    place_pair [dict get $tx_halves [expr {2 * $copy}]] [dict get $tx_halves [expr {2 * $copy + 1}]] $x $history_y
    incr copy
}

# Place the receive history as two pairs at mid height in the receive third.
set rx_y [snap_macro [expr {$core_y0 + 0.5 * $core_height - 14.0}]]
set pair 0
foreach x [pair_positions $core_x0 $receive_x1 2] {
    place_pair [dict get $rx_banks [expr {2 * $pair}]] [dict get $rx_banks [expr {2 * $pair + 1}]] $x $rx_y
    incr pair
}

# Lay a list of pins along one edge, from a start point in steps of pitch.
proc place_pin_run {pins edge start pitch} {
    set position $start
    foreach pin $pins {
        switch $edge {
            north { place_pin -pin_name $pin -layer $::pin_layer_vertical -location [list $position $::die_height] -force_to_die_boundary }
            south { place_pin -pin_name $pin -layer $::pin_layer_vertical -location [list $position 0] -force_to_die_boundary }
            west  { place_pin -pin_name $pin -layer $::pin_layer_horizontal -location [list 0 $position] -force_to_die_boundary }
        }
        set position [expr {$edge eq "west" ? $position - $pitch : $position + $pitch}]
    }
}
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Lay a lane group centred on x, with its clock in the middle.
proc place_lane_group {pins clock x} {
    set half [expr {[llength $pins] / 2}]
    set ordered [concat [lrange $pins 0 [expr {$half - 1}]] $clock [lrange $pins $half end]]
    set start [expr {$x - 0.5 * ([llength $ordered] - 1) * $::pin_pitch}]
    place_pin_run $ordered south $start $::pin_pitch
}

# Place the core clock at the middle of the north edge.
set middle [expr {0.5 * $die_width}]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $middle $die_height] -force_to_die_boundary

# Place the transmit flit stream east of the core clock.
set pl_tx [concat pl_tx_valid pl_tx_ready pl_tx_first pl_tx_last [bus pl_tx_data 128]]
place_pin_run $pl_tx north [expr {$middle + 4.0}] $pin_pitch

# Place the receive flit stream over the receive third.
set pl_rx [concat pl_rx_valid pl_rx_ready pl_rx_first pl_rx_last [bus pl_rx_data 128]]
set start [expr {0.5 * ($core_x0 + $receive_x1) - 0.5 * ([llength $pl_rx] - 1) * $pin_pitch}]
place_pin_run $pl_rx north $start $pin_pitch

# Place the link layer and the core reset west of the core clock.
place_pin_run {ll_tx_ack ll_tx_retry core_rst_n} north [expr {$middle - 4.0 - 2 * $pin_pitch}] $pin_pitch

# Place the transmit lane groups under the transmit two thirds.
set transmit_width [expr {$core_x1 - $receive_x1}]
place_lane_group [concat [bus phy_tx0_data 64] phy_tx0_valid phy_tx0_start] tx_fclk0 [expr {$receive_x1 + 0.25 * $transmit_width}]
place_lane_group [concat [bus phy_tx1_data 64] phy_tx1_valid phy_tx1_start] tx_fclk1 [expr {$receive_x1 + 0.75 * $transmit_width}]

# Hold a lane group's launch flops, their output inverters and the forwarded clock's inverter
# in a band of rows over its pins, so that data and clock leave the core from one place.
proc lane_band {name ports x} {
    set half [expr {0.5 * [llength $ports] * $::pin_pitch + $::lane_band_margin}]
    set x0 [expr {round(($x - $half) / $::site_width) * $::site_width}]
    set x1 [expr {round(($x + $half) / $::site_width) * $::site_width}]
    set y1 [expr {$::core_y0 + $::lane_band_rows * $::row_height}]
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($::core_y0 * $::dbu)}] \
        [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach port $ports {
        set net [[$::block findBTerm $port] getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            $group addInst $driver
            incr members
            if {[regexp {^(DFF|SDF|CKINV)} [[$driver getMaster] getName]]} break
            set net "NULL"
            foreach iterm [$driver getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} { set net [$iterm getNet] }
            }
        }
    }
    puts [format "floorplan: %s holds %d cells in %.2f to %.2f um, %.2f to %.2f um" $name $members $x0 $x1 $::core_y0 $y1]
}
lane_band tx_lanes0 [concat [bus phy_tx0_data 64] phy_tx0_valid phy_tx0_start tx_fclk0] [expr {$receive_x1 + 0.25 * $transmit_width}]
lane_band tx_lanes1 [concat [bus phy_tx1_data 64] phy_tx1_valid phy_tx1_start tx_fclk1] [expr {$receive_x1 + 0.75 * $transmit_width}]

# Place the receive lane groups under the receive third.
set receive_width [expr {$receive_x1 - $core_x0}]
place_lane_group [concat [bus phy_rx0_data 64] phy_rx0_valid rx0_rst_n phy_rx0_start] rx_fclk0 [expr {$core_x0 + 0.25 * $receive_width}]
place_lane_group [concat [bus phy_rx1_data 64] phy_rx1_valid rx1_rst_n phy_rx1_start] rx_fclk1 [expr {$core_x0 + 0.75 * $receive_width}]

# Hold each receive FIFO's write side, the capture, pointer and synchronizer registers and the
# entry gates, in a band of rows over its lane group's pins, so that its tree stays short.
if {$rx_write_band_rows > 0} {
    foreach group {0 1} share {0.25 0.75} {
        set x [expr {$core_x0 + $share * $receive_width}]
        set half [expr {0.5 * 68 * $pin_pitch}]
        set x0 [expr {round(($x - $half) / $site_width) * $site_width}]
        set x1 [expr {round(($x + $half) / $site_width) * $site_width}]
        set y1 [expr {$core_y0 + $rx_write_band_rows * $row_height}]
        set name rx_write$group
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set band [odb::dbGroup_create $region $name]
        set patterns [list "u_rx_capture$group.*" "u_rx_fifo$group.write_*" "u_rx_fifo$group.u_read_sync.*" \
            "u_rx_fifo$group.overflow_toggle*" "u_rx_fifo$group.u_stamp_sync.*" "u_rx_fifo$group.g_entry*.u_gate.*" \
            "u_rx${group}_reset.*" "u_fifo${group}_reset.*" "u_flush${group}_sync.*"]
        set members 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} continue
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    $band addInst $inst
                    incr members
                    break
                }
            }
        }
        puts [format "floorplan: %s holds %d registers and gates in %.2f to %.2f um, %.2f to %.2f um" \
            $name $members $x0 $x1 $core_y0 $y1]
    }
}

# Hold each receive FIFO's entries in the rows above its band, so that the tree under each
# entry gate spans a block of the FIFO and not the whole receive third.
if {$rx_entry_rows > 0} {
    foreach group {0 1} share {0.25 0.75} {
        set x [expr {$core_x0 + $share * $receive_width}]
        set half [expr {0.5 * 68 * $pin_pitch}]
        set x0 [expr {round(($x - $half) / $site_width) * $site_width}]
        set x1 [expr {round(($x + $half) / $site_width) * $site_width}]
        set y0 [expr {$core_y0 + $rx_write_band_rows * $row_height}]
        set y1 [expr {$core_y0 + $rx_entry_rows * $row_height}]
        set name rx_entries$group
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set entries [odb::dbGroup_create $region $name]
        set members 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isSequential]} continue
            if {[string match "u_rx_fifo$group.g_entry*.stored*" [$inst getName]]} {
                $entries addInst $inst
                incr members
            }
        }
        puts [format "floorplan: %s holds %d entry registers in %.2f to %.2f um, %.2f to %.2f um" \
            $name $members $x0 $x1 $y0 $y1]
    }
}

# Place the scan chains, test controls and register ring on the west edge, chain 0 at the top.
set west_pins {}
for {set chain 0} {$chain < 20} {incr chain} {
    if {$chain == 10} {
        lappend west_pins test_mode scan_en ring_rst_n {*}[bus ring_in 8] ring_clk {*}[bus ring_out 8]
    }
    lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_pitch [expr {($core_height - 4.0) / ([llength $west_pins] - 1)}]
place_pin_run $west_pins west [expr {$core_y1 - 2.0}] $west_pitch

# Cut the rows around the macros and put in taps, with a tap at each end of every row piece.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_floorplan
