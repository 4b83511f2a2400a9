# lzc scan chains

source flow/load.tcl
read_stage 3_pdn
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# Find the output pin or input port that drives a net.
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

# Find the one signal input of a cell, or nothing if it has several.
proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} { lappend inputs $iterm }
    }
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}

# Trace a pin back through buffers and inverters, and through clock gates on their clock
# pin, to the flop output or port that drives it.
proc trace_back {iterm} {
    for {set step 0} {$step < 64} {incr step} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "" || [string match *dbBTerm* $driver]} { return $driver }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set iterm [single_input $inst]
        } else {
            return $driver
        }
        if {$iterm eq ""} { return $driver }
    }
    return ""
}

proc is_flop {inst} {
    regexp {^(DFFHQN|DFFLQN|SDFH|SDFL)x\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]
}

# Sort the flops by clock domain, tracing each clock net once
set flops {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {![info exists clock_roots($clock_net)]} {
        set clock_roots($clock_net) [trace_back [$inst findITerm CLK]]
    }
    set root $clock_roots($clock_net)
    if {$root eq "" || ![string match *dbBTerm* $root]} {
        error "no clock port found for [$inst getName]"
    }
    dict set domain $inst [$root getName]
    lappend flops $inst
}

# Reset synchronizers take the reset port on D: both their stages stay off the chains.
set reset_stages {}
foreach inst $flops {
    set source [trace_back [$inst findITerm D]]
    if {[string match *dbBTerm* $source] && [$source getName] in $reset_ports} {
        lappend reset_stages $inst
    }
}
foreach inst $flops {
    set source [trace_back [$inst findITerm D]]
    if {[string match *dbITerm* $source] && [$source getInst] in $reset_stages} {
        lappend reset_stages $inst
    }
}

# A flop whose D comes from another domain's flop is a synchronizer's first stage, which
# may sit inside a chain but never at its end.
set first_stages {}
foreach inst $flops {
    set source [trace_back [$inst findITerm D]]
    if {![string match *dbITerm* $source]} continue
    set from [$source getInst]
    if {[is_flop $from] && [dict get $domain $from] ne [dict get $domain $inst]} {
        lappend first_stages $inst
    }
}
puts "scan: [llength $flops] flops, [llength $reset_stages] reset synchronizer stages kept plain, [llength $first_stages] synchronizer first stages"

# Replace a flop by its scan twin under the same name and placement group, since the twin
# has more pins and cannot be swapped in place.
proc scan_twin {inst} {
    regexp {^(\w+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> function flavour
    set twin [$::db findMaster [dict get $::scan_twins $function]_$flavour]
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $::block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL" && $net ne ""} { [$inst findITerm $pin] connect $net }
    }
    if {$group ne "NULL"} { $group addInst $inst }
    return $inst
}

# Swap each chain flop for its scan twin and tie its enable to scan_en.
set scan_en_net [[$block findBTerm scan_en] getNet]
set chain_flops {}
foreach inst $flops {
    if {$inst in $reset_stages} continue
    set clock [dict get $domain $inst]
    set first [expr {$inst in $first_stages}]
    set inst [scan_twin $inst]
    dict set domain $inst $clock
    if {$first} { lappend first_stages $inst }
    [$inst findITerm SE] connect $scan_en_net
    lappend chain_flops $inst
}

# Place roughly, so that the chains can follow the layout.
global_placement -density $place_density

# Order a list of flops as a loop: east along the upper half, back west along the lower half.
proc loop_order {insts} {
    set points {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend points [list $inst $x $y]
    }
    set by_y [lsort -integer -index 2 $points]
    set middle [expr {[llength $by_y] / 2}]
    set lower [lrange $by_y 0 [expr {$middle - 1}]]
    set upper [lrange $by_y $middle end]
    set order {}
    foreach point [lsort -integer -index 1 $upper] { lappend order [lindex $point 0] }
    foreach point [lsort -integer -decreasing -index 1 $lower] { lappend order [lindex $point 0] }
    return $order
}

# Put falling-edge flops after the rising-edge ones, and keep a first stage off the end.
proc finish_order {order} {
    set rising {}
    set falling {}
    foreach inst $order {
        if {[string match SDFL* [[$inst getMaster] getName]]} { lappend falling $inst } else { lappend rising $inst }
    }
    set order [concat $rising $falling]
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        if {[lindex $order $last] ni $::first_stages} break
    }
    if {$last < 0} { error "every flop of a chain is a synchronizer first stage" }
    set keeper [lindex $order $last]
    return [concat [lreplace $order $last $last] $keeper]
}

# Split the core clock's flops into bands from north to south, one chain each.
set chains {}
set core_flops [lmap inst $chain_flops { expr {[dict get $domain $inst] eq "core_clk" ? $inst : [continue]} }]
set by_height {}
foreach inst $core_flops {
    lappend by_height [list $inst [lindex [$inst getLocation] 1]]
}
set by_height [lsort -integer -decreasing -index 1 $by_height]
set total [llength $by_height]
for {set chain 0} {$chain < $core_scan_chains} {incr chain} {
    set first [expr {$chain * $total / $core_scan_chains}]
    set last [expr {($chain + 1) * $total / $core_scan_chains - 1}]
    set band [lmap point [lrange $by_height $first $last] { lindex $point 0 }]
    lappend chains core_clk [finish_order [loop_order $band]]
}

# One chain for each of the other clocks.
foreach clock [lrange $scan_chain_clocks 1 end] {
    set members [lmap inst $chain_flops { expr {[dict get $domain $inst] eq $clock ? $inst : [continue]} }]
    if {![llength $members]} { error "no flops on $clock for its scan chain" }
    lappend chains $clock [finish_order [loop_order $members]]
}

# Make sure an output pin has a net, so that the next flop can read it.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Stitch: scan_in to the first flop, each flop's QN to the next SI, the last QN to scan_out.
set report [open $build_dir/reports/scan_chains.txt w]
set chain 0
foreach {clock members} $chains {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_port getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $net
    }
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # Drive scan_out from the chain's last flop in place of the constant the netlist gave it.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old [$out_port getNet]
    $out_port disconnect
    $out_port connect $net
    if {$old ne "NULL" && $old ne "" && ![llength [$old getBTerms]]} {
        set loads [lmap iterm [$old getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
        if {![llength $loads]} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }

    puts $report "chain $chain clock $clock length [llength $members]"
    foreach inst $members {
        puts $report "  [$inst getName] [[$inst getMaster] getName]"
    }
    puts "scan: chain $chain on $clock, [llength $members] flops"
    incr chain
}
close $report

save_stage 4_scan
