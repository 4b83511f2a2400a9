# lzc synthesis with gatesyn

source flow/settings.tcl
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# libraries and views
read_liberty {*}$slow_libs {*}$macro_libs
set_dont_use -quiet $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs
flow_source $rc_file
set_thread_count $::env(THREADS)

# design
read_rtl -top $design_top {*}$::env(RTL_FILES)

# Keep every register of the RTL, in its own polarity, so that the netlist pairs with the
# RTL register by register and every flop can take its scan twin.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints of the functional mode
read_sdc -read_dir /opt/signoff $synth_sdc

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $::env(SYNTH_NETLIST)

# count cells by Vt
set cell_count 0
set flop_count 0
array set vt_count {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $ref -> vt]} continue
    incr cell_count
    incr vt_count($vt)
    if {[string match DFF* $ref]} { incr flop_count }
}
set slvt_share [expr {$cell_count ? double($vt_count(SL)) / $cell_count : 0.0}]
set report [open $out_dir/vt_share.txt w]
puts $report [format "cells %d" $cell_count]
puts $report [format "flops %d" $flop_count]
foreach vt {R L SL} {
    puts $report [format "%-3s %6d %5.1f%%" $vt $vt_count($vt) [expr {$cell_count ? 100.0 * $vt_count($vt) / $cell_count : 0.0}]]
}
close $report
puts [format "SLVT share %.1f%% of %d cells (limit %.0f%%)" [expr {100.0 * $slvt_share}] $cell_count [expr {100.0 * $slvt_share_limit}]]
