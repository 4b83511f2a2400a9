# Worst paths of lzc by clock group

source flow/load.tcl
set layout_db $build_dir/9_final.odb
if {[info exists ::env(LAYOUT_DB)]} { set layout_db $::env(LAYOUT_DB) }
set mode $::env(PATHS_MODE)
set sdc [dict get [list func $synth_sdc shift $shift_sdc] $mode]
set report_file $build_dir/reports/paths_$mode.txt
set missing 0

# Read both corners' libraries and the layout.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
foreach lib [concat $slow_libs $fast_libs $macro_libs] {
    read_liberty $lib
}
read_db $layout_db

# Time the mode at both corners on extracted wires.
set_mode $mode
define_scene ${mode}_slow -mode $mode -liberty [concat $slow_libs $macro_libs]
define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libs $macro_libs]
set ::clock_tree_built 1
read_sdc -mode $mode $sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts "paths: $mode timed at SS and FF on extracted wires"

# Sum one reported path: cell and wire delay, logic levels, and its two ends. A delay on a
# cell's input pin is its wire; on an output pin it is the cell.
proc summarize {text} {
    set cells 0.0
    set wires 0.0
    set levels 0
    regexp {Startpoint: (\S+)} $text -> start
    regexp {Endpoint: (\S+)} $text -> end
    regexp {Path Group: ([^\n]+)} $text -> group
    regexp {(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack
    foreach line [split $text \n] {
        if {[regexp {data arrival time} $line]} break
        if {![regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time pin cell]} continue
        set object [get_pins -quiet $pin]
        if {![llength $object]} continue
        if {[get_property $object direction] eq "input"} {
            set wires [expr {$wires + $delay}]
        } else {
            set cells [expr {$cells + $delay}]
            incr levels
        }
    }
    list $group $start $end $slack $levels $cells $wires
}

# Report the worst path of each path group into one clock at one corner, with its summary.
proc worst {file title args} {
    with_output_to_variable text { report_checks {*}$args -group_path_count 1 -format full -fields {input_pins} -digits 1 }
    set starts [regexp -all -indices -inline {Startpoint: } $text]
    if {![llength $starts]} {
        puts $file "== $title: no path"
        puts "paths: $title has no path"
        incr ::missing
        return
    }
    lappend starts [list [string length $text] 0]
    for {set index 0} {$index < [llength $starts] - 1} {incr index} {
        set path [string range $text [lindex $starts $index 0] [expr {[lindex $starts $index+1 0] - 1}]]
        lassign [summarize $path] group start end slack levels cells wires
        puts $file "== $title, group $group"
        puts $file [format "start %s\nend %s\nslack %s ps, %d cell stages, %.1f ps in cells, %.1f ps in wires" \
            $start $end $slack $levels $cells $wires]
        puts $file $path
        puts [format "paths: %-38s %-10s %7s ps  %s -> %s" $title $group $slack $start $end]
    }
}

set file [open $report_file w]
# Shift mode times the lane outputs against core_clk, so the forwarded clocks have no paths there.
set clocks [dict get {func {core_clk rx_fclk0 rx_fclk1 ring_clk tx_fclk0 tx_fclk1} shift {core_clk rx_fclk0 rx_fclk1 ring_clk}} $mode]
foreach clock $clocks {
    worst $file "$mode setup SS into $clock" -path_delay max -scene ${mode}_slow -to [get_clocks $clock]
    worst $file "$mode hold FF into $clock" -path_delay min -scene ${mode}_fast -to [get_clocks $clock]
}

# The receive copy address path, parse register to history read enable.
if {$mode eq "func"} {
    worst $file "func setup SS pr_distance to hist_rd_en" -path_delay max -scene func_slow \
        -from [get_cells {u_rx_parser.pr_distance*}] -to [get_cells {u_rx_copy.hist_rd_en*}]

    # North inputs on the full 340 ps and 270 ps budgets, late at SS and early at FF
    foreach port {ll_tx_retry ll_tx_ack pl_tx_first} {
        worst $file "func setup SS from $port" -path_delay max -scene func_slow -from [get_ports $port]
        worst $file "func hold FF from $port" -path_delay min -scene func_fast -from [get_ports $port]
    }
}
close $file
puts "paths: report in $report_file"
if {$missing} {
    puts "paths: $missing groups without a path"
    exit 1
}
exit 0
