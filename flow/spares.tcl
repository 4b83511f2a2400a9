# lzc spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]

# Split the core into the receive third and the transmit two thirds, as the floorplan does.
set receive_x1 [expr {[$core xMin] + [$core dx] / 3}]
set regions [list receive [$core xMin] $receive_x1 transmit $receive_x1 [$core xMax]]

# Collect each region's macro rows, halos included.
set macro_boxes {}
set rows [dict create receive {} transmit {}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set box [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lappend macro_boxes $box
    set region [expr {([lindex $box 0] + [lindex $box 2]) / 2 < $receive_x1 ? "receive" : "transmit"}]
    dict lappend rows $region [list [lindex $box 1] [lindex $box 3]]
}

# Cut each region into macro rows and the logic bands around them. A band is weighed by its
# area, a macro row by the area that its macros leave.
set parts {}
foreach {region x0 x1} $regions {
    set merged {}
    foreach span [lsort -integer -index 0 [dict get $rows $region]] {
        lassign $span y0 y1
        if {[llength $merged] && $y0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $y1)}]
        } else {
            lappend merged $span
        }
    }
    set bottom [$core yMin]
    foreach span [concat $merged [list [list [$core yMax] [$core yMax]]]] {
        lassign $span y0 y1
        if {$y0 - $bottom >= 2 * round($row_height * $dbu)} {
            set side [expr {$bottom == [$core yMin] ? "south" : $y0 == [$core yMax] ? "north" : "middle"}]
            lappend parts [list "$region $side band" $x0 $bottom $x1 $y0 $spare_band_weight]
        }
        if {$y1 > $y0} {
            lappend parts [list "$region macro row" $x0 $y0 $x1 $y1 1.0]
        }
        set bottom $y1
    }
}
set weights {}
foreach part $parts {
    lassign $part name x0 y0 x1 y1 weight
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        set dx [expr {min($x1, $bx1) - max($x0, $bx0)}]
        set dy [expr {min($y1, $by1) - max($y0, $by0)}]
        if {$dx > 0 && $dy > 0} { set area [expr {$area - double($dx) * $dy}] }
    }
    lappend weights [expr {$weight * $area}]
}

# Share the clusters by weight, at least one to each part, the rest by largest remainder.
set total_weight [tcl::mathop::+ {*}$weights]
set quotas [lmap weight $weights { expr {double($spare_clusters) * $weight / $total_weight} }]
set counts [lmap quota $quotas { expr {max(1, int($quota))} }]
while {[set shared [tcl::mathop::+ {*}$counts]] != $spare_clusters} {
    set step [expr {$shared < $spare_clusters ? 1 : -1}]
    set best {}
    for {set index 0} {$index < [llength $counts]} {incr index} {
        set count [lindex $counts $index]
        if {$step < 0 && $count == 1} continue
        set remainder [expr {$step * ([lindex $quotas $index] - $count)}]
        if {![llength $best] || $remainder > [lindex $best 0]} { set best [list $remainder $index] }
    }
    set index [lindex $best 1]
    lset counts $index [expr {[lindex $counts $index] + $step}]
}

# Spread each part's clusters on a grid of about square cells.
set points {}
foreach part $parts count $counts weight $weights {
    lassign $part name x0 y0 x1 y1 factor
    set width [expr {double($x1 - $x0)}]
    set height [expr {double($y1 - $y0)}]
    set columns [expr {max(1, min($count, round(sqrt($count * $width / $height))))}]
    set lines [expr {($count + $columns - 1) / $columns}]
    for {set line 0} {$line < $lines} {incr line} {
        set across [expr {min($columns, $count - $line * $columns)}]
        for {set column 0} {$column < $across} {incr column} {
            lappend points [list [expr {$x0 + ($column + 0.5) * $width / $across}] \
                [expr {$y0 + ($line + 0.5) * $height / $lines}]]
        }
    }
    puts [format "spares: %-20s %2d clusters in %.0f um2 free of macros" $name $count \
        [expr {$weight / $factor / ($dbu * $dbu)}]]
}

