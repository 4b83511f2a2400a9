# lzc clock trees

source flow/load.tcl

# Read the libraries of the slow and fast corners, then the placed design, timed in the
# functional mode alone until the trees are built.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
foreach lib [concat $slow_libs $fast_libs $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/5_place.odb
layout_settings
set_mode func
define_scene func_slow -mode func -liberty [concat $slow_libs $macro_libs]
define_scene func_fast -mode func -liberty [concat $fast_libs $macro_libs]
set scenes {func_slow func_fast}
read_sdc -mode func $synth_sdc
source $rc_file
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock M5-M7
set_wire_rc -clock -layer $wire_rc_clock_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports

# Swap the lane group output buffers, data and forwarded clocks alike, for the lane buffer. The
# held BUFx2 left each forwarded clock at 81.5 ps of slew at its 10 fF pin at SS, over the clock
# slew limit. BUFx4 meets the limit with about the same delay, so data and clock still match.
set lane_buffers [get_cells -of_objects [get_pins -of_objects \
    [get_nets -of_objects [get_ports {phy_tx0_* phy_tx1_* tx_fclk0 tx_fclk1}]] -filter "direction == output"]]
unset_dont_touch $lane_buffers
foreach buffer $lane_buffers {
    replace_cell $buffer $lane_buffer
}
set_dont_touch $lane_buffers
puts "cts: [llength $lane_buffers] lane group output buffers swapped for $lane_buffer"

# Build every tree from SLVT clock cells. With LVT cells the receive trees reached 155 ps, over
# their 150 ps limit, through seven stages from the pin to the FIFO registers.
set_cts_config -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -root_buf BUFx16f_ASAP7_75t_SL

# Cap the leaf clusters at 24 sinks. The tree builder takes its slew aim from the constraints'
# clock slew limit, and at that aim it built larger leaves, many on BUFx4, which spread
# core_clk to 20.3 ps of skew at FF against 13.8 ps before the limit.
clock_tree_synthesis {*}$tree_options -apply_ndr none -sink_clustering_size 24
report_cts -out_file $reports/cts_tree.txt

# Return the net that a cell drives.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Set each receive tree's FIFO entry gates at one depth, on the net of the buffer at the pin.
# The tree builder hangs the gates in its top tree wherever the other sinks' spread puts
# them, and pads the other branches to the gates' depth, which took rx_fclk1 of release 1.3
# to 152 ps. Buffers then left driving nothing go, and so do the links of single-load chains
# of clock buffers, which only pad a branch.
if {$rx_tree_plan} {
    foreach group {0 1} {
        set port_net [[$block findBTerm rx_fclk$group] getNet]
        set root_buffers [lmap iterm [$port_net getITerms] { $iterm getInst }]
        if {[llength $root_buffers] != 1} {
            error "cts: rx_fclk$group drives [llength $root_buffers] cells, not one root buffer"
        }
        set root_buffer [lindex $root_buffers 0]
        set root_net [output_net $root_buffer]
        set touched {}
        set moved 0
        foreach gate [$block getInsts] {
            if {![string match "u_rx_fifo$group.g_entry*.u_gate.u_icg" [$gate getName]]} continue
            set clock_pin [$gate findITerm CLK]
            set old_net [$clock_pin getNet]
            if {$old_net eq $root_net} continue
            $clock_pin disconnect
            $clock_pin connect $root_net
            lappend touched $old_net
            incr moved
        }
        set removed 0
        set nets $touched
        while {[llength $nets]} {
            set next {}
            foreach net [lsort -unique $nets] {
                if {[catch {$net getName}]} continue
                if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
                set buffer [[lindex [$net getITerms] 0] getInst]
                if {$buffer eq $root_buffer || ![string match BUF* [[$buffer getMaster] getName]]} continue
                set input_net [[$buffer findITerm A] getNet]
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
                incr removed
                lappend next $input_net
            }
            set nets $next
        }
        set bypassed 0
        set changed 1
        while {$changed} {
            set changed 0
            set tree {}
            set nets [list $root_net]
            while {[llength $nets]} {
                set next {}
                foreach net $nets {
                    foreach iterm [$net getITerms] {
                        set inst [$iterm getInst]
                        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
                        lappend tree $inst
                        lappend next [output_net $inst]
                    }
                }
                set nets $next
            }
            foreach buffer $tree {
                set output [output_net $buffer]
                set loads [lmap iterm [$output getITerms] { if {[$iterm getInst] eq $buffer} continue; set iterm }]
                if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
                set input_net [[$buffer findITerm A] getNet]
                [lindex $loads 0] disconnect
                [lindex $loads 0] connect $input_net
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $output
                incr bypassed
                set changed 1
                break
            }
        }
        puts "cts: rx_fclk$group, $moved entry gates hung on the root buffer's net, $removed buffers left idle removed, $bypassed chain buffers bypassed"
    }
}

# Drive each receive tree's registers outside the entry gates through three levels of
# buffers: two at the middle of each half of the band and one over each run of registers
# along it. The tree builder padded that branch to the depth at which it had hung the gates,
# with chains of its weakest buffer, and it stayed there when the gates moved up to the buffer
# at the pin. The second middle buffer brings the lane group's port registers near the tree's
# mean arrival, to which the constraints time the pins; with one, they came 33 ps early.
if {$rx_capture_tree > 0} {
    set middle_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
    set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
    foreach group {0 1} {
        set port_net [[$block findBTerm rx_fclk$group] getNet]
        set root_buffer [[lindex [$port_net getITerms] 0] getInst]
        set root_net [output_net $root_buffer]
        set buffers {}
        set sinks {}
        set nets [list $root_net]
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {$inst eq $root_buffer || [$iterm getIoType] ne "INPUT"} continue
                    set master [[$inst getMaster] getName]
                    if {[string match ICG* $master]} continue
                    if {[string match BUF* $master]} {
                        lappend buffers $inst
                        lappend next [output_net $inst]
                    } elseif {[[$inst getMaster] isSequential]} {
                        lappend sinks $iterm
                    } else {
                        error "cts: rx_fclk$group reaches [$inst getName] ($master) outside the entry gates"
                    }
                }
            }
            set nets $next
        }
        foreach sink $sinks {
            $sink disconnect
        }
        foreach buffer $buffers {
            set net [output_net $buffer]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
        set sinks [lsort -real -index 0 [lmap sink $sinks {
            list [lindex [[$sink getInst] getLocation] 0] [lindex [[$sink getInst] getLocation] 1] $sink
        }]]
        set halves [list [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]] [lrange $sinks [expr {[llength $sinks] / 2}] end]]
        set leaves 0
        foreach half $halves side {a b} {
            set runs [expr {([llength $half] + $rx_capture_tree - 1) / $rx_capture_tree}]
            set size [expr {([llength $half] + $runs - 1) / $runs}]
            set middle_net [odb::dbNet_create $block rx${group}_capture_${side}_clock]
            set middle [odb::dbInst_create $block $middle_master rx${group}_capture_$side]
            set x [expr {round([::tcl::mathop::+ {*}[lmap sink $half { lindex $sink 0 }]] / [llength $half])}]
            set y [expr {round([::tcl::mathop::+ {*}[lmap sink $half { lindex $sink 1 }]] / [llength $half])}]
            $middle setLocation $x $y
            $middle setPlacementStatus PLACED
            [$middle findITerm A] connect $root_net
            set delay_net [odb::dbNet_create $block rx${group}_capture_${side}_delay_clock]
            set delay [odb::dbInst_create $block $leaf_master rx${group}_capture_${side}_delay]
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            [$middle findITerm Y] connect $delay_net
            [$delay findITerm A] connect $delay_net
            [$delay findITerm Y] connect $middle_net
            for {set start 0} {$start < [llength $half]} {incr start $size} {
                set run [lrange $half $start [expr {$start + $size - 1}]]
                set name rx${group}_capture_$side[incr leaves]
                set leaf_net [odb::dbNet_create $block ${name}_clock]
                set leaf [odb::dbInst_create $block $leaf_master $name]
                set x [expr {round([::tcl::mathop::+ {*}[lmap sink $run { lindex $sink 0 }]] / [llength $run])}]
                set y [expr {round([::tcl::mathop::+ {*}[lmap sink $run { lindex $sink 1 }]] / [llength $run])}]
                $leaf setLocation $x $y
                $leaf setPlacementStatus PLACED
                [$leaf findITerm A] connect $middle_net
                [$leaf findITerm Y] connect $leaf_net
                foreach sink $run {
                    [lindex $sink 2] connect $leaf_net
                }
            }
        }
        puts "cts: rx_fclk$group, [llength $sinks] registers outside the entry gates moved from [llength $buffers] buffers to 4 middle and $leaves leaf buffers"
    }
}

