# lzc timing view of one mode and corner

source flow/load.tcl
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# Read this corner's libraries alone. With a second corner in the session, the fast view takes
# the slow corner's clock-to-output, which would hide hold misses at the top.
set corner_libs [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }]
foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/9_final.odb

# Apply the layout tool's settings for timing views, so that the view is timed as the flat check
# times the hand-off netlist.
timing_view_settings

# Time the mode on the hand-off parasitics and constraints, without driving cells, because a
# driving cell on the clock port would count into every arc.
read_spef $handoff_dir/lzc.spef
file mkdir $build_dir/handoff_work
set view_sdc $build_dir/handoff_work/lzc_${mode}_$corner.sdc
set in [open $handoff_dir/lzc_$mode.sdc]
set text [regsub -all {\\\n\s*} [read $in] { }]
close $in
set out [open $view_sdc w]
set dropped 0
foreach line [split $text \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
    } else {
        puts $out $line
    }
}
close $out
read_sdc $view_sdc
puts [format "handoff: %s %s setup %.1f ps, hold %.1f ps, %d driving cells left out" \
    $mode $corner [worst_slack -max] [worst_slack -min] $dropped]

# Write the view
write_timing_model -library_name lzc_${mode}_$corner -cell_name $design_top $handoff_dir/lzc_${mode}_$corner.lib
puts "handoff: wrote lzc_${mode}_$corner.lib"
