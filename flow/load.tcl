# Reading the design for a stage

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

# Read every Liberty view, the kit's cells ahead of the register files.
proc read_libraries {} {
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty $lib
    }
}

# Read the technology and cell LEFs, then the netlist.
proc read_netlist {netlist} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    read_libraries
    read_verilog $netlist
    link_design $::design_top
    layout_settings
}

# Read the database that the stage before saved.
proc read_stage {name} {
    read_libraries
    read_db $::build_dir/$name.odb
    layout_settings
}

# Read the functional constraints and the wire estimate.
proc read_constraints {} {
    read_sdc $::synth_sdc
    source $::rc_file
}

# Save the stage as a database and as DEF.
proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    puts "saved $::build_dir/$name.odb and $name.def"
}

# Repair hold, with the delay cells that the settings name freed for this repair alone.
proc repair_hold {args} {
    if {[llength $::hold_cells]} {
        unset_dont_use $::hold_cells
    }
    repair_timing -hold {*}$args
    if {[llength $::hold_cells]} {
        set_dont_use $::hold_cells
    }
}

# Options that only the layout tool takes come from the file that the make include names, so
# that the stages run as plain OpenROAD without it.
set tree_options {}
set repair_options {}
set route_options {}
proc layout_settings {} {}
proc price_power {} {}
proc timing_view_settings {} {}
proc play_activity {dump scope} {
    error "no layout tool named to play a value dump of the ports ($dump)"
}
proc check_routes {report} {
    detailed_route -output_drc $report -top_routing_layer $::signal_layer_top
}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
    source $::env(LAYOUT_OPTIONS)
}
