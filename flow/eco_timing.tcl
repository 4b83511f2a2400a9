# lzc routed repair timing at one corner

source flow/load.tcl
set corner $::env(ECO_TIMING_CORNER)
set scene_name [dict get {SS slow TT typical FF fast} $corner]

# Read the corner's libraries alone, then the last routed stage's database, which make names.
set corner_libs [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }]
foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/[expr {[info exists ::env(ROUTED_LAST)] ? $::env(ROUTED_LAST) : "8_eco"}].odb
layout_settings

# Time both modes behind the built trees, as the stage does.
set scenes {}
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_$scene_name -mode $mode -liberty [concat $corner_libs $macro_libs]
    lappend scenes ${mode}_$scene_name
}
set ::clock_tree_built 1
read_sdc -mode func $synth_sdc
read_sdc -mode shift $shift_sdc
set_mode func
source $rc_file
set_wire_rc -clock -layer $wire_rc_clock_layer
set_routing_layers -signal $signal_layers -clock M5-M7

# Extract the routes as the stage does.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Write each scene's worst slacks, then again without clock reconvergence pessimism removal,
# which the layout tool and OpenSTA credit differently where a path launches and captures on
# unlike edges of one tree, as on the forwarded clocks.
set figures {}
foreach scene $scenes {
    lappend figures ${scene}_setup_wns_ps [worst_slack -max -scene $scene] ${scene}_hold_wns_ps [worst_slack -min -scene $scene]
}
# Add the slack at the data pins of the registers that the settings name, where an ECO
# changed their logic.
if {[info exists eco_timing_registers]} {
    set pins [get_pins -of_objects [get_cells $eco_timing_registers] -filter "direction == input && lib_pin_name == D"]
    if {![llength $pins]} {
        error "eco timing: no register matches $eco_timing_registers"
    }
    foreach scene $scenes {
        set setup 1e9
        set hold 1e9
        foreach pin $pins {
            set setup [expr {min($setup, [get_property $pin slack_max])}]
            set hold [expr {min($hold, [get_property $pin slack_min])}]
        }
        lappend figures ${scene}_edited_setup_ps $setup ${scene}_edited_hold_ps $hold
    }
}
set sta_crpr_enabled 0
foreach scene $scenes {
    lappend figures ${scene}_setup_wns_no_crpr_ps [worst_slack -max -scene $scene] ${scene}_hold_wns_no_crpr_ps [worst_slack -min -scene $scene]
}
set sta_crpr_enabled 1
set out [open $build_dir/reports/eco_timing_$corner.txt w]
foreach {key slack} $figures {
    puts $out [format "%s %.1f" $key $slack]
    puts [format "eco timing: %s %.1f" $key $slack]
}
close $out
puts "eco timing: wrote $build_dir/reports/eco_timing_$corner.txt"
