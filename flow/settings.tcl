# lzc flow settings

set design_top lzc

# platform
if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set rc_file $platform_dir/setRC.tcl

# Vt flavours, the primary one first
set vt_tags {R L SL}
set vt_names {RVT LVT SLVT}

# slow corner libraries, macros last because the first file sets the units
set slow_libs {}
foreach vt $vt_names {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]

# physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_tags { string cat $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
# The 128x64 abstract is a copy that the build corrects (flow/macro_lef.tcl).
if {[info exists ::env(BUILD_DIR)]} {
    set macro_lef_dir $::env(BUILD_DIR)/lef
} else {
    set macro_lef_dir build/lzc/lef
}
set macro_lefs [list $macro_lef_dir/fakeregfile_128x64.lef $lef_dir/fakeregfile_64x64.lef]

# cells kept out of synthesis and repair
# Flops without a scan twin (DFFHQx4, DFFLQx4, the set/reset flop) are barred, and so are
# the scan flops themselves, which the scan stage swaps in.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
    SDF*
}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}

# synthesis
set synth_sdc constraints/lzc_func.sdc
set slvt_share_limit 0.28

# floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set core_utilization 0.62
set aspect_width_to_height 1.5
set core_margin 2.16
# Outline frozen at RTL freeze: die 184.248 x 122.850 um, core 179.928 x 118.530 um. The
# frozen netlist fills 62.0% of this core with cells, scan twins and macros.
set frozen_core_rows 439
set frozen_core_sites 3332
set outline_fill_limit [expr {$core_utilization + 0.005}]
set macro_halo 2.0
set table_row_top 0.87
set history_row_bottom 0.22
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set lane_band_rows 12
set lane_band_margin 2.0

# power grid
set pdn_m5_width 0.216
set pdn_m5_pitch 5.4
set pdn_m5_offset 1.35
set pdn_m6_width 0.544
set pdn_m6_pitch 10.8
set pdn_m6_offset 2.7
set pdn_m7_width 0.288
set pdn_m7_pitch 10.8
set pdn_m7_offset 5.4
set pdn_m8_width 2.0
set pdn_m8_pitch 6.0
set pdn_m9_width 2.0
set pdn_m9_straps 2
set pdn_m9_strap_pitch 6.4
set pdn_v6_cut_pitch 0.078
set pdn_upper_cut_pitch 0.114
set bump_pitch 50.0
set bump_offset 15.0
set bump_pad 16.0

# pins and routing layers
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_pitch 0.384
set signal_layers M2-M7
set clock_layers M4-M7
set signal_layer_bottom M1
set signal_layer_top M7

# scan
set core_scan_chains 17
set reset_ports {core_rst_n rx0_rst_n rx1_rst_n ring_rst_n}
set scan_chain_clocks {core_clk rx_fclk0 rx_fclk1 ring_clk}

# placement
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.70

# spare cells: clusters, the cells of each (cell and count), a flop in every few clusters, the
# weight of the logic bands against the macro rows and the space kept round the lane bands (um);
# no clusters adds none
set spare_clusters 0
set spare_mix {}
set spare_flop ""
set spare_flop_step 2
set spare_band_weight 2.0
set spare_lane_clearance 10.0
# spare clusters aimed at the registers whose instance names match the patterns, beside the
# clusters spread over the die
set spare_target_clusters 0
set spare_target_registers {}

# repair: percent of area that 1% of period is worth (0 leaves the tool's own price), effort
set repair_area_per_period 0
set repair_effort ""

# repair: percent of area that 1% of the workload's power is worth (0 leaves power unpriced),
# and whether repair gives the slack beyond its target to area and power
set repair_area_per_power 0
set repair_spend_slack 0
set power_test_scope lzc_tb/dut
set wire_rc_clock_layer M5

# setup slack in ps that the repair on global routes aims for, 0 for the tool's own aim
set route_setup_margin 0

# delay cells that hold repair alone may use, though the placement list bars them
set hold_cells {}

# hand-off views: whether the inputs of a gate that share a net are timed one by one, as
# sign-off times them
set view_inputs_apart 0

# clock trees
set lane_buffer BUFx4_ASAP7_75t_R
# whether each receive tree's FIFO entry gates hang on the buffer at its pin, the rows of a
# band over each receive lane group that holds the FIFO's write side, and the top row of the
# area above it that holds the FIFO's entries (0 for none)
set rx_tree_plan 0
set rx_write_band_rows 0
set rx_entry_rows 0
# the most registers on each leaf buffer of a receive tree's branch outside the entry gates,
# which the clock stage then builds anew below a root split in two (0 to keep the tree
# builder's branch and root)
set rx_capture_tree 0
# threshold flavour of each tree that differs from the tree builder's list, by clock
set tree_flavours {}
# threshold flavour of the buffers under the core clock's gates, empty to keep SLVT
set gated_tree_flavour ""

# routed repair: setup margin in ps kept by raising thresholds after the repair, empty for
# none, and whether registers change threshold too
set vt_recovery_margin ""
set vt_recovery_registers 1
# setup slack in ps below which the routed repair repairs, and which it aims for
set eco_setup_margin 0

# constraints of both modes; a speed grade names its own, and a file of settings that it changes
if {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
    set synth_sdc $::env(FUNC_SDC)
}
set shift_sdc constraints/lzc_shift.sdc
if {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""} {
    set shift_sdc $::env(SHIFT_SDC)
}
if {[info exists ::env(GRADE_SETTINGS)]} {
    foreach settings_file $::env(GRADE_SETTINGS) {
        source $settings_file
    }
}
