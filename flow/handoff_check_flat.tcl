# lzc hand-off netlist, parasitics and constraints, timed flat

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set work_dir $build_dir/handoff_work
set tolerance 5.0
set passed 0
set failed 0

proc judge {ok text} {
    if {$ok} {
        puts "PASS $text"
        incr ::passed
    } else {
        puts "FAIL $text"
        incr ::failed
    }
}

proc finish {} {
    puts "handoff-check $::mode $::corner: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0}]
}

# Read the routed repair stage's slacks at this corner, timed in a session of its own, which
# are compared below.
set stage_file $build_dir/reports/eco_timing_$corner.txt
set stage [dict create]
if {[file exists $stage_file]} {
    set in [open $stage_file]
    foreach {key value} [read $in] { dict set stage $key $value }
    close $in
}

# Read the corner's libraries from the kit.
foreach lib [concat [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }] $macro_libs] {
    read_liberty $lib
}

# Read the hand-off files by name from within their folder, with source refused, so that they
# read as an integrator who has only that folder reads them.
cd $handoff_dir
rename source source_refused
proc source {args} { error "the hand-off reads another file: source $args" }
read_verilog lzc.v
if {[catch { link_design $design_top } message]} {
    judge 0 "netlist: lzc.v does not link, $message"
    finish
}

# Check that every net with a load is annotated. A cell output that drives nothing has no wire
# in the layout and so no entry in the file.
read_spef lzc.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set open_outputs 0
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $pin] && ($net in {{} NULL} || [llength [get_pins -quiet -of_objects $net]] == 1
            && ![llength [get_ports -quiet -of_objects $net]])} {
        incr open_outputs
    } else {
        lappend unannotated $name
    }
}
judge [expr {[regexp {Found (\d+) unannotated drivers} $annotation] && ![llength $unannotated]}] \
    "parasitics: [llength $unannotated] nets with loads unannotated[expr {[llength $unannotated] ? " ([join [lrange $unannotated 0 4] {, }])" : ""}], $open_outputs cell outputs drive nothing"

# Read the constraints as handed over. They must name nothing that the netlist lacks, call no
# procedure of the sign-off command and read no other file.
set in [open lzc_$mode.sdc]
set includes [regexp -all -line -inline {^\s*(?:source|read_sdc|sta::include_file)\s.*$} [read $in]]
close $in
sta::redirect_string_begin
set status [catch { read_sdc lzc_$mode.sdc } message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
set warning_count [regexp -all -line {^(Warning|Error)} $warnings]
judge [expr {!$status && !$warning_count && ![llength $includes]}] \
    "constraints: lzc_$mode.sdc read alone in [pwd], warnings and errors: $warning_count, other files read: [llength $includes][expr {$status ? ", $message" : ""}]"
if {$status} finish

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which leaves
# the chains behind gates without paths. The scan ports reach only scan paths, so their figures
# are timed with scan_en left free, which clocks every gate.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# Compare the functional mode's worst slacks with the routed repair stage's at this corner. The
# layout tool removes less clock reconvergence pessimism than OpenSTA where a path launches and
# captures on unlike edges of one tree, as on the forwarded clocks (5.4 ps at FF on release
# 1.3), so the slacks are compared with that removal off on both sides and only reported with
# it. In shift mode the repair stage also times the data pins of scan flops, which OpenSTA drops
# under scan_en = 1, so shift mode is only reported.
set setup [worst_slack -max]
set hold [worst_slack -min]
set sta_crpr_enabled 0
set bare [dict create setup [worst_slack -max] hold [worst_slack -min]]
set sta_crpr_enabled 1
set scene [dict get {SS slow FF fast TT typical} $corner]
foreach {check slack} [list setup $setup hold $hold] {
    set key ${mode}_${scene}_${check}_wns_ps
    set bare_key ${mode}_${scene}_${check}_wns_no_crpr_ps
    if {$mode eq "func" && [dict exists $stage $key] && [dict exists $stage $bare_key]} {
        set flow [dict get $stage $bare_key]
        set flat [dict get $bare $check]
        judge [expr {abs($flat - $flow) <= $tolerance}] \
            [format "%s slack without reconvergence removal %.1f ps, routed repair stage %.1f ps (within %.1f); with it %.1f ps and %.1f ps" \
                $check $flat $flow $tolerance $slack [dict get $stage $key]]
    } elseif {$mode eq "func" && $corner in {SS FF}} {
        judge 0 "$check slack: $key or $bare_key missing from $stage_file"
    } else {
        puts [format "%s slack %.1f ps, not compared" $check $slack]
    }
}

# Count the scan ports that the flat timing leaves without a path, which are not compared.
if {$mode eq "shift"} {
    set untimed {}
    foreach port [get_ports {scan_in[*] scan_out[*]}] {
        set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        if {![llength [find_timing_paths $option $port -path_delay max]]} { lappend untimed [get_full_name $port] }
    }
    puts "scan ports without a path in OpenSTA: [llength $untimed] of 40, not compared ([join [lsort -dictionary $untimed] {, }])"
}

# Write the figures that the timing view must reproduce, for one output and one input of each
# interface of the mode, in shift mode on chains that OpenSTA times. An arrival at an output
# counts from its launch edge, and an input's setup and hold limits count from the clock edge
# at its clock port.
set probes [dict get {
    func {
        outputs {phy_tx0_data[0] phy_tx1_data[63] pl_rx_data[0] ring_out[0]}
        inputs {pl_tx_data[0] phy_rx0_data[0] phy_rx1_data[63] ring_in[0]}
    }
    shift {}
} $mode]

# Compare every scan port that OpenSTA times in shift mode. With none timed on either side the
# check has nothing to compare, so it fails.
if {$mode eq "shift"} {
    set timed_outputs {}
    set timed_inputs {}
    foreach port [get_ports {scan_in[*] scan_out[*]}] {
        set name [get_full_name $port]
        if {$name in $untimed} continue
        if {[get_property $port direction] eq "input"} { lappend timed_inputs $name } else { lappend timed_outputs $name }
    }
    judge [expr {[llength $timed_outputs] && [llength $timed_inputs]}] \
        "shift: [llength $timed_outputs] scan outputs and [llength $timed_inputs] scan inputs timed, each compared"
    set probes [dict create outputs [lsort -dictionary $timed_outputs] inputs [lsort -dictionary $timed_inputs]]
}
set figures [open $work_dir/flat_${mode}_$corner.txt w]
foreach port [dict get $probes outputs] {
    foreach {name delay} {late max early min} {
        set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay] 0]
        if {$path eq ""} {
            judge 0 "$port: no $delay path in the flat timing"
            continue
        }
        set clock [get_property $path startpoint_clock]
        set period [get_property $clock period]
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        puts $figures [list $port $name [get_name $clock] [expr {fmod($arrival, $period)}]]
    }
}
foreach port [dict get $probes inputs] {
    foreach {name delay} {setup max hold min} {
        set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay] 0]
        if {$path eq ""} {
            judge 0 "$port: no $delay path in the flat timing"
            continue
        }
        set clock [get_property $path startpoint_clock]
        set start [get_property [lindex [get_property $path points] 0] arrival]
        set slack [get_property $path slack]
        puts $figures [list $port $name [get_name $clock] [expr {$delay eq "max" ? $slack + $start : $start - $slack}]]
    }
}
close $figures
puts "wrote $work_dir/flat_${mode}_$corner.txt"
finish
