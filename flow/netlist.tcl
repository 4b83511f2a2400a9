# lzc netlist of a saved stage

source flow/load.tcl
set stage [expr {[info exists ::env(NETLIST_STAGE)] ? $::env(NETLIST_STAGE) : "5_place"}]
read_stage $stage
set block [ord::get_db_block]

# Write the netlist, taps and fillers left out because they hold no logic.
set physical_only [list $tap_master]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $build_dir/$stage.v

# Write a copy without the scan outputs for the equivalence check. The RTL ties them low and
# the chains drive them, so they are compared nowhere, and scan_en is held low in that check.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells $physical_only $::env(EQUIV_NETLIST)
