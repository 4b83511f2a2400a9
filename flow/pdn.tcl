# lzc power grid

source flow/load.tcl
read_stage 2_floorplan

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and the lower straps
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -pitch $pdn_m6_pitch -offset $pdn_m6_offset

# M7 joins the M6 straps to M8 across the whole core. M8 runs dense and M9 carries each rail's
# bumps: a group of VDD straps under the VDD bumps, a group of VSS straps 25 um east under the
# VSS bumps. M9 straps may be no wider than 2 um, so each group is several straps side by side.
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -pitch $pdn_m7_pitch -offset $pdn_m7_offset
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -pitch $pdn_m8_pitch -offset [expr {$bump_offset - 0.5 * $pdn_m8_width}]
set m9_strap_offsets {}
for {set strap 0} {$strap < $pdn_m9_straps} {incr strap} {
    lappend m9_strap_offsets [expr {($strap - 0.5 * ($pdn_m9_straps - 1)) * $pdn_m9_strap_pitch}]
}
# The offset places a strap's centre line, so each pair stands centred under its bumps.
foreach strap_offset $m9_strap_offsets {
    add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -pitch $bump_pitch \
        -offset [expr {$bump_offset + $strap_offset}] -spacing [expr {0.5 * $bump_pitch - $pdn_m9_width}]
}

# Space the cuts of the upper vias wider than the generator's default, to meet the via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $pdn_upper_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_upper_cut_pitch

# Join the register files' M4 supply pins to the M5 straps that cross them.
define_pdn_grid -name register_files -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid register_files -layers {M4 M5}

pdngen

# List the feed points for the drop analysis: each rail's bumps every bump pitch on its own M9
# straps, the VSS bumps half a pitch east of the VDD bumps. The analysis feeds a square of the
# strap's width at each point, so a column of points on each strap of the group covers the pad,
# as far as the straps reach.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set x1 [expr {double([$core xMax]) / $dbu}]
set y1 [expr {double([$core yMax]) / $dbu}]
set bumps [open $build_dir/reports/bumps.txt w]
foreach {net shift} [list VDD 0.0 VSS [expr {0.5 * $bump_pitch}]] {
    for {set x [expr {$x0 + $bump_offset + $shift}]} {$x < $x1} {set x [expr {$x + $bump_pitch}]} {
        for {set y [expr {$y0 + $bump_offset}]} {$y < $y1} {set y [expr {$y + $bump_pitch}]} {
            foreach strap_offset $m9_strap_offsets {
                for {set step [expr {0.5 * $pdn_m9_width - 0.5 * $bump_pad}]} {$step < 0.5 * $bump_pad} {set step [expr {$step + $pdn_m9_width}]} {
                    set point_y [expr {$y + $step}]
                    if {$point_y < $y0 + 0.5 * $pdn_m9_width || $point_y > $y1 - 0.5 * $pdn_m9_width} continue
                    puts $bumps [format "%s M9 %.3f %.3f" $net [expr {$x + $strap_offset}] $point_y]
                }
            }
        }
    }
}
close $bumps

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
