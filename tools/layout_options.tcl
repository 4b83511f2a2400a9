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