# Put the clusters that the settings aim at a set of registers on the centres of as many
# groups of those registers, found by k-means from points spread along x.
if {$spare_target_clusters > 0} {
    set targets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set name [$inst getName]
        foreach pattern $spare_target_registers {
            if {[string match $pattern $name]} {
                set box [$inst getBBox]
                lappend targets [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
                break
            }
        }
    }
    if {[llength $targets] < $spare_target_clusters} {
        error "spares: [llength $targets] registers match $spare_target_registers, fewer than $spare_target_clusters clusters"
    }
    set targets [lsort -real -index 0 $targets]
    set centres {}
    for {set index 0} {$index < $spare_target_clusters} {incr index} {
        lappend centres [lindex $targets [expr {($index * 2 + 1) * [llength $targets] / (2 * $spare_target_clusters)}]]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set sums [lrepeat $spare_target_clusters {0.0 0.0 0}]
        foreach point $targets {
            lassign $point x y
            set best 0
            set best_cost inf
            for {set index 0} {$index < $spare_target_clusters} {incr index} {
                lassign [lindex $centres $index] cx cy
                set cost [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
                if {$cost < $best_cost} { set best $index; set best_cost $cost }
            }
            lassign [lindex $sums $best] sx sy count
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [incr count]]
        }
        for {set index 0} {$index < $spare_target_clusters} {incr index} {
            lassign [lindex $sums $index] sx sy count
            if {$count > 0} { lset centres $index [list [expr {$sx / $count}] [expr {$sy / $count}]] }
        }
    }
    lappend points {*}$centres
    puts [format "spares: %2d clusters on %d registers of %s" $spare_target_clusters [llength $targets] $spare_target_registers]
}

# List a cluster's cells, the tie cell first, with a flop in every few clusters.
set tie_master [$db findMaster [lindex $tie_low 0]]
proc cluster_masters {cluster} {
    set masters {}
    foreach {name count} $::spare_mix {
        for {set copy 0} {$copy < $count} {incr copy} { lappend masters $name }
    }
    if {$::spare_flop ne "" && $cluster % $::spare_flop_step == 0} { lappend masters $::spare_flop }
    return $masters
}

# Keep clusters 10 um clear of the lane bands, so that the legalizer leaves the logic ahead of
# the lane registers, the tightest paths at placement, where setup repair put it.
set clearance [expr {round($spare_lane_clearance * $dbu)}]
set fenced {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fenced [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
}

# Find the row piece nearest a point that takes a cluster of the given width.
proc nearest_piece {x y width} {
    set best {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box dx] < $width} continue
        set piece_x [expr {min(max(round($x - $width / 2.0), [$box xMin]), [$box xMax] - $width)}]
        set site [[$row getSite] getWidth]
        set piece_x [expr {[$box xMin] + (($piece_x - [$box xMin]) / $site) * $site}]
        set inside 0
        foreach fence $::fenced {
            lassign $fence fx0 fy0 fx1 fy1
            if {$piece_x < $fx1 && $piece_x + $width > $fx0 && [$box yMin] < $fy1 && [$box yMax] > $fy0} { set inside 1 }
        }
        if {$inside} continue
        set cost [expr {abs($piece_x + $width / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $piece_x [$box yMin] [$row getOrient]]
        }
    }
    return $best
}

# Add each cluster in one row at its point, every input on the cluster's tie cell, every
# output left open. The legalizer moves them into free sites.
set spares {}
set cluster 0
set area 0.0
set farthest 0.0
foreach point [lsort -real -decreasing -index 1 [lsort -real -index 0 $points]] {
    set name [format "spare_%02d" $cluster]
    set masters [concat [list [lindex $tie_low 0]] [cluster_masters $cluster]]
    set width 0
    foreach master $masters { incr width [[$db findMaster $master] getWidth] }
    lassign $point x y
    set best [nearest_piece $x $y $width]
    if {![llength $best]} { error "spares: no row takes cluster $name" }
    lassign $best cost place_x place_y orient
    set farthest [expr {max($farthest, $cost / $dbu)}]

    # The tie net takes a name of its own, since a netlist can't give a cell and a net one name.
    set tie_net [odb::dbNet_create $block ${name}_low]
    set index 0
    foreach master_name $masters {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name in the libraries" }
        set inst_name [expr {$master eq $tie_master ? "${name}_tie" : "${name}_[incr index]"}]
        set inst [odb::dbInst_create $block $master $inst_name]
        $inst setOrient $orient
        $inst setLocation $place_x $place_y
        $inst setPlacementStatus PLACED
        set place_x [expr {$place_x + [$master getWidth]}]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
            if {$master eq $tie_master || [$iterm getIoType] eq "INPUT"} { $iterm connect $tie_net }
        }
        lappend spares $inst_name
    }
    incr cluster
}

# Hold the spares and their tie cells against repair.
set_dont_touch [get_cells $spares]
puts [format "spares: %d clusters, %d cells with their tie cells, %.1f um2, each placed within %.1f um of its point" \
    $cluster [llength $spares] $area $farthest]
