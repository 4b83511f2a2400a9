# lzc ECO gates with gatesyn

source flow/settings.tcl

# The gates take the fastest flavour alone, since they join paths that had little slack. With
# ECO_GATES_CELLS they take only the cells that it lists, such as the spare cells' mix.
read_liberty {*}$slow_libs
if {[info exists ::env(ECO_GATES_CELLS)]} {
    set_dont_use -quiet {*_ASAP7_75t_*}
    unset_dont_use $::env(ECO_GATES_CELLS)
} else {
    set_dont_use -quiet $dont_use_cells
    set_dont_use -quiet [lmap vt {R L} { string cat *_ASAP7_75t_$vt }]
}
read_lef $tech_lef {*}$cell_lefs
flow_source $rc_file

read_rtl -top $::env(ECO_GATES_TOP) $::env(ECO_GATES_RTL)
read_sdc $::env(ECO_GATES_SDC)
synthesize
report_checks -path_count 3 > $::env(ECO_GATES_DIR)/paths.txt
report_cell_usage -flat > $::env(ECO_GATES_DIR)/cell_usage.txt
write_netlist $::env(ECO_GATES_NETLIST)
