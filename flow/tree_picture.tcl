# Picture of one clock tree: its buffers, gates and registers, and its wires

source flow/settings.tcl
set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_PNG)
set clock $::env(PICTURE_CLOCK)

# read the views and the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

# Walk the tree down from the pin, keeping every cell that it reaches and every net of it.
set port [$block findBTerm $clock]
if {$port eq "NULL"} {
    error "no port $clock in $def_file"
}
set kept_nets [dict create]
set kept_cells [dict create]
set nets [list [$port getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        dict set kept_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            dict set kept_cells [$inst getName] 1
            if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
    }
    set nets $next
}

# Keep only the tree, the macros and the tree's wires.
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $kept_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $kept_cells [$inst getName]] || [[$inst getMaster] getType] eq "BLOCK"} continue
    odb::dbInst_destroy $inst
}

# Show the area that the make target names.
save_image -area $::env(PICTURE_AREA) -resolution 0.05 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $image_file
puts "wrote $image_file with [dict size $kept_cells] cells and [dict size $kept_nets] nets of $clock"
