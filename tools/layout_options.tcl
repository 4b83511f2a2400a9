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