# Then split each receive tree's root in two at the pin, each half driving the gates and
# middle buffers on its side. One root drove 18 loads over 35 um and took 44 ps, so the entry
# gates of group 0 were reached at up to 72 ps and its latest register at 151 ps.
if {$rx_capture_tree > 0} {
    foreach group {0 1} {
        set port_net [[$block findBTerm rx_fclk$group] getNet]
        set root_buffer [[lindex [$port_net getITerms] 0] getInst]
        set root_net [output_net $root_buffer]
        set loads [lsort -real -index 0 [lmap iterm [$root_net getITerms] {
            if {[$iterm getInst] eq $root_buffer} continue
            list [lindex [[$iterm getInst] getLocation] 0] $iterm
        }]]
        set second [odb::dbInst_create $block [$root_buffer getMaster] rx${group}_root_b]
        set second_net [odb::dbNet_create $block rx${group}_root_b_clock]
        $second setLocation {*}[$root_buffer getLocation]
        $second setPlacementStatus PLACED
        [$second findITerm A] connect $port_net
        [$second findITerm Y] connect $second_net
        set moved [lrange $loads [expr {[llength $loads] / 2}] end]
        foreach load $moved {
            set iterm [lindex $load 1]
            $iterm disconnect
            $iterm connect $second_net
        }
        puts "cts: rx_fclk$group, root split, [llength $moved] of [llength $loads] loads on the second root buffer"
    }
}

