# Clock slew of lzc

source flow/load.tcl
set layout_db $build_dir/9_final.odb
if {[info exists ::env(LAYOUT_DB)]} { set layout_db $::env(LAYOUT_DB) }
set figures_file $build_dir/reports/clock_slew.txt
if {[info exists ::env(CLOCK_SLEW_FIGURES)]} { set figures_file $::env(CLOCK_SLEW_FIGURES) }

# figures and verdicts
set figures {}
set passed 0
set failed 0
proc record {key value} {
    dict set ::figures $key $value
}
proc fail {message} {
    puts "FAIL $message"
    incr ::failed
}
proc finish {} {
    file mkdir [file dirname $::figures_file]
    set file [open $::figures_file w]
    dict for {key value} $::figures {
        puts $file "$key $value"
    }
    puts $file "checks_passed $::passed"
    puts $file "checks_failed $::failed"
    close $file
    puts "clock slew: figures in $::figures_file"
    puts "clock slew checks: $::passed passed, $::failed failed"
    exit [expr {$::failed ? 1 : 0}]
}

# Refuse inputs that cannot be read before any tool reads them.
set corners {ss SS slow ff FF fast tt TT typical}
set mode_sdcs [list func $synth_sdc shift $shift_sdc]
set libraries {}
foreach {corner tag name} $corners {
    dict set libraries $corner [lmap lib $slow_libs { string map [list _SS_ _${tag}_] $lib }]
}
set inputs [concat $layout_db [dict values $mode_sdcs] $macro_libs {*}[dict values $libraries]]
set unreadable [lmap file $inputs { expr {[file readable $file] ? [continue] : $file} }]
if {[llength $unreadable]} {
    fail "cannot read [join $unreadable {, }]"
    finish
}
record layout_db $layout_db

# Read every corner's libraries and the layout.
foreach {corner tag name} $corners {
    foreach lib [dict get $libraries $corner] {
        read_liberty $lib
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $layout_db
set block [ord::get_db_block]

# Time each mode at each corner with propagated clocks. The register files have one view.
set scenes {}
foreach {mode sdc} $mode_sdcs {
    set_mode $mode
    foreach {corner tag name} $corners {
        define_scene ${mode}_$name -mode $mode -liberty [concat [dict get $libraries $corner] $macro_libs]
        lappend scenes ${mode}_$name $mode $corner
    }
}

# Take each mode's limit from the clock_slew_limit of its constraints, or from CLOCK_SLEW_LIMIT.
set ::clock_tree_built 1
set limits {}
foreach {mode sdc} $mode_sdcs {
    unset -nocomplain ::clock_slew_limit
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    set limit [expr {[info exists ::clock_slew_limit] ? $::clock_slew_limit : ""}]
    set origin $sdc
    if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
        set limit $::env(CLOCK_SLEW_LIMIT)
        set origin CLOCK_SLEW_LIMIT
    }
    if {![string is double -strict $limit]} {
        fail "$mode: no clock slew limit from $origin"
        continue
    }
    dict set limits $mode $limit
    record ${mode}_limit_ps $limit
    puts "clock slew: $mode limit $limit ps from $origin"
}
if {$failed} finish

# Add the pins and ports of a net to a dict of name and {object kind}.
proc add_net_pins {pins net} {
    foreach port [get_ports -quiet -of_objects $net] {
        dict set pins [get_full_name $port] [list $port port]
    }
    foreach pin [get_pins -of_objects $net] {
        dict set pins [get_full_name $pin] [list $pin [pin_kind $pin]]
    }
    return $pins
}

# Sort an instance pin as a register clock pin, a register file clock pin or a tree cell pin.
proc pin_kind {pin} {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master in $::macro_masters} { return macro }
    if {[get_property $cell is_sequential] && ![string match ICG* $master]} { return register }
    return cell
}

# Walk a tree down from its source port through every cell that passes the clock on. Flops,
# latches and register files end it, clock gates and all logic pass it.
proc walk_down {port} {
    set pins {}
    set nets [list [get_nets -of_objects $port]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set pins [add_net_pins $pins $net]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            if {[pin_kind $pin] ne "cell"} continue
            foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {[llength $next]} { lappend nets $next }
            }
        }
    }
    return [list $pins [dict keys $seen]]
}

# Walk a forwarded clock up from its output port through single-input cells, as long as each
# net serves the branch alone. The net that it leaves belongs to the tree above.
proc walk_up {port} {
    set pins [dict create [get_full_name $port] [list $port port]]
    set net [get_nets -of_objects $port]
    set nets {}
    while {1} {
        lappend nets [get_full_name $net]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        dict set pins [get_full_name $driver] [list $driver [pin_kind $driver]]
        set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        if {[llength $inputs] != 1} break
        dict set pins [get_full_name $inputs] [list $inputs [pin_kind $inputs]]
        set net [get_nets -of_objects $inputs]
        if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] != 2} break
    }
    return [list $pins $nets]
}

