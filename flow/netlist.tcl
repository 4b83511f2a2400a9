# lzc placed netlist

source flow/load.tcl
read_stage 5_place
set block [ord::get_db_block]

# Write the placed netlist, taps left out because they hold no logic.
write_verilog -remove_cells $tap_master $build_dir/5_place.v

# Write a copy without the scan outputs for the equivalence check. The RTL ties them low and
# the chains drive them, so they are compared nowhere; scan_en is held low in that check.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells $tap_master $::env(EQUIV_NETLIST)