# Move the SLVT cells of the trees that the settings name to another threshold flavour. The
# receive trees stay SLVT for their insertion limit, and the RVT forwarded clock cells stay.
foreach clock [dict keys $tree_flavours] {
    set flavour [dict get $tree_flavours $clock]
    set nets [get_nets -of_objects [get_ports $clock]]
    set swapped 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {![regexp {^(BUF|CKINV|ICG)\w*_ASAP7_75t_(R|L|SL)$} $master -> kind old]} continue
                if {![[$block findInst [get_full_name $cell]] isDoNotTouch] && $old eq "SL"} {
                    replace_cell $cell [regsub {_(R|L|SL)$} $master _$flavour]
                    incr swapped
                }
                lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
        set nets $next
    }
    puts "cts: $swapped cells of the $clock tree moved to the $flavour flavour"
}

# Move the SLVT buffers under the core clock's gates to the flavour that the settings name. The
# gates stay SLVT, since each one delays every register behind it, and no lane register hangs
# under a gate, so the lanes keep their SLVT tree.
if {$gated_tree_flavour ne ""} {
    set nets [lmap net [get_nets -of_objects [get_ports core_clk]] { list $net 0 }]
    set swapped 0
    while {[llength $nets]} {
        set next {}
        foreach entry $nets {
            lassign $entry net gated
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {![regexp {^(BUF|CKINV|ICG)\w*_ASAP7_75t_(R|L|SL)$} $master -> kind old]} continue
                if {$gated && $old eq "SL" && ![[$block findInst [get_full_name $cell]] isDoNotTouch]} {
                    replace_cell $cell [regsub {_(R|L|SL)$} $master _$gated_tree_flavour]
                    incr swapped
                }
                foreach output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] {
                    lappend next [list $output [expr {$gated || $kind eq "ICG"}]]
                }
            }
        }
        set nets $next
    }
    puts "cts: $swapped buffers under the core_clk gates moved to the $gated_tree_flavour flavour"
}

# Delay each forwarded clock inverter by two buffers, which stand in for the clock to output
# of the launch flops on the same leaf, so that data and clock reach the pins together.
foreach group {0 1} {
    set inverter u_tx_lanes.u_fclk${group}_inv.u_inv
    set location [lmap value [[$block findInst $inverter] getLocation] { expr {double($value) / $dbu} }]
    set delays {}
    foreach stage {0 1} {
        lappend delays [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $inverter/A] \
            -buffer_name fclk${group}_delay$stage -net_name fclk${group}_delay$stage -location $location]
    }
    foreach delay $delays {
        set_dont_touch $delay
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $delay -filter "direction == output"]]
    }
}

# Scan inputs on the lane group nets get a buffer of their own first, so that hold repair can
# still reach the shift paths between the lane flops.
proc isolate_scan_inputs {net} {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "SI"} continue
        set name scan_isolation_[incr ::scan_isolations]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name $name -net_name $name
    }
}

