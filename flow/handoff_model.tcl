# lzc timing view of one corner

source flow/load.tcl
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# Read this corner's libraries alone. With a second corner in the session, the fast view takes
# the slow corner's clock-to-output, which would hide hold misses at the top.
set corner_libs [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }]
foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/9_final.odb

# Time the functional mode on the hand-off parasitics and constraints, without driving cells,
# because a driving cell on the clock port would count into every arc.
read_spef $handoff_dir/lzc.spef
file mkdir $build_dir/handoff_work
set view_sdc $build_dir/handoff_work/lzc_func_$corner.sdc
set in [open $handoff_dir/lzc_func.sdc]
set out [open $view_sdc w]
foreach line [split [read $in] \n] {
    if {![string match set_driving_cell* $line]} { puts $out $line }
}
close $in
close $out
read_sdc $view_sdc
puts [format "handoff: %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# Write the view
write_timing_model -library_name lzc_$corner -cell_name $design_top $handoff_dir/lzc_$corner.lib
puts "handoff: wrote lzc_$corner.lib"
