# lzc fill and stream out

source flow/load.tcl
# the last routed stage, which make names
read_stage [expr {[info exists ::env(ROUTED_LAST)] ? $::env(ROUTED_LAST) : "8_eco"}]

# Fill the gaps in the rows with fillers of every flavour, since each must match its neighbours'
# implant, and tie their rails.
filler_placement [lmap vt $vt_tags { string cat FILLER*_ASAP7_75t_$vt }]
global_connect
check_placement -verbose
write_def $build_dir/9_final.def

# Stream the final DEF to GDS with KLayout and the platform's layer map, putting each cell's
# own layout in place of its abstract. The register files have no layout, so they may stay empty.
set cell_gds [lmap vt $vt_tags { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set stream {
import sys, re
import klayout.db as db

def_file, gds_file, lyt, allow_empty = sys.argv[1:5]
lefs = sys.argv[5].split(",")
cell_files = sys.argv[6].split(",")

technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("stream: read %s, top cell %s" % (def_file, top.name))

cells = db.Layout()
for name in cell_files:
    cells.read(name)

missing = []
replaced = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    source = cells.cell(cell.name)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    elif cell.is_empty() and not re.match(allow_empty, cell.name):
        missing.append(cell.name)

if missing:
    sys.exit("stream: no layout for %s" % " ".join(sorted(missing)))
layout.write(gds_file)
print("stream: %d cells replaced by their layout, wrote %s" % (replaced, gds_file))
}
puts [exec python3 - $build_dir/9_final.def $build_dir/9_final.gds $platform_dir/KLayout/asap7.lyt {fakeregfile_.*} \
    [join $lefs ,] [join $cell_gds ,] << $stream 2>@1]

write_db $build_dir/9_final.odb
puts "saved $build_dir/9_final.odb, 9_final.def and 9_final.gds"
