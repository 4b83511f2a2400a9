# lzc abstract against the final layout

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set passed 0
set failed 0

proc judge {ok text} {
    if {$ok} {
        puts "PASS $text"
        incr ::passed
    } else {
        puts "FAIL $text"
        incr ::failed
    }
}

# Read the final layout, then the abstract as a library of its own.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/9_final.def
read_lef $handoff_dir/lzc.lef
set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster $design_top]
if {$master eq "NULL"} {
    puts "FAIL abstract: $handoff_dir/lzc.lef holds no macro $design_top"
    puts "handoff-check lef: 0 passed, 1 failed"
    exit 1
}

# Compare the size with the die.
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $micron}]
set height [expr {double([$master getHeight]) / $micron}]
set die_width [expr {double([$die dx]) / $micron}]
set die_height [expr {double([$die dy]) / $micron}]
judge [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    [format "size %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]

# Name the first few of one or more lists, if any.
proc names {args} {
    set all [concat {*}$args]
    if {![llength $all]} { return "" }
    return " ([join [lrange $all 0 4] {, }][expr {[llength $all] > 5 ? ", ..." : ""}])"
}

# Collect the shapes of each pin as layer and rectangle, the die's corner taken as origin.
proc bterm_shapes {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        }
    }
    return [lsort $shapes]
}

proc mterm_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

# Compare the pins by name, direction, use and shapes.
set layout_pins [dict create]
foreach bterm [$block getBTerms] {
    dict set layout_pins [$bterm getName] $bterm
}
set abstract_pins [dict create]
foreach mterm [$master getMTerms] {
    dict set abstract_pins [$mterm getName] $mterm
}
judge [expr {[dict size $abstract_pins] == [dict size $layout_pins]}] \
    "pins: [dict size $abstract_pins] in the abstract, [dict size $layout_pins] in the layout"

set missing [lmap name [dict keys $layout_pins] { if {[dict exists $abstract_pins $name]} continue; set name }]
set extra [lmap name [dict keys $abstract_pins] { if {[dict exists $layout_pins $name]} continue; set name }]
judge [expr {![llength $missing] && ![llength $extra]}] \
    "pin names: [llength $missing] missing from the abstract, [llength $extra] not in the layout[names $missing $extra]"

set mismatched {}
dict for {name bterm} $layout_pins {
    if {![dict exists $abstract_pins $name]} continue
    set mterm [dict get $abstract_pins $name]
    if {[$bterm getIoType] ne [$mterm getIoType] || [$bterm getSigType] ne [$mterm getSigType]
            || [bterm_shapes $bterm] ne [mterm_shapes $mterm]} {
        lappend mismatched $name
    }
}
judge [expr {![llength $mismatched]}] \
    "pin direction, use and shapes: [llength $mismatched] differ from the layout[names $mismatched]"

# Check that the abstract blocks every metal layer that the block uses.
set blocked {}
foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
}
set open_layers {}
for {set metal 1} {$metal <= 9} {incr metal} {
    if {"M$metal" ni $blocked} { lappend open_layers M$metal }
}
judge [expr {![llength $open_layers]}] "obstructions: [expr {9 - [llength $open_layers]}] of M1 to M9 blocked[names $open_layers]"

# Check that each supply pin is exactly the M9 straps that the grid built, and list their widths.
foreach net_name {VDD VSS} {
    set built {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend built [list M9 [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                    [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
            }
        }
    }
    set pin_shapes {}
    if {[dict exists $abstract_pins $net_name]} { set pin_shapes [mterm_shapes [dict get $abstract_pins $net_name]] }
    set widths [lsort -unique -real [lmap shape $pin_shapes { expr {double([lindex $shape 3] - [lindex $shape 1]) / $micron} }]]
    set centres [lsort -real [lmap shape $pin_shapes { expr {0.5 * ([lindex $shape 1] + [lindex $shape 3]) / $micron} }]]
    judge [expr {[llength $built] && [lsort $built] eq $pin_shapes}] \
        "$net_name: [llength $pin_shapes] straps in the abstract, [llength $built] M9 straps in the layout's grid, widths [join $widths {, }] um, centred at x = [join $centres {, }] um"
}

# The kit states no antenna rule and its cells no gate or diffusion area, so the abstract can
# carry no antenna figure. Check that this still holds, so that the figures are added once the
# kit has them.
set kit_statements 0
foreach lef [concat [list $tech_lef] $cell_lefs] {
    set in [open $lef]
    incr kit_statements [regexp -all -line {^\s*ANTENNA\w*\s} [read $in]]
    close $in
}
set in [open $handoff_dir/lzc.lef]
set abstract_statements [regexp -all -line {^\s*ANTENNA\w*\s} [read $in]]
close $in
judge [expr {$kit_statements == 0}] \
    "antenna: $kit_statements antenna statements in the kit's technology and cell LEFs, $abstract_statements in the abstract"

puts "handoff-check lef: $passed passed, $failed failed"
exit [expr {$failed > 0}]
