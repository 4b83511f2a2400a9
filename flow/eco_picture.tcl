# Picture of an ECO's gates or the spare cells, and their wires

source flow/settings.tcl
set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_PNG)
set prefix $::env(PICTURE_PREFIX)

# read the views and the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

# Keep only the new gates, the macros and the wires of the nets at the gates' pins.
set block [ord::get_db_block]
set kept {}
set gates 0
foreach inst [$block getInsts] {
    if {![string match ${prefix}* [$inst getName]]} continue
    incr gates
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set kept [[$iterm getNet] getName] 1
        }
    }
}
if {!$gates} {
    error "no gate named ${prefix}* in $def_file"
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $kept [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]] || [[$inst getMaster] getType] eq "BLOCK"} continue
    odb::dbInst_destroy $inst
}

# Show the area that the make target names, by default at 0.05 um a pixel.
set resolution 0.05
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -area $::env(PICTURE_AREA) -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $image_file
puts "wrote $image_file with $gates gates and the wires of [dict size $kept] nets"
