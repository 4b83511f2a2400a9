# Layout tool options

# Bound the tree builder's skew, which it otherwise spends on timing.
set tree_options {-max_skew 40}

# Repair the ports held by case analysis as well.
set repair_options {-case_ports}

# Give the router up to an hour a pass.
set route_options {-droute_time_limit 3600}

# Check the routes without routing again.
proc check_routes {report} {
    detailed_route -check_only -output_drc $report
}

# Price period against area and effort as the settings ask, once a design is read.
proc layout_settings {} {
    if {$::repair_area_per_period > 0} {
        set_opt_config -area_per_period $::repair_area_per_period -close_reachable 1
    }
    if {$::repair_effort ne ""} {
        set_effort $::repair_effort
    }
}

# Time the inputs of a gate that share a net one by one in the timing views. laypnr times them
# as switching together by default, which OpenSTA's flat check and sign-off do not, and on
# ring_in[*] that put the views 5 to 6 ps tighter than flat timing at SS (runs/handoff_ring_in.rst).
proc timing_view_settings {} {
    if {$::view_inputs_apart} {
        set_joint_inputs 0
    }
}

# Price the power of the workload's run at the ports, which the build names by its dump, once
# the constraints give the clocks.
proc price_power {} {
    if {$::repair_area_per_power > 0} {
        if {![info exists ::env(POWER_TEST_VCD)] || ![file exists $::env(POWER_TEST_VCD)]} {
            error "repair_area_per_power is set, but no workload dump is named (POWER_TEST_VCD)"
        }
        set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope $::power_test_scope
        set_opt_config -area_per_power $::repair_area_per_power
    }
    if {$::repair_spend_slack} {
        set_opt_config -spend_slack 1
    }
}

# Play the workload's dump of the ports through the stage's netlist, which sets the activity
# of every pin for report_power.
proc play_activity {dump scope} {
    report_power_profile -input_vcd $dump -scope $scope -port_nets
}