# Keep repairs off the nets into the lane group output buffers and into the gates that drive
# them. Hold repair at global route otherwise put buffers on some data bits alone, which moved
# them 20 ps later against the forwarded clock.
set scan_isolations 0
foreach buffer $lane_buffers {
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
    isolate_scan_inputs $net
    set_dont_touch $net
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {![get_property $driver is_sequential]} {
        foreach input_net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]] {
            isolate_scan_inputs $input_net
            set_dont_touch $input_net
        }
    }
}
puts "cts: $scan_isolations scan inputs moved off the held lane group nets"

# Time both modes at both corners, with port budgets against the registers' mean arrival.
set_mode shift
define_scene shift_slow -mode shift -liberty [concat $slow_libs $macro_libs]
define_scene shift_fast -mode shift -liberty [concat $fast_libs $macro_libs]
lappend scenes shift_slow shift_fast
set ::clock_tree_built 1
read_sdc -mode func $synth_sdc
read_sdc -mode shift $shift_sdc
set_mode func
price_power
estimate_parasitics -placement
foreach scene $scenes {
    puts [format "cts: %s before repair, setup %.1f ps, hold %.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Repair the scan enable tree, which case analysis hides from timing, then setup, then hold in
# every scene with a little margin for the routes to come.
repair_design {*}$repair_options
repair_timing -setup
repair_hold -hold_margin 5
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $reports/cts_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/cts_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

# Return the early and late arrivals of a pin or port in one scene from one clock edge, a pair
# for each of its own edges that arrives, rising first.
proc arrival_windows {object scene head} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $object }
    set windows {}
    foreach line [split $text \n] {
        if {[string first $head $line] != 0} continue
        foreach {match early late} [regexp -all -inline {[rf] (-?[\d.]+):(-?[\d.]+)} $line] {
            lappend windows [list $early $late]
        }
    }
    return $windows
}

# Write the insertion and skew of a tree in one scene, midway between early and late, with its
# register files apart. Clock gates sit above their registers and are left out.
proc report_tree {summary clock scene} {
    set registers {}
    set macros {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master]} continue
        set window [lindex [arrival_windows $pin $scene "($clock ^)"] 0]
        if {![llength $window]} continue
        set time [expr {([lindex $window 0] + [lindex $window 1]) / 2}]
        if {[string match fakeregfile* $master]} { lappend macros $time } else { lappend registers $time }
    }
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set line [format "%s %s: %d registers %.1f to %.1f ps, skew %.1f ps" $clock $scene [llength $registers] $low $high [expr {$high - $low}]]
    if {[llength $macros]} {
        append line [format ", register file clock pins %.1f to %.1f ps" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
    puts $line
    puts $summary [format "%s_%s_insertion_ps %.1f" $scene $clock $high]
    puts $summary [format "%s_%s_skew_ps %.1f" $scene $clock [expr {$high - $low}]]
}

# Write the spread of each lane group's data against its forwarded clock at the pins in one
# scene, midway between early and late.
proc report_lanes {summary scene} {
    set half_period [expr {0.5 * [get_property [get_clocks core_clk] period]}]
    foreach group {0 1} {
        lassign [lindex [arrival_windows [get_ports tx_fclk$group] $scene "(tx_fclk$group ^)"] 0] early late
        set clock_at [expr {($early + $late) / 2 - $half_period}]
        set low 1e9
        set high -1e9
        foreach port [get_ports "phy_tx${group}_data* phy_tx${group}_valid phy_tx${group}_start"] {
            foreach window [arrival_windows $port $scene "(core_clk ^)"] {
                set skew [expr {([lindex $window 0] + [lindex $window 1]) / 2 - $clock_at}]
                set low [expr {min($low, $skew)}]
                set high [expr {max($high, $skew)}]
            }
        }
        puts [format "lane group %d %s: data against tx_fclk%d at the pins %+.1f to %+.1f ps" $group $scene $group $low $high]
        puts $summary [format "%s_tx%d_skew_ps %.1f" $scene $group [expr {max(abs($low), abs($high))}]]
    }
}

# Write the figures of the stage.
set summary [open $reports/cts_summary.txt w]
foreach scene $scenes {
    puts $summary [format "%s_setup_wns_ps %.1f" $scene [worst_slack -max -scene $scene]]
    puts $summary [format "%s_hold_wns_ps %.1f" $scene [worst_slack -min -scene $scene]]
}
foreach scene {func_slow func_fast} {
    foreach clock {core_clk rx_fclk0 rx_fclk1 ring_clk} {
        report_tree $summary $clock $scene
    }
    report_lanes $summary $scene
}
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
close $summary

save_stage 6_cts
