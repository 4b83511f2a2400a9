# lzc hand-off views

source flow/load.tcl
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# Read the libraries of the slow and fast corners, then the final layout.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
foreach lib [concat $slow_libs $fast_libs $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/9_final.odb

# Write the abstract. Every routing layer is taken as blocked over the whole block, so the top
# routes around it and reaches the pins at the edge, and feeds VDD and VSS on the M9 straps.
write_abstract_lef -bloat_occupied_layers $handoff_dir/lzc.lef
puts "handoff: wrote lzc.lef"

# Write the netlist, taps and fillers left out because they hold no logic.
set physical_only [list $tap_master]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $handoff_dir/lzc.v
puts "handoff: wrote lzc.v"

# Extract the routes with the platform's rules, which hold one RC corner, and time on the file
# as written.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/lzc.spef
read_spef $handoff_dir/lzc.spef
puts "handoff: wrote lzc.spef"

# Time both modes at both corners, behind the built trees.
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty [concat $slow_libs $macro_libs]
    define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libs $macro_libs]
}
set ::clock_tree_built 1
read_sdc -mode func constraints/lzc_func.sdc
read_sdc -mode shift constraints/lzc_shift.sdc

# Write each mode's constraints with the port budgets fixed to this layout. The constraints
# count port delays from the mean clock arrival at the registers, which the sign-off command's
# sdc.tcl finds at run time as the register clock pin nearest that mean. The copies name the
# pin that it finds at SS and FF, so they read without that file, but hold for this layout only.
foreach mode {func shift} {
    set_mode $mode
    set in [open constraints/lzc_$mode.sdc]
    set text [read $in]
    close $in

    set propagated "# The block is timed behind its built clock trees.\nset_propagated_clock \[all_clocks\]"
    if {[regsub -line {^source /opt/signoff/sdc\.tcl$} $text $propagated text] != 1} {
        error "handoff: constraints/lzc_$mode.sdc does not source sdc.tcl exactly once"
    }

    set calls [dict create]
    foreach {call clock} [regexp -all -inline -- {\[at_mean_arrival (\w+)\]} $text] {
        dict set calls $call $clock
    }
    dict for {call clock} $calls {
        lassign [at_mean_arrival $clock] clock_option clock_name reference_option pin
        if {$reference_option ne "-reference_pin"} { error "handoff: $clock reaches no register to count from" }
        set pin_name [get_full_name $pin]
        set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin_name}\]\]"] $text]
        puts "handoff: $mode port budgets on $clock count from $pin_name"
    }

    set out [open $handoff_dir/lzc_$mode.sdc w]
    puts -nonewline $out $text
    close $out
    puts "handoff: wrote lzc_$mode.sdc"
}
