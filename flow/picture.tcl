# Picture of a saved stage

source flow/settings.tcl
set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_PNG)

# read the views and the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

# Show cells, macros and pins; leave out the grid's wide straps, which hide the cells.
save_image -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $image_file
puts "wrote $image_file"
