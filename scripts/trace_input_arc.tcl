# Setup arc of one input, stage by stage

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set port [expr {[info exists ::env(TRACE_PORT)] ? $::env(TRACE_PORT) : "ring_in\[0\]"}]

# Read the corner's libraries, then the routed database in the layout tool or the hand-off
# netlist in OpenSTA.
foreach lib [concat [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }] $macro_libs] {
    read_liberty $lib
}
if {[info exists ::env(TRACE_DB)]} {
    source flow/load.tcl
    read_db $::env(TRACE_DB)
    if {[info exists ::env(TRACE_VIEW_SETTINGS)]} {
        timing_view_settings
    }
} else {
    read_verilog $handoff_dir/lzc.v
    link_design $design_top
}
read_spef $handoff_dir/lzc.spef
read_sdc $handoff_dir/lzc_func.sdc

# Report the worst setup path and its figure as flow/handoff_check_flat.tcl counts it.
report_checks -from [get_ports $port] -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 2
set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
set start [get_property [lindex [get_property $path points] 0] arrival]
set slack [get_property $path slack]
puts [format "trace: %s %s slack %.2f ps, latest arrival for setup %.2f ps, endpoint %s" \
    $port $corner $slack [expr {$slack + $start}] [get_full_name [get_property $path endpoint]]]

# Report the delay calculation of each cell arc on the path.
set previous ""
foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
        puts "trace: [get_full_name $previous] to [get_full_name $pin]"
        report_dcalc -from $previous -to $pin -max -digits 3
    }
    set previous $pin
}
