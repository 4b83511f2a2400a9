# Spare cell settings of a build

source flow/settings.tcl
puts "clusters [expr {$spare_clusters + $spare_target_clusters}]"
puts "flop_step $spare_flop_step"
if {$spare_flop ne ""} {
    puts "flop $spare_flop"
}
puts "tie [lindex $tie_low 0]"
foreach {cell count} $spare_mix {
    puts "mix $cell $count"
}
foreach lef $cell_lefs {
    puts "lef $lef"
}
