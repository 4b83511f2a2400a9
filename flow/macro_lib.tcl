# Register file timing view for power

# The kit's register file views carry placeholder power tables, about 8 mW a macro at
# 1.475 GHz. The drop analysis must take the specification's assumption instead (1.6 mW a
# 128x64 macro, 0.9 mW a 64x64 macro, added by the sign-off configuration), so this copy
# keeps every pin and timing arc and leaves out the internal and leakage power.
lassign $argv kit_lib out_lib

set input [open $kit_lib]
set lines [split [read $input] \n]
close $input

set output {}
set depth 0
set skipping 0
set dropped 0
foreach line $lines {
    # Drop each internal_power group, counting braces to its end.
    if {!$skipping && [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
        set skipping 1
        set depth 0
        incr dropped
    }
    if {$skipping} {
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth <= 0} { set skipping 0 }
        continue
    }

    # Zero the leakage.
    if {[regexp {^(\s*)cell_leakage_power\s*:} $line -> indent]} {
        set line "${indent}cell_leakage_power : 0;"
    }
    lappend output $line
}

if {$skipping || $dropped == 0} {
    puts stderr "macro_lib: no complete internal_power group found in $kit_lib"
    exit 1
}
file mkdir [file dirname $out_lib]
set result [open $out_lib w]
puts -nonewline $result [join $output \n]
close $result
puts "macro_lib: dropped $dropped power groups of [file tail $kit_lib], wrote $out_lib"
