# Register file abstract for the run

# The kit's fakeregfile_128x64 abstract starts its M4 supply stripes 0.024 um from the signal
# pins at the left edge, closer than the 0.072 um that M4 spacing needs, so no wire or via can
# reach about half of the pins. This copy starts each M4 supply rectangle that is too near at
# 0.24 um and keeps the rest of the abstract as the kit has it.
lassign $argv kit_lef out_lef
set too_near 0.096
set clearance 0.240

set input [open $kit_lef]
set lines [split [read $input] \n]
close $input

set pin ""
set layer ""
set moved 0
set output {}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN { set pin [lindex $words 1] }
        END { if {[lindex $words 1] eq $pin} { set pin "" } }
        LAYER { set layer [lindex $words 1] }
    }

    # Move the left end of each supply stripe on M4 away from the pins.
    if {$pin in {VDD VSS} && $layer eq "M4" && [lindex $words 0] eq "RECT"} {
        lassign [lrange $words 1 4] x1 y1 x2 y2
        if {$x1 < $too_near} {
            set indent [string range $line 0 [string first RECT $line]-1]
            set line [format "%sRECT %.3f %s %s %s ;" $indent $clearance $y1 $x2 $y2]
            incr moved
        }
    }
    lappend output $line
}

if {$moved == 0} {
    puts stderr "macro_lef: no supply stripe of $kit_lef starts nearer than $too_near um to the pins"
    exit 1
}
file mkdir [file dirname $out_lef]
set result [open $out_lef w]
puts -nonewline $result [join $output \n]
close $result
puts "macro_lef: moved $moved supply stripes of [file tail $kit_lef] to x = $clearance um, wrote $out_lef"