# Collect the pins of each clock. A forwarded clock takes its branch from the tree of its
# master clock, so that every pin is counted once.
set_mode func
set clocks {}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set sources [get_property $clock sources]
    set port [get_ports -quiet [lmap source $sources { get_full_name $source }]]
    if {[llength $sources] != 1 || [llength $port] != 1} {
        fail "$name has no single source port"
        continue
    }
    if {[get_property $port direction] eq "output"} {
        dict set clocks $name [walk_up $port]
    } else {
        dict set clocks $name [walk_down $port]
    }
}
dict for {name tree} $clocks {
    if {![get_property [get_clocks $name] is_generated]} continue
    dict for {master other} $clocks {
        if {$master eq $name} continue
        set pins [lindex $other 0]
        foreach key [dict keys [lindex $tree 0]] { dict unset pins $key }
        dict set clocks $master [lreplace $other 0 0 $pins]
    }
}

# Both modes must define the same clocks, since the pins are collected in the functional mode.
set_mode shift
set shift_clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
if {$shift_clocks ne [lsort [dict keys $clocks]]} {
    fail "the shift mode defines clocks $shift_clocks against [lsort [dict keys $clocks]] in the functional mode"
}

# Count each clock's pins by kind.
set tree_nets {}
dict for {name tree} $clocks {
    lassign $tree pins nets
    array unset kinds
    array set kinds {cell 0 register 0 macro 0 port 0}
    dict for {key entry} $pins { incr kinds([lindex $entry 1]) }
    set count [dict size $pins]
    record ${name}_pins $count
    foreach kind {cell register macro port} {
        record ${name}_${kind}_pins $kinds($kind)
    }
    puts "clock slew: $name has $count pins, $kinds(cell) on tree cells, $kinds(register) register clock pins,\
        $kinds(macro) register file clock pins and $kinds(port) ports"
    if {!$count} { fail "$name has no pins" }
    if {![get_property [get_clocks $name] is_generated] && !($kinds(register) + $kinds(macro))} {
        fail "$name reaches no register or register file clock pin"
    }
    lappend tree_nets {*}$nets
}
if {![dict size $clocks]} { fail "the constraints define no clock" }

# Estimate the wires of a clock tree stage only when asked, as the flow does.
if {[info exists ::env(CLOCK_SLEW_ESTIMATE)]} {
    source $rc_file
    set_wire_rc -clock -layer $wire_rc_clock_layer
    estimate_parasitics -placement
    record parasitics placement
    puts "clock slew: wires estimated from the placement, so every figure is an estimate"
} else {
    # Refuse a layout whose clock nets have no wires, because their slews would mean nothing.
    set unrouted 0
    set tree_nets [lsort -unique $tree_nets]
    foreach name $tree_nets {
        set net [$block findNet $name]
        if {$net in {NULL ""} || [$net getWire] in {NULL ""}} { incr unrouted }
    }
    record unrouted_clock_nets $unrouted
    if {$unrouted} {
        fail "routing: $unrouted of [llength $tree_nets] clock nets of $layout_db have no wires, so no slew is measured"
        finish
    }
    puts "clock slew: every clock net of $layout_db is routed"
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    record parasitics extracted
    puts "clock slew: parasitics extracted"
}

# Return the greater of the rising and falling late slew at a pin in one scene, or nothing.
proc pin_slew {pin scene} {
    with_output_to_variable text { report_slews -scenes $scene -digits 3 $pin }
    if {![regexp {\^ \S+:(\S+) v \S+:(\S+)\s*$} $text -> rise fall]} { return "" }
    set values [lmap value [list $rise $fall] { expr {[string is double -strict $value] ? $value : [continue]} }]
    if {![llength $values]} { return "" }
    tcl::mathfunc::max {*}$values
}

# Check every pin of each clock in each mode at each corner.
foreach {scene mode corner} $scenes {
    set_mode $mode
    set limit [dict get $limits $mode]
    dict for {name tree} $clocks {
        set worst ""
        set worst_pin ""
        set over 0
        set unmeasured {}
        set pins [lindex $tree 0]
        dict for {pin_name entry} $pins {
            set slew [pin_slew [lindex $entry 0] $scene]
            if {$slew eq ""} {
                lappend unmeasured $pin_name
                continue
            }
            if {$slew > $limit} { incr over }
            if {$worst eq "" || $slew > $worst} {
                set worst $slew
                set worst_pin $pin_name
            }
        }
        set key ${name}_${mode}_${corner}
        set count [dict size $pins]
        if {[llength $unmeasured]} {
            record ${key}_unmeasured [llength $unmeasured]
            fail "$key: [llength $unmeasured] of $count pins not measured, first [lindex $unmeasured 0]"
            continue
        }
        if {$worst eq ""} {
            fail "$key: no pin measured"
            continue
        }
        record ${key}_worst_ps [format %.1f $worst]
        record ${key}_worst_pin $worst_pin
        record ${key}_over $over
        set line [format "%s %.1f ps at %s, %d pins, %d over (at most %.1f)" $key $worst $worst_pin $count $over $limit]
        if {$over} {
            fail $line
        } else {
            puts "PASS $line"
            incr passed
        }
    }
}

finish
