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
read_sdc -mode func $synth_sdc
read_sdc -mode shift $shift_sdc
set mode_sdc [dict create func $synth_sdc shift $shift_sdc]

# Return the lines of a constraints file with continued lines joined.
proc sdc_lines {text} {
    split [regsub -all {\\\n\s*} $text { }] \n
}

# Write each mode's constraints so that they read with the hand-off netlist alone. The port
# budgets count from the mean clock arrival at the registers, which the sign-off command's
# sdc.tcl finds at run time as the register clock pin nearest that mean. Each copy names the
# pin that it finds at SS and FF instead, and so holds for this layout only. Any other file
# that the constraints source stops the hand-off, because the copy could not stand alone.
set crossings [dict create]
foreach mode {func shift} {
    set_mode $mode
    set in [open [dict get $mode_sdc $mode]]
    set text [read $in]
    close $in

    set propagated "# The block is timed behind its built clock trees.\nset_propagated_clock \[all_clocks\]"
    if {[regsub -line {^source /opt/signoff/sdc\.tcl$} $text $propagated text] != 1} {
        error "handoff: [dict get $mode_sdc $mode] does not source sdc.tcl exactly once"
    }
    if {[regexp -line {^\s*source\s.*$} $text line]} {
        error "handoff: [dict get $mode_sdc $mode] has another file to read ($line)"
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
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $text word]} {
        error "handoff: lzc_$mode.sdc still calls $word, which only sdc.tcl defines"
    }

    regsub {\n} $text "\n# Written by flow/handoff.tcl from constraints/lzc_$mode.sdc for this layout.\n" text
    set out [open $handoff_dir/lzc_$mode.sdc w]
    puts -nonewline $out $text
    close $out
    puts "handoff: wrote lzc_$mode.sdc"

    # Collect the bounds between clocks, with the variables of the file put in.
    set values [interp create -safe]
    set bounds {}
    foreach line [sdc_lines $text] {
        if {[regexp {^set \w+ [-\d.]+$} $line]} {
            $values eval $line
        } elseif {[regexp {^set_(max_delay|false_path)\s.*-from \[get_clocks .*-to \[get_clocks } $line]} {
            lappend bounds [$values eval [list subst -nocommands -nobackslashes $line]]
        }
    }
    interp delete $values
    dict set crossings $mode $bounds
    puts "handoff: $mode bounds [llength $bounds] crossings between clocks"
}

# Write the crossing bounds for the top, which the timing views leave out. Both modes must bound
# the same crossings, since the file serves both.
if {[dict get $crossings func] ne [dict get $crossings shift]} {
    error "handoff: the modes bound their crossings differently, so one file cannot serve both"
}
set clocks {}
set lines {}
foreach line [dict get $crossings func] {
    foreach {match names} [regexp -all -inline {\[get_clocks \{?([\w ]+)\}?\]} $line] {
        set mapped [lmap name $names { string cat {$lzc_clock(} $name {)} }]
        set line [string map [list $match "\[get_clocks \[list [join $mapped]\]\]"] $line]
        lappend clocks {*}$names
    }
    lappend lines $line
}
set out [open $handoff_dir/lzc_crossings.sdc w]
puts $out "# lzc crossing bounds for the top"
puts $out "# Written by flow/handoff.tcl from the crossing bounds of $synth_sdc and [file tail $shift_sdc]."
puts $out ""
puts $out "# Set lzc_clock(NAME) before reading this file where the top's clock at the block's pin NAME"
puts $out "# has another name."
foreach clock [lsort -unique $clocks] {
    puts $out "if {!\[info exists lzc_clock($clock)\]} { set lzc_clock($clock) $clock }"
}
puts $out ""
puts $out "# Bound each crossing as the block does, with no hold check across it."
foreach line $lines {
    puts $out $line
}
close $out
puts "handoff: wrote lzc_crossings.sdc, [llength $lines] exceptions"

# List the spare cells for metal-only fixes, where the build has them, at their DEF place and
# orientation.
if {$spare_clusters > 0} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE}
    set spares {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_\d+_(\d+|tie)$} [$inst getName]]} { dict set spares [$inst getName] $inst }
    }
    set out [open $handoff_dir/lzc_spares.tsv w]
    puts $out "# generated-by: flow/handoff.tcl from $build_dir/9_final.odb"
    puts $out "instance\tcell\tx_um\ty_um\torient"
    foreach name [lsort [dict keys $spares]] {
        set inst [dict get $spares $name]
        lassign [$inst getLocation] x y
        puts $out [format "%s\t%s\t%.3f\t%.3f\t%s" $name [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $def_orient [$inst getOrient]]]
    }
    close $out
    puts "handoff: wrote lzc_spares.tsv, [dict size $spares] spare cells and ties"
}
